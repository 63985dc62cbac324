# Picture of the routed layout for the run records: macros, cells and signal wires, without
# the power grid and the rows. The DEF comes from ROUTED_DEF, else the flow's final DEF.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
set def $build_dir/final.def
if {[info exists ::env(ROUTED_DEF)]} { set def $::env(ROUTED_DEF) }
read_def $def

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

file mkdir $build_dir/pictures
save_image -resolution 1 $build_dir/pictures/routed.png
