# Final database, DEF and netlist, then the closing checks and reports. The database and
# DEF are written before extraction, which drops the router's patches.
source flow/open.tcl
open_stage fill
read_constraints 1

save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

set report $build_dir/reports/final.txt
set wiring [wiring_faults]
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
set antennas [check_antennas -report_file $build_dir/reports/final_antennas.rpt]

# Extraction refuses a layout with shorts; timing then rests on the global routes.
set parasitics extracted
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  set parasitics "global routes ($message)"
  estimate_parasitics -global_routing
}
set out [open $report w]
puts $out "wiring_faults $wiring"
puts $out "antenna_violations $antennas"
puts $out "parasitics $parasitics"
close $out
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
