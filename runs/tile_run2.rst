Tile run 2: M2 rails, margins and register names
================================================

Run 1's fixes (M2 rails, repair margins of 20, ``--no-implicit-memories``). Synthesis gave 32,469 cells, so
the 58% core grew to 84.56 x 84.51 um and the die to 86.741 um a side. Detailed routing took 33 minutes.
Sign-off now passed rtl, drc, slack and the rest, and one check failed:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 30 pins over; worst u_fma/significand_multiplier/_3607_/B1
                      0.3772 ns (at most 0.32)

All 30 pins hang on one net, driven by an INVx1 whose input is a TIEHI cell. At the floorplan the net drove
2 pins. Global placement's ``remove_buffers`` took out the buffers behind it and left the inverter driving
29 pins with 24 to 29 fF. Repair does not touch a constant net, while sign-off times it like any other.
``flow/tile/tie_constants.tcl`` now turns every buffer or inverter behind a tie cell into a tie cell of its
output's value before placement and gives each load its own tie cell.

Setup slack fell from +76.9 to +58.2 ps, on a path from the register file's operand B register through the
Booth selects into the first merge register of the FMA (16 cells, 983 ps of data path against 1,061 ps).

=========================  ===========  ===========
figure                     run 1        run 2
=========================  ===========  ===========
setup slack, SS            +76.9 ps     +58.2 ps
hold slack, FF             +17.5 ps     +17.3 ps
cells                      33,025       33,363
utilization                64.5%        64.7%
DRC markers (judged)       44           0
IR drop                    0.71%        0.28%
slew violations            9            30
=========================  ===========  ===========
