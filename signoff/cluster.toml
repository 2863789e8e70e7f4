# Cluster top: banks, scheduler, fabric and host ports, pass-through bus and the tile array
include = "signoff/cluster.limits.toml"
design = "design.json"
patience = 4
# The AXI clock is the core clock divided by two, so the three clocks keep a fixed phase
related_clocks = [["clk", "axi_clk", "axi_clk_out"]]

[files]
synth = "build/flow-cluster/results/asap7/gup_cluster/base/1_2_yosys.v"
odb = "build/flow-cluster/results/asap7/gup_cluster/base/6_final.odb"
gds = "build/flow-cluster/results/asap7/gup_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "gup_tile"
lef = "build/views/gup_tile.lef"
gds = "build/flow-tile/results/asap7/gup_tile/base/6_final.gds"
lib = { slow = "build/views/gup_tile_slow.lib", fast = "build/views/gup_tile_fast.lib", typical = "build/views/gup_tile_typical.lib" }


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched after placement; the RTL ties scan_out[9:8] low"

[[allow]]
what = "constant_output"
names = ["drain_data[216]", "drain_data[217]", "drain_data[218]", "drain_data[219]", "drain_data[220]", "drain_data[221]", "drain_data[222]", "drain_data[223]"]
reason = "tag bits 223:216 of a drain beat, zero for every drain type (Gauge-update cluster interface, Fill and drain beats)"

[[allow]]
what = "constant_output"
names = ["drain_data[227]"]
reason = "bit 3 of the drain beat's type, set by every drain type (codes 8 to 12); its register loads only 1 and has no reset, so synthesis ties it high, and drain_data is read only with drain_valid"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI responses are OKAY and SLVERR only, whose low bit is zero"

[[allow]]
what = "constant_output"
names = ["scan_out[6]", "scan_out[7]"]
reason = "scan ports 6 and 7 serve tiles 12 to 15, which a 12-tile build does not have; the RTL ties their outputs low"

[[allow]]
what = "unread_input"
names = ["fill_data[216]", "fill_data[217]", "fill_data[218]", "fill_data[219]", "fill_data[220]", "fill_data[221]", "fill_data[222]", "fill_data[223]"]
reason = "tag bits 223:216 of a fill beat, which fill ignores (Gauge-update cluster interface, Fill and drain beats)"

[[allow]]
what = "unread_input"
names = ["scan_in[6]", "scan_in[7]"]
reason = "scan ports 6 and 7 serve tiles 12 to 15, which a 12-tile build does not have"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop synchronizer in its own domain"

[power]
# Bumps stand on a 43.2 x 40 um checkerboard of VDD and VSS over the die of the 12-tile array (411 x 503 um),
# each a 16 um pad over one M9 strap of its net, fed at three points 7 um apart along the strap
sources.VDD = [
    ["M9", 8.16, 13.0], ["M9", 8.16, 20.0], ["M9", 8.16, 27.0], ["M9", 8.16, 93.0], ["M9", 8.16, 100.0], ["M9", 8.16, 107.0],
    ["M9", 8.16, 173.0], ["M9", 8.16, 180.0], ["M9", 8.16, 187.0], ["M9", 8.16, 253.0], ["M9", 8.16, 260.0], ["M9", 8.16, 267.0],
    ["M9", 8.16, 333.0], ["M9", 8.16, 340.0], ["M9", 8.16, 347.0], ["M9", 8.16, 413.0], ["M9", 8.16, 420.0], ["M9", 8.16, 427.0],
    ["M9", 51.36, 53.0], ["M9", 51.36, 60.0], ["M9", 51.36, 67.0], ["M9", 51.36, 133.0], ["M9", 51.36, 140.0], ["M9", 51.36, 147.0],
    ["M9", 51.36, 213.0], ["M9", 51.36, 220.0], ["M9", 51.36, 227.0], ["M9", 51.36, 293.0], ["M9", 51.36, 300.0], ["M9", 51.36, 307.0],
    ["M9", 51.36, 373.0], ["M9", 51.36, 380.0], ["M9", 51.36, 387.0], ["M9", 51.36, 453.0], ["M9", 51.36, 460.0], ["M9", 51.36, 467.0],
    ["M9", 94.56, 13.0], ["M9", 94.56, 20.0], ["M9", 94.56, 27.0], ["M9", 94.56, 93.0], ["M9", 94.56, 100.0], ["M9", 94.56, 107.0],
    ["M9", 94.56, 173.0], ["M9", 94.56, 180.0], ["M9", 94.56, 187.0], ["M9", 94.56, 253.0], ["M9", 94.56, 260.0], ["M9", 94.56, 267.0],
    ["M9", 94.56, 333.0], ["M9", 94.56, 340.0], ["M9", 94.56, 347.0], ["M9", 94.56, 413.0], ["M9", 94.56, 420.0], ["M9", 94.56, 427.0],
    ["M9", 137.76, 53.0], ["M9", 137.76, 60.0], ["M9", 137.76, 67.0], ["M9", 137.76, 133.0], ["M9", 137.76, 140.0], ["M9", 137.76, 147.0],
    ["M9", 137.76, 213.0], ["M9", 137.76, 220.0], ["M9", 137.76, 227.0], ["M9", 137.76, 293.0], ["M9", 137.76, 300.0], ["M9", 137.76, 307.0],
    ["M9", 137.76, 373.0], ["M9", 137.76, 380.0], ["M9", 137.76, 387.0], ["M9", 137.76, 453.0], ["M9", 137.76, 460.0], ["M9", 137.76, 467.0],
    ["M9", 180.96, 13.0], ["M9", 180.96, 20.0], ["M9", 180.96, 27.0], ["M9", 180.96, 93.0], ["M9", 180.96, 100.0], ["M9", 180.96, 107.0],
    ["M9", 180.96, 173.0], ["M9", 180.96, 180.0], ["M9", 180.96, 187.0], ["M9", 180.96, 253.0], ["M9", 180.96, 260.0], ["M9", 180.96, 267.0],
    ["M9", 180.96, 333.0], ["M9", 180.96, 340.0], ["M9", 180.96, 347.0], ["M9", 180.96, 413.0], ["M9", 180.96, 420.0], ["M9", 180.96, 427.0],
    ["M9", 224.16, 53.0], ["M9", 224.16, 60.0], ["M9", 224.16, 67.0], ["M9", 224.16, 133.0], ["M9", 224.16, 140.0], ["M9", 224.16, 147.0],
    ["M9", 224.16, 213.0], ["M9", 224.16, 220.0], ["M9", 224.16, 227.0], ["M9", 224.16, 293.0], ["M9", 224.16, 300.0], ["M9", 224.16, 307.0],
    ["M9", 224.16, 373.0], ["M9", 224.16, 380.0], ["M9", 224.16, 387.0], ["M9", 224.16, 453.0], ["M9", 224.16, 460.0], ["M9", 224.16, 467.0],
    ["M9", 267.36, 13.0], ["M9", 267.36, 20.0], ["M9", 267.36, 27.0], ["M9", 267.36, 93.0], ["M9", 267.36, 100.0], ["M9", 267.36, 107.0],
    ["M9", 267.36, 173.0], ["M9", 267.36, 180.0], ["M9", 267.36, 187.0], ["M9", 267.36, 253.0], ["M9", 267.36, 260.0], ["M9", 267.36, 267.0],
    ["M9", 267.36, 333.0], ["M9", 267.36, 340.0], ["M9", 267.36, 347.0], ["M9", 267.36, 413.0], ["M9", 267.36, 420.0], ["M9", 267.36, 427.0],
    ["M9", 310.56, 53.0], ["M9", 310.56, 60.0], ["M9", 310.56, 67.0], ["M9", 310.56, 133.0], ["M9", 310.56, 140.0], ["M9", 310.56, 147.0],
    ["M9", 310.56, 213.0], ["M9", 310.56, 220.0], ["M9", 310.56, 227.0], ["M9", 310.56, 293.0], ["M9", 310.56, 300.0], ["M9", 310.56, 307.0],
    ["M9", 310.56, 373.0], ["M9", 310.56, 380.0], ["M9", 310.56, 387.0], ["M9", 310.56, 453.0], ["M9", 310.56, 460.0], ["M9", 310.56, 467.0],
    ["M9", 353.76, 13.0], ["M9", 353.76, 20.0], ["M9", 353.76, 27.0], ["M9", 353.76, 93.0], ["M9", 353.76, 100.0], ["M9", 353.76, 107.0],
    ["M9", 353.76, 173.0], ["M9", 353.76, 180.0], ["M9", 353.76, 187.0], ["M9", 353.76, 253.0], ["M9", 353.76, 260.0], ["M9", 353.76, 267.0],
    ["M9", 353.76, 333.0], ["M9", 353.76, 340.0], ["M9", 353.76, 347.0], ["M9", 353.76, 413.0], ["M9", 353.76, 420.0], ["M9", 353.76, 427.0],
    ["M9", 396.96, 53.0], ["M9", 396.96, 60.0], ["M9", 396.96, 67.0], ["M9", 396.96, 133.0], ["M9", 396.96, 140.0], ["M9", 396.96, 147.0],
    ["M9", 396.96, 213.0], ["M9", 396.96, 220.0], ["M9", 396.96, 227.0], ["M9", 396.96, 293.0], ["M9", 396.96, 300.0], ["M9", 396.96, 307.0],
    ["M9", 396.96, 373.0], ["M9", 396.96, 380.0], ["M9", 396.96, 387.0], ["M9", 396.96, 453.0], ["M9", 396.96, 460.0], ["M9", 396.96, 467.0],
]
sources.VSS = [
    ["M9", 6.16, 53.0], ["M9", 6.16, 60.0], ["M9", 6.16, 67.0], ["M9", 6.16, 133.0], ["M9", 6.16, 140.0], ["M9", 6.16, 147.0],
    ["M9", 6.16, 213.0], ["M9", 6.16, 220.0], ["M9", 6.16, 227.0], ["M9", 6.16, 293.0], ["M9", 6.16, 300.0], ["M9", 6.16, 307.0],
    ["M9", 6.16, 373.0], ["M9", 6.16, 380.0], ["M9", 6.16, 387.0], ["M9", 6.16, 453.0], ["M9", 6.16, 460.0], ["M9", 6.16, 467.0],
    ["M9", 49.36, 13.0], ["M9", 49.36, 20.0], ["M9", 49.36, 27.0], ["M9", 49.36, 93.0], ["M9", 49.36, 100.0], ["M9", 49.36, 107.0],
    ["M9", 49.36, 173.0], ["M9", 49.36, 180.0], ["M9", 49.36, 187.0], ["M9", 49.36, 253.0], ["M9", 49.36, 260.0], ["M9", 49.36, 267.0],
    ["M9", 49.36, 333.0], ["M9", 49.36, 340.0], ["M9", 49.36, 347.0], ["M9", 49.36, 413.0], ["M9", 49.36, 420.0], ["M9", 49.36, 427.0],
    ["M9", 92.56, 53.0], ["M9", 92.56, 60.0], ["M9", 92.56, 67.0], ["M9", 92.56, 133.0], ["M9", 92.56, 140.0], ["M9", 92.56, 147.0],
    ["M9", 92.56, 213.0], ["M9", 92.56, 220.0], ["M9", 92.56, 227.0], ["M9", 92.56, 293.0], ["M9", 92.56, 300.0], ["M9", 92.56, 307.0],
    ["M9", 92.56, 373.0], ["M9", 92.56, 380.0], ["M9", 92.56, 387.0], ["M9", 92.56, 453.0], ["M9", 92.56, 460.0], ["M9", 92.56, 467.0],
    ["M9", 135.76, 13.0], ["M9", 135.76, 20.0], ["M9", 135.76, 27.0], ["M9", 135.76, 93.0], ["M9", 135.76, 100.0], ["M9", 135.76, 107.0],
    ["M9", 135.76, 173.0], ["M9", 135.76, 180.0], ["M9", 135.76, 187.0], ["M9", 135.76, 253.0], ["M9", 135.76, 260.0], ["M9", 135.76, 267.0],
    ["M9", 135.76, 333.0], ["M9", 135.76, 340.0], ["M9", 135.76, 347.0], ["M9", 135.76, 413.0], ["M9", 135.76, 420.0], ["M9", 135.76, 427.0],
    ["M9", 178.96, 53.0], ["M9", 178.96, 60.0], ["M9", 178.96, 67.0], ["M9", 178.96, 133.0], ["M9", 178.96, 140.0], ["M9", 178.96, 147.0],
    ["M9", 178.96, 213.0], ["M9", 178.96, 220.0], ["M9", 178.96, 227.0], ["M9", 178.96, 293.0], ["M9", 178.96, 300.0], ["M9", 178.96, 307.0],
    ["M9", 178.96, 373.0], ["M9", 178.96, 380.0], ["M9", 178.96, 387.0], ["M9", 178.96, 453.0], ["M9", 178.96, 460.0], ["M9", 178.96, 467.0],
    ["M9", 222.16, 13.0], ["M9", 222.16, 20.0], ["M9", 222.16, 27.0], ["M9", 222.16, 93.0], ["M9", 222.16, 100.0], ["M9", 222.16, 107.0],
    ["M9", 222.16, 173.0], ["M9", 222.16, 180.0], ["M9", 222.16, 187.0], ["M9", 222.16, 253.0], ["M9", 222.16, 260.0], ["M9", 222.16, 267.0],
    ["M9", 222.16, 333.0], ["M9", 222.16, 340.0], ["M9", 222.16, 347.0], ["M9", 222.16, 413.0], ["M9", 222.16, 420.0], ["M9", 222.16, 427.0],
    ["M9", 265.36, 53.0], ["M9", 265.36, 60.0], ["M9", 265.36, 67.0], ["M9", 265.36, 133.0], ["M9", 265.36, 140.0], ["M9", 265.36, 147.0],
    ["M9", 265.36, 213.0], ["M9", 265.36, 220.0], ["M9", 265.36, 227.0], ["M9", 265.36, 293.0], ["M9", 265.36, 300.0], ["M9", 265.36, 307.0],
    ["M9", 265.36, 373.0], ["M9", 265.36, 380.0], ["M9", 265.36, 387.0], ["M9", 265.36, 453.0], ["M9", 265.36, 460.0], ["M9", 265.36, 467.0],
    ["M9", 308.56, 13.0], ["M9", 308.56, 20.0], ["M9", 308.56, 27.0], ["M9", 308.56, 93.0], ["M9", 308.56, 100.0], ["M9", 308.56, 107.0],
    ["M9", 308.56, 173.0], ["M9", 308.56, 180.0], ["M9", 308.56, 187.0], ["M9", 308.56, 253.0], ["M9", 308.56, 260.0], ["M9", 308.56, 267.0],
    ["M9", 308.56, 333.0], ["M9", 308.56, 340.0], ["M9", 308.56, 347.0], ["M9", 308.56, 413.0], ["M9", 308.56, 420.0], ["M9", 308.56, 427.0],
    ["M9", 351.76, 53.0], ["M9", 351.76, 60.0], ["M9", 351.76, 67.0], ["M9", 351.76, 133.0], ["M9", 351.76, 140.0], ["M9", 351.76, 147.0],
    ["M9", 351.76, 213.0], ["M9", 351.76, 220.0], ["M9", 351.76, 227.0], ["M9", 351.76, 293.0], ["M9", 351.76, 300.0], ["M9", 351.76, 307.0],
    ["M9", 351.76, 373.0], ["M9", 351.76, 380.0], ["M9", 351.76, 387.0], ["M9", 351.76, 453.0], ["M9", 351.76, 460.0], ["M9", 351.76, 467.0],
    ["M9", 394.96, 13.0], ["M9", 394.96, 20.0], ["M9", 394.96, 27.0], ["M9", 394.96, 93.0], ["M9", 394.96, 100.0], ["M9", 394.96, 107.0],
    ["M9", 394.96, 173.0], ["M9", 394.96, 180.0], ["M9", 394.96, 187.0], ["M9", 394.96, 253.0], ["M9", 394.96, 260.0], ["M9", 394.96, 267.0],
    ["M9", 394.96, 333.0], ["M9", 394.96, 340.0], ["M9", 394.96, 347.0], ["M9", 394.96, 413.0], ["M9", 394.96, 420.0], ["M9", 394.96, 427.0],
]
