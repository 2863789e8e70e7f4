# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top of release 1.0 (top run 9, final database): the tile array above the
banks, the scheduler and crossbar between the bank groups, and the pins. The routed tile is in
`runs/tile_final.png`, the placed top in `runs/cluster_placed.png`.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from one `make signoff` at commit eede7a6, whose design,
flow and sign-off files the release carries unchanged, on tile run 6 and top run 9 (`runs/cluster_run9.rst`). That run
kept every stage by its stamp up to the top's final stage. The top's stages to its second ECO round are
those of run 8, built from an empty build folder, and its third and fourth rounds and final stage were
rebuilt from commit 42e3979. `make signoff` took 99 minutes for the sign-off of both levels and the
own checks. From an empty build folder it took about six hours in run 8, and it was not run from empty for
this release.

**The tile is signed off. The top is not signed off under the release bars**: at release 1.0 it passed
every check of `signoff` but one, gate-level simulation of the `drain_stall` case at the simulator's third
seed, which was a fault of that bench case. Commit 1c56bc5 corrects the case and the bench's power-on reset
(below) and empties `signoff/pending`. `make signoff` was started from an empty build folder at that commit
(run 10, `runs/cluster_run10.rst`); when this was written it had passed the tile's sign-off and was in the
top's ECO rounds, every stage so far repeating run 8's and run 9's results, so the top's verdict at that
commit is not yet recorded.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile run 6, `make signoff` at eede7a6 | closed |
| top sign-off, release bars | SIGNOFF PASS | every check passes but gatesim of `drain_stall` at seed 3 | top run 9, `make signoff` at eede7a6 | open: case corrected at 1c56bc5, run 10's verdict not yet recorded |
| own checks | pass | `own checks: PASS` (flat timing setup +14.4 ps SS, hold +7.9 ps FF; scan shift; four-state run; SLVT share; floorplan; register file table) | `make signoff` at eede7a6 | closed |
| die area | tile 7,525 um2, top 207,010 um2 | 7,524.0 and 207,008.1 um2 | tile run 6, top run 9 | met |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 6 | closed |
| core clock, top | 1,111 ps at SS | setup +14.4 ps SS, hold +10.5 ps FF (func), +7.5 ps FF (shift) | top run 9 | closed |
| `scan_en` in shift | 4 ns budget | tile +5,553.6 ps, top +481.1 ps setup at SS | tile run 6, top run 9 | closed |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 | top run 9 sign-off (bench) | met |
| cells | about 447,000 placed | 500,744 final cells without fill (12 x 34,555 + 86,084) | tile run 6, top run 9 | 12% over, 12 tiles |
| tile utilization | square, 58% at the start | 58% start, 60.1% placed, 64.1% routed (bound 68.0%) | tile run 6 (own check) | met |
| slew at SS | 320 ps | top 299.7 ps (run 8: 318.7 ps) | top run 9 | closed |
| port register skew | 55.6 ps | top 54.6 ps at SS, 0 of 998 over | top run 9 | closed, thin margin |
| clock pin slew | 60 ps at TT | top 33.6 ps | top run 9 | closed |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | own check | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VDD 1.65%, VSS 1.74% | tile run 6, top run 9 | met |
| power at TT | none | top 230.0 mW (206.4 mW in tiles and banks, the banks an estimate) | top run 9 | recorded |
| mutants | 85% of 30 | tile 90%, top 93.3% (control 90%) | release sign-off | met |
| coverage | 90% of lines and branches | tile 94.2% and 93.6%, top 95.8% and 93.9% | release sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 6 | `runs/rf_table.rst` |
| CI time | 20 minutes | 960 s on a clean clone with an empty HOME at commit 1c56bc5 | `.ci/run` | met |

## What is closed and what is open

Closed in this release:
- The third and fourth ECO rounds route in an OpenROAD process of their own from the database written after
  their global route, retry only from that database on DRT-1231 and fail on any violation left at the end
  of the route (`flow/cluster/eco_route.tcl`). Run 9's third round closed with 0 violations where run 8's
  closed with 247.
- The slew margin at SS grew from 1.3 to 20.3 ps: the third round sizes drivers of pins within 10% of the
  limit and puts repeaters on nets that run round a tile.
- `scan_en` is timed in `shift` at both levels as an input at the shift clock within its 4 ns budget.
- The tile's routed utilization is held to a bound derived from the placement density and the share of the
  tree and hold cells (68.0%), and the floorplan check passes.
- The three unexplained readings of run 8's ECO rounds are traced (`runs/cluster_eco_readings.rst`).
- The bench covers a RUN number reused after a reset or an abort, an uncorrectable word in a LINK row read
  and two sweeps back to back.
- After the release (commit 1c56bc5): `drain_stall` reads the drain round robin at the first HALO_REQ beat
  after a LINK beat, where both sources are seen waiting, instead of assuming a halo request waiting when
  its hold ends; and the bench lowers both resets after time 0, so that the synchronizers' asynchronous
  clears see an edge. Before that, a probe of the RTL bench at 18 random starts failed at the first AXI
  write at four of them (the AXI domain's synchronizer, whose clock stops during the reset, kept its random
  start). All twelve runs pass at seeds 1 to 3 and from all ones. `signoff/pending` is empty.
- `make handoff` builds GDS, LEF, Liberty (slow, fast, typical), netlist and SPEF (SS, FF, TT) of both
  levels, standalone SDC files for both modes and the register file table (`runs/handoff.rst`).

Open:
- The top's sign-off with the corrected bench: run 10's `make signoff` from an empty build folder at commit
  1c56bc5 had not finished when this was written. Its stage times so far are in `runs/cluster_run10.rst`;
  a build from empty takes about six and a half hours, most of it in the top's four ECO rounds, and the
  change that would shorten it (the first two rounds routing only what they change) is described there
  and not made.
- Port register skew passes by 1.0 ps. The pass-through stage-1 registers above the top row of tiles set
  it; widening the margin needs a level of the clock tree in that band.
- `scan_en` at the top runs through a chain of about 40 placement buffers (5.4 ns at SS).
- The top's Liberty views have no arcs for the AXI4-Lite ports, and the hand-off readings list further view
  defects (`runs/handoff.rst`). The pass-through pins of neighbouring clusters do not line up
  (`doc/integration.rst`), and the `pass_out_data` ports read up to 427 ps of slew at SS in the third
  round's view, which sign-off does not check at ports.
- The drc check ran its deck on 429 of the die's 2,142 windows, as `signoff` does at this size.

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
at commit 1c56bc5, `.ci/run` took 960 s, beside the tile flow of run 10 on the same machine (1,015 s at
commit fc1f29b, 789 s at commit 7da5a85 with the earlier bench). The top's mutant check (869 s) sets its
length.

Other targets: `make generate` (ROM, seed tables and chunk list from the program in `model/`), `make
vectors`, `make model` (Murphi models), `make lint`, `make tile-final`, `make cluster-place`, `make cluster-eco`, `make cluster-eco2`, `make cluster-eco3`, `make cluster-eco4` and `make cluster-final` (flow
stages, redone when their inputs' content changes), `make cluster-tree-check` (the tree's clock nets routed
alone and the port register skew at SS, in `build/tree-check`), `make signoff` (both levels to GDS, `signoff` with its release bars and the
project's own checks; `SIGNOFF_ARGS=` runs the plain checks), `make handoff` (the hand-off views into
`build/handoff`) and `make handoff-read` (the readings of those views).
`build/` holds every generated file.

## Documents

- `doc/specification.rst`: the design, its sizes, margins, floorplan and clocking, and the verification
  plan.
- `doc/interface.rst`: ports, beats, registers and resets, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: hand-off notes.
- `runs/`: the table of runs and a record of each decisive run.
