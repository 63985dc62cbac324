# Procedures of the stages on the routed database (fix and trim). The caller sets db, block,
# dbu, core and fix_facts first.
source flow/antenna_report.tcl

# Buffers, inverters, delay cells, ties and diodes count as buffers at a port.
proc is_buffer_master {name} {
  regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp|conb|diode)_[0-9]+$} $name
}

proc signal_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} { lappend iterms $iterm }
  }
  return $iterms
}

# Finds an instance by the name that OpenROAD's report prints, with or without its escapes.
proc find_instance {name} {
  global block
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "no instance $name in the database"
}

# A point beside a pin: on a macro, just beyond its halo on the nearest edge, else the pin itself.
proc beside_pin {iterm} {
  global dbu macro_halo core
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    set gap [expr {round(($macro_halo + 2.0) * $dbu)}]
    set edges [list \
      [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $gap}] $y] \
      [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $gap}] $y] \
      [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $gap}]] \
      [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - round(2 * $dbu)))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - round(3 * $dbu)))}]
  return [list $x $y]
}

# Runs OpenROAD's checker on a DEF of the design and returns its violating pins. The router's
# own check passes met4 side-area misses at the macro pins, so its count serves only as a report.
proc open_antenna_check {round} {
  global build_dir
  set def_file $build_dir/fix_antennas.def
  set report $build_dir/reports/fix_antennas_$round.rpt
  set log $build_dir/logs/fix_antennas_$round.log
  file delete -force $report $log
  write_def $def_file
  set ::env(ANTENNA_DEF) $def_file
  set ::env(ANTENNA_REPORT) $report
  if {[catch {exec openroad -no_init -exit flow/antenna_check.tcl >& $log} message]} {
    error "antenna check did not run: $message (see $log)"
  }
  file delete $def_file
  return [read_antenna_report $report $log]
}

# Adds a diode beside each violating pin on that pin's net, and returns the nets to be routed
# anew. A long met4 wire that ends on a macro's met4 pin carries no diffusion in OpenROAD's
# check, and no diode beside it helped, so such nets are also held below met4 and routed anew.
# The other nets keep their wires, and the router only adds the branch to the diode.
proc add_diodes {violations round} {
  global db block diode_cell
  set master [$db findMaster $diode_cell]
  set count 0
  set rerouted {}
  foreach violation $violations {
    lassign $violation net_name inst_name pin_name layer
    set inst [find_instance $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no net at $inst_name/$pin_name" }
    set net [$iterm getNet]
    lassign [beside_pin $iterm] x y
    set diode [odb::dbInst_create $block $master fix_diode_${round}_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    puts "diode [$diode getName] on [$net getName] beside $inst_name/$pin_name ($layer)"
    incr count
    if {[[$inst getMaster] isBlock] && $layer eq "met4" && $net ni $rerouted} { lappend rerouted $net }
  }
  if {[llength $rerouted]} {
    keep_net_layers [lmap net $rerouted { $net getName }] met1-met3
  }
  dict incr ::fix_facts diodes $count
  dict incr ::fix_facts nets_held_below_met4 [llength $rerouted]
  return $rerouted
}

# Master, place and orientation of an instance
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# State of every instance, to find the new, resized and moved ones after an edit.
proc cell_snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
  return $cells
}

# Legalizes the new, resized and moved cells with every other cell locked, takes the wires off
# the nets whose pins changed, apart from those that only gained a diode, and off the given nets,
# then updates the global routes. Returns how many cells changed.
proc place_and_release {before rerouted} {
  global block diode_cell
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_connect

  set nets {}
  foreach net $rerouted { dict set nets [$net getName] $net }
  foreach inst $changed {
    if {[[$inst getMaster] getName] eq $diode_cell} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "released [llength $changed] cells and [dict size $nets] nets"
  dict incr ::fix_facts released_nets [dict size $nets]
  return [llength $changed]
}

# Detailed route of what was released, and a second call where markers are left, since the
# router goes on from its own wires and may close them.
proc route_again {} {
  global build_dir
  detailed_route -bridge_antennas -output_drc $build_dir/reports/fix_route_drc.rpt
  set markers [mend_route_markers]
  if {$markers > 0} {
    detailed_route -bridge_antennas -output_drc $build_dir/reports/fix_route_drc.rpt
    set markers [mend_route_markers]
  }
  return $markers
}

# Slew and load repair on extracted routes, with the kit's worst-case rules. Returns how many
# cells it added or resized.
proc repair_slew {} {
  global block extraction_rules slew_margin cap_margin
  extract_for_repair $extraction_rules
  set before [cell_snapshot]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  # Setup and recovery on the same extraction: the slew buffers lengthen paths, and the nets
  # that a round routes anew may detour round full channels.
  repair_timing -setup -setup_margin 0
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
      incr resized
    }
  }
  dict incr ::fix_facts repair_buffers $added
  dict incr ::fix_facts repair_resized $resized
  return [expr {$added + $resized}]
}

# Nets that the router's marker report names
proc marker_nets {report} {
  global block
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
    }
  }
  close $channel
  return $nets
}

# Route what was released. Markers that the router leaves get their nets' wires taken off and
# routed anew, up to three times: on the layout of run 25 the trim stage's reroutes left shorts
# at a data macro's corner that further detailed routes on the same wires did not clear.
proc route_clean {} {
  global build_dir
  set markers [route_again]
  for {set attempt 0} {$attempt < 3 && $markers > 0} {incr attempt} {
    set nets [marker_nets $build_dir/reports/fix_route_drc.rpt]
    puts "[llength $nets] nets of the route markers routed anew"
    global_route -start_incremental
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set markers [route_again]
  }
  return $markers
}

# Routes what an edit released, then checks the rerouted nets against the antenna rule and adds
# diodes where they break it, in up to four rounds (on the layout of run 25 one round of 27
# diodes left four antenna pins). The tag names the diodes and reports. Returns the route
# markers and the antenna pins that are left.
proc settle_routes {tag} {
  set markers [route_clean]
  set violations [open_antenna_check $tag]
  for {set round 1} {$round <= 4 && ([llength $violations] || $markers > 0)} {incr round} {
    if {[llength $violations]} {
      global_route -start_incremental
      set before [cell_snapshot]
      set rerouted [add_diodes $violations ${tag}_$round]
      place_and_release $before $rerouted
    }
    set markers [route_clean]
    set violations [open_antenna_check ${tag}_$round]
  }
  dict set ::fix_facts antenna_rounds [expr {$round - 1}]
  global_connect
  return [list $markers $violations]
}
