source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

source flow/top/libraries.tcl
read_db $build/2_scan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.5

# pins spread evenly from one point to another along an edge, each on a track
proc place_edge_pins {names edge from to} {
  upvar #0 pin_layer_vertical vertical pin_layer_horizontal horizontal pin_length length
  upvar #0 die_width width die_height height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set start [expr {$count > 1 ? $from : ($from + $to) / 2}]
  set index 0
  foreach name $names {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set along [expr {round(($start + $index * $step - 0.016) / 0.064) * 0.064 + 0.016}]
    set inside [expr {$length / 2}]
    switch $edge {
      south { place_pin -pin_name $name -layer $vertical -location [list $along $inside] -pin_size [list 0.032 $length] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $vertical -location [list $along [expr {$height - $inside}]] -pin_size [list 0.032 $length] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $horizontal -location [list [expr {$width - $inside}] $along] -pin_size [list $length 0.032] -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $horizontal -location [list $inside $along] -pin_size [list $length 0.032] -force_to_die_boundary }
    }
    incr index
  }
}

# buses by name, in bit order
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }
}

# tile columns and rows from the placed tiles
set columns {}
set lower_row_top [$die yMax]
set upper_row_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "che_tile"} continue
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  set lower_row_top [expr {min($lower_row_top, [$box yMax])}]
  set upper_row_bottom [expr {max($upper_row_bottom, [$box yMin])}]
}
set column_edges [lsort -integer -stride 2 -index 0 $columns]
if {[llength $column_edges] != 2 * $tile_columns} {
  error "found [expr {[llength $column_edges] / 2}] tile columns, expected $tile_columns"
}
set lane_width 32
set lanes_per_column $tile_rows
set lane_margin 2.0

# lane data: the lanes of a column's tiles below it (ls_data) and above it (est_data)
set column 0
foreach {left right} $column_edges {
  set left [expr {double($left) / $dbu + $lane_margin}]
  set right [expr {double($right) / $dbu - $lane_margin}]
  set half [expr {($right - $left) / $lanes_per_column}]
  for {set row 0} {$row < $lanes_per_column} {incr row} {
    set lane [expr {$row * $tile_columns + $column}]
    set from [expr {$left + $row * $half}]
    set to [expr {$from + $half - 0.5}]
    set low [expr {$lane * $lane_width}]
    set high [expr {$low + $lane_width - 1}]
    set stream {}
    set estimates {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend stream "ls_data\[$bit\]"
      lappend estimates "est_data\[$bit\]"
    }
    place_edge_pins $stream south $from $to
    place_edge_pins $estimates north $from $to
  }
  incr column
}

# srams: the logic channel between the two sub-columns of the end column
set sram_edges {}
foreach inst [$block getInsts] {
  if {[regexp {^fakeram} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_edges [list [$box xMin] [$box xMax]]
  }
}
set sram_edges [lsort -integer -index 0 $sram_edges]
set logic_left [expr {double([lindex $sram_edges 0 1]) / $dbu}]
set logic_right [expr {double([lindex $sram_edges end 0]) / $dbu}]
if {$logic_right - $logic_left < 4.0} {
  error "no logic channel between the sram sub-columns"
}

# stream header and credit under the logic channel, next to the statistics store's address pins
set control_in [concat ls_valid ls_sop [bus ls_port] [bus ls_nsc] ls_init]
set control_out [concat ls_ready ls_credit_valid [bus ls_credit_port]]
place_edge_pins [concat $control_in $control_out] south [expr {$logic_left + 1.0}] [expr {$logic_right - 1.0}]

# estimate control in the channel between the middle columns
set middle [expr {$tile_columns / 2}]
set channel_left [expr {double([lindex $column_edges [expr {2 * $middle - 1}]]) / $dbu}]
set channel_right [expr {double([lindex $column_edges [expr {2 * $middle}]]) / $dbu}]
place_edge_pins [concat est_valid est_sop [bus est_port] [bus est_nsc]] north [expr {$channel_left + 1.0}] [expr {$channel_right - 1.0}]

# east edge: clk at the channel between the tile rows, the fabric port below, its answers above
set channel_middle [expr {($lower_row_top + $upper_row_bottom) / 2.0 / $dbu}]
place_edge_pins clk east $channel_middle $channel_middle
set ahb_in [concat hsel [bus haddr] [bus htrans] hwrite [bus hsize] [bus hburst] [bus hprot] [bus hwdata] hready]
place_edge_pins [concat $ahb_in hclk hresetn] east 2.0 [expr {$channel_middle - 2.0}]
place_edge_pins [concat rst_n [bus hrdata] hreadyout hresp] east [expr {$channel_middle + 2.0}] [expr {$die_height - 2.0}]

# west edge: chains in order from the south, shift enable in the middle
set chains {}
for {set chain 0} {$chain < 72} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set chains [linsert $chains 72 scan_en]
place_edge_pins $chains west 2.0 [expr {$die_height - 2.0}]

# every port placed
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend open [$bterm getName]
  }
}
if {[llength $open]} {
  error "[llength $open] ports have no pin, such as [lindex $open 0]"
}

write_db $build/3_pins.odb
write_def $build/3_pins.def
