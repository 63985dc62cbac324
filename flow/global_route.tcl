# Global route, antenna repair and timing repair on the global routes
source flow/open.tcl
open_stage repair
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# The Q nets that revision B's comparator reads stay below met4, so that the metal-only change
# can route them again without touching met4.
set tapped {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  foreach pattern $eco_input_registers {
    if {[string match $pattern [$inst getName]]} { lappend tapped [[[$inst findITerm Q] getNet] getName] }
  }
}
keep_net_layers $tapped met1-met3
puts "nets held below met4 for revision B: [llength $tapped]"

# A route left with overflow goes on to the detailed router, which clears some of it; the
# overflow stands in the congestion report.
global_route -allow_congestion -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
repair_antennas $diode_cell -ratio_margin $antenna_margin
estimate_parasitics -global_routing
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.txt
report_checks -path_delay max -group_path_count 5 > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
save_stage global_route
