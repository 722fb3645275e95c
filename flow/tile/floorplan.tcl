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
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/${design}_func.sdc

# cell area once every flop has its scan twin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(.*)$} [$master getName] -> plain flavour]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# square core of whole rows, which is whole sites too because a row is five sites high
set row_height [expr {double([[[ord::get_db] findMaster $tap_cell] getHeight]) / $dbu}]
set rows [expr {int(ceil(sqrt($cell_area / $utilization) / $row_height))}]
set core_side [expr {$rows * $row_height}]
set die_side [expr {$core_side + 2 * $core_margin}]
puts [format "cell area %.1f um2, core %.2f um square, %d rows, die %.2f um" $cell_area $core_side $rows $die_side]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# welltaps within reach of every cell
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# ports by edge
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$die_side / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:*
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
