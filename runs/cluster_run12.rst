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
