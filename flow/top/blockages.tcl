# the west gutter and the channels between tiles take routing only
for {set row 0} {$row < $tile_rows} {incr row} {
  set bottom [expr {$south + $row * ($tile_height + $channel_y)}]
  set top [expr {$bottom + $tile_height}]
  create_blockage -region [list 0 $bottom $gutter $top]
  for {set column 1} {$column < $tile_columns} {incr column} {
    set left [expr {$gutter + $column * ($tile_width + $channel_x) - $channel_x}]
    create_blockage -region [list $left $bottom [expr {$left + $channel_x}] $top]
  }
}

