source flow/common/platform.tcl
source flow/tile/plan.tcl
set_thread_count 4

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach file $libs(ss) {
  read_liberty $file
}
read_db $build/4_place.odb

set block [ord::get_db_block]
set chains 4
set chain_limit 1000

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set per_chain [expr {($flop_count + $chains - 1) / $chains}]
if {$per_chain > $chain_limit} {
  error "$flop_count flops need chains of $per_chain, over the limit of $chain_limit"
}

# one stripe a chain, west to east. Each stripe is walked up its west half and down its east
# half, in serpentine bands, so that a chain starts and ends near the ports on the south edge.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]
set flops [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {([llength $stripe] + 1) / 2}]
  set order {}
  foreach side {west east} members [list [lrange $stripe 0 $half-1] [lrange $stripe $half end]] {
    set bands {}
    foreach flop $members {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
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
  lappend orders $order
}

# the scan outputs' buffers are taken off their tie cell
set port_buffers {}
set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set buffer_input [$buffer findITerm A]
  lappend tie_nets [$buffer_input getNet]
  $buffer_input disconnect
  lappend port_buffers $buffer
}
foreach net [lsort -unique $tie_nets] {
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# stitch: SI from the predecessor's QN, so the chain inverts at every flop
set shift_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lindex $orders $chain] {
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
  set buffer [lindex $port_buffers $chain]
  [$buffer findITerm A] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}

# trace every chain from its scan input to its output gate
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    dict set visited [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  puts "scan chain $chain: $length flops, scan_in\[$chain\] to scan_out\[$chain\]"
  incr stitched $length
}
if {$stitched != $flop_count} {
  error "chains hold $stitched of $flop_count scan flops"
}

# legalize the output gates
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
