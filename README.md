# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (top run 9's final database, whose DEF top run 10 rebuilt byte for byte):
the tile array above the banks, the scheduler and crossbar between the bank groups, and the pins. The routed
tile is in `runs/tile_final.png`, the placed top in `runs/cluster_placed.png`.

## Status

**Both levels are signed off** (release 1.1, tag `v1.1`). One `make signoff` from an empty build folder at commit 1c56bc5 (tile run 7
and top run 10, `runs/cluster_run10.rst`) gave `SIGNOFF PASS` for the tile (28 checks) and the top (30
checks) under `signoff`'s release bars, with `signoff/pending` empty, and `own checks: PASS`. The run was
stopped once by the end of a machine session, in the top's final stage, and resumed from its stamps at the
same commit with no file changed; without the steps that the resume repeated it took about 6.7 hours. The
figures below come from that run. Its layouts are those of release 1.0 (tag `v1.0`, commit eede7a6, tile
run 6 and top run 9): the tile's final database and the top's final netlist and DEF are the same files.
Release 1.0 had failed the top's gate-level simulation of the `drain_stall` case at the simulator's third
seed, a fault of that bench case, which commit 1c56bc5 corrects together with the bench's power-on reset;
the design, constraints, flow and sign-off configuration are those of release 1.0.

Since release 1.1 the third and fourth ECO rounds run a pin check before their detailed route and remove
the wires of the nets whose pins could stop the route with DRT-1231 (commit 426179b). Top run 11
(`runs/cluster_run11.rst`), one `make signoff` at that commit on a copy of run 10's build folder, rebuilt
the top from its third round, kept the earlier stages by their stamps, and gave `SIGNOFF PASS` for both
levels and `own checks: PASS`. Its third round took 31 minutes instead of 75, and its sign-off figures
differ from run 10's by less than 0.1 ps of slack (3 ps for `scan_en` in `shift`) and 1 um of wire. No build from an empty folder has been run at that commit.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 28 checks | tile run 7, `make signoff` at 1c56bc5 | closed |
| top sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | top run 10, `make signoff` at 1c56bc5 | closed |
| own checks | pass | `own checks: PASS` (flat timing setup +14.4 ps SS, hold +7.9 ps FF; scan shift; four-state run; SLVT share; floorplan; register file table) | `make signoff` at 1c56bc5 | closed |
| die area | tile 7,525 um2, top 207,010 um2 | 7,524.0 and 207,008.1 um2 | tile run 7, top run 10 | met |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 7 | closed |
| core clock, top | 1,111 ps at SS | setup +14.4 ps SS, hold +10.5 ps FF (func), +7.5 ps FF (shift) | top run 10 | closed |
| `scan_en` in shift | 4 ns budget | tile +5,553.6 ps, top +481.1 ps setup at SS | tile run 7, top run 10 | closed |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 | top run 10 sign-off (bench) | met |
| cells | about 447,000 placed | 500,744 final cells without fill (12 x 34,555 + 86,084) | tile run 7, top run 10 | 12% over, 12 tiles |
| tile utilization | square, 58% at the start | 58% start, 60.1% placed, 64.1% routed (bound 68.0%) | tile run 7 (own check) | met |
| slew at SS | 320 ps | top 299.7 ps (run 8: 318.7 ps) | top run 10 | closed |
| port register skew | 55.6 ps | top 54.6 ps at SS, 0 of 998 over | top run 10 | closed, thin margin |
| clock pin slew | 60 ps at TT | top 33.6 ps | top run 10 | closed |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | own check | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VDD 1.65%, VSS 1.74% | tile run 7, top run 10 | met |
| power at TT | none | top 230.0 mW (206.4 mW in tiles and banks, the banks an estimate) | top run 10 | recorded |
| mutants | 85% of 30 | tile 90%, top 93.3% (control 90%) | run 10 sign-off | met |
| coverage | 90% of lines and branches | tile 94.2% and 93.6%, top 95.8% and 93.9% | run 10 sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 7 | `runs/rf_table.rst` |
| CI time | 20 minutes | 960 s on a clean clone with an empty HOME at commit 1c56bc5; 826 s at commit 75689da | `.ci/run` | met |

## What is closed and what is open

Closed:
- The DRT-1231 stops of the ECO routes are traced to wire ends that an earlier route left on the router's
  box edges inside a pin (`runs/cluster_pin_access.rst`). The third and fourth rounds run a pin check first
  and remove the named nets' wires; run 11's third round closed in its first attempt.
- Both levels signed off under the release bars by one `make signoff` from an empty build folder at commit
  1c56bc5 (run 10), with `signoff/pending` empty and every own check passing.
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
- Flow time: a build from empty took about 6.7 hours of run time in run 10, 201 minutes of it in the top's
  four ECO rounds, where the first two route the whole top again (`runs/cluster_run10.rst`). The pin check
  removes the third round's two lost route attempts (44 minutes, run 11), which leaves about 5.9 hours, not
  run from empty. A trial of the first two rounds as one round routing only its changes did not shorten the
  flow: its route took as long as a full one and stopped on DRT-1231 before the pin check existed.
- Port register skew passes by 1.0 ps in release 1.1. The pass-through stage-1 registers above the top row of
  tiles set it. The band now has a level of the clock tree (commit 03ea3f2), and `make cluster-tree-check` (3
  threads) reads its registers at -7.5 to +14.0 ps from the mean (commit 8ee49d1: +6.5 to +30.7 ps), but the
  check read release 1.1's band at most 30.6 ps late where sign-off read 54.6 ps, so the routed figure is
  still open.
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
at commit 75689da, `.ci/run` took 826 s on an otherwise idle machine (the commit after it changed only this
README); at commit 1c56bc5 it took 960 s, beside the tile flow of run 10 on the same machine (1,015 s at
commit fc1f29b, 789 s at commit 7da5a85 with the earlier bench). The top's mutant check (869 s) sets its
length.

Other targets: `make generate` (ROM, seed tables and chunk list from the program in `model/`), `make
vectors`, `make model` (Murphi models), `make lint`, `make tile-final`, `make cluster-place`, `make cluster-eco`, `make cluster-eco2`, `make cluster-eco3`, `make cluster-eco4` and `make cluster-final` (flow
stages, redone when their inputs' content changes), `make cluster-pin-check PIN_CHECK_DB=<database>` (the pins at which an ECO round's detailed route can stop with DRT-1231, `runs/cluster_pin_access.rst`), `make cluster-tree-check` (the tree's clock nets routed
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
