source flow/common/platform.tcl
source flow/top/plan.tcl
set_thread_count 4

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $macro_lef($ram)
}
read_lef $tile_lef
source flow/top/libraries.tcl
read_verilog $build/synth/$design.v
link_design $design
read_sdc constraints/${design}_func.sdc

# grid of sites and rows in microns
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
proc snap {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# tile size from its abstract
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "che_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != $tile_columns * $tile_rows} {
  error "found [llength $tiles] che_tile instances, expected [expr {$tile_columns * $tile_rows}]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [snap [expr {double([$tile_master getWidth]) / $dbu}] $site_width]
set tile_height [snap [expr {double([$tile_master getHeight]) / $dbu}] $row_height]

# srams, upright, so a sub-column is as wide as the widest view
set srams {}
set sram_width 0.0
foreach inst [$block getInsts] {
  if {[regexp {^fakeram} [[$inst getMaster] getName]]} {
    lappend srams $inst
    set sram_width [expr {max($sram_width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
}
if {[llength $srams] != 4} {
  error "found [llength $srams] srams, expected 4"
}
set sram_width [snap $sram_width $site_width]

# tile array and end column on whole sites and rows. The macros' pins are reached only where
# the routing tracks of M4 to M7 meet them, and those repeat every 0.432 um across and 2.16 um
# up, so the gutter and the tile pitch are whole multiples of that grid.
set channel_x [expr {[snap_down [expr {$tile_width + $channel}] $macro_grid_x] - $tile_width}]
set channel_y [expr {[snap_down [expr {$tile_height + $channel}] $macro_grid_y] - $tile_height}]
set gutter [snap_down $west_gutter $macro_grid_x]
set array_width [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $channel_x}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel_y}]
set sram_spacing [snap [expr {2 * $macro_halo_x}] $site_width]
set logic_channel [snap $sram_channel $site_width]
set east_margin [snap $macro_halo_x $site_width]
set east [expr {$sram_spacing + 2 * $sram_width + $logic_channel + $east_margin}]
set die_width [expr {$gutter + $array_width + $east}]

# strips from the die ratio
set north [snap $strip_min $row_height]
set south [expr {round(($die_width / $die_ratio - $array_height - $north) / $macro_grid_y) * $macro_grid_y}]
set south [expr {max($south, [snap $north $macro_grid_y])}]
set die_height [expr {$south + $array_height + $north}]
puts [format "tile %.3f x %.3f um, array %.2f x %.2f um, end column %.3f um, strips %.2f and %.2f um" \
  $tile_width $tile_height $array_width $array_height $east $south $north]
puts [format "die %.3f x %.2f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

source flow/top/macros.tcl
source flow/top/blockages.tcl

# welltaps; rows beside the macros stop at their halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
