# Pins: core ports north in core order, AXI south, DMA and timer east, ring, clocks,
# resets and scan west
source flow/open.tcl
open_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Port names of a bus or a list of buses, bits in ascending order.
proc ports {args} {
  global block
  set names {}
  foreach bus $args {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus || [regexp "^[string map {[ \\\\[ ] \\\\]} $bus]\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list [expr {$name eq $bus ? -1 : $bit}] $name]
      }
    }
    if {![llength $bits]} { error "no port $bus" }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

# Spreads pins evenly along one stretch of an edge, from its start to its end.
proc spread {edge from to names} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      north { set layer $pin_layer_vertical; set location [list $at $die_height] }
      south { set layer $pin_layer_vertical; set location [list $at 0] }
      east { set layer $pin_layer_horizontal; set location [list $die_width $at] }
      west { set layer $pin_layer_horizontal; set location [list 0 $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# north: each core port over its front end's region, core 0 at the west
set core_fields {req_valid req_ready req_write req_addr req_wdata rsp_valid rsp_ready rsp_error rsp_data}
foreach core {0 1 2 3} {
  set box [lindex [[$block findRegion u_core${core}_fe] getBoundaries] 0]
  spread north [expr {max([$box xMin] / double($dbu), $pin_corner_keepout)}] [expr {[$box xMax] / double($dbu)}] \
    [ports {*}[lmap field $core_fields { string cat core$core _ $field }]]
}

# South: AXI channels in the order aw, w, b, ar, r, from the preload table eastward over
# the spine, where the fills part for the two banks. The table's stack with bank 0's tag
# walls off the south-west corner.
set table_east [tcl::mathfunc::max {*}[lmap box $macro_boxes { expr {[$box yMin] / double($dbu) < $core_margin + $table_channel + 1 ? [$box xMax] / double($dbu) : 0} }]]
set axi [ports axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awcache axi_awprot \
  axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast axi_bvalid axi_bready axi_bid axi_bresp \
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arcache axi_arprot \
  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast]
spread south [expr {$table_east + $macro_halo}] [expr {$table_east + $macro_halo + $axi_pin_span}] $axi

# East: the DMA port beside its front end in the north strip, one met3 track a pin, and
# the timer beside the middle channel. Pins beside the macro rows would need the narrow
# edge channels.
set rows {}
foreach box $macro_boxes {
  if {[$box xMax] / double($dbu) < $die_width - $core_margin - $edge_channel - 1} continue
  lappend rows [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set rows [lsort -real -index 0 $rows]
set dma [ports {*}[lmap field $core_fields { string cat dma_ $field }]]
spread east [expr {[lindex $rows 1 1] + $macro_halo}] [expr {$die_height - $core_margin}] $dma
spread east [expr {[lindex $rows 0 1] + $macro_halo}] [expr {[lindex $rows 1 0] - $macro_halo}] [ports tmr_tick tmr_next_part tmr_cycles_left]

# West: the ring beside the ring bridge in the south strip, and clk, its reset and the
# clk scan chains beside the middle channel, where the clock trunk runs. Both stretches
# lie clear of the west column of macros.
set west_column [lsort -real -index 0 [lmap box $macro_boxes {
  if {[$box xMin] / double($dbu) > $core_margin + $edge_channel + 1} continue
  list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
lassign [lindex $west_column 0] bottom_row_y bottom_row_top
lassign [lindex $west_column 1] top_row_y
set ring [ports ring_rst_n ring_clk ring_in_valid ring_in_ready ring_in_data ring_out_valid ring_out_ready ring_out_data \
  {scan_in[16]} {scan_out[16]}]
spread west $pin_corner_keepout [expr {$bottom_row_y - $pin_corner_keepout}] $ring
set middle {}
foreach chain [lsort -integer [lmap name [ports scan_in] { regexp {\[(\d+)\]} $name -> bit; set bit }]] {
  if {$chain < $clk_chains} { lappend middle "scan_in\[$chain\]" "scan_out\[$chain\]" }
}
set middle [concat [lrange $middle 0 [expr {$clk_chains - 1}]] [ports scan_en rst_n clk scan_mode] [lrange $middle $clk_chains end]]
spread west [expr {$bottom_row_top + $macro_halo}] [expr {$top_row_y - $macro_halo}] $middle

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}
save_stage pins
