# Antenna check of a routed DEF with OpenROAD's own checker
source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ANTENNA_DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)
