# Revision A's routed database with every second spare of each type taken out, on which the
# ECO must stop for want of spares. Run from the project root after make finish:
#   BUILD_DIR=build/slc laypnr -exit tests/cases/eco_spares_cut.tcl
#   mkdir -p build/tests/eco_spares_cut/reports && cp build/slc_eco/cone.txt build/tests/eco_spares_cut/
#   ECO_DIR=build/tests/eco_spares_cut ECO_START=build/tests/eco_spares_cut/start.odb laypnr -exit flow/eco.tcl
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
