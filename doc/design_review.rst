=============
Design review
=============

The plan was checked before design work against concrete cases (ordinary operation, limits, errors and mode
changes, and budgets), and only faults that a case could show were kept. Findings R1 to B3 come from that
check. A second pass over the rules for runs, aborts and errors gave S1 to S5. Later changes to the
architecture were put through the same check and gave A1 to A4. C1 was found by the crossings check of the
top's first full sign-off run (E2), after the plan's review, and C2 by the four-state reset run on the
change that fixed C1 (top run 5). H1 to H6 were found by reading the hand-off views of release 1.1 as chip
integration reads them (``runs/handoff.rst``), and V1 by checking the RTL against the interface. Each fix
is now part of the Gauge-update cluster specification.

In the last column, ``+test=NAME`` is a run of the cluster bench unless it says tile. Every named run is in
the sign-off bench configuration, and all of them pass on the RTL (cluster runs in the release sign-off of
top run 9 at commit eede7a6, tile runs in tile run 6). Gate-level simulation of ``drain_stall`` fails at one
of its three seeds, see Status. The message model is ``model/murphi/messages.m`` and the pipeline model
``model/murphi/pipeline.m``, which follows the scheduler of commit 9119c8f. Both pass. A check that has not
been run is said to be so, and what is still open for the top is listed under Status.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A link whose chunk 0 is a halo chunk and chunk 1 a bank chunk. The bank chunk reaches an in-order
       receive FIFO about 50 cycles before the halo answer, and the tile loads it as chunk 0.
     - high
     - Every column-bus word carries its slot (chunk index mod 5), and the tile consumes slots in list
       order.
     - tile ``+test=slots``, ``+test=workload`` (answers 44 to 60 cycles after the request), message model,
       pipeline model (every element lands in its own chunk's slot)
   * - R2
     - With n mod 16, one tile gets only x1 = 3 links in the mu = 1 sub-sweeps (210 of 456 chunks halo,
       mean 103). At a 100-cycle round trip and two chunks of credit it loses 5,500 to 16,000 cycles.
     - high
     - Round trip fixed at R = 64 cycles, receive buffer of five chunks, assignment
       (n + 5 floor(n / TILES)) mod TILES.
     - ``python3 model/report.py`` (at most 186 halo chunks per tile, 40,379 cycles at 12 tiles),
       ``+test=workload`` (41,064 cycles against 42,000)
   * - R3
     - Cluster A starts (mu 0, odd) while its +x1 neighbour is still updating (mu 0, even). A reads the
       neighbour's link before or after its update depending on fabric latency, so two links of one
       plaquette move at once.
     - high
     - DONE beat on drain after the local barrier, GO beat on fill before the next sub-sweep, sub-sweep
       number in every header. The fabric waits for this cluster's own DONE as well.
     - message model, ``+test=go_delay``, ``+test=load_during_sweep``
   * - R4
     - All 16 tiles start a sub-sweep on the same chunk index, so 32 reads fall on each of three banks, and a
       32-bit column bus is 98% busy in the staple phase.
     - medium
     - Bank map rotated with the site, 64-bit column buses.
     - ``python3 model/report.py`` (worst bank load 12 rotated against 24 at 12 tiles), ``+test=workload``
   * - R5
     - Eight halo answers for one column arrive back to back. A 32-bit column takes 48 cycles to pass them
       on, so either fill stalls or each column head holds eight chunks (about 6,000 flops).
     - medium
     - Two halo staging registers shared by the four columns. A HALO beat waits on fill while both are
       busy, and a column with a staged chunk takes no bank chunk.
     - ``+test=back_to_back_halo`` (eight answers to one column within 32 cycles, the fastest eight in a
       row within 21), pipeline model (two staging registers), top synthesis S7 at commit 9119c8f
   * - L1
     - The host asserts ``s_axi_aresetn`` in mid-write. The divider stops, ``s_axi_aclk`` has no edge, and
       the host's reset bridge never releases.
     - high
     - The divider is held only while both resets are asserted.
     - ``+test=axi_reset`` (AXI clock edges counted in the reset)
   * - L2
     - Five halo requests are open when ``rst_n`` or an abort clears the queue, and their late answers are
       taken for the next run's requests. A LOAD queued ahead of HALO answers during a sweep deadlocks
       fill.
     - high
     - Request tags (run and sequence) echoed by the fabric, an answer that is not for the oldest open
       request dropped and counted, fill never stalls on type, abort waits for open requests. The host
       writes a new run number before every start.
     - ``+test=stale_halo``, ``+test=load_during_sweep``, ``+test=abort``, message model
   * - L3
     - The host resets this cluster after an uncorrectable error while its neighbours exchange halos
       through it. The beats in the two stages and every beat during the reset are lost.
     - high
     - The pass-through stages have no reset and load every cycle.
     - ``+test=pass_reset``, pass-through checked in ``+test=core_reset`` and ``+test=axi_reset``
   * - L4
     - A tile seeded with zero draws zeros forever, beta = 0 makes alpha = 0 and nothing is accepted, and a
       double error gives Inf, then NaN, which reads as a reject. One tile then holds the barrier for ever.
     - high
     - Nonzero reset seed and a forced bit on a zero seed, uniforms that never reach zero, a floor on
       alpha with a direct alpha = 0 draw, at most 64 tries and then the old element kept and counted, an
       uncorrectable error stops dispatch and interrupts.
     - ``+test=beta0_zero_seed``, tile ``+test=beta0``, tile ``+test=limit``, tile ``+test=inf``,
       ``+test=ecc_inject``
   * - L5
     - The kit's fakeram7_2048x39 model ORs a write into the old word and reads X while not enabled, so a
       second sweep sees double errors and status bits go X.
     - medium
     - Own bank model with plain write and hold, ECC flags gated by a read valid.
     - ``scripts/xcheck.sh`` on the RTL, ``+test=workload`` (two sweeps, the second reading only rewritten
       words, every LINK row of both checked against the model with no flagged read in STATUS, and the
       final DUMP checks every word), ``+test=ecc_inject`` (ECC_COUNT
       fields exact after 351 single flips)
   * - B1
     - The top needs about 25,000 cells once ECC (about 4,500), bank-input hold buffers (about 2,300),
       stations and staging are counted, against the 15,000 estimate.
     - high
     - Counted at the first synthesis and the planned size corrected in the specification. The top came
       out at 98,507 cells, was cut to 41,951, and the tile count fell to 12.
     - top synthesis by commit (98,507 at the first, 41,951 at commit 9119c8f), top run P6 (43,229 placed),
       tile run 3 (33,457 placed), Gauge-update cluster specification, section Sizes and margins
   * - B2
     - Chunk delivery, not the FMA, sets the staple phase, with 1,296 bus cycles for 1,296 FMA cycles on a
       32-bit bus, plus about 175 cycles a link of exposed halo latency.
     - high
     - As R2 and R4.
     - ``+test=workload`` (41,064 cycles), ``python3 model/report.py`` (12.5 stall cycles a link)
   * - B3
     - The 257-bit pass-through bus in one 12 um channel needs 79% of its derated M4 and M6 tracks, before
       the stage flops' pin access.
     - medium
     - The bus is split over three channels, 86, 86 and 85 bits, with a stage pair in each.
     - ``scripts/check_floorplan.tcl`` (stages in their channel and third, passes on top run P6). The
       routed check is open, see Status.
   * - S1
     - After an abort and a restart, a GO that the fabric issued for the old run arrives and starts the
       new run's first sub-sweep before the neighbours are ready, and the fabric cannot tell when a
       restarted cluster is ready at all.
     - high
     - A READY beat with the run number after each start. GO and DONE carry the run and sub-sweep number,
       and a GO with another number, or one that comes when none is awaited, is dropped and counted. The
       host writes a new run number before every start.
     - ``+test=go_delay``, ``+test=abort`` and ``+test=stale_halo`` (an old GO and HALO answer replayed
       into a run with the same number are taken as its own, and with a new number dropped), message model
   * - S2
     - Busy falls as soon as abort is written while tiles still hold links. Their write-backs land after
       the host has started to reload the banks, and LINK beats leave after busy is low.
     - high
     - Abort stops dispatch, lets the links in flight finish and keeps busy high until every tile is idle,
       its write-back is in the banks, its LINK beats are accepted and no halo request is open. LOAD is
       refused meanwhile, and the host waits for busy to fall.
     - ``+test=abort``, ``+test=drain_stall``
   * - S3
     - A bench that plays a periodic 4^4 lattice answers a request for x = -1 with the data of x = 3, which
       the cluster also holds, so a HALO_REQ with wrong coordinates still gives the right result and
       passes.
     - medium
     - The bench places the 4^4 sublattice in an 8^4 lattice, so every halo position has its own data, and
       checks the coordinates of every HALO_REQ.
     - every cluster run, ``+test=workload`` in full
   * - S4
     - A tile reads an uncorrectable word, finishes its link on the bad data and writes back a plausible
       but wrong link, which is drained and used by the neighbours. Stopping dispatch alone does not
       prevent it.
     - high
     - The tile is poisoned. Its write-back and LINK beats are discarded and DONE is withheld until the host
       aborts. A new START clears the poison.
     - ``+test=ecc_inject`` (one uncorrectable read in bank 0, no LINK row of the poisoned link, and an
       uncorrectable word in a LINK row read, which leaves with its two flipped bits, stops dispatch and
       withholds DONE), message model
   * - S5
     - The core domain is reset while the AXI side waits for the answer to an accepted access. The host
       waits for ever, or a response from before the reset is taken for a later access.
     - medium
     - A core reset completes every accepted access with SLVERR, and a response with an old tag is
       ignored. A handshake that completes at the second AXI edge of a core reset is answered the same way.
     - ``+test=core_reset`` (two accesses open across a reset, two more with ``rst_n`` asserted while the
       host waits for ARREADY or AWREADY, all answered SLVERR with zero read data)
   * - A1
     - ``TILES`` = 12 in a 4 x 3 array. A next-link step left at the 16-tile values (n + 11 or n + 27) skips
       links or gives one link to two tiles, so a sub-sweep never reaches 128 links. Tile numbers 12 to 15
       and chains 6 and 7 point at tiles that do not exist.
     - high
     - The step follows ``TILES`` (n + TILES - 5 or n + 2 TILES - 5), stations exist only for present
       tiles, chains 6 and 7 are tied low and their ports join the north group, and the floorplan takes the
       row count from the netlist.
     - ``+test=workload`` (vectors for 12 tiles, all 128 links of every sub-sweep checked,
       ``FIGURE tiles 12``), ``scripts/check_floorplan.tcl`` on top run P6
   * - A2
     - Two-entry up skid in the station. The tile registers ``up_ready`` and then its word, so two granted
       words still arrive after ``up_ready`` falls. With ``up_ready`` high whenever the skid has room, a
       chain stopped in a write-back burst gets a third word with nowhere to go, and a WB word is lost.
     - high
     - ``up_ready`` is raised only while the skid count plus the words granted in the last two cycles is at
       most one. Bursts slow to two words in three cycles.
     - ``+test=workload`` (every WB word checked through LINK rows and DUMP), ``+test=drain_stall`` (chains
       stopped for long while DONE words wait), tile ``+test=slots``, pipeline model (no skid overflow, and
       a copy with a weaker ``up_ready`` term fails on one)
   * - A3
     - Merged write-back, one word a cycle from four columns. A DONE word that cannot go because the LINK
       queue is full would hold the merge, and every column's write-back stops behind it. A DONE taken
       before its link's last WB word reached a bank would let the LINK row read see the old word.
     - high
     - Round robin over the columns that passes over a DONE word that cannot go. WB and DONE of one column
       stay in order, and a row read keeps off the bank of a waiting write.
     - ``+test=workload``, ``+test=drain_stall``, ``+test=abort``, pipeline model (round-robin merge with
       DONE held while the link queue is full, no row read before the write-back lands)
   * - A4
     - ECC encoding moved from the banks into the scheduler's write registers. If the encoder and the bank's
       decoder differ in one column of the code, every word with that bit set reads as a corrected error,
       so results stay right while the counters climb. The injection must still flip exactly one encoded
       write.
     - medium
     - The encoder uses the decoder's columns, and the bank applies the injection mask to the encoded word
       of the next write to it while armed.
     - ``+test=workload`` (no corrected or uncorrectable read in a whole sweep), ``+test=ecc_inject`` (each
       of the 39 code bits flipped in a word of every bank and corrected, every ECC_COUNT field exact,
       saturation at 0xFF, a double flip detected)
   * - C1
     - Both resets are released together at power-up, a few picoseconds before a ``clk`` edge. The AXI
       divider's clear is the two raw resets combined, so the divider flop sees the release inside its
       recovery window, can go metastable and clips the first ``axi_clk`` pulse.
     - high
     - The divider's clear asserts at once and is released through ``u_sync_divider``, a two-flop
       synchronizer of ``clk``. ``s_axi_aclk`` first rises on the third ``clk`` edge after the first
       release.
     - crossings check of the top's sign-off (``reset/rst_n``), ``+test=axi_reset`` (eight power-ups with
       the resets released at random points of the ``clk`` period, in each order, and the first
       ``s_axi_aclk`` rise counted; the same run fails on the divider cleared by the raw resets)
   * - C2
     - Power-up with C1's synchronizer. The AXI front end resets only on ``axi_clk`` edges, and its first
       edge now comes one ``clk`` cycle after the core leaves reset, so the core's register block samples an
       unknown request tag and can take it for a host access.
     - high
     - ``u_sync_core`` and ``u_sync_port`` take the divider's released clear as their data input, so the core
       leaves reset two ``clk`` edges after the divider starts. A core reset alone is not delayed.
     - the four-state reset run (``make xcheck``), which failed with 395 of 395 samples unknown before the
       change and passes after it; ``+test=core_reset``
   * - H1
     - A scan chain runs from a top port into a tile and from one tile's ``scan_out`` straight into the next
       tile's ``scan_in``. Each tile kept 444 ps of the cycle at both chain ports (6 ns in ``shift``), so the
       wire in the top between two budgets was left 223 ps (0 ns in ``shift``, and -33 ps on ``scan_en``).
     - high
     - Chain ports keep 278 ps in ``func`` and 1 ns in ``shift``, and ``scan_en`` 1 ns in ``shift``
       (specification, Tile port budgets).
     - tile sign-off with the new budgets (tile run 8); ``scripts/handoff/read_budgets.tcl`` on the top,
       which fails on the old budgets (-59.8 and -129.7 ps of setup)
   * - H2
     - A station register in the top is clocked up to 84 ps after the tile's registers at FF, because the
       tile's insertion at FF is half that at SS and the top's tree is balanced at SS. A tile output that
       changes right after the tile's clock breaks the station's hold.
     - high
     - The tile holds its up words for 80 ps and its chain outputs for 40 ps after its clock.
     - tile sign-off (``up_data`` hold +16.1 ps at FF in tile run 8); ``read_budgets.tcl`` (-73.9 ps
       before)
   * - H3
     - An output port has no slew limit in the library, so repair left the pass-through outputs behind
       buffers up to 144 um from their pins, and the chip saw up to 426.8 ps of slew.
     - medium
     - The output buffers move to their pins before placement repair, and the top's SDC sets 320 ps on
       the design.
     - ``scripts/port_electrical.py`` in the own checks (fails on release 1.1's top); sign-off's electrical
       check, which now reads the SDC's limit at ports
   * - H4
     - Two clusters placed edge to edge. The pass-through pins were placed in groups on each edge, not
       opposite each other, so the bus needs a routing strip between the blocks.
     - medium
     - Bit i of ``pass_in`` and ``pass_out`` stand at one height on one layer (interface, Pass-through
       pins).
     - the placed floorplan check and the hand-off's LEF reading (both fail on release 1.1's layout);
       ``make pass-abutted``
   * - H5
     - The top's Liberty views gave no arc to the AXI4-Lite ports, because their clock is generated inside
       the block, and read up to 192.6 ps optimistic against the netlist (the resets' max-delay bound, and
       slow clock-to-output in the fast view).
     - high
     - Arcs measured on the netlist with parasitics, AXI ports related to ``clk`` with the chip's recipe
       for the forwarded clock (integration notes, Timing views).
     - ``make handoff-read``, which holds every port group of both views to the netlist within 10 ps
       optimistic and fails on release 1.1's views
   * - H6
     - ``scan_en`` reached the top's scan flops through 36 stages of repair buffers, 5.1 ns after the port,
       and its hold at FF was the top's worst (+7.5 ps).
     - medium
     - ``scan_en`` is distributed by a buffer tree built after placement and kept from later repair.
     - sign-off timing of the ``shift`` mode; the scan shift run in the own checks
   * - V1
     - The host arms bank 4 in INJ_CTRL while a LOAD row's injected write to bank 3 is under way. The
       banks see an arming one cycle after the registers and report its write one cycle after it, so the
       old injection's done clears the new arming, and a new arming of the same bank never fires, because
       the bank's armed input does not fall and its taken flag stays set.
     - medium
     - A done clears the arming only when no INJ_CTRL write was taken in its cycle or the one before, and
       every bank is disarmed for the cycle after such a write.
     - ``+test=ecc_inject`` (re-arm cases, also ``+test=inj_rearm``), which fails in 5 of its 33 cases
       before the fix
   * - V2
     - The host writes the bank field of INJ_CTRL alone (byte strobe 1) while a LOAD row's injected write
       is under way. The old injection's done was ignored after any INJ_CTRL write, so ARM stayed 1, and
       the bank's taken flag fell in the disarmed cycle, so the same arming flipped a second word. A done
       also armed the newly named bank for one cycle before it cleared the arming.
     - medium
     - A done clears the arming unless ARM itself was written in its cycle or the one before, and every
       bank is disarmed in the cycle after such a done.
     - ``+test=ecc_inject`` (field cases, also ``+test=inj_rearm``), which fails in 6 of its 54 cases
       before the fix

Status
======

Every case above is covered at RTL, by the benches and the protocol models. Release 1.0 comes from one
``make signoff`` at commit eede7a6 on tile run 6 and top run 9 (``runs/cluster_run9.rst``). The tile passes
sign-off with its release bars. The top passes every check but gate-level simulation of ``drain_stall`` at
its third seed, whose drain order check assumes a halo request that the bench's random stalls do not always
leave waiting (a bench miss, listed in ``signoff/pending``). In that run the top's crossings check passes
(C1, with the resets listed in both modes), routing and drc pass (B3), and gate-level simulation of the
final netlist passes every other case. Of the project's own checks, the four-state reset run on the final
netlist (C2), flat timing with the tiles, the scan shift at both levels, the SLVT share, the floorplan checks
and the register file table are run by the same ``make signoff``, and their results are in the run record.

Commit 1c56bc5 corrects that check: it now reads the round robin at the first HALO_REQ beat after a LINK
beat, where both sources are seen waiting, and it still fails with the arbiter's ``!source_found`` stuck at 1
(RTL bench, seeds 1, 2, 4, 5 and 7). The same commit lowers the bench's resets after time 0, since with
resets held low from time 0 the AXI domain's synchronizer kept its random start and the first AXI write
failed at four of 18 random starts of the RTL bench (see the specification's verification plan). At that
commit ``make signoff`` from an empty build folder (run 10, ``runs/cluster_run10.rst``) gave ``SIGNOFF
PASS`` for both levels, with gate-level simulation of every case passing at all its seeds, and the own
checks passed, the four-state reset run on the final netlist (C2) among them.

H1 to H6 are covered for release 1.2 as follows. Tile run 8 passed sign-off with the new tile budgets (H1,
H2). Top run 12 carries the fixes of H3, H4 and H6; its floorplan check holds every pin pair in line (H4),
the port check passes with 301.0 ps at worst (H3), and ``scan_en`` meets the ``shift`` budget by 4,857.8
ps (H6), but that run's sign-off found the tree's cells without supplies, so H6 is not closed until the top
is rebuilt. The hand-off readings (H5) and the budget reading of the top (H1, H2) ran on release 1.1's
layouts only (``runs/cluster_run12.rst``, ``runs/handoff.rst``).

Top run 14 (``runs/cluster_run14.rst``), built from an empty build folder with tile run 10, carries the fix of
V1 and those of H3, H4 and H6. Its sign-off with the release bars passed (``SIGNOFF PASS cluster: 30
passed``): gate-level simulation of every cluster run on the final netlist, the ``ecc_inject`` run with its
re-arm cases among them (V1), the grid and IR drop checks with the ``scan_en`` tree's cells on their
supplies (H6), and the own checks, with port slew 288.2 ps at worst (H3) and the floorplan check (H4). The
hand-off readings (H5) and the budget reading of the top (H1, H2) have not run on its layout.

Top run 15 (``runs/cluster_run15.rst``), built on tile run 10, carries the fix of V2 as well. Its sign-off
with the release bars at commit 3df3754 gave ``SIGNOFF PASS cluster: 30 passed`` with the record compared (19 figures), with gate-level simulation of the ``ecc_inject``
run and its bank field cases (V2) on the final netlist. The hand-off readings (H5) and the budget reading
of the top (H1, H2) have not run on its layout either.
