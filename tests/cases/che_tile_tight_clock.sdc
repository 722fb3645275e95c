# the tile's functional constraints with 300 ps of setup uncertainty, which no routed tile meets
source constraints/che_tile_func.sdc
set_clock_uncertainty -setup 300 [get_clocks clk]
