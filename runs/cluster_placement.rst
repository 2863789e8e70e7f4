Top placement: fences, routability and the placed top at +6.8 ps
=================================================================

The top holds the tile array above the nine banks, with channels of 11.95 um, the scheduler fenced at the
middle of the south edge and the pass-through groups fenced in three channels. Figures are sign-off's
functional view (scan_en held low, slow corner, ideal clock, placement parasitics).

P1 (16 tiles, synthesis S2). Global placement with the scheduler fence filled to 60% stalled at an overflow
of 0.90 after 1,100 iterations; with 40% it converged. Detailed placement then failed:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 432 instances:
   [INFO DPL-0035]  u_sched/wire25824
   Error: detail_place.tcl, 38 DPL-0036

All 432 were crossbar, fabric and repair cells left inside the scheduler's fence, which legalization treats
as closed to other cells. The fences are now released before detailed placement
(``flow/cluster/release_fences.tcl``). P1 placed at -480.1 ps: 6,440 of 8,480 failing endpoints started at
the core reset synchronizer, and the worst path was a 27-level issue decision in the scheduler. Both went
with the RTL passes.

P3 and P4 (16 tiles). A repair after detailed placement took the flow's WNS from -278.5 to -83.3 ps. The
scan ports of chains 0 to 7 sat on the north edge, 300 to 400 um from the first tile row (-79.9 ps on
``scan_out[0]`` in functional mode), and now sit beside their tile pairs on the west and east edges.

P5 (12 tiles). Routability-driven global placement did not converge (overflow 0.83 after 8,090 iterations,
about 20 minutes); in P1 to P4 it had also given up at a weighted congestion of 1.11 to 1.25. It is off
from P6, and congestion is judged at global route.

=========================  ==========  ==========  ==========
figure                     P1          P4          P6
=========================  ==========  ==========  ==========
tiles                      16          16          12
synthesis                  S2          S4          S6
WNS, SS                    -480.1 ps   -71.5 ps    +6.8 ps
TNS, SS                    -1,052 ns   -372 ps     0
worst hold (ideal clock)   -0.1 ps     +1.4 ps     -9.0 ps
placed cells               98,368      58,285      43,229
die                        410.8 x     410.8 x     411.3 x
                           602.6 um    602.6 um    503.3 um
=========================  ==========  ==========  ==========

P6's worst paths: ``u_regs`` to ``status[0]`` (+6.8 ps), the up chain into the scheduler (+16.5 ps), AXI
read data (+17.9 ps), fill data (+50.4 ps), bank read through ECC (+124.2 ps). ``check_floorplan.tcl``
passed, and ``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
sdc passing. The hold figure is before any hold repair.
