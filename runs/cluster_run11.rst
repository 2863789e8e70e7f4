Run 11: the pin check before the ECO routes
============================================

Top run 11 rebuilt the top from its third ECO round with the pin check in front of the third and fourth
rounds' detailed routes, and signed off both levels. It was one ``make signoff JOBS=10`` (release bars) at
commit 426179b, started at 05:27 UTC on a copy of run 10's build folder, so it is not a build from empty:
every stage up to E2 was kept by its stamp (``cluster eco2: inputs unchanged, kept``), and those stages are
run 10's, built from empty at commit 1c56bc5 with the same inputs. E3, E4 and the final stage ran again,
since ``eco_route.tcl`` and the two rounds' stamps changed, and the tile's and the top's sign-off and the
own checks ran again. ``main`` carries commit 426179b from its merge.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - line that called for it
   * - Before the first route attempt of E3 and E4 the pin check (``flow/cluster/pin_check.tcl``,
       ``scripts/pin_check.py``) names the pins at risk in ``<round>_route_0.pins``, and the first attempt
       removes their nets' wires, as a retry did after a stop. Its two scripts join both rounds' stamps.
     - ``[ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point`` and
       the same for ``u_sched/cfg_data\[1\]$_DFFE_PP_/SI`` (run 10, E3 attempts 1 and 2, 42.4 of E3's 74.7
       minutes); the cause is in ``cluster_pin_access.rst``

The rounds
----------

.. code-block:: text

   eco3: after repair: setup 13.5 ps at SS, hold 11.0 ps at FF, hold 33.1 ps at SS
   eco3: 35 cells added or resized
   pin_check: 12 of 197658 pins on nets with a wire are at risk
   eco3: wire of net12008 removed for the pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE named by the pin check
   eco3: wire of net17481 removed for the pin u_sched/cfg_data\[1\]$_DFFE_PP_/SI named by the pin check
   eco3: attempt 1 closed with 0 violations, 0 in .../eco3_route_drc.rpt
   eco3: after the route: setup 13.6 ps at SS, 212.4 ps at FF; hold -5.2 ps at FF, 11.6 ps at SS
   eco4: after repair: setup 13.6 ps at SS, 212.4 ps at FF; hold 10.9 ps at FF, 43.6 ps at SS
   eco4: 24 cells added or resized
   pin_check: 0 of 198137 pins on nets with a wire are at risk
   eco4: attempt 1 closed with 0 violations, 0 in .../eco4_route_drc.rpt
   eco4: after the route: setup 14.4 ps at SS, 211.5 ps at FF; hold 10.5 ps at FF, 43.6 ps at SS

The pin check named the same 12 pins as on run 10's E3 input (``cluster_pin_access.rst``), the first attempt
removed their nets' wires and closed with 0 violations, where run 10's E3 needed three attempts. Its
iterations read 705, 60, 41, 1 and 0 violations in 24.7 minutes of the router's own time (run 10's third attempt, with
two nets' wires removed: 25.7 minutes). The round's view after its route, E4's
repair (the same 24 hold buffers) and E4's route, whose iterations read the same counts as in run 10 (85,
23, 23, 1, 0), equal run 10's to the figures printed. On E4's input the check named no pin: the E3 route
had left no wire end on a grid line inside a pin of its net.

Stage times
-----------

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
stages up to E2                                 05:27        0           kept by their stamps (run 10)
tile sign-off (3 jobs, beside the top)          05:27        17          ``SIGNOFF PASS tile: 28 passed``
E3, repair and global route                     05:27        1.8
E3, pin check                                   05:29        0.4         12 pins named
E3, route attempt 1, extraction, reports        05:29        28.7        0 violations; run 10: 74.7 minutes
                                                                         for E3, three attempts
E4, repair and global route                     05:58        1.6
E4, pin check                                   06:00        0.4         no pin named
E4, route attempt 1, extraction, reports        06:00        26.3        0 violations
final stage                                     06:26        6.5
top sign-off (10 jobs)                          06:33        50          ``SIGNOFF PASS cluster: 30 passed``
own checks                                      07:23        23.5        ``own checks: PASS``
==============================================  ===========  ==========  =======================================

E3 took 30.9 minutes against run 10's 74.7. With the check, a build from empty would take about 44
minutes less than run 10's 400 minutes of run time, about 5.9 hours; that was not run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_sta: slow tiles 12, between registers: setup WNS 14.4 ps hold WNS 43.6 ps
   flat_sta: fast tiles 12, between registers: setup WNS 337.2 ps hold WNS 7.9 ps
   scan_shift tile: PASS, 4084 scan flops on every chain
   scan_shift cluster: PASS, 56960 scan flops on every chain
   395 samples, 0 unknown
   XCHECK PASS
   check_floorplan tile: all passed
   check_floorplan cluster: all passed
   rf_table: PASS
   own checks: PASS
   make signoff rc=0 at 2026-12-25T07:46:30Z, 8343 s

The top's final netlist is run 10's, and its routing differs in the 12 nets that E3 routed again from their
guides, so the sign-off figures move by less than 0.1 ps and a few micrometres of wire:

==========================================  ==================  ==================
figure (``signoff``, release bars)          run 10              run 11
==========================================  ==================  ==================
setup at SS, ``func``                       +14.409 ps          +14.435 ps
hold at FF, ``func``                        +10.486 ps          +10.486 ps
hold at FF, ``shift``                       +7.481 ps           +7.488 ps
``scan_en`` setup at SS, ``shift``          +481.1 ps           +484.1 ps
port register skew at SS (limit 55.6 ps)    54.587 ps           54.584 ps
worst slew at SS (limit 320 ps)             299.7 ps            299.7 ps
IR drop, VDD and VSS                        1.65%, 1.74%        1.65%, 1.74%
power at TT                                 230.03 mW           230.03 mW
wire length                                 711,155.7 um        711,156.9 um
vias                                        582,555             582,546
router violations                           0                   0
==========================================  ==================  ==================

The record check compared the top's figures with ``runs/signoff.csv`` and passed (``record 19 of 19 items
passed``). The tile's sign-off gave tile run 6's figures again. The routed picture was not made again,
since the layout differs from run 9's only in the wires of those 12 nets.
