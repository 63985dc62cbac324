# Floorplan: outline, macro rows and channels, keep-outs and taps
source flow/open.tcl
open_stage netlist
read_constraints

set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site unithd
source $platform/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# manufacturing grid in database units
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# macros by master and hierarchy
set data_macros {0 {} 1 {}}
set tag_macros {}
set table_macro ""
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_bank([01])[./]} $name -> bank]} {
    if {$master eq $data_master} {
      dict lappend data_macros $bank $inst
    } elseif {$master eq $tag_master} {
      dict set tag_macros $bank $inst
    }
  } elseif {[regexp {^u_preload[./]} $name] && $master eq $tag_master} {
    set table_macro $inst
  }
}
foreach bank {0 1} {
  if {[llength [dict get $data_macros $bank]] != 5 || ![dict exists $tag_macros $bank]} {
    error "bank $bank needs five data macros and a tag macro"
  }
}
if {$table_macro eq ""} { error "no preload table macro under u_preload" }

set data_width [expr {[[[lindex [dict get $data_macros 0] 0] getMaster] getHeight] / double($dbu)}]
set data_height [expr {[[[lindex [dict get $data_macros 0] 0] getMaster] getWidth] / double($dbu)}]
set tag_width [expr {[[$table_macro getMaster] getHeight] / double($dbu)}]
set tag_height [expr {[[$table_macro getMaster] getWidth] / double($dbu)}]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up_to_row {value} {
  global macro_row_pitch macro_row_offset
  expr {ceil(($value - $macro_row_offset) / $macro_row_pitch) * $macro_row_pitch + $macro_row_offset}
}

# Six columns of rotated macros: bank 0 in the west three, bank 1 mirrored in the east three.
# The spine between the banks takes what the outline leaves.
set core_width [expr {$die_width - 2 * $core_margin}]
set spine [expr {$core_width - 2 * $edge_channel - 6 * $data_width - 2 * $write_channel - 2 * $read_channel}]
set column_x {}
set x [expr {$core_margin + $edge_channel}]
foreach column {0 1 2 3 4 5} gap [list $write_channel $read_channel $spine $read_channel $write_channel 0] {
  lappend column_x [snap $x 0.46]
  set x [expr {$x + $data_width + $gap}]
}

# Rows from the south: table channel, table, gap, bank 0's tag, which tops the bottom row,
# the middle channel and the top row. Row tops go onto the SRAM row grid, and the rows, the
# tag and the table stand whole met5 strap pitches apart.
proc pitches_up {value} {
  global ring_strap_pitch
  expr {ceil($value / $ring_strap_pitch - 1e-6) * $ring_strap_pitch}
}
set table_gap [expr {[pitches_up [expr {$tag_height + $table_gap}]] - $tag_height}]
set bottom_top [snap_up_to_row [expr {$core_margin + $table_channel + 2 * $tag_height + $table_gap}]]
set bottom_y [expr {$bottom_top - $data_height}]
set table_y [expr {$bottom_top - 2 * $tag_height - $table_gap}]
set top_top [expr {$bottom_top + [pitches_up [expr {$middle_channel + $data_height}]]}]
set top_y [expr {$top_top - $data_height}]

# Read edges face the die edges, columns 1 and 2, and columns 3 and 4; write edges face
# columns 0 and 1, the spine, and columns 4 and 5. The read port's control edge faces the
# middle channel in both rows.
set read_west {1 0 1 0 1 0}
set top_orient {1 MYR90 0 R270}
set bottom_orient {1 R90 0 MXR90}

# slots {bank row column}: data 0 to 2 in the top row, data 3 and 4 and the tag in the
# bottom row, the tag beside the spine
set slots {0 {{top 0} {top 1} {top 2} {bottom 0} {bottom 1}} 1 {{top 5} {top 4} {top 3} {bottom 5} {bottom 4}}}
set tag_column {0 2 1 3}

# Puts a macro's lower left corner on the manufacturing grid.
proc place {inst x y orient} {
  global grid dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
  $inst setPlacementStatus FIRM
}

foreach bank {0 1} {
  foreach inst [dict get $data_macros $bank] slot [dict get $slots $bank] {
    lassign $slot row column
    set west [lindex $read_west $column]
    if {$row eq "top"} {
      place $inst [lindex $column_x $column] $top_y [dict get $top_orient $west]
    } else {
      place $inst [lindex $column_x $column] $bottom_y [dict get $bottom_orient $west]
    }
  }
  # The tag macro is narrower and shorter: it keeps the spine side and the row's top edge.
  set column [dict get $tag_column $bank]
  set x [lindex $column_x $column]
  if {$bank == 0} { set x [expr {$x + $data_width - $tag_width}] }
  place [dict get $tag_macros $bank] [snap $x 0.46] [expr {$bottom_top - $tag_height}] [dict get $bottom_orient [lindex $read_west $column]]
}

# The table sits under bank 0's tag. Its port 0 edge, which carries the ring's 79 wires, faces
# the spine and the preload engine, and the walk's read port faces west, its address toward the
# south strip. Facing the other way, the ring's wires went round the table and detoured by up
# to 4.9 mm.
set tag0_box [[dict get $tag_macros 0] getBBox]
place $table_macro [expr {[$tag0_box xMin] / double($dbu)}] $table_y MYR90

# The gap between the tag and the table holds both macros' control pins, and the wires
# that pass between the south-west corner and the spine; no cells.
set table_box [$table_macro getBBox]
set gap [odb::dbBlockage_create $block [$table_box xMin] [$table_box yMax] [$table_box xMax] [$tag0_box yMin]]

# keep-outs, then taps in the rows that are left, none in the gap under the tag
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
set gap_box [$gap getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$gap_box xMax] && [$box xMax] > [$gap_box xMin] && [$box yMin] < [$gap_box yMax] && [$box yMax] > [$gap_box yMin]} {
    odb::dbInst_destroy $inst
  }
}

# Stretches of the north strip for the port front ends, from the data flow: core 0 at the
# west, the DMA front end at the east end, each as wide as its share of the cell area. They
# are kept as regions, which place the core pins over their front ends; the placer itself
# runs without them, since fences raised the wires across the macro rows.
set left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set north_y [expr {$top_top + $macro_halo}]
set north_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

set unit_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^([^./]+)[./]} [$inst getName] -> unit]} continue
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}

proc share_out {from to units} {
  global unit_area
  set total 0.0
  foreach unit $units { set total [expr {$total + [dict get $unit_area $unit]}] }
  set boxes {}
  set span [expr {$to - $from}]
  foreach unit $units {
    set width [expr {$span * [dict get $unit_area $unit] / $total}]
    lappend boxes $unit [list $from [expr {$from + $width}]]
    set from [expr {$from + $width}]
  }
  return $boxes
}

# The open middle of the strip, for the arbiter and the crossbar, sits where cores 0 and 1
# fill the stretch west of it as densely as cores 2 and 3 and the DMA front end the east one.
set west_area [expr {[dict get $unit_area u_core0_fe] + [dict get $unit_area u_core1_fe]}]
set east_area [expr {[dict get $unit_area u_core2_fe] + [dict get $unit_area u_core3_fe] + [dict get $unit_area u_dma_fe]}]
set open_west [expr {$left + ($right - $left - $open_width) * $west_area / ($west_area + $east_area)}]
set open_east [expr {$open_west + $open_width}]
set stretches [concat [share_out $left $open_west {u_core0_fe u_core1_fe}] \
  [share_out $open_east $right {u_core2_fe u_core3_fe u_dma_fe}]]
dict for {unit stretch} $stretches {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  lassign $stretch x0 x1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($north_y * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($north_top * $dbu)}]
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} { $region addInst $inst }
  }
}

# floorplan figures for the checks and the documents
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan.txt w]
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "spine_um [format %.2f $spine]"
puts $report "north_strip_um [format %.2f [expr {$die_height - $core_margin - $top_top}]]"
puts $report "middle_channel_um [format %.2f [expr {$top_y - $bottom_top}]]"
puts $report "south_strip_um [format %.2f [expr {$bottom_y - $core_margin}]]"
puts $report "table_gap_um [format %.2f [expr {$bottom_top - $tag_height - $table_y - $tag_height}]]"
foreach inst [concat [dict get $data_macros 0] [dict get $data_macros 1] [dict values $tag_macros] [list $table_macro]] {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $report

save_stage floorplan
