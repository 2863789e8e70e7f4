Run 15: the top rebuilt for the INJ_CTRL bank field mend
=========================================================

Top run 15 lays out the RTL of commit e1f9293, which mends design review V2 in ``gup_regs``: a write of the
INJ_CTRL bank field alone (byte strobe 1) in the cycle of an injected write kept the used arming and let it
flip a second word. The change is laid out once, as a new top run from synthesis, not as an ECO of top run
14. The tile is unchanged, so the build folder holds tile run 10's stages and views, which make kept
(``tile final: inputs unchanged, kept``), and the tile's sign-off of release 1.2 stands.

.. code-block:: text

   make cluster-final VIEW_STAGE=6_final             12:19 UTC, commit e1f9293
   make cluster-final VIEW_STAGE=6_final             14:18, commit 877ed20, after the first round stopped

The mend
--------

A done from a bank now clears the arming unless INJ_CTRL was written with byte strobe 3 in its cycle or the
one before (before: any write with strobe 3 or 1), and every bank is disarmed in the cycle after a done that
clears the arming. The cluster bench writes the bank field alone 4 cycles before to 4 cycles after a LOAD
row's handshake, naming the next element's bank or the armed bank again, with the armed bank's word in each
element of row 1 (54 cases in ``inj_rearm``, which ``ecc_inject`` runs too). On a copy of the tree with the
``gup_regs`` of commit e1f3d87, ``signoff run signoff/cluster.toml --only design,bench`` failed in
``ecc_inject`` with six cases of two flips from one arming, one for each variant and element:

.. code-block:: text

   bank 3 then 4 at offset 0: re0 im1, ARM 0 after the row, not one flip
   bank 4 then 5 at offset 0: re1 im2, ARM 0 after the row, not one flip
   bank 5 then 3 at offset +1: re2 next re0, ARM 1 after the row, not one flip
   bank 3 then 3 at offset 0: re0 next re0, ARM 1 after the row, not one flip
   bank 4 then 4 at offset 0: re1 im1, ARM 0 after the row, not one flip
   bank 5 then 5 at offset +1: re2 next re2, ARM 1 after the row, not one flip
   BENCH FAIL 6 errors

At commit c57b362 the bench run (``--only lock,design,bench``) passed all twelve runs, with ``ecc_inject``
at 186,511 cycles (181,543 before the cases). In every field case one word is flipped and ARM reads 0 after
the next row. Two behaviours that the rule allows remain. Every bank is disarmed for one cycle after any
INJ_CTRL write, so a write to the armed bank in that cycle is not flipped, and with the field naming bank 3
from bank 5 at offset 0 neither that row's bank 5 word nor its bank 3 words are flipped and ARM reads 1
until the next row. The check that ARM reads 0 after the next row did not fail on the old RTL in these
cases, so it is not shown to catch anything.

First ECO round stopped on GRT-0116
-----------------------------------

The new netlist placed differently from run 14. The tree step inserted 10,846 hold buffers (run 14: 9,402),
global routing ended with no overflow at 805,002 um (801,113), and the detailed route closed with 0
violations in 49 minutes. The first ECO round read setup -51.9 ps at SS and hold -37.0 ps at FF before its
repair (run 14: -36.9 and -42.1 ps), repaired 2,853 cells, and then stopped in the incremental global
route that ends its repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   eco: 2853 cells added or resized
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route reroutes only the nets of changed cells over a top that the route stage had cleared of
overflow only in its extra iterations, and it has no such iterations. The round then removes every signal
wire and routes the whole top again, so the guides' overflow is left to the detailed route: every round's
incremental global route now ends with ``-allow_congestion`` (commits 877ed20 and d7b500e). The rerun of the
first round printed ``GRT-0115`` (the same congestion as a warning), and no congestion report is written in
incremental mode, so the overflow's size was not read.

ECO rounds
----------

.. code-block:: text

   eco: after                                                    (E1, 2,853 cells added or resized)
   eco: setup slow -7.9 ps, TNS -7.9 ps
   eco: hold fast -1.8 ps, TNS -1.8 ps
   eco: after                                                    (E2, 6,628 cells added or resized)
   eco: setup slow 13.1 ps, TNS 0.0 ps
   eco: hold fast 18.3 ps, TNS 0.0 ps
   eco3: 1000 port registers of the register tree, mean clock arrival 480.1 ps at SS
   eco3: 33 port registers moved to a leaf near the mean
   eco3: after the clock moves: port registers' clock -36.3 ps from the first mean at worst (u_pass/group2_stage2\[4\]$_DFF_P_), 85 over 30 ps
   eco3: after the route: setup 13.2 ps at SS, 222.5 ps at FF; hold 9.1 ps at FF, 45.2 ps at SS
   eco4: after repair: setup 13.2 ps at SS, 222.5 ps at FF; hold 10.1 ps at FF, 45.2 ps at SS
   eco4: 2 cells added or resized

The first round's worst setup path after its route was the AXI read data (``u_axi/s_axi_rdata[26]``, -7.9
ps at SS), which the second round repaired. The third round left the port registers more spread than in run 14:
85 stayed beyond its 30 ps window after its moves (run 14: 1), because it moves a register only to a leaf
within 25 um whose output lies within 20 ps of the mean, and those had none.

Stage times
-----------

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
top synthesis                                   12:19        3           tile stages kept
top floorplan                                   12:22        1
top placement                                   12:23        7
top tree                                        12:31        3           10,846 hold buffers
top global route                                12:34        4           0 overflow
top detailed route                              12:38        48          0 violations
E1a                                             13:26        8           stopped, GRT-0116
E1                                              14:18        51
E2                                              15:09        50
E3                                              15:59        32          first route attempt closed
E4                                              16:31        40          first route attempt closed
final stage                                     17:11        7
record run (``placement``)                      17:18        1           ``--record``, own ``--out``
top sign-off, release bars                      17:18        51     14 jobs
own checks                                      17:23        39    nice 10, beside the top's sign-off
==============================================  ===========  ==========  =======================================

From its synthesis to its final stage the top took 4 hours 59 minutes (12:19 to 17:18 UTC), of which 44
minutes passed idle between the first round's stop and its rerun.

Sign-off
--------

At commit 3df3754, which holds the renewed cell area, ``signoff run signoff/cluster.toml --release -j 14``
gave:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1402 s
   PASS  gatesim      24 of 24 items passed, 1331 s
   PASS  routing      6 of 6 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 2028 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks (``make own-checks`` at nice 10, on the same sign-off folders) passed:

.. code-block:: text

   flat_sta: slow tiles 12, ports included: setup WNS 13.1 ps hold WNS 42.7 ps (not judged)
   flat_sta: fast tiles 12, ports included: setup WNS 219.6 ps hold WNS 10.1 ps (not judged)
   port_electrical: cluster SS, 1158 ports (12 tied, 0 over) ... worst slew 297.6 ps at scan_out[3] (limit 320.0)
   own checks: PASS

==========================================  ==================  ==================
figure (``signoff``)                        run 14              run 15
==========================================  ==================  ==================
setup at SS, ``func``                       +8.1 ps             +13.1 ps
hold at FF, ``func`` and ``shift``          +11.8, +11.8 ps     +10.1, +10.1 ps
setup at SS, ``shift`` (worst path)         +325.4 ps           +441.9 ps
port register skew at SS (``clk``)          41.4 ps             34.8 ps
clock pin slew at TT, limit 60 ps           45.2 ps             29.0 ps
static IR drop, limit 2%                    1.73%               1.73%
standard-cell area                          7,987.3 um2         8,093.4 um2
placed cells                                64,039              65,290
wire length                                 718,685 um          723,816 um
power at TT                                 229.4 mW            229.5 mW
synthesized cells                           42,562              42,297
mutants, all and control                    93.3%, 90%          93.3%, 90%
line and branch coverage                    95.8%, 93.9%        95.8%, 93.9%
==========================================  ==================  ==================

Sign-off's summary figure ``port_skew_ns`` reads 115.3 ps in run 15. It comes from the banks' read data
registers against their own limit of 0.5 ns (``g_bank[3].u_bank/rd_data[1]``), not from the 55.6 ps item of
``clk``, which reads 34.8 ps.

Not run
-------

One ``make signoff`` at one commit, ``make handoff``, ``make handoff-read``, ``make pass-abutted``, the tree
check, CI on an idle machine, and a measure of the overflow that E1's incremental global route left.
