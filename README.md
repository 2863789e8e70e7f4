# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (run 5): the tile array above the banks, the scheduler and crossbar
between the bank groups, and the pins. The routed tile is in `runs/tile_final.png`, the placed top in
`runs/cluster_placed.png`.

## Targets and results

The top's figures come from top run 5, built and signed off from the files of commit fc1a071, whose RTL
is the one before the power-up reset change of 63f7e0e; the tile's come from tile run 4. Records are in
`runs/`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile run 4 | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: hold, slew (2 pins), clock port tree, RTL comparison (1 output) open | top run 5 | open |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 4 | closed |
| core clock, top | 1,111 ps at SS | setup +14.8 ps SS; hold -15.0 ps FF on 5 endpoints; flat with the tiles the same | top run 5 | open (hold) |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 (41,064 before the power-up reset change) | workload bench, 63f7e0e | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 456,585 placed cells (12 x 33,457 + 55,101) | tile run 4, top run 5 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 4 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 42,400 | top run 5 | met the bar |
| tile utilization | square, 58% at the start | 58% start; routed 64.1% of the free core area (own check's bound 64%) | tile run 4 | start met, own bound missed |
| channels between tiles | at most 12 um | 11.95 um | top run 5 | met |
| slew at SS | 320 ps | top: 2 pins over, worst 348.0 ps (32 in E2) | top run 5 | open |
| port register skew | 55.6 ps | top: 53.3 ps | top run 5 | met |
| clock pin slew | 60 ps at TT | top: 34.0 ps | top run 5 | met |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | tile run 4, top run 5 | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VSS 1.73%, VDD 1.65% | tile run 4, top run 5 | met |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 4 | met |
| top mutants | 85% of 30 | 93.3% (28 of 30), control 80% | top run 5 sign-off | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 3 | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | top run 5 sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 3 | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: `signoff run signoff/tile.toml` gave SIGNOFF PASS on tile run 4, rebuilt from an
empty build folder with the committed files.

Both levels have a routed database and a GDS from committed scripts, and `signoff` has run in full on both
in both modes (`func` and `shift`). Top run 5 rebuilt the top after the fixes that E2's sign-off called for:
the divider's release synchronizer (crossings now pass), the RTL's own state encoding and register names in
synthesis (the RTL comparison went from 471 registers to one output), 2 um M8 and M9 straps (VSS drop from
2.069% to 1.73%), a mended clock tree and a buffer at each tile's clock pin (port skew and clock pin slew
pass, and flat timing now agrees with the top's own), and slew repair in the second ECO round (2 pins over
at SS, from 32). It passes placement, routing, drc, lvs, grid, IR drop, crossings, gate-level simulation,
structure, equivalence, bench, coverage, mutants and power. It is not signed off: hold misses by 15.0 ps at
FF on five endpoints that the second ECO round's full detailed route moved, two station pins are over the
slew limit at SS, the clock port's net drives the divider and its two synchronizer stages with no tree
between, and `drain_data[227]`, which synthesis made constant, differs from the RTL.

The four-state reset run on run 5's netlist then found a power-up fault that the synchronizer brought in:
the core left reset before the AXI front end's first clock edge. The RTL change that holds the core's
reset until the divider runs is made (commit 63f7e0e) and passes the bench and the four-state run at RTL,
but run 5's layout predates it, so the top has to be built again before it can be signed off. Of the other
own checks (`make own-checks`) on run 5, the scan shift through every chain at both levels, the SLVT share,
the top's floorplan check and the register file table pass; flat timing fails at FF on the same hold miss as
sign-off, and the routed tile fills 64.1% of its free core area against the 64% that its floorplan check
allows. `make signoff` has not been run as one command from a clean checkout, though every stage of it has
run from an empty build folder. `signoff/pending` lists every open item with its figure.

RTL freeze is declared: the full pass has run at both levels. From here on an RTL change needs a reason from
a report, a review or a failing test; the two made since (the divider's release synchronizer and the
core's power-up release) each name theirs in `doc/specification.rst`.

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
vectors`, `make model` (Murphi models), `make lint`, `make tile-final`, `make cluster-place`, `make cluster-eco`, `make cluster-eco2` and `make cluster-final` (flow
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
