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

# Extraction for the project's checks and the hand-off parasitics. The plain command refuses
# a layout with shorts or opens, so it is run again keeping its result despite them. Returns
# how the parasitics were made.
proc extract_despite_faults {rules} {
  if {![catch {extract_parasitics -ext_model_file $rules} message]} {
    return "extracted with [file tail $rules]"
  }
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  return "extracted with [file tail $rules] despite faults of the layout ($message)"
}

# An ECO's router steps hold every other net under dont_touch, so that the antenna cure of the
# detailed route and the antenna repair, which would else add cells or reroute nets on all of
# revision A, reach only the nets of the change.
proc hold_other_nets {changed} {
  set own [dict create]
  foreach net $changed { dict set own $net 1 }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $own $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc release_nets {held} {
  foreach net $held { $net setDoNotTouch 0 }
}

proc route_change {changed drc_report} {
  set held [hold_other_nets $changed]
  detailed_route -output_drc $drc_report
  release_nets $held
}

proc repair_change_antennas {changed diode_cell margin} {
  set held [hold_other_nets $changed]
  repair_antennas $diode_cell -diode_only -ratio_margin $margin
  release_nets $held
}

# Extraction that the timer and the repairs use in place of their estimates. Faults of the
# layout only warn here.
proc extract_for_repair {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Holds nets to a range of layers in later routing; ways into pins may leave it.
proc keep_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Setup repair on the placement to zero slack, which keeps the buffers already in: those of
# synthesis and of the electrical repair.
proc repair_placed_setup {} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
