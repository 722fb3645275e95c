kind = "block"
kit = "asap7"

# top's own logic planned at 17,000 cells; twice that as the ceiling
cells = 34000

[limits]
# 1.5% of the 2% budget; each tile takes 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between clk and hclk, and the rst_n input
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# neighbouring blocks' port buffers and wiring, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# least-squares input and credit return
[[timing.port]]
name = ["ls_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# smoothed estimates to the weight computation
[[timing.port]]
name = ["est_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# ahb-lite; hresetn is released synchronously to hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan shift: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

# sustained workload: sixteen estimates every cycle
[[goal]]
figure = "bench_estimates_per_kcycle"
min = 16000

[[goal]]
figure = "bench_latency_cycles"
min = 16
max = 16

# longest credit delay after a burst's last estimate
[[goal]]
figure = "bench_credit_cycles"
max = 64

# outline fixed at rtl freeze: 640.224 x 182.79 um, 3.503:1
[[goal]]
figure = "die_area_um2"
max = 117030
