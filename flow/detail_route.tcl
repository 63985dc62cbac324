# Detailed route, repair on the extracted routes, and the antenna rounds
source flow/open.tcl
open_stage global_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt

# Repair on extracted routes: the routed clock and wires move hold at the ports and on
# short register-to-register paths.
repair_on_routes $hold_margin $slew_margin $cap_margin $extraction_rules

# Antenna rounds after the last repair. Diodes go in by repair and the router mends the rest
# with metal bridges alone, because a repeater that the router adds here would come after
# the last slew repair (the preload table's address pins in the first sign-off run).
set antenna_report $build_dir/reports/antennas.rpt
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $antenna_report] == 0} break
  repair_antennas $diode_cell -diode_only -ratio_margin $antenna_margin
  detailed_route -bridge_antennas -output_drc $build_dir/reports/detail_route_drc.rpt
}
puts "antenna_rounds $round"

# markers that the repair's own routing or the rounds left
mend_route_markers
check_antennas -report_file $antenna_report
save_stage detail_route
