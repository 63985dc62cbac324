# Picture of the placed layout: cells and macros, without the power grid and the rows,
# at 1 um a pixel, since the viewer leaves out cells under a few pixels
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $build_dir/placed.def

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

file mkdir $build_dir/pictures
save_image -resolution 1 $build_dir/pictures/placed.png
