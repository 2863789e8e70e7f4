Run 12: the block boundary for release 1.2
==========================================

Tile run 8 and top run 12 carry the boundary changes of release 1.2: new tile port budgets, the
pass-through pins placed by bit, the pass-through output buffers at their pins, the design's slew limit in
the top's SDC, and ``scan_en`` on a planned buffer tree. Both were built on a copy of run 11's build folder
(``build-r12``), so this is not a build from empty: every stage whose inputs changed ran again, which was
the tile from synthesis and the top from synthesis, and nothing of the top was kept. The tile ran at commit
401fcf5 by ``make tile-final``, and the top by ``make signoff JOBS=10`` at commit 8ee49d1, resumed by
``make -o tile-views cluster-final`` at commit f0065a4 after its first ECO round stopped (see below). The
tile's views were written with the working copy of ``flow/views.tcl`` of that hour, and every later copy
rewrote them byte for byte (the top's floorplan stamp, which hashes them, stayed ``25ab94dba86a5012``).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - line that called for it
   * - Tile budgets (commits 401fcf5, 00d02d4): ``scan_in`` and ``scan_out`` keep 278 ps inside in
       ``func`` and 1 ns in ``shift``, ``scan_en`` 1 ns in ``shift``; ``scan_out`` holds for 40 ps and the up
       words for 80 ps after the tile's clock. Derived in the specification (Tile port budgets).
     - the top's standalone SDC failed on the tile scan ports (setup -45.1 and -144.0 ps in ``func``,
       -2,034.3 ps in ``shift`` at SS) and on the hold of the up words (-68.3 ps at FF), ``handoff.rst``
   * - Pass-through pins placed by bit (``flow/cluster/pins.tcl``): bit i of ``pass_in`` and ``pass_out``
       at one height and layer
     - two clusters placed edge to edge could not join the bus with straight wires
   * - Pass-through output buffers moved to their pins before placement repair
       (``flow/cluster/port_buffers.tcl``), and ``set_max_transition 320`` on the top's design
     - ``pass_out_data[82]`` read 426.8 ps of slew at SS, 46 ports over 320 ps, each behind a BUFx3 beside
       its second-stage register 88 to 144 um from the pin; the library limits cell pins only, so no repair
       saw the port
   * - ``scan_en`` on a buffer tree built after legalization (``flow/cluster/scan_enable_tree.tcl``)
     - ``scan_en`` reached the top's scan flops through 36 stages of repair buffers, 5.1 ns after the port
       at SS, because the flow gives it no setup check and design repair buffers it along its Steiner tree
   * - The ECO rounds' setup repair goes on without buffering where rebuffering stops with RSZ-0074
       (``flow/cluster/setup_repair.tcl``, commit f0065a4)
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_xbar/stage_tile\[4\]$_DFFE_PP_/QN'
       and net 'u_xbar/_00666_' ... found route to 1 pins, expected 11`` (run 12, E1, 13:22 UTC)

Tile run 8
----------

The tile's netlist, floorplan and pin placement are byte for byte those of tile run 7. Global placement
differs, since its timing-driven weights read the new budgets. The tree step inserted 1,974 hold buffers
(tile run 7: 1,875), the detailed route took 50.8 minutes and closed with 0 violations, and sign-off
with the release bars gave:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=====================================  ================  ================
figure                                 tile run 7        tile run 8
=====================================  ================  ================
setup at SS, ``func``                  +25.0 ps          +32.9 ps
hold at FF                             +17.6 ps          +15.9 ps
``scan_en`` setup at SS, ``shift``     +5,553.6 ps       +556.6 ps (1 ns inside)
standard-cell area                     4,596.0 um2       4,594.8 um2
power at TT                            13.0 mW           13.0 mW
static IR drop                         0.29%             0.26%
=====================================  ================  ================

Port slack against the new budgets, read on the sign-off netlist and parasitics of tile run 8 with the
committed SDC (an own reading, not a sign-off item):

.. list-table:: Tile run 8, port slack against the new budgets (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ports
     - ``func`` setup, SS
     - ``func`` hold, FF
     - ``shift`` setup, SS
     - ``shift`` hold, FF
   * - ``scan_in``
     - +67.2
     - +21.6
     - +789.2
     - +21.6
   * - ``scan_out``
     - +41.3
     - +32.0
     - +763.3
     - +32.0
   * - ``up_data``
     - +95.9
     - +16.1
     - +5,651.9
     - +16.1
   * - ``up_valid``
     - +134.8
     - +21.8
     - +5,690.8
     - +21.8
   * - ``dn_*``
     - +205.4
     - +20.8
     - not read
     - not read
   * - ``scan_en``
     - held at 0
     - held at 0
     - +556.6
     - +21.5

Top run 12
----------

Placement moved all 257 ``pass_out`` buffers to their pins, and the ``scan_en`` tree replaced 218 repair
buffers with 317 leaves, 73 branch buffers and 98 repeaters. The tree step inserted 11,260 hold buffers
(run 10: 9,834). Global route read 803,937 um with no overflow (run 10: 790,788 um), and the detailed route
took 42.9 minutes.

The tree check (``make cluster-tree-check FLOW_CORES=4``, a judging run at four threads beside the route)
passed with the port registers between -37.9 ps (``u_fabric/drain_data[238]``) and +36.6 ps
(``u_pass/group0_stage1[8]``) of the mean (475.1 ps at SS), against release 1.1's tree check at -34.1 and
+39.6 ps.

ECO rounds
----------

The first round stopped in its setup repair, about three minutes in, with the tool's error:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_xbar/stage_tile\[4\]$_DFFE_PP_/QN'
   and net 'u_xbar/_00666_' at grid (208335, 114855): found route to 1 pins, expected 11
   Error: eco.tcl, 82 RSZ-0074

Rebuffering builds its trees from the global routes, and the route that the incremental global router
held for this net from the routed database reached one of its eleven pins. The cause of that short route
was not traced. Commit f0065a4 runs the setup repair of every round through ``setup_repair.tcl``, which
repeats the repair without buffering when it stops on RSZ-0074 and keeps the moves it had made. The round
then ran to its end:

.. code-block:: text

   eco: before
   eco: setup slow -42.5 ps, TNS -1157.3 ps
   eco: hold fast -39.0 ps, TNS -404.8 ps
   eco: setup repair stopped on RSZ-0074, repeated without buffering
   eco: 2711 cells added or resized
   eco: after
   eco: setup slow -7.4 ps, TNS -7.4 ps
   eco: hold fast 15.7 ps, TNS 0.0 ps

   eco: 173 pins over the slew limit at SS
   eco: 14 signal drivers sized up, 0 pins over the slew limit at SS
   eco: 6513 cells added or resized
   eco: after
   eco: setup slow 18.6 ps, TNS 0.0 ps
   eco: hold fast 4.9 ps, TNS 0.0 ps
   eco: 4 pins over the slew limit at SS after the route

The second round's 173 pins over the limit are new with the SDC's limit on the design, which the round's
slew step now reads at the ports as well; sizing 14 drivers mended them before the route.

====================  =====================  =====================  =====================
round                 run 10, after route    run 12, before         run 12, after route
====================  =====================  =====================  =====================
E1 setup, SS          +11.4 ps               -42.5 ps               -7.4 ps
E1 hold, FF           +4.2 ps                -39.0 ps               +15.7 ps
E2 setup, SS          -3.8 ps                -7.4 ps                +18.6 ps
E2 hold, FF           +16.6 ps               +15.9 ps               +4.9 ps
====================  =====================  =====================  =====================

The third round found the early extreme of the tree check again, the drain registers at the bottom edge
about 50 ps before the mean, and moved eleven of them to leaves near the mean. It also hung the leaf behind
the repeater ``wire12561``, which had set the late extreme of the tree check, on its level net:

.. code-block:: text

   eco3: 998 port registers of the register tree, mean clock arrival 504.3 ps at SS
   eco3: clkbuf_leaf_46_clk_regs (534.6 ps at its output) from wire12561 to clknet_6_33__leaf_clk_regs, 46 um from its driver
   eco3: 11 port registers moved to a leaf near the mean
   eco3: after the clock moves: port registers' clock -40.0 ps from the first mean at worst (u_fabric/fill_beat\[195\]$_DFFE_PP_), 0 over 40 ps
   eco3: after repair: setup 19.3 ps at SS, hold 10.5 ps at FF, hold 37.5 ps at SS
   pin_check: 200530 pins on nets with a wire
   eco3: attempt 1 closed with 0 violations, 0 in .../eco3_route_drc.rpt
   eco3: after the route: setup 17.4 ps at SS, 203.4 ps at FF; hold 0.2 ps at FF, 30.7 ps at SS

The pin check named eight pins, three of them scan enables on leaf nets of the ``scan_en`` tree, and the
first route attempt, with their nets' wires removed, closed with 0 violations.

The fourth round repaired hold with 8 cells, and its first route attempt closed with 0 violations:

.. code-block:: text

   eco4: after repair: setup 17.4 ps at SS, 203.4 ps at FF; hold 10.5 ps at FF, 37.5 ps at SS
   eco4: 8 cells added or resized
   eco4: attempt 1 closed with 0 violations, 0 in .../eco4_route_drc.rpt
   eco4: after the route: setup 17.4 ps at SS, 203.4 ps at FF; hold 6.0 ps at FF, 37.5 ps at SS

Stage times
-----------

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
tile synthesis to global route                  11:08        14          ``make tile-final`` at 401fcf5
tile detailed route                             11:22        50.8        beside four judging runs of the top
tile final stage                                12:13        4
tile views and sign-off                         12:17        19          ``SIGNOFF PASS tile: 28 passed``
top synthesis and floorplan                     12:18        5           ``make signoff JOBS=10`` at 8ee49d1
top placement                                   12:23        7
top tree                                        12:30        3
top global route                                12:33        3.8         0 overflow
top detailed route                              12:37        42.9        0 violations
E1, first start                                 13:20        2           stopped on RSZ-0074
E1, resumed                                     13:32        42          ``make -o tile-views cluster-final``
                                                                         at f0065a4
E2                                              14:14        41
E3                                              14:55        30          first route attempt closed
E4                                              15:27        26          first route attempt closed
final stage                                     15:53        8
top sign-off, layout and timing checks          16:01        18          own ``--out``, see below
==============================================  ===========  ==========  =======================================

The top took 3 hours 43 minutes from synthesis to its final stage, without the lost start of E1; the ECO
rounds took 139 minutes of it (run 10: 201 minutes, with 42 lost to DRT-1231).

Sign-off
--------

The release ``make signoff`` could not be run to its end in the session, so the top's layout was judged by
``signoff run signoff/cluster.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j
14 --out build/signoff/cluster-r12`` at commit 685bb06 (the flow of f0065a4 and the band level, which this
run does not use). It left out the bench, coverage and mutants, which read only the RTL and bench of release
1.1, and gate-level simulation and drc, for time:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 206 s
           fail pins: 976 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_en_leaf_244/VDD, ...
   PASS  slack        48 of 48 items passed, 207 s
   ERROR ir           0 of 1 items passed, 540 s
           error run: the current of scan_en_leaf_244, scan_en_leaf_246, scan_en_leaf_247 and 485 more cannot be counted, since their supply pins are on no supply net
   FAIL  clocks       15 of 16 items passed, 565 s
           fail port_skew/func/SS/clk: 0.058318 ns (at most 0.05555), u_pass/group1_stage1[58]$_DFF_P_/CLK at 0.5294, mean 0.4711; 27 of 998 port registers over
   PASS  routing      6 of 6 items passed, 1077 s
   SIGNOFF FAIL cluster (not signed off): 18 passed; failed: grid, ir, clocks, goals; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, frozen, drc, rebuilt, faults, record

The goals fail only because the sub-sweep figure comes from the bench, which this run left out. Equivalence,
the RTL comparison, structure, crossings, electrical, routing and lvs pass.

The grid and ir misses have one cause. ``scan_enable_tree.tcl`` marks the tree's cells dont_touch once the
tree stands, and ``global_connect``, which the first ECO round runs for every cell added after the
floorplan, skips dont_touch cells, so the 488 cells of the tree kept their supply pins on no net. In the
placed database, clearing the marks and running ``global_connect`` left no cell without supplies (5,789
before, the repair buffers among them). Commit 685bb06 runs ``global_connect`` in the script before the
marks are set. It has not been rebuilt.

The port register skew is 58.3 ps at SS against 55.6 ps. The late registers are the pass-through stage-1
registers of the channel above tile row 1 (``group1_stage1``), 27 of them over the limit. The tree check
had read 37.9 ps at worst, with ``group0_stage1[8]`` latest, and the third round's clock moves 40.0 ps
before its route, so the full route and the ECO rounds moved this channel's leaves by about 20 ps. The band
level that came after this run serves the channel above the top row only. A cause in the routed clock
wires of channel 1 has not been traced.

==========================================  ==================  ==================
figure (``signoff``)                        run 10              run 12
==========================================  ==================  ==================
setup at SS, ``func``                       +14.4 ps            +19.3 ps
hold at FF, ``func`` and ``shift``          +10.5, +7.5 ps      +6.0, +6.0 ps
setup at SS, ``shift`` (worst path)         +481.1 ps           +325.3 ps (``rst_n``'s
                                            (``scan_en``)       max-delay bound)
port register skew at SS, limit 55.6 ps     54.6 ps             58.3 ps (fail)
clock pin slew at TT, limit 60 ps           33.6 ps             44.1 ps
standard-cell area                          7,935.3 um2         8,110.9 um2
wire length                                 n/a                 720,708 um
power at TT                                 230.0 mW            229.6 mW
==========================================  ==================  ==================

Own readings on the same sign-off netlist and parasitics (not the own checks of ``make signoff``, which were
not run): ``scripts/port_electrical.py`` passes at both levels (top: 1,158 ports, worst slew 301.0 ps at
``scan_out[3]`` against 320 ps, worst capacitance 31.86 fF; tile run 8: PASS), and ``scan_en`` meets the
``shift`` budget by 4,857.8 ps at SS (worst at ``g_tile[1].u_tile/scan_en``; run 10: +481.1 ps). The
placed floorplan check passed, with 257 pass-through pin pairs in line.

Not run on this layout: the bench, gate-level simulation, drc, the own checks of ``make signoff`` (flat
timing, scan shift, four-state run), ``make handoff``, ``make handoff-read``, ``read_budgets.tcl`` and
``make pass-abutted``.
