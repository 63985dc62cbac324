# First global placement, timing driven; the scan chains are stitched on its result
source flow/open.tcl
open_stage pins
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$unit_regions} {
  # Buffers made now would join no region, so repair waits for the legal placement.
  global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
} else {
  foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }
  global_placement -timing_driven -density $place_density
}

save_stage global_place
