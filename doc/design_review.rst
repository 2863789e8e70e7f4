=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements
and the plan. They worked concrete cases through it (ordinary operation, limits, errors and mode changes,
and budgets) and reported only faults they could show. Findings R1 to B3 come from that review. A second
review of the rules for runs, aborts and errors gave S1 to S5. Each fix is now part of the Gauge-update
cluster specification.

In the last column, ``+test=NAME`` is a run of the cluster bench unless it says tile. The sign-off bench
configuration runs ``workload`` (cluster) and ``link`` and ``slots`` (tile). The other named runs exist in
the benches with no recorded result yet, and "planned" marks a check that does not exist yet.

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
     - tile ``+test=slots``, ``+test=workload`` (answers 44 to 60 cycles after the request), message model
   * - R2
     - With n mod 16, one tile gets only x1 = 3 links in the mu = 1 sub-sweeps (210 of 456 chunks halo,
       mean 103). At a 100-cycle round trip and two chunks of credit it loses 5,500 to 16,000 cycles.
     - high
     - Round trip fixed at R = 64 cycles, receive buffer of five chunks, assignment
       (n + 5 floor(n / TILES)) mod TILES.
     - ``python3 model/report.py`` (max 126 halo chunks per tile, 29,381 cycles), ``+test=workload``
       (30,208 cycles, misses 30,000)
   * - R3
     - Cluster A starts (mu 0, odd) while its +x1 neighbour is still updating (mu 0, even). A reads the
       neighbour's link before or after its update depending on fabric latency, so two links of one
       plaquette move at once.
     - high
     - DONE beat on drain after the local barrier, GO beat on fill before the next sub-sweep, sub-sweep
       number in every header.
     - message model, ``+test=go_delay``
   * - R4
     - All 16 tiles start a sub-sweep on the same chunk index, so 32 reads fall on each of three banks, and a
       32-bit column bus is 98% busy in the staple phase.
     - medium
     - Bank map rotated with the site, 64-bit column buses.
     - ``python3 model/report.py`` (worst bank load 14 rotated against 32), ``+test=workload``
   * - R5
     - Eight halo answers for one column arrive back to back. A 32-bit column takes 48 cycles to pass them
       on, so either fill stalls or each column head holds eight chunks (about 6,000 flops).
     - medium
     - One staging register per column, a HALO beat may wait a few cycles on fill while it is busy,
       counted in the top's estimate.
     - ``+test=back_to_back_halo``, first synthesis of the top (planned)
   * - L1
     - The host asserts ``s_axi_aresetn`` in mid-write. The divider stops, ``s_axi_aclk`` has no edge, and
       the host's reset bridge never releases.
     - high
     - The divider is held only while both resets are asserted.
     - ``+test=axi_reset``
   * - L2
     - Five halo requests are open when ``rst_n`` or an abort clears the queue, and their late answers are
       taken for the next run's requests. A LOAD queued ahead of HALO answers during a sweep deadlocks
       fill.
     - high
     - Request tags (run and sequence) echoed by the fabric, an answer that is not for the oldest open
       request dropped and counted, fill never stalls on type, abort waits for open requests.
     - ``+test=stale_halo``, ``+test=load_during_sweep``, ``+test=abort``, message model
   * - L3
     - The host resets this cluster after an uncorrectable error while its neighbours exchange halos
       through it. The beats in the two stages and every beat during the reset are lost.
     - high
     - The pass-through stages have no reset and load every cycle.
     - pass-through checked in ``+test=core_reset`` and ``+test=axi_reset``, ``+test=pass_reset``
       (planned)
   * - L4
     - A tile seeded with zero draws zeros forever, beta = 0 makes alpha = 0 and nothing is accepted, and a
       double error gives Inf, then NaN, which reads as a reject. One tile then holds the barrier for ever.
     - high
     - Nonzero reset seed and a forced bit on a zero seed, uniforms that never reach zero, a floor on
       alpha with a direct alpha = 0 draw, at most 64 tries and then the old element kept and counted, an
       uncorrectable error stops dispatch and interrupts.
     - ``+test=beta0_zero_seed``, tile ``+test=fma`` (the beta = 0 link), ``+test=ecc_inject``,
       bit-exact LINK checks in ``+test=workload``
   * - L5
     - The kit's fakeram7_2048x39 model ORs a write into the old word and reads X while not enabled, so a
       second sweep sees double errors and status bits go X.
     - medium
     - Own bank model with plain write and hold, ECC flags gated by a read valid.
     - four-state run ``make xcheck`` (does not build in Icarus yet), two-sweep workload (planned)
   * - B1
     - The top needs about 25,000 cells once ECC (about 4,500), bank-input hold buffers (about 2,300),
       stations and staging are counted, against the 15,000 estimate.
     - high
     - Counted at the first synthesis, and the planned size corrected in the specification if it stays
       off. The cell limit is twice the estimate, so size is not the constraint.
     - first synthesis of the top and placed cell count (planned)
   * - B2
     - Chunk delivery, not the FMA, sets the staple phase, with 1,296 bus cycles for 1,296 FMA cycles on a
       32-bit bus, plus about 175 cycles a link of exposed halo latency.
     - high
     - As R2 and R4.
     - ``+test=workload`` (30,208 cycles), ``python3 model/report.py`` (12.5 stall cycles a link)
   * - B3
     - The 257-bit pass-through bus in one 12 um channel needs 79% of its derated M4 and M6 tracks, before
       the stage flops' pin access.
     - medium
     - The bus is split over the three horizontal channels, 86 bits each, with a stage pair in each.
     - global-route overflow and congestion map of the top (planned, the top's flow stops before routing)
   * - S1
     - After an abort and a restart, a GO that the fabric issued for the old run arrives and starts the
       new run's first sub-sweep before the neighbours are ready, and the fabric cannot tell when a
       restarted cluster is ready at all.
     - high
     - A READY beat with the run number after each start. GO and DONE carry the run and sub-sweep number,
       and a GO with another number, or one that comes when none is awaited, is dropped and counted.
     - ``+test=go_delay``, ``+test=abort``, message model
   * - S2
     - Busy falls as soon as abort is written while tiles still hold links. Their write-backs land after
       the host has started to reload the banks, and LINK beats leave after busy is low.
     - high
     - Abort stops dispatch, lets the links in flight finish and keeps busy high until every tile is idle,
       its write-back is in the banks, its LINK beats are accepted and no halo request is open. LOAD is
       refused meanwhile.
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
     - ``+test=ecc_inject``
   * - S5
     - The core domain is reset while the AXI side waits for the answer to an accepted access. The host
       waits for ever, or a response from before the reset is taken for a later access.
     - medium
     - A core reset completes every accepted access with SLVERR, and a response with an old tag is
       ignored.
     - ``+test=core_reset``

One remark was not taken as a fault. A reviewer read the cell limit as the planned size, but the limits
carry twice each estimate on purpose, because synthesis settings alone move the count by half.
