# Detailed route, with its own antenna cure
source flow/open.tcl
open_stage global_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt

# Repair on extracted routes: the routed clock and wires move hold at the ports and on
# short register-to-register paths.
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
check_antennas -report_file $build_dir/reports/antennas.rpt
save_stage detail_route
