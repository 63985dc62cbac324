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

# Setup repair at the ideal clock ahead of the tree, on the legal placement, with the buffers
# already in kept (runs 21, 25 and 28): without it the placement missed the -0.5 ns target at
# -1.88 ns; with it the placement met it at +0.33 ns and routed clean.
estimate_parasitics -placement
set report $build_dir/reports/placed_timing_unrepaired.txt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_wns >> $report
report_tns >> $report
repair_placed_setup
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
