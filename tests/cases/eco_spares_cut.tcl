# Revision A's routed database with every second spare of each type taken out, on which the
# ECO must stop for want of spares. Run from the project root after make eco:
#   make eco-spares-cut
# which runs this script in the layout tool, then the ECO's first round (flow/eco.tcl) on its
# database in build/tests/eco_spares_cut, and passes only if that round stops for want of spares.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/final.odb
set block [ord::get_db_block]

set seen [dict create]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match *__conb_* $master]} continue
  dict incr seen $master
  if {[dict get $seen $master] % 2 == 0} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares removed: $removed"
file mkdir build/tests/eco_spares_cut/reports
write_db build/tests/eco_spares_cut/start.odb
