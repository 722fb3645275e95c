# tiles in two rows of eight, by the lane number in each instance name
set placed {}
foreach inst $tiles {
  set index [lindex [regexp -all -inline {[0-9]+} [$inst getName]] end]
  if {$index eq "" || $index >= [llength $tiles] || [dict exists $placed $index]} {
    error "no lane number for tile [$inst getName]"
  }
  dict set placed $index [$inst getName]
  set column [expr {$index % $tile_columns}]
  set row [expr {$index / $tile_columns}]
  set x [expr {$gutter + $column * ($tile_width + $channel_x)}]
  set y [expr {$south + $row * ($tile_height + $channel_y)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# srams in one row centred on the array: coefficient stores first, then the statistics store
set srams {}
foreach master {fakeram_256x64 fakeram_256x128} {
  set group {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend group [$inst getName]
    }
  }
  lappend srams {*}[lsort -dictionary $group]
}
if {[llength $srams] != 4} {
  error "found [llength $srams] srams, expected 4"
}

# turned, a sram's width is its master's height
set gap [snap $sram_gap $site_width]
set row_width [expr {([llength $srams] - 1) * $gap}]
set sram_height 0.0
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  set row_width [expr {$row_width + double([$master getHeight]) / $dbu}]
  set sram_height [expr {max($sram_height, double([$master getWidth]) / $dbu)}]
}
set x [snap [expr {$gutter + ($array_width - $row_width) / 2}] $site_width]
set sram_y [expr {floor(($south - $sram_clearance - $sram_height) / $row_height) * $row_height}]
set sram_boxes {}
foreach name $srams {
  set master [[$block findInst $name] getMaster]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $sram_orient -exact
  set width [expr {double([$master getHeight]) / $dbu}]
  lappend sram_boxes [list $x $sram_y [expr {$x + $width}] [expr {$sram_y + double([$master getWidth]) / $dbu}]]
  set x [expr {$x + $width + $gap}]
}
puts [format "srams from x %.2f to %.2f, y %.2f to %.2f" [lindex $sram_boxes 0 0] [lindex $sram_boxes end 2] $sram_y [expr {$sram_y + $sram_height}]]
