include = "signoff/che_top.limits.toml"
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

# bumps on a 50 um pitch for each rail, each read as three points along its M9 strap under a 16 um pad
[power]
sources.VDD = [
  ["M9", 12.5, 14.2], ["M9", 12.5, 22.2], ["M9", 12.5, 30.2], ["M9", 12.5, 64.2],
  ["M9", 12.5, 72.2], ["M9", 12.5, 80.2], ["M9", 12.5, 114.2], ["M9", 12.5, 122.2],
  ["M9", 12.5, 130.2], ["M9", 12.5, 164.2], ["M9", 12.5, 172.2], ["M9", 12.5, 180.2],
  ["M9", 62.5, 14.2], ["M9", 62.5, 22.2], ["M9", 62.5, 30.2], ["M9", 62.5, 64.2],
  ["M9", 62.5, 72.2], ["M9", 62.5, 80.2], ["M9", 62.5, 114.2], ["M9", 62.5, 122.2],
  ["M9", 62.5, 130.2], ["M9", 62.5, 164.2], ["M9", 62.5, 172.2], ["M9", 62.5, 180.2],
  ["M9", 112.5, 14.2], ["M9", 112.5, 22.2], ["M9", 112.5, 30.2], ["M9", 112.5, 64.2],
  ["M9", 112.5, 72.2], ["M9", 112.5, 80.2], ["M9", 112.5, 114.2], ["M9", 112.5, 122.2],
  ["M9", 112.5, 130.2], ["M9", 112.5, 164.2], ["M9", 112.5, 172.2], ["M9", 112.5, 180.2],
  ["M9", 162.5, 14.2], ["M9", 162.5, 22.2], ["M9", 162.5, 30.2], ["M9", 162.5, 64.2],
  ["M9", 162.5, 72.2], ["M9", 162.5, 80.2], ["M9", 162.5, 114.2], ["M9", 162.5, 122.2],
  ["M9", 162.5, 130.2], ["M9", 162.5, 164.2], ["M9", 162.5, 172.2], ["M9", 162.5, 180.2],
  ["M9", 212.5, 14.2], ["M9", 212.5, 22.2], ["M9", 212.5, 30.2], ["M9", 212.5, 64.2],
  ["M9", 212.5, 72.2], ["M9", 212.5, 80.2], ["M9", 212.5, 114.2], ["M9", 212.5, 122.2],
  ["M9", 212.5, 130.2], ["M9", 212.5, 164.2], ["M9", 212.5, 172.2], ["M9", 212.5, 180.2],
  ["M9", 262.5, 14.2], ["M9", 262.5, 22.2], ["M9", 262.5, 30.2], ["M9", 262.5, 64.2],
  ["M9", 262.5, 72.2], ["M9", 262.5, 80.2], ["M9", 262.5, 114.2], ["M9", 262.5, 122.2],
  ["M9", 262.5, 130.2], ["M9", 262.5, 164.2], ["M9", 262.5, 172.2], ["M9", 262.5, 180.2],
  ["M9", 312.5, 14.2], ["M9", 312.5, 22.2], ["M9", 312.5, 30.2], ["M9", 312.5, 64.2],
  ["M9", 312.5, 72.2], ["M9", 312.5, 80.2], ["M9", 312.5, 114.2], ["M9", 312.5, 122.2],
  ["M9", 312.5, 130.2], ["M9", 312.5, 164.2], ["M9", 312.5, 172.2], ["M9", 312.5, 180.2],
  ["M9", 362.5, 14.2], ["M9", 362.5, 22.2], ["M9", 362.5, 30.2], ["M9", 362.5, 64.2],
  ["M9", 362.5, 72.2], ["M9", 362.5, 80.2], ["M9", 362.5, 114.2], ["M9", 362.5, 122.2],
  ["M9", 362.5, 130.2], ["M9", 362.5, 164.2], ["M9", 362.5, 172.2], ["M9", 362.5, 180.2],
  ["M9", 412.5, 14.2], ["M9", 412.5, 22.2], ["M9", 412.5, 30.2], ["M9", 412.5, 64.2],
  ["M9", 412.5, 72.2], ["M9", 412.5, 80.2], ["M9", 412.5, 114.2], ["M9", 412.5, 122.2],
  ["M9", 412.5, 130.2], ["M9", 412.5, 164.2], ["M9", 412.5, 172.2], ["M9", 412.5, 180.2],
  ["M9", 462.5, 14.2], ["M9", 462.5, 22.2], ["M9", 462.5, 30.2], ["M9", 462.5, 64.2],
  ["M9", 462.5, 72.2], ["M9", 462.5, 80.2], ["M9", 462.5, 114.2], ["M9", 462.5, 122.2],
  ["M9", 462.5, 130.2], ["M9", 462.5, 164.2], ["M9", 462.5, 172.2], ["M9", 462.5, 180.2],
  ["M9", 512.5, 14.2], ["M9", 512.5, 22.2], ["M9", 512.5, 30.2], ["M9", 512.5, 64.2],
  ["M9", 512.5, 72.2], ["M9", 512.5, 80.2], ["M9", 512.5, 114.2], ["M9", 512.5, 122.2],
  ["M9", 512.5, 130.2], ["M9", 512.5, 164.2], ["M9", 512.5, 172.2], ["M9", 512.5, 180.2],
  ["M9", 562.5, 14.2], ["M9", 562.5, 22.2], ["M9", 562.5, 30.2], ["M9", 562.5, 64.2],
  ["M9", 562.5, 72.2], ["M9", 562.5, 80.2], ["M9", 562.5, 114.2], ["M9", 562.5, 122.2],
  ["M9", 562.5, 130.2], ["M9", 562.5, 164.2], ["M9", 562.5, 172.2], ["M9", 562.5, 180.2],
  ["M9", 612.5, 14.2], ["M9", 612.5, 22.2], ["M9", 612.5, 30.2], ["M9", 612.5, 64.2],
  ["M9", 612.5, 72.2], ["M9", 612.5, 80.2], ["M9", 612.5, 114.2], ["M9", 612.5, 122.2],
  ["M9", 612.5, 130.2], ["M9", 612.5, 164.2], ["M9", 612.5, 172.2], ["M9", 612.5, 180.2],
  ["M9", 662.5, 14.2], ["M9", 662.5, 22.2], ["M9", 662.5, 30.2], ["M9", 662.5, 64.2],
  ["M9", 662.5, 72.2], ["M9", 662.5, 80.2], ["M9", 662.5, 114.2], ["M9", 662.5, 122.2],
  ["M9", 662.5, 130.2], ["M9", 662.5, 164.2], ["M9", 662.5, 172.2], ["M9", 662.5, 180.2],
]
sources.VSS = [
  ["M9", 37.5, 39.2], ["M9", 37.5, 47.2], ["M9", 37.5, 55.2], ["M9", 37.5, 89.2],
  ["M9", 37.5, 97.2], ["M9", 37.5, 105.2], ["M9", 37.5, 139.2], ["M9", 37.5, 147.2],
  ["M9", 37.5, 155.2], ["M9", 87.5, 39.2], ["M9", 87.5, 47.2], ["M9", 87.5, 55.2],
  ["M9", 87.5, 89.2], ["M9", 87.5, 97.2], ["M9", 87.5, 105.2], ["M9", 87.5, 139.2],
  ["M9", 87.5, 147.2], ["M9", 87.5, 155.2], ["M9", 137.5, 39.2], ["M9", 137.5, 47.2],
  ["M9", 137.5, 55.2], ["M9", 137.5, 89.2], ["M9", 137.5, 97.2], ["M9", 137.5, 105.2],
  ["M9", 137.5, 139.2], ["M9", 137.5, 147.2], ["M9", 137.5, 155.2], ["M9", 187.5, 39.2],
  ["M9", 187.5, 47.2], ["M9", 187.5, 55.2], ["M9", 187.5, 89.2], ["M9", 187.5, 97.2],
  ["M9", 187.5, 105.2], ["M9", 187.5, 139.2], ["M9", 187.5, 147.2], ["M9", 187.5, 155.2],
  ["M9", 237.5, 39.2], ["M9", 237.5, 47.2], ["M9", 237.5, 55.2], ["M9", 237.5, 89.2],
  ["M9", 237.5, 97.2], ["M9", 237.5, 105.2], ["M9", 237.5, 139.2], ["M9", 237.5, 147.2],
  ["M9", 237.5, 155.2], ["M9", 287.5, 39.2], ["M9", 287.5, 47.2], ["M9", 287.5, 55.2],
  ["M9", 287.5, 89.2], ["M9", 287.5, 97.2], ["M9", 287.5, 105.2], ["M9", 287.5, 139.2],
  ["M9", 287.5, 147.2], ["M9", 287.5, 155.2], ["M9", 337.5, 39.2], ["M9", 337.5, 47.2],
  ["M9", 337.5, 55.2], ["M9", 337.5, 89.2], ["M9", 337.5, 97.2], ["M9", 337.5, 105.2],
  ["M9", 337.5, 139.2], ["M9", 337.5, 147.2], ["M9", 337.5, 155.2], ["M9", 387.5, 39.2],
  ["M9", 387.5, 47.2], ["M9", 387.5, 55.2], ["M9", 387.5, 89.2], ["M9", 387.5, 97.2],
  ["M9", 387.5, 105.2], ["M9", 387.5, 139.2], ["M9", 387.5, 147.2], ["M9", 387.5, 155.2],
  ["M9", 437.5, 39.2], ["M9", 437.5, 47.2], ["M9", 437.5, 55.2], ["M9", 437.5, 89.2],
  ["M9", 437.5, 97.2], ["M9", 437.5, 105.2], ["M9", 437.5, 139.2], ["M9", 437.5, 147.2],
  ["M9", 437.5, 155.2], ["M9", 487.5, 39.2], ["M9", 487.5, 47.2], ["M9", 487.5, 55.2],
  ["M9", 487.5, 89.2], ["M9", 487.5, 97.2], ["M9", 487.5, 105.2], ["M9", 487.5, 139.2],
  ["M9", 487.5, 147.2], ["M9", 487.5, 155.2], ["M9", 537.5, 39.2], ["M9", 537.5, 47.2],
  ["M9", 537.5, 55.2], ["M9", 537.5, 89.2], ["M9", 537.5, 97.2], ["M9", 537.5, 105.2],
  ["M9", 537.5, 139.2], ["M9", 537.5, 147.2], ["M9", 537.5, 155.2], ["M9", 587.5, 39.2],
  ["M9", 587.5, 47.2], ["M9", 587.5, 55.2], ["M9", 587.5, 89.2], ["M9", 587.5, 97.2],
  ["M9", 587.5, 105.2], ["M9", 587.5, 139.2], ["M9", 587.5, 147.2], ["M9", 587.5, 155.2],
  ["M9", 637.5, 39.2], ["M9", 637.5, 47.2], ["M9", 637.5, 55.2], ["M9", 637.5, 89.2],
  ["M9", 637.5, 97.2], ["M9", 637.5, 105.2], ["M9", 637.5, 139.2], ["M9", 637.5, 147.2],
  ["M9", 637.5, 155.2],
]
