# Detailed route, with its own antenna cure
source flow/open.tcl
open_stage global_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt
check_antennas -report_file $build_dir/reports/antennas.rpt
save_stage detail_route
