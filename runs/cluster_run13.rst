Run 13: release 1.2 from an empty build folder
==============================================

Tile run 9 and top run 13 are the build of release 1.2 from an empty build folder (``build-r13``) on a new
machine. The tile ran by ``make tile-final`` and ``make tile-views`` at commit 4d25df9, whose tile inputs
are those of every later commit of this record. The top ran by ``make signoff JOBS=12`` at commit 705aaeb,
which stopped in the tree step (see below), and by ``make cluster-final`` at commit 14ea6a9 from the tree
step on, with the earlier stages kept by their stamps. The release sign-off of the top has not been run:
the top was still in its ECO rounds when this record was written.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - line that called for it
   * - INJ_CTRL arming (``rtl/gup_regs.sv``, commit a87be78): an injection's done clears the arming only
       when no INJ_CTRL write was taken in its cycle or the one before, and every bank is disarmed for the
       cycle after such a write
     - the cluster bench's re-arm cases (``+test=inj_rearm``, commit 4cba861) failed in 5 of 33 cases, for
       example ``bank 8 twice, offset 2: ARM 1 after the row and still 1 after the next write to bank 8,
       which is not flipped``
   * - The band level serves the channel above every tile row, not only the top one (commit 1791c89)
     - top run 12's sign-off: ``fail port_skew/func/SS/clk: 0.058318 ns (at most 0.05555),
       u_pass/group1_stage1[58]$_DFF_P_/CLK``; its tree check had read ``group0_stage1[8]`` latest
   * - The third ECO round moves port registers beyond 30 ps of the mean, not 40 (commit 1791c89)
     - run 12's third round left none beyond 40 ps in its own view, and sign-off read 58.3 ps
   * - Band level on the register tree's leaves only, and a group with no level buffer two levels above
       left in place (commit 14ea6a9)
     - run 13's first tree step: ``Error: cts.tcl, 90 clock tree: no level buffer two levels above
       clknet_1_0_0_clk for the band``, a leaf of the macro tree hung on its first level
   * - ``scan_en`` tree joined to VDD and VSS before it is marked dont_touch (commit 685bb06), first built
       here
     - top run 12's sign-off: 976 supply pins of the tree's 488 cells on no net

Tile run 9
----------

The tile's inputs are those of tile run 8, and the tile came out with the same figures. Its sign-off with
the release bars ran in a folder of its own (``signoff run signoff/tile.toml --release -j 3 --out
build/signoff/tile-r13``, 33.4 minutes beside the top's flow) and compared the record:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 1881 s
   PASS  mutants      2 of 2 items passed, 1995 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================================  ================  ================
figure                                 tile run 8        tile run 9
=====================================  ================  ================
setup at SS, ``func``                  +32.9 ps          +32.9 ps
hold at FF                             +15.9 ps          +15.9 ps
standard-cell area                     4,594.8 um2       4,594.8 um2
placed cells                           33,453            33,453
power at TT                            13.0 mW           13.0 mW
static IR drop                         0.26%             0.26%
port register skew at SS               n/a               10.0 ps
=====================================  ================  ================

The sign-off started by ``make signoff`` with ``SIGNOFF_ARGS="--release --record"`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the
top's recorded figures (``runs/signoff.csv``) must be renewed in a run of their own before its release
sign-off.

Top run 13
----------

The tree step gave the band level four buffers: one in the channel above row 0 and three in the band above
row 2.

.. code-block:: text

   clock tree: 6 band leaves on clkbuf_band_1 at (283 286) um through clkbuf_band_trunk_1 beside clkbuf_4_13_0_clk_regs
   clock tree: 6 band leaves on clkbuf_band_2 at (138 483) um through clkbuf_band_trunk_2 beside clkbuf_4_11_0_clk_regs
   clock tree: 1 band leaves on clkbuf_band_3 at (199 489) um through clkbuf_band_trunk_3 beside clkbuf_4_11_0_clk_regs
   clock tree: 7 band leaves on clkbuf_band_4 at (273 483) um through clkbuf_band_trunk_4 beside clkbuf_4_14_0_clk_regs
   clock tree: 4 level buffers in the bands above the tile rows

The channel above row 1 got none. Read on the tree's database, the seven leaves of ``group1_stage1`` stand
at y = 383 to 386 um in that channel (378.2 to 390.1 um) and hang on ``clkbuf_6_45__f_clk_regs`` and
``clkbuf_6_47__f_clk_regs``, 10 to 20 um away in the same channel. Run 12's late registers there are
therefore not explained by a clock that runs round a tile, and the third round's narrower window is this
run's only change aimed at them. The tree step inserted 9,402 hold buffers (run 12: 11,260).

The tree check (``make cluster-tree-check``, two threads) was stopped in its detailed route: beside the
top's own detailed route (24 GB) it held 14 GB of the machine's 47 GB, with 4 GB left free. The tree was
therefore not judged before routing.

Global routing ended with no overflow at 801,113 um. The detailed route closed with 0 violations at
710,597 um after seven iterations (16,683, 2,742, 2,102 and 95 violations in the first four), and took 98
minutes, against 42.9 in run 12. The machine ran the tile's sign-off, the cluster bench, CI, two bench
builds and the tree check beside it, with a load average of 12 to 15 on 15 cores.

The first ECO round read the routed top at setup -36.9 ps at SS and hold -42.1 ps at FF (run 12 at the
same point: -42.5 and -39.0 ps), repaired 2,884 cells and removed the wires of 52,447 nets for its full
route:

.. code-block:: text

   eco: before
   eco: setup slow -36.9 ps, TNS -120.4 ps
   eco: hold fast -42.1 ps, TNS -1383.2 ps
   eco: hold slow -31.7 ps
   eco: 2884 cells added or resized
   eco: wires of 52447 nets removed

Its detailed route was slow. The first iteration left 17,258 violations after 34.6 minutes, most of them
on M2 (5,889 end-of-line keep-out, 3,070 recheck and 1,533 short markers), and the second iteration had
reached 30% with 12,913 when this record was written, 71 minutes into the round. Run 10's first round had
left 6,836 after its first iteration, in 11.6 minutes. The cause of the slower route in this run (the
top's own detailed route also took 98 minutes, against 42.9 in run 12) has not been traced. The machine
ran other work beside the top's detailed route but little beside this round.

Stage times
-----------

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
tile synthesis to final stage                   23:25        100         ``make tile-final`` at 4d25df9
tile views                                      01:05        5
tile sign-off, release bars                     01:21        33.4        own ``--out``, 3 jobs
top synthesis and floorplan                     01:10        6           ``make signoff JOBS=12`` at 705aaeb
top placement                                   01:16        14
top tree, first start                           01:30        2           stopped on the band error
top tree                                        01:32        5           ``make cluster-final`` at 14ea6a9
top global route                                01:37        8.7         0 overflow
top detailed route                              01:46        98          0 violations
E1                                              03:25        > 75        detailed route still running at 04:40
==============================================  ===========  ==========  =======================================

Not run
-------

The top's sign-off, gate-level simulation of its final netlist, the own checks of ``make signoff``, ``make
handoff``, ``make handoff-read`` (with the budget reading now part of it), ``make pass-abutted`` and the
tree check. Top run 13 therefore does not decide the port register skew, the supplies of the ``scan_en``
tree or the IR drop, which stay open.
