# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (run 8, final database): the tile array above the banks, the scheduler and
crossbar between the bank groups, and the pins. The routed tile is in `runs/tile_final.png`, the placed top
in `runs/cluster_placed.png`.

## Targets and results

The top's figures come from top run 8 (`runs/cluster_run8.rst`), built on one machine from an empty build
folder: its stages to the route from the files of commit 470a69b, its first and second ECO rounds from those
of commit c9daa7c, and its third and fourth ECO rounds and final stage from those of commit 4d11e57 (flow
files unchanged to commit c30afa4, at which `make signoff` ran them and the sign-off). The RTL is that of
commit ad3f42c. The tile's figures come from tile run 6, rebuilt from commit 470a69b with the inputs of tile
run 4 and the same figures, and signed off again by that `make signoff`. Records are in `runs/`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile run 6 (`make signoff` at commit 457c7a6) | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (record compared) | top run 8 (`make signoff` at commit 457c7a6) | closed |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 6 | closed |
| core clock, top | 1,111 ps at SS | setup +13.6 ps SS, hold +8.9 ps FF (sign-off); flat with the tiles between registers setup +13.6 ps SS, hold +6.3 ps FF | top run 8 | closed |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 | top run 8 sign-off (bench) | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 468,965 placed cells (12 x 33,457 + 67,481) | tile run 4, top run 6 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 4 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 42,749 (38,032 without buffers and ties) | top run 6 (same netlist in run 8) | met the bar |
| tile utilization | square, 58% at the start | 58% start; routed 64.1% of the free core area (own check's bound 64%) | tile run 6 | start met, own bound missed |
| channels between tiles | at most 12 um | 11.95 um | top run 8 (own check) | met |
| slew at SS | 320 ps | top: 318.7 ps, 0 pins over | top run 8 | closed |
| port register skew | 55.6 ps | top: 54.5 ps at SS, 0 of 998 port registers over (run 7: 91.4 ps) | top run 8 | closed |
| clock pin slew | 60 ps at TT | top: 33.6 ps (run 7: 60.8 ps) | top run 8 | closed |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | tile run 6, top run 8 | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VSS 1.74%, VDD 1.65% | tile run 6, top run 8 | met |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 6 sign-off | met |
| top mutants | 85% of 30 | 93.3% (28 of 30), control 80% | top run 8 sign-off | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 6 sign-off | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | top run 8 sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 6 (own check) | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: `make signoff` gave SIGNOFF PASS on tile run 6, rebuilt from an empty build folder.

Both levels have a routed database and a GDS from committed scripts, and `signoff` has run in full on both
in both modes (`func` and `shift`). Top run 8's tree feeds far groups of leaves at the top edge on BUFx24
trunks from two levels up and hangs the leaves that the flow had put behind wire repeaters on nearby level
nets (`flow/cluster/tree_repair.tcl`); `make cluster-tree-check` judges such a tree before the route. Four
ECO rounds follow the route: the first two route the whole top again, the third
(`flow/cluster/eco_last.tcl`) moves late port registers onto leaves near the mean and sizes slew drivers,
and the fourth (`flow/cluster/eco_hold.tcl`) repairs hold on the third's extracted parasitics.

In `make signoff` (started at commit c30afa4) the top's sign-off passed every item of every check. It gave
SIGNOFF FAIL only because the pending rows for run 7's skew and slew misses were still listed, and because
the standard-cell area lay 2.6% below the figure recorded in `runs/signoff.csv` (run 6's). Both rows were
removed, and a full `signoff run` with `--record` on the same database gave SIGNOFF PASS with 29 checks
passed (37 minutes at 12 jobs) and renewed `runs/signoff.csv`. `make signoff` was then run again from commit
457c7a6: it found every stage unchanged and gave SIGNOFF PASS for the tile (27 checks) and for the top (30
checks, the record check now compared), in one command.
The margins are small: port register skew 54.5 ps against 55.6 ps, slew 318.7 ps against 320 ps. The drc
check ran its deck on a sample of 429 of the die's 2,142 windows, as `signoff` does at this size; the other
windows were not run.

The own checks (`make own-checks`) of run 8: flat timing of the top with its tiles passes at SS and FF; the
scan shift through every chain passes at both levels (4,084 scan flops in the tile, 56,960 in the top); the
four-state reset run on the final netlist passes (395 samples, 0 unknown); the SLVT share is 0.0% at both
levels; the top's floorplan check passes; the register file table is written. The tile's floorplan check
fails one item: the routed tile fills 64.1% of its free core area against the 64% that the check allows
(`signoff/pending`, since tile run 4). `make signoff` therefore ends with a failure on that own check.

On this machine `make signoff` from an empty build folder takes about six hours: the tile 50 minutes (its
sign-off runs beside the top), the top's synthesis to tree 10, route 37, the ECO rounds 43, 43, 68 and 27,
the final stage 7, the top's sign-off 44 and the own checks 22. The third round's detailed route
stopped twice on a pin without access point (DRT-1231) and was retried in the same session; its last
attempt closed with 247 router violations, which the fourth round's route removed. That retry and the
missing count of closing violations are listed as weaknesses in `runs/cluster_run8.rst`.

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
stages, redone when their inputs' content changes), `make cluster-tree-check` (the tree's clock nets routed
alone and the port register skew at SS, in `build/tree-check`), `make signoff` (both levels to GDS, `signoff` and the
project's own checks), `make handoff` (GDS, LEF, Liberty, netlist, SPEF and SDC into `build/handoff`).
`build/` holds every generated file.

## Documents

- `doc/specification.rst`: the design, its sizes, margins, floorplan and clocking, and the verification
  plan.
- `doc/interface.rst`: ports, beats, registers and resets, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: hand-off notes.
- `runs/`: the table of runs and a record of each decisive run.
