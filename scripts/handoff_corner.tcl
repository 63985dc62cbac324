# Parasitics and timing model of the final database at one corner a session
source flow/settings.tcl
source tools/router_hooks.tcl
set_thread_count $threads
set corner $::env(SLC_CORNER)
set handoff $build_dir/handoff

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty [dict get $cell_libs $corner]
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/final.odb
read_sdc $handoff/work/$design.model.sdc
set_propagated_clock [all_clocks]

# the kit's extraction rules of the corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
puts "handoff_corner: parasitics [extract_despite_faults $rules]"
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
