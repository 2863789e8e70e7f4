# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (run 7, after its fourth ECO round): the tile array above the banks, the
scheduler and crossbar between the bank groups, and the pins. The routed tile is in `runs/tile_final.png`,
the placed top in `runs/cluster_placed.png`.

## Targets and results

The top's figures come from top run 7: its stages through the second ECO round were built from the files of
commit 7f30a1d, and its third and fourth ECO rounds, final stage and sign-off from those of commit 624880c
(RTL of commit ad3f42c). The tile's come from tile run 5, built from the files of commit 7f30a1d (tile inputs
as in tile run 4, same figures) and signed off again by the same `make signoff` with the same figures; tile
run 6, rebuilt from commit 470a69b on a new machine, signed off with the same figures again. Top run 8
(commit 470a69b onward, `runs/cluster_run8.rst`) carries a new tree for the port register skew and had not
reached sign-off at the time of this record. Records are in `runs/`.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile runs 5 and 6 | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: port register skew, clock pin slew (3 pins) and slew (1 pin) open | top run 7 | open |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 4 | closed |
| core clock, top | 1,111 ps at SS | setup +9.6 ps SS, hold +7.7 ps FF (sign-off); flat with the tiles the same (between registers setup +9.6 ps SS, hold +7.7 ps FF) | top run 7 | met in sign-off |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,091 | workload bench, ad3f42c | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 468,965 placed cells (12 x 33,457 + 67,481) | tile run 4, top run 6 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 4 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 42,749 (38,032 without buffers and ties) | top run 6 | met the bar |
| tile utilization | square, 58% at the start | 58% start; routed 64.1% of the free core area (own check's bound 64%) | tile run 4 | start met, own bound missed |
| channels between tiles | at most 12 um | 11.95 um | top run 6 | met |
| slew at SS | 320 ps | top: 328.7 ps on 1 pin (a scan input) | top run 7 | open |
| port register skew | 55.6 ps | top: 91.4 ps at SS, 34 of 998 port registers over (run 6: 77.3 ps, 85 over); run 8 before its ECO rounds, own reading of the routed top: +43.8 and -55.0 ps, none over | top runs 7 and 8 (R6) | open |
| clock pin slew | 60 ps at TT | top: 60.8 ps on 3 of 7,963 pins | top run 7 | open |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | tile run 4, top run 6 | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VSS 1.73%, VDD 1.65% | tile run 4, top run 7 | met |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 4 | met |
| top mutants | 85% of 30 | 93.3% (28 of 30), control 80% | top run 7 sign-off | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 3 | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | top run 6 sign-off | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 3 | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: `signoff run signoff/tile.toml` gave SIGNOFF PASS on tile run 5, rebuilt by
`make signoff`'s tile stages from an empty build folder on a new machine, with the same figures as tile
run 4.

Both levels have a routed database and a GDS from committed scripts, and `signoff` has run in full on both
in both modes (`func` and `shift`). Top run 7 is the first run of `make signoff` as one command from an
empty build folder; the command ran over two working sessions here, resuming from its stage stamps, and
was started again once after the third ECO round was changed (`runs/cluster_run7.rst`). Its tree gives
leaves far from their level buffer a level buffer of their own (`flow/cluster/tree_repair.tcl`), its third
ECO round (`flow/cluster/eco_last.tcl`) moves late port registers' leaves onto earlier level nets, and a
fourth round (`flow/cluster/eco_hold.tcl`) repairs setup and hold on the third round's extracted
parasitics.

Sign-off of run 7 meets setup and hold at every corner in both modes (setup +9.6 ps at SS, hold +7.7 ps at
FF; run 6 missed hold by 11.0 ps), and passes the RTL comparison, crossings, placement, routing, drc (on 429 of the die's 2,142 windows), lvs,
grid, IR drop, gate-level simulation, structure, equivalence, bench, coverage, mutants and power. It is not
signed off, on three items (its slack check also failed, only because the pending row for run 6's hold
miss was still listed; that row is removed):

- Port register skew is 91.4 ps at SS against 55.6 ps (34 of 998 port registers over; run 6: 77.3 ps, 85
  over). The drain_data registers of run 6's miss are now on time; the late ones are the u_pass group-2
  registers at the top edge, which stands 95 to 140 um above the level buffers of its quarter of the tree.
  Neither the tree step's far buffers nor the third round's moves onto level nets 120 to 138 um away brought
  them in; a tree with level buffers at the top edge on a strong trunk is the next step, and has not been
  tried.
- Clock pin slew at TT is 60.8 ps against 60 ps on 3 pins, on the one leaf buffer that the third round
  gave 59 late port registers.
- Slew at SS is 328.7 ps against 320 ps on one scan input, whose driver the third round sized one step.

Of the own checks (`make own-checks`) of run 7, flat timing of the
top with its tiles passes at both corners (between registers setup +9.6 ps and hold +35.2 ps at SS, setup
+332.3 ps and hold +7.7 ps at FF, the same as the top's own sign-off, so run 6's flat hold miss is gone);
the scan shift through every chain passes at both levels (4,084 scan flops in the tile, 56,960 in the
top); the four-state reset run, the SLVT share, the floorplan checks and the register file table of run 7
had not reported when that build folder was lost with its machine, so their figures in the table above are
those of run 6 and tile run 4 (`runs/cluster_run6.rst`). The routed tile fills 64.1% of its free core area against
the 64% that its floorplan check allows (tile run 5, as tile run 4). On the machine of run 7 the tile's stages took 83 minutes, the top's from synthesis through the
first ECO round about 170, the second round about 100, the third and fourth about 65 and 50, and the top's
sign-off about 95, so the whole command ran longer than one working session. On the machine of run 8 the
tile's stages took 50 minutes, the top's synthesis, placement and tree 10, its route 37, and the first two
ECO rounds 43 each. `signoff/pending` lists every open item with its figure.

Top run 8 (`runs/cluster_run8.rst`) was started on a new machine from an empty build folder, with a tree
step that feeds far groups of leaves at the top edge on BUFx24 trunks from two levels up and hangs the
leaves that the flow had put behind wire repeaters on nearby level nets. `make cluster-tree-check` routes
the clock nets of the built tree alone and reads the port registers' skew at SS from their extracted wires:
run 7's tree rule read +172.9 ps that way, as run 7's routed top had, and run 8's tree reads +39.6 and
-34.1 ps. On run 8's fully routed top, ahead of its ECO rounds, the same script reads +43.8 and -55.0 ps,
inside the limit of 55.6 ps, and the route had no violation after 34 minutes. A first ECO round that routed
only its changed nets stopped with a crash of the detailed router, so the first two rounds still route the
whole top. The first and second rounds took 43 minutes each and routed clean. The third round's incremental
route then stopped on a pin without an access point (DRT-1231) on a net it had not touched; the third and
fourth rounds now remove that net's wire and route again. At the time of this record run 8 was in that
third round; its fourth round, final stage, sign-off and own checks have not run, so the top's figures
above remain run 7's.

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
