# Steps of the layout flow that use the router's own commands and options. flow/open.tcl
# sources this file, and the stage scripts call these procedures by their own names.

# The router's logic remap in timing repair gave a final netlist whose input to one data
# macro differed from the synthesized netlist (sign-off equivalence, run 09). Repairs keep
# the synthesized logic and only size, buffer and swap pins. Called once a design is loaded.
# The port buffers that the placement stage puts in stay through every later repair, which
# would else take out those that gain no time (sign-off counts ports without a buffer).
proc keep_synthesized_logic {} {
  set_opt_config -keep_logic 1 -keep_port_buffers 1
}

# timing repair on extracted routes, with its own rerouting rounds
proc repair_on_routes {hold_margin slew_margin cap_margin rules} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

# mends the markers that a routed design has left, and returns how many remain
proc mend_route_markers {} {
  set left [finish_route]
  puts "route_markers_left $left"
  return $left
}

# open and short count of the routed wires
proc wiring_faults {} {
  return [check_wiring]
}

# Detailed route after an ECO. Every other net is held under dont_touch for the call, so that
# the router's antenna cure, which would else add cells or reroute nets on all of revision A,
# reaches only the nets of the change.
proc route_change {changed drc_report} {
  set own [dict create]
  foreach net $changed { dict set own $net 1 }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $own $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  detailed_route -output_drc $drc_report
  foreach net $held { $net setDoNotTouch 0 }
}
