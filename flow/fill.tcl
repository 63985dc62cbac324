# Fillers in the rows that are left
source flow/open.tcl
open_stage close_3

filler_placement $fill_cells
global_connect
check_placement
save_stage fill
