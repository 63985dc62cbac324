# A final database whose ring_clk tree is taken out: every sink behind the tree's buffers
# moves onto the ring_clk port net, so check_clock_tree must fail on that clock.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/final.odb
set block [ord::get_db_block]

set root [[$block findBTerm ring_clk] getNet]
set nets [list $root]
set sinks {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    } elseif {$net ne $root} {
      lappend sinks $iterm
    }
  }
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $root
}
puts "[llength $sinks] clock pins moved onto the ring_clk port net"
write_db $::env(SLC_DATABASE)
