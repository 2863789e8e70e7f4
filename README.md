# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_run15_final.png" width="360" alt="Final top of run 15: 4 x 3 tiles above the nine banks">

The picture shows the final top of run 15 (`runs/cluster_run15.rst`): the tile array above the banks, the
scheduler and crossbar between the bank groups, the pass-through groups in the three horizontal channels
with their pins opposite each other on the west and east edges, and the other pins. Release 1.1's routed
top is in `runs/cluster_final.png`, the routed tile in `runs/tile_final.png`.

## Status

**Release 1.1 (tag `v1.1`) is the last state signed off by one `make signoff` from an empty build folder**
(commit 1c56bc5, tile run 7 and top run 10, `runs/cluster_run10.rst`): `SIGNOFF PASS` for the tile (28
checks) and the top (30 checks) under `signoff`'s release bars, and `own checks: PASS`.

**Release 1.2** changes the block's boundary as chip integration reads it (tile port budgets, pass-through
pins placed by bit, output buffers at their pins with the 320 ps slew limit on the design, `scan_en` on a
planned buffer tree, a band level of the clock tree in the channels above the tile rows, Liberty views held
to the netlist, two new own checks), and it mends one RTL fault: a new INJ_CTRL arming could be cleared by
the old injection or never fire (design review V1, commit a87be78). It was built from an empty build folder
as tile run 10 and top run 14 (`runs/cluster_run14.rst`), by the steps of `make signoff` run one at a time.
Both levels passed `signoff` with the release bars and the record compared (top at commit 9fc285d), and the
own checks passed. It has no tag.

**Release 1.3** mends a second INJ_CTRL fault (design review V2, commit e1f9293): a write of the bank field
alone in the cycle of an injected write let one arming flip two words. The cluster bench now writes the
field alone around an injected write in 54 cases, six of which flip two words on the RTL before the mend.
The change was laid out once, as the new top run 15 from synthesis (`runs/cluster_run15.rst`), not as an
ECO of run 14, so no ECO script or patch belongs to it, and every ECO round of the flow runs in it. The
tile's inputs are unchanged, so tile run 10 and its release 1.2 sign-off stand for this release. Run 15's
first ECO round stopped with GRT-0116 in the incremental global route after its repair, and every round's
incremental global route may now end with overflow, which its detailed route resolves (commits 877ed20 and
d7b500e). The top was built with `make cluster-final` in a build folder that held tile run 10, its record
renewed in runs of their own (synthesized cells and cell area), and `signoff run signoff/cluster.toml
--release -j 14` at commit 3df3754 gave `SIGNOFF PASS cluster: 30 passed` with the record compared (19 figures). The own checks of `make signoff` ran on the same sign-off
folders (`own checks: PASS`). These steps of `make signoff` ran one at a time, so release 1.3 has no tag either. The
figures below come from those runs unless a row names another.

| target | specification | release 1.2 (tile run 10, top run 14) | release 1.3 (tile run 10, top run 15) | status |
| --- | --- | --- | --- | --- |
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record compared | tile run 10 stands (tile unchanged) | closed |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record compared (at commit 9fc285d) | SIGNOFF PASS, 30 checks, record compared (at commit 3df3754) | closed |
| own checks | pass | `own checks: PASS` (flat timing with the tiles: setup +8.1 ps SS, hold +12.6 ps FF) | `own checks: PASS` (flat timing with the tiles: setup +13.1 ps SS, hold +10.1 ps FF) | closed |
| longest sub-sweep, 12 tiles | 42,000 cycles | 41,091 (sign-off bench) | 41,091 (sign-off bench) | met |
| longest sub-sweep, 16 tiles | 30,000 cycles | 30,494 to 30,659 over four seeds (`make workload-tiles`, RTL of commit 705aaeb, the RTL of run 14); 29,873 at commit 4bf8cc3 | not measured again (the INJ_CTRL mend does not touch the update path) | **missed** |
| die area | tile 7,525 um2, top 207,010 um2 | 7,524.0 and 207,008.1 um2 | the same outlines | met |
| core clock, tile | 1,111 ps at SS | setup +32.9 ps SS, hold +15.9 ps FF | the same tile | closed |
| core clock, top | 1,111 ps at SS | setup +8.1 ps SS, hold +11.8 ps FF (func), +11.8 ps FF (shift) | setup +13.1 ps SS, hold +10.1 ps FF (func), +10.1 ps FF (shift) | closed |
| tile port budgets | fit the period on every wire at the tile edge | tile meets them (worst +16.1 ps hold on `up_data`); the top's reading (`make handoff-read`) not run on run 14 (top run 11: worst +6.1 ps hold) | not read on run 15 | tile closed, top not read |
| `scan_en` in shift | 4 ns budget | tile +556.6 ps (1 ns inside); top: sign-off's `shift` setup at SS +325.4 ps at worst | top: sign-off's `shift` setup at SS +441.9 ps at worst | closed |
| pass-through pins | bit i of `pass_in` and `pass_out` at one height and layer | 257 of 257 pairs in line (floorplan check of run 14) | 257 of 257 pairs in line (floorplan check of run 15) | closed |
| port slew at SS | 320 ps, with BUFx4 driver and 10 fF | top 288.2 ps at `scan_out[5]`, tile 153.8 ps (own check, run 14) | top 297.6 ps at `scan_out[3]`, tile 153.8 ps (own check, run 15) | closed |
| port register skew | 55.6 ps at SS | top 41.4 ps (run 12: 58.3 ps) | top 34.8 ps | closed |
| clock pin slew | 60 ps at TT | top 45.2 ps | top 29.0 ps | closed |
| Liberty views against the netlist | within the stated tolerance | on release 1.1's layouts: tile -1.8 to +6.9 ps, top -20.1 to +4.4 ps, every port with arcs; not read on run 14 | not read on run 15 | not read on the layouts of releases 1.2 and 1.3 |
| abutted pass-through path | meet the period | +361.2 ps setup SS, +100.8 ps hold FF (top run 11); not run on run 14 | not run on run 15 | not read on the layouts of releases 1.2 and 1.3 |
| static IR drop | tile 1%, top 2% | tile 0.26%; top 1.73% (12.1 mV) | tile 0.26%; top 1.73% (12.1 mV) | met |
| mutants | 85% of 30 | tile 90%; top 93.3% (control 90%) | tile 90%; top 93.3% (control 90%) | met |
| coverage | 90% of lines and branches | tile 94.2% and 93.6%; top 95.8% and 93.9% | tile 94.2% and 93.6%; top 95.8% and 93.9% | met |
| CI time | 20 minutes | 917 s at commit 3421d07 on an idle machine; 49 min 59 s at commit 705aaeb beside the layout run (passed) | not timed (the landing at commit e1f3d87 passed CI in 1,087 s) | not measured on an idle machine since 3421d07 |

## What is closed and what is open

Closed since release 1.1 (figures from the runs named):
- Tile budgets: the specification derives a share of the cycle for each side of every wire at the tile
  edge in both modes (Tile port budgets). Tile runs 8 to 10 were signed off with them.
- Pass-through pins placed by bit, opposite each other on one layer (Gauge-update cluster interface,
  Pass-through pins); the floorplan check and the LEF reading hold every pair, and fail on release 1.1.
- `pass_out_data` slew: the output buffers move to their pins before placement repair, and the top's SDC
  sets 320 ps on the design. `scripts/port_electrical.py` in the own checks holds every port of both levels
  to the slew and capacitance limits.
- `scan_en` on a buffer tree built after legalization, whose cells are joined to the supplies before they
  are marked dont_touch.
- Liberty views with every budgeted port's arcs measured on the netlist, AXI ports related to `clk`, pg_pins
  and the footprint area; `make handoff-read` holds them to the netlist within 10 ps optimistic and 25 ps
  pessimistic and also times the top's own paths against the tile budgets.
- INJ_CTRL re-arming (design review V1): fixed in `gup_regs`; the `ecc_inject` run re-arms around an
  injected write in 33 cases and failed in 5 of them before the fix. The change was laid out once, as the
  new top run 14, not as an ECO of release 1.1's layout, so no ECO script or patch belongs to it.
- INJ_CTRL bank field written alone at an injected write (design review V2): fixed in `gup_regs` (commit
  e1f9293); the `ecc_inject` run writes the field alone around an injected write in 54 cases, six of which
  flipped two words before the fix. The change was laid out once, as the new top run 15, not as an ECO of
  run 14, so no ECO script or patch belongs to it, and every ECO round of the flow ran in it.
- Interface and specification: CYCLES, DONE and WAIT_GO as the design behaves, and the open points on AXI
  turns, SWEEPS = 0, LOAD across a core reset, START with DUMP, the end of a DUMP, write strobes, INJ_CTRL
  banks 9 to 15 and the sign of beta.
- Top of release 1.2 (top run 14): setup +8.1 ps at SS, hold +11.8 ps at FF, 7,987.3 um2 of cells,
  718,685 um of wire, 229.4 mW at TT, drc and lvs clean.
- Port register skew: 41.4 ps at SS against 55.6 ps in top run 14 (run 12: 58.3 ps), with the band level in
  every channel above a tile row and the third ECO round's 30 ps window, which moved thirteen pass-through
  stage-1 registers above tile row 1 to leaves near the mean.
- The `scan_en` tree's supplies: the grid check and the IR drop (1.73% at worst, limit 2%) pass on run 14.
- Top of release 1.3 (top run 15): setup +13.1 ps at SS, hold +10.1 ps at FF, port register skew 34.8 ps, 8,093.4
  um2 of cells, 723,816 um of wire, 229.5 mW at TT, drc and lvs clean.
- Flow time: from an empty folder to the end of the top's sign-off the build took about 6 hours on 15 cores
  with nothing else running (tile 54 minutes, top 4 hours 18 minutes from its floorplan, top sign-off 42
  minutes), `runs/cluster_run14.rst`. Top run 15 took 4 hours 59 minutes (44 minutes of it idle after the first round's stop) from its synthesis to its final stage.
Open:
- Release 1.2 has no tag. Its build ran the steps of `make signoff` one at a time, from one empty build
  folder, with the top's record renewed in runs of its own between the top's build and its sign-off (commit
  9fc285d); one `make signoff` from an empty folder at one commit, which a release asks for, has not run.
- Release 1.3 has no tag either: the top was built by `make cluster-final`, its record renewed in runs of its
  own, and its release sign-off and the own checks run after it, on tile run 10 (commits e1f9293 to 3df3754).
- `make handoff`, `make handoff-read` (the Liberty views against the netlist and the top's reading of the
  tile budgets) and `make pass-abutted` have not run on the layouts of releases 1.2 and 1.3.
- The overflow that top run 15's first ECO round left in its incremental global route was not measured,
  since that route writes no congestion report; the round's detailed route closed with 0 violations.
- INJ_CTRL: every bank is disarmed for one cycle after any INJ_CTRL write, so a write to the armed bank in
  that cycle is not flipped, and the arming then waits for a later write (bank field cases at offset 0).
  The bench's check that ARM reads 0 after the next row did not fail on the RTL before the fix.
- CI has not been timed on an idle machine since commit 3421d07.
- The 16-tile target is missed: the workload bench built with 16 tiles gives 30,494 to 30,659 cycles
  against 30,000. Commit 9119c8f's up path costs about 650 cycles a sub-sweep at 16 tiles (specification,
  Update program). No RTL change was made for it.
- The drc check runs its deck on a sample of the die's windows (429 of 2,142 at the top), as `signoff` does
  at this size.

RTL freeze is declared. Releases 1.2 and 1.3 each change the RTL once, in `gup_regs` (commits a87be78 and
e1f9293).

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
project's own checks; `SIGNOFF_ARGS=` runs the plain checks), `make own-checks` (the own checks alone; `OWN_TILE` and `OWN_CLUSTER` name the sign-off folders
that they read), `make handoff` (the hand-off views into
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
