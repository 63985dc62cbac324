# Spare cells for a later change in metal only, set out on the first global placement
source flow/open.tcl
open_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }
proc dbu {value} { global dbu; expr {round($value * $dbu)} }

# kits by cluster
set general_kit {inv_2 1 nand2_2 1 nor2_2 1 a21oi_2 1 o21ai_2 1 mux2_2 1 xnor2_2 1 buf_4 1 buf_8 1 dlygate4sd3_1 1 sdfrtp_1 1}
set cone_kit {inv_2 24 nand2_2 15 nor2_2 17 a21oi_2 17 o21ai_2 13 mux2_2 2 xnor2_2 2 buf_4 16 buf_8 6 dlygate4sd3_1 2 sdfrtp_1 2 diode_2 8}
set count_kit {inv_2 8 nand2_2 6 nor2_2 6 a21oi_2 6 o21ai_2 5 mux2_2 1 xnor2_2 1 buf_4 4 buf_8 18 dlygate4sd3_1 1 sdfrtp_1 1 diode_2 8}
set flag_kit {inv_2 2 buf_4 2 buf_8 2 dlygate4sd3_1 1 diode_2 2}
set write_kit {inv_2 4 nand2_2 4 nor2_2 3 a21oi_2 3 o21ai_2 2 mux2_2 2 xnor2_2 2 buf_4 4 buf_8 2 dlygate4sd3_1 3 sdfrtp_1 2 diode_2 2}
set general_clusters 16
set density_bands 4
set inputs_per_tie 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {insts} {
  if {![llength $insts]} { error "spares: no cells to centre a cluster on" }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc registers_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {![llength $found]} { error "spares: no register matches $pattern" }
  return $found
}

# Places where no spare may stand: every placement blockage (the closed channels, the row
# gaps and the south channel), the macros with their halos, and the slot between the table
# and the macro west of it, which is over the channel rule already.
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set table [$block findInst u_preload.u_table.u_macro]
if {$table eq "NULL"} { error "spares: no table macro u_preload.u_table.u_macro" }
set table_box [$table getBBox]
set west_edge -1
foreach inst $macros {
  set box [$inst getBBox]
  if {$inst eq $table || [$box xMax] > [$table_box xMin]} continue
  if {[$box yMax] <= [$table_box yMin] || [$box yMin] >= [$table_box yMax]} continue
  set west_edge [expr {max($west_edge, [$box xMax])}]
}
if {$west_edge < 0} { error "spares: no macro west of the table" }
lappend keepouts [list $west_edge [$table_box yMin] [$table_box xMin] [$table_box yMax]]
set slot_um [format %.1f [um [expr {[$table_box xMin] - $west_edge}]]]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cluster's block fits at a point when it lies on rows and clear of every keep-out.
proc fits {x y half_x half_y} {
  global keepouts rows
  set x0 [expr {$x - $half_x}]
  set y0 [expr {$y - $half_y}]
  set x1 [expr {$x + $half_x}]
  set y1 [expr {$y + $half_y}]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { return 0 }
  }
  foreach corner [list [list $x0 $y0] [list $x1 $y0] [list $x0 $y1] [list $x1 $y1]] {
    lassign $corner cx cy
    set on_row 0
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1} { set on_row 1; break }
    }
    if {!$on_row} { return 0 }
  }
  return 1
}

# nearest point that fits, on rings of 5 um steps out to 400 um
proc legal_point {point half_x half_y} {
  lassign $point x y
  if {[fits $x $y $half_x $half_y]} { return $point }
  set step [dbu 5]
  for {set ring 1} {$ring <= 80} {incr ring} {
    set best {}
    set best_distance -1
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        if {![fits $px $py $half_x $half_y]} continue
        set d [expr {hypot($dx, $dy)}]
        if {$best_distance < 0 || $d < $best_distance} {
          set best [list $px $py]
          set best_distance $d
        }
      }
    }
    if {$best ne {}} { return $best }
  }
  error "spares: no free place within 400 um of [um $x] [um $y]"
}

# general clusters: bands of equal cell count by y, each cut into equal groups by x
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend logic [list {*}[centre $inst] $inst]
}
set by_y [lsort -integer -index 1 $logic]
set clusters {}
set per_band [expr {$general_clusters / $density_bands}]
for {set band 0} {$band < $density_bands} {incr band} {
  set first [expr {$band * [llength $by_y] / $density_bands}]
  set last [expr {($band + 1) * [llength $by_y] / $density_bands - 1}]
  set by_x [lsort -integer -index 0 [lrange $by_y $first $last]]
  for {set group 0} {$group < $per_band} {incr group} {
    set group_first [expr {$group * [llength $by_x] / $per_band}]
    set group_last [expr {($group + 1) * [llength $by_x] / $per_band - 1}]
    set members [lmap entry [lrange $by_x $group_first $group_last] { lindex $entry 2 }]
    lappend clusters [list g[expr {$band * $per_band + $group}] [mean_place $members] $general_kit]
  }
}

# pools where revision B lands: the comparator's block beside the cycles-left registers, the
# count's buffers beside its registers, a few buffers and diodes beside the flag that it
# drives, and one pool beside each bank's write port. The pools are set out first, and each
# block set out is a keep-out for the blocks after it, so that no general cluster lands inside a
# pool: on the placement of run 42 cluster g2 stood in the middle of the comparator's pool, and
# revision B's route left its markers in the rows that both filled.
set pools {}
lappend pools [list cycles [mean_place [registers_named [lindex $eco_input_registers 1]]] $cone_kit]
lappend pools [list count [mean_place [registers_named [lindex $eco_input_registers 0]]] $count_kit]
lappend pools [list flag [mean_place [registers_named $eco_flag_register]] $flag_kit]
lappend pools [list write0 [mean_place [registers_named {u_bank0.write_cmd_*}]] $write_kit]
lappend pools [list write1 [mean_place [registers_named {u_bank1.write_cmd_*}]] $write_kit]

# An 8x buffer beside each cycles-left register, for revision B's input buffers. The registers
# spread with the placement, and a 1x output drives only about 265 um: on the first layout of
# release 1.3, cycles_left[16] stood 400 um from the comparator's pool with no spare buffer
# within 200 um, and the ECO stopped.
set beside_index 0
foreach register [registers_named [lindex $eco_input_registers 1]] {
  lappend pools [list beside$beside_index [centre $register] {buf_8 1}]
  incr beside_index
}
set clusters [concat $pools $clusters]

# A spare flop takes the clock net of the nearest register, behind the same clock gate if there
# is one: on the port's own net, the spare flops spread over the die lengthened the ungated
# branch, and the gated ones with it, to a mean latency of 5.567 ns at ss (run 39).
# The clock port behind a register, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return $bterm }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return NULL
}

# A spare flop takes the clock and reset of the nearest flop, but never of a reset synchronizer's
# own flops, whose reset comes from a pin through buffers only: a spare there would be reset
# asynchronously on release (sign-off's crossings check found spare_g4_sdfrtp_1_10 on rst_n in
# run 44).
proc reset_from_pin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set input [[$other getInst] findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  return 0
}

set reset_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  if {[reset_from_pin $reset]} continue
  lappend reset_flops [list {*}[centre $inst] $inst]
}
proc nearest_reset_flop {point} {
  global reset_flops
  lassign $point x y
  set best {}
  set best_distance -1
  foreach entry $reset_flops {
    lassign $entry fx fy inst
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

# Spares and their ties, set out from the cluster's point for the detailed placement to
# legalize, one on every second row and every 18 sites, so that the logic keeps about half
# the block's area. Set out side by side, the comparator's pool left the change's router 4
# markers on met1 to met3 (run 40).
proc next_place {} {
  global slot columns x y pitch_x pitch_y
  set column [expr {$slot % $columns}]
  set line [expr {$slot / $columns}]
  incr slot
  list [expr {$x + ($column - $columns / 2) * $pitch_x}] [expr {$y + ($line - $columns / 2) * $pitch_y}]
}

set tie_master [$db findMaster $tie_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
set pitch_x [dbu 8.28]
set pitch_y [dbu 5.44]
set spares 0
set spare_area 0
set ties 0
set by_type [dict create]
set report [open $build_dir/reports/spares.txt w]
foreach cluster $clusters {
  lassign $cluster name wanted kit
  # Types take turns across the block, so that each is near every part of it.
  set cells {}
  set left $kit
  while {[tcl::mathop::+ {*}[dict values $left]] > 0} {
    dict for {type count} $left {
      if {$count == 0} continue
      lappend cells $type
      dict incr left $type -1
    }
  }
  set inputs 0
  foreach type $cells {
    foreach mterm [[$db findMaster sky130_fd_sc_hd__$type] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SCD SCE RESET_B}} { incr inputs }
    }
  }
  set tie_count [expr {max(1, int(ceil(double($inputs) / $inputs_per_tie)))}]
  set columns [expr {int(ceil(sqrt([llength $cells] + $tie_count)))}]
  set half_x [expr {($columns + 1) * $pitch_x / 2}]
  set half_y [expr {($columns + 1) * $pitch_y / 2}]
  lassign [legal_point $wanted $half_x $half_y] x y
  lappend keepouts [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
  set slot 0

  set tie_nets {}
  set held {}
  for {set i 0} {$i < $tie_count} {incr i} {
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$i]
    $tie setLocation {*}[next_place]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block spare_${name}_low_$i]
    [$tie findITerm LO] connect $net
    lappend tie_nets $net
    lappend held $tie
    incr ties
  }

  set tied 0
  set index 0
  foreach type $cells {
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} { error "spares: no cell sky130_fd_sc_hd__$type" }
    set inst [odb::dbInst_create $block $master spare_${name}_${type}_$index]
    incr index
    $inst setLocation {*}[next_place]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal]} continue
      switch -- $pin {
        CLK {
          set flop [nearest_reset_flop [centre $inst]]
          if {[clock_port [$flop findITerm CLK]] eq "NULL"} { error "spares: no clock port behind [$flop getName]" }
          $iterm connect [[$flop findITerm CLK] getNet]
        }
        RESET_B {
          $iterm connect [[[nearest_reset_flop [centre $inst]] findITerm RESET_B] getNet]
        }
        SCE { $iterm connect $scan_enable }
        SCD {}
        default {
          $iterm connect [lindex $tie_nets [expr {$tied / $inputs_per_tie}]]
          incr tied
        }
      }
    }
    # The tree builder will not connect a dont_touch flop, so spare flops stay free.
    if {![$master isSequential]} { lappend held $inst }
    dict incr by_type $type
    incr spares
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }
  foreach object [concat $held $tie_nets] { $object setDoNotTouch 1 }
  set moved [format %.0f [um [expr {abs($x - [lindex $wanted 0]) + abs($y - [lindex $wanted 1])}]]]
  puts $report [format "%-8s at %7.1f %7.1f um (%s um from its centre), %3d spares, %d ties" \
    $name [um $x] [um $y] $moved [llength $cells] $tie_count]
}
global_connect

set spare_um2 [expr {double($spare_area) / ($dbu * $dbu)}]
puts $report "spares $spares, ties $ties, spare area [format %.1f $spare_um2] um2 without the ties"
puts $report "by type: [join [lmap {type count} $by_type { string cat $type = $count }] {, }]"
puts $report "slot west of the table kept clear: $slot_um um"
close $report
puts "spares $spares, ties $ties, [format %.1f $spare_um2] um2"

save_stage spares
