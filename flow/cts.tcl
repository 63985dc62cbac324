# Clock tree
source flow/open.tcl
open_stage detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer met3

# Clock gates: a port's gate and its enable logic go beside the port's req_valid pin, so
# that the enable, which comes from that pin late in the cycle, has a short way; every other
# gate goes to the centre of its registers, so that its branch of the tree is short.
set block [ord::get_db_block]
set port_gate_cells {}
foreach gate [$block getInsts] {
  if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} continue
  set enable_cells {}
  set driver [[$gate findITerm GATE] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { lappend enable_cells [$iterm getInst] }
  }
  if {[regexp {^u_(core[0-3]|dma)_fe[./]} [$gate getName] -> port]} {
    set pin [[$block findBTerm ${port}_req_valid] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] - 30 * [$block getDbUnitsPerMicron]}]
    if {$port eq "dma"} {
      set x [expr {[$pin xMin] - 30 * [$block getDbUnitsPerMicron]}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
  } else {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  foreach inst [concat [list $gate] $enable_cells] {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
  if {[info exists port]} { lappend port_gate_cells $gate {*}$enable_cells }
  unset -nocomplain port
  puts "clock gate [$gate getName] at [format {%.1f %.1f} [expr {$x / 1000.0}] [expr {$y / 1000.0}]] um with [llength $enable_cells] enable cell(s)"
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# The tree builder moved the core 0 port gate 800 um towards its registers in a run at 9.5 ns,
# which put its enable 0.23 ns short (run 42). The port gates and their enable cells are held
# firm while the tree is built, and free again after it.
foreach inst $port_gate_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_max_skew
foreach inst $port_gate_cells {
  $inst setPlacementStatus PLACED
  set location [$inst getLocation]
  puts "port clock gate cell [$inst getName] at [format {%.1f %.1f} [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] um after the tree"
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement

set report $build_dir/reports/cts.txt
report_clock_skew > $report
save_stage cts
