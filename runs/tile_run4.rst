Tile run 4: rebuild from the committed files
============================================

The shared tree scripts (``flow/cts_pre.tcl`` and ``flow/cts_post.tcl``) gained the top's bank and divider
steps after tile run 3, so the committed files rebuild the tile from its clock tree. Run 4 rebuilt it from
an empty build folder, synthesis to GDS, at ``FLOW_CORES=6`` as before (``make tile-final``, then ``make
tile-views``), and ``signoff run signoff/tile.toml -j 6 --record`` judged it:

.. code-block:: text

   figures: synth_cells=32469 die_area_um2=7524 core_area_um2=7146.5 cell_area_um2=4596 wire_length_um=2.566e+05
   power_mw=13.031 period_ns=1.111 setup_slack_ns=0.025025 hold_slack_ns=0.017643 timed_endpoints=16410
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The bank and divider steps find nothing in the tile, and every figure equals run 3's, so ``runs/signoff.csv``
did not change. The detailed router ended with no violation. The run took 53 minutes to GDS on this
machine, 39 of them in detailed routing, and the views written from it (one corner a session) are the ones
that the top's runs from P9 on read.
