source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

source flow/top/libraries.tcl
read_db $build/4_1_stitch.odb

# The tree is built against slow clocks with no port budgets, so that the builder keeps it
# balanced and spends no skew on data paths. The repairs read the real constraints.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_case_analysis 0 [get_ports scan_en]
# the clocks are asynchronous, so neither tree waits for the other's hold
set_false_path -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
# trunk and tree nets above the registers' leaves are routed on M6 and M7
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# tile array and the channel between its rows, from the placed tiles
set tiles {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "che_tile"} {
    lappend tiles [$iterm getInst]
    lappend tile_pins $iterm
  }
}
set boxes [lmap inst $tiles { $inst getBBox }]
set tile_bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set tile_top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set array_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set lower_top [tcl::mathfunc::min {*}[lmap box $boxes { $box yMax }]]
set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes { $box yMin }]]
set channel_middle [expr {($lower_top + $upper_bottom) / 2}]

proc region {x y} {
  upvar #0 tile_bottom bottom tile_top top lower_top lower upper_bottom upper array_east east
  if {$x > $east} {
    return east
  } elseif {$y < $bottom} {
    return south
  } elseif {$y > $top} {
    return north
  } elseif {$y > $lower && $y < $upper} {
    return channel
  }
  return tiles
}

# the srams come off the tree here and join the register tree once it is built
set srams {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "che_tile"} {
    lappend srams $iterm
  }
}
foreach iterm $srams {
  $iterm disconnect
}

# clock gates on the fastest threshold, since they stand in every gated register's clock path
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  }
}

# A clock gate whose registers lie in more than one of the strips, the row channel and the
# east column gets a copy in each, so that no gated net crosses a tile row unbuffered.
set copies 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [region {*}[[$iterm getInst] getLocation]] $iterm
    }
  }
  if {[dict size $groups] < 2} continue
  set sizes [lsort -integer -decreasing -index 1 [lmap {name pins} $groups { list $name [llength $pins] }]]
  dict for {name pins} $groups {
    if {$name eq [lindex $sizes 0 0]} continue
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$name]
    set net [odb::dbNet_create $block [$gated getName]_$name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gate copies: $copies"
detailed_placement

# Each tile's clock pin gets a leaf buffer in the row channel, at the mouth of the vertical
# channel on the tile's west side, from which an unbuffered wire runs to the pin.
set leaves {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set x [expr {[$box xMin] - round($channel * $dbu / 2)}]
  set y [expr {[$box yMin] < $channel_middle ? $lower_top : $upper_bottom - [$leaf_master getHeight]}]
  dict lappend leaves $x [list $iterm $y]
  $iterm disconnect
}
set columns [lsort -integer [dict keys $leaves]]

# registers and clock gates by their nearest leaf column
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  set nearest [lindex [lsort -integer -index 0 [lmap column $columns { list [expr {abs($x - $column)}] $column }]] 0 1]
  dict lappend sinks $nearest $iterm
}

set hand_cells {}
set hand_nets {}
proc add_buffer {master name x y input {keep 1}} {
  upvar #0 block block hand_cells hand_cells hand_nets hand_nets
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend hand_cells $name
  if {$keep} {
    lappend hand_nets ${name}_out
  }
  return $output
}

# A balanced binary tree over the leaf columns in the row channel, each node midway between
# its children. Beside each node that spans register_span columns stands a tap, driven from
# the node's parent, under which the tree builder serves the registers of those columns. The
# registers' own tree is the deeper, so their tap starts a level nearer the trunk.
set register_span [expr {max(1, [llength $columns] / 2)}]
set register_taps {}
set tile_branches {}
proc build_tree {columns name net {parent ""}} {
  upvar #0 leaves leaves sinks sinks register_span span channel_middle y register_taps taps tile_branches branches
  upvar #0 trunk_master trunk_master leaf_master leaf_master
  set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
  if {[llength $columns] == $span} {
    set tap [add_buffer $trunk_master clk_registers$name $middle $y [expr {$parent eq "" ? $net : $parent}] 0]
    lappend taps clk_registers$name
    foreach column $columns {
      if {![dict exists $sinks $column]} continue
      foreach iterm [dict get $sinks $column] {
        $iterm disconnect
        $iterm connect $tap
      }
    }
    lappend branches clk_node${name}0 clk_node${name}1
  }
  if {[llength $columns] == 1} {
    set index 0
    foreach leaf [dict get $leaves $middle] {
      lassign $leaf iterm edge
      $iterm connect [add_buffer $leaf_master clk_leaf${name}_$index $middle $edge $net]
      incr index
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach side {0 1} part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] {
    set x [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    build_tree $part $name$side [add_buffer $trunk_master clk_node$name$side $x $y $net] $net
  }
}

# trunk: from the clock pin west along the row channel to the middle of the leaf columns,
# with a repeater at least every 170 um
set root_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] - [$trunk_master getWidth]}]
set steps [expr {int(ceil(double($pin_x - $root_x) / (170 * $dbu)))}]
set net $clock_net
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$pin_x - round(double($pin_x - $root_x) * $step / $steps)}]
  set net [add_buffer $trunk_master clk_trunk_$step $x $channel_middle $net]
}
build_tree $columns _ $net
detailed_placement
set_dont_touch [get_cells $hand_cells]
set_dont_touch [get_nets $hand_nets]

# The trunk and the channel tree get twice the spacing, against coupling. A wider wire is
# left out: 0.064 um is no legal M6 or M7 width, so the router drew it at minimum width,
# and the extraction rules give a 0.16 um wire the same resistance a micron as a thin one.
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
foreach name $hand_nets {
  if {![string match clk_leaf* $name]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

# Registers and clock gates: the tree builder, under each register tap, and the hclk tree.
# Unbounded, the builder spent skew on inner paths even against these slow clocks and left
# the west half's port registers 63 ps before the mean at SS; 30 ps bounds it. Leaves of up
# to 64 registers take a level out of the tree.
clock_tree_synthesis -buf_list $tree_buffers -max_skew 30 -sink_clustering_size 64 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Each sram gets a leaf of its own, hung two levels above the nearest leaf of the clk register
# tree that no clock gate is behind. The sram is then clocked ahead of the registers, which
# spares buffers for its 50 ps of input hold and gives its read path the time back.
proc ungated {net} {
  upvar #0 clock_net clock_net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set register_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && [ungated $net]} {
    lappend register_leaves [list $inst {*}[$inst getLocation]]
  }
}
foreach iterm $srams {
  set box [$iterm getBBox]
  set ranked [lsort -integer -index 0 [lmap leaf $register_leaves {
    list [expr {abs([lindex $leaf 1] - [$box xMin]) + abs([lindex $leaf 2] - [$box yMin])}] [lindex $leaf 0]
  }]]
  set leaf [lindex $ranked 0 1]
  set source [[$leaf findITerm A] getNet]
  foreach driver [$source getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set source [[[$driver getInst] findITerm A] getNet]
    }
  }
  set name clk_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] clocked two levels above leaf [$leaf getName], [expr {[lindex $ranked 0 0] / $dbu}] um away"
}
detailed_placement

# The tile's own tree, from its timing view, is allowed for: the tile pins should lead the
# registers by that much. Whichever side is early gets delay where the two sides part.
proc table_value {text slew} {
  upvar #0 tile_slews slews
  set values [split [string map {" " ""} $text] ,]
  for {set index 1} {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {incr index} {}
  set low [lindex $slews $index-1]
  set high [lindex $slews $index]
  set share [expr {($slew - $low) / ($high - $low)}]
  expr {[lindex $values $index-1] + $share * ([lindex $values $index] - [lindex $values $index-1])}
}
set view [open $tile_lib(ss)]
set liberty [read $view]
close $view
set clock_pin [[[lindex $tile_pins 0] getMTerm] getName]
set pin_text [string range $liberty [string first "pin(\"$clock_pin\")" $liberty] end]
set found [regexp {min_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $pin_text -> template early_table]
set found [expr {$found && [regexp {max_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"} $pin_text -> late_table]}]
set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\("([^"]+)"} [expr {$found ? $template : ""}]]
if {!$found || ![regexp $pattern $liberty -> slew_index]} {
  error "$tile_lib(ss) gives no clock tree latency for pin $clock_pin"
}
set tile_slews [split [string map {" " ""} $slew_index] ,]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  expr {$sum / [llength $pins]}
}
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[regexp {^SDF} [get_property [$pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set tile_clock_pins [get_pins [lmap iterm $tile_pins { string map {\\ {}} "[[$iterm getInst] getName]/$clock_pin" }]]
# the smallest buffer is the step, so that the two sides end within 5 ps of each other
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set slew [expr {[tcl::mathop::+ {*}[lmap pin $tile_clock_pins { get_property $pin slew_max_rise }]] / [llength $tile_clock_pins]}]
  set internal [expr {([table_value $early_table $slew] + [table_value $late_table $slew]) / 2}]
  set lead [expr {[mean_arrival [register_pins clk]] - [mean_arrival $tile_clock_pins]}]
  set balance [format "tile pins lead the registers by %.1f ps, the tile's own tree takes %.1f ps" $lead $internal]
  puts $balance
  set error [expr {$lead - $internal}]
  if {abs($error) < 5 || ($round > 0 && $error * $last_error < 0)} break
  set last_error $error
  set behind [expr {$lead > $internal ? $tile_branches : $register_taps}]
  foreach name $behind {
    set inst [$block findInst $name]
    set delay [odb::dbInst_create $block $delay_master ${name}_delay_$round]
    set net [odb::dbNet_create $block ${name}_delay_${round}_out]
    set input [[$inst findITerm A] getNet]
    unset_dont_touch [get_cells $name]
    unset_dont_touch [get_nets [$input getName]]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set_dont_touch [get_cells [list $name ${name}_delay_$round]]
    set_dont_touch [get_nets [list [$input getName] ${name}_delay_${round}_out]]
  }
  detailed_placement
}

detailed_placement
check_placement -verbose
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not connected"
}

write_db $build/4_2_clock.odb
write_def $build/4_2_clock.def

# arrivals at the tiles, the registers and the port registers
file mkdir $build/reports
estimate_parasitics -placement
report_cts -out_file $build/reports/4_2_clock_cts.rpt
report_clock_skew > $build/reports/4_2_clock_skew.rpt
report_clock_latency > $build/reports/4_2_clock_latency.rpt
set summary [open $build/reports/4_2_clock.txt w]
puts $summary $balance
foreach clock {clk hclk} {
  set times [lmap pin [register_pins $clock] { expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2} }]
  puts $summary [format "%s: %d registers, latency %.1f to %.1f, mean %.1f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $summary
