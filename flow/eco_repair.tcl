# A repair round of revision B: every net of the change whose slew passes 90% of the limit on
# the extracted route is driven through a spare buffer beside its driver, and every pin of the
# change over an antenna ratio gets a spare diode beside it
source flow/open.tcl
set eco_dir $::env(ECO_DIR)
set round $::env(ECO_ROUND)
set previous [expr {$round - 1}]
read_def $eco_dir/spliced_$previous.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {round(500 * $dbu)}]
set beside_driver [expr {round(80 * $dbu)}]
set buffer_masters {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4}
source flow/eco_spares.tcl

set file [open $eco_dir/slew_$previous.txt]
set slow_nets [split [string trim [read $file]] "\n"]
close $file

# The loads move to the buffer's net, and the buffer takes its input from the driver.
set buffers {}
foreach name $slow_nets {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_repair: no net $name" }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL"} { error "eco_repair: net $name has no driver" }
  set buffer [take_spare $buffer_masters [center [$driver getInst]] "the slew of net $name" "" $beside_driver]
  untie [$buffer findITerm A]
  mark_changed $net
  set buffered [odb::dbNet_create $block eco_repair_${round}_[llength $buffers]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  mark_changed $buffered
  lappend buffers "$name [$buffer getName] [[$buffer getMaster] getName]"
}

set file [open $eco_dir/antenna_$previous.txt]
set antenna_pins [split [string trim [read $file]] "\n"]
close $file
set diodes {}
foreach entry $antenna_pins {
  if {$entry eq ""} continue
  lassign $entry name pin
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_repair: no net $name" }
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} { error "eco_repair: pin $pin not understood" }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "eco_repair: no instance $inst_name" }
  set diode [take_spare sky130_fd_sc_hd__diode_2 [center $inst] "the antenna of $pin" "" $beside_driver]
  untie [$diode findITerm DIODE]
  [$diode findITerm DIODE] connect $net
  mark_changed $net
  lappend diodes "$pin [$diode getName]"
}

write_def $eco_dir/edited_$round.def
set out [open $eco_dir/changed_$round.txt w]
foreach name [lsort [dict keys $changed]] { puts $out $name }
close $out
set out [open $eco_dir/reports/repair_$round.txt w]
foreach entry $buffers { puts $out "buffer $entry" }
foreach entry $diodes { puts $out "diode $entry" }
close $out
puts "eco_repair_${round}_buffers [llength $buffers]: [join $buffers {; }]"
puts "eco_repair_${round}_diodes [llength $diodes]: [join $diodes {; }]"
