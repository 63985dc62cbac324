# Corner-free hand-off views of one revision: abstract and netlist of the final database
source flow/settings.tcl
set_thread_count $threads
set handoff $build_dir/handoff
file mkdir $handoff/work

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [dict get $cell_libs slow]
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/final.odb

write_abstract_lef $handoff/$design.lef
write_verilog $handoff/$design.v
