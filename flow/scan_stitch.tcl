# Scan stitch by location: 16 chains on clk of equal length and one on ring_clk, spare flops
# included. Each clk chain runs east through the lower half of a horizontal band of flops and
# back west through its upper half, so that it starts and ends near its pins on the west edge.
source flow/open.tcl
open_stage spares

set block [ord::get_db_block]

# clock source of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock. A synchronizer's first stage travels with the flop that its output
# feeds, so that the chain goes from first to second stage and never ends on a first stage.
set flops {clk {} ring_clk {}}
set follower {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} { error "[$inst getName] is clocked by '$port'" }
  if {[string match *first_stage* [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst} { dict set follower [$load getInst] $inst }
    }
    continue
  }
  dict lappend flops $port $inst
}

# chain members in order, with the first stages put in front of their second stages
proc expand {order} {
  global follower
  set chain {}
  foreach inst $order {
    if {[dict exists $follower $inst]} { lappend chain [dict get $follower $inst] }
    lappend chain $inst
  }
  return $chain
}

proc by_x {insts {decreasing 0}} {
  set keyed [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
  lmap entry [lsort -integer {*}[expr {$decreasing ? "-decreasing" : ""}] -index 0 $keyed] { lindex $entry 1 }
}

proc by_y {insts} {
  set keyed [lmap inst $insts { list [lindex [centre $inst] 1] $inst }]
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}

proc u_turn {insts} {
  set sorted [by_y $insts]
  set half [expr {[llength $sorted] / 2}]
  concat [by_x [lrange $sorted 0 [expr {$half - 1}]]] [by_x [lrange $sorted $half end] 1]
}

# Bands hold equal numbers of flops, counting each first stage with its follower.
set clk_flops [by_y [dict get $flops clk]]
set chains {}
set total [llength [expand $clk_flops]]
set start 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set goal [expr {round(double($total) * ($chain + 1) / $clk_chains)}]
  set end $start
  set count [llength [expand [lrange $clk_flops 0 [expr {$start - 1}]]]]
  while {$end < [llength $clk_flops] && $count < $goal} {
    incr count [expr {[dict exists $follower [lindex $clk_flops $end]] ? 2 : 1}]
    incr end
  }
  lappend chains [expand [u_turn [lrange $clk_flops $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [expand [u_turn [dict get $flops ring_clk]]]

# No chain ends on a spare flop, which a later change may make a synchronizer's first stage:
# spares at a chain's end move to its start.
set chains [lmap chain $chains {
  set moved {}
  while {[llength $chain] && [string match spare_* [[lindex $chain end] getName]]} {
    set moved [linsert $moved 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  concat $moved $chain
}]

# Wire each chain from its scan_in port through the flops' SCD pins to its scan_out port,
# which loses the constant that drove it. The chain list goes to the scan shift check.
# The RTL ties each scan output low, and synthesis may have put a port buffer behind the tie.
# Once the port leaves that net, the net and everything that only drove it go, or the old
# net keeps the port's name beside the chain's net.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {![llength [$input getBTerms]]} { remove_constant_driver $input }
    }
  }
}

proc quoted {text} { string cat \" [string map {\\[ [ \\] ] \" \\\"} $text] \" }
set entries {}
set index 0
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName].scan_q"]
      [$inst findITerm Q] connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL"} { remove_constant_driver $old }
  $port connect $net
  set clock [expr {$index < $clk_chains ? "clk" : "ring_clk"}]
  set name [expr {$index < $clk_chains ? "clk_$index" : "ring_clk_0"}]
  lappend entries "    {\"name\": \"$name\", \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\",\
\"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $chain], \"inverting\": false,\
\"flops\": \[[join [lmap inst $chain { quoted [$inst getName] }] {, }]\]}"
  incr index
}
set report [open $build_dir/reports/scan_chains.json w]
puts $report "{\"chains\": \[\n[join $entries ",\n"]\n\]}"
close $report
puts "scan chains: [lmap chain $chains { llength $chain }]"

# ties that drive nothing now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

save_stage scan_stitch
