# Cluster top: banks, scheduler, fabric and host ports, pass-through bus and the tile array
include = "signoff/cluster.limits.toml"
design = "design.json"
patience = 4
# The AXI clock is the core clock divided by two, so the three clocks keep a fixed phase
related_clocks = [["clk", "axi_clk", "axi_clk_out"]]

[files]
synth = "build/flow-cluster/results/asap7/gup_cluster/base/1_synth.v"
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

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a two-flop synchronizer in its own domain"
