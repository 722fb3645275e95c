source constraints/che_tile_func.sdc

# synthesis only: the pipeline stages are built for about 600 ps. At the
# 1000 ps clock, area recovery turns the final adder into a ripple chain and
# leaves the multiply, sum and round stages 350 ps apart in slack.
set_clock_uncertainty -setup 600 [get_clocks clk]
