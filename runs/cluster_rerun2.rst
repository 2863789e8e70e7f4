Top floorplan F2: grid halo at the tiles, host fence, divider on the clock port
===============================================================================

Changes made after run R1 and C3, and how far they were run.

Grid halo at the tiles' pin edges
---------------------------------

``flow/cluster/pdn.tcl`` gives the tiles' macro grid a halo of 2 um on both side edges, so the top's M5 and
M6 straps no longer end against the edge that carries the tiles' M6 signal pins (the cause of R1's 130
violations, ``cluster_route.rst``). The floorplan stage was run with it, and a query of the floorplan
database (every VDD and VSS strap shape on M5 and M6 against every tile's side edges) found no strap within
1.9 um of a pin edge; 48 M6 strap ends lie 1.3 um from a back edge (no pins) in the channel between the
second and third columns of the top tile row. Global and detailed routing have not been run with it.

Host interface fence and AXI divider
------------------------------------

The tree report of C3 at the fast corner, with one corner loaded, showed where the core-to-AXI hold misses
come from:

.. code-block:: text

   52.7  103.0 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
  160.8  276.7 ^ u_clkrst/divider$_DFF_PN0_/CLK        (485.3 ps slew)
   ...
   39.9  581.4 ^ u_axi/s_axi_rdata[4]$_SDFFE_PN0P_/CLK
                -137.7 slack (VIOLATED)

The divider hung on the top net of the register tree, 160 ps of wire away from that net's buffer, and the
92 AXI registers were split between the host band (y = 498 um) and the register block (y = 127 to 240 um),
so the AXI tree spanned 370 um, and the response select crossed the core twice (eight BUFx6f stages, 700 ps
at SS). The AXI registers were clocked 250 ps after the core registers at FF (846 to 872 ps against 566 to
606 ps at SS).

Two changes follow from that report: ``flow/cluster/macros.tcl`` fences the AXI front end with the divider,
its inverter and the AXI clock buffer in the upper half of the host band beside the clock pin (487 cells in
17.3 x 9.5 um), and ``flow/cluster/cts_post.tcl`` clocks the divider from the clock port's own net, above
every tree buffer, before the shared post-tree steps. Neither has been judged yet: see below.

Tile views from placement
-------------------------

The first run with these changes read tile views written from the tile's placed database, because
``make cluster-floorplan`` was called without VIEW_STAGE and the default was 3_place. The tile's clock pin
then read 10.5 ns of delay at the top, and the tree step's repair started from -8,731.8 ps setup and
-8,621.0 ps hold; it was stopped. ``flow/flow.mk`` now defaults VIEW_STAGE to 6_final. The views were
written again from tile run 3's final database, one corner a session.

The tile's stamps
-----------------

The shared tree scripts (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) changed for the top after tile run 3,
so the tile's tree stage is out of date against the committed files, and ``make tile-views`` began to
rebuild the tile from its tree. The changes are the bank and divider steps, which find nothing in the tile,
but tile run 3 is not what the committed scripts give until the tile is rebuilt and signed off again.

State at the end of the session
-------------------------------

No top stage after the floorplan has been run with the final tile views and these changes, so P6, C3 and G1
remain the latest judged figures of the top, and R1 its latest detailed route. Next: rebuild the tile from
its tree (``make tile-final tile-views``) and sign it off again, then the top's placement, tree (judged at
each corner alone with ``flow/cluster/corner_check.tcl``), global route and a short detailed route.
