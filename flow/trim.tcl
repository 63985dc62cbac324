# Trim stage on the routed design: the driver of every pin whose slew on the router's
# extraction lies within 10% of its limit takes the kit's next drive strength. After the fix
# stage, which repairs to the limit itself, sign-off read five pins 0.1 to 2.2% over the
# 0.75 ns limit, which the router's extraction had 6.5 to 8.8% lower (run 22); a margin in the
# fix stage's own repair made its rounds grow instead of converging. Only drivers are resized,
# so no net is split and no buffer added.
source flow/open.tcl
open_stage fix
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fix_facts {}
set trim_report $build_dir/reports/trim.txt
set trim_share 0.90

source flow/routed_edit.tcl
source flow/slew_edit.tcl

# Nets that the router's marker report names
proc marker_nets {report} {
  global block
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
    }
  }
  close $channel
  return $nets
}

# Route what was released. Markers that the router leaves get their nets' wires taken off and
# routed anew, up to three times: on the layout of run 25 the trim's reroutes left shorts at a
# data macro's corner that further detailed routes on the same wires did not clear.
proc route_clean {} {
  global build_dir
  set markers [route_again]
  for {set attempt 0} {$attempt < 3 && $markers > 0} {incr attempt} {
    set nets [marker_nets $build_dir/reports/fix_route_drc.rpt]
    puts "trim: [llength $nets] nets of the route markers routed anew"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set markers [route_again]
  }
  return $markers
}

extract_for_repair $extraction_rules
set near [pins_near_limit $trim_share $build_dir/reports/trim_slew.rpt]
dict set fix_facts pins_near_limit [llength $near]

global_route -start_incremental
set before [cell_snapshot]
set resized {}
foreach entry $near {
  lassign $entry pin slew
  set driver [driver_of $pin]
  if {$driver eq "NULL" || [lsearch -exact $resized $driver] >= 0} continue
  set master [[$driver getMaster] getName]
  set stronger [next_drive $master]
  if {$stronger eq ""} {
    puts "trim: $pin at $slew ns, driver [$driver getName] ($master) has no stronger master"
    continue
  }
  replace_cell [$driver getName] $stronger
  puts "trim: $pin at $slew ns, driver [$driver getName] $master to $stronger"
  lappend resized $driver
}
dict set fix_facts drivers_resized [llength $resized]

if {[llength $resized]} {
  place_and_release $before {}
  set markers [route_clean]
  # The rerouted nets against the antenna rule, with diodes where they break it, in up to four
  # rounds. On the layout of run 25 one round of 27 diodes left four antenna pins.
  set violations [open_antenna_check trim]
  for {set round 1} {$round <= 4 && ([llength $violations] || $markers > 0)} {incr round} {
    if {[llength $violations]} {
      global_route -start_incremental
      set before [cell_snapshot]
      set rerouted [add_diodes $violations trim_$round]
      place_and_release $before $rerouted
    }
    set markers [route_clean]
    set violations [open_antenna_check trim_$round]
  }
  dict set fix_facts antenna_rounds [expr {$round - 1}]
  global_connect
} else {
  global_route -end_incremental
  set markers 0
  set violations {}
}

extract_for_repair $extraction_rules
dict set fix_facts pins_near_limit_after [llength [pins_near_limit $trim_share $build_dir/reports/trim_slew.rpt]]
dict set fix_facts antenna_pins_left [llength $violations]
dict set fix_facts route_markers_left $markers
set out [open $trim_report w]
dict for {key value} $fix_facts { puts $out "$key $value" }
close $out
puts [read [set channel [open $trim_report]]]
close $channel

save_stage trim
