# Constraints of one mode as they apply to the built tree of the final database
source flow/settings.tcl
set_thread_count $threads
set mode $::env(SLC_MODE)
set handoff $build_dir/handoff
file mkdir $handoff/work

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [dict get $cell_libs slow]
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/final.odb

# The port budgets count from the tree's mean arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/${design}_$mode.sdc

# The timing models take a copy of the functional mode without the port drivers. A driver
# resolves to the slow library's cell here and would be counted into every arc of the model,
# also of the fast one.
if {$mode eq "func"} {
  set input [open $handoff/${design}_$mode.sdc]
  set output [open $handoff/work/$design.model.sdc w]
  set dropped 0
  foreach line [split [read $input] "\n"] {
    if {[string match "set_driving_cell*" $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  puts "handoff_sdc: $dropped driver lines left out of $handoff/work/$design.model.sdc"
}
