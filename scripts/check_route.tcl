# Holds the routed slc database to the flow's routing targets: no unrouted net, no router
# DRC marker, no negative setup or hold slack, each unless signoff/pending lists it under
# flow.unrouted, flow.router_drc, flow.setup_slack or flow.hold_slack with its figure.
# Run by the router from the project root after the final stage; exits 1 on a failure.
# With SLC_ROUTE_PARASITICS naming a folder of sign-off's parasitics of this layout, the slack
# is timed here on them; otherwise it is read from the final stage's report.
set retime [info exists ::env(SLC_ROUTE_PARASITICS)]
if {$retime} {
  source flow/open.tcl
  open_stage final
} else {
  source flow/settings.tcl
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_db $build_dir/final.odb
}
set block [ord::get_db_block]

set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^flow\.(\S+)} $line -> name]} { lappend pending $name }
  }
  close $file
}
set failures 0
set open_checks {}
proc check {name ok detail} {
  global failures pending open_checks
  set verdict [expr {$ok ? "PASS" : ($name in $pending ? "OPEN" : "FAIL")}]
  puts [format "%-4s %-14s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} { incr failures }
  if {$verdict eq "OPEN"} { lappend open_checks $name }
}

# signal nets of two pins or more without wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
check unrouted [expr {![llength $unrouted]}] "[llength $unrouted] nets without wire [lrange $unrouted 0 2]"

# the router's markers, as the final stage's check wrote them
set markers 0
set file [open $build_dir/reports/final_drc.rpt]
foreach line [split [read $file] "\n"] { if {[string match "violation type:*" $line]} { incr markers } }
close $file
check router_drc [expr {$markers == 0}] "$markers markers in $build_dir/reports/final_drc.rpt"

# slack at the slow corner for setup and the fast for hold
if {$retime} {
  set parasitics {}
  foreach {corner prefix} {slow ss_ fast ff_} {
    set files [glob -nocomplain $::env(SLC_ROUTE_PARASITICS)/${prefix}*.spef]
    if {[llength $files] != 1} {
      puts "FAIL parasitics     expected one ${prefix}* file in $::env(SLC_ROUTE_PARASITICS), found [llength $files]"
      exit 1
    }
    read_spef -corner $corner [lindex $files 0]
    lappend parasitics "$corner: sign-off's [file tail [lindex $files 0]]"
  }
  read_constraints 1
  set setup [format %.2f [sta::worst_slack -max]]
  set hold [format %.2f [sta::worst_slack -min]]
  set parasitics [join $parasitics {, }]
} else {
  set file [open $build_dir/reports/final.txt]
  set text [read $file]
  close $file
  regexp {wns max (\S+)} $text -> setup
  regexp {worst slack min (\S+)} $text -> hold
  regexp {parasitics ([^\n]+)} $text -> parasitics
}
check setup_slack [expr {$setup >= 0}] "worst setup slack $setup ns on $parasitics"
check hold_slack [expr {$hold >= 0}] "worst hold slack $hold ns on $parasitics"

if {$failures} {
  puts "check_route: $failures checks failed"
  exit 1
}
if {[llength $open_checks]} {
  puts "check_route: no check failed; open, as signoff/pending lists: [join $open_checks {, }]"
} else {
  puts "check_route: all checks passed"
}
