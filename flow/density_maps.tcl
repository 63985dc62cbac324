# Placement-stage density maps of the placed layout: cell density, pin density and RUDY,
# one value for each 6.9 um gcell
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/placed.def
file mkdir $build_dir/maps
foreach map {Placement Pin RUDY} {
  gui::set_heatmap $map rebuild
  gui::dump_heatmap $map $build_dir/maps/$map.csv
}

set report [open $build_dir/maps/macros.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $report
exit
