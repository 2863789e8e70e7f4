# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_placed.png" width="360" alt="Placed top: 4 x 3 tiles above the nine banks">

The picture shows the placed top (run P7): the tile array above the banks, the scheduler's area between
the bank groups and the pins. Standard cells are not drawn at this scale. The routed tile is in
`runs/tile_final.png`.

## Targets and results

The figures come from commit 154fc24 and the runs named in the table, whose records are in `runs/`. The
tile's sign-off run was made at commit 5fd0206, whose tile RTL and flow are unchanged since.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile run 3 | closed |
| top sign-off | SIGNOFF PASS | not run: detailed routing stopped at 130 violations (R1); grid, fence and divider fixes run to the floorplan only (F2) | R1, F2 | open |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 3 | closed |
| core clock, top | 1,111 ps at SS | setup +4.8 ps, hold -137.7 ps (FF) after the tree | C3 | open |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,064 | workload bench, 9119c8f | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 444,190 placed logic cells (12 x 33,457 + 42,706) | tile run 3, P7 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 3 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 41,942 | S7 | met the bar |
| tile utilization | square, 58% at the start | 58% start, 64.8% routed | tile run 3 | met |
| channels between tiles | at most 12 um | 11.95 um | P6 | met |
| SLVT share | at most 35% | tile 0.0%; top not measured | tile run 3 | open at the top |
| static IR drop | tile 1%, top 2% | tile 0.29%; top not run | tile run 3 | open at the top |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 3 | met |
| top mutants | 85% of 30 | 93.3% (28 of 30) | bench at 9bf9fc8 | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 3 | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | bench at 9119c8f | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 3 | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: one `signoff run signoff/tile.toml` gave SIGNOFF PASS on tile run 3, and its
figures are in `runs/signoff.csv`. The RTL of both levels is complete at full size with `TILES = 12`, both
benches pass every run with their mutant and coverage checks, the protocol models pass, and the top is placed
on its designed floorplan within the placement target, with its clock tree built and a global route without
overflow.

The cluster is not signed off. Its detailed routing (run R1) stopped at 130 violations, all at the pin
edges of the first two tile columns, where an M6 supply strap of the top's grid passes the tiles' pins; the
grid fix has not been made. The core-to-AXI hold paths miss by up to 137.7 ps after the tree. So there is no
routed top, top GDS, top LEF or Liberty, and no full sign-off run of the top, and the project's own checks that
need them (flat timing, the top's scan shift and four-state runs on its final netlist, its Vt share and IR
drop) have not run on it. `signoff/pending` lists every open item with its figure. RTL freeze has not been
declared, since the top's full pass has not run.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and,
for `make model`, the Debian package rumur.

## Use

The test command, which `.ci/run` calls:

    make -j3 ci JOBS=4 FLOW_CORES=6

It runs the benches, mutant and coverage checks of both levels through `signoff`, the FMA vectors, the
four-state reset run, the tile's flow through placement, `signoff run --early` on the placed tile and the
synthesized top, and the floorplan and scan check of the placed tile.

Other targets: `make generate` (ROM, seed tables and chunk list from the program in `model/`), `make
vectors`, `make model` (Murphi models), `make lint`, `make tile-final` and `make cluster-place` (flow
stages, redone when their inputs' content changes), `make signoff` (both levels to GDS, `signoff` and the
project's own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff`).
`build/` holds every generated file.

## Documents

- `doc/specification.rst`: the design, its sizes, margins, floorplan and clocking, and the verification
  plan.
- `doc/interface.rst`: ports, beats, registers and resets, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: hand-off notes.
- `runs/`: the table of runs and a record of each decisive run.
