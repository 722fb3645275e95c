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

# end column: the statistics store at the south end of the west sub-column and a coefficient
# store above it, pins east; the other two coefficient stores in the east sub-column, pins west,
# the lower one mirrored so that the three read ports meet at the same height of the channel
set coefficient {}
set statistics {}
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend statistics [$inst getName]
  } else {
    lappend coefficient [$inst getName]
  }
}
if {[llength $statistics] != 1 || [llength $coefficient] != 3} {
  error "expected one statistics store and three coefficient stores"
}
set coefficient [lsort -dictionary $coefficient]

proc height_of {name} {
  upvar #0 block block dbu dbu
  expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}
}
set west_x [expr {$gutter + $array_width + $sram_spacing}]
set east_x [expr {$west_x + $sram_width + $logic_channel}]
set sram_gap [expr {2 * $macro_halo_y}]
# A flipped view's pins keep the track grid only from half a grid step up.
set flip [expr {$macro_grid_y / 2}]
set upper_y [expr {$south + [snap [expr {[height_of $statistics] + $sram_gap + $flip}] $macro_grid_y]}]
set lower_y [expr {$upper_y + $flip - [snap [expr {[height_of [lindex $coefficient 0]] + $sram_gap + $flip}] $macro_grid_y]}]
set sram_places [list \
  $statistics $west_x [expr {$south + $flip}] R180 \
  [lindex $coefficient 2] $west_x $upper_y MY \
  [lindex $coefficient 1] $east_x $upper_y R0 \
  [lindex $coefficient 0] $east_x $lower_y MX]
set array_top [expr {round(($south + $array_height) * $dbu)}]
foreach {name x y orientation} $sram_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  if {[[[$block findInst $name] getBBox] yMax] > $array_top} {
    error "sram $name reaches above the tile array"
  }
}
