include = "signoff/che_tile.limits.toml"
design = "designs/che_tile.json"

[files]
synth = "build/che_tile/synth/che_tile.v"
def = "build/che_tile/6_final.def"
gds = "build/che_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_tile_shift.sdc"]

# the top's feed buffers and wiring, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# inputs from the top's registers one cycle earlier; half of the period on each side
[[timing.port]]
name = ["rst_n", "lane_valid", "lane_sop", "lane_last", "lane_first", "lane_variant", "lane_data", "coef_data", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

# outputs to the top's registers in the north and south strips
[[timing.port]]
name = ["est_data", "st_valid", "st_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.5]

# scan shift: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan; the rtl ties scan_out low"

# memories of the top, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"
