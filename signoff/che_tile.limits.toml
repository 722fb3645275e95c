kind = "block"
kit = "asap7"

# about 13,600 cells at five taps; twice that as the ceiling
cells = 27200

[limits]
# half a percent of the 2% budget; the top takes the rest
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# square at 60% utilization, 62.64 um a side, fixed at rtl freeze
[[goal]]
figure = "die_area_um2"
max = 3924
