kind = "block"
kit = "asap7"

# planned 26,000 cells; twice that as the ceiling
cells = 52000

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
