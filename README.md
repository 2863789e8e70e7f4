# TAIPAN-GUP gauge-update cluster

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice for a lattice QCD configuration generator. Twelve copies of one hardened tile (binary32 FMA,
48-word register file with three read and two write ports, ROM sequencer, seed tables and a 128-bit
xorshift generator) sit above nine 2048x39 SRAM banks that hold the links with SEC-DED. A scheduler in the
top streams each tile the links of its staples from the banks or, across the sublattice boundary, from the
HBM fabric, and a 256-bit pass-through bus crosses the block in two register stages. The design is
hardened in two levels, `tile` (`gup_tile`) and `cluster` (`gup_cluster`), on ASAP7 at 900 MHz.

<img src="runs/cluster_final.png" width="360" alt="Routed top: 4 x 3 tiles above the nine banks">

The picture shows the routed top (run E2): the tile array above the banks, the scheduler and crossbar
between the bank groups, and the pins. The routed tile is in `runs/tile_final.png`, the placed top in
`runs/cluster_placed.png`.

## Targets and results

The figures come from commit 50fb23a (the top's flow at run E2) and the runs named in the table, whose records
are in `runs/`; tile run 4 rebuilt the tile from the committed files with run 3's figures.

| target | specification | measured | run | status |
|---|---|---|---|---|
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile run 4 | closed |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slew, port skew, IR drop, reset crossing and RTL comparison open | E2 | open |
| core clock, tile | 1,111 ps at SS | setup +25.0 ps SS, hold +17.6 ps FF | tile run 4 | closed |
| core clock, top | 1,111 ps at SS | sign-off: setup and hold met in both modes at every corner; flat with the tiles: setup -10.1 ps SS, hold -21.9 ps FF | E2 | open (flat) |
| longest 128-link sub-sweep at 12 tiles | 42,000 cycles | 41,064 | workload bench, 9119c8f | met |
| tile count | 12 to 16, nearest 447,000 cells | 12 tiles, 444,190 placed logic cells (12 x 33,457 + 42,706) | tile run 3, P7 | met |
| tile cells | 27,000 planned, at most 81,000 synthesized | 32,469 synthesized, 33,457 routed | tile run 4 | met the bar |
| top's own cells | 15,000 planned, at most 45,000 synthesized | 41,942 | S7 | met the bar |
| tile utilization | square, 58% at the start | 58% start; routed 64.1% of the free core area (own check's bound 64%) | tile run 4 | start met, own bound missed |
| channels between tiles | at most 12 um | 11.95 um | E2 | met |
| slew at SS | 320 ps | top: 32 pins over, worst 418.5 ps | E2 | open |
| port register skew | 55.6 ps | top: 67.4 ps | E2 | open |
| SLVT share | at most 35% | tile 0.0%, top 0.0% | tile run 4, E2 | met |
| static IR drop | tile 1%, top 2% | tile 0.29%; top VDD within, VSS 2.069% | tile run 4, E2 | open at the top |
| tile mutants | 85% of 30 | 90% (27 of 30) | tile run 4 | met |
| top mutants | 85% of 30 | passed (mutants check) | E2 sign-off | met |
| tile coverage | 90% of lines and branches | 94.2% and 93.6% | tile run 3 | met |
| top coverage | 90% of lines and branches | 95.6% and 93.7% | bench at 9119c8f | met |
| register file table | area and slack per read port | 1,503.7 um2, worst +332.5 ps | tile run 3 | `runs/rf_table.rst` |

## What is closed and what is open

The tile is signed off: `signoff run signoff/tile.toml` gave SIGNOFF PASS on tile run 4, rebuilt from an
empty build folder with the committed files, and its figures are in `runs/signoff.csv`.

Both levels now have a routed database and a GDS from committed scripts, and `signoff` has run in full on
both in both modes (`func` and `shift`). The top's run E2 passes, among others, placement, routing (no
marker), drc, lvs, antenna, timing in both modes at every corner, gate-level simulation, the structure and
equivalence checks, mutants and power. It is not signed off: 32 pins break the slew limit at SS, the
pass-through port registers spread 67.4 ps against 55.6 ps, the static drop on VSS is 2.069% against 2%,
the AXI divider's reset is released asynchronously (an RTL fault that the crossings check found, not yet
changed), and 471 registers could not be paired with the RTL after synthesis re-encoded the AXI state
machine. Of the project's own checks (`make own-checks`) on that run, the scan shift through every chain at both
levels, the four-state reset run on the final netlists, the SLVT share (0.0% at both levels), the top's
floorplan check and the register file table pass; flat timing across the top and its tiles misses setup by
10.1 ps at SS on the fill port's input paths and hold by 21.9 ps at FF inside tiles 2 and 3, and the routed
tile fills 64.1% of its free core area against the 64% that its floorplan check allows. `signoff/pending` lists every open
item with its figure, and `runs/cluster_run4.rst` records how E1 and E2 came about.

RTL freeze is declared: the full pass has run at both levels. From here on an RTL change needs a reason from
a report, a review or a failing test; the first such change, the divider's reset synchronizer, is called for
by the crossings check and is listed in `signoff/pending`.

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
