source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $::env(ECO2_START)
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_layout
set_routing_layers -signal $min_layer-$max_layer -clock M6-$max_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

remove_fillers
global_route -start_incremental
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# gates whose outputs reach nothing
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|ICG|TAPCELL|FILL|DECAP)} [$master getName]]} continue
    set used 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        set used 1
      }
    }
    if {$outputs && !$used} {
      lappend dead $inst
    }
  }
  return $dead
}
set idle_cells {}
foreach inst [dead_cells] {
  dict set idle_cells [$inst getName] 1
}
puts "cells without loads at the start: [dict size $idle_cells]"

# cells and nets by query
# instance names hold their brackets escaped
proc flop {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is open"
  }
  return $net
}
proc qn {name} {
  pin_net [flop $name] QN
}

# a new cell one row below the cell it serves, its output on a net of its own
set added {}
proc gate {master name near inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x [expr {max($y - $::row_height, 0)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm Y] connect $net
  lappend ::added $inst
  return $net
}
proc drive {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# The reset trees are walked through buffers and inverters from their roots. A net is taken
# by its polarity, the one whose driver is nearest the cell that needs it.
proc tree_nets {root} {
  set nets {}
  set queue [list [list $root 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    lappend nets [list $net $polarity]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      lappend queue [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$polarity : $polarity}]]
    }
  }
  return $nets
}
proc nearest {nets polarity near} {
  lassign [$near getLocation] x y
  set best NULL
  set best_distance 0
  foreach entry $nets {
    lassign $entry net net_polarity
    if {$net_polarity != $polarity} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      lassign [[$iterm getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "no reset net of polarity $polarity"
  }
  return $best
}

# The compute reset synchronizer drives only QN, so its own tree starts active high.
set compute_reset [tree_nets [qn u_reset_sync.rst_n]]
set fabric_reset [tree_nets [$block findNet hresetn]]

# A new register takes the clock and scan enable of a neighbour and follows it in its chain.
proc register {name master neighbour} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign [$neighbour getLocation] x y
  $inst setLocation $x [expr {$y + $::row_height}]
  $inst setPlacementStatus PLACED
  [$inst findITerm CLK] connect [pin_net $neighbour CLK]
  [$inst findITerm SE] connect [pin_net $neighbour SE]
  set previous [pin_net $neighbour QN]
  set next NULL
  foreach iterm [$previous getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next eq "NULL"} {
    error "[$neighbour getName] drives no scan input"
  }
  [$inst findITerm SI] connect $previous
  set output [odb::dbNet_create $::block ${name}_qn]
  [$inst findITerm QN] connect $output
  $next disconnect
  $next connect $output
  lappend ::added $inst
  return $inst
}
set register_master SDFHx1_ASAP7_75t_R

# AHB port: the fence register, req held until its ack, a transfer in its data phase
# waits for its ack
set port_req [flop u_ahb_port.req]
set hresetn_net [nearest $fabric_reset 1 $port_req]
set ack_synced_n [qn u_ahb_port.u_ack_sync.q]
set armed_synced_n [qn u_ahb_port.u_armed_sync.q]
set waiting_n [qn u_ahb_port.waiting]
set issued_n [qn u_ahb_port.issued]
set hresp_n [qn u_ahb_port.hresp]
set hreadyout_n [qn u_ahb_port.hreadyout]
set ack_error_n [qn u_cfg.ack_error]

set fence [register {u_ahb_port.fence$_SDFF_PP0_} $register_master $port_req]
drive $fence D [gate AND2x2_ASAP7_75t_R eco2_fence_d $fence [list A $hresetn_net B $armed_synced_n]]

set req [gate INVx1_ASAP7_75t_R eco2_req $port_req [list A [pin_net $port_req QN]]]
set req_kept [gate AND3x1_ASAP7_75t_R eco2_req_kept $port_req [list A $req B $ack_synced_n C $armed_synced_n]]
drive $port_req D [gate OR2x2_ASAP7_75t_R eco2_req_d $port_req [list A [pin_net $port_req D] B $req_kept]]

set issued [flop u_ahb_port.issued]
set quiet [gate AND3x1_ASAP7_75t_R eco2_issued_quiet $issued [list A $hresetn_net B $hresp_n C $hreadyout_n]]
set unarmed_n [gate NAND3x1_ASAP7_75t_R eco2_issued_unarmed $issued [list A $waiting_n B $armed_synced_n C $quiet]]
set hold [gate NOR2x1_ASAP7_75t_R eco2_issued_hold $issued [list A $issued_n B $unarmed_n]]
set hold_n [gate INVx1_ASAP7_75t_R eco2_issued_hold_n $issued [list A $hold]]
set ack_error [gate INVx1_ASAP7_75t_R eco2_ack_error $issued [list A $ack_error_n]]
set ended_error [gate NOR2x1_ASAP7_75t_R eco2_ended_error $issued [list A $ack_synced_n B $ack_error_n]]
set ended_okay [gate NOR2x1_ASAP7_75t_R eco2_ended_okay $issued [list A $ack_synced_n B $ack_error]]
foreach {name value} [list issued $ack_synced_n hresp $ended_error hreadyout $ended_okay] {
  set register [flop u_ahb_port.$name]
  drive $register D [gate AO22x1_ASAP7_75t_R eco2_${name}_d $register \
    [list A1 $hold A2 $value B1 $hold_n B2 [pin_net $register D]]]
}

# compute side of the handshake: the fence synchronizer, reset_seen and armed
set armed [flop u_cfg.armed]
set run [nearest $compute_reset 0 $armed]
set reset [nearest $compute_reset 1 $armed]
set req_synced_n [qn u_cfg.u_req_sync.q]

set fence_stage [register {u_cfg.u_fence_sync.stage$_DFF_P_} $register_master $armed]
set fence_synced [register {u_cfg.u_fence_sync.q$_DFF_P_} $register_master $fence_stage]
set reset_seen [register {u_cfg.reset_seen$_SDFF_PP1_} $register_master $fence_synced]
drive $fence_stage D [gate INVx1_ASAP7_75t_R eco2_fence $fence_stage [list A [pin_net $fence QN]]]
drive $fence_synced D [gate INVx1_ASAP7_75t_R eco2_fence_stage $fence_synced [list A [pin_net $fence_stage QN]]]
set fence_high [gate INVx1_ASAP7_75t_R eco2_fence_synced $fence_synced [list A [pin_net $fence_synced QN]]]
set seen_n [pin_net $reset_seen QN]
set armed_n [pin_net $armed QN]

set settled [gate AND3x1_ASAP7_75t_R eco2_settled $reset_seen [list A $armed_n B $fence_high C $req_synced_n]]
set kept [gate NOR2x1_ASAP7_75t_R eco2_seen_kept $reset_seen [list A $seen_n B $settled]]
drive $reset_seen D [gate OR2x2_ASAP7_75t_R eco2_seen_d $reset_seen [list A $reset B $kept]]

set armed_high [gate INVx1_ASAP7_75t_R eco2_armed $armed [list A $armed_n]]
set seen [gate INVx1_ASAP7_75t_R eco2_seen $armed [list A $seen_n]]
set arming [gate OA21x2_ASAP7_75t_R eco2_arming $armed [list A1 $armed_high A2 [pin_net $armed D] B $fence_high]]
drive $armed D [gate AO22x1_ASAP7_75t_R eco2_armed_d $armed [list A1 $seen A2 $arming B1 $seen_n B2 $armed_high]]

# refusal while not serving; decoding only while serving
set serving [gate AND2x2_ASAP7_75t_R eco2_serving $armed [list A $armed_high B $seen_n]]
set serving_n [gate NAND2x1_ASAP7_75t_R eco2_serving_n $armed [list A $armed_high B $seen_n]]

set decoding [flop u_cfg.decoding]
drive $decoding D [gate AND2x2_ASAP7_75t_R eco2_decoding_d $decoding [list A [pin_net $decoding D] B $seen_n]]

set ack [flop u_cfg.ack]
set ack_n [pin_net $ack QN]
set completion [gate OAI22x1_ASAP7_75t_R eco2_completion $ack [list A1 [qn u_cfg.coef_req] A2 [qn u_coef_store.coef_done] \
  B1 [qn u_cfg.stat_req] B2 [qn u_stat_store.stat_done]]]
set ack_high [gate INVx1_ASAP7_75t_R eco2_ack $ack [list A $ack_n]]
set req_synced [gate INVx1_ASAP7_75t_R eco2_req_synced $ack [list A $req_synced_n]]
set answered [gate OR2x2_ASAP7_75t_R eco2_answered $ack [list A $ack_high B $completion]]
set in_reset [gate AND3x1_ASAP7_75t_R eco2_ack_in_reset $ack [list A $answered B $req_synced C $reset]]
set served [gate OR2x2_ASAP7_75t_R eco2_ack_served $ack [list A [pin_net $ack D] B $in_reset]]
drive $ack D [gate AO22x1_ASAP7_75t_R eco2_ack_d $ack [list A1 $serving A2 $served B1 $serving_n B2 $req_synced]]

set ack_error_register [flop u_cfg.ack_error]
set refused [gate NAND2x1_ASAP7_75t_R eco2_refused $ack_error_register [list A $ack_error_n B $ack_high]]
drive $ack_error_register D [gate AO22x1_ASAP7_75t_R eco2_ack_error_d $ack_error_register \
  [list A1 $serving A2 [pin_net $ack_error_register D] B1 $serving_n B2 $refused]]

# no bus write reaches a memory from the first edge of a compute reset; an update's
# write to the statistics memory still does
foreach bank {0 1 2} {
  set ram [$block findInst "u_coef_store.g_bank\\\[$bank\\\].u_sram.u_ram"]
  if {$ram eq "NULL"} {
    error "coefficient memory $bank not found"
  }
  drive $ram we_in [gate AND2x2_ASAP7_75t_R eco2_coef_we_$bank $ram \
    [list A [pin_net $ram we_in] B [nearest $compute_reset 0 $ram]]]
}
set ram [$block findInst u_stat_store.u_sram.u_ram]
if {$ram eq "NULL"} {
  error "statistics memory not found"
}
set bus_write_n [gate NAND3x1_ASAP7_75t_R eco2_stat_bus_write_n $ram [list A [nearest $compute_reset 1 $ram] \
  B [qn u_set_select.done] C [qn u_cov_update.write_wait]]]
drive $ram we_in [gate AND2x2_ASAP7_75t_R eco2_stat_we $ram [list A [pin_net $ram we_in] B $bus_write_n]]

# Statistics beats count only once the tiles have been seen in reset. The gate that joins
# the tiles' valid lines takes the compute reset on one input, so the mask goes on that
# input, off the path from the tiles.
set partial_valid [flop u_reduce.partial_valid]
set beat_net [pin_net $partial_valid D]
while {1} {
  set driver [$beat_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver of the beat valid net"
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
  set beat_net [pin_net [$driver getInst] A]
}
set beat_gate [$driver getInst]
set run_nets [lmap entry $compute_reset { expr {[lindex $entry 1] ? [continue] : [[lindex $entry 0] getName]} }]
set reset_pins {}
foreach iterm [$beat_gate getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $run_nets} {
    lappend reset_pins [[$iterm getMTerm] getName]
  }
}
if {[llength $reset_pins] != 1} {
  error "[$beat_gate getName] takes the compute reset on [llength $reset_pins] pins"
}
set region [flop {u_bcast.region_reset[0]}]
set tiles_in_reset [gate BUFx2_ASAP7_75t_R eco2_tiles_in_reset $region [list A [pin_net $region QN]]]
set taking [register {u_reduce.taking$_SDFFE_PP0P_} $register_master $partial_valid]
set taking_high [gate INVx4_ASAP7_75t_R eco2_taking $taking [list A [pin_net $taking QN]]]
set root [flop u_bcast.reset_root]
set root_released [gate INVx3_ASAP7_75t_R eco2_root_released $root [list A [pin_net $root QN]]]
set starting [gate AO21x1_ASAP7_75t_R eco2_taking_start $taking [list A1 $tiles_in_reset A2 $root_released B $taking_high]]
drive $taking D [gate AND2x2_ASAP7_75t_R eco2_taking_d $taking [list A $starting B [nearest $compute_reset 0 $taking]]]
set pin [lindex $reset_pins 0]
drive $beat_gate $pin [gate AND2x2_ASAP7_75t_R eco2_beat_run $beat_gate [list A [pin_net $beat_gate $pin] B $taking_high]]
puts "beat valid [$beat_net getName] from [$beat_gate getName]: taking joins the reset on $pin"

# cells left without loads by the new logic go; those that had none at the start stay
set removed 0
while {1} {
  set dead {}
  foreach inst [dead_cells] {
    if {[lsearch -exact $added $inst] >= 0 || [dict exists $idle_cells [$inst getName]]} continue
    lappend dead $inst
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "added: [llength $added] cells, of which 5 registers; removed: $removed cells"
if {$removed} {
  error "the new logic left $removed start cells without loads"
}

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

set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
}
if {$moved} {
  error "$moved start cells moved in legalization"
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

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
report_checks -path_delay max -through [get_pins eco2_*/Y] -format full_clock_expanded -group_path_count 5
report_checks -path_delay min -through [get_pins eco2_*/Y] -group_path_count 5
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/1_gates.odb
