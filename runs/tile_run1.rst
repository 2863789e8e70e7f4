Tile run 1: first routed tile
=============================

Tile RTL of commit 79ce0f1 (unchanged since), flow as committed in 98e6b9a, ``make tile-final`` with 6
threads. The first attempt at this flow stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  place5110
   [INFO DPL-0035]  u_rf/place4790
   [ERROR DPL-0036] Detailed placement failed.

Both cells are buffers that ``repair_design`` added after global placement. They belong to no group, yet
global placement left them inside the register file's fence, where the legalizer finds no site it may use.
The fences only shape global placement, so ``flow/tile/release_fences.tcl`` now removes the groups and
regions before legalization. Detailed placement then passed with a largest move of a few um.

The routed tile met timing at sign-off (setup +76.9 ps at SS, hold +17.5 ps at FF, IR drop 0.71%), and the
full ``signoff run`` failed four checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 9 pins over; worst u_rf/place3871/A 0.3346 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst u_rf/_11400_/Y 23.32 fF (at most 23.04)
   FAIL  rtl          fail registers: 96 of 4112 registers' next states differ from the RTL
   FAIL  drc          fail rule/V1.S.3: 44 of 'Min. corner-to-corner spacing between two V1 instances'
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught

Causes and fixes:

- Repair ran without margins, and extraction put nine register-file pins up to 5% over the slow corner's
  320 ps slew. SLEW_MARGIN and CAP_MARGIN are now 20.
- Yosys took the receive buffer (``logic [63:0] buffer [15]``) as a memory and merged its words into wide
  rows, differently from the sign-off reader. ``--no-implicit-memories`` now keeps the array as registers.
- Every V1.S.3 marker sat under an M5 strap, where our grid dropped V1 cuts from M1 rails straight into the
  strap's via stack. The grid now doubles the rails on M2 and stacks from there, as the platform's does.
- The mutant survivors needed new tile runs (commit 8b40b6f).

=========================  ===========
figure                     run 1
=========================  ===========
setup slack, SS            +76.9 ps
hold slack, FF             +17.5 ps
cells                      33,025
cell area                  4,557 um2
utilization                64.5%
DRC markers (judged)       44
IR drop                    0.71%
=========================  ===========
