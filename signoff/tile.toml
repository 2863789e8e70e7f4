# Tile level: one update engine, hardened once
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/flow-tile/results/asap7/gup_tile/base/1_2_yosys.v"
odb = "build/flow-tile/results/asap7/gup_tile/base/6_final.odb"
gds = "build/flow-tile/results/asap7/gup_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# Port budgets
# Both sides of every tile port are registered. The top's station and channel take 60% of the core cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with scan_out tied low"
