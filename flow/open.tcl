# Libraries and the previous stage's database, for every stage of the layout
source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach corner {slow fast} {
  read_liberty -corner $corner [dict get $cell_libs $corner]
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}

# Opens the database that an earlier stage saved, or the netlist for the first stage.
proc open_stage {name} {
  global build_dir design
  if {$name eq "netlist"} {
    read_verilog $build_dir/synth.v
    link_design $design
  } else {
    read_db $build_dir/$name.odb
  }
}

# Constraints of the flow: functional mode at the 105 MHz grade (clk at 9.5 ns), with the
# scan controls left free. One layout serves both grades, and one that meets 9.5 ns with the
# budgets' shares of it meets 10 ns too. Behind the clock tree the port budgets count from
# the tree's mean arrival, so the stages from the tree on read them with clock_tree_built set.
proc read_constraints {{tree_built 0}} {
  global platform dont_use
  set ::env(SLC_SCAN_FREE) 1
  set ::clock_tree_built $tree_built
  read_sdc constraints/func_fast.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use
  keep_synthesized_logic
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# steps that use the router's own commands
source tools/router_hooks.tcl
