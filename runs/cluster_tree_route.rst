Top clock tree and routing
==========================

Synthesis S7 (commit 9119c8f), the tile's run-3 views, the top's grid with M2 rails as the tile's, repair
margins of 20. Placement P8 and its repair took the flow's WNS from -66.5 to +1.4 ps. Slack figures come from
``flow/cluster/corner_check.tcl``: one corner loaded a session, sign-off's SDC with scan_en held by the mode,
clock wires at M5 resistance and placement parasitics.

C1. The SDC stopped after the tree:

.. code-block:: text

   [ERROR STA-0128] master_pin must be a single port or pin.

The tree builder clones the driver of a clock root for every far cluster of sinks and builds no tree below
the clone. The AXI registers sit in two groups 360 um apart, so the clone of ``u_clkrst/u_axi_clk_buf``
drove 65 of them with no buffer, 420 ps apart from the rest, and the forwarded clock's ``-source`` matched
two pins. ``flow/cts_pre.tcl`` now fixes every cell that a generated clock is defined on, since a fixed
driver is never cloned, and the forwarded clock names the original buffer alone.

C2. The divider sat on a leaf of the core tree, so the AXI registers were clocked 330 to 470 ps after the
core registers, and the banks, hung four and five to a leaf net, up to 230 ps after their own registers.
``flow/cts_post.tcl`` now gives each bank clock pin a buffer of its own, fed from the net above the nearest
leaf buffer, and clocks a register that drives a generated clock from the root of its register tree.

C3. 637 leaf buffers, 9 to 10 buffers on a path, the 12 tiles on their own macro tree, 800 clock buffers.
The tiles' clock pins are reached 180 to 200 ps ahead of the core registers at SS, which matches the tile's
insertion delay in its Liberty view (179 ps at SS, 110 ps at FF). The repair after the tree inserted 953
hold buffers.

=========================  ==========  ==========  ==========  ==========
figure                     C2 slow     C2 fast     C3 slow     C3 fast
=========================  ==========  ==========  ==========  ==========
setup WNS (ps)             -8.2        +106.2      +4.8        +152.6
hold WNS (ps)              -255.2      -203.9      -72.4       -137.7
hold TNS (ps)              -7,032      -18,199     -829        -4,281
bank clock pins (ps)       632 to 795  402 to 570  609 to 639  374 to 402
=========================  ==========  ==========  ==========  ==========

The hold misses of C3 are the core-to-AXI paths (``u_regs`` into ``u_axi/s_axi_rdata``), where the AXI
registers arrive 750 to 872 ps after the clock port at SS. Their setup slack is above +150 ps.

G1. Global route from C3 needed six extra iterations and then had no overflow on any layer: usage 11.6%
on M2, 13.4% on M3, 8.7% in total, 800,510 um of wire. The twelve-micron channels carry the pass-through and
the column buses without a layer adjustment or blockage. The repair after global route then looped on the
core-to-AXI hold paths with both corners loaded:

.. code-block:: text

   190 |  0 |  384 |  0 |  +0.0% | -331.098 | -11371.611 | u_axi/req_addr[3]$_SDFFE_PN0P_/D

The mixed-corner view sees -331 ps, against -138 ps with the fast corner alone, and the repair made no
progress. It is now skipped (``SKIP_INCREMENTAL_REPAIR``), and the hold paths are left to an ECO on the
routed top, with the fast corner loaded alone.
