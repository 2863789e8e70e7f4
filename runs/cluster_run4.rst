Top run 4: placement, tree and routing with the grid halo and the host fence, then a timing ECO
===============================================================================================

The top was rebuilt from an empty build folder at the commit of this record's first figures: synthesis,
floorplan (F2's grid halo and host fence), placement P9, clock tree C4 and routing R2, all at
``FLOW_CORES=8`` up to the tree and 12 from global routing on, reading the views of tile run 4. Slack
figures before the final stage come from ``flow/cluster/corner_check.tcl`` (one corner loaded a session,
sign-off's SDC with scan_en held by the mode), or, where named, from the ECO stage's own report.

C4: the tree
------------

The post-tree script clocked the divider from the clock port's net, as planned in F2:

.. code-block:: text

   clock tree: u_clkrst/divider$_DFF_PN0_ of axi_clk on port net clk

With both corners loaded, the flow's repair after the tree found 6,784 hold endpoints and inserted 12,589
hold buffers (0.7% of the top's cell area). With each corner alone after that repair:

=========================  ==========  ==========  ==========
figure                     C3          C4 slow     C4 fast
=========================  ==========  ==========  ==========
setup WNS (ps)             +4.8 SS     +2.0        +126.4
hold WNS (ps)              -137.7 FF   +37.4       +13.7
tile clock pins (ps)       n/a         367 to 400  253 to 276
bank clock pins (ps)       609 to 639  592 to 745  374 to 512
=========================  ==========  ==========  ==========

The core-to-AXI hold misses of C3 are gone: the worst AXI hold endpoint is now a scan input at +20.5 ps
(FF), and the AXI read data registers have +406 ps of setup.

R2: routing
-----------

Global route had no overflow on any layer (8.71% usage in total, 803,278 um). The detailed router ended
after its seventh pass with no violation, where R1 had stopped at 130 next to the tiles' pin edges:

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 57 violations.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 1 violations.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.

Detailed routing took 31 minutes at 12 threads: 711,608 um of wire and 538,342 vias, no antenna violation.
With the clock nets on their real wires, the routed top missed timing at both corners:

=========================  ==========  ==========
figure                     R2 slow     R2 fast
=========================  ==========  ==========
setup WNS (ps)             -25.3       +197.7
setup TNS (ps)             -77.9       0
hold WNS (ps)              +5.6        -58.1
hold TNS (ps)              0           -9,814
tile clock pins (ps)       276 to 425  n/a
bank clock pins (ps)       492 to 702  n/a
=========================  ==========  ==========

The setup misses are bank read data through the SEC-DED decoder (``g_bank[8].u_bank/rd_single``) and the
scheduler's cursor; the hold misses are tile outputs into the stations (``g_tile[6].u_station/
bus_out_data[59]``, -58.1 ps), bank write data and address pins, and tile scan inputs.

E1: the timing ECO
------------------

``flow/cluster/eco.tcl`` is a scripted stage between routing and the final stage. A first version repaired
hold at the fast corner alone (727 cells) and ran a detailed route over the routed database; the router
routed every guide again over the old wires and stood at 1,482,401 violations at 80% of its first pass,
so that run was stopped. The stage now loads both corners, which gives the same figures as each corner
alone here (setup -25.3 ps slow, hold -58.1 ps fast, hold +5.6 ps slow), since the AXI divider hangs on the
clock port's net; repairs setup and then hold with margins of 10 ps; places only the 1,623 added or resized
cells, with every other cell locked (largest move 12.3 um); removes every signal wire and routes the whole
top again from the updated guides.

E1 took 39 minutes, 31 of them in detailed routing, which ended with no violation. With one corner loaded
after it, setup at SS was -0.6 ps on one endpoint (bank 8's read data into ``rd_double``) and hold at FF
-22.7 ps on five (tile 2's ``scan_in[0]``, tile 3's ``dn_data`` and ``dn_valid``, a station register): the
full detailed route had moved the clock nets' wires, and with them the tiles' clock pins.

Sign-off of E1
--------------

``signoff run signoff/cluster.toml -j 8 --record`` on E1 took 58 minutes, 57 of them in drc, and gave
SIGNOFF FAIL. Twelve checks failed only because a pending row named them and nothing failed under it
(placement, macros, grid, antenna, parasitics, corners, power, gatesim, equiv, sdc, constrained,
exceptions), so those rows went. What failed:

.. code-block:: text

   fail setup/func/SS: -0.00058 ns (at least 0), g_bank[8].u_bank/u_ram/rd_out[2] to g_bank[8].u_bank/rd_double$_SDFF_PN0_/D
   fail hold/func/FF: -0.022654 ns (at least 0), scan_in[1] to g_tile[2].u_tile/scan_in[0]; 10 of 17313 endpoints miss
   fail slew/func/SS: 92 pins over; worst clkbuf_bank_9/A 0.5644 ns (at most 0.32), clkbuf_bank_8/A 0.5576 ns
   fail port_skew/func/SS/clk: 0.060587 ns (at most 0.05555), u_pass/group0_stage2[50]$_DFF_P_/CLK; 59 of 997 port registers over
   fail slew/func/TT: 171.06 ps (at most 60), g_tile[6].u_station/dn_valid$_SDFF_PN0_/CLK; 1 of 7969 pins over
   fail rules/Min_Area/M2: 33077 ... rules/Corner_Spacing/M3: 3343 ...
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 6 wires, vias or pins of the database are missing from the GDS: on M2 at 166.434 78.345 um, ...
   fail drop/VSS: 2.0686 % (at most 2), 14.5 mV at g_tile[5].u_tile (156.275, 333.549)
   fail reset/rst_n: s_axi_aresetn to u_clkrst.divider: stage 1 of 2 (u_clkrst.divider) must feed one flip-flop of its own clock and nothing else
   fail registers: 471 of 7914 registers' next states differ from the RTL: u_axi.arready_q, u_axi.bvalid_q, ...
   fail constant_output: 13 constant outputs not listed under [[allow]] ...
   fail unread_input: 10 unread inputs not listed under [[allow]] ...

Diagnosis, from the reports named:

- Routing and drc: the ECO stage wrote its database after its closing extraction, and ``extract_parasitics``
  drops the router's patches, so 33,077 M2 minimum-area and 4,883 corner-spacing markers appeared that the
  router had cleared. ``flow/cluster/eco.tcl`` now writes the database before that extraction.
- Slew: the bank clock buffers hang four to a trunk net beside a leaf buffer (``flow/cts_post.tcl``), and
  that net then drove up to 564 ps at the bank buffers and 480 ps at its leaf buffers. The other pins over
  are signal nets that no repair saw after routing (output ports, tile outputs into the stations), since
  the flow's repair after global routing is skipped.
- ``gds/wires``: five of the six points are 3 nm M2 stubs that the router writes as zero-extension segments
  beside a VIA23 (``( 104880 * ) ( 104877 * 0 )``), each inside that via's M2 enclosure; the stream-out
  drops them. The sixth was not read.
- Structure: the 13 constant outputs and 10 unread inputs are the drain and fill tag bits 223:216, type bit 3
  of a drain beat (set by every drain type, tied high), the low bits of the AXI responses, and scan ports 6
  and 7, which serve tiles 12 to 15. Each is now an ``[[allow]]`` entry in ``signoff/cluster.toml`` with its
  reason.
- Crossings: the AXI divider is reset by ``rst_n | s_axi_aresetn`` (``rtl/gup_clkrst.sv``), so its reset is
  released asynchronously to ``clk``. That is an RTL fault that this report asks to be fixed; it has not been
  changed.
- RTL comparison: synthesis re-encoded the AXI state register (``u_axi.state[3]`` and ``[4]`` in the netlist
  have no RTL partner) and merged 132 registers under generated names, so the next states of 471 registers
  could not be paired. The synthesis-to-final comparison (equiv) passed.

E2: the second ECO round
------------------------

A second round of ``flow/cluster/eco.tcl`` (``cluster-eco2`` in ``flow/cluster/cluster.mk``) reads E1's
database with margins of 15 ps and ``ECO_REPAIR_SLEW = 1``. Its extracted view of E1 (both corners loaded)
read setup -8.5 ps at SS, hold -24.7 ps at FF and 92 pins over the slew limit at SS. It gave each of the
three trunk nets that fed bank clock buffers a BUFx12 of its own beside them (four, one and four buffers),
sized one trunk driver to BUFx16f, and ``repair_design`` resized 64 cells and inserted 129 buffers on 210
nets, which left 8 pins over the limit in the estimate before routing. Setup repair resized two cells, and
hold repair inserted 340 buffers on 231 endpoints; 539 cells were added or resized in all, the largest move
39.9 um. A first try with a hold margin of 30 ps found 5,422 endpoints and stopped at the buffer limit
(RSZ-0060), so the margin is 15.

The detailed route (46 minutes at 8 threads) ended with no violation:

.. code-block:: text

       Completing 100% with 13225 violations.
       Completing 100% with 2673 violations.
       Completing 100% with 1891 violations.
       Completing 100% with 98 violations.
       Completing 100% with 9 violations.
       Completing 100% with 0 violations.
   eco: after
   eco: setup slow 3.6 ps, TNS 0.0 ps
   eco: hold fast 4.5 ps, TNS 0.0 ps
   eco: hold slow 26.6 ps

The E1 stamp in the build folder was rewritten for the changed ECO script, without a rerun of E1, after it gained its input name, its
slew step (off by default) and the earlier database write; none of these changes what a clean rebuild's E2
reads, since E2 extracts E1's wires afresh and the patches that E1's database lacked are not part of its
extraction.

Sign-off of E2
--------------

``make cluster-final``, then ``signoff run signoff/cluster.toml -j 10 --record`` (47 minutes, 46 of them in
drc) gave SIGNOFF FAIL with these figures:

.. code-block:: text

   figures: ... cell_area_um2=7458.8 wire_length_um=7.1846e+05 power_mw=228.89 period_ns=1.111
   setup_slack_ns=0.006064 hold_slack_ns=0.006635 timed_endpoints=35760 exceptions=6 excepted_endpoints=36 ...

Setup and hold are met in both modes at every corner (+6.1 ps and +6.6 ps), and routing (no marker), drc
(on the deck's 429 windows that it drew) and lvs pass, along with placement, antenna, gate-level
simulation, structure with the new ``[[allow]]`` entries, equivalence, mutants and power. Open, each in
``signoff/pending`` with its figure:

.. code-block:: text

   fail slew/func/SS: 32 pins over; worst g_tile[5].u_station/_0658_/A 0.4185 ns (at most 0.32)
   fail slew/func/FF: 9 pins over; worst clkbuf_bank_drv_326747/A 0.3776 ns (at most 0.32), clkbuf_leaf_229_clk_regs/A 0.3494 ns
   fail port_skew/func/SS/clk: 0.067449 ns (at most 0.05555), u_pass/group0_stage2[50]$_DFF_P_/CLK at 0.5258, mean 0.4583
   fail slew/func/TT: 185.34 ps (at most 60), g_tile[6].u_station/dn_valid$_SDFF_PN0_/CLK; 1 of 7969 pins over
   fail drop/VSS: 2.0691 % (at most 2), 14.5 mV at g_tile[5].u_tile (156.275, 333.549)
   fail reset/rst_n: s_axi_aresetn to u_clkrst.divider: stage 1 of 2 (u_clkrst.divider) must feed one flip-flop of its own clock and nothing else
   fail registers: 471 of 7914 registers' next states differ from the RTL

The slew misses fell from 92 to 32 pins at SS. The bank clock driver that the ECO added on trunk net
``clknet_6_53`` still shares that net with leaf buffers 228 and 229, so the remaining clock-side misses need
the bank clock buffers on a branch of their own from the tree step; the port skew of the group-0
pass-through stage 2 and the one slow clock pin in station 6 need the tree rerun as well. Neither was run.

The project's own checks on this sign-off run (``make own-checks``): the four-state reset run on the final
netlists passed (395 samples, none unknown), the SLVT share is 0.0% at both levels, the top's floorplan
check passed on the final database, the tile's scan shift passed (two chains of 2,042 stages) and the
register file table was written again. Flat timing across the top and its tiles failed: setup -10.1 ps at
SS on the fill port into ``u_fabric/fill_beat``, and hold -21.9 ps at FF inside tiles 2 and 3
(``g_tile[2].u_tile/reset_n``, link port inputs), which the tiles' Liberty views do not show. The tile's
floorplan check failed on utilization: 64.1% of the free core area against the placement density of 64%.

Three of the own scripts were wrong for a routed top and were corrected: ``make own-checks`` expanded the
Vt-share database path to nothing and wrote the register file table into a folder it had not made;
``scan_shift.sh`` copied both levels' ``final.v`` to one name, so the top's netlist was lost; and
``check_floorplan.tcl`` counted a chain's clock nets at the leaves of the built tree (643 nets for chain 8)
where it means one clock domain, so it now follows each net up through the tree's buffers. ``flat_sta.tcl``
read the SDC without the built tree, which gave port budgets from an ideal clock (-503 ps), and printed its
slack in seconds; both are corrected. The top's scan shift first failed on chains 6 and 7, which the RTL ties
off at 12 tiles; the bench now checks that those two outputs stay low. Run again, the top's scan shift passed: chains 0 to 5
of 8,168 stages each (four tile chains), chain 8 of 7,868 and chain 9 of 92, with chains 6 and 7 held low. Told
that the build had 8 tiles (a copy of the script with its TILES read replaced), the bench failed on chains
4 and 5, which shift although it then expects them low, so the new branch is seen to fail on a bad input.
The changed chain step of ``check_floorplan.tcl`` has not been run on a bad input.
