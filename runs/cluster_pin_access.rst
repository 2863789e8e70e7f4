DRT-1231 in the ECO routes: cause and a pin check
==================================================

The third ECO round's detailed route stops on DRT-1231 at pins of nets that the round did not touch, twice
in every run that starts from E2's database (runs 8, 9 and 10), and the two stopped attempts cost 42 of
E3's 75 minutes in run 10. The same error stopped the first attempt of a trial first round that routed only
its changes (trial T1, on a copy of run 9's databases; ``cluster_run10.rst``, Where the time goes). This record traces the cause on the databases those
routes read and adds a check that names the pins at risk before a route starts. It was read with OpenROAD
26Q2, the version the flow runs; source lines are from a recent copy of the public OpenROAD repository
(``src/drt/src/dr/FlexDR_init.cpp``), whose exact match to the 26Q2 build is not known.

The stops
---------

.. code-block:: text

   run 10, E3 attempt 1, iteration 0:  [ERROR DRT-1231] Pin u_sched/read_hist_bank\[3\]\[1\]$_DFF_P_/SE does not have access point
   run 10, E3 attempt 2, iteration 2:  [ERROR DRT-1231] Pin u_sched/cfg_data\[1\]$_DFFE_PP_/SI does not have access point
   trial T1, attempt 1, iteration 2:   [ERROR DRT-1231] Pin g_bank\[5\].u_bank/ram_wdata\[23\]$_DFF_P_/SI does not have access point

What raises it
--------------

A worker of the detailed router raises DRT-1231 while it builds its nets, when a pin that it has taken in
has none of its access points inside the worker's route box:

.. code-block:: text

   if (getRouteBox().intersects(bp)) {
     dPin->addAccessPattern(std::move(dAp));
   }
   ...
   if (dPin->getAccessPatterns().empty()) {
     logger_->error(DRT, 1231, "Pin {} does not have access point", name);

On a database with wires, a worker takes a pin in through its net's existing wire: each path segment end
inside the route box whose end style is truncated (a zero extension) is looked up on the net's pins
(``initNets_searchRepair_pin2epMap``):

.. code-block:: text

   if (getRouteBox().intersects(ep)
       && style.getEndStyle() == frEndStyle(frcTruncateEndStyle)) {
     initNets_searchRepair_pin2epMap_helper(design, net, ep, lNum, pin2epMap);

``intersects`` counts the box's edge as inside. A wire end that lies on the pin exactly on the edge of a
route box therefore takes the pin into the worker on each side of that edge, and the worker on the side
away from the pin's access points stops the route.

The three pins
--------------

Each named pin has an M2 wire of its own net split with a zero extension exactly on a line of the router's
cell grid (570 nm, ``GCELLGRID X 0 DO 721 STEP 570``), inside the pin's bounding box, and its preferred access
point off that line. From the DEF of each route's input database (``write_def`` in a scratch session) and
the pins' boxes and access points from the same database:

===========================================  ===================  ================  ====================  ============
pin                                          wire end (nm)        pin box x (nm)    grid line             access x
===========================================  ===================  ================  ====================  ============
``u_sched/read_hist_bank[3][1]/SE``          M2 (239400, 76095)   239377 to 240416  420 = 7 x 60          240381
``u_sched/cfg_data[1]/SI``                   M2 (188670, 92457)   188543 to 188672  331 = 7 x 48 - 5      188577
``g_bank[5].u_bank/ram_wdata[23]/SI``        M2 (260490, 107037)  260363 to 260492  457 = 7 x 66 - 5      260397
===========================================  ===================  ================  ====================  ============

.. code-block:: text

   - net12008 ... + ROUTED ...
     NEW M2 ( 239121 76095 ) ( 239400 * 0 )
     NEW M2 ( 239400 76095 ) ( 239409 * 0 )
   - net17481 ( u_sched/cfg_data\[1\]$_DFFE_PP_ SI ) ( hold17485 Y ) + USE SIGNAL
     NEW M2 ( 188670 92457 0 ) ( 188901 * )
     NEW M2 ( 188649 92457 0 ) ( 188670 * )
   - net12989 ( g_bank\[8\].u_bank/hold15395 A ) ( g_bank\[5\].u_bank/ram_wdata\[23\]$_DFF_P_ SI ) ( hold12993 Y )
     NEW M2 ( 260490 107037 0 ) ( 260757 * )
     NEW M2 ( 260469 107037 0 ) ( 260490 * )

The stop of iteration 0 lies on a multiple of seven grid lines, and both stops of iteration 2 on a multiple of
seven less five, which fits route boxes seven cells wide shifted by a fixed offset in each iteration. The
router's iteration table itself was not read, so that fit is inferred. The wire ends on those lines are
where an earlier route's workers met: a worker cuts a wire at its box's edge with a zero extension, and
every route session shifts its boxes by the same offsets, so the ends that an earlier route left on its
boundaries lie on the boundaries of the next route's same iteration. That explains why the pins were never
touched by the round, and why the same two pins stop every E3 that starts from E2's database. The retry
removes the net's wire, and with it the end, and the router connects the pin again from its guide.

The pin check
-------------

``make cluster-pin-check PIN_CHECK_DB=<database>`` (``flow/cluster/pin_check.tcl``, ``scripts/pin_check.py``)
writes the database's DEF and a table of the pins on nets with a wire, with their boxes and preferred access
points, and names every pin where a zero-extension end of a wire of its own net lies on a grid line inside
the pin's box while the pin's preferred access point lies off that line. It fails when it names a pin. It
takes every grid line, not only the lines on which an iteration's boxes begin, and the one preferred access
point that the database holds for a pin rather than all of them, so it names a superset of the pins that
can stop a route. It reads the database and writes nothing back. On the inputs of the routes above:

===================================================  ============  =================================================
database                                             pins named    of them, pins that stopped a route
===================================================  ============  =================================================
run 10, E3 after global route (``5_6_eco3_groute``)  12            both E3 pins (attempts 1 and 2)
trial T1 after global route                          9             ``ram_wdata[23]/SI`` (attempt 1)
run 10, E4 after global route (``5_7_eco4_groute``)  10            none; E4's route closed in its first attempt
E3's database with the wires of the 12 nets removed  0             (the check passes: exit status 0)
a database path that does not exist                  fails         ``Error: pin_check.tcl, 20 ORD-0007``
===================================================  ============  =================================================

The E3 rows and the last row were made by ``make cluster-pin-check``, the T1 and E4 rows by the same two
scripts called by hand, on run 10's build folder and the trial's. The whole check takes about half a
minute on the top.

What was not checked
--------------------

- At commit d694de1 the check was not part of the flow. From commit 426179b the third and fourth rounds
  run it before their first route attempt and remove the named nets' wires; top run 11 closed E3 in one
  attempt that way (``cluster_run11.rst``).
- The router's own iteration table (offsets and box size), and why the workers of iteration 1 stopped on no
  pin.
