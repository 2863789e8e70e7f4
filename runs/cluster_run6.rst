Top run 6: the drain register's reset, the divider's clock buffer and wider ECO hold margins
============================================================================================

Run 6 rebuilds the top from synthesis on the RTL of commit ad3f42c, which carries the core's power-up
release (commit 63f7e0e) and the reset of the drain output register. The tile is tile run 4, unchanged, and
its views are the same. Flow stages ran at the thread counts that ``flow/flow.mk`` now fixes: eight up to
the tree and twelve from global routing on (``make cluster-final``). Slack figures before the final stage
come from ``flow/cluster/corner_check.tcl`` (one corner loaded a session), or, where named, from the ECO
stage's own report with both corners loaded.

Changes
-------

==================================================  ======================================================================
change                                              report line that called for it
==================================================  ======================================================================
``u_sync_core`` and ``u_sync_port`` wait for        ``395 samples, 395 unknown`` (four-state reset run on run 5)
the divider at power-up                             
(``rtl/gup_clkrst.sv``)                             
``drain_data`` cleared by the core reset            ``outputs: 1 of 562 outputs differ from the RTL: drain_data[227]``
(``rtl/gup_fabric.sv``)                             (rtl, run 5)
one buffer (``clkbuf_divider_1``) between the       ``tree/func: clk: drives 3 registers with no tree between``
clock port's net and the divider and its two        (clocks, run 5)
synchronizer stages                                 
(``flow/cluster/cts_post.tcl``)                     
hold margin 25 ps in E1 and 35 ps in E2, from       ``hold/func/FF: -0.014999 ns``, 5 endpoints, after E2 had repaired
10 and 15 (``flow/cluster/cluster.mk``)             hold to +15.0 ps before its route (slack, run 5)
==================================================  ======================================================================

Synthesizing the register with a keep attribute was tried first and did not hold: Yosys's flip-flop
optimization still removed the constant bit after the attribute was set (the netlist again drove
``drain_data[227]`` from a tie cell), so the RTL change was made. With it the cluster bench checks that
``drain_data`` reads zero while the core is in reset. On the RTL before the change that check fails in
``core_reset``, ``pass_reset`` and ``stale_halo`` (``drain_data not zero while the core is in reset``); on
this RTL all 15 bench items pass (workload sub-sweep 41,091 cycles), the mutants check passes (823 s at
``-j 3``), the four-state run at RTL passes and ``make early`` passes.

Synthesis gave 42,770 cells (42,400 in run 5); the reset adds a clear to each of the 256 drain flops.

C8: the tree
------------

The post-tree script put the divider and both stages of its synchronizer on the new buffer:

.. code-block:: text

   clock tree: u_clkrst/divider$_DFF_PN0_ of axi_clk on clknet_divider_1 from port net clk
   clock tree: u_clkrst/u_sync_divider/stage\[1\]$_DFF_PN0_, which releases the divider's clear, on clknet_divider_1
   clock tree: u_clkrst/u_sync_divider/stage\[0\]$_DFF_PN0_, which releases the divider's clear, on clknet_divider_1

The tree repairs moved 41 leaf buffers to a nearer level net and hung the nine banks 66 to 171 um from their
level drivers. With the synchronizer on the port's branch, the core's and the port's reset synchronizers,
which now take the divider's released clear as data, start 450 ps of tree after it, so the flow's repair
after the tree began from a hold miss of -452.8 ps at ``u_clkrst/u_sync_core/stage[0]`` D; it inserted
10,756 hold buffers in all (9,691 in run 5's C7) and ended at +20.0 ps with both corners loaded. With each
corner alone:

=========================  ==========  ==========
figure                     C8 slow     C8 fast
=========================  ==========  ==========
setup WNS (ps)             +2.0        +170.4
hold WNS (ps)              +39.1       +17.2
tile clock pins (ps)       361 to 386  233 to 245
bank clock pins (ps)       609 to 633  385 to 407
=========================  ==========  ==========

R4: routing
-----------

Global route had no overflow on any layer (8.62% usage, 794,663 um). The detailed router ended with no
violation after 1,974 s. The ECO stage's own view of the routed top, with both corners loaded, read setup
-32.4 ps at SS (TNS -1,877.1 ps; the scheduler's credit and cursor registers and the AXI read data) and
hold -46.9 ps at FF (TNS -7,564.5 ps) and -18.8 ps at SS.

E1 and E2: the ECO rounds
-------------------------

E1 resized 21 cells and inserted 311 buffers (309 for hold, on 3,346 endpoints), repaired setup to
+16.2 ps and hold to +25.0 ps in its estimate, and routed the whole top again with no violation (713,312
um). Its view after the route:

.. code-block:: text

   eco: after
   eco: setup slow 10.9 ps, TNS 0.0 ps
   eco: hold fast -4.3 ps, TNS -11.3 ps
   eco: hold slow 11.2 ps

So hold moved by 29.3 ps between the repair and the routed result, as in run 5's E2 (30 ps).

E2 found 215 pins over the slew limit at SS in E1's extracted view; ``repair_design`` resized 309 cells
and inserted 346 buffers on 211 nets. Setup repair reached +12.8 ps, and hold repair inserted 435 buffers
on 6,935 endpoints to a margin of 35 ps.
Its full detailed route ended with no violation (721,242 um), and the stage's view after it:

.. code-block:: text

   eco: after
   eco: setup slow 17.2 ps, TNS 0.0 ps
   eco: hold fast 16.1 ps, TNS 0.0 ps
   eco: hold slow 30.4 ps
   eco: 2 pins over the slew limit at SS after the route

The wider hold margin held: hold at FF ended at +16.1 ps, against -15.0 ps in run 5.

Checks on E2
------------

``signoff run signoff/cluster.toml -j 8 --only`` with every group but drc, bench, coverage, mutants,
gate-level simulation, faults and record, on the final database of E2, gave (besides the pending rows of run
5, under which nothing failed any more):

.. code-block:: text

   fail listed: 1 [[allow]] names that match no finding: constant_output drain_data[227]
   fail slew/func/SS: 2 pins over; worst place11687/A 0.3879 ns (at most 0.32), place11695/A 0.351 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.1759 ns (at most 0.05555), u_fabric/drain_data[188]$_SDFFE_PN0P_/CLK at 0.6381, mean 0.4622; 105 of 998 port registers over
   fail slew/func/TT: 70.101 ps (at most 60), u_xbar/fifo_data[0][16]$_DFFE_PP_/CLK; 1 of 7963 pins over

Setup, hold, rtl (now a pass), tree/func, crossings, ir, lvs, routing and the rest passed. Diagnosis, with
the clock path of ``drain_data[188]`` read in OpenSTA at SS:

- The structure fault is the drain register's reset: ``drain_data[227]`` is no longer constant, so its
  ``[[allow]]`` entry in ``signoff/cluster.toml`` went.
- Port skew: the tree builder hung ``clkbuf_leaf_603_clk_regs``, at the bottom edge below the tiles, on the
  level net ``clknet_6_36__leaf_clk_regs`` whose driver stands 320 um away, through two BUFx24 repeaters
  (``wire12181``, ``wire12182``) that the flow's clock net repair added in the tree step; that leaf's
  output arrives at 677 ps against 481 ps for its neighbour ``clkbuf_leaf_601_clk_regs``, 11 um away. The
  tree repair script does not see such a leaf, since its input net is a repeater's and not a level net.
  The same holds, less far, for the u_pass stage-1 leaves at the top edge (``clkbuf_leaf_123`` to ``129``),
  whose level nets are driven from 95 to 130 um away in the channel between the tile columns.
- Clock pin slew: ``u_xbar/fifo_data[0][16]`` stands 79 um from its leaf buffer.
- Slew: two BUFx2 drivers whose nets E2's route lengthened after its slew repair (``place11688`` drives
  31.8 fF over 96 um).

E3: the last fixes, routed incrementally
----------------------------------------

A full round would route every wire again and move hold by up to 30 ps, so ``flow/cluster/eco_last.tcl``
(``make cluster-eco3``, between E2 and the final stage) edits the routed database and routes only the
changed nets. It reads E2's own extracted parasitics, since extracting again would drop the router's
patches from the wires that are written back. A first try that swapped the slew drivers to LVT alone left
``place11687/A`` at 353.2 ps; the round then also takes the next larger LVT cell. Two more tries were
stopped before their repair: one moved port registers to leaves up to 100 um away, and one hung seven late
leaves that drive no port register on their level nets. A third stopped in ``repair_timing`` with
``EST-0104`` (inconsistent parasitics state) after placement estimates had been laid over the SPEF; the
round now keeps the SPEF alone. The run that was kept:

.. code-block:: text

   eco3: before: setup 17.2 ps at SS, hold 16.1 ps at FF, hold 29.8 ps at SS
   eco3: 998 port registers of the register tree, mean clock arrival 497.1 ps at SS
   eco3: clkbuf_leaf_128_clk_regs (560.0 ps at its output) from repeater wire12185 to clknet_6_47__leaf_clk_regs, 126 um from its driver
   eco3: 3 late leaf buffers hung on their level net
   eco3: 14 port registers on clkbuf_port_1 from clknet_6_18__leaf_clk_regs, 59 um from its driver
   eco3: 34 port registers moved to a leaf near the mean
   eco3: u_xbar/fifo_data\[0\]\[16\]$_DFFE_PP_ from clkbuf_leaf_30_clk_regs (79 um) to clkbuf_leaf_29_clk_regs (3 um)
   eco3: 3 registers moved to a nearer leaf
   eco3: place11688 BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_L for place11687/A at 387.88 ps
   eco3: place11696 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L for place11695/A at 351.02 ps
   eco3: after repair: setup 17.2 ps at SS, hold 11.2 ps at FF, hold 29.8 ps at SS
   eco3: 164 cells added or resized
   eco3: wires of 82 nets removed
   eco3: after: setup 17.0 ps at SS, hold -11.0 ps at FF, hold 10.5 ps at SS
   eco3: after the route: port registers' clock +77.4 ps from the first mean at worst (u_pass/group2_stage1\[13\]$_DFF_P_), 86 over 40 ps
   eco3: 0 pins over the slew limit at SS after the route

(The round's own arrivals are about 35 ps above sign-off's, which reads the same mean as 462.3 ps.) The
moves put the drain_data registers on time, but the 51 u_pass stage-1 port registers found no level net
within 70 um, and hanging their three repeater-fed leaves on the level net left them as late as the leaves
already hung there. Hold repair inserted 161 buffers after the clock moves (from -145.5 ps at FF), but the
moved clock pins had no wire in the SPEF (STA-1651), so the repair saw their delay without it, and the
route read -11.0 ps at FF. The incremental detailed route took 29 minutes at twelve threads, most of it in
its first pass over the whole die, and ended with no violation (721,406 um).

Sign-off of run 6
-----------------

``signoff run signoff/cluster.toml -j 10 --record`` (44 minutes, drc the longest at 2,629 s) on the final
database of E3 gave SIGNOFF FAIL, with these figures:

.. code-block:: text

   figures: bench_subsweep_cycles=41091 bench_tiles=12 synth_cells=42749 die_area_um2=2.0701e+05
   core_area_um2=2.0308e+05 cell_area_um2=8147.9 wire_length_um=7.2141e+05 power_mw=229.9 period_ns=1.111
   setup_slack_ns=0.016997 hold_slack_ns=-0.010961 timed_endpoints=35740 exceptions=6

=============================  ==============================  ==============================
check                          run 5                           run 6 (E3)
=============================  ==============================  ==============================
rtl                            1 output (``drain_data[227]``)  pass
tree/func                      port net drives 3 registers     pass
slew at SS                     2 pins, worst 348.0 ps          none
port skew, clk at SS           53.3 ps                         77.3 ps (85 of 998 over)
clock pin slew at TT           34.0 ps                         28.2 ps
setup, hold                    +14.8 ps, -15.0 ps (5)          +17.0 ps, -11.0 ps (2 endpoints)
ir                             VSS 1.732%, VDD 1.652%          VSS 1.735%, VDD 1.653%
placed cells, cell area        55,101, 7,225.9 um2             67,481, 8,147.9 um2
=============================  ==============================  ==============================

Crossings, placement, routing, drc, lvs, grid, equivalence, gate-level simulation, structure, power, bench,
coverage (95.6% of lines, 93.7% of branches) and mutants (28 of 30, 16 of 20 control) pass. The run read
the pending rows of run 5, so rtl and electrical also failed with ``nothing fails under the pending row``;
those rows are gone. What failed on the design:

.. code-block:: text

   fail hold/func/FF: -0.010961 ns (at least 0), u_sched/run_number[3]$_SDFFE_PN0P_/QN to u_fabric/fill_tag_match$_DFFE_PP_/SI; 2 of 17300 endpoints miss, by 0.01384 ns in all
   fail hold/func/TT: -0.004258 ns (at least 0), u_sched/run_number[3]$_SDFFE_PN0P_/QN to u_fabric/fill_tag_match$_DFFE_PP_/SI; 1 of 17300 endpoints miss
   fail port_skew/func/SS/clk: 0.077278 ns (at most 0.05555), u_pass/group2_stage1[13]$_DFF_P_/CLK at 0.5396, mean 0.4623; 85 of 998 port registers over

Diagnosis:

- Hold: ``u_fabric/fill_tag_match`` is one of the 14 port registers that E3 hung on its new leaf buffer
  ``clkbuf_port_1`` (its clock net is now ``clknet_port_1``), and the miss is on its scan input. E3's hold
  repair timed the moved clock pins without their new wires, which E2's SPEF does not hold, so the repair
  stopped 11 ps short there. A hold round on
  E3's own extracted parasitics (``5_6_eco3_after.spef``), routed incrementally, is the next step; it has
  not been run.
- Port skew: the u_pass stage-1 registers at the top edge sit on leaf buffers whose level nets are driven
  from the channel between the tile columns, 95 to 130 um away, and arrive 77 ps after the mean. E3 found no
  level net within 70 um of them. The tree step needs a level buffer beside those leaves (in
  ``flow/cluster/tree_repair.tcl``, which now treats only leaves on level nets); that has not been made, and
  it needs the top rebuilt from the tree.

Own checks
----------

``make own-checks`` on this sign-off run: flat timing passed at SS (setup +17.0 ps and hold +10.5 ps
between registers) and failed at FF on the same hold miss as sign-off (-11.0 ps). The scan shift passed at
both levels (56,960 scan flops in the top), the four-state reset run on the final netlists passed (so review
case C2 is gone from the layout), the SLVT share was 0.0% at both levels, the top's floorplan check and the
register file table passed, and the tile's floorplan check failed on utilization as before (64.1% against
64%).

After the record
----------------

With ``signoff/pending`` rewritten for run 6, ``signoff run signoff/cluster.toml --only
lock,rtl,electrical,slack,clocks`` on the same database gave rtl and electrical PASS and slack and clocks
OPEN (their rows). The whole run was not repeated with the new rows.

Next steps, not run: a hold round on E3's extracted parasitics, routed incrementally like E3; a level
buffer beside the top-edge leaves in ``flow/cluster/tree_repair.tcl``, and leaves behind the flow's clock
repeaters treated as far leaves there, which needs the top rebuilt from the tree; then ``make signoff`` from
a clean checkout.
