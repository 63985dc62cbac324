# Electrical repair and legal placement; the placed database and DEF for the early checks
source flow/open.tcl
open_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Trial of run 21, off in the flow: setup repair at the ideal clock ahead of the tree, with
# PLACE_SETUP_REPAIR=1 in a build folder of its own. It met the placed target but the layout
# after it routed worse than without (runs/21_placement_repair.rst).
if {[info exists ::env(PLACE_SETUP_REPAIR)] && $::env(PLACE_SETUP_REPAIR) eq "1"} {
  set report $build_dir/reports/placed_timing_unrepaired.txt
  report_checks -path_delay max -group_path_count 20 -format end > $report
  report_wns >> $report
  report_tns >> $report
  repair_timing -setup -setup_margin $setup_margin
}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set report $build_dir/reports/placed_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report

save_stage detail_place
write_def $build_dir/placed.def
