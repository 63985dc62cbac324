# Picture of the placed layout, cells and macros without the power grid
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/placed.def

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}
file mkdir $build_dir/pictures
save_image -resolution 3 $build_dir/pictures/placed.png
