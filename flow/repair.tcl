# Timing repair behind the clock tree, with the port budgets taken from the tree
source flow/open.tcl
open_stage cts
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set report $build_dir/reports/repair_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
save_stage repair
