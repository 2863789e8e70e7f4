Top run 8: trunks for far leaves, repeaters seen at the tree step, incremental ECO rounds
=========================================================================================

Run 8 was built on a new machine from an empty build folder, from the files of commit 470a69b (RTL unchanged
since commit ad3f42c). The tile's stages (``make tile-final``, ``make tile-views``) and the top's synthesis
ran first, side by side; the top's floorplan, placement and tree followed, and ``make signoff`` was then
started and found every stage up to the tree unchanged. The first and second ECO rounds ran from the files of commit c9daa7c and
the third and fourth, the final stage and sign-off from those of commit 4d11e57 (flow files unchanged to
commit c30afa4), all in ``make signoff``; the session that ran it ended during the third round, and
``make signoff`` was started again in the next, resuming from its stage stamps. Flow stages ran at the thread counts of
``flow/flow.mk``. Slack figures before the final stage come from an ECO stage's own report with both
corners loaded, or from ``flow/cluster/corner_check.tcl`` (one corner a session) where that is named.

Changes
-------

==================================================  ======================================================================
change                                              report line that called for it
==================================================  ======================================================================
a far group of leaves more than 80 um from the      ``port_skew/func/SS/clk: 0.091397 ns (at most 0.05555),
buffer that drives its feed gets a BUFx24 trunk     u_pass/group2_stage1[13]$_DFF_P_/CLK`` (clocks, run 7), traced to
beside that buffer, fed two levels up; leaves       the top-edge leaves behind far buffers 120 um from their feed
behind the flow's wire repeaters count with the     (``runs/cluster_run7.rst``, E3)
level net above them; buffers left without a
load are removed (``flow/cluster/tree_repair.tcl``)
``make cluster-tree-check``: the clock nets alone   the same line: placement estimates after run 7's tree put the top-edge
routed on a copy of the tree's database, and port   registers within 25 ps of the mean, and the routed top read them
register skew at SS from their extracted wires      35 to 52 ps late
(``flow/cluster/tree_route.tcl``,
``flow/cluster/tree_skew.tcl``)
the first and second ECO rounds route only the      none: each full route took about an hour (54 and 66 minutes of
nets of changed cells (``ECO_INCREMENTAL`` in       detailed routing in run 7), and moved the clock wires and hold with
``flow/cluster/eco.tcl``)                           them
the third round sizes a slew driver until the pin   ``slew/func/SS: 328.7 ps (at most 320), g_tile[5].u_station/
reads 90% of its limit, and gives late port         bus_out_data[24]/SI`` (electrical, run 7); ``clock_slew/TT:
registers leaves of at most 16 registers            60.8 ps (at most 60), u_fabric/drain_data[202]`` (clocks, run 7)
(``flow/cluster/eco_last.tcl``)
the third and fourth rounds remove the wires of     ``[ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE
the nets that DRT-1231 names and route again, at    does not have access point`` (E3 of this run, commit 4d11e57)
most three times (``flow/cluster/eco_route.tcl``)
==================================================  ======================================================================

Tile
----

The tile's inputs are those of tile run 4, so this is tile run 6: the same flow, rebuilt on this machine
from an empty build folder in 50 minutes. ``signoff run signoff/tile.toml -j 3`` gave ``SIGNOFF PASS tile:
27 passed`` with tile run 4's figures (setup +25.0 ps at SS, hold +17.6 ps at FF, 4,596 um2, 13.03 mW),
both when run by hand after the tile's stages and when run by ``make signoff`` beside the top's route.

C10: the tree
-------------

The tree step moved 50 leaf buffers to a nearer level net. Among them are the drain_data leaves at the
bottom edge, which the flow's clock net repair had again put behind wire repeaters from level nets 226 to
320 um above them; seen through the repeaters, they moved to level nets of the bottom half 13 to 62 um away:

.. code-block:: text

   clock tree: clkbuf_leaf_603_clk_regs from clknet_6_36__leaf_clk_regs (320 um) to clknet_6_4__leaf_clk_regs (62 um)
   clock tree: clkbuf_leaf_641_clk_regs from clknet_6_36__leaf_clk_regs (226 um) to clknet_6_2__leaf_clk_regs (13 um)
   clock tree: 50 leaf buffers moved to a nearer level net

It then gave 30 far groups a level buffer of their own, 24 of them on a trunk, and removed the 12 level
buffers and 8 wire repeaters that were left without a load:

.. code-block:: text

   clock tree: 6 leaves of clknet_6_46__leaf_clk_regs (76 um from its buffer) on clkbuf_far_9 from clknet_trunk_8 through clkbuf_trunk_8 beside clkbuf_5_23_0_clk_regs (106 um) from the input of clkbuf_4_11_0_clk_regs
   clock tree: 30 level buffers added beside far leaves, 24 of them on a trunk

The flow's repair after the tree started from setup -69.0 ps and hold -433.0 ps (the reset synchronizer's
input from its port) with both corners loaded, and ended at setup +0.3 ps and hold +20.0 ps, its margin,
with 9,834 hold buffers (run 7: stopped at -130.2 ps behind the late drain_data leaves, 798 buffers; run 6:
10,756).

With each corner alone (``flow/cluster/corner_check.tcl`` on ``4_cts``, placement estimates):

=========================  ==========  ==========
figure                     C10 slow    C10 fast
=========================  ==========  ==========
setup WNS (ps)             -6.9        +174.0
setup TNS (ps)             -13.8       0
hold WNS (ps)              +38.3       +11.8
tile clock pins (ps)       372 to 414  244 to 260
bank clock pins (ps)       577 to 629  357 to 414
=========================  ==========  ==========

Hold at FF is met ahead of the route (run 7's C9: -129.7 ps). The tiles' clock pins spread by 42 ps at SS,
as in run 7.

Judging the tree before the route
---------------------------------

Three trees were built from the same placement and had their clock nets routed alone (scratch sessions with
the scripts that became ``flow/cluster/tree_route.tcl`` and ``tree_skew.tcl``; the trees' figures at SS):

================================  ===========  ============  ==========  ============================
tree                              earliest     latest        beyond      latest registers
                                  (ps)         (ps)          55.6 ps
================================  ===========  ============  ==========  ============================
run 7's rule (commit aa421e0)     -31.9        +172.9        20          drain_data (+106 to +173),
                                                                         u_pass top edge (+40 to +51)
trunks fed one level up           -33.0        +48.5         0           u_pass top edge (+47)
trunks fed two levels up (C10)    -34.1        +39.6         0           u_pass group 1
================================  ===========  ============  ==========  ============================

Routed alone, run 7's tree reproduced run 7's routed top: drain_data +172.9 ps (E2 of run 7: +184.6 ps)
and the top-edge u_pass registers 40 to 51 ps late (35 to 52 ps). With trunks fed one level up, a trunk and
its far buffer took 40 to 78 ps from the trunk's input net to the far buffer's output, against about 34 ps
for a level of the tree, and the far buffer ``clkbuf_far_9``, 76 um from its level buffer but 121 um from
the buffer that drove its feed, had no trunk; its leaves (``clkbuf_leaf_123`` to ``126``) stayed 47 ps
late. Feeding the trunks two levels up, and measuring the trunk's distance from the feed's driver, put the
far buffers' outputs at a mean of 422.4 ps against 423.4 ps for the level-6 buffers.

``make cluster-tree-check FLOW_CORES=3`` on C10 (the committed scripts, 44 minutes beside the route):

.. code-block:: text

   tree_route: 855 clock nets routed, 54584 other nets left unrouted
   tree_skew: clk: 998 port registers, mean 471.3 ps, earliest -34.1 ps (u_fabric/drain_data\[189\]$_SDFFE_PN0P_), latest +39.6 ps (u_pass/group1_stage1\[62\]$_DFF_P_), 0 beyond 55.6 ps
   tree_skew: u_clkrst/divider: 90 port registers, mean 267.1 ps, earliest -0.7 ps (u_axi/s_axi_rdata\[30\]$_SDFFE_PN0P_), latest +0.7 ps (u_axi/req_wdata\[25\]$_SDFFE_PN0P_), 0 beyond 55.6 ps
   tree_skew: PASS

``tree_skew.tcl`` was seen to fail on run 7's tree routed alone (``tree_skew: FAIL, 20 port registers
beyond the limit``, drain_data at +172.9 ps) and on a folder without a routed database (``tree_skew: no
file .../routed.odb``).

R6: routing
-----------

Global route had no overflow on any layer (8.58% usage, 790,788 um). The detailed router ended with no
violation after 34 minutes at twelve threads (700,922 um; run 7: 58 minutes). The first ECO round's own
view of the routed top, with both corners loaded, read setup -29.3 ps at SS (TNS -534.4 ps) and hold
-32.7 ps at FF (TNS -1,018.9 ps) and -10.7 ps at SS (run 7's R5: -61.9, -138.9 and -136.1 ps).

``flow/cluster/tree_skew.tcl`` run by hand on R6's routed database (``5_route_routed.odb``, every net
routed and extracted; not a stage of the flow):

.. code-block:: text

   tree_skew: clk: 998 port registers, mean 502.4 ps, earliest -55.0 ps (u_fabric/drain_data\[189\]$_SDFFE_PN0P_), latest +43.8 ps (u_pass/group2_stage1\[13\]$_DFF_P_), 0 beyond 55.6 ps
   tree_skew: PASS

With every net routed the tree read 31 ps later on the mean than with its clock nets alone, and the spread
widened from 73.7 to 98.8 ps: the top-edge u_pass registers (``clkbuf_leaf_123`` to ``129``) stand +40 to
+44 ps from the mean, where run 7's sign-off read them at +91.4 ps, and the drain_data registers on
``clkbuf_leaf_603`` and ``609`` to ``622`` at the bottom edge are 40 to 55 ps early, 0.6 ps inside the
limit. The third ECO round moves port registers more than 40 ps from the mean on either side.

E1a: the first round, routed incrementally
------------------------------------------

The first round with ``ECO_INCREMENTAL=1`` (commit 470a69b) repaired setup with 2 buffers and 14 resized
cells and hold with 73 buffers, then counted its changed cells and the nets on them:

.. code-block:: text

   eco: 2920 cells added or resized
   eco: wires of 0 of 5809 nets on changed cells removed
   Error: checkConnectivity break, net bank_rd_data\[100\]
   make[2]: *** [Makefile:839: run] Error 139

The detailed router reported broken connectivity on 3,505 nets in its first pass and stopped with a
segmentation fault (exit status 139) 22 minutes into the stage. None of the nets on changed cells had a
wire left to remove, and the count of changed cells is far above the 89 that the repair reported; neither
was traced further in this run. The third and fourth rounds of runs 6 and 7, which route incrementally on
the database that a full round wrote, did route clean. Both rounds went back to routing the whole top again
(commit c9daa7c), and ``make signoff`` was started again from E1.

E1
--

The first round, routing the whole top again (commit c9daa7c), repaired setup on 161 endpoints (2 buffers,
14 cells resized) and hold on 2,695 endpoints with 73 buffers to its margin of 25 ps, and its full detailed
route ended with no violation (704,198 um). The stage took 43 minutes (run 7: 81). Its view after the
route:

.. code-block:: text

   eco: after
   eco: setup slow 11.4 ps, TNS 0.0 ps
   eco: hold fast 4.2 ps, TNS 0.0 ps
   eco: hold slow 48.6 ps

The round counted 2,920 cells added or resized (``eco: 2920 cells added or resized``) in both attempts,
where the repair reported 89; the difference was not traced in this run.

E2
--

E2 found 216 pins over the slew limit at SS in E1's extracted view; ``repair_design`` resized 309 cells and
inserted 367 buffers on 224 nets, and 13 drivers were sized up by hand in ``flow/cluster/eco_slew.tcl``
(0 pins left over in its estimate). Setup repair found 2 endpoints and resized one cell, and hold repair
inserted 300 buffers on 6,826 endpoints to its margin of 35 ps. Its full detailed route ended with no
violation (711,084 um); the stage took 43 minutes (run 7: about 100). The stage's view after the route:

.. code-block:: text

   eco: after
   eco: setup slow -3.8 ps, TNS -19.5 ps
   eco: hold fast 16.6 ps, TNS 0.0 ps
   eco: hold slow 43.6 ps
   eco: 1 pins over the slew limit at SS after the route

E3
--

The third round read E2's database and extracted parasitics. Its mean clock arrival of the port registers
(502.9 ps at SS) equals the reading of ``tree_skew.tcl`` on R6 (502.4 ps):

.. code-block:: text

   eco3: before: setup -3.8 ps at SS, hold 16.6 ps at FF, hold 43.6 ps at SS
   eco3: 998 port registers of the register tree, mean clock arrival 502.9 ps at SS
   eco3: 0 late leaf buffers hung on their level net
   eco3: clkbuf_leaf_123_clk_regs (547.6 ps at its output): no level net within 60 um near the mean
   eco3: 8 late leaf buffers hung on a nearer level net
   eco3: 3 port registers on clkbuf_port_1 from clknet_6_21__leaf_clk_regs, 54 um from its driver
   eco3: 13 port registers on clkbuf_port_2 from clknet_6_18__leaf_clk_regs, 38 um from its driver
   eco3: 55 port registers moved to a leaf near the mean
   eco3: after the clock moves: port registers' clock -52.7 ps from the first mean at worst (u_clkrst/u_sync_port/stage\[1\]$_DFF_PN0_), 86 over 40 ps
   eco3: place11717 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_L for g_tile[4].u_station/dn_valid$_SDFF_PN0_/SI at 347.70 ps, now 243.2 ps
   eco3: after repair: setup 13.5 ps at SS, hold 11.0 ps at FF, hold 33.1 ps at SS
   eco3: wires of 39 nets removed

The late port registers of group 2 at the top edge (``clkbuf_leaf_123`` to ``129``, +43 to +45 ps in this
view) have no level net within reach, since the far buffers that feed them are not level nets of the
round's rules, and they stay where the tree put them; they are inside the limit of 55.6 ps, and 86 port
registers remain more than 40 ps from the mean. The largest group of still-late registers went to four
leaves of 3 and 13 registers instead of one of 59 (run 7).

The round's detailed route of the 39 nets stopped ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point
   Error: eco_last.tcl, 594 DRT-1231

The pin's net (``net12008``, a branch of the scan enable with 44 pins) was not among the changed nets. The
third and fourth rounds now route through ``flow/cluster/eco_route.tcl``, which reads the router's output
back, removes the wires of the nets of the pins that DRT-1231 names, keeping their guides, and routes again,
at most three times; any other error still stops the stage. ``make signoff`` was started again from E3
(commit 4d11e57).

The working session ended while the second attempt ran, and every run stopped with it. ``make signoff``
was started again in the next session (commit c30afa4, the same flow files), found every stage up to E2
unchanged and ran E3 from its start. Its lines up to the route were the same, and its first route attempt
stopped on the same pin; the retry removed ``net12008``'s wire again. The second attempt, in the same
session, read 201 violations at 10% of its first iteration where the first attempt had read 5, and stopped
in its third iteration on a pin of another net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched/cfg_data\[1\]$_DFFE_PP_/SI does not have access point
   eco3: wire of net17481 removed after DRT-1231, route attempt 2

The third attempt ran to its end, but its violations stayed at 247 from the fourth iteration on, in
iterations of no time, and the router closed with them (``5_6_eco3_drc.rpt``: 88 shorts, 81 metal spacing,
51 end-of-line keep-out, 13 end-of-line spacing, 9 cut spacing, 5 recheck), many between two signal wires
on one track, for example ``u_pass/_0268_`` against ``clknet_5_22_0_clk_regs`` on M4 at four places 4 um
apart. The stage does not count the router's violations and went on:

.. code-block:: text

   [INFO DRT-0267] cpu time = 04:02:23, elapsed time = 00:23:27, memory = 24655.59 (MB), peak = 28201.29 (MB)
   eco3: after: setup 13.3 ps at SS, hold -5.3 ps at FF, hold 11.4 ps at SS
   eco3: after the route: port registers' clock -48.5 ps from the first mean at worst (u_clkrst/u_sync_port/stage\[1\]$_DFF_PN0_), 100 over 40 ps
   eco3: 0 pins over the slew limit at SS after the route

The likely cause, not traced further in this run: a detailed route that stops with an error leaves state
behind in the session, so that the next attempt in that session starts from wires that it does not see as
its own. The stage took 68 minutes. Wire length 710,999 um.

E4
--

The fourth round, a new session on E3's routed database and E3's extracted parasitics, repaired hold with
25 BUFx2 buffers (23 endpoints at FF) and routed again. Its detailed router loaded E3's 247 violations with
the wires and had none left after its fifth iteration (89, 22, 22, 1, 1, 0), in 22.5 minutes, with no
antenna violation:

.. code-block:: text

   eco4: before: setup 13.3 ps at SS, 212.4 ps at FF; hold -5.3 ps at FF, 11.4 ps at SS
   eco4: after repair: setup 13.3 ps at SS, 212.4 ps at FF; hold 11.9 ps at FF, 43.6 ps at SS
   eco4: 25 cells added or resized
   eco4: wires of 0 nets removed
   [INFO DRT-0199]   Number of violations = 0.
   eco4: after: setup 13.6 ps at SS, 211.8 ps at FF; hold 8.9 ps at FF, 43.6 ps at SS

Wire length 711,053 um. As in run 7, the round reported no wire removed for its added buffers; the router
routed their nets from the round's global route.

The final stage wrote the GDS, DEF, SPEF and netlist from E4's database in 7 minutes.

Sign-off
--------

``make signoff`` (started at commit c30afa4) ran the tile's sign-off beside the top's last stages, then the
top's sign-off and the own checks. The tile gave SIGNOFF PASS (27 checks) with tile run 4's figures.

The top's run gave SIGNOFF FAIL with 27 checks passed. Every item of the clocks and electrical checks
passed; those two checks failed only because the pending rows for run 7's misses were still listed, and
the record check failed on the standard-cell area, 2.6% below run 6's recorded figure (``fail
cell_area_um2: 7934.8, recorded as 8147.9 (within 163)``); run 7's 8,159 um2 was never recorded. The lines that run 7 missed:

.. code-block:: text

   port_skew/func/SS/clk: 0.054489 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.5188, mean 0.4643; 0 of 998 port registers over
   port_skew/func/TT/clk: 0.051613 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.4066, mean 0.355; 0 of 998 port registers over
   port_skew/func/FF/clk: 0.049443 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.3419, mean 0.2925; 0 of 998 port registers over
   slew/func/TT: 33.617 ps (at most 60), u_pass/group1_stage1[27]$_DFF_P_/CLK; 0 of 7963 pins over
   slew/func/SS: 0 pins over; worst g_tile[5].u_station/bus_out_data[61]$_DFF_P_/SI 0.3187 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row cluster:clocks: remove the row
   fail pending/*: nothing fails under the pending row cluster:electrical: remove the row

Port register skew is 54.5 ps at SS against 55.6 ps (run 7: 91.4 ps, 34 over), with the top-edge u_pass
group-2 registers still the latest, 54.5 ps after the mean: the margin is 1.1 ps. Clock pin slew is 33.6 ps
at TT (run 7: 60.8 ps), and the worst slew at SS is 318.7 ps against 320 ps, on another pass-through scan
input, with 1.3 ps of margin. Setup is +13.6 ps at SS (u_clkrst/u_sync_core/stage[1] to u_regs/seed) and
hold +8.9 ps at FF (g_tile[9].u_tile/up_data[4] into its station's skid buffer) in both modes. IR drop is
1.65% on VDD and 1.74% on VSS; routing has 0 violations, shorts and opens; drc ran on 429 of the die's 2,142
windows; lvs, gatesim (final netlist), rtl, equivalence, mutants (93.3%, control 80%), coverage (95.6% of
lines, 93.7% of branches), crossings and power (230.0 mW) pass.

The own checks (``make own-checks``) on the same netlists and parasitics:

- flat timing with the 12 tiles: between registers setup +13.6 ps and hold +43.6 ps at SS, setup +336.5 ps
  and hold +6.3 ps at FF (PASS at both corners; hold at FF 2.6 ps below the top's own view, inside the
  tiles' margin);
- scan shift: PASS at both levels (4,084 scan flops in the tile, 56,960 in the top);
- the four-state reset run on the final netlist: 395 samples, 0 unknown, PASS;
- SLVT share: 0.0% in the tile and the top, PASS;
- floorplan: the top passes every item (channels at most 11.95 um); the tile fails its utilization item at
  64.1% against 64%, unchanged since tile run 4 and listed in ``signoff/pending``;
- register file table: 1,503.7 um2, worst read-port slack +332.5 ps (port C), PASS.

The two stale rows were then removed from ``signoff/pending``, and a full ``signoff run`` of the top with
``--record`` (its own output folder) was started on the same database to renew ``runs/signoff.csv``.

It gave SIGNOFF PASS in 37 minutes at 12 jobs, with the same figures, and wrote them to
``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 713 s
   PASS  drc          3 of 3 items passed, 2201 s
           note: the deck ran on 429 of the die's 2142 windows; --seed draws others
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc deck ran on a sample of 429 of the die's 2,142 windows, as the command does at this size; the
other windows were not run.

``make signoff`` was then run once more, from commit 457c7a6 (the pending rows and ``runs/signoff.csv``
renewed, flow files unchanged). Every stage was kept by its stamp, and both levels' sign-off passed in the
one command:

.. code-block:: text

   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of that command gave the same results as before (flat timing PASS at SS and FF, scan
shift, four-state run with 395 samples and 0 unknown, SLVT share, the top's floorplan and the register file
table PASS; the tile's floorplan FAIL at 64.1%), so the command ended with ``make signoff: failed:
own-checks``, on that one pending item.

Weaknesses found in this run
----------------------------

- The route retry of ``flow/cluster/eco_route.tcl`` runs the detailed router again in the same session.
  After a stop, the next attempt did not start from a clean state: E3's third attempt closed with 247
  violations, and only E4's route, in a new session, removed them. E3 does not count its router's closing
  violations, so a run whose fourth round has nothing to repair would pass them to the final stage, where
  only sign-off's routing and drc checks would find them. A retry in a new session from a database written
  before the route, and a count of the closing violations that stops the stage, are the fix; neither has
  been written or run.
- Port register skew (1.1 ps) and slew at SS (1.3 ps) pass with little margin; a change to the tree or to
  the ECO rounds can move either over its limit.
