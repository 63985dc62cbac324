# Trial global route of the placed design: overflow by layer and the crowded gcells
source flow/open.tcl
open_stage detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build_dir/maps
# The clock nets wait for their trees, so nets of over 1000 pins stay out of the trial.
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose -congestion_report_file $build_dir/maps/congestion.rpt
