Top run 7: level buffers beside far leaves, a fourth ECO round, one make signoff
================================================================================

Run 7 is the first run of ``make signoff`` as one command in a build folder that started empty, on the
files of commit 7f30a1d (RTL unchanged since commit ad3f42c). The build folder was empty at the start of
this machine's session; the tile's two stages (``make tile-final`` and ``make tile-views``) were started
first with the same files, and ``make signoff`` then found their stamps unchanged, built the top from
synthesis, signed off the tile beside the top's build and signed off the top. The command ran over two
working sessions: it stopped with the first one during E3, was started again in the second from its stage
stamps (E3's first attempt, whose closing report stopped after its route), and again after E3 was changed
(commit 624880c). Flow stages ran at the thread
counts of ``flow/flow.mk``. Slack figures before the final stage come from
``flow/cluster/corner_check.tcl`` (one corner loaded a session) or, where named, from an ECO stage's own
report with both corners loaded.

Changes
-------

==================================================  ======================================================================
change                                              report line that called for it
==================================================  ======================================================================
far leaves of a level net get a level buffer of     ``port_skew/func/SS/clk: 0.077278 ns (at most 0.05555),
their own at their centre, fed from the net above   u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.5396, mean 0.4623``
the level buffer; a level buffer whose leaves are   (clocks, run 6)
all far moves to them
(``flow/cluster/tree_repair.tcl``)
a fourth ECO round (``flow/cluster/eco_hold.tcl``,  ``hold/func/FF: -0.010961 ns (at least 0), u_sched/run_number[3]
``make cluster-eco4``) repairs setup and hold on    $_SDFFE_PN0P_/QN to u_fabric/fill_tag_match$_DFFE_PP_/SI``
the third round's routed database with the third    (slack, run 6)
round's extracted parasitics and routes only the
changed nets
the tile's sign-off runs beside the top's build     none: it saves the tile's sign-off time (26 minutes) on the
in ``make signoff``                                 critical path
==================================================  ======================================================================

Tile
----

The tile's inputs are those of tile run 4, so this is tile run 5: the same flow, rebuilt on this machine
from an empty build folder. ``signoff run signoff/tile.toml -j 3`` (run by ``make signoff`` beside the top's
build, 1,539 s) gave ``SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, goals, faults``.

C9: the tree
------------

The tree repair moved 41 leaf buffers to a nearer level net, as in run 6, and then found 25 level nets with
leaves more than 60 um from their driver. It gave 17 of them a new level buffer beside those leaves and moved
the driver of 8 whose leaves were all far:

.. code-block:: text

   clock tree: clkbuf_6_55__f_clk_regs moved 130 um to its 10 leaves
   clock tree: 6 leaves of clknet_6_46__leaf_clk_regs (76 um from its buffer) on clkbuf_far_4 from clknet_5_23_0_clk_regs
   clock tree: 8 leaves of clknet_6_41__leaf_clk_regs (130 um from its buffer) on clkbuf_far_15 from clknet_5_20_0_clk_regs
   clock tree: 17 level buffers added beside far leaves

Two of the changes fall on the tiles' tree (``clknet_1_1_0_clk``, ``clkbuf_1_0_0_clk``). The flow's clock
net repair, which runs before the script, had already put the far drain_data leaves at the bottom edge
behind two repeaters (``clkbuf_leaf_603_clk_regs`` behind ``wire12181`` and ``wire12182`` from
``clknet_6_36__leaf_clk_regs``, 200 um up), so the script did not see them, as in run 6; the third ECO round
moves those registers.

Port registers read at SS from placement estimates after the tree (a scratch OpenSTA session, not one of the
project's checks): 998 port registers, mean clock arrival 573.6 ps, 20 more than 55.6 ps from it, all of
them drain_data registers at the bottom edge (+152.9 to +185.7 ps, on ``clkbuf_leaf_603``, ``641`` and
``648`` to ``650``); the u_pass registers at the top edge no longer stand out (the earliest port register,
``u_pass/group1_stage2[23]``, is at -24.4 ps).

The flow's repair after the tree inserted 798 hold buffers (10,756 in run 6's C8) and stopped at -130.2 ps
on ``u_fabric/drain_data[188]`` SI, behind those late leaves (``RSZ-0064``), with both corners loaded.
With each corner alone:

=========================  ==========  ==========
figure                     C9 slow     C9 fast
=========================  ==========  ==========
setup WNS (ps)             -5.4        +170.3
hold WNS (ps)              -122.4      -129.7
tile clock pins (ps)       372 to 414  244 to 260
bank clock pins (ps)       596 to 685  366 to 449
=========================  ==========  ==========

The banks' clock buffers hang 66 to 166 um from their level drivers (66 to 171 um in run 6), and the tiles'
clock pins spread by 42 ps at SS (25 ps in run 6), after two of the changes fell on the tiles' tree.

R5: routing
-----------

Global route had no overflow on any layer (8.63% usage, 796,451 um). The detailed router ended with no
violation after 58 minutes at twelve threads (33 in run 6 on the earlier machine). The first ECO round's own
view of the routed top, with both corners loaded, read setup -61.9 ps at SS (TNS -6,269.0 ps) and hold
-138.9 ps at FF (TNS -5,081.2 ps) and -136.1 ps at SS.

E1
--

E1 repaired setup to +16.4 ps on 514 endpoints and inserted 259 hold buffers on 3,252 endpoints to its
margin of 25 ps, then routed the whole top again with no violation (713,363 um, 54 minutes). Its view after
the route:

.. code-block:: text

   eco: after
   eco: setup slow 9.2 ps, TNS 0.0 ps
   eco: hold fast -0.1 ps, TNS -0.1 ps
   eco: hold slow 31.4 ps

E1 repaired the drain_data scan inputs that the tree step's repair had left, by delay on their data paths.

E2
--

E2 found 208 pins over the slew limit at SS in E1's extracted view; ``repair_design`` resized 309 cells and
inserted 353 buffers on 214 nets, and six drivers were sized up by hand in ``flow/cluster/eco_slew.tcl``
(0 pins left over in its estimate). Setup repair reached +15.3 ps on 12 endpoints, and hold repair
inserted 272 buffers on 6,958 endpoints to its margin of 35 ps. Its full detailed route ended with no violation
(720,838 um), and the stage's view after it:

.. code-block:: text

   eco: after
   eco: setup slow 17.6 ps, TNS 0.0 ps
   eco: hold fast 17.7 ps, TNS 0.0 ps
   eco: hold slow 44.1 ps
   eco: 1 pins over the slew limit at SS after the route

E3, first attempt (flow of commit 7f30a1d)
------------------------------------------

The third round, as written for run 6, found run 7's late port registers in other places than run 6's:

.. code-block:: text

   eco3: 998 port registers of the register tree, mean clock arrival 507.1 ps at SS
   eco3: 3 late leaf buffers hung on their level net
   eco3: port register u_fabric/drain_data\[188\]$_SDFFE_PN0P_ at 690.7 ps: no level net within 70 um
   eco3: port register u_pass/group2_stage1\[61\]$_DFF_P_ at 560.4 ps: no level net within 70 um
   eco3: after the clock moves: port registers' clock +183.6 ps from the first mean at worst (u_fabric/drain_data\[188\]$_SDFFE_PN0P_), 109 over 40 ps
   eco3: after: setup 13.0 ps at SS, hold -21.1 ps at FF, hold -7.0 ps at SS
   eco3: after the route: port registers' clock +184.6 ps from the first mean at worst (u_fabric/drain_data\[188\]$_SDFFE_PN0P_), 143 over 40 ps

A scratch OpenSTA reading on E2's database and parasitics (not a project check) traced the two late groups:

- The drain_data leaves at the bottom edge (``clkbuf_leaf_602``, ``603``, ``641``, ``648`` to ``650``, at
  y = 4 to 75 um) hang behind two BUFx24 repeaters on level nets whose buffers stand at y = 282 um, 160 to
  175 um away; a leaf's output read 627 to 690 ps. Level nets of the bottom half (``clknet_6_17``,
  ``6_2``, ``6_8``) have their buffers 8 to 35 um from those leaves, with outputs at 418 to 432 ps.
  The round's rule for repeaters stopped at 130 um, and its rule for new leaf buffers only took level nets
  whose own leaves were within 20 ps of the mean, which the bottom half's (456 to 480 ps) are not.
- The u_pass stage-1 and stage-2 leaves at the top edge (``clkbuf_leaf_123`` to ``140``, 541 to 559 ps)
  hang behind the tree step's far buffers ``clkbuf_far_4`` and ``clkbuf_far_11``, or behind
  ``clkbuf_6_59``, a level buffer that the tree step moved 126 um from its driver. The wire into the far
  buffer (28 ps over 120 um) and out of it kept them 35 to 52 ps late, which no rule of the round covered.

The round's closing report then stopped on the line after the route's last report (``invalid command name
"RL"``): the script had been edited on disk while the round was running. The stage wrote no stamp, and
the edited script is the one the next attempt ran. The stage's log was overwritten by that attempt; the
figures above are as read from it before.

Changes for the second attempt (commit 624880c, ``flow/cluster/eco_last.tcl``):

- the repeater rule also takes far buffers and a level buffer more than 100 um from its own driver as
  repeaters, up to 150 um from the level net's driver (the top-edge leaves: 119 to 138 um);
- a late leaf of port registers that is left gets the nearest level net of the register tree within 60 um
  whose predicted arrival at the leaf's output lies between 45 ps before and 15 ps after the mean (the
  level buffer's output, 3 ps and 0.3 ps a micron of wire, the leaf's own delay up to 42 ps);
- buffers of the old chain left without a load are removed.

A scratch reading of the changed moves on E2's database, with every net estimated from placement (not a
project check, and the moved nets have no routed wire yet), put the port registers within +39.1 and -21.8 ps of
their new mean, against +185.7 and -24.4 ps for E2 read the same way; it read setup -59.0 ps at SS and hold
-54.1 ps at FF ahead of the round's repair, against -1.7 and +11.1 ps for E2.

E3, second attempt (commit 624880c)
-----------------------------------

.. code-block:: text

   eco3: 998 port registers of the register tree, mean clock arrival 507.1 ps at SS
   eco3: clkbuf_6_59__f_clk_regs removed
   eco3: 14 late leaf buffers hung on their level net
   eco3: wire12179 removed
   eco3: wire12181 removed
   eco3: 6 late leaf buffers hung on a nearer level net
   eco3: 68 port registers moved to a leaf near the mean
   eco3: after repair: setup 16.8 ps at SS, hold 10.1 ps at FF, hold 28.4 ps at SS
   eco3: 46 cells added or resized
   eco3: wires of 89 nets removed
   eco3: after: setup 9.6 ps at SS, hold -16.8 ps at FF, hold -1.9 ps at SS
   eco3: after the route: port registers' clock +84.5 ps from the first mean at worst (u_pass/group2_stage1\[13\]$_DFF_P_), 54 over 40 ps
   eco3: 1 pins over the slew limit at SS after the route

The detailed route of the 89 nets ended with no violation after 44 minutes. A scratch OpenSTA reading of
the routed round with its extracted parasitics at SS (not a project check) gave:

- The drain_data registers are on time: 458.0 to 520.8 ps, against 627 to 691 ps before the round.
- The u_pass stage-1 and stage-2 registers of group 2 (170, at the top edge) read 534.1 to 591.6 ps
  (median 538.4). The leaves moved to the level-5 nets ``clknet_5_23`` and ``clknet_5_29`` read 475 to
  488 ps at their inputs: the BUFx8 level buffers now drive 7 and 9 loads over 120 to 138 um, 60 to 70 ps
  of wire, so the move gained 10 to 15 ps where the prediction had 40 to 50.
- ``clkbuf_leaf_127`` to ``129``, which the repeater rule (in the round since run 6) moved from the
  BUFx24 repeater ``wire12185`` onto ``clknet_6_47`` 126 um away, read 590 ps at their outputs, 5 ps later
  than before; their registers are the latest port registers (+84.5 ps).

The top edge is 95 to 140 um above the level buffers of its quarter of the tree, and every rule of the
round that hangs a leaf there on an existing net pays 55 to 70 ps of wire from a BUFx8 or BUFx12. What is
needed there is a driver that reaches the edge early: a tree whose level buffers for the top-edge leaves
stand at the edge and are fed on a strong trunk, built at the tree step and judged after a route. That was
not tried in this run.

E4
--

The fourth round read E3's routed database with E3's extracted parasitics:

.. code-block:: text

   eco4: before: setup 9.6 ps at SS, 206.9 ps at FF; hold -16.8 ps at FF, -1.9 ps at SS
   eco4: after repair: setup 9.6 ps at SS, 206.9 ps at FF; hold 10.1 ps at FF, 35.4 ps at SS
   eco4: 83 cells added or resized
   eco4: wires of 0 nets removed
   eco4: after: setup 9.6 ps at SS, 206.3 ps at FF; hold 7.7 ps at FF, 35.2 ps at SS

Hold repair inserted 83 BUFx2 cells. The detailed route ended with no violation after 46 minutes (720,397
um). The round found no wire to remove on the nets of its new cells (``wires of 0 nets removed``), where
E3 removed 89: the router connected the new cells among the existing wires, and whether any old wire was
left dangling is for sign-off's routing, drc and lvs checks to show. The cause was not looked into in this
run; it is listed as a weakness.

Final stage and sign-off
------------------------

``make signoff`` had stopped at the end of the last session in E3's first attempt, and was started again in
this one on commit 624880c; its stamps kept every stage up to E2 and the tile's, re-ran the tile's sign-off
beside the top (``SIGNOFF PASS tile: 27 passed``, the same figures) and built E3, E4 and the final stage.
``signoff run signoff/cluster.toml -j 10`` on the final database (started at 20:32):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 707 s
           fail slew/func/SS: 1 pins over; worst g_tile[5].u_station/bus_out_data[24]$_DFF_P_/SI 0.3287 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst g_tile[5].u_station/bus_out_data[24]$_DFF_P_/SI 0.3287 ns (at most 0.32)
   FAIL  slack        48 of 49 items passed, 717 s
           fail pending/*: nothing fails under the pending row cluster:slack: remove the row
   OPEN  clocks       11 of 16 items passed, 1636 s
           fail port_skew/func/SS/clk: 0.091359 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.5611, mean 0.4697; 34 of 998 port registers over
           fail slew/func/TT: 60.834 ps (at most 60), u_fabric/drain_data[202]$_SDFFE_PN0P_/CLK; 3 of 7963 pins over
           fail port_skew/func/TT/clk: 0.077583 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.4366, mean 0.359; 34 of 998 port registers over
           fail port_skew/func/FF/clk: 0.071257 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.3671, mean 0.2958; 34 of 998 port registers over

Every other check that ran passed: lock, size, structure, design, crossings, equiv, grid, parasitics,
corners, placement, bench, coverage, macros, gatesim, rtl, lvs, exceptions, constrained, sdc, power, ir,
routing, mutants and drc (5,673 s; on 429 of the die's 2,142 windows, with 255,734 markers in 21 rules
that stock blocks break too, which the check does not judge), and levels, goals and record (within 2% of
``runs/signoff.csv``, which still holds run 6's figures). The run took 94 minutes, drc the longest.
``SIGNOFF FAIL cluster (not signed off): 27 passed; failed: slack, electrical; open: clocks``, with the
figures ``synth_cells=42749 cell_area_um2=8159.4 wire_length_um=7.204e+05 power_mw=229.81
setup_slack_ns=0.009646 hold_slack_ns=0.007653 timed_endpoints=35740``.

Worst slack of sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +9.6        +35.2
func   TT      +151.8      +19.1
func   FF      +205.9      +7.7
shift  SS      +377.5      +35.2
shift  TT      +574.1      +19.1
shift  FF      +682.5      +7.7
=====  ======  ==========  =========

What the run settles and what it leaves:

- Hold is met at every corner (+7.7 ps at FF, from -11.0 ps in run 6): the fourth round, on the third
  round's extracted parasitics, closed the miss that run 6's third round left. The slack check fails only
  because the pending row for it is still listed, which sign-off asks to remove.
- Port register skew is still open, and worse at its worst than run 6 (91.4 ps at SS, from 77.3 ps), though
  on fewer registers (34 of 998, from 85). The drain_data registers are on time; the late ones are the
  u_pass group-2 registers at the top edge, as traced in E3's second attempt.
- Two new misses: clock pin slew at TT (60.8 ps on 3 pins, drain_data registers on ``clkbuf_port_1``, the one BUFx12
  leaf that E3's rule for still-late port registers gave 59 registers; run 6's had 14) and slew at SS on one scan input (328.7 ps), which E3's sizing did not clear.

Own checks (``make own-checks``, started by ``make signoff`` after the top's sign-off): at the time of
this record flat timing and the scan shift had reported, and the four-state reset run, the SLVT share,
the floorplan checks and the register file table were still running:

.. code-block:: text

   flat_sta: slow tiles 12, between registers: setup WNS 9.6 ps hold WNS 35.2 ps
   flat_sta: PASS
   flat_sta: fast tiles 12, ports included: setup WNS 196.5 ps hold WNS 7.7 ps (not judged)
   flat_sta: fast tiles 12, between registers: setup WNS 332.3 ps hold WNS 7.7 ps
   flat_sta: PASS
   scan_shift tile: PASS, 4084 scan flops on every chain
   scan_shift cluster: PASS, 56960 scan flops on every chain
