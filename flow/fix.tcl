# Fix stage on the routed design: port buffers, slew, load and setup repair on extracted routes
# and antenna diodes, placed beside their pins and routed incrementally
source flow/open.tcl
open_stage detail_route
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer sky130_fd_sc_hd__buf_4
set fix_report $build_dir/reports/fix.txt
# Rounds of check, repair and route after the first. On the layout of run 19 the rounds
# repaired 97, 29 and 8 cells, and the third left its own changes unchecked (run 22).
set fix_rounds 5
set fix_facts {}

source flow/routed_edit.tcl

# first look at the antennas, before the edits move wires
set violations [open_antenna_check 0]
dict set fix_facts antenna_pins_before [llength $violations]
global_route -start_incremental
set before [cell_snapshot]

# Slew and load first: extraction refuses nets that have lost their wires.
repair_slew

# ports that meet logic with no buffer between, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set bare 0
  foreach iterm [signal_iterms $net] {
    set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$inward && ![is_buffer_master [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} { lappend ports $bterm }
}
# Each port buffer stands 20 um inside the core from its pin. At the core's edge, among the
# pins, the new nets had no way out but round the pin rows: the incremental global route took
# 150 um connections on the east edge round for up to 2,400 um (run 22).
set port_inset [expr {round(20 * $dbu)}]
foreach bterm $ports {
  set box [$bterm getBBox]
  set x [expr {max([$core xMin] + $port_inset, min(([$box xMin] + [$box xMax]) / 2, [$core xMax] - $port_inset))}]
  set y [expr {max([$core yMin] + $port_inset, min(([$box yMin] + [$box yMax]) / 2, [$core yMax] - $port_inset))}]
  set name [$bterm getName]
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $name]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net
  puts "port buffer at $name"
}
dict set fix_facts port_buffers [llength $ports]

# diodes at the pins that break the rule, then the first route
set rerouted [add_diodes $violations 0]
place_and_release $before $rerouted
set markers [route_again]

# Further rounds while the antenna check or the slew repair still finds work, since each
# route moves wires of nets that were sound.
for {set round 1} {$round <= $fix_rounds} {incr round} {
  set violations [open_antenna_check $round]
  puts "round $round: [llength $violations] antenna pins, $markers route markers"
  global_route -start_incremental
  set before [cell_snapshot]
  set repaired [repair_slew]
  if {![llength $violations] && !$repaired} {
    global_route -end_incremental
    break
  }
  set rerouted [add_diodes $violations $round]
  place_and_release $before $rerouted
  set markers [route_again]
}
if {$round > $fix_rounds} {
  set violations [open_antenna_check $round]
}

# what is left
dict set fix_facts rounds $round
dict set fix_facts antenna_pins_left [llength $violations]
dict set fix_facts route_markers_left $markers
dict set fix_facts router_antenna_nets [check_antennas -report_file $build_dir/reports/fix_router_antennas.rpt]
set out [open $fix_report w]
dict for {key value} $fix_facts { puts $out "$key $value" }
foreach violation $violations { puts $out "antenna_pin [join $violation { }]" }
close $out
puts [read [set channel [open $fix_report]]]
close $channel

save_stage fix
