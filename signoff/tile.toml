# Tile level: one update engine, hardened once
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/flow-tile/results/asap7/gup_tile/base/1_synth.v"
odb = "build/flow-tile/results/asap7/gup_tile/base/6_final.odb"
gds = "build/flow-tile/results/asap7/gup_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL declares the ports with scan_out tied low"
