# bumps on a 50 um pitch for each rail, three points a bump along its M9 strap
include = ["signoff/che_top.limits.toml", "signoff/che_top.bumps.toml"]
design = "designs/che_top.json"

[vars]
tile = "build/che_tile"

[files]
synth = "build/che_top/synth/che_top.v"
def = "build/che_top/6_final.def"
gds = "build/che_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/che_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/che_top_shift.sdc"]

# sixteen copies of the hardened tile
[[macro]]
name = "che_tile"
lef = "$tile/views/che_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/che_tile_ss.lib", typical = "$tile/views/che_tile_tt.lib", fast = "$tile/views/che_tile_ff.lib" }

# coefficient and statistics stores
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan outputs hold still in functional mode and get a token budget
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are put in after the floorplan; the rtl ties the top's scan outputs low"
