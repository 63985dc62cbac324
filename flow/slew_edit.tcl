# Procedures that read the timer's slew report and give a driver the next drive strength, for
# the trim stage and the ECO on the routed database. The caller sets block.

# The kit's next drive strength of a master, or an empty string where there is none.
proc next_drive {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} { return "" }
  foreach step {1 2 3 4 6 8 12 16} {
    if {$step <= $drive} continue
    if {[[ord::get_db] findMaster ${base}_$step] ne "NULL"} { return ${base}_$step }
  }
  return ""
}

# Pins over the given share of the slew limit, read from the timer's own violator report (the
# given file) with the limit lowered for the moment. A report line that can't be read stops the
# stage.
proc pins_near_limit {share file} {
  set limit 0.75
  set_max_transition [expr {$limit * $share}] [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $limit [current_design]
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      error "slew report line not understood: $line"
    }
    lappend pins [list $pin $slew]
  }
  close $channel
  return [lsort -unique -index 0 $pins]
}

# The instance that drives a pin's net, or NULL for a port or a macro.
proc driver_of {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} { return NULL }
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} { error "no pin $pin_name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "no net at $pin_name" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
      if {[[$driver getMaster] isBlock]} { return NULL }
      return $driver
    }
  }
  return NULL
}
