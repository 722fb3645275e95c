source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $::env(ECO1_START)
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# output port registers, west to east
set registers {}
foreach cell [get_cells {g_tile*.output_data*}] {
  set inst [$block findInst [get_full_name $cell]]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend registers [list [lindex [$inst getLocation] 0] $inst]
}
set registers [lmap entry [lsort -integer -index 0 $registers] { lindex $entry 1 }]
if {[llength $registers] != 512} {
  error "[llength $registers] output port registers found, 512 expected"
}

# The synchronizer stores rst_n and drives only QN, so its own net is the active-high reset.
# Its tree is walked through buffers and inverters, and the active-low net that reaches
# farthest north is tapped for the strip.
set syncs [get_cells {u_reset_sync.rst_n*}]
if {[llength $syncs] != 1} {
  error "[llength $syncs] reset synchronizer outputs found, 1 expected"
}
set sync [$block findInst [get_full_name $syncs]]
set queue [list [list [[$sync findITerm QN] getNet] 0]]
set tap_net NULL
set tap_y -1
set tree_nets 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net active_low
  incr tree_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set y [lindex [$inst getLocation] 1]
    if {$active_low && $y > $tap_y} {
      set tap_net $net
      set tap_y $y
      set tap_x [lindex [$inst getLocation] 0]
    }
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    lappend queue [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$active_low : $active_low}]]
  }
}
if {$tap_net eq "NULL"} {
  error "the reset tree carries no active-low net"
}
puts "reset tree: $tree_nets nets; tapped active-low net [$tap_net getName] at ([microns $tap_x], [microns $tap_y]) um"

# strip edges and the rows of the registers
set west [lindex [[lindex $registers 0] getLocation] 0]
set east [lindex [[lindex $registers end] getLocation] 0]
set register_y [tcl::mathfunc::min {*}[lmap inst $registers { lindex [$inst getLocation] 1 }]]
puts "registers from x [microns $west] to [microns $east] um, lowest row at y [microns $register_y] um"

remove_fillers
global_route -start_incremental
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc add_net {name} {
  odb::dbNet_create $::block $name
}

# The trunk runs along the strip from the tap, a repeater every repeater_spacing um each way.
# A leaf buffer for every leaf_fanout registers hangs on the nearest trunk node.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_y [expr {$register_y - 20 * $row_height}]
set repeater_spacing [expr {round(45.0 * $dbu)}]
set leaf_fanout 24

set tap [add_cell BUFx6f_ASAP7_75t_R reset_tap $tap_x $buffer_y]
[$tap findITerm A] connect $tap_net
set trunk_net [add_net reset_tap_net]
[$tap findITerm Y] connect $trunk_net
set nodes [list [list $tap_x $trunk_net]]

foreach {side step limit} [list west -1 $west east 1 $east] {
  set driver $trunk_net
  for {set k 1} {1} {incr k} {
    set x [expr {$tap_x + $step * $k * $repeater_spacing}]
    if {$step * ($x - $limit) > -$repeater_spacing / 2} break
    set repeater [add_cell BUFx6f_ASAP7_75t_R reset_${side}_repeater_$k $x $buffer_y]
    [$repeater findITerm A] connect $driver
    set driver [add_net reset_${side}_net_$k]
    [$repeater findITerm Y] connect $driver
    lappend nodes [list $x $driver]
  }
}

set leaves [expr {([llength $registers] + $leaf_fanout - 1) / $leaf_fanout}]
set gate_master AND2x2_ASAP7_75t_R
set gates {}
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  set first [expr {$leaf * [llength $registers] / $leaves}]
  set last [expr {($leaf + 1) * [llength $registers] / $leaves - 1}]
  set group [lrange $registers $first $last]
  set xs [lmap inst $group { lindex [$inst getLocation] 0 }]
  set center [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set node [lindex [lsort -integer -index 0 [lmap node $nodes { list [expr {abs([lindex $node 0] - $center)}] [lindex $node 1] }]] 0 1]
  set buffer [add_cell BUFx6f_ASAP7_75t_R reset_leaf_$leaf $center [expr {$buffer_y + 10 * $row_height}]]
  [$buffer findITerm A] connect $node
  set leaf_net [add_net reset_leaf_net_$leaf]
  [$buffer findITerm Y] connect $leaf_net

  # a gate before each register's D pin, the old D on A and the reset on B
  foreach register $group {
    set index [llength $gates]
    lassign [$register getLocation] x y
    set gate [add_cell $gate_master output_clear_$index $x [expr {$y - $row_height}]]
    set data [$register findITerm D]
    set old [$data getNet]
    $data disconnect
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $leaf_net
    set new [add_net output_clear_net_$index]
    [$gate findITerm Y] connect $new
    $data connect $new
    lappend gates $gate
  }
}
puts "added: [llength $gates] gates, [llength $nodes] trunk buffers and $leaves leaf buffers"

# Every start cell is locked while the new cells are legalized, and put back after.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# moved start cells and the gates' distance from their registers
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$moved} {
  error "$moved start cells moved in legalization"
}
set distances [lmap gate $gates register $registers {
  lassign [$gate getLocation] gx gy
  lassign [$register getLocation] rx ry
  expr {abs($gx - $rx) + abs($gy - $ry)}
}]
puts "gate to register: mean [microns [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]] um, \
  largest [microns [tcl::mathfunc::max {*}$distances]] um"

# the wires of every net at a new cell are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route: [dict size $touched]"
global_route -end_incremental

# the new paths on the global routes
estimate_parasitics -global_routing
set reset_pins [get_pins output_clear_*/B]
set data_pins [get_pins output_clear_*/A]
report_checks -path_delay max -through $reset_pins -format full_clock_expanded
report_checks -path_delay max -through $data_pins -format full_clock_expanded
report_checks -path_delay min -through $data_pins
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/1_gates.odb
