# Clock tree
source flow/open.tcl
open_stage detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met3

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement

set report $build_dir/reports/cts.txt
report_clock_skew > $report
save_stage cts
