Top run 7: level buffers beside far leaves, a fourth ECO round, one make signoff
================================================================================

Run 7 is the first run of ``make signoff`` as one command in a build folder that started empty, on the
files of commit 7f30a1d (RTL unchanged since commit ad3f42c). The build folder was empty at the start of
this machine's session; the tile's two stages (``make tile-final`` and ``make tile-views``) were started
first with the same files, and ``make signoff`` then found their stamps unchanged, built the top from
synthesis, signed off the tile beside the top's build and signed off the top. Flow stages ran at the thread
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

State at this record
--------------------

``make signoff`` was still running, at the start of E3, so E3, E4, the final stage, the top's sign-off
and the own checks of run 7 have not run, and nothing in this record shows whether the two fixes close port
register skew and hold. The top's figures in the README and ``signoff.csv`` stay those of run 6. Times on
this machine, at the pinned thread counts: the tile's stages 83 minutes (stage stamps at 10:38 and 12:01); the tile's sign-off
26 minutes beside the top's build; top synthesis through the tree 21 minutes; the route stage 68 minutes
(its detailed route 58); E1 81 minutes (its detailed route 54); E2 about 100. The first two ECO rounds each route the whole
top again, and are the largest part of the command's time; making them incremental, as E3 and E4 are, is
the way to bring ``make signoff`` within one working session here.
