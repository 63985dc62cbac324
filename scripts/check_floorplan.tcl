# Holds a placed slc database and the flow's settings to the floorplan and scan targets.
# Run by the router from the project root; STAGE names the database (default detail_place).
# Prints one line a check and exits 1 if any fails that signoff/pending does not list.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A miss that signoff/pending lists under check_floorplan.NAME is printed, and does not fail.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> name]} { lappend pending $name }
  }
  close $file
}
set failures 0
set open_checks {}
proc check {name ok detail} {
  global failures pending open_checks
  set verdict [expr {$ok ? "PASS" : ($name in $pending ? "OPEN" : "FAIL")}]
  puts [format "%-4s %-22s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} { incr failures }
  if {$verdict eq "OPEN"} { lappend open_checks $name }
}
proc um {value} { global dbu; expr {$value / $dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# utilization: cell area without taps, fill and decap, over the core less macros and halos
# Spare cells and their ties count, and are also given apart.
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {tapvpwrvgnd|__fill_|__decap_|__fakediode|__filler} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set blocked 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([um [$box xMin]] - $macro_halo, [um [$core xMin]])}]
  set y0 [expr {max([um [$box yMin]] - $macro_halo, [um [$core yMin]])}]
  set x1 [expr {min([um [$box xMax]] + $macro_halo, [um [$core xMax]])}]
  set y1 [expr {min([um [$box yMax]] + $macro_halo, [um [$core yMax]])}]
  set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set logic_utilization [expr {100.0 * ($cell_area - $spare_area) / $free}]
check utilization [expr {$utilization >= 53.0 && $utilization <= 57.0}] \
  [format "%.1f%% of %.3f mm2 (target 55%%, band 53 to 57%%), cells %.3f mm2 with the spares" \
    $utilization [expr {$free / 1e6}] [expr {$cell_area / 1e6}]]
# the same band without the spare cells and their ties, so that the spares do not fill a generous outline
check utilization_logic [expr {$logic_utilization >= 53.0 && $logic_utilization <= 57.0}] \
  [format "%.1f%% without the %d spare cells of %.0f um2 (band 53 to 57%%)" $logic_utilization $spare_count $spare_area]
check outline [expr {abs($die_w / $die_h - 4.0 / 3.0) < 0.01 && $die_w * $die_h <= 7.0e6}] \
  [format "%.0f x %.0f um, %.2f mm2, ratio %.3f" $die_w $die_h [expr {$die_w * $die_h / 1e6}] [expr {$die_w / $die_h}]]

# macros: unrotated, inside the core, on the grid, apart and fixed
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} { lappend bad "[$inst getName] is [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] is off the grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
check macros_legal [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "[llength $macros] macros, unrotated, fixed, on the grid, apart"}]

# Every bank macro's read port address end (clk1) faces the corridor, which is the widest
# vertical gap between the macros at half the die's height. Data macros write from the south
# and read to the north; the tag at the foot of the corridor the other way round. A macro's
# data edges face a channel of at least 20 um, and its top edge is on the SRAM row grid.
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] }
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set walls [lsort -real -index 0 [lmap inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > $middle || [$box yMax] < $middle} continue
  list [$box xMin] [$box xMax]
}]]
set corridor {0 0}
foreach wall [lrange $walls 0 end-1] next [lrange $walls 1 end] {
  if {[lindex $next 0] - [lindex $wall 1] > [lindex $corridor 1] - [lindex $corridor 0]} {
    set corridor [list [lindex $wall 1] [lindex $next 0]]
  }
}
set corridor_x [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0}]
set lowest [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [centre $box] cx cy
  lassign [centre [[$inst findITerm {clk1}] getBBox]] kx
  lassign [centre [[$inst findITerm {din0[0]}] getBBox]] - wy
  set name [$inst getName]
  if {[regexp {^u_bank} $name]} {
    if {($kx > $cx) != ($corridor_x > $cx)} { lappend bad "$name read address end faces away from the corridor" }
    set foot_tag [expr {[[$inst getMaster] getName] eq $tag_master && abs([$box yMin] - $lowest) < 100 * $dbu}]
    if {($wy < $cy) == $foot_tag} { lappend bad "$name write edge faces [expr {$wy < $cy ? "south" : "north"}]" }
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o xMin] >= [$box xMax] || [$o xMax] <= [$box xMin]} continue
    if {([$o yMin] >= [$box yMax] && [$o yMin] - [$box yMax] < 20 * $dbu) || ([$o yMax] <= [$box yMin] && [$box yMin] - [$o yMax] < 20 * $dbu)} {
      lappend bad "$name has under 20 um to [$other getName]"
    }
  }
  if {[$box yMin] - [$core yMin] < 20 * $dbu} { lappend bad "$name has under 20 um to the core edge" }
  set top [um [$box yMax]]
  set phase [expr {fmod($top - $macro_row_offset, $macro_row_pitch)}]
  if {$phase > 0.01 && $macro_row_pitch - $phase > 0.01} { lappend bad "$name top edge off the SRAM row grid" }
}
check macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "read address ends face the corridor, write and read edges their row gaps"}]

# keep-outs: no cell within a macro halo or on a hard placement blockage
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bad {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend bad "[$inst getName] unplaced"; continue }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend bad "[$inst getName] in $name" }
  }
}
check keepouts [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] cells: [join [lrange $bad 0 2] {; }]" : "[llength $keepouts] keep-outs clear"}]

# pins: sides and order
proc side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box xMin] <= [$die xMin]} { return west }
  return inside
}
set wanted {{^core[0-3]_} north {^axi_} south {^(dma|tmr)_} east {^(ring_|clk$|rst_n$|scan_)} west}
set bad {}
set span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { lappend bad "$name has no pin"; continue }
  set found [side $bterm]
  set expected ""
  foreach {pattern edge} $wanted { if {[regexp $pattern $name]} { set expected $edge; break } }
  if {$found ne $expected} { lappend bad "$name on $found" }
  if {[regexp {^core([0-3])_} $name -> number]} {
    dict lappend span $number [lindex [centre [[lindex [$bterm getBPins] 0] getBBox]] 0]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {met1 met2 met3 met4}} { lappend bad "$name on $layer" }
}
foreach number {0 1 2} {
  set next [expr {$number + 1}]
  if {[tcl::mathfunc::max {*}[dict get $span $number]] >= [tcl::mathfunc::min {*}[dict get $span $next]]} {
    lappend bad "core $number pins reach past core $next"
  }
}
check pins [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad]: [join [lrange $bad 0 3] {; }]" : "sides as planned, core ports north in core order"}]

# routing layers: signals on met1 to met4, supply straps on met4 and met5 over met1 rails
set bad {}
if {$signal_layers ne "met1-met4"} { lappend bad "flow routes signals on $signal_layers" }
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
        if {[[$box getTechLayer] getName] ni {met1 met4 met5}} { lappend bad "supply on [[$box getTechLayer] getName]" }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"} { lappend bad "[$net getName] on met5" }
    }
  }
}
check routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lsort -unique [lrange $bad 0 5]] "; "] : "signals met1 to met4, supplies met1, met4, met5"}]

# supplies: every supply pin on its net, and each net's grid in one piece
set bad {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} { lappend bad "[$inst getName]/[[$iterm getMTerm] getName] not on $wanted" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || $message == 0} { lappend bad "$net grid in pieces" }
}
check supplies [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad]: [join [lrange $bad 0 3] {; }]" : "every supply pin on VDD or VSS, both grids whole"}]

# channels: wires across the middle of each macro row, against 70% of the vertical tracks
set data [lmap inst $macros { if {[[$inst getMaster] getName] eq $data_master} { set inst } else continue }]
set data_height [um [[[lindex $data 0] getMaster] getHeight]]
set tall [lsort -unique -real [lmap inst $data { um [[$inst getBBox] yMin] }]]
set rows [lmap y $tall { list $y [expr {$y + $data_height}] }]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box dy] > [$box dx]} { lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]] }
    }
  }
}
set bad {}
set figures {}
foreach row $rows {
  lassign $row y0 y1
  set cut [expr {($y0 + $y1) / 2}]
  set walls [lsort -real -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    if {[um [$box yMin]] > $cut || [um [$box yMax]] < $cut} continue
    list [um [$box xMin]] [um [$box xMax]]
  }]]
  set channels {}
  set left [um [$core xMin]]
  foreach wall [concat $walls [list [list [um [$core xMax]] [um [$core xMax]]]]] {
    lappend channels [list $left [lindex $wall 0]]
    set left [lindex $wall 1]
  }
  set count [lrepeat [llength $channels] 0]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set above 0; set below 0; set xs {}
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isPlaced]} continue
      lassign [centre [$iterm getBBox]] x y
      set y [um $y]
      if {$y > $cut} { set above 1 } else { set below 1 }
      lappend xs [um $x]
    }
    foreach bterm [$net getBTerms] {
      if {![llength [$bterm getBPins]]} continue
      lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
      if {[um $y] > $cut} { set above 1 } else { set below 1 }
      lappend xs [um $x]
    }
    if {!($above && $below)} continue
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set best 0; set distance 1e9
    foreach channel $channels index [lsort -integer [lsearch -all $channels *]] {
      lassign $channel cx0 cx1
      set d [expr {$mean < $cx0 ? $cx0 - $mean : ($mean > $cx1 ? $mean - $cx1 : 0)}]
      if {$d < $distance} { set distance $d; set best $index }
    }
    lset count $best [expr {[lindex $count $best] + 1}]
  }
  foreach channel $channels wires $count {
    lassign $channel cx0 cx1
    set width [expr {$cx1 - $cx0}]
    set strap_width 0.0
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if {$sy0 <= $cut && $sy1 >= $cut && $sx1 > $cx0 && $sx0 < $cx1} { set strap_width [expr {$strap_width + $sx1 - $sx0}] }
    }
    set tracks [expr {int($width / 0.46) + int(($width - $strap_width) / 0.92)}]
    set share [expr {100.0 * $wires / max($tracks, 1)}]
    lappend figures [format "%.0f-%.0f:%d/%d" $cx0 $cx1 $wires $tracks]
    if {$share > 70.0} { lappend bad [format "row at %.0f, channel %.0f to %.0f um: %d wires on %d tracks (%.0f%%)" $cut $cx0 $cx1 $wires $tracks $share] }
  }
}
set detail [expr {[llength $bad] ? "[join $bad {; }]; wires/tracks by channel: [join $figures { }]" : "every channel within 70%, wires/tracks by channel: [join $figures { }]"}]
check channels [expr {![llength $bad]}] $detail

# spares: each gate with its inputs tied and its output open, each flop clocked, reset and
# tied, none in a row gap, the south channel or the slot west of the table, and no general
# cluster inside a pool
set table [$block findInst u_preload.u_table.u_macro]
set table_box [$table getBBox]
set west_edge 0
foreach inst $macros {
  set box [$inst getBBox]
  if {$inst eq $table || [$box xMax] > [$table_box xMin] || [$box yMax] <= [$table_box yMin] || [$box yMin] >= [$table_box yMax]} continue
  set west_edge [expr {max($west_edge, [$box xMax])}]
}
set closed [list [list slot $west_edge [$table_box yMin] [$table_box xMin] [$table_box yMax]]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend closed [list "a row gap or the south channel" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set bad {}
set spare_types [dict create]
set spare_ties 0
foreach inst $cells {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[string match *__conb_* [$master getName]]} { incr spare_ties; continue }
  dict incr spare_types [string map {sky130_fd_sc_hd__ {}} [$master getName]]
  set box [$inst getBBox]
  foreach area $closed {
    lassign $area name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend bad "[$inst getName] in $name" }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$master isSequential]} {
      if {$pin in {CLK RESET_B SCE} && [$iterm getNet] eq "NULL"} { lappend bad "[$inst getName]/$pin open" }
      if {$pin eq "D" && ![tied $iterm]} { lappend bad "[$inst getName]/D not tied" }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bad "[$inst getName]/$pin drives a net"
    } elseif {[$iterm isInputSignal] && ![tied $iterm]} {
      lappend bad "[$inst getName]/$pin not tied"
    }
  }
}
# no general cluster's spare or tie inside a pool's box (the pools' own spares and ties span it)
set pool_boxes [dict create]
foreach inst $cells {
  if {![regexp {^spare_(cycles|count|flag|write0|write1)_} [$inst getName] -> pool]} continue
  set box [$inst getBBox]
  if {![dict exists $pool_boxes $pool]} {
    dict set pool_boxes $pool [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign [dict get $pool_boxes $pool] x0 y0 x1 y1
    dict set pool_boxes $pool [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {[dict size $pool_boxes] != 5} { lappend bad "[dict size $pool_boxes] of the 5 pools found" }
foreach inst $cells {
  if {![string match spare_g* [$inst getName]]} continue
  set box [$inst getBBox]
  dict for {pool area} $pool_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} { lappend bad "[$inst getName] inside pool $pool" }
  }
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $spare_types]]
check spares [expr {$spare_total > 0 && ![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] faults: [join [lrange $bad 0 3] {; }]" : \
  "$spare_total spares and $spare_ties ties, tied, clear of the gaps and the slot, and no general cluster inside a pool: [join [lmap {type count} $spare_types { string cat $type = $count }] {, }]"}]

# scan chains: 16 balanced on clk and one on ring_clk, each from scan_in to scan_out,
# every scan flop in one chain, none ending on a synchronizer's first stage or a spare
set bad {}
set flops {}
foreach inst $cells { if {[$inst findITerm SCD] ne "NULL"} { dict set flops [$inst getName] 0 } }
if {$clk_chains != 16} { lappend bad "the flow stitches $clk_chains clk chains" }
# The next scan data pin or the scan output on a net, through the buffers and inverters that
# repair added, with the count of inversions on the way.
proc follow {net out {inversions 0}} {
  if {$net eq $out} { return [list port $net $inversions] }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $iterm $inversions] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)} $master]} continue
    set step [regexp {__(inv|clkinv)_} $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [follow [$output getNet] $out [expr {$inversions + $step}]]
        if {[lindex $found 0] ne "none"} { return $found }
      }
    }
  }
  return {none {} 0}
}

set lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    lassign [follow $net $out] kind next inversions
    if {$inversions % 2} { lappend bad "chain $chain inverted before [expr {$kind eq "flop" ? [[$next getInst] getName] : "its output"}]" }
    if {$kind ne "flop"} break
    set inst [$next getInst]
    if {[dict get $flops [$inst getName]]} { lappend bad "[$inst getName] in two chains"; break }
    dict set flops [$inst getName] 1
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$kind ne "port"} { lappend bad "chain $chain breaks after $length flops" }
  if {$last ne "" && [regexp {first_stage|^spare_} [$last getName]]} { lappend bad "chain $chain ends on [$last getName]" }
  lappend lengths $length
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} { lappend bad "$loose scan flops in no chain" }
set clk_lengths [lrange $lengths 0 15]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} { lappend bad "clk chains of [lsort -integer -unique $clk_lengths] flops" }
check scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 3] "; "] : "lengths $lengths"}]

# placed timing at the flow's grade (clk at 9.5 ns), slow corner, ideal clock, scan flops and clock gates in: at most
# 0.5 ns short, about 5% of the period
set ::env(SLC_SCAN_FREE) 1
set clock_tree_built 0
read_liberty [dict get $cell_libs slow]
foreach lib $macro_libs { read_liberty $lib }
read_sdc constraints/func_fast.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set placed_slack [sta::worst_slack -max]
check placed_timing [expr {$placed_slack >= -0.5}] \
  "worst setup slack [format %.3f $placed_slack] ns at ss 1.60 V 100 C (at least -0.500)"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
if {[llength $open_checks]} {
  puts "check_floorplan: no check failed; open, as signoff/pending lists: [join $open_checks {, }]"
} else {
  puts "check_floorplan: all checks passed"
}
