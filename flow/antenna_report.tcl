# OpenROAD's antenna report and log, read into the violating pins as {net instance pin layer}.
# A count missing from the log, a line that can't be read or a report that disagrees with the
# count stops the caller.
proc read_antenna_report {report log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {ANT-0002\] Found ([0-9]+) net violations} $text -> expected]
      || ![regexp {ANT-0001\] Found ([0-9]+) pin violations} $text -> expected_pins]} {
    error "antenna check gave no count (see $log)"
  }
  if {$expected == 0 && $expected_pins == 0} { return {} }
  if {![file exists $report]} { error "antenna check wrote no report $report" }

  set violations {}
  set nets {}
  set pins {}
  set nets_violating {}
  set net ""
  set pin ""
  set layer ""
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match Net:* $line]} {
      if {![regexp {^Net:\s+(\S+)$} $line -> net]} { error "unread line in $report: $line" }
      lappend nets $net
      set pin ""
    } elseif {[string match *Pin:* $line]} {
      if {![regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\(\S+\)$} $line -> inst name]} { error "unread line in $report: $line" }
      set pin [list $net $inst $name]
      set layer ""
    } elseif {[string match *Layer:* $line]} {
      if {![regexp {^\s*Layer:\s+(\S+)$} $line -> layer]} { error "unread line in $report: $line" }
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq "" || $layer eq ""} { error "violation without a pin or layer in $report: $line" }
      set violation [concat $pin $layer]
      if {$violation ni $violations} { lappend violations $violation }
      dict set pins $pin 1
      dict set nets_violating $net 1
    }
  }
  close $channel
  if {[llength $nets] != $expected || [dict size $nets_violating] != $expected || [dict size $pins] != $expected_pins} {
    error "antenna report $report lists [llength $nets] nets, [dict size $nets_violating] with a violation, and [dict size $pins] pins; the check counted $expected nets and $expected_pins pins"
  }
  return $violations
}
