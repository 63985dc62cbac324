# A placed database with faults that check_floorplan must find: a data macro turned back
# to R0, a core 1 pin moved west of core 0, a scan chain cut, a macro supply pin left open,
# one inverter put into another chain, and one spare of a general cluster moved into the middle
# of the comparator's pool.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/detail_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $data_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    [$inst findITerm vccd1] disconnect
    break
  }
}
place_pin -pin_name core1_req_valid -layer met2 -location {100 2130} -force_to_die_boundary
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] { $iterm disconnect }
set net [[$block findBTerm {scan_in[5]}] getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] bad_scan_inverter]
set inverted [odb::dbNet_create $block bad_scan_inverted]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect; $iterm connect $inverted }
}
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
set pool {}
foreach inst [$block getInsts] {
  if {[string match spare_cycles_* [$inst getName]]} { lappend pool [$inst getLocation] }
}
set middle [lindex [lsort -integer -index 1 $pool] [expr {[llength $pool] / 2}]]
set stray [$block findInst spare_g0_inv_2_0]
$stray setLocation {*}$middle
write_db $build_dir/bad_floorplan.odb
