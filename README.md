# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (run 6, after its third ECO round): the tile array above the banks, the
scheduler and crossbar between the bank groups, and the pins. The routed tile is in `runs/tile_final.png`,
the placed top in `runs/cluster_placed.png`.

## Targets and results

The top's figures come from top run 6, built and signed off from the files of commit 70e69da (RTL of commit
ad3f42c); the tile's come from tile run 5, built and signed off from the files of commit 7f30a1d, whose tile
inputs are those of tile run 4 (the figures are the same). Top run 7 (commit 7f30a1d) has not reached
sign-off. Records are in `runs/`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile run 5 | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: hold (2 endpoints) and port register skew open | top run 6 | open |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 4 | closed |
| core clock, top | 1,111 ps at SS | setup +17.0 ps SS; hold -11.0 ps FF on 2 endpoints; flat with the tiles the same | top run 6 | open (hold) |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 | workload bench, ad3f42c | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 468,965 placed cells (12 x 33,457 + 67,481) | tile run 4, top run 6 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 4 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 42,749 (38,032 without buffers and ties) | top run 6 | met the bar |
| tile utilization | square, 58% at the start | 58% start; routed 64.1% of the free core area (own check's bound 64%) | tile run 4 | start met, own bound missed |
| channels between tiles | at most 12 um | 11.95 um | top run 6 | met |
| slew at SS | 320 ps | top: no pin over (2 in E2 of run 6) | top run 6 | met |
| port register skew | 55.6 ps | top: 77.3 ps at SS, 85 of 998 port registers over (175.9 ps in E2 of run 6) | top run 6 | open |
| clock pin slew | 60 ps at TT | top: no pin over (70.1 ps in E2 of run 6) | top run 6 | met |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | tile run 4, top run 6 | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VSS 1.735%, VDD 1.653% | tile run 4, top run 6 | met |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 4 | met |
| top mutants | 85% of 30 | 93.3% (28 of 30), control 80% | top run 6 sign-off | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 3 | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | top run 6 sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 3 | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: `signoff run signoff/tile.toml` gave SIGNOFF PASS on tile run 5, rebuilt by
`make signoff`'s tile stages from an empty build folder on a new machine, with the same figures as tile
run 4.

Both levels have a routed database and a GDS from committed scripts, and `signoff` has run in full on both
in both modes (`func` and `shift`). Top run 6 rebuilt the top from synthesis on the RTL with the core's
power-up release and a reset on the drain output register, with one clock buffer between the clock port
and the AXI divider's branch, and with wider hold margins in the two ECO rounds (hold after the second
round's route +16.1 ps at FF, from -15.0 ps in run 5). Checks on its second round found port register skew
(175.9 ps) and one clock pin's slew, both from leaf buffers that the tree builder hung far from their level
nets, and two slew pins; a third ECO round on the routed database (`flow/cluster/eco_last.tcl`) moved
those registers' clock pins, sized the two drivers and routed only the changed nets. Sign-off of run 6 passes
the RTL comparison, the clock tree structure, slew, clock pin slew, crossings, placement, routing, drc,
lvs, grid, IR drop, gate-level simulation, structure, equivalence, bench, coverage, mutants and power. It is
not signed off: hold misses by 11.0 ps at FF on two endpoints, scan inputs of registers whose clock pins the
third round moved and whose new wires its hold repair did not see, and port register skew is 77.3 ps at SS
against 55.6 ps, on the u_pass stage-1 registers at the top edge, whose level buffers stand 95 to 130 um away
in the channel between the tile columns. Both fixes are now in the flow: the tree step gives leaves far from their level
buffer a level buffer of their own beside them (`flow/cluster/tree_repair.tcl`), and a fourth ECO round
repairs setup and hold on the third round's extracted parasitics (`flow/cluster/eco_hold.tcl`). Top run 7
is built with them by `make signoff`; at the time of this record it had passed its tree, routing and first
two ECO rounds (setup +17.6 ps at SS, hold +17.7 ps at FF in the second round's own view) and had not reached sign-off,
so the top's figures above are still run 6's (`runs/cluster_run7.rst`).

Of the own checks (`make own-checks`) on run 6, flat timing passes at SS (between registers setup +17.0 ps and hold +10.5 ps) and fails at FF on the same hold miss as sign-off (-11.0 ps); the scan shift through every chain passes at both levels (56,960 scan flops in the top); the four-state reset run on the final netlist now passes, so the power-up fault of run 5 (review case C2) is gone from the layout too; the SLVT share (0.0% at both levels), the top's floorplan check and the register file table pass; and the routed tile fills 64.1% of its free core area against the 64% that its floorplan check allows. `make signoff` ran as one command for the first time in run 7, in a build
folder that started empty; it has not finished. On this machine the tile's stages took 83 minutes and the top's from synthesis
through the first ECO round 170 minutes and E2 about 100 (each full detailed route about an hour), so the whole command runs
longer than one working session here. `signoff/pending` lists every
open item with its figure.

RTL freeze is declared: the full pass has run at both levels. From here on an RTL change needs a reason from
a report, a review or a failing test; the three made since (the divider's release synchronizer, the core's
power-up release and the drain register's reset) each name theirs in `doc/specification.rst`.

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
vectors`, `make model` (Murphi models), `make lint`, `make tile-final`, `make cluster-place`, `make cluster-eco`, `make cluster-eco2`, `make cluster-eco3`, `make cluster-eco4` and `make cluster-final` (flow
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
