# First global placement, timing driven; the scan chains are stitched on its result
source flow/open.tcl
open_stage pins
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] ni $fenced_units} { odb::dbRegion_destroy $region }
}
global_placement -timing_driven -density $place_density

save_stage global_place
