# First global placement, timing driven; the scan chains are stitched on its result
source flow/open.tcl
open_stage pins
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# The front ends' regions served the pins. As fences they would close their rows to all
# other cells, and the placer then pushed the crossbar away and lengthened the buses.
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }
global_placement -timing_driven -density $place_density

save_stage global_place
