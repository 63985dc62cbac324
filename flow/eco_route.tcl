# Routes revision B's changed nets with every other wire of revision A held where it is.
# The router moves neighbours and clock trunks of a routed database even under dont_touch, so
# this scratch session turns every other routed net into a special net, whose shapes it
# cannot move, routes the changed nets below met4 and writes them out for the splice.
source flow/settings.tcl
source tools/router_hooks.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $eco_dir/edited_$round.def

file delete $eco_dir/crowded_spares.txt
set block [ord::get_db_block]
set changed [dict create]
set file [open $eco_dir/changed_$round.txt]
foreach name [split [string trim [read $file]] "\n"] { dict set changed $name 1 }
close $file

# Held nets: each routed shape becomes a special wire of the same rectangle or via. Nets
# without wires, such as the unread macro outputs, are made special too, so that the router
# takes only the changed nets.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route_held_nets $held with $held_shapes shapes"

set unrouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: no net $name" }
  if {[$net getWire] ne "NULL"} { error "eco_route: changed net $name still has wires" }
  incr unrouted
}
puts "eco_route_changed_nets $unrouted"

set_routing_layers -signal met1-met3
global_route -allow_congestion -verbose
# Where markers are left, the router goes on from its own wires in up to two more calls: on the
# layout of run 42 the first call left 12 shorts among the comparator's nets in its pool.
detailed_route -bridge_antennas -output_drc $eco_dir/reports/eco_route_drc.rpt
set markers [mend_route_markers]
for {set call 2} {$markers && $call <= 3} {incr call} {
  puts "eco_route: $markers route markers left; detailed routing call $call"
  detailed_route -bridge_antennas -output_drc $eco_dir/reports/eco_route_drc.rpt
  set markers [mend_route_markers]
}
if {$markers} {
  # The spares with a pin on a net of a marker, within 10 um of it, are written out, so that the
  # next try maps the change onto other spares, away from the crowded spot (run 42: the last
  # four shorts lay among the comparator's gates in a strip of the pool that held wires filled).
  set file [open $eco_dir/reports/eco_route_drc.rpt]
  set text [read $file]
  close $file
  set crowded [dict create]
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set dx [expr {max(0.0, max($x0 - [$box xMax] / double($dbu), [$box xMin] / double($dbu) - $x1))}]
        set dy [expr {max(0.0, max($y0 - [$box yMax] / double($dbu), [$box yMin] / double($dbu) - $y1))}]
        if {$dx <= 10.0 && $dy <= 10.0} { dict set crowded [$inst getName] 1 }
      }
    }
  }
  set file [open $eco_dir/crowded_spares.txt w]
  puts -nonewline $file [join [dict keys $crowded] "\n"]
  close $file
  puts "eco_route_crowded_spares [dict size $crowded]: [dict keys $crowded]"
  error "eco_route: $markers route markers left on the changed nets"
}

# The held nets go back to having no wires before the DEF is written, since the router's small
# patches cannot stand as special wires there; only the changed nets' wiring is taken from it.
foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
}
write_def $eco_dir/routed_$round.def
