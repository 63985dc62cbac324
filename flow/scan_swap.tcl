# Scan flop swap: every flop becomes its muxed-D scan twin, enabled by scan_en.
# The scan data pins stay open until the chains are stitched after global placement.
source flow/open.tcl
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has the plain flop's pins and the scan pins SCD and SCE, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match *dlclkp* $master]} {
      dict incr plain $master
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped"
if {[dict size $plain]} { error "flops without a scan twin: $plain" }

save_stage scan_swap
