Tile run 3: tie cells for constant nets
=======================================

Run 2 with ``flow/tile/tie_constants.tcl``, which replaced 40 buffers and inverters behind tie cells and
inserted 173 TIELO and 115 TIEHI cells. Detailed routing took 40 minutes. The full sign-off passed every
check except the run record, which needs ``--record`` once:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for tile

Setup slack fell from +58.2 to +25.0 ps, on the same kind of path as run 2 (``u_rf/operand_b[23]`` to
``u_fma/s1_merge_majority[19]``), with the Booth select net buffered by one BUFx3 into 37 pins and then a
NOR2x2 into 21. Only the tie cells changed, so the margin on this path depends on where placement puts that
fanout. Registering the Booth selects, or a second operand B register for half of the partial products,
would remove most of it. That is an RTL change after the full pass, and has not been made.

=========================  ===========  ===========
figure                     run 2        run 3
=========================  ===========  ===========
setup slack, SS            +58.2 ps     +25.0 ps
hold slack, FF             +17.3 ps     +17.6 ps
clock latency, SS          182 ps       182 ps
clock skew                 23 ps        20 ps
cells                      33,363       33,457
cell area                  4,593 um2    4,596 um2
utilization                64.7%        64.8%
DRC markers (judged)       0            0
IR drop                    0.28%        0.29%
power                      13.0 mW      13.0 mW
slew violations            30           0
=========================  ===========  ===========
