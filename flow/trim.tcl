# Trim stage on the routed design: the driver of every pin whose slew on the router's
# extraction lies within 10% of its limit takes the kit's next drive strength. After the fix
# stage, which repairs to the limit itself, sign-off read five pins 0.1 to 2.2% over the
# 0.75 ns limit, which the router's extraction had 6.5 to 8.8% lower (run 22); a margin in the
# fix stage's own repair made its rounds grow instead of converging. Only drivers are resized,
# so no net is split and no buffer added.
source flow/open.tcl
open_stage fix
read_constraints 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fix_facts {}
set trim_report $build_dir/reports/trim.txt
set trim_share 0.90

source flow/routed_edit.tcl
source flow/slew_edit.tcl

extract_for_repair $extraction_rules
set near [pins_near_limit $trim_share $build_dir/reports/trim_slew.rpt]
dict set fix_facts pins_near_limit [llength $near]

global_route -start_incremental
set before [cell_snapshot]
set resized {}
foreach entry $near {
  lassign $entry pin slew
  set driver [driver_of $pin]
  if {$driver eq "NULL" || [lsearch -exact $resized $driver] >= 0} continue
  set master [[$driver getMaster] getName]
  set stronger [next_drive $master]
  if {$stronger eq ""} {
    puts "trim: $pin at $slew ns, driver [$driver getName] ($master) has no stronger master"
    continue
  }
  replace_cell [$driver getName] $stronger
  puts "trim: $pin at $slew ns, driver [$driver getName] $master to $stronger"
  lappend resized $driver
}
dict set fix_facts drivers_resized [llength $resized]

if {[llength $resized]} {
  place_and_release $before {}
  lassign [settle_routes trim] markers violations
} else {
  global_route -end_incremental
  set markers 0
  set violations {}
}

extract_for_repair $extraction_rules
dict set fix_facts pins_near_limit_after [llength [pins_near_limit $trim_share $build_dir/reports/trim_slew.rpt]]
dict set fix_facts antenna_pins_left [llength $violations]
dict set fix_facts route_markers_left $markers
set out [open $trim_report w]
dict for {key value} $fix_facts { puts $out "$key $value" }
close $out
puts [read [set channel [open $trim_report]]]
close $channel

save_stage trim
# the DEF from which sign-off's probe extracts for the closing stage
write_def $build_dir/trim.def
