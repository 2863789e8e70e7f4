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
