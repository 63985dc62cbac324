# An antenna report cut off after its first net, while the check's log counts two nets.
# read_antenna_report must refuse it: tclsh tests/cases/antenna_report_cut.tcl
source flow/antenna_report.tcl
set folder build/cases/antenna_report_cut
file mkdir $folder

set log [open $folder/check.log w]
puts $log {[INFO ANT-0002] Found 2 net violations.}
puts $log {[INFO ANT-0001] Found 2 pin violations.}
close $log

set report [open $folder/antenna.rpt w]
puts $report {Net: net2080}
puts $report {  Pin:   u_bank0.g_data\[3\].u_data.u_macro/addr1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)}
puts $report {    Layer: met4}
puts $report {      Partial area ratio: 4427.47}
puts $report {      Required ratio:  400.00 (Side area) (VIOLATED)}
puts $report {}
puts $report {Net: net34459}
close $report

puts [read_antenna_report $folder/antenna.rpt $folder/check.log]
