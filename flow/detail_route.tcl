# Detailed route, with its own antenna cure
source flow/open.tcl
open_stage global_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt

# Repair on extracted routes: the routed clock and wires move hold at the ports and on
# short register-to-register paths.
repair_on_routes $hold_margin $platform/rcx_patterns.rules

# The repair's last route can leave a few markers; a further call goes on from its wires.
detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt
check_antennas -report_file $build_dir/reports/antennas.rpt
save_stage detail_route
