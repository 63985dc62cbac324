# Revision B in metal only: the urgency comparator on revision A's spare cells, in front of fill_urgent
source flow/open.tcl
set eco_dir $::env(ECO_DIR)
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build_dir/final.odb"}]
read_db $start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_reach [expr {round(500 * $dbu)}]
set input_buffer_reach [expr {round(200 * $dbu)}]
set strong_buffer_reach [expr {round(300 * $dbu)}]
set beside_register [expr {round(120 * $dbu)}]
set beside_register_far [expr {round(200 * $dbu)}]
set output_buffer_reach [expr {round(400 * $dbu)}]
set buffer_master sky130_fd_sc_hd__buf_4
set strong_buffer_master sky130_fd_sc_hd__buf_8
source flow/eco_spares.tcl

# comparator cells, synthesized onto the spare types alone
set cone_cells {}
set cone_inputs {}
set cone_file [open $eco_dir/cone.txt]
while {[gets $cone_file line] >= 0} {
  switch -- [lindex $line 0] {
    output { set output_net [lindex $line 1] }
    input { lappend cone_inputs [lindex $line 1] }
    cell { lappend cone_cells [lrange $line 1 end] }
    default { error "eco: cone line not understood: $line" }
  }
}
close $cone_file

# The flag register and the comparator's input registers, by the names that synthesis gives
# a register. The database keeps the backslashes of the netlist's escaped bit indices.
set flag NULL
set register_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set name [$inst getName]
  if {[string match {u_preload.fill_urgent$*} $name]} {
    set flag $inst
  } elseif {[regexp {^u_preload\.remaining\\\[(\d+)\\\]\$} $name -> bit]} {
    dict set register_of "remaining\[$bit\]" $inst
  } elseif {[regexp {^u_part\.cycles_left\\\[(\d+)\\\]\$} $name -> bit]} {
    dict set register_of "cycles_left\[$bit\]" $inst
  }
}
if {$flag eq "NULL"} { error "eco: no register u_preload.fill_urgent" }
set register_name [$flag getName]


# Places of the comparator's nets: a register's Q pin or the spare that drives the net.
set place_of [dict create]
set q_nets [dict create]
foreach input $cone_inputs {
  if {![dict exists $register_of $input]} { error "eco: no register for the comparator input $input" }
  set register [dict get $register_of $input]
  set net [[$register findITerm Q] getNet]
  if {$net eq "NULL"} { error "eco: the register of $input drives no net" }
  dict set place_of $input [center $register]
  dict set q_nets $input $net
}

# The comparator stands as one block, so that none of its own nets runs far: every gate takes
# a spare of the cluster nearest the centre of the input registers that holds the whole cone.
set needed [dict create]
foreach cell $cone_cells { dict incr needed [lindex $cell 1] }
set register_points [lmap input $cone_inputs { dict get $place_of $input }]
set registers_center [list [expr {round([tcl::mathop::+ {*}[lmap point $register_points { lindex $point 0 }]] / double([llength $register_points]))}] \
  [expr {round([tcl::mathop::+ {*}[lmap point $register_points { lindex $point 1 }]] / double([llength $register_points]))}]]
set members [dict create]
dict for {master insts} $free_spares {
  foreach inst $insts { dict lappend members [cluster_of $inst] $inst }
}
set cone_cluster ""
set best_distance -1
set shortfalls {}
dict for {cluster insts} $members {
  set count [dict create]
  foreach inst $insts { dict incr count [[$inst getMaster] getName] }
  set short {}
  dict for {master number} $needed {
    set have [expr {[dict exists $count $master] ? [dict get $count $master] : 0}]
    if {$have < $number} { lappend short "[string map {sky130_fd_sc_hd__ {}} $master] $have of $number" }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap inst $insts { lindex [center $inst] 0 }]] / double([llength $insts]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap inst $insts { lindex [center $inst] 1 }]] / double([llength $insts]))}]
  set d [distance [list $x $y] $registers_center]
  if {$d > $spare_reach} continue
  if {[llength $short]} {
    lappend shortfalls "$cluster ([um $d] um): [join $short {, }]"
    continue
  }
  if {$best_distance < 0 || $d < $best_distance} {
    set cone_cluster $cluster
    set anchor [list $x $y]
    set best_distance $d
  }
}
if {$cone_cluster eq ""} {
  error "eco: no spare cluster within [um $spare_reach] um of the input registers' centre ([um [lindex $registers_center 0]], [um [lindex $registers_center 1]]) holds the comparator's [llength $cone_cells] gates; short: [join $shortfalls {; }]"
}
set flag_place [center $flag]

# Within the block, gates are taken in order from the inputs, each at the free spare of its
# type nearest its drivers. Two sweeps then move each gate to the free spare nearest its
# drivers and loads together, so that the 2x gates' nets stay short.
set inputs_of [dict create]
set output_of [dict create]
set loads_of [dict create]
foreach cell $cone_cells {
  set name [lindex $cell 0]
  dict set inputs_of $name {}
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    if {$pin in {X Y}} {
      dict set output_of $name $net_name
    } else {
      dict lappend inputs_of $name $net_name
      dict lappend loads_of $net_name $name
    }
  }
}

proc mean_point {points} {
  list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}

set spare_of [dict create]
set order {}
set pending $cone_cells
while {[llength $pending]} {
  set next {}
  foreach cell $pending {
    set name [lindex $cell 0]
    set points {}
    set ready 1
    foreach net_name [dict get $inputs_of $name] {
      if {![dict exists $place_of $net_name]} { set ready 0; break }
      lappend points [dict get $place_of $net_name]
    }
    if {!$ready} { lappend next $cell; continue }
    set spare [take_spare [lindex $cell 1] [mean_point $points] "cone cell $name" $cone_cluster]
    dict set spare_of $name $spare
    dict set place_of [dict get $output_of $name] [center $spare]
    lappend order $cell
  }
  if {[llength $next] == [llength $pending]} { error "eco: the cone has a loop or an undriven net" }
  set pending $next
}
for {set sweep 0} {$sweep < 2} {incr sweep} {
  foreach cell $order {
    set name [lindex $cell 0]
    set master [lindex $cell 1]
    set points [lmap net_name [dict get $inputs_of $name] { dict get $place_of $net_name }]
    set out [dict get $output_of $name]
    if {$out eq $output_net} {
      lappend points $anchor
    } else {
      foreach load [dict get $loads_of $out] { lappend points [center [dict get $spare_of $load]] }
    }
    set own [dict get $spare_of $name]
    dict lappend free_spares $master $own
    set spare [take_spare $master [mean_point $points] "cone cell $name" $cone_cluster]
    if {$spare ne $own} { $own setDoNotTouch 1 }
    dict set spare_of $name $spare
    dict set place_of $out [center $spare]
  }
}

# connections of the comparator
set net_of [dict create]
foreach input $cone_inputs { dict set net_of $input [dict get $q_nets $input] }
foreach cell $cone_cells {
  set spare [dict get $spare_of [lindex $cell 0]]
  foreach connection [lrange $cell 2 end] {
    lassign [split $connection =] pin net_name
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block eco_urgent_net_[dict size $net_of]]
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$spare getName] has no pin $pin" }
    if {$pin ni {X Y}} { untie $iterm }
    $iterm connect [dict get $net_of $net_name]
  }
}
foreach net [dict values $net_of] { mark_changed $net }

# A register reaches the comparator through a spare buffer within 120 um of it when its wire to
# the farthest gate would pass 200 um, or when it is a 1x flop, whose output drives only about
# 265 um within the slew limit and already has loads of revision A: an 8x buffer beyond 300 um,
# which is about 400 um once routed, and a 4x or an 8x one below. The comparator's pool holds
# fewer buffers than the inputs that may want one, so where no free buffer is that near, one
# within 200 um serves, which the 1x output still drives within its reach; the repair rounds
# below check the slew of every changed net.
set input_buffers {}
foreach input $cone_inputs {
  set register [dict get $register_of $input]
  set q_net [dict get $q_nets $input]
  set sinks {}
  set farthest 0
  foreach iterm [$q_net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]] || ![$iterm isInputSignal]} continue
    lappend sinks $iterm
    set farthest [expr {max($farthest, [distance [center $inst] [center $register]])}]
  }
  set weak [string match *_1 [[$register getMaster] getName]]
  if {$farthest <= $input_buffer_reach && !$weak} continue
  set masters [expr {$farthest > $strong_buffer_reach ? [list $strong_buffer_master] : [list $buffer_master $strong_buffer_master]}]
  if {[catch {take_spare $masters [center $register] "the input buffer of $input" "" $beside_register} buffer]} {
    puts "eco: $buffer; taking one within [um $beside_register_far] um"
    set buffer [take_spare $masters [center $register] "the input buffer of $input" "" $beside_register_far]
  }
  set buffered [odb::dbNet_create $block eco_urgent_input_[llength $input_buffers]]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  untie [$buffer findITerm A]
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $buffered
  mark_changed $buffered
  lappend input_buffers "$input [$buffer getName] [um $farthest]"
}

# The flag's D input leaves the tie cell that held it at 0. The tie cell stays, unloaded, and
# so do the antenna diodes that revision A put on that net, disconnected.
set flag_d [$flag findITerm D]
set constant_net [$flag_d getNet]
set constant_cells 0
set constant_diodes 0
foreach iterm [$constant_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flag} continue
  set master [[$inst getMaster] getName]
  if {$master eq $diode_cell} {
    $iterm disconnect
    incr constant_diodes
  } elseif {[string match *__conb_* $master]} {
    incr constant_cells
  } else {
    error "eco: the D input of $register_name is not driven by a tie cell of its own"
  }
}
if {$constant_cells != 1} { error "eco: the D input of $register_name is not driven by a tie cell of its own" }
$flag_d disconnect
mark_changed $constant_net

# Over 400 um, the comparator's output reaches the flag through a strong spare buffer of its
# block and a second one beside the flag.
set compare_net [dict get $net_of $output_net]
set from_net $compare_net
set repeaters {}
if {[distance $anchor $flag_place] > $output_buffer_reach} {
  set repeater [take_spare $strong_buffer_master $anchor "the output buffer" $cone_cluster]
  set to_net [odb::dbNet_create $block eco_urgent_out]
  untie [$repeater findITerm A]
  [$repeater findITerm A] connect $from_net
  [$repeater findITerm X] connect $to_net
  mark_changed $to_net
  lappend repeaters [$repeater getName]
  set from_net $to_net

  # The long wire ends on a second strong buffer beside the flag, whose larger input keeps it
  # within the antenna rule where the flag's own input did not (run 40).
  set repeater [take_spare [list $strong_buffer_master $buffer_master] $flag_place "the buffer beside the flag" "" $beside_register]
  set to_net [odb::dbNet_create $block eco_urgent_flag]
  untie [$repeater findITerm A]
  [$repeater findITerm A] connect $from_net
  [$repeater findITerm X] connect $to_net
  mark_changed $to_net
  lappend repeaters [$repeater getName]
  set from_net $to_net
}
$flag_d connect $from_net
mark_changed $from_net

write_def $eco_dir/edited_0.def
set out [open $eco_dir/changed_0.txt w]
foreach name [lsort [dict keys $changed]] { puts $out $name }
close $out

set used [concat [dict values $spare_of] [lmap entry $input_buffers { lindex $entry 1 }] $repeaters]
set out [open $eco_dir/reports/spares_used.txt w]
foreach cell $cone_cells {
  set spare [dict get $spare_of [lindex $cell 0]]
  puts $out "[lindex $cell 0] [[$spare getMaster] getName] [$spare getName] [um [lindex [center $spare] 0]] [um [lindex [center $spare] 1]]"
}
foreach entry $input_buffers { puts $out "input_buffer $entry" }
foreach name $repeaters { puts $out "repeater $name" }
close $out

puts "eco_spares_used [llength $used]: [llength $cone_cells] comparator gates in cluster $cone_cluster, [llength $input_buffers] input buffers, [llength $repeaters] output buffers"
puts "eco_flag_distance_um [um [distance $anchor $flag_place]]"
puts "eco_nets_changed [dict size $changed]"
puts "eco_constant_diodes_disconnected $constant_diodes"
puts "eco_spares_left_by_type [join [lmap {master insts} $free_spares { string cat [string map {sky130_fd_sc_hd__ {}} $master] = [llength $insts] }] {, }]"
