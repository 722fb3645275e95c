# Functional ECO 2 on the routed database of Functional ECO 1; the function checks read the patched copy
# bumps on a 50 um pitch for each rail, each a 16 um pad over a group of M9 straps: three points along each strap
include = ["signoff/che_top.limits.toml", "signoff/che_top.bumps.toml"]
design = "designs/che_top_eco2.json"

[vars]
tile = "build/che_tile"
top = "build/che_top"
eco1 = "build/eco1"
eco = "build/eco2"

[files]
synth = "$eco/synth/che_top.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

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

# crossings between clk and hclk, and the asynchronous reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.req", "u_cfg.ack", "u_cfg.armed", "u_ahb_port.fence"]
reason = "four-phase handshake of the AHB port: request to the compute side and acknowledge back, and the armed flag against the port's fence, by which every compute reset is handed to the port"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "rst_n is asynchronous at its pin and enters through the compute reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_port.fabric_rst_n"]
reason = "the registered hresetn reaches the compute side only through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.req_write", "u_ahb_port.req_wdata", "u_ahb_port.request_address"]
reason = "held stable while the request is high, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.ack_error", "u_cfg.ack_rdata"]
reason = "held stable while the acknowledge is high, and taken once the synchronized acknowledge is seen"

# AHB-Lite inputs that the port leaves unread
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "hburst and hprot are accepted and ignored, and a transfer is taken on htrans[1] alone, as the interface document states"

# The routed database of Functional ECO 1 keeps its ports, pins, outline and placement. The
# clock tree keeps its cells and places, but five new registers join its leaf nets, so it
# is not among the kept items.
[frozen]
start = "$eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO budget of the specification (Functional ECO 2): 5 registers, up to 60 gates and up to
# 15 cells for the new paths' hold, and the 4 cells that the new logic leaves without loads
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

# the nets at new cells, and up to a half again of neighbours' wires moved by the router
[[goal]]
figure = "nets_rerouted"
max = 150
