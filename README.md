# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_run12_final.png" width="360" alt="Routed top of run 12: 4 x 3 tiles above the nine banks">

The picture shows the routed top of run 12 (`runs/cluster_run12.rst`): the tile array above the banks, the
scheduler and crossbar between the bank groups, the pass-through groups in the three horizontal channels
with their pins opposite each other on the west and east edges, and the other pins. Release 1.1's routed
top is in `runs/cluster_final.png`, the routed tile in `runs/tile_final.png`.

## Status

**Release 1.1 (tag `v1.1`) is the signed-off state.** One `make signoff` from an empty build folder at
commit 1c56bc5 (tile run 7 and top run 10, `runs/cluster_run10.rst`) gave `SIGNOFF PASS` for the tile (28
checks) and the top (30 checks) under `signoff`'s release bars, with `signoff/pending` empty, and `own
checks: PASS`. Top run 11 (commit 426179b) rebuilt its last ECO rounds with a pin check in front of their
routes and passed again with the same figures.

**Release 1.2 is in progress and not signed off.** It changes the block's boundary as chip integration
reads it: tile port budgets that fit the period on every wire at the tile edge, the pass-through pins
placed by bit so that clusters abut, the pass-through outputs buffered at their pins with the 320 ps slew
limit set on the top's design, `scan_en` on a planned buffer tree, a level of the clock tree in the band
above the top row of tiles, Liberty views that carry every budgeted port and are held to the netlist, and
two new own checks. Tile run 8 carries the new budgets and passed sign-off with the release bars. Top run
12 carries the rest except the band level, which came after it. It was built from synthesis to its final
stage, and a sign-off run of its layout and timing checks found two misses: the port register skew (58.3
ps against 55.6 ps) and the supplies of the `scan_en` tree's cells, whose cause is mended in the flow but
not yet rebuilt. No `make signoff` from an empty build folder has been run for release 1.2. The figures of
this page come from the runs named in it; run 12's are at commits f0065a4 (flow) and 685bb06 (sign-off
reading), `runs/cluster_run12.rst`.

| target | specification | release 1.1 (tile run 7, top run 10) | release 1.2 work (tile run 8, top run 12) | status |
|---|---|---|---|---|
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, new budgets | closed for the tile |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 12, layout and timing checks only (`--only`, no bench, mutants, gate-level simulation or drc): 18 pass; grid, ir and clocks fail; goals not measured without the bench | open |
| own checks | pass | `own checks: PASS` | not run on run 12 | open |
| die area | tile 7,525 um2, top 207,010 um2 | 7,524.0 and 207,008.1 um2 | the same outlines | met |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | setup +32.9 ps SS, hold +15.9 ps FF | closed |
| core clock, top | 1,111 ps at SS | setup +14.4 ps SS, hold +10.5 ps FF (func), +7.5 ps FF (shift) | run 12: setup +19.3 ps SS, hold +6.0 ps FF (func and shift) | met in run 12 |
| tile port budgets | fit the period on every wire at the tile edge | scan ports -144.0 ps setup (func), -2,034.3 ps (shift), up words -68.3 ps hold | tile run 8 meets them (worst +16.1 ps hold on `up_data`); top run 11 meets them (worst +6.1 ps hold) | tile closed, top run 12 not read |
| `scan_en` in shift | 4 ns budget | tile +5,553.6 ps, top +481.1 ps setup at SS, 5.4 ns through a buffer chain | tile +556.6 ps (1 ns inside); top tree 374 to 940 ps after the port at placement | tile closed; top in run 12 +4,857.8 ps (own reading on its sign-off netlist and parasitics) |
| pass-through pins | bit i of `pass_in` and `pass_out` at one height and layer | 254 of 257 pairs apart | 257 of 257 pairs in line (floorplan check of run 12) | closed |
| port slew at SS | 320 ps, with BUFx4 driver and 10 fF | top 426.8 ps at `pass_out_data[82]` (own check, fails) | 301.0 ps at `scan_out[3]`, `pass_out_data` under it (own check on run 12) | closed on run 12 |
| slew at SS | 320 ps | top 299.7 ps | run 12: every pin and port within 320 ps (electrical passes with the limit on the design) | met in run 12 |
| port register skew | 55.6 ps at SS | top 54.6 ps (tree check 39.6 ps) | run 12: 58.3 ps, 27 of 998 over (tree check 37.9 ps); band level: tree check 38.6 ps only | open: run 12 reads 58.3 ps |
| clock pin slew | 60 ps at TT | top 33.6 ps | run 12: 44.1 ps | met in run 12 |
| Liberty views against the netlist | within the stated tolerance | top +192.6 ps setup (`rst_n`), +120.4 ps hold (`drain_valid`), 98 ports without an arc | on release 1.1's layouts: tile -1.8 to +6.9 ps, top -20.1 to +4.4 ps, every port with arcs | closed on release 1.1's layouts |
| abutted pass-through path | meet the period | not timed | +361.2 ps setup SS, +100.8 ps hold FF (top run 11) | run 12 not read |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VDD 1.65%, VSS 1.74% | tile 0.26%; top of run 12 not computed (488 cells without supplies) | tile met, top open |
| cells | about 447,000 placed | 500,744 final cells without fill | tile run 8: 33,453 placed | recorded |
| mutants | 85% of 30 | tile 90%, top 93.3% (control 90%) | tile 90% (control 100%) | met |
| coverage | 90% of lines and branches | tile 94.2% and 93.6%, top 95.8% and 93.9% | tile 94.2% and 93.6% | met |
| CI time | 20 minutes | 826 s at commit 75689da | 917 s at commit 3421d07, clean clone, empty HOME | met |

## What is closed and what is open

Closed since release 1.1 (figures from the runs named):
- Tile budgets: the specification derives a share of the cycle for each side of every wire at the tile
  edge in both modes (Tile port budgets). The chain ports keep 278 ps in `func` and 1 ns in `shift`, and
  `scan_en` 1 ns in `shift`; the tile holds its up words for 80 ps and its chain outputs for 40 ps. Tile
  run 8 was signed off with them, and `scripts/handoff/read_budgets.tcl` reads every class of the top's
  wires as passing on top run 11.
- Pass-through pins placed by bit, opposite each other on one layer (Gauge-update cluster interface,
  Pass-through pins); the floorplan check and the LEF reading hold every pair, and fail on release 1.1.
- `pass_out_data` slew: the ports sat behind buffers up to 144 um away, where no repair saw the wire. The
  buffers now move to their pins before placement repair, and the top's SDC sets 320 ps on the design. The
  own checks hold every port of both levels to the slew and capacitance limits (`scripts/port_electrical.py`).
- `scan_en` distribution: design repair had chained it through 36 stages because the flow gives it no setup
  to repair; a buffer tree built after legalization replaces the chain.
- Liberty views: every budgeted port of both levels has its arcs, measured on the netlist with its
  parasitics; the AXI ports are related to `clk` with a recipe for the forwarded clock in the integration
  notes; VDD and VSS are pg_pins and the area is the footprint; two builds give identical files;
  `make handoff-read` holds every port group to the netlist within 10 ps optimistic and 25 ps pessimistic
  (`runs/handoff.rst`, on release 1.1's layouts).
- `make pass-abutted` times the pass-through path across two clusters placed edge to edge.
- The ECO rounds' setup repair goes on without buffering where rebuffering stops with RSZ-0074, which
  stopped run 12's first round.

Open:
- Release 1.2 has no `make signoff` from an empty build folder, and its top is not signed off. Sign-off of
  run 12's layout and timing checks (its own `--out`, without bench, coverage, mutants, gate-level
  simulation and drc) found two misses, listed in `signoff/pending`:
  - port register skew 58.3 ps at SS against 55.6 ps: the pass-through stage-1 registers of the channel
    above tile row 1 (`u_pass/group1_stage1[58]` 58.3 ps after the mean, 27 registers over). The tree
    check had read 37.9 ps, and the third round's clock moves read 40.0 ps before its route.
  - 976 supply pins of the `scan_en` tree's 488 cells on no net, because `global_connect` skips dont_touch
    cells. The tree now joins its supplies before it is marked (commit 685bb06); that has not been
    rebuilt.
- The band level of the clock tree (commit 03ea3f2) was judged only by the tree check, at three threads,
  on run 12's placement: the band's registers moved within -7.5 to +14.0 ps of the mean, but the worst
  port register (outside the band) read 38.6 ps against 37.9 ps without it. The routed figure is not known.
- `make handoff` and `make handoff-read` have not been run on run 12's layouts, so the views, the budget
  reading of the top and the abutted path are read on release 1.1's layouts only.
- Flow time: a build from empty took about 6.7 hours of run time in run 10, 201 minutes of it in the top's
  four ECO rounds, where the first two route the whole top again (`runs/cluster_run10.rst`).
- The drc check runs its deck on a sample of the die's windows (429 of 2,142 at the top), as `signoff` does
  at this size.

RTL freeze is declared. No RTL change was made in this release.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and,
for `make model`, the Debian package rumur.

## Use

The test command, which `.ci/run` calls:

    make -j3 ci JOBS=4 FLOW_CORES=6

It runs the benches, mutant and coverage checks of both levels through `signoff`, the FMA vectors, the
four-state reset run, the tile's flow through placement, `signoff run --early` on the placed tile and the
synthesized top, and the floorplan and scan check of the placed tile. On a clean clone with an empty HOME
at commit 3421d07, `.ci/run` took 917 s on an otherwise idle machine (the commits after it change only
this README); at commit 75689da it took 826 s, and at commit 1c56bc5 it took 960 s, beside the tile flow of run 10 on the same machine (1,015 s at
commit fc1f29b, 789 s at commit 7da5a85 with the earlier bench). The top's mutant check (869 s) sets its
length.

Other targets: `make generate` (ROM, seed tables and chunk list from the program in `model/`), `make
vectors`, `make model` (Murphi models), `make lint`, `make tile-final`, `make cluster-place`, `make cluster-eco`, `make cluster-eco2`, `make cluster-eco3`, `make cluster-eco4` and `make cluster-final` (flow
stages, redone when their inputs' content changes), `make cluster-pin-check PIN_CHECK_DB=<database>` (the pins at which an ECO round's detailed route can stop with DRT-1231, `runs/cluster_pin_access.rst`), `make cluster-tree-check` (the tree's clock nets routed
alone and the port register skew at SS, in `build/tree-check`), `make signoff` (both levels to GDS, `signoff` with its release bars and the
project's own checks; `SIGNOFF_ARGS=` runs the plain checks), `make handoff` (the hand-off views into
`build/handoff`), `make handoff-read` (the readings of those views) and `make pass-abutted` (the
pass-through path between two clusters placed edge to edge, from the top's sign-off netlist and parasitics).
The own checks include `scripts/port_electrical.py`, which holds every port of both levels to the slew and
capacitance limits with the sign-off driver and load.
`build/` holds every generated file.

## Documents

- `doc/specification.rst`: the design, its sizes, margins, floorplan and clocking, and the verification
  plan.
- `doc/interface.rst`: ports, beats, registers and resets, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: hand-off notes.
- `runs/`: the table of runs and a record of each decisive run.
