Top run 9: ECO routes in a process of their own, slew margin, scan enable timed in shift
========================================================================================

Run 9 rebuilds the top from the third ECO round on. Its inputs up to the second round are those of run 8
(the stages to E2 were kept by their stamps, so run 9's E2 is run 8's), and the third and fourth rounds,
the final stage and sign-off ran from the files of commit 42e3979. The tile is tile run 6, unchanged. Flow
stages ran at the thread counts of ``flow/flow.mk``. Slack figures before the final stage come from an ECO
stage's own report with both corners loaded.

Changes
-------

==================================================  ======================================================================
change                                              report line that called for it
==================================================  ======================================================================
the third and fourth rounds write their database    ``eco3: wire of net17481 removed after DRT-1231, route attempt 2``
after the incremental global route and route it     and ``[INFO DRT-0199] Number of violations = 247.`` at the end of
in a new OpenROAD process                           run 8's third round, whose route retried in the process that had
(``flow/cluster/eco_route.tcl``); on DRT-1231 the   repaired the design and whose closing violations nothing counted
next attempt starts from the same database with
the named nets' wires removed; a router error,
any closing violation or an unrouted net fails
the stage
the third round also mends pins within 10% of the   ``slew/func/SS: 0 pins over; worst``
slew limit at SS, and puts a BUFx4f repeater        ``g_tile[5].u_station/bus_out_data[61]$_DFF_P_/SI``
halfway along a net that sizing cannot mend,        ``0.3187 ns (at most 0.32)`` (electrical, run 8)
outside any macro that the net runs round
(``flow/cluster/eco_last.tcl``)
``scan_en`` is timed in ``shift`` as an ordinary    ``scan_en`` held at 1 by case analysis in both sign-off modes, so
input within the 4 ns shift budget, at both levels  its tree and the capture paths were never timed
(``constraints/*_shift.sdc``)
==================================================  ======================================================================

E3: the third round
-------------------

The round read run 8's second-round database, so its opening view and its clock moves are run 8's:

.. code-block:: text

   eco3: before: setup -3.8 ps at SS, hold 16.6 ps at FF, hold 43.6 ps at SS
   eco3: 55 port registers moved to a leaf near the mean
   eco3: after the clock moves: port registers' clock -52.7 ps from the first mean at worst (u_clkrst/u_sync_port/stage\[1\]$_DFF_PN0_), 86 over 40 ps

With the wider slew bound, 102 pins read more than 288 ps at SS in the round's view (run 8's round found 1
over 320 ps). Twenty-two drivers were sized to LVT cells that leave the pin under 259 ps, among them the
placement buffers in front of tile inputs (``place10467 BUFx2_ASAP7_75t_R to BUFx5_ASAP7_75t_L for
g_tile[2].u_tile/dn_data[31] at 397.97 ps, now 258.8 ps``). Tile inputs have no slew limit in the tile's
Liberty view, so sign-off's slew check does not list them, and run 8 left them as they were.

The two pins that set run 8's slew margin sit in the channels on either side of tile 1, on one net from a
BUFx24 in the centre column. The tiles block M1 to M6 and the top routes only up to M7, which runs
vertically, so that net runs round the tile, and no cell size mends a wire of that length. The round put
a repeater below the tile, halfway along the shorter way round:

.. code-block:: text

   eco3: g_tile[5].u_station/_0656_/A at 316.28 ps: the net from place11697 runs round g_tile\[1\].u_tile
   eco3: g_tile[5].u_station/_0656_/A at 316.28 ps: slew_repeater_2 at (156.5, 188.8) between place11697 and the pin
   eco3: 72 pins within 10% of the slew limit at SS after sizing, 2 repeaters
   eco3: after repair: setup 13.5 ps at SS, hold 11.0 ps at FF, hold 33.1 ps at SS
   eco3: 35 cells added or resized

The 72 pins left are all ``pass_out_data`` ports of the pass-through bus (``pass_out_data[82] at
426.80 ps: a port, left as it is``), which the round does not size. Sign-off's slew check reads cell pins
and does not list them either. They are left open below.

The route ran in its own process from ``5_6_eco3_groute.odb``. The first two attempts stopped on the same
two pins as run 8's third round, neither on a net that the round had changed, and each wrote the pin for
the next attempt:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 81 eco3: attempt 1 stopped on DRT-1231 at 1 pins
   eco3: wire of net12008 removed for the pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE named by attempt 1
   eco3: wire of net17481 removed for the pin u_sched/cfg_data\[1\]$_DFFE_PP_/SI named by attempt 2
   [INFO DRT-0199]   Number of violations = 606.
   [INFO DRT-0199]   Number of violations = 0.
   eco3: attempt 3 closed with 0 violations, 0 in .../eco3_route_drc.rpt
   eco3: after the route: setup 13.6 ps at SS, 212.4 ps at FF; hold -5.2 ps at FF, 11.6 ps at SS

Run 8's third attempt, in the process that had repaired the design and had already failed twice, closed
with 247 violations. The same database and the same two removed wires, routed in a new process, closed
with none. No pin was over the slew limit at SS in the round's closing report.

E4: the fourth round
--------------------

.. code-block:: text

   eco4: before: setup 13.6 ps at SS, 212.4 ps at FF; hold -5.2 ps at FF, 11.6 ps at SS
   eco4: after repair: setup 13.6 ps at SS, 212.4 ps at FF; hold 10.9 ps at FF, 43.6 ps at SS
   eco4: 24 cells added or resized
   eco4: attempt 1 closed with 0 violations, 0 in .../eco4_route_drc.rpt
   eco4: after the route: setup 14.4 ps at SS, 211.5 ps at FF; hold 10.5 ps at FF, 43.6 ps at SS

The 24 cells are hold buffers. ``eco4: wires of 0 nets removed`` has the cause traced in ECO rounds' counts
and wires: the hold repair deletes the wires of the nets it changes as it goes.

Stage times
-----------

By the machine's clock, from the file times of the stage logs:

==============================================  =========  ==========================================
stage                                           minutes    of which
==============================================  =========  ==========================================
E3, repair and global route                     2
E3, detailed route                              76         18.6 and 28.0 in the two attempts stopped by
                                                           DRT-1231, 24.5 routing in the third, the rest
                                                           extraction and reports
E4, repair and global route                     2
E4, detailed route                              29         24.5 routing
final stage                                     8
==============================================  =========  ==========================================

Routing each round in a process of its own costs the router's pin access over the whole top at every
attempt, and the two attempts that DRT-1231 stopped took 47 of E3's 78 minutes. Both stopped on pins that
the round had not touched, the same pins as in run 8. Naming such pins before the first attempt would
save that time, but no check that does so has been written, so the stage relies on the retry.

Sign-off
--------

The shift mode now times ``scan_en``, so the first release run of the top failed crossings on the two reset
inputs in ``shift``, whose ``[[crossing]]`` entry named ``func`` only:

.. code-block:: text

   fail unlisted/shift: 12 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_clkrst.u_sync_port.stage[1] (clk), ...

With ``scan_en`` free, the capture cycles of ``shift`` take the resets as ``func`` does, and the entry now
names both modes. The timed endpoints of the top rose from 35,740 to 43,704 with the capture paths in
``shift``, so a full ``signoff run signoff/cluster.toml --record`` renewed ``runs/signoff.csv``. It passed
every check but gate-level simulation:

.. code-block:: text

   fail synth/test=drain_stall: fails from seed3: BENCH FAIL 2 errors
   ERROR bench 1: cycle 17579: drain beats after the hold in the order LLLHLHLHLLHHLH, not in turn

The drain order check of ``drain_stall`` expects both drain sources to have beats waiting when a 600-cycle
hold ends. Gate-level simulation runs each case at three simulator seeds, and the seed also drives the
bench's own random stalls. At seed 3 no halo request was waiting when the hold ended, and the first two
beats were both LINK rows. Seeds 1 and 2, the all-ones run and the RTL run read ``LHLHLHHH...`` or
``LHLHLL...``. The arbiter took what was waiting, so the miss is in the bench's premise and not in the
design. The check stays as it is, and the miss is listed in ``signoff/pending``.

==========================================  ==================  ==================
figure                                      run 8               run 9
==========================================  ==================  ==================
setup at SS, ``func``                       +13.6 ps            +14.4 ps
hold at FF, ``func``                        +8.9 ps             +10.5 ps
hold at FF, ``shift``                       +8.9 ps             +7.5 ps
``scan_en`` setup at SS, ``shift``          not timed           +481.1 ps
port register skew at SS (limit 55.6 ps)    54.5 ps             54.6 ps
worst slew at SS (limit 320 ps)             318.7 ps            299.7 ps
clock pin slew at TT (limit 60 ps)          33.6 ps             33.6 ps
IR drop, VDD and VSS                        1.65%, 1.74%        1.65%, 1.74%
power at TT                                 230.0 mW            230.0 mW
standard-cell area                          7,934.8 um2         7,935.3 um2
wire length                                 711,053 um          711,156 um
timed endpoints                             35,740              43,704
==========================================  ==================  ==================

The slew margin grew from 1.3 to 20.3 ps. The worst pin is now ``g_tile[5].u_station/dn_valid/SI``, a
station flop in the channel beside tile 1. The skew margin did not change: the pass-through stage-1
registers above the top row of tiles still set it (``u_pass/group2_stage1[13]`` at 518.8 ps against a mean
of 464.2 ps). Their leaves are fed from the trunk buffers ``clkbuf_trunk_8`` and ``clkbuf_trunk_9`` in the
channel below tile 9 through ``clkbuf_far_9`` and ``clkbuf_far_11``, over about 120 um of clock wire from
trunk to far buffer (75 to 90 ps at SS in E2's view), since the tiles block M1 to M6 and the wire runs round
tile 9. No leaf or level net near the mean lies within reach of them, which the third round already
reports (``no level net within 70 um``). Widening that margin needs a level of the tree in the band above
the top row, a change to the tree step that reruns the top from there, and it was not made in this run.

``scan_en`` reaches the top's scan flops through a chain of about 40 placement buffers (BUFx3 and BUFx5,
each with some 40 loads and the next buffer), built by the design repair at placement. It arrives 5.4 ns
after the port at SS and meets its 4 ns budget with 481 ps to spare. Its hold at FF, +7.5 ps to a
pass-through scan enable, is now the top's worst hold. A buffer tree would shorten the chain, but that needs
a new placement.

The release ``make signoff`` at commit eede7a6 (99 minutes, every stage kept by its stamp) then gave:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cluster (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults
   flat_sta: fast tiles 12, between registers: setup WNS 337.2 ps hold WNS 7.9 ps
   scan_shift cluster: PASS, 56960 scan flops on every chain
   own checks: PASS
   make signoff: failed: cluster

With the release bars a listed miss still fails the run, so the top is not signed off. Its figures are
those of the ``--record`` run above, on the same database.

Not checked or still open
-------------------------

- The 72 ``pass_out_data`` ports over 288 ps at SS in E3's view, up to 426.8 ps, are not mended, and
  sign-off's slew check does not read ports. The next cluster's pass-through inputs see that slew.
- No pin access check runs before the first route attempt, so DRT-1231 costs a whole attempt.
- The scripts' own counts of added cells, and their removal of wires already deleted by the repair, were
  traced (``cluster_eco_readings.rst``) but not changed, since a change reruns the round.
