set design che_top
set build [expr {[info exists ::env(TOP_BUILD)] ? $::env(TOP_BUILD) : "build/che_top"}]

# hardened tile views; TILE_VIEWS points elsewhere before the tile is placed
set tile_views build/che_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set tile_lef $tile_views/che_tile.lef
set tile_lib(ss) $tile_views/che_tile_ss.lib

# tile array: two rows of eight, all R0, tile i in row i/8 and column i%8
# channels are rounded down to whole sites and rows, so 10 um is their upper bound
set tile_columns 8
set tile_rows 2
set channel 10.0
set west_gutter $channel

# end column: two upright sram sub-columns with their pins facing a logic channel between them
set sram_channel 20.0
set die_ratio 3.5

# strips: the north strip holds two register stages of the lanes, the south strip takes
# the height that the die ratio leaves, and neither is made smaller than this
set strip_min 12.0

# rows stop this far from every macro
set macro_halo_x 2.0
set macro_halo_y 1.08

# rows this short in the channels would get no taps, so they are removed
set row_min_width 14.0

# bumps feed the M9 straps; each rail's bumps are this far apart in x and y
set bump_pitch 50.0
set bump_offset_x 12.5
# each bump's pad (16 um) covers a group of M9 straps of 2.0 um, the deck's greatest width,
# 1.0 um apart; these are their centres from the bump's, in um (see the floorplan document)
set m9_strap_width 2.0
set m9_strap_offsets {-6.0 -3.0 0.0 3.0 6.0}

# placement density in the strips and columns
set place_density 0.60

# routing and supply layers
set min_layer M2
set max_layer M7
set pin_layer_vertical M7
set pin_layer_horizontal M6

# grid of macro origins, on which the tracks of M4 to M7 meet the macros' pins
set macro_grid_x 0.432
set macro_grid_y 2.16
