Run 10: ``make signoff`` from an empty build folder at one commit
=================================================================

Tile run 7 and top run 10 were built by one ``make signoff JOBS=10`` (release bars, ``SIGNOFF_ARGS`` at its
default ``--release``) started at 21:48 UTC on an empty build folder, from a clean checkout of commit
1c56bc5. Between release 1.0 (commit eede7a6) and 1c56bc5 only the cluster bench, ``signoff/pending`` (now
empty), the documents and the run records changed: the RTL, the constraints, the flow scripts and the
sign-off configuration are those of release 1.0. The flow stages ran at the thread counts of
``flow/flow.mk``. ``.ci/run`` ran on a clean clone of the same commit beside the tile's flow for its first
16 minutes.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - line that called for it
   * - ``drain_stall`` reads the round robin at the first HALO_REQ beat that follows a LINK beat: the beat
       after it must be a LINK beat. The first four beats no longer have to alternate.
     - ``fail synth/test=drain_stall: fails from seed3: ... drain beats after the hold in the order
       LLLHLHLHLLHHLH, not in turn`` (top run 9 sign-off); the check assumed a halo request waiting when the
       hold ended, which the bench's own random stalls at that seed did not leave
   * - the cluster bench starts both resets high and lowers them 50 ps before the first clock edge
     - ``ERROR axi 1: write to 10 not answered`` and ``ERROR axi 1: write response with no write open``
       (RTL bench, ``+verilator+rand+reset+2`` at simulator seeds 5, 7, 9 and 14 of 18, a probe outside
       sign-off)

The probe and its cause are in the verification plan of the Gauge-update cluster specification (random
starts). With both changes all twelve RTL runs passed at simulator seeds 1 to 3 and from all ones, and
``drain_stall`` at seeds 1 to 7. The sticky-arbiter mutant (``!source_found`` stuck at 1 in
``gup_fabric``), built into the RTL by hand, failed ``drain_stall`` at seeds 1, 2, 4, 5 and 7 and passed
at 3 and 6:

.. code-block:: text

   fix seed 3: drain beats after a hold of 600 cycles: LLLHLHLHLLHHLH BENCH PASS
   mut seed 1: drain beats after a hold of 600 cycles: LLLHHHHHHHLLHHHLH ERROR bench 1: cycle 17505: drain beats after the hold in the order LLLHHHHHHHLLHHHLH, not in turn once both sources wait
   mut seed 3: drain beats after a hold of 600 cycles: LLLHLHHLLLHHHL BENCH PASS

Stage times
-----------

By the machine's clock, from the stage logs (``Elapsed time`` where ORFS prints it, else the file times):

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
tile synthesis, floorplan, placement            21:48        5.7
tile tree and global route                      21:54        7.2
tile detailed route                             22:01        43.3        run 8: 35.6; ``.ci/run`` ran beside it
                                                                         for its first 4 minutes
tile final stage and views                      22:44        4.0
tile sign-off (3 jobs, beside the top)          22:48        16          ``SIGNOFF PASS tile: 28 passed``
top synthesis and floorplan                     22:48        3.3
top placement                                   22:51        6.0
top tree                                        22:57        2.4
top global route                                23:00        3.0
top detailed route                              23:03        38.2        run 8: 34.0
E1 (whole top routed again)                     23:41        49.2        run 8: 43
E2 (whole top routed again)                     00:30        45.4        run 8: 43
E3, repair and global route                     01:16        1.9
E3, route attempt 1                             01:18        13.9        stopped by DRT-1231, as in run 9
E3, route attempt 2                             01:32        28.5        stopped by DRT-1231 on
                                                                         ``u_sched/cfg_data[1]/SI``, as in run 9
E3, route attempt 3, extraction, reports        02:01        30.1        0 violations
E4, repair and global route                     02:31        1.9
E4, route attempt 1, extraction, reports        02:33        29.4        0 violations
final stage, first start                        03:02        2.5         stopped with the session in the
                                                                         final extraction
final stage, resumed from its stamp             03:19        7.2         the same commit's files, in a new
                                                                         session
tile sign-off again (3 jobs, beside the top)    03:20        18          ``SIGNOFF PASS tile: 28 passed``
top sign-off (10 jobs)                          03:38        58          ``SIGNOFF PASS cluster: 30 passed``
own checks                                      04:36        26          ``own checks: PASS``; beside a route
                                                                         at 12 threads from 04:36
==============================================  ===========  ==========  =======================================

Every stage repeated its earlier result. The tile's sign-off gave tile run 6's figures to the last digit
(setup +25.0 ps at SS, hold +17.6 ps at FF, 4,596 um2, 13.031 mW). The top's tree step added the same 30
level buffers and 9,834 hold buffers as run 8, global route read the same 790,788 um, and the first ECO
round read the same views before (setup -29.3 ps at SS, hold -32.7 ps at FF) and after its route (setup
+11.4 ps, hold +4.2 ps) as run 8.

The second round's view after its route and the third round's lines up to its route equal run 8's and
run 9's:

.. code-block:: text

   eco: after
   eco: setup slow -3.8 ps, TNS -19.5 ps
   eco: hold fast 16.6 ps, TNS 0.0 ps
   eco: 1 pins over the slew limit at SS after the route
   eco3: 72 pins within 10% of the slew limit at SS after sizing, 2 repeaters
   eco3: after repair: setup 13.5 ps at SS, hold 11.0 ps at FF, hold 33.1 ps at SS
   eco3: 35 cells added or resized
   [ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point
   Error: eco_route.tcl, 81 eco3: attempt 1 stopped on DRT-1231 at 1 pins
   eco3: attempt 3 closed with 0 violations, 0 in .../eco3_route_drc.rpt
   eco3: after the route: setup 13.6 ps at SS, 212.4 ps at FF; hold -5.2 ps at FF, 11.6 ps at SS

E3 took 74.7 minutes, 42.4 of them in the two stopped attempts. E4 then repaired hold with the same 24 BUFx2
cells as in run 9.

The third round stops on the same untouched pin in every run that starts from E2's database. One cause
was ruled out on run 9's databases (a scratch odb comparison, not a stage of the flow): no cell within 2 um
of ``u_sched/read_hist_bank[3][1]`` or of ``u_sched/cfg_data[1]``, the pin of attempt 2, was added, moved
or resized between E2's database (``5_5_eco2.odb``) and E3's database after global route
(``5_6_eco3_groute.odb``), so no changed neighbour takes the pins' access. The cause is still open.

Sign-off
--------

The machine's session ended at about 03:05 UTC, while the final stage's report was extracting the routed
top, and every process of the run stopped with it. In the next session the same checkout, still at commit
1c56bc5 with no file changed (``git status`` empty), ran ``make signoff JOBS=10`` again at 03:19:55. Every
stage up to E4 was kept by its stamp (``cluster eco4: inputs unchanged, kept``), the final stage ran again
from its start, the tile's sign-off ran again, and the command ended at 05:02:35 with exit status 0 after
6,160 s:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_sta: slow tiles 12, between registers: setup WNS 14.4 ps hold WNS 43.6 ps
   flat_sta: fast tiles 12, between registers: setup WNS 337.2 ps hold WNS 7.9 ps
   scan_shift tile: PASS, 4084 scan flops on every chain
   scan_shift cluster: PASS, 56960 scan flops on every chain
   395 samples, 0 unknown
   XCHECK PASS
   vt_share: cells 64228, RVT 49422, LVT 14806, SLVT 0 (0.0%, limit 35.0%)
   check_floorplan tile: all passed
   check_floorplan cluster: all passed
   rf_table: PASS
   own checks: PASS
   make signoff rc=0 at 2026-12-25T05:02:35Z, 6160 s

Both levels are signed off under the release bars, with ``signoff/pending`` empty, and the record check
compared the top's figures with ``runs/signoff.csv`` (``record 19 of 19 items passed``). The top's final
netlist and final DEF are byte for byte those of run 9, and its final SPEF differs from run 9's only in its
date line, so the figures are run 9's:

==========================================  ==================  ==================
figure (``signoff``, release bars)          run 9               run 10
==========================================  ==================  ==================
setup at SS, ``func``                       +14.4 ps            +14.4 ps
hold at FF, ``func``                        +10.5 ps            +10.5 ps
hold at FF, ``shift``                       +7.5 ps             +7.5 ps
``scan_en`` setup at SS, ``shift``          +481.1 ps           +481.1 ps
port register skew at SS (limit 55.6 ps)    54.6 ps             54.6 ps
worst slew at SS (limit 320 ps)             299.7 ps            299.7 ps
clock pin slew at TT (limit 60 ps)          33.6 ps             33.6 ps
IR drop, VDD and VSS                        1.65%, 1.74%        1.65%, 1.74%
power at TT                                 230.0 mW            230.0 mW
standard-cell area                          7,935.3 um2         7,935.3 um2
wire length                                 711,156 um          711,156 um
router violations                           0                   0
timed endpoints                             43,704              43,704
verdict                                     SIGNOFF FAIL        SIGNOFF PASS
                                            (gatesim)
==========================================  ==================  ==================

The tile's sign-off gave tile run 6's figures (setup +25.0 ps at SS, hold +17.6 ps at FF, 4,596.0 um2,
13.031 mW). The routed picture ``cluster_final.png`` was made from run 9's final database; run 10's final
DEF is the same file, so the picture was not made again.

Run time
--------

The run took 317 minutes in the first session (21:48 to about 03:05) and 103 minutes in the second, 420
minutes in all. Of these, 18 minutes (the tile's sign-off run a second time) and about 3 minutes (the final
stage's stopped start) were spent only because the run was resumed, which leaves about 400 minutes, or
6.7 hours, for one uninterrupted run. The top's four ECO rounds took 201 minutes of it (E1 49.2, E2 45.4, E3 74.7, E4 31.3).

Where the time goes
-------------------

The top's four ECO rounds take most of the run. E1 and E2 each route the whole top again (49 and 45
minutes here), because an incremental route on a database that the round had extracted broke 3,505 nets in
run 8 (``cluster_eco_readings.rst``); their hold margins of 25 and 35 ps were set to cover hold moving by up
to 36 ps with the clock wires in such a full route, and they added 2,904 and 6,466 hold buffers in run 8.
E3 loses two route attempts to DRT-1231 on pins it did not touch (47 minutes in run 9), and every attempt
pays the router's setup over the whole top.

What the route leaves for the rounds to repair sets their number, and a full reroute sets their length.
The change that would shorten the flow at that cause is for E1 and E2 to route only the nets they change,
as E3 and E4 already do (``flow/cluster/eco_route.tcl``), with their opening view read from a SPEF written
by a separate session, so that the database the round routes is never extracted. Without a full reroute
the clock wires keep their place, the hold margins can come down, and E1 and E2 can become one round.

Trial T1: the first two rounds as one, routing only their changes
-----------------------------------------------------------------

Trial T1 tried that change on a copy of run 9's build folder, whose stamps up to E4 equal run 10's, beside
run 10's sign-off. Its scripts are commit 8cdb105 on the branch ``eco-inc``, not on ``main``: a session of
its own extracts the route stage's database into a SPEF (``flow/cluster/eco_extract.tcl``), and the first
round reads the same database unextracted with that SPEF, repairs slew as E2 does (``eco_slew.tcl``), setup
with a 15 ps margin and hold with a 20 ps margin, writes its database after the incremental global route,
and routes only the nets on changed cells in a process of its own (``eco_route.tcl``). E2 is left out.

.. code-block:: text

   eco: before
   eco: setup slow -29.3 ps, TNS -534.4 ps
   eco: hold fast -32.7 ps, TNS -1018.9 ps
   eco: 214 pins over the slew limit at SS
   eco: 13 signal drivers sized up, 0 pins over the slew limit at SS
   eco: 1772 cells added or resized
   eco: 3360 nets on changed cells, 1430 without a wire after the repair, 1930 wires removed
   eco: after repair
   eco: setup slow 19.2 ps, TNS 0.0 ps
   eco: hold fast 20.0 ps, TNS 0.0 ps

The extraction and the repair took 3.6 minutes, and the round changed 1,772 cells where run 10's E1 and E2
changed 2,920 and 7,156. The route did not close:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6836.      (iteration 0, 11.6 minutes)
   [INFO DRT-0199]   Number of violations = 210.       (iteration 1, 11.6 minutes)
   [ERROR DRT-1231] Pin g_bank\[5\].u_bank/ram_wdata\[23\]$_DFF_P_/SI does not have access point
   Error: eco_route.tcl, 81 eco1: attempt 1 stopped on DRT-1231 at 1 pins
   [ERROR DRT-1231] Pin g_tile\[6\].u_station/chain_out_data\[11\]$_DFFE_PN_/SE does not have access point
   Error: eco_route.tcl, 81 eco1: attempt 2 stopped on DRT-1231 at 1 pins

Both attempts stopped in iteration 2, after 26.7 and 26.8 minutes, so the round's route costs about as much
as a full reroute before any retry: the 3,360 changed nets are spread over the whole top, and the first
iteration met 6,836 violations among the existing wires. The first try of attempt 1 had been stopped by the
operating system for lack of memory at 04:03, beside the top's sign-off; the attempts above ran after it.
The third attempt was stopped by hand, since the trial had shown what it was to show, and the trial's
timing after a route was not read. Both pins that stopped it are among the nine that the pin check names
on the trial's database before the route (``cluster_pin_access.rst``).

T1 therefore does not shorten the flow as it stands: a merged round saves E2 (45 minutes) only if its route
closes at the first attempt, and its route is as long as a full one. The cause of the stops is traced in
``cluster_pin_access.rst``, and removing the named nets' wires before the first attempt is the next change;
a merged round routed that way was not tried.
