# Closing stage on the routed design, in rounds (CLOSE_ROUND): the setup, slew and load misses
# that are left after the trim stage, repaired on the parasitics that the sign-off command
# extracted itself from the layout of the stage before (its slack and electrical checks, run by
# the build as a probe). The
# router's own extraction read slew 6.5 to 8.8% lower than sign-off (run 22), and on the layout
# of run 25 it read the DMA port's clock gate enable as met where sign-off read -0.136 ns.
# New and changed nets carry estimates until sign-off extracts them again, so the repairs aim
# a little past the limits. Hold is reported, not repaired.
source flow/open.tcl
set round $::env(CLOSE_ROUND)
open_stage [expr {$round == 1 ? "trim" : "close_[expr {$round - 1}]"}]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set fix_facts {}
set close_report $build_dir/reports/close_$round.txt
# Margins for the wires that a round routes anew: on the layout of run 28 a round's resized
# cells lost 0.08 ns of setup and its new buffers 7% of slew once routed.
set close_setup_margin 0.1
set close_slew_share 0.90
set close_slew_margin 10

source flow/routed_edit.tcl
source flow/slew_edit.tcl
source tools/router_close.tcl

# sign-off's parasitics: the slow corner's file for setup, slew and load, the fast corner's for hold
set probe $::env(CLOSE_PROBES)/close_probe_$round
foreach {corner prefix} {slow ss_ fast ff_} {
  set files [glob -nocomplain $probe/parasitics/${prefix}*.spef]
  if {[llength $files] != 1} {
    error "closing stage: expected one ${prefix}* parasitics file of sign-off's probe in $probe/parasitics, found [llength $files]"
  }
  read_spef -corner $corner [lindex $files 0]
  dict set fix_facts parasitics_$corner [file tail [lindex $files 0]]
}

# The port budgets count from the register nearest the tree's mean arrival, which is chosen
# when the constraints are read, so they come after the parasitics.
read_constraints 1

# Pins over the slew and load limits, counted from the timer's violator report.
proc limit_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  close $channel
  return $count
}

# The timer's figures on sign-off's parasitics, with the worst paths in a report of their own
proc close_figures {tag} {
  global build_dir
  global round
  set file $build_dir/reports/close_paths_${round}_$tag.rpt
  report_checks -path_delay max -group_path_count 10 -format end > $file
  report_checks -path_delay min -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $file
  dict set ::fix_facts ${tag}_setup_slack [format %.3f [sta::worst_slack -max]]
  dict set ::fix_facts ${tag}_hold_slack [format %.3f [sta::worst_slack -min]]
  dict set ::fix_facts ${tag}_limit_pins [limit_misses $build_dir/reports/close_limits_${round}_$tag.rpt]
}

# Enables of the clock gates. The gates sit high in the tree, so their enables are timed against
# an early clock (4.3 ns against the tree's mean of 7.6 ns), and the DMA port's missed by
# 0.136 ns at sign-off through an OR 190 um from its gate (run 28). An OR whose input comes from
# an inverter becomes a NAND with one inverted input that takes the inverter's input, one stage
# less, and stands beside its gate. Returns the inverters' nets that lost a load.
proc shorten_gate_enables {} {
  global block db
  set changed {}
  set count 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  foreach gate $gates {
    set enable [[$gate findITerm GATE] getNet]
    set or_gate [driver_of "[$gate getName]/GATE"]
    if {$or_gate eq "NULL" || ![regexp {__or2_(\d+)$} [[$or_gate getMaster] getName] -> drive]} continue
    foreach {inverted other} {A B B A} {
      set net [[$or_gate findITerm $inverted] getNet]
      set inverter [driver_of "[$or_gate getName]/$inverted"]
      if {$inverter eq "NULL" || ![regexp {__(inv|clkinv)_} [[$inverter getMaster] getName]]} continue
      set source [[$inverter findITerm A] getNet]
      set other_net [[$or_gate findITerm $other] getNet]
      set master [$db findMaster sky130_fd_sc_hd__nand2b_$drive]
      if {$master eq "NULL"} { set master [$db findMaster sky130_fd_sc_hd__nand2b_1] }
      set nand [odb::dbInst_create $block $master close_enable_$count]
      lassign [$gate getLocation] x y
      $nand setLocation [expr {max([[$block getCoreArea] xMin], $x - [[$nand getMaster] getWidth])}] $y
      $nand setPlacementStatus PLACED
      puts "closing: [$or_gate getName] ([[$or_gate getMaster] getName]) into [$nand getName] beside [$gate getName], from [$source getName] past [$inverter getName]"
      odb::dbInst_destroy $or_gate
      [$nand findITerm A_N] connect $other_net
      [$nand findITerm B] connect $source
      [$nand findITerm Y] connect $enable
      if {[llength [signal_iterms $net]] > 1} {
        lappend changed $net
      } else {
        puts "closing: [$inverter getName] drives nothing else and is taken out"
        odb::dbInst_destroy $inverter
        odb::dbNet_destroy $net
      }
      incr count
      break
    }
  }
  dict set ::fix_facts gate_enables_shortened $count
  return $changed
}

# Port clock gates' enables. req_valid reaches its gate's enable cell beside the pin, but repair
# hangs that cell at the end of the buffer tree that spreads req_valid over its port: on the
# layout of run 42d core 0's enable came five inverters (1.8 ns) after the pin and missed by
# 0.067 ns. An enable cell's input that a chain of buffers and inverters drives from a port takes
# the node of the same polarity nearest the port, past the port's own first cell, so that the
# port still drives one cell. Drivers left with no load are taken out. Returns the nets whose
# loads changed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc direct_port_enables {} {
  global block
  set released {}
  set count 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(core[0-3]|dma)_fe\.u_clock_gate\.} [$inst getName]] && [regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach gate $gates {
    set cell [net_driver [[$gate findITerm GATE] getNet]]
    if {$cell eq "NULL"} continue
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set chain [list [$iterm getNet]]
      set inverts {}
      set at_port 0
      for {set depth 0} {$depth < 30} {incr depth} {
        set node [lindex $chain end]
        if {[llength [$node getBTerms]]} { set at_port 1; break }
        set driver [net_driver $node]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[regexp {__(clk)?inv_} $master]} {
          lappend inverts 1
        } elseif {[regexp {__(clk)?buf_|__dlygate|__clkdlybuf} $master]} {
          lappend inverts 0
        } else {
          break
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} break
        lappend chain $input
      }
      if {!$at_port || [llength $chain] < 3} continue
      # parity of each node against the port; the node nearest the port, past its first cell,
      # with the parity of the enable's input
      set last [expr {[llength $chain] - 1}]
      set parity 0
      set parities [lrepeat [llength $chain] 0]
      for {set j [expr {$last - 1}]} {$j >= 0} {incr j -1} {
        set parity [expr {$parity ^ [lindex $inverts $j]}]
        lset parities $j $parity
      }
      set target -1
      for {set j [expr {$last - 1}]} {$j > 0} {incr j -1} {
        if {[lindex $parities $j] == [lindex $parities 0]} { set target $j; break }
      }
      if {$target < 0} continue
      set old [lindex $chain 0]
      set new [lindex $chain $target]
      puts "closing: [$cell getName]/[[$iterm getMTerm] getName] from [$old getName] to [$new getName], [expr {$target}] cells nearer [[lindex [[lindex $chain $last] getBTerms] 0] getName]"
      $iterm disconnect
      $iterm connect $new
      lappend released $old $new
      incr count
      # drivers left without a load go, back along the chain
      set net $old
      while {[llength [signal_iterms $net]] == 1 && ![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set input [[$driver findITerm A] getNet]
        puts "closing: [$driver getName] drives nothing and is taken out"
        odb::dbInst_destroy $driver
        set released [lsearch -all -inline -not -exact $released $net]
        odb::dbNet_destroy $net
        lappend released $input
        set net $input
      }
    }
  }
  dict set ::fix_facts port_enables_direct $count
  return $released
}

close_figures before

global_route -start_incremental
set before [cell_snapshot]
set released [shorten_gate_enables]
lappend released {*}[direct_port_enables]

# Slew: the drivers of pins near the limit take the next drive strength, which adds no net;
# repair_design buffers what is left. Its new nets carry estimates, and on the layout of run 28
# their routes came out twice their length in the estimate, so a second round judges them on
# sign-off's extraction.
set resized 0
foreach entry [pins_near_limit $close_slew_share $build_dir/reports/close_slew_$round.rpt] {
  lassign $entry pin slew
  set driver [driver_of $pin]
  if {$driver eq "NULL"} continue
  set stronger [next_drive [[$driver getMaster] getName]]
  set name [$driver getName]
  if {$stronger eq "" || ![dict exists $before $name] || [dict get $before $name] ne [cell_state $driver]} continue
  puts "closing: $pin at $slew ns, driver [$driver getName] [[$driver getMaster] getName] to $stronger"
  replace_cell [$driver getName] $stronger
  incr resized
}
dict set fix_facts drivers_resized $resized
repair_design -slew_margin $close_slew_margin -cap_margin 0
repair_closing_setup $close_setup_margin
close_figures repaired

# A repair that is taken back leaves its cells as they were but has removed the detailed wires
# of the nets it touched (GRT-1347), so every signal net left without wire is routed again too
# (run 44b: a round that changed no cell left 2,319 nets unrouted).
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unwired $net }
}
dict set fix_facts nets_unwired [llength $unwired]
lappend released {*}$unwired

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} { incr changed }
}
dict set fix_facts cells_changed $changed

if {$changed || [llength $released]} {
  place_and_release $before $released
  lassign [settle_routes close] markers violations
} else {
  global_route -end_incremental
  set markers 0
  set violations {}
}

dict set fix_facts antenna_pins_left [llength $violations]
dict set fix_facts route_markers_left $markers
set out [open $close_report w]
dict for {key value} $fix_facts { puts $out "$key $value" }
close $out
puts [read [set channel [open $close_report]]]
close $channel

save_stage close_$round
# the DEF from which sign-off's probe of the next round extracts
write_def $build_dir/close_$round.def
