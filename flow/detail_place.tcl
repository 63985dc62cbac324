# Electrical repair and legal placement; the placed database and DEF for the early checks
source flow/open.tcl
open_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_connect

# Trial of runs 21 and 25, off in the flow: setup repair at the ideal clock ahead of the tree,
# on the legal placement, with the buffers already in kept, when PLACE_SETUP_REPAIR=1 is set in
# a build folder of its own (the stage's stamp does not see the variable). It met the placed
# target, but its routed layout missed setup at the DMA port's clock gate and one slew pin at
# sign-off (runs/25_placement_repair_kept_buffers.rst).
if {[info exists ::env(PLACE_SETUP_REPAIR)] && $::env(PLACE_SETUP_REPAIR) eq "1"} {
  estimate_parasitics -placement
  set report $build_dir/reports/placed_timing_unrepaired.txt
  report_checks -path_delay max -group_path_count 20 -format end > $report
  report_wns >> $report
  report_tns >> $report
  repair_placed_setup
  detailed_placement
  check_placement
  global_connect
}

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
