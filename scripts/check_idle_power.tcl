# Idle standard-cell power of the final slc database against full load, from gate-level activity
source flow/settings.tcl
source tools/router_hooks.tcl
set_thread_count $threads
set activity_dir [expr {[info exists ::env(SLC_ACTIVITY_DIR)] ? $::env(SLC_ACTIVITY_DIR) : "$build_dir/power"}]
source $activity_dir/activity.tcl

# libraries of the power corner; the SRAMs have a typical view only
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $power_library
read_liberty $sram_dir/lib/${data_master}_TT_1p8V_25C.lib
read_liberty $sram_dir/lib/${tag_master}_TT_1p8V_25C.lib
read_db $build_dir/final.odb

# functional mode with the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# the kit's extraction rules of the power corner
set parasitics [extract_despite_faults $power_rules]
write_spef $activity_dir/power.spef
read_spef $activity_dir/power.spef

set report_file [expr {[info exists ::env(SLC_POWER_REPORT)] ? $::env(SLC_POWER_REPORT) : "$build_dir/reports/idle_power.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Power of $build_dir/final.odb at $power_corner, parasitics $parasitics."
puts $report "Standard cells are every group but Macro and Pad; the SRAMs' typical view makes the macro figure an estimate."
puts $report ""

# power of each run's window
set cells {}
foreach run {workload idle} {
  set vcd [dict get $activity $run vcd]
  if {![file exists $vcd]} {
    puts "FAIL activity of the $run run is missing ($vcd)"
    exit 1
  }
  read_vcd -scope slc_tb/dut $vcd
  with_output_to_variable text {report_activity_annotation}
  if {![regexp {unannotated\s+(\d+)} $text -> unannotated] || ![regexp {vcd\s+(\d+)} $text -> annotated]} {
    puts "FAIL the activity annotation of the $run run could not be read"
    exit 1
  }
  if {$unannotated > 0 || $annotated == 0} {
    puts "FAIL the $run run annotates $annotated pins and leaves $unannotated without activity"
    exit 1
  }
  with_output_to_variable power {report_power -format json -digits 4}
  set groups {}
  foreach {match group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $power] {
    foreach {match key value} [regexp -all -inline {"(\w+)":\s*([-+.eE0-9]+)} $body] {
      dict set groups $group $key $value
    }
  }
  foreach group {Total Macro Pad} {
    if {![dict exists $groups $group total]} {
      puts "FAIL the power report of the $run run has no $group group"
      exit 1
    }
  }
  set total [dict get $groups Total total]
  set macros [expr {[dict get $groups Macro total] + [dict get $groups Pad total]}]
  dict set cells $run [expr {$total - $macros}]
  puts $report [format "%-9s %8.1f to %8.1f ns, %d pins annotated" $run \
    [dict get $activity $run begin_ns] [dict get $activity $run end_ns] $annotated]
  puts $report [format "  %-14s %10s %10s %10s %10s" group internal switching leakage "total (mW)"]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    puts $report [format "  %-14s %10.3f %10.3f %10.4f %10.3f" $group \
      [expr {[dict get $groups $group internal] * 1e3}] [expr {[dict get $groups $group switching] * 1e3}] \
      [expr {[dict get $groups $group leakage] * 1e3}] [expr {[dict get $groups $group total] * 1e3}]]
  }
  puts $report [format "  %-14s %43.3f" "standard cells" [expr {[dict get $cells $run] * 1e3}]]
  puts $report ""
}

# the specification's idle limit: 15% of full load
set limit_pct 15.0
set full [dict get $cells workload]
set idle [dict get $cells idle]
if {$full <= 0} {
  puts "FAIL the workload run gives no standard-cell power"
  exit 1
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
set line [format "%s idle standard-cell power %.3f mW is %.1f%% of the workload's %.3f mW (limit %.0f%%)" \
  $verdict [expr {$idle * 1e3}] $ratio [expr {$full * 1e3}] $limit_pct]
puts $report $line
close $report
puts $line
puts "check_idle_power: report in $report_file"
if {$verdict ne "PASS"} { exit 1 }
