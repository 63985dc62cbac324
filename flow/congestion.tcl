# Trial global route of the placed design: overflow by layer and the crowded gcells
source flow/open.tcl
open_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build_dir/maps
global_route -allow_congestion -congestion_report_file $build_dir/maps/congestion.rpt
