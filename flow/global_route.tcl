# Global route, antenna repair and timing repair on the global routes
source flow/open.tcl
open_stage repair
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# The nets that revision B reconnects stay below met4, so that the metal-only change can route
# them again without touching met4: the Q nets of its comparator's registers, its flag's D
# net and the spares' tie nets.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] ne "NULL"} {
    foreach pattern $eco_input_registers {
      if {[string match $pattern $name]} { lappend held [[[$inst findITerm Q] getNet] getName] }
    }
    if {[string match $eco_flag_register $name]} { lappend held [[[$inst findITerm D] getNet] getName] }
  }
  if {[string match spare_*_tie_* $name]} { lappend held [[[$inst findITerm LO] getNet] getName] }
}
keep_net_layers $held met1-met3
puts "nets held below met4 for revision B: [llength $held]"

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Revision A's wires leave tracks on met1 to met3 free over the comparator's pool and the
# count's pool, where revision B's nets must find their way among held wires (run 40: nets
# there ran three to four times their pins' span): a third over the count's pool, and half over
# the comparator's, whose 67 gates' nets left 12 shorts on met2 at a third (run 42, where
# revision A's wires took 62% of the met2 tracks over that pool).
foreach {pool adjustment} {cycles 0.5 count 0.33} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${pool}_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} { error "no spare pool $pool" }
  set region [list [expr {$x0 / $dbu - 10}] [expr {$y0 / $dbu - 10}] [expr {$x1 / $dbu + 10}] [expr {$y1 / $dbu + 10}]]
  foreach layer {met1 met2 met3} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
  puts "pool $pool: region $region, adjustment $adjustment"
}

# A route left with overflow goes on to the detailed router, which clears some of it; the
# overflow stands in the congestion report.
global_route -allow_congestion -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
repair_antennas $diode_cell -ratio_margin $antenna_margin
estimate_parasitics -global_routing
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.txt
report_checks -path_delay max -group_path_count 5 > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
save_stage global_route
