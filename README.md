# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_run13_route.png" width="360" alt="Routed top of run 13: 4 x 3 tiles above the nine banks">

The picture shows the top of run 13 after its detailed route, before its ECO rounds (`runs/cluster_run13.rst`): the tile array above the banks, the
scheduler and crossbar between the bank groups, the pass-through groups in the three horizontal channels
with their pins opposite each other on the west and east edges, and the other pins. Release 1.1's routed
top is in `runs/cluster_final.png`, the routed tile in `runs/tile_final.png`.

## Status

**Release 1.1 (tag `v1.1`) is the signed-off state.** One `make signoff` from an empty build folder at
commit 1c56bc5 (tile run 7 and top run 10, `runs/cluster_run10.rst`) gave `SIGNOFF PASS` for the tile (28
checks) and the top (30 checks) under `signoff`'s release bars, with `signoff/pending` empty, and `own
checks: PASS`.

**Release 1.2 is in progress and not signed off.** It changes the block's boundary as chip integration
reads it (tile port budgets, pass-through pins placed by bit, output buffers at their pins with the 320 ps
slew limit on the design, `scan_en` on a planned buffer tree, a band level of the clock tree in the
channels above the tile rows, Liberty views held to the netlist, two new own checks), and it mends one RTL
fault: a new INJ_CTRL arming could be cleared by the old injection or never fire (design review V1). The
build from an empty folder has begun: tile run 9 (commit 4d25df9, whose tile inputs equal every later
commit's) passed `signoff` with the release bars, 28 checks, with the figures of tile run 8; top run 13
(commits 705aaeb and 14ea6a9) is laid out through its detailed route (0 violations) and was in the route of its first ECO round
when this page was written; its sign-off has not been run
(`runs/cluster_run13.rst`). The 16-tile throughput target is missed by the present RTL (see the table).
Unless a row says otherwise, the release 1.2 figures below come from those runs.

| target | specification | release 1.1 (tile run 7, top run 10) | release 1.2 (tile run 9, top run 13) | status |
|---|---|---|---|---|
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks, record compared | closed for the tile |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | not run; top run 13 not finished | open |
| own checks | pass | `own checks: PASS` | not run on run 13 | open |
| longest sub-sweep, 12 tiles | 42,000 cycles | 41,091 | 41,091 (sign-off bench at commits 705aaeb and 7c1ec47) | met |
| longest sub-sweep, 16 tiles | 30,000 cycles | not measured | 30,494 to 30,659 over four seeds (`make workload-tiles`, RTL of commit 705aaeb); 29,873 at commit 4bf8cc3 | **missed** |
| die area | tile 7,525 um2, top 207,010 um2 | 7,524.0 and 207,008.1 um2 | the same outlines | met |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | setup +32.9 ps SS, hold +15.9 ps FF | closed |
| core clock, top | 1,111 ps at SS | setup +14.4 ps SS, hold +10.5 ps FF (func), +7.5 ps FF (shift) | run 13 before its ECO rounds: setup -36.9 ps SS, hold -42.1 ps FF (run 12 at that point: -42.5 and -39.0; after its rounds +19.3 and +6.0) | open |
| tile port budgets | fit the period on every wire at the tile edge | scan ports -144.0 ps setup (func), -2,034.3 ps (shift), up words -68.3 ps hold | tile meets them (worst +16.1 ps hold on `up_data`); the top's reading is part of `make handoff-read`, not yet run on run 13 (top run 11: worst +6.1 ps hold) | tile closed, top open |
| `scan_en` in shift | 4 ns budget | tile +5,553.6 ps, top +481.1 ps setup at SS | tile +556.6 ps (1 ns inside); top run 12 +4,857.8 ps (own reading) | tile closed, top open |
| pass-through pins | bit i of `pass_in` and `pass_out` at one height and layer | 254 of 257 pairs apart | 257 of 257 pairs in line (floorplan check of run 12) | closed |
| port slew at SS | 320 ps, with BUFx4 driver and 10 fF | top 426.8 ps at `pass_out_data[82]` (own check, fails) | top run 12: 301.0 ps at `scan_out[3]` (own check) | open until run 13 is read |
| port register skew | 55.6 ps at SS | top 54.6 ps | top run 12: 58.3 ps; run 13 not yet read | open, third attempt in run 13 |
| clock pin slew | 60 ps at TT | top 33.6 ps | top run 12: 44.1 ps | open until run 13 is read |
| Liberty views against the netlist | within the stated tolerance | top +192.6 ps setup (`rst_n`), 98 ports without an arc | on release 1.1's layouts: tile -1.8 to +6.9 ps, top -20.1 to +4.4 ps, every port with arcs | closed on release 1.1's layouts |
| abutted pass-through path | meet the period | not timed | +361.2 ps setup SS, +100.8 ps hold FF (top run 11) | run 13 not read |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VDD 1.65%, VSS 1.74% | tile 0.26%; top not computed since run 12 | tile met, top open |
| mutants | 85% of 30 | tile 90%, top 93.3% | tile 90%; top passes in CI at commit 705aaeb | met |
| coverage | 90% of lines and branches | tile 94.2% and 93.6%, top 95.8% and 93.9% | tile 94.2% and 93.6%; top passes in CI at commit 705aaeb | met |
| CI time | 20 minutes | 826 s at commit 75689da | 917 s at commit 3421d07 on an idle machine; 49 min 59 s at commit 705aaeb beside the layout run (passed) | not measured on an idle machine since 3421d07 |

## What is closed and what is open

Closed since release 1.1 (figures from the runs named):
- Tile budgets: the specification derives a share of the cycle for each side of every wire at the tile
  edge in both modes (Tile port budgets). Tile runs 8 and 9 were signed off with them.
- Pass-through pins placed by bit, opposite each other on one layer (Gauge-update cluster interface,
  Pass-through pins); the floorplan check and the LEF reading hold every pair, and fail on release 1.1.
- `pass_out_data` slew: the output buffers move to their pins before placement repair, and the top's SDC
  sets 320 ps on the design. `scripts/port_electrical.py` in the own checks holds every port of both levels
  to the slew and capacitance limits.
- `scan_en` on a buffer tree built after legalization, whose cells are joined to the supplies before they
  are marked dont_touch.
- Liberty views with every budgeted port's arcs measured on the netlist, AXI ports related to `clk`, pg_pins
  and the footprint area; `make handoff-read` holds them to the netlist within 10 ps optimistic and 25 ps
  pessimistic and now also times the top's own paths against the tile budgets.
- INJ_CTRL re-arming (design review V1): fixed in `gup_regs`; the `ecc_inject` run re-arms around an
  injected write in 33 cases and failed in 5 of them before the fix. All twelve cluster runs pass on the RTL
  and bench of commit 7c1ec47.
- Interface and specification: CYCLES, DONE and WAIT_GO as the design behaves, and the open points on AXI
  turns, SWEEPS = 0, LOAD across a core reset, START with DUMP, the end of a DUMP, write strobes, INJ_CTRL
  banks 9 to 15 and the sign of beta.

Open:
- No `make signoff` of release 1.2 has finished. Top run 13 has not reached its final stage, and its
  sign-off, the own checks, `make handoff`, `make handoff-read` and `make pass-abutted` have not run on it.
  Before the release sign-off the top's recorded figures must be renewed in a run of their own (`signoff
  run --record`), because `signoff` refuses `--record` with `--release` and run 12's cell area was 2.2% above
  the record.
- Port register skew: top run 12 read 58.3 ps against 55.6 ps at the pass-through stage-1 registers above
  tile row 1. Run 13 is the third attempt (the band level in every channel, and the third ECO round's
  window narrowed from 40 to 30 ps). Its band level could not reach those registers, whose leaves already
  hang on level buffers in their own channel, so if run 13 misses again the item stays open with its best
  figure.
- The 16-tile target is missed: the workload bench built with 16 tiles gives 30,494 to 30,659 cycles
  against 30,000. Commit 9119c8f's up path costs about 650 cycles a sub-sweep at 16 tiles (specification,
  Update program). No RTL change was made for it.
- Flow time: a build from empty takes longer than a working session (run 10: about 6.7 hours).
- The drc check runs its deck on a sample of the die's windows (429 of 2,142 at the top), as `signoff` does
  at this size.

RTL freeze is declared. Release 1.2 changes the RTL once, in `gup_regs` (commit a87be78).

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
at commit 3421d07, `.ci/run` took 917 s on an otherwise idle machine, and the top's mutant check (869 s)
set its length. At commit 705aaeb it passed in 49 min 59 s beside top run 13's placement and routing and
the tile's sign-off (load average 12 to 15 on 15 cores), with the top's mutants at 2,365 s; that bench's
C++ was three times its size before the INJ_CTRL re-arm cases, which commit d78fca3 brought back to
301,703 lines (289,621 without the cases). CI has not been timed on an idle machine since 3421d07.

`make workload-tiles TILES=16` builds the workload bench at another tile count from the committed tree, in
`build/workload-16`, and prints the longest sub-sweep at four simulator seeds. It is not part of CI: the
bench's build took 50 minutes on a loaded machine.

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
