Tracing the ECO rounds' counts and wires (run 8)
================================================

Three readings of run 8's ECO rounds were left untraced in the record: the rounds count far more changed
cells than their repairs report, the fourth round found no wire to remove on the nets of its 25 hold
buffers, and the incrementally routed first round (``ECO_INCREMENTAL=1``, commit 470a69b) broke 3,505 nets
and stopped with a segmentation fault. All three were traced with OpenROAD 26Q2 (``openroad -version``), the
version the flow runs, in scratch sessions at four threads on copies of run 8's databases: the route
stage's routed database (``5_route_routed.odb``, E1's input), the third round's routed output (the copy
named ``5_6_eco3.odb``, which the make rule gives E4 as its input: it holds ``clkbuf_port_1`` to ``4`` and
none of E4's buffers) and the final database. The scratch sessions read the standard cells and the banks but
not the tile's views, so their timing is not the rounds' timing; they were used for what the tools do to
the netlist and the wires, never for slack. Source lines below are from a recent copy of the public OpenROAD
repository; the exact source commit of the 26Q2 build is not known, so function names are given
rather than line numbers, and where it matters the call chain was read from the installed binary itself.

The hold repair's buffer count
------------------------------

The rounds' own count (``eco: N cells added or resized``, the instances that are new or have another
master than before the round) is right, and the repair's summary line is not. After every hold buffer the
repair checks setup and slew, and when it takes the buffer back it clears its whole counter rather than
subtracting one (``RepairHold::repairEndHold`` in ``src/rsz/src/RepairHold.cc``):

.. code-block:: text

   resizer_->journalRestore();
   inserted_buffer_count_ = 0;

``RSZ-0032`` and the ``final`` row of the table then print that counter, so they give only the buffers
inserted since the last buffer that was taken back. The tables show the resets in their third column (E1,
then E4):

.. code-block:: text

          60 |       0 |     155 |            0 |    +0.0% |  -5.389 | -113.586 | u_pass/group0_stage1[32]$_DFF_P_/D
          70 |       0 |       4 |            0 |    +0.0% |  -3.804 | -68.748 | u_pass/group0_stage1[12]$_DFF_P_/D

          20 |       0 |      22 |            0 |    +0.0% |   7.852 |   0.000 | u_fabric/drain_data[199]$_SDFFE_PN0P_/SI
       final |       0 |       1 |            0 |    +0.0% |  11.919 |   0.000 | g_tile[9].u_station/skid_data[0][10]$_DFFE_PP_/D

The rounds' databases give the real figures: the router's net count grows by exactly the buffers added,
and the hold buffers of each round carry consecutive numbers in the final database, the gaps being buffers
that were taken back.

=====  ==========================================  ==============  ==============================================
round  repair's own lines                          cells counted   cells by kind, from the databases
=====  ==========================================  ==============  ==============================================
E1     2 buffers, 14 resized, 73 hold buffers      2,920           2 + 14 + 2,904 hold buffers (nets 55,439 to
                                                                   58,345; ``hold22025`` to ``hold24984``, 56
                                                                   numbers taken back)
E2     309 resized, 367 buffers, 13 sized by       7,156           309 + 367 + 13 + 1 + 6,466 hold buffers (nets
       hand, 1 resized, 300 hold buffers                           58,345 to 65,178 = 367 + 6,466)
E3     4 leaf buffers, 1 slew driver, 2 resized,   12              as reported (no buffer taken back)
       5 hold buffers
E4     1 hold buffer                               25              25 hold buffers (``hold31924`` to
                                                                   ``hold31949``, ``hold31948`` taken back)
=====  ==========================================  ==============  ==============================================

A scratch hold repair on E4's input showed the same: 6 of 17 tried buffers were kept, the table closed with
0 buffers in its ``final`` row and no ``RSZ-0032`` line was printed at all. The same counter bounds the
repair (``inserted_buffer_count_ <= max_buffer_count``), so ``-max_buffer_percent`` holds only between two
buffers taken back. That is inferred from the source, not tested, but E2 added 6,466 hold buffers under
``-max_buffer_percent 5``, more than 5% of the about 86,000 instances it ended with (about 4,300). Run 8's
record states E1's and E2's hold repair as 73 and 300 buffers; the figures are 2,904 and 6,466.

The scripts should print the round's changes by kind from the database (new hold buffers by name, other new
cells, resized cells) next to the total, and the records should take their figures from those lines and
not from ``RSZ-0032``. A round that adds more hold buffers than it means to allow should stop on its own
count.

Wires of the changed nets
-------------------------

On a routed top, ``repair_timing`` estimates the changed nets from the global router as it goes, and that
update deletes their detailed wires. The installed ``repair_timing`` sets the source itself
(``info body repair_timing``):

.. code-block:: text

   if { [design_is_routed] } {
     est::set_parasitics_src "detailed_routing"
   }

and each parasitics update then re-routes the global router's dirty nets, deleting each one's wire first
(``GlobalRouter::updateDirtyNets`` and ``destroyNetWire`` in ``src/grt/src/GlobalRouter.cpp``):

.. code-block:: text

   for (odb::dbNet* db_net : dirty_nets_) {
     Net* net = db_net_map_[db_net];
     updateNetPins(net);
     destroyNetWire(net);
   ...
   odb::dbWire* wire = net->getDbNet()->getWire();
   if (wire != nullptr) {
     removeWireUsage(wire);
     odb::dbWire::destroy(wire);

A breakpoint on ``odb::dbWire::destroy`` in the installed binary, during a scratch hold repair on E4's
input, stopped 17 times, once for each tried buffer, always on this path:

.. code-block:: text

   #0  odb::dbWire::destroy(odb::dbWire*) ()
   #1  grt::GlobalRouter::updateDirtyNets(std::vector<grt::Net*, ...>&) ()
   #2  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #3  est::EstimateParasitics::updateParasitics() ()
   #4  rsz::RepairHold::makeHoldDelay(sta::Vertex*, ...) ()
   #5  rsz::RepairHold::repairEndHold(sta::Vertex*, ...) ()

All 17 driver nets lost their wires, those of the 11 buffers taken back included, and the 6 kept buffers had
no wire on any of their 12 nets. The same happened without ``global_route -start_incremental``. The other
edits keep the wire: ``insert_buffer`` (one or several loads, with or without a location), an odb
``disconnect`` and ``connect`` of a load, ``replace_cell``, moving an instance, and odb's ECO journal
(``beginEco``, ``commitEco``, ``undoEco``) left the nets' wires in place. Nets edited by Tcl after
``global_route -start_incremental`` (a clock pin moved to another leaf, a slew driver sized) are in the same
dirty set, and lost their wires as soon as the hold repair inserted its first buffer; those not caught by a
repair lose them in ``global_route -end_incremental``.

So E4's ``eco4: wires of 0 nets removed`` is expected: the hold repair had already deleted the wires of all
25 buffers' nets, and the router routed them from the round's global route, as the record says. No old wire
was left on a changed net, which also answers run 7's open question about its fourth round. Why E3 still
found 39 of its touched nets with a wire was not traced. The scripts' removal loop does no harm and should
stay for edits made outside the repair, but its line should say what it found, for example the touched
nets with and without a wire before ``global_route -end_incremental``, rather than suggest that the script
removed the changed nets' wires.

The incrementally routed first round
------------------------------------

The trial's log was kept on the build machine. Its ``eco: wires of 0 of 5809 nets on changed
cells removed`` has the cause above: the 2,906 buffers and 14 resized cells came from ``repair_timing``,
which deleted the wires of their 5,809 nets while it repaired. That was shown for the hold repair; that
the setup repair does the same through the same parasitics update is inferred.

The broken nets are not the changed ones. None of the 3,505 nets named in ``checkConnectivity break``
carries one of E1's 2,904 hold buffers in the final database, and all 3,505 had a routed wire in the route
stage's database. They are nets whose wires the round left in place, and the round had changed those
wires before routing: its first step, ``parasitics 5_4_eco_before 1``, runs ``extract_parasitics`` on the
routed database, and the extractor first re-orders every wire (``Ext::extract`` in
``src/rcx/src/ext.cpp`` calls ``odb::orderWires(logger_, block)``). On a scratch copy of the route stage's
database the extraction re-encoded all 55,427 wires and dropped every patch the detailed router had added:

.. code-block:: text

   before: 55427 wired nets, 0 marked ordered, 3077623 wire entries, 83538 patch rectangles on 35376 nets
   [INFO RCX-0045] Extract 55439 nets, 490019 rsegs, 490019 caps, 640531 ccs
   after: 55427 wired nets, 55427 marked ordered, 1397168 wire entries, 0 patch rectangles on 0 nets

Of the 3,505 broken nets 2,973 (85%) had lost patches, against 64% of all nets. The flow already knows this
hazard: ``flow/cluster/eco.tcl`` writes its database before the closing extraction, which "drops the
router's patches from the wires", and the third and fourth rounds read the previous round's SPEF instead of
extracting. Those rounds route on wires as the router wrote them and read 5 and 0 violations at 10% of their
first iteration. The full rounds delete every wire after the extraction and never route on the re-ordered
ones. Only the incremental first round did:

.. code-block:: text

   Completing 10% with 100089 violations.
   Completing 60% with 1071218 violations.
   Completing 100% with 1610806 violations.
   Error: checkConnectivity break, net bank_rd_data\[100\]

The route stage's database, extracted as the round does, its fillers removed and routed again at four
threads with no other change, read the same: 108,340 violations at 10% and 1,139,204 at 60% of the first
iteration. That session was stopped there by the operating system for lack of memory, when the rebuild's
own route started beside it, so whether it would also have broken the nets' connectivity was not seen.
The same routing of the database without the extraction was not run for the same reason; the comparison
rests on the third and fourth rounds above.

The router printed the breaks and stopped with signal 11 after the last of them
(``pass_out_data[206]``), before its ``DRT-0206`` error; where it crashed was not traced.

Before the first or second round routes incrementally again, the round must not extract on the database it
routes. Its opening view should come from a SPEF written by a separate session on a copy of the input
database, as the third and fourth rounds read theirs, and the stage should count the router's closing
violations and stop on any. Until both are written the first two rounds route the whole top again, as they
do now.

What was not checked
--------------------

- The segmentation fault itself, and whether the extracted route stage's database alone breaks nets'
  connectivity (the session was stopped at 60% of its first iteration).
- Why E3 found 39 of its touched nets with a wire.
- That the setup repair deletes wires the same way as the hold repair (inferred from the shared update),
  and that ``-max_buffer_percent`` is not held across buffers taken back (inferred from the source).
