source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 8

source flow/top/libraries.tcl
read_db $build/5_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_limit 1000

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flops whose D a net reaches through gates and buffers
proc fanout_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^SDF} [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
        } elseif {![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# scan flops by clock domain
set domains {}
set orphans {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk hclk}} {
    lappend orphans [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
if {[llength $orphans]} {
  error "[llength $orphans] scan flops are on neither clk nor hclk, such as [lindex $orphans 0]"
}

# chains 64 to 70 take clk, chain 71 takes hclk
set chain_sets [list clk {64 65 66 67 68 69 70} hclk {71}]

# each chain takes a stripe of its domain's flops, west to east. A stripe is walked down its
# west half and up its east half in serpentine bands, so that both its ends lie in the north
# strip, nearest the scan ports at the north end of the west edge.
set band [expr {round(2.16 * $dbu)}]
set orders {}
foreach {clock chains} $chain_sets {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set per_chain [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  if {$per_chain > $chain_limit} {
    error "$count $clock flops need chains of $per_chain, over the limit of $chain_limit"
  }
  set first 0
  set index 0
  foreach chain $chains {
    set length [expr {$count / [llength $chains] + ($index < $count % [llength $chains] ? 1 : 0)}]
    set stripe [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    incr index
    set half [expr {([llength $stripe] + 1) / 2}]
    set order {}
    foreach side {west east} members [list [lrange $stripe 0 $half-1] [lrange $stripe $half end]] {
      set bands {}
      foreach flop $members {
        dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
      }
      set band_keys [lsort -integer [dict keys $bands]]
      if {$side eq "west"} {
        set band_keys [lreverse $band_keys]
      }
      set forward 1
      foreach key $band_keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$forward} {
          set row [lreverse $row]
        }
        foreach flop $row {
          lappend order [lindex $flop 0]
        }
        set forward [expr {!$forward}]
      }
    }
    dict set orders $chain $order
  }
}

# A synchronizer's first stage is followed in its chain by its second stage, so that no chain
# ends on a first stage and the first stage drives no other flop in functional mode.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]] || ![string match "*sync.stage*" [$inst getName]]} continue
  set prefix [string range [$inst getName] 0 [string last ".stage" [$inst getName]]]
  set second {}
  foreach flop [fanout_flops [[$inst findITerm QN] getNet]] {
    if {[string first $prefix [$flop getName]] == 0} {
      lappend second $flop
    }
  }
  if {[llength $second] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $second] flops of its own synchronizer, expected one"
  }
  dict for {chain order} $orders {
    set at [lsearch -exact $order $second]
    if {$at >= 0} {
      dict set orders $chain [lreplace $order $at $at]
    }
  }
  dict for {chain order} $orders {
    set at [lsearch -exact $order $inst]
    if {$at >= 0} {
      dict set orders $chain [linsert $order [expr {$at + 1}] $second]
    }
  }
  incr pairs
}
puts "synchronizers kept whole in their chains: $pairs"

# the scan outputs' buffers are taken off their tie cells
set port_buffers {}
set tie_nets {}
dict for {chain order} $orders {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set buffer_input [$buffer findITerm A]
  lappend tie_nets [$buffer_input getNet]
  $buffer_input disconnect
  dict set port_buffers $chain $buffer
}
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# stitch: SI from the predecessor's QN, so the chain inverts at every flop
set shift_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Every scan input gets a buffer at its pin, as the other inputs have. The placement's port
# buffers leave out inputs under case analysis, and the tiles' chains start at these pins too.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block $input_master scan_in_buffer_$chain]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
}

dict for {chain order} $orders {
  set previous [$block findNet scan_in_buffered_$chain]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out is held low in functional mode
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $shift_enable
  [$gate findITerm Y] connect $gated
  set buffer [dict get $port_buffers $chain]
  [$buffer findITerm A] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}

# trace every chain from its scan input to its output gate, and write its order and polarity
file mkdir $build/reports
set listing [open $build/scan_chains.txt w]
puts $listing "# chain position instance inverted: 1 where the flop holds the complement of the bit shifted in at scan_in"
set stitched 0
dict for {chain order} $orders {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set length 0
  set visited {}
  while 1 {
    set next {}
    set ends 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      } elseif {[[$iterm getInst] getName] eq "scan_out_gate_$chain"} {
        incr ends
      }
    }
    if {[llength $next] + $ends != 1} {
      error "chain $chain breaks after $length flops at net [$net getName]"
    }
    if {$ends} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited [$flop getName]]} {
      error "chain $chain loops at [$flop getName]"
    }
    if {$length == [llength $order] - 1 && [string match "*sync.stage*" [$flop getName]]} {
      error "chain $chain ends on synchronizer stage [$flop getName]"
    }
    dict set visited [$flop getName] 1
    incr length
    puts $listing "$chain $length [string map {\\ {}} [$flop getName]] [expr {$length % 2 == 0}]"
    set net [[$flop findITerm QN] getNet]
  }
  puts $listing "$chain [expr {$length + 1}] scan_out\[$chain\] [expr {$length % 2}]"
  puts "scan chain $chain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  if {$length > $chain_limit} {
    error "chain $chain holds $length flops, over the limit of $chain_limit"
  }
  incr stitched $length
}
close $listing
set flop_count 0
dict for {clock flops} $domains {
  incr flop_count [llength $flops]
}
if {$stitched != $flop_count} {
  error "chains hold $stitched of $flop_count scan flops"
}

# legalize the new buffers and gates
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

write_db $build/4_1_stitch.odb
write_def $build/4_1_stitch.def
