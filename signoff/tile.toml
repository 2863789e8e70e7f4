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

# Chain ports keep a quarter of the core cycle and 1 ns of the shift cycle inside (scan_en too in shift),
# because a chain runs from tile to tile with no register in the top. Chain outputs and up words hold for 40
# and 80 ps after the clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.833]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.040, 0.833]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.040, 9.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "up_*"
output_ns = [-0.080, 0.667]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with scan_out tied low"
