# Spare cells of revision A for the metal-only change: free spares by query, their taking,
# and the nets that the change touches. The caller sets block, dbu and spare_reach.

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {value} {
  global dbu
  format %.0f [expr {double($value) / $dbu}]
}

# Free spares by type: a spare is free while every input hangs on a tie cell's net and its
# output drives nothing.
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Spares whose pins an earlier try of the route found shut in by held wires are passed over.
set blocked {}
if {[file exists $eco_dir/blocked_spares.txt]} {
  set channel [open $eco_dir/blocked_spares.txt]
  set blocked [split [string trim [read $channel]] "\n"]
  close $channel
}

set free_spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst getName] in $blocked} continue
  set master [[$inst getMaster] getName]
  if {[string match *__conb_* $master]} continue
  incr spare_count
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { set free 0 }
    } elseif {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} { dict lappend free_spares $master $inst }
}
if {$spare_count == 0} { error "eco: the database has no spare cells" }
puts "eco_spares_found $spare_count, free by type: [join [lmap {master insts} $free_spares { string cat [string map {sky130_fd_sc_hd__ {}} $master] = [llength $insts] }] {, }]"

proc cluster_of {inst} {
  if {![regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} { error "eco: [$inst getName] names no cluster" }
  return $cluster
}

# Takes the free spare nearest a point, within reach and in the given cluster if one is named,
# of the first of the given types that has one, or stops.
proc take_spare {masters point purpose {cluster ""} {reach ""}} {
  global free_spares spare_reach
  if {$reach eq ""} { set reach $spare_reach }
  set best NULL
  set best_distance -1
  foreach master $masters {
    if {$best ne "NULL" || ![dict exists $free_spares $master]} continue
    foreach inst [dict get $free_spares $master] {
      if {$cluster ne "" && [cluster_of $inst] ne $cluster} continue
      set d [distance [center $inst] $point]
      if {$d <= $reach && ($best_distance < 0 || $d < $best_distance)} {
        set best $inst
        set best_distance $d
      }
    }
  }
  if {$best eq "NULL"} {
    set left [tcl::mathop::+ 0 {*}[lmap master $masters { expr {[dict exists $free_spares $master] ? [llength [dict get $free_spares $master]] : 0} }]]
    error "eco: no free spare [join $masters { or }] within [um $reach] um of ([um [lindex $point 0]], [um [lindex $point 1]]) for $purpose; $left of that type are free in the whole block"
  }
  set master [[$best getMaster] getName]
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  $best setDoNotTouch 0
  return $best
}

# The nets that the change touches, by name, for the router. Their wires go, and none may
# reach met4, which the change holds.
set changed [dict create]
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc mark_changed {net} {
  global changed shape shapes
  dict set changed [$net getName] 1
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] in {met4 met5}} {
      error "eco: net [$net getName] has wiring on [$layer getName], which the change must leave as it is"
    }
  }
  odb::dbWire_destroy $wire
}

# Takes a spare's input off its tie net.
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
    mark_changed $net
  }
}
