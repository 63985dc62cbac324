# Setup slack of every endpoint below a bound at the slow corner, on the parasitics that sign-off
# extracted, one line an endpoint: slack, startpoint, endpoint. Inputs by environment:
# SLC_DATABASE (a final .odb), SLC_SPEF (sign-off's ss parasitics), SLC_SDC (the mode's SDC),
# SLC_SLACK_BOUND (ns) and SLC_ENDPOINTS (the output file).
source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [dict get $cell_libs slow]
foreach lib $macro_libs { read_liberty $lib }
read_db $::env(SLC_DATABASE)
# The parasitics come first, as in sign-off's own session, so that the port budgets' reference
# register (the one at the tree's mean arrival) is chosen on the extracted clock tree.
read_spef $::env(SLC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLC_SDC)
set_propagated_clock [all_clocks]

set bound $::env(SLC_SLACK_BOUND)
set out [open $::env(SLC_ENDPOINTS) w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.4f\t%s\t%s" [get_property $path slack] $start $end]
  incr count
}
close $out
puts "endpoint_slack: $count endpoints below $bound ns, worst [format %.4f [sta::worst_slack -max]] ns"
