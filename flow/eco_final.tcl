# Revision B's final database from the spliced DEF, with its route, antenna and timing reports
source flow/open.tcl
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
read_def $eco_dir/spliced_$round.def
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set register_name NULL
foreach inst [$block getInsts] {
  if {[string match {u_preload.fill_urgent$*} [$inst getName]]} { set register_name [$inst getName] }
}
if {$register_name eq "NULL"} { error "eco_final: no register u_preload.fill_urgent" }

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

set report $eco_dir/reports/final.txt
set wiring [wiring_faults]
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt
set antennas [check_antennas -report_file $eco_dir/reports/final_antennas.rpt]

# An extraction reaches the timer only when it is read back from SPEF (run 32), and the port
# budgets' reference register is chosen when the constraints are read, so they follow.
set parasitics {}
foreach {corner rules} {slow max fast min} {
  set rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  lappend parasitics "$corner: [extract_despite_faults $rules_file]"
  write_spef $eco_dir/final_$corner.spef
  read_spef -corner $corner $eco_dir/final_$corner.spef
}
read_constraints 1
set out [open $report w]
puts $out "wiring_faults $wiring"
puts $out "antenna_violations $antennas"
puts $out "parasitics [join $parasitics {, }]"
close $out
set flag_pins [get_pins -of_objects [get_cells {u_preload.fill_urgent*}] -filter "direction == input"]
if {![llength $flag_pins]} { error "eco_final: the timer finds no input pin of $register_name" }
report_checks -path_delay max -to $flag_pins >> $report
report_checks -path_delay min -to $flag_pins >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
# Nets of the change, in every round so far, with a pin over 90% of the slew limit, for the next
# repair round
source flow/routed_edit.tcl
source flow/slew_edit.tcl
set changed [dict create]
foreach file [glob $eco_dir/changed_*.txt] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] "\n"] { dict set changed $name 1 }
  close $channel
}
set slow_nets {}
set worst_slew 0
foreach entry [pins_near_limit 0.90 $eco_dir/reports/slew_$round.rpt] {
  lassign $entry pin slew
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
    set net [[[find_instance $inst_name] findITerm $term] getNet]
  } else {
    set net [[$block findBTerm $pin] getNet]
  }
  if {$net eq "NULL" || ![dict exists $changed [$net getName]]} continue
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {[$net getName] ni $slow_nets} { lappend slow_nets [$net getName] }
}
set out [open $eco_dir/slew_$round.txt w]
foreach name $slow_nets { puts $out $name }
close $out
puts "eco_round_${round}_slow_nets [llength $slow_nets]: [join $slow_nets { }]"
puts "eco_round_${round}_worst_slew $worst_slew"

# pins of the change's nets over an antenna ratio, for a spare diode in the next round
set antenna_pins {}
set channel [open $eco_dir/reports/final_antennas.rpt]
set net_name ""
set pin_name ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
  if {[string match *VIOLATED* $line] && [dict exists $changed $net_name] && "$net_name $pin_name" ni $antenna_pins} {
    lappend antenna_pins "$net_name $pin_name"
  }
}
close $channel
set out [open $eco_dir/antenna_$round.txt w]
foreach entry $antenna_pins { puts $out $entry }
close $out
puts "eco_round_${round}_antenna_pins [llength $antenna_pins]: [join $antenna_pins {; }]"
puts "eco_wiring_faults $wiring"
puts "eco_antenna_violations $antennas"
puts "eco_worst_setup_slack [format %.3f [sta::worst_slack -max]]"
