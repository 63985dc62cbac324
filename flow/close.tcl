# Closing stage on the routed design: the setup, slew and load misses that are left after the
# trim stage, repaired on the parasitics that the sign-off command extracted itself from the
# trim stage's layout (its slack and electrical checks, run by the build as a probe). The
# router's own extraction read slew 6.5 to 8.8% lower than sign-off (run 22), and on the layout
# of run 25 it read the DMA port's clock gate enable as met where sign-off read -0.136 ns.
# New and changed nets carry estimates until sign-off extracts them again, so the repairs aim
# a little past the limits. Hold is reported, not repaired: with both corners in one session
# the flow reads hold misses that sign-off, one corner at a time, does not find.
source flow/open.tcl
open_stage trim
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fix_facts {}
set close_report $build_dir/reports/close.txt
set close_setup_margin 0.05
set close_slew_margin 5

source flow/routed_edit.tcl
source tools/router_close.tcl

# sign-off's parasitics: the slow corner's file for setup, slew and load, the fast corner's for hold
set probe $::env(CLOSE_PROBE)
foreach {corner prefix} {slow ss_ fast ff_} {
  set files [glob -nocomplain $probe/parasitics/${prefix}*.spef]
  if {[llength $files] != 1} {
    error "closing stage: expected one ${prefix}* parasitics file of sign-off's probe in $probe/parasitics, found [llength $files]"
  }
  read_spef -corner $corner [lindex $files 0]
  dict set fix_facts parasitics_$corner [file tail [lindex $files 0]]
}

# Pins over the slew and load limits, counted from the timer's violator report.
proc limit_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  close $channel
  return $count
}

# The timer's figures on sign-off's parasitics, with the worst paths in a report of their own
proc close_figures {tag} {
  global build_dir
  set file $build_dir/reports/close_paths_$tag.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $file
  dict set ::fix_facts ${tag}_setup_slack [format %.3f [sta::worst_slack -max]]
  dict set ::fix_facts ${tag}_hold_slack [format %.3f [sta::worst_slack -min]]
  dict set ::fix_facts ${tag}_limit_pins [limit_misses $build_dir/reports/close_limits_$tag.rpt]
}

close_figures before

global_route -start_incremental
set before [cell_snapshot]
repair_design -slew_margin $close_slew_margin -cap_margin 0
repair_closing_setup $close_setup_margin
close_figures repaired

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { incr changed }
}
dict set fix_facts cells_changed $changed

if {$changed} {
  place_and_release $before {}
  lassign [settle_routes close] markers violations
} else {
  global_route -end_incremental
  set markers 0
  set violations {}
}

dict set fix_facts antenna_pins_left [llength $violations]
dict set fix_facts route_markers_left $markers
set out [open $close_report w]
dict for {key value} $fix_facts { puts $out "$key $value" }
close $out
puts [read [set channel [open $close_report]]]
close $channel

save_stage close
