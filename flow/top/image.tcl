source flow/common/platform.tcl
source flow/top/plan.tcl

read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach ram {fakeram_256x64 fakeram_256x128} {
  read_lef $macro_lef($ram)
}
read_lef $tile_lef
set layout $build/5_place.def
if {[info exists ::env(IMAGE_DEF)]} {
  set layout $::env(IMAGE_DEF)
}
read_def $layout

# cells, macros and pins; the supply mesh above M5 would hide them
set view {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
}
append view [list save_image -width 1400 [file normalize $build/che_top.png]]
gui::show $view false
