# Synthesis of slc with gatesyn.
# Words: top, file list (one source a line), constraints, netlist, report folder, threads.
lassign $argv top file_list sdc netlist reports threads

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $threads

# libraries: the slow corner sets the units, then the SRAMs' typical views
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# Cells that the router cannot reach or that belong to other power domains. A change that
# lands on spare cells names their types in SYNTH_ONLY_CELLS and bars every other cell.
if {[info exists ::env(SYNTH_ONLY_CELLS)]} {
  set_dont_use {sky130_fd_sc_hd__*}
  unset_dont_use $::env(SYNTH_ONLY_CELLS)
} else {
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
}

# Registers keep their names and values, so that the sign-off check against the RTL can
# pair them. gatesyn would otherwise join registers that are equal or constant from reset.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list

# Modules stay as groups of cells, with logic optimised across their borders, so that
# every cell carries its unit's name for the floorplan's regions and the cell counts.
set_keep_hierarchy -all -across
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $sdc
synthesize

write_netlist -flat -paths $netlist
file mkdir $reports
report_results
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_design_area
