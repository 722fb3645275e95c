source constraints/che_tile_func.sdc

# synthesis only: the pipeline stages are built for 500 ps. With a 570 ps
# target the carry chains of the final add come out slower, and its placed
# slack falls about 100 ps below that of the first multiply stage, whose
# carry-save depth does not change.
set_clock_uncertainty -setup 500 [get_clocks clk]
