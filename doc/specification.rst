======================================
Gauge-update cluster specification
======================================

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice. The links live in nine SRAM banks in the top. A scheduler hands each link to one of twelve
identical tiles and streams to the tile the links of its six staples, from the banks or, across the
sublattice boundary, from the HBM fabric. The tile runs a fixed update program on one binary32 FMA and sends
the new link back. The chip carries 24 clusters around four HBM3E stacks, and the core clock (900 MHz) is
the 7.2 Gb/s pin rate divided by eight.

We harden the design in two levels on ASAP7: the tile (``gup_tile``) and the top (``gup_cluster``), which
holds the tile array of four columns and three rows, the banks and every port. This document is the plan as
built. The ports, beats and registers are given in the Gauge-update cluster interface, and the faults found
in the plan, with their fixes, in the Design review.

.. list-table:: Targets and where they stand
   :header-rows: 1
   :widths: 30 22 48

   * - target
     - value
     - status, with the run that measured it
   * - longest 128-link sub-sweep, 12 tiles
     - 42,000 cycles
     - met: 41,091 cycles in the sign-off bench of commit 705aaeb, as in top run 9 (model 40,379)
   * - longest sub-sweep, 16 tiles
     - 30,000 cycles
     - **missed**: 30,494 to 30,659 cycles over four simulator seeds (30,528 at seed 1, the seed of the
       other figures) in the workload bench built with ``TILES`` = 16 at commit 705aaeb (``make
       workload-tiles``). The 16-tile design met it at commit 4bf8cc3 (29,873); commit 9119c8f's up path
       costs about 650 cycles a sub-sweep at 16 tiles (see Update program).
   * - tile size
     - 27,000 cells planned
     - 28,552 logic cells and flops, 34,555 cells without fill (tile run 6), see Sizes and margins
   * - top's own logic
     - 15,000 cells planned
     - 42,749 synthesized, 37,893 logic cells and flops in the final top (top run 9)
   * - total placed cells
     - 447,000
     - 500,744 final cells without fill (tile run 6, top run 9), see Sizes and margins
   * - core clock
     - 1.111 ns at SS, 0.63 V, 100 C
     - tile: setup +25.0 ps at SS, hold +17.6 ps at FF (tile run 6); top: setup +14.4 ps at SS, hold
       +7.5 ps at FF (top run 9)

The throughput target follows from the specification's limit that the workload's longest sub-sweep plus
3,000 cycles a tile stays within 78,000 cycles, which gives 30,000 cycles at 16 tiles and 42,000 at 12.

Status
======

The current figures come from one ``make signoff`` from an empty build folder at commit 1c56bc5 (tile run 7
and top run 10, ``runs/cluster_run10.rst``), which runs ``signoff run`` with its release bars on the tile
and the top and then the project's own checks. Both levels pass the release bars (``SIGNOFF PASS``, 28
checks for the tile and 30 for the top, with the record compared), ``signoff/pending`` is empty, and the own
checks pass (``own checks: PASS``), among them flat timing with the tiles (setup +14.4 ps at SS, hold +7.9 ps
at FF) and the four-state reset run (395 samples, 0 unknown). The run was stopped once, by the end of a
machine session during the top's final stage, and was started again at the same commit with no file
changed; it resumed from its stamps, ran the final stage and both sign-offs again and took about 6.7 hours
of run time without the repeated steps. It rebuilt tile run 6's figures exactly and the top's final netlist
and DEF of run 9 byte for byte, so the figures below are those of both runs.

Release 1.0 (commit eede7a6, top run 9) passed every check of the top but one: gate-level simulation of
``drain_stall`` failed at the third simulator seed, because the bench's drain order check assumed that both
drain sources had beats waiting when a 600-cycle hold ended. Commit 1c56bc5 corrects that check (see
Verification plan) and the bench's power-on reset, and empties ``signoff/pending``; the design,
constraints, flow and sign-off configuration are unchanged from eede7a6. That state is release 1.1.

Since release 1.1 the third and fourth ECO rounds run a pin check before their detailed route and remove
the wires of the nets whose pins could stop it with DRT-1231 (commit 426179b, ``runs/cluster_pin_access.rst``).
Top run 11 (``runs/cluster_run11.rst``) rebuilt the top from its third round with that change, on run 10's
stamps for the earlier stages, and both levels again passed the release bars and the own checks. Its
figures differ from those below by less than 0.1 ps of slack (3 ps for ``scan_en`` in ``shift``); a build
from empty at that commit has not been run.

Release 1.2, which changes the block's boundary for chip integration and mends the INJ_CTRL re-arming in
``gup_regs`` (design review V1), was built from an empty build folder on one machine as tile run 10 and
top run 14 (``runs/cluster_run14.rst``), with the flow inputs of commit 14ea6a9, by the steps of ``make
signoff`` run one at a time so that the top's record could be renewed in a run of its own before its
release sign-off (commit 9fc285d). Its tile budgets are derived under Port budgets (Tile port budgets).
Tile run 10 passed sign-off under the release bars with the figures of tile runs 8 and 9 (setup +32.9 ps at
SS, hold +15.9 ps at FF). Top run 14 carries the pass-through pins placed by bit, the pass-through output
buffers at their pins, the 320 ps slew limit on the top's design, the ``scan_en`` buffer tree with its
supplies joined, the band level in the channels above the tile rows and the third ECO round's 30 ps window;
its release sign-off gave ``SIGNOFF PASS cluster: 30 passed`` with the record compared (setup
+8.1 ps at SS, hold +11.8 ps at FF, port register skew 41.4 ps, IR drop 1.73%), and the own checks passed.
Release 1.2 has no tag, because its steps were run one at a time rather than by one ``make signoff``.

Release 1.3 mends a second fault of the INJ_CTRL arming in ``gup_regs`` (design review V2, commit
e1f9293) and changes nothing else in the design. The top was laid out again as top run 15
(``runs/cluster_run15.rst``) on tile run 10, whose inputs are unchanged. Its release sign-off at commit
3df3754 gave ``SIGNOFF PASS cluster: 30 passed`` with the record compared (19 figures), and the own checks passed. Release 1.3 has no tag either. The table
below gives release 1.1's figures, and those of releases 1.2 and 1.3 are in the run records and the README.

.. list-table:: Release figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tile run 6 and run 7
     - top run 9 and run 10
   * - sign-off, ``make signoff`` with the release bars
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (run 10 at commit 1c56bc5; run 9 failed only gate-level simulation of
       ``drain_stall`` at seed 3, a bench miss)
   * - setup slack at SS, ``func``
     - +25.0 ps
     - +14.4 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +17.6 ps, +17.6 ps
     - +10.5 ps, +7.5 ps (``scan_en`` to a pass-through scan enable)
   * - ``scan_en`` setup in ``shift`` at SS, 4 ns budget
     - +5,553.6 ps
     - +481.1 ps
   * - port register skew at SS, limit 55.6 ps
     - 10.5 ps
     - 54.6 ps
   * - worst slew at SS, limit 320 ps
     - 298.1 ps
     - 299.7 ps (run 8: 318.7 ps)
   * - clock pin slew at TT, limit 60 ps
     - 15.8 ps
     - 33.6 ps
   * - static IR drop, VDD and VSS
     - 0.29%, 0.28%
     - 1.65%, 1.74%
   * - power at TT
     - 13.0 mW
     - 230.0 mW, 206.4 mW of it in tiles and banks (estimate, see below)
   * - standard-cell area
     - 4,596.0 um2
     - 7,935.3 um2
   * - mutants, all and control
     - 90%, 100%
     - 93.3%, 90%
   * - line and branch coverage
     - 94.2%, 93.6%
     - 95.8%, 93.9%
   * - drc windows run by the deck
     - 36 of 81
     - 429 of 2,142

Skew at the port registers and slew at SS pass with little margin. In release 1.1 the port registers that
set the skew were the pass-through stage-1 registers in the band above the top row of tiles, whose leaves
were fed from trunk buffers in the channel below that row over about 180 um of clock wire round tile 9,
because the tiles block M1 to M6. On release 1.1's tree the tree check read them at +11.1 to +30.6 ps, where
sign-off read 54.6 ps. The tree step now gives every channel above a tile row a level of its own where its
leaves hang on level buffers outside it. In top run 12 the late registers were those of the channel above
row 1 (58.3 ps), whose leaves hang on level buffers 10 to 20 um away in their own channel (top run 13), so
the band level does not reach them, and the third ECO round now moves every port register beyond 30 ps of
the mean (40 ps before). In top run 14 that round moved thirteen of them from one leaf to two leaves 2 to 4
um away, and sign-off read 41.4 ps of port register skew at SS.

RTL freeze is declared with the full pass of both levels (top run E2). From here on an RTL change needs a
reason from a report, a review or a failing test. Five have been made since. The crossings check of E2 called
for a release synchronizer of ``clk`` on the divider's clear (``reset/rst_n: s_axi_aresetn to
u_clkrst.divider: stage 1 of 2 (u_clkrst.divider) must feed one flip-flop of its own clock and nothing
else``), which run 5 carries. The four-state reset run on run 5 then failed (``395 samples, 395 unknown``)
because the core left reset before the AXI front end's first clock edge, and the core's reset synchronizers
now wait for the divider. The RTL comparison of run 5 then found one output that differs (``outputs: 1 of 562
outputs differ from the RTL: drain_data[227]``): the drain output register had no reset, every beat type
writes a 1 to that bit, and synthesis made it a constant. The core reset now clears ``drain_data``, and the
cluster bench checks that it reads zero while the core is in reset. Top runs 6 to 13 are built from that RTL.
The fourth (commit a87be78, design review V1) kept a new INJ_CTRL arming from being cleared by the done of the
old injection, and top run 14 carries it. The fifth (commit e1f9293, design review V2) makes that done clear
the arming it used unless ARM itself was written since, and disarms every bank in the cycle after such a done,
so that a write of the bank field alone never makes one arming flip two words. Top run 15 is built from that
RTL.

Function
========

A site is s = x0 + 4 x1 + 16 x2 + 64 x3 and a link is L = 4s + mu. A sweep is eight sub-sweeps,
q = 2 mu + parity for mu = 0 to 3, even sites before odd ones. A sub-sweep updates the 128 links of one
direction and parity. No link of a sub-sweep is a staple link of another link of the same sub-sweep, so
inside a sub-sweep the order of the updates does not matter.

For each link the tile program consumes a fixed list of 57 chunks. A chunk is one row or one column of a
link, three complex elements or six words. The list holds nine chunks for each of the six staples and, last,
the three rows of the link itself, because the link is loaded only after the staple sum is complete. A
staple chunk whose link lies outside the sublattice (a coordinate of -1 or 4) is a halo chunk and comes from
the fabric. About 1,650 of the 7,296 chunks of a sub-sweep are halo chunks.

Tiles finish at different times because the heat-bath rejects. When every link of a sub-sweep is back in
the banks and its LINK beats are accepted, the cluster sends DONE on drain, and it starts the next
sub-sweep only when the fabric sends GO for it. The fabric gives GO once every cluster whose links the next
sub-sweep reads has sent DONE, because halo links belong to the neighbours and a barrier inside one cluster
orders nothing outside it.

Arithmetic is binary32 with fused multiply-add, one rounding to nearest even, and subnormal inputs and
results flushed to signed zero. The RTL is bit-exact with the model in ``model/``, which runs the same ROM
image on a bit-exact FMA and is itself checked against a double-precision heat-bath reference.

Tile
====

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - module
     - function
   * - FMA
     - ``gup_fma``
     - binary32 a x b + c with operand negation, radix-4 Booth recoding, a Wallace tree and five
       register stages
   * - register file
     - ``gup_rf``
     - 48 x 32 bits in flops, three read ports (FMA a, b, c) and two write ports (FMA result, aux result)
   * - sequencer
     - ``gup_seq``, ``gup_rom``, ``gup_sgmap``
     - 1,024 x 47-bit program ROM (921 words used), four loop counters, subgroup register map, branches on
       the sign or finiteness of a word, stalls on the receive buffer and the up queue
   * - seed tables
     - ``gup_seed``
     - reciprocal square root, log and cosine seeds and twelve constants
   * - random numbers
     - ``gup_rng``
     - 128-bit xorshift, seeded per tile by the host
   * - link port
     - ``gup_link_port``
     - receive buffer of five slot-addressed chunks, freed-slot reports, up queue of four words

FMA pipeline and register file
------------------------------

A register file read takes one cycle on every port, from the address register to the operand register. We
decode each address to a one-hot select in the cycle before the read, so the read cycle holds only a
balanced AND-OR tree. The FMA keeps the 48-bit product as a Booth carry-save pair, merges it with the
addend aligned in a 74-bit window, and normalizes and rounds in the later stages. An operation whose
operands are read in cycle t writes its result so that a read in cycle t + 7 sees it. Aux results (RECV,
RAND, CONST and SEED) are readable at t + 3. The program is scheduled on exactly these figures. When both
write ports hit one word in a cycle, the FMA result wins.

The register file holds the link in words 0 to 17 (row i, column j at 6i + 2j, imaginary part odd), the
staple sum in words 18 to 35 and scratch in words 36 to 47, with 46 and 47 holding 0 and 1 during the
subgroup steps. During the staple phase the product Q = B C of a staple sits in words 0 to 17. Register
numbers 48 to 63 are virtual and map, through the current subgroup, onto columns of the staple sum.
Subgroups 0 to 2 are the SU(2) blocks (0, 1), (1, 2) and (2, 0), and subgroup 3 is the transposed map that
lets one block of code serve both staple orientations.

Sequencer and instruction set
-----------------------------

The fetched word is registered, decoded and issued in the next cycle, with the FMA and the aux operation of
the word together. A branch, jump or loop costs three cycles, since its test reads port A in the cycle after
issue and the target is fetched in the cycle after that.

.. list-table:: Program word (47 bits)
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - field
     - use
   * - 46
     - fma
     - issue an FMA, rd = (a x b) + c
   * - 45, 44
     - neg_prod, neg_add
     - negate the product, negate the addend
   * - 43:38, 37:32, 31:26
     - ra, rb, rc
     - read registers of ports A, B and C
   * - 25:20
     - rd
     - FMA destination
   * - 19:16
     - aux
     - aux operation, below
   * - 15:10
     - xd
     - aux destination, counter number or branch condition
   * - 9:0
     - imm
     - constant or table index, branch target, counter value or subgroup

.. list-table:: Aux operations
   :header-rows: 1
   :widths: 8 10 82

   * - code
     - name
     - action
   * - 0
     - NOP
     -
   * - 1
     - RECV
     - xd gets the next received word, stalling until its slot is full
   * - 2
     - RAND
     - xd gets a uniform number in [1, 2) and the generator steps
   * - 3
     - CONST
     - xd gets constant imm (0 is beta)
   * - 4
     - SEED
     - xd gets table imm applied to the word on port A
   * - 5
     - SEND
     - the word on port A goes to the up queue as a WB word, stalling while the queue is full
   * - 6
     - BR
     - branch to imm if port A's word meets condition xd (0 sign set, 1 sign clear, 2 not finite,
       3 finite)
   * - 7
     - JMP
     - jump to imm
   * - 8
     - SETC
     - loop counter xd gets imm
   * - 9
     - LOOP
     - if counter xd is not zero, decrement it and jump to imm
   * - 10
     - SETSG
     - the subgroup gets imm
   * - 11
     - CNT
     - count one rejection-limit event
   * - 12
     - DONE
     - push the DONE word and stop

Seed tables and constants
-------------------------

Every table is indexed by seven mantissa bits of the operand (bits 22:16) or by its exponent field, so the
unit is a few small ROMs. The program refines each seed with a few FMA steps.

.. list-table:: SEED kinds
   :header-rows: 1
   :widths: 12 88

   * - imm
     - seed
   * - 0
     - reciprocal square root, 10-bit fraction, the exponent's parity selecting one half of the table
   * - 1
     - log, reciprocal of the mantissa, 12-bit fraction
   * - 2
     - log, the term that goes with that reciprocal
   * - 3
     - log, the exponent's term
   * - 4, 5
     - cosine and sine
   * - 6
     - angle

.. list-table:: CONST values
   :header-rows: 1
   :widths: 12 88

   * - imm
     - value
   * - 0
     - beta, as last sent to the tile
   * - 1 to 6
     - 0, 1, -0.5, 0.5, 2, 0.375
   * - 7, 8
     - 2 pi, 4/9
   * - 9
     - 2^-18, the floor on 4 alpha^2 below which the direct alpha = 0 draw is used
   * - 10, 11
     - 3, -2

Random numbers
--------------

The generator is xorshift128 with the reset state (123456789, 362436069, 521288629, 88675123), so it never
starts from zero. The host commits four words per tile. An all-zero seed is replaced by x = 1 and flagged
in every DONE word of that tile until the next commit. RAND returns 0x3F800000 OR (w >> 9), a uniform
number in [1, 2), from which the program forms 2 - u, so that log never sees zero.

Update program
==============

The program source (``model/program.py``) generates the ROM, the subgroup map and the scheduler's chunk
list together. The update of one link runs as follows.

#. Staples. For each of the six staples A B C we form Q = B C as three outer products of a column of B
   with a row of C, then add A Q to the staple sum as three outer products. Each step has 18 independent
   accumulations, which hides the FMA latency, and each staple link is streamed once.
#. Link in. The three rows of the link are received.
#. Heat-bath over the subgroups (0, 1), (1, 2) and (2, 0) by the Kennedy-Pendleton method. A subgroup
   whose weight 4 alpha^2 is not finite or is below the floor is drawn from the alpha = 0 distribution
   directly. The rejection loop stops after 64 tries, keeps the old element and counts the event.
#. Overrelaxation over the same three subgroups.
#. Gram-Schmidt reunitarization of rows 0 and 1, row 2 rebuilt as the conjugate cross product, and
   write-back of the 18 words.

The figures below come from ``python3 model/report.py``, which runs one sweep of the sublattice in a warm
8^4 lattice at beta = 6.0 on the tile model, with a halo round trip of R = 64 cycles.

.. list-table:: Cycles per link (mean over the sweep)
   :header-rows: 1
   :widths: 50 25 25

   * - phase
     - 16 tiles
     - 12 tiles
   * - six staples
     - 1,442.0
     - 1,442.0
   * - heat-bath, three subgroups
     - 1,243.6
     - 1,244.9
   * - overrelaxation, three subgroups
     - 749.0
     - 749.0
   * - reunitarization
     - 139.0
     - 139.0
   * - link in
     - 24.0
     - 24.0
   * - write-back
     - 18.0
     - 18.0
   * - receive stalls
     - 12.5
     - 12.5
   * - total
     - 3,628.1
     - 3,629.4

.. list-table:: Sub-sweep cycles from the same report
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 16 tiles
     - 12 tiles
   * - longest sub-sweep (q = 0 to 7)
     - 29,381
     - 40,379
   * - target
     - 30,000
     - 42,000
   * - halo chunks per tile and sub-sweep, max and mean
     - 126, 104
     - 186, 138
   * - bank conflicts at the start, excess reads and worst bank load, rotated map
     - 3,438, 14
     - 2,232, 12
   * - the same without rotation
     - 4,122, 32
     - 2,862, 24
   * - heat-bath tries per link, mean and max
     - 3.11, 5
     - 3.13, 5

The plan's budget of 3,500 cycles a link is missed by about 130 cycles, mostly in overrelaxation (749 against
600) and the staples (1,442 against 1,400). The sub-sweep target is what counts. With 12 tiles a tile takes
10 or 11 links, 11 x 3,629 = 39,919 cycles plus the start, and the slowest tile sets the tail. The workload
bench measures 41,091 cycles for the longest sub-sweep at commit 705aaeb, 712 cycles (1.8%) above the model.
The station's write-back rate of two words in three cycles and the single up register add a few cycles to
every link, and the rest of the gap is not yet accounted for.

At 16 tiles the same RTL misses the 30,000-cycle target. The bench built with ``TILES`` = 16 gives 29,873
cycles on the RTL of commit 4bf8cc3 and 30,502 on that of 9119c8f (seed 1), and the commits after it add
only seed noise. Commit 9119c8f rebuilt the up path: one entry of up FIFO a column instead of four, a
column chain that stops after every write-back or DONE word, which also holds the FREE words that return
other tiles' receive credits, and one merged up register. Counts of the sequencers' stall cycles at seed 1
put receive stalls at 678 cycles a tile (334 before that commit) and up-queue stalls at up to 290 in
row 0, next to the crossbar, against 12 before. With four tiles a column each column carries a third more
write-back bursts than at 12 tiles, which the one-entry FIFO was sized for. The stall counts came from a
probe added to a copy of the bench and are a reading of where the cycles go, not a tested cause. The
same commit also halved the bank chunk pool and added a stage to the tile pick, which the counts do not
separate.

.. list-table:: Workload bench, longest sub-sweep, by commit
   :header-rows: 1
   :widths: 16 10 14 60

   * - commit
     - tiles
     - cycles
     - change
   * - b6f7287
     - 16
     - 30,208
     - first cluster bench
   * - 1a5bb8b
     - 16
     - 29,766
     - four column write registers, station bypass, two open row reads
   * - 4bf8cc3
     - 16
     - 29,873
     - chunk pools, shared halo staging, smaller queues
   * - f7edae1
     - 12
     - 40,759
     - ``TILES`` = 12
   * - 9119c8f
     - 12
     - 41,064
     - encoding in the write registers, one up register, two-entry up skid
   * - 9119c8f
     - 16
     - 30,502
     - the same RTL built with ``TILES`` = 16 on the bench of commit 705aaeb (seed 1)
   * - 705aaeb
     - 12
     - 41,091
     - two sweeps in the workload (from commit 8e914e5), INJ_CTRL re-arm mend; seed 1
   * - 705aaeb
     - 16
     - 30,528
     - ``make workload-tiles``, seed 1 (30,494 to 30,659 over four seeds)

Top
===

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - function
   * - bank
     - ``gup_bank``
     - one fakeram7_2048x39 with its (39,32) Hsiao SEC-DED decoder, 8-bit error counters and error
       injection, read data three cycles after the request
   * - scheduler
     - ``gup_sched``
     - sub-sweep order, link dispatch, tile pick and chunk pools, bank planning, halo requests, two write
       registers with the ECC encoder, up register, barrier
   * - crossbar
     - ``gup_xbar``
     - bank words and staged halo chunks to four column buses, FREE words and a one-entry up queue per
       column back
   * - station
     - ``gup_station``
     - one per tile, column-bus register that also drives the tile's down pins, upstream merge with a
       two-entry skid
   * - fabric unit
     - ``gup_fabric``
     - fill decode, drain register, row reader for LINK and DUMP
   * - host interface
     - ``gup_axi``, ``gup_regs``
     - AXI4-Lite slave on the AXI clock, registers in the core domain
   * - pass-through
     - ``gup_pass``
     - two register stages for the 256-bit halo-exchange bus and its valid, in three groups
   * - clocks and resets
     - ``gup_clkrst``, ``gup_sync``
     - divide-by-two, reset synchronizers

Link store and bank map
-----------------------

Element (i, j) of a link is complex element k = 3i + j. Bank k holds element k of every link, the real part
at address 2L and the imaginary part at 2L + 1, so each bank is full. The map is rotated with the site. At a
site of rotation r = (x0 + x1 + x2 + x3) mod 3, element (i, j) sits in bank 3((i + r) mod 3) + (j + r) mod 3.
A row or a column still spans three banks, two reads each, but tiles that start a sub-sweep together on the
same chunk index draw on different banks. The model's count above shows the worst bank load at the start
falling from 24 to 12 word reads at 12 tiles. Words are encoded as they enter the scheduler's write
registers, which keeps the encoder off the path from the write decision to the far banks, and every read is
corrected in the bank. The corrected word is not written back.

Link assignment
---------------

Link n of a sub-sweep (in site order among the sites of its parity) always goes to tile
(n + 5 floor(n / TILES)) mod TILES, and a tile takes its links in increasing n, each when it is idle. With
12 tiles, links 0 to 11 go to tiles 0 to 11, link 12 to tile 5, link 13 to tile 6 and so on. A tile's next
link is therefore n + TILES - 5 or n + 2 TILES - 5, which is how the scheduler steps it. The fixed
assignment makes the new configuration a function of the old one, the seeds and beta, never of the
fabric's latency. The offset of five avoids the plain n mod TILES, which gives some tiles only links on one
face of the sublattice and twice the mean number of halo chunks. With 12 tiles eight tiles take 11 links
and four take 10.

Scheduler
---------

The scheduler keeps only a few bits a tile: whether it holds a link, the link number, a cursor over the
chunk list, a credit of free receive slots (five at the start of a link) and a count of its write-back
words. A three-stage pipeline feeds two small pools of chunks, from which the issue stage sends one bank
chunk and one halo request a cycle.

#. Pick. A one-hot round robin picks a tile that holds a link, has a chunk left and a free slot (counting a
   FREE word that arrives in the same cycle), and has no chunk in the pipeline.
#. Look-up. The picked tile's link, its slot (cursor mod 5) and its chunk-list entry are read a cycle later.
#. Place. The chunk's link, whether it is a halo chunk and the banks of its three elements are worked out,
   and the chunk goes into the first free entry of the bank pool or the halo pool. A chunk that finds its
   pool full is dropped with the tile's cursor unchanged, and the tile is picked again later.

The issue stage follows these rules.

#. A chunk goes only into a free slot of its tile (credit above zero). A FREE word from the tile returns the
   credit.
#. The three reads of a bank chunk are staggered by one cycle, element e reading its real word e cycles and
   its imaginary word e + 1 cycles after issue, so the elements reach the column bus back to back. The last
   four issued reads stand in for a reservation table. A chunk is issued only if its banks are free in the
   cycles it needs.
#. A column bus takes one bank chunk every three cycles, and none while a halo chunk for that column is
   staged or a configuration word waits on it.
#. LINK and DUMP row reads of the fabric unit win over tile chunks.
#. Write-back words go through the first of two write registers and LOAD rows through both, three pairs of
   words a row. A write-back word goes first. A write goes in the first cycle in which no read holds its
   bank, and no read is issued onto the bank of a waiting write. Every write therefore goes within four
   cycles.
#. A halo request goes into a two-entry queue towards drain and into the open-request queue, which the
   answers must follow in order.
#. One WB or DONE word a cycle is taken from the four columns in round robin into the up register. A DONE
   word waits in its column while the fabric unit's queue of links for LINK beats is full, and the round
   robin passes over it meanwhile.
#. One idle tile a cycle is handed its next link, with a START word on its column, unless a configuration
   word already waits there. The words of a seed commit go out only when no configuration word waits on any
   column.
#. The sub-sweep ends when all 128 links are written back and their LINK beats accepted, and no tile is
   poisoned.

.. list-table:: Queue depths of the scheduler and the fabric unit
   :header-rows: 1
   :widths: 26 8 66

   * - queue
     - depth
     - reason
   * - bank pool
     - 4
     - A column takes one bank chunk every three cycles, so four waiting chunks keep the buses busy while a
       bank conflict holds one back.
   * - halo pool
     - 2
     - Halo requests leave on drain at most one every two cycles.
   * - halo request queue
     - 2
     - Drain takes a HALO_REQ beat at most every other cycle, so two queued requests keep it busy.
   * - open halo requests
     - 16
     - In the staple phase a tile takes a chunk about every 27 cycles and about a quarter of them are halo
       chunks, so 12 tiles open a request about every nine cycles. An answer comes R = 64 cycles later plus
       a few cycles each side, so eight to ten requests are open. Sixteen leave room for the start of a
       link, whose first five chunks are requested together.
   * - issued reads kept
     - 4
     - A bank chunk's reads span four cycles (element 2's imaginary word is read three cycles after issue).
   * - write registers
     - 2
     - A LOAD row is written two words a cycle. Write-back words need one.
   * - links waiting for LINK beats
     - 4
     - Tiles finish a link about every 300 cycles on average (3,629 cycles over 12 tiles), and a link's
       three LINK beats take at least six cycles on drain. Four cover tiles that finish together, and a
       further DONE word waits in its column.

Crossbar, stations and column buses
-----------------------------------

The scheduler hands each issued bank chunk to the crossbar three cycles after issue, and the crossbar ages
it until its words are back. Element e returns its real word at age 3 + e and its imaginary word at age
4 + e, both from the element's own bank. One real-word register per element position completes the
elements, and no per-bank tags are needed. A complete element goes to its tile's column bus or, for a row
read, to the fabric unit's row buffer. Each of the four column buses carries one complex element (64 bits) a
cycle with its type, slot, element and a one-hot row select. The bus of column c serves tiles c, c + 4 and
c + 8 and is registered once per tile row in the station beside each tile. The same register drives the
tile's down pins, with ``dn_valid`` as the only extra flop. A free bus cycle carries a
configuration word (BETA, SEED or START) first, otherwise the next element of a staged halo chunk.

Two halo staging registers serve all four columns, and each column sends from the lower one first. Fill
takes at most one beat every two cycles and a column sends a chunk in three, and two registers keep up with
answers to different columns. A third answer waits on fill.

Upstream, every station merges its tile's words into a 32-bit chain towards the crossbar, passing the
traffic from the north first. A tile word goes straight onto the chain when the station's skid is empty and
the chain is free, and into the two-entry skid otherwise. The tile registers ``up_ready`` and then its word,
so two words granted before ``up_ready`` falls are still coming. The station raises ``up_ready`` only while
the skid count plus the words granted in the last two cycles is at most one, so even a chain stopped for
good never overflows the skid, at the cost of a write-back rate of two words in three cycles. The crossbar
passes FREE words to the scheduler at once, four a cycle, because they return credits. WB and DONE words
wait in a one-entry queue per column. They take about 2% of a column's cycles and the scheduler holds the
word it takes in a register of its own, which makes one entry enough. A stop register freezes every chain
register of the column in the cycle the queue is full, and no word is ever in flight towards a full queue.

Fabric ports
------------

The fabric unit holds one fill beat at a time and compares its tag with the oldest open request as it is
taken. LOAD rows go to the write registers while no sweep runs, HALO answers that carry the tag of the
oldest open request go to a free staging register, and a GO for the awaited run and sub-sweep starts it.
Anything else is accepted, dropped and counted, so fill never stalls on the type of a beat. A new drain beat
is loaded only into an empty drain register. This keeps ``drain_ready`` to that register's valid and halves
the drain rate to one beat every two cycles, still well above the traffic of a sub-sweep. A round robin serves
the row reader, the halo requests and the READY or DONE beat. The row reader keeps two row reads open,
three cycles apart, because the crossbar returns one row element a cycle. Each request carries a tag (the
run number and a sequence number), which the answer echoes, so answers to requests made before a reset or
an abort do no harm as long as the run number changes.

Pass-through
------------

The chip's 256-bit halo-exchange bus and its valid cross the block from west to east through exactly two
register stages, which the fabric's timing plan counts on. The 257 bits are split into three groups
(data 85:0, data 171:86, and valid with data 255:172), one group per horizontal channel above a tile row
(``group0_stage1`` to ``group2_stage2``). The stages have no reset and load every cycle.

Host interface
--------------

The AXI front end (``gup_axi``) runs on the AXI clock and hands one access at a time to the registers
(``gup_regs``) in the core domain. The two talk through 2-bit request and response tags that run 1, 2, 3, 1
and so on. Tag 0 marks a reset, so a returned tag never matches an access made before either reset. A run
copies BETA, SWEEPS and RUN at START, sends beta to every tile and then sends READY.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 32

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``
     - 1.111 ns
     - every tile and the top's core domain
   * - ``axi_clk``
     - divide-by-two flop in ``gup_clkrst``, buffered by ``u_clkrst/u_axi_clk_buf`` (BUFx4_ASAP7_75t_R)
     - 2.222 ns
     - AXI front end
   * - ``axi_clk_out``
     - output port ``s_axi_aclk``, a copy of ``axi_clk``
     - 2.222 ns
     - the host's AXI master, and the reference of the AXI port budgets

The AXI clock is synchronous to the core clock, so the tags cross without synchronizers. There is no clock
gating. ``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both assert asynchronously
and are released through two-flop synchronizers (``u_sync_core``, ``u_sync_axi``, and ``u_sync_core_axi``,
which tells the AXI side that the core is in reset). A fourth synchronizer, ``u_sync_port``, mirrors
``u_sync_core`` but drives only the gates on ``fill_ready`` and ``drain_valid``. These fall as soon as
``rst_n`` does, and no beat completes at the edge that resets the logic behind them. The AXI ready and valid
outputs are gated by ``u_sync_axi`` in the same way. The divider is cleared while both raw resets are
asserted, which is power-up, so the AXI clock runs through either reset alone and the AXI reset can be
released on a clock edge. The clear asserts at once and is released through ``u_sync_divider``, a two-flop
synchronizer of ``clk``, so the divider never sees its clear released near its own clock edge and the first
``axi_clk`` pulse after power-up is a full one. ``s_axi_aclk`` first rises on the third ``clk`` edge after
the first reset is released. ``u_sync_core`` and ``u_sync_port`` take the divider's released clear as their
data input, so at power-up the core leaves reset only after the AXI front end has had its first clock edge
and cleared its request tag. A core reset alone leaves the divider running, and is not delayed. The tiles get a synchronous
reset, registered in the station and again in the tile.

A core reset alone clears the sweep, the registers and the tiles, stops fill and drain, and makes the AXI
side answer every accepted access with SLVERR and take no new one until the core is back. The link store
keeps its contents. An AXI reset alone clears only the AXI front end. A sweep goes on and the registers keep
their values. Neither reset touches the pass-through stages. The Gauge-update cluster interface, section
Resets, gives the outcome at every port.

The modes are ``func`` and ``shift`` (scan test, ``clk`` at 10 ns). In ``func`` the constraints hold
``scan_en`` low. In ``shift`` the tester switches ``scan_en`` between shift and capture cycles at the shift
clock, so it is not held there. It is timed as an ordinary input within the 4 ns shift budget, and the
capture paths are timed at 10 ns along with the chains. At the top, ``scan_en`` is distributed by a buffer
tree that the flow builds after legalization (``flow/cluster/scan_enable_tree.tcl``). Up to top run 11 the
design repair at global placement strung it through a chain of about 40 buffers instead (BUFx3 and BUFx5,
each driving some 40 scan enables and the next buffer), because the flow gives the enable no setup to
repair, and in top run 10 it arrived 5.4 ns after the port at SS and met the shift budget by 481 ps. The
script removes that chain and splits the loads (the top's scan enables and the tiles' ``scan_en`` pins) by
bisection into leaves of at most 32 loads within 60 um. The leaves are joined in groups of eight up to a
root beside the port, and a branch longer than 60 um gets repeaters. Every cell of the tree is a BUFx12f,
and its cells and nets are dont_touch, so the later repairs leave it as built. The divider keeps
running in ``shift``, so the AXI domain's chain shifts at 20 ns. Every flop except the divider and the
synchronizers (all in ``u_clkrst``) is swapped for a scan flop (SDFHx, which drives only QN, so each stage inverts the shifted
bit). Each tile has two chains on ``clk``. Top chain k runs through both chains of tiles 2k and 2k + 1,
which at 12 tiles uses chains 0 to 5. Chains 6 and 7 have no tiles, and the RTL ties their outputs low.
Chain 8 runs through the top's core-clock flops, including the pass-through stages, and chain 9 through the
AXI-clock flops. No chain mixes two clocks. Chains are stitched in a serpentine after global placement.

Errors
------

Single-bit errors are corrected and counted per bank. An uncorrectable word read by a tile poisons that
tile. Its write-back and LINK beats are discarded, no further link is handed out, and DONE is withheld until
the host aborts. An uncorrectable word in a LINK or DUMP row read stops dispatch in the same way, but the
beat still leaves with the corrupted word and no error flag. Both set a sticky status bit that can raise the
interrupt. The injection registers flip chosen bits of the encoded word of the next write to one bank, so
the bench can test the code.

Rules for the host and the fabric
=================================

The cluster relies on the host and the fabric keeping these rules. The message model (see Protocol models)
fails without the first two and shows the cases behind the others.

#. The host writes a new RUN value before every START, after an abort and after a core reset as well. A core
   reset clears RUN to zero, so a host that does not rewrite it starts again with run number 0. In the
   model's counterexample cluster A is reset before it starts, cluster B is aborted, and both restart with
   run 0. A's new READY meets B's old READY in the fabric, which grants GO (run 0, sub-sweep 0), and B
   takes it before its own new READY has reached the fabric. The same reuse lets a stale HALO answer
   (old run, sequence 0) match a new request after a reset.
#. The fabric sends GO for the first sub-sweep of a run only after READY of this run from every cluster
   whose links that sub-sweep reads. It sends GO for sub-sweep q + 1 only after this cluster's own DONE of
   sub-sweep q as well as the neighbours' DONE of q or a later sub-sweep, since a neighbour may be one
   sub-sweep ahead. A GO that arrives while the cluster is not waiting for one is dropped and counted, so
   an early GO is lost and the cluster waits for ever. In the model's counterexample B ends sub-sweep 0 and
   sends DONE, and the fabric grants A sub-sweep 1 while A still runs sub-sweep 0.
#. After an uncorrectable-error interrupt the host reloads the links from its own copy. A LINK beat whose
   row read hit an uncorrectable word leaves with the corrupted word, and the fabric's copy of that link may
   be corrupt. Because DONE is withheld, no neighbour reads the corrupted link in a later sub-sweep.
#. The host waits for busy to fall before it sends LOAD beats, after an abort as well, because LOAD is
   dropped while busy and the drain after an abort keeps busy high.
#. After an abort a GO for the aborted run can still arrive, and after a reset stale HALO answers can. Both
   are dropped and counted. A DROP_COUNT that grows after an abort or a reset is therefore expected and is
   not an error.

Two more rules hold inside the cluster. A poisoned tile stops dispatch for every tile, not only its own,
and DONE is withheld until the host aborts. FREE words travel on the merge chain ahead of any waiting
write-back word, so a credit is back before the link is written.

Sizes and margins
=================

Cells
-----

The plan put the tile at 27,000 cells and the top's own logic at 15,000, 16 x 27,000 + 15,000 = 447,000 in
all. Both came out larger. The tile counts below are from the tile flow's runs and the top's from
synthesis with the tile as a black box. Tile run 3 is the signed-off tile (die 86.741 um).

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 38

   * - item
     - estimate
     - measured
     - source
   * - tile, synthesized
     - 27,000
     - 32,372
     - tile run 1 synthesis, with scan flops
   * -
     -
     - 32,469
     - tile runs 2 and 3 synthesis
   * - tile, placed and routed
     -
     - 33,025 and 1,095 taps
     - tile run 1 (the figure behind ``TILES``)
   * -
     -
     - 33,363
     - tile run 2
   * -
     -
     - 33,457
     - tile run 3, signed off
   * - register file
     -
     - 9,820
     - tile run 2 synthesis, by module
   * - FMA
     -
     - 7,429
     -
   * - link port
     -
     - 5,594
     -
   * - sequencer, ROM and subgroup maps
     -
     - 4,544
     -
   * - seed tables
     -
     - 3,514
     -
   * - generator
     -
     - 1,287
     -
   * - top, own logic
     - 15,000
     - 98,507
     - first top synthesis (16 tiles, RTL of commit b6f7287)
   * -
     -
     - 56,413
     - commit 4bf8cc3, 16 tiles
   * -
     -
     - 51,352
     - commit f7edae1, 12 tiles
   * -
     -
     - 41,951
     - commit 9119c8f, 12 tiles
   * - scheduler
     -
     - 11,414
     - top synthesis S7 of commit 9119c8f (41,942 own cells), by module
   * - twelve stations
     -
     - 9,084
     -
   * - crossbar
     -
     - 6,740
     -
   * - bank logic, nine banks
     -
     - 5,472
     -
   * - fabric unit
     -
     - 4,989
     -
   * - registers
     -
     - 2,697
     -
   * - pass-through, AXI front end, clocks
     -
     - 1,538
     -
   * - top, placed
     -
     - 43,229 with taps
     - top run P6 (synthesis of 42,707 cells, between commits f7edae1 and 9119c8f)
   * - cluster total
     - 447,000
     - 443,435
     - 12 x 33,457 + 41,951
   * - cluster, final without fill
     -
     - 500,744
     - tile run 6 and top run 9, by kind below

``TILES`` was set from these counts at commit f7edae1. The routed tile then held 33,025 logic cells and the
top's own logic synthesized to 51,352 cells at 12 tiles, and the top grows with every station and tile row.

.. list-table:: Cluster size by tile count at commit f7edae1
   :header-rows: 1
   :widths: 20 30 50

   * - ``TILES``
     - tiles alone
     - with the top's own logic
   * - 12
     - 396,300
     - about 448,000
   * - 13
     - 429,325
     - about 486,000
   * - 16
     - 528,400
     - about 580,000

Twelve tiles come nearest the 447,000 of the plan, and ``TILES`` = 12, in an array of four columns and three
rows. The planned size is corrected here to the measured figures, a tile of 33,457 cells (tile run 3) and a
top of 41,951, which give 443,435 cells at 12 tiles, 0.8% below the plan. Nothing was padded or cut to reach it. The
top's placed count will grow by its repair buffers and taps (1.2% in run P6). The limit files carry 54,000
cells for the tile and 30,000 for the top, and sign-off accepts a synthesized count of up to 1.5 times these
(81,000 and 45,000). The tile stands at 0.60 of its figure and the top at 1.40.

The table below counts the cells of the final databases by kind, tile run 6 (``6_final.odb`` of the tile
flow) and top run 9 (``6_final.odb`` of its final stage, built from commit 42e3979). ``scripts/cell_kinds.tcl``
sorts every instance by the names and cells that the flow gives it and stops on any instance that fits no
kind. Fill and decap cells are left out (34,065 in the tile and 252,027 in the top). The cluster column
counts each tile's cells twelve times and adds the top's own.

.. list-table:: Final cells by kind, tile run 6 and top run 9
   :header-rows: 1
   :widths: 34 22 22 22

   * - kind
     - tile
     - top, own cells
     - cluster, 12 tiles and the top
   * - logic and flops
     - 28,552
     - 37,893
     - 380,517
   * - of which flops
     - 4,084
     - 7,963
     - 56,971
   * - clock buffers and inverters
     - 720
     - 1,452
     - 10,092
   * - hold cells
     - 2,033
     - 19,233
     - 43,629
   * - repeaters and repair buffers
     - 1,866
     - 5,650
     - 28,042
   * - taps
     - 1,098
     - 21,672
     - 34,848
   * - ties
     - 286
     - 184
     - 3,616
   * - total without fill
     - 34,555
     - 86,084
     - 500,744
   * - SRAM banks
     - 0
     - 9
     - 9

Without its taps, the tile of run 6 has the 33,457 cells of tile run 3. Against the 447,000 placed cells
of the plan, the cluster holds 500,744, 12% more with four tiles fewer. The plan assumed 16 tiles, and its
estimates of 27,000 cells a tile and 15,000 for the top come closest to the logic and flops alone, of
which a tile holds 28,552 and the top 37,893. At 12 tiles these come to 380,517, 15% below the plan. The
other 120,227 cells are added by the flow: hold cells (43,629), taps (34,848), repeaters and repair
buffers (28,042), clock buffers and inverters (10,092) and ties (3,616). The 443,435 above adds a routed
tile without taps to a synthesized top, so it is not a count of the same kind.

Register file
-------------

The register file is the largest unit of the tile. ``scripts/rf_table.tcl`` reads the routed database and
extracted parasitics of a sign-off run and writes the table below, which is kept with the run records and
is part of the hand-off. Slack is the worst setup slack at SS into the 32 operand registers of each read
port, with propagated clocks. The tile's worst path (+25.0 ps) starts at operand register B and ends inside
the FMA, so it is not in this table.

.. list-table:: Register file of tile run 3
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - cell area
     - 1,503.7 um2, 32.8% of the tile's cell area
   * - cells, of which flops
     - 9,076, 1,776
   * - read port slack, A, B and C
     - +386.5, +349.3 and +332.5 ps

Throughput and the halo round trip
----------------------------------

Throughput rests on a halo round trip of R = 64 cycles from a request leaving drain to its answer being
offered on fill. In the staple phase a tile consumes one chunk every 1,442 / 54 = 26.7 cycles. A chunk may
be requested once the slot of the chunk five places ahead of it is freed, which is about four chunk times,
or 107 cycles, before the tile needs it. A bank chunk reaches its tile about 12 cycles after the tile is
picked, and a halo chunk about R + 10 = 74 cycles, so the receive buffer hides the round trip with about
30 cycles to spare. The 12.5 stall cycles a link in the model fall at the start of each link, whose first
five chunks are requested only at dispatch. The bench's fabric answers 44 to 60 cycles after a request.

.. list-table:: Load on the shared paths, one sub-sweep at 12 tiles (about 41,000 cycles)
   :header-rows: 1
   :widths: 24 52 24

   * - path
     - traffic
     - use
   * - fill
     - 1,656 HALO beats, at most one beat every two cycles
     - 8%
   * - drain
     - 1,656 HALO_REQ, 384 LINK and one DONE beat, at most one beat every two cycles
     - 10%
   * - column bus, staple phase
     - 3 tiles x 54 chunks x 3 elements in 1,442 cycles
     - at most 34%
   * - banks
     - 5,640 bank chunks x 6 reads, 2,304 writes and 2,304 LINK reads over nine banks
     - 10%
   * - up register
     - 18 WB words and one DONE word for each of the 128 links
     - 6%
   * - upstream chain
     - 57 FREE, 18 WB and one DONE word per link, three tiles per column
     - 6%

A 32-bit column bus would be 68% busy whenever the three tiles of a column are in the staple phase
together, which is why we pay for 64 bits.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - interface
     - edge
     - outside (ps)
     - clock
     - inside, less 33 ps setup uncertainty (ps)
   * - fill and drain
     - south
     - 555 in, 555 out
     - ``clk``
     - 523
   * - pass-through
     - west in, east out
     - 445 in, 445 out
     - ``clk``
     - 633
   * - AXI4-Lite
     - north
     - 1,000 in, 1,000 out
     - ``axi_clk_out``
     - 1,189
   * - status and interrupt
     - north
     - 600 out
     - ``clk``
     - 478
   * - scan, in ``func``
     - west and east (chains 0 to 5), north
     - 555 in, 555 out
     - ``clk``, chain 9 ``axi_clk``
     - 523
   * - scan and ``scan_en``, in ``shift``
     - as in ``func``
     - 4,000 in, 4,000 out
     - ``clk`` at 10 ns
     - 5,967

Every input is driven by BUFx4_ASAP7_75t_L and every output loaded with 10 fF. The tile's ports on the
east edge have budgets of their own, given below.

Tile port budgets
~~~~~~~~~~~~~~~~~

A wire between the top and a tile is timed in three pieces: the launching side in its own sign-off, the
wire in the top's, and the receiving side in its own. Each piece counts from the mean clock arrival at its
own registers and gives up its own 33 ps of setup and 8 ps of hold uncertainty. The tile's SDC gives each
port an outside delay, and the tile keeps the rest of the cycle. For example, ``scan_in`` at 833 ps outside
in ``func`` leaves the tile 278 ps from its pin to its registers, and ``scan_out`` at ``-min -40`` promises
that the port holds its value for 40 ps after the tile's clock.

Most tile ports are registered on both sides of the edge, by the tile's port flops and by the station in
the top. The station's side gets 667 ps (60% of the cycle), because its path crosses the channel and
carries the skew of the top's tree, while the tile's port flops sit at the pin band and need about a third
of the 411 ps that is left. The scan chains have no register in the top. Top chain k enters tile 2k at
``scan_in[0]``, leaves at ``scan_out[0]`` and comes back in at ``scan_in[1]``, runs from that tile's
``scan_out[1]`` into tile 2k + 1 in the same way, and leaves at the top's ``scan_out[k]``. In ``shift``
``scan_en`` also runs from its top port straight to every tile. On these wires two budgets meet, and the
two shares plus one uncertainty must fit the cycle:

.. list-table:: Shares of one cycle on the wires at the tile edge (ps, ``func`` / ``shift``)
   :header-rows: 1
   :widths: 26 16 16 14 28

   * - wire
     - launch side keeps
     - capture side keeps
     - top's wire gets
     - hold
   * - station to tile (``dn_*``, ``up_ready``, ``rst_n``)
     - the top's path
     - tile 444 / 6,000
     - 634 / 3,967
     - the tile accepts a change from its clock on
   * - tile to station (``up_valid``, ``up_kind``, ``up_data``)
     - tile 444 / 6,000
     - the top's path
     - 634 / 3,967
     - the tile holds 80
   * - top port to tile (``scan_in[k]``)
     - chip 555 / 4,000
     - tile 278 / 1,000
     - 245 / 4,967
     - the chip holds 0, the tile accepts from 0
   * - tile to top port (``scan_out[k]``)
     - tile 278 / 1,000
     - chip 555 / 4,000
     - 245 / 4,967
     - the tile holds 40, the chip accepts from 0
   * - tile to tile (chains)
     - tile 278 / 1,000
     - tile 278 / 1,000
     - 522 / 7,967
     - the tile holds 40
   * - top port to tile (``scan_en``, ``shift`` only)
     - chip 4,000
     - tile 1,000
     - 4,967
     - the chip holds 0, the tile accepts from 0

The top's wire gets the period less both shares and 33 ps (for example 1,111 - 278 - 278 - 33 = 522 ps
between two tiles), counted from the launching side's reference clock to the capturing side's. A
capturing end clocked later than the launching one adds the difference. The tile's reference in the top is
the clock at its ``clk`` pin plus the tile's insertion beyond the pin, which is its sign-off's reference
arrival less the driving cell into ``clk``: 181.1 ps late at SS and 91.1 ps early at FF in tile run 7. In
top run 11 the tiles' references lie between 473.3 and 561.0 ps late at SS and between 260.3 and 315.5 ps
early at FF, against the top's own 494.9 and 273.2 ps. For hold, the launching side's hold time plus the
shortest wire must reach the capturing side's reference plus 8 ps. The tile's insertion at FF is half
that at SS, and the top's tree is balanced at SS, so at FF a station register can be clocked well after
the tile's registers (83.9 ps for the register behind ``up_data[2]`` of tile 9). The up words therefore
hold for 80 ps. A chain output needs only 40 ps, because it ends at another tile, clocked within a few
picoseconds in the same row, or at the top's port reference, which is at most 12.9 ps later than a tile's
at FF.

Both chain ends keep a quarter of the ``func`` cycle (278 ps), so that the wire between two tiles gets
about half. In ``shift`` they and ``scan_en`` keep 1 ns, which leaves the top 4,967 ps behind the chip's
4,000 ps, enough for the top's ``scan_en`` distribution. At 4,000 ps outside, as in release 1.1,
``scan_en`` left the tile 6,000 ps and the top's wire 10,000 - 4,000 - 6,000 - 33 = -33 ps, which no
layout of the top can meet, so it moved to 9,000 ps outside with the chain ports (commit 00d02d4).

Against the new budgets tile run 7, laid out with the old ones, has +47.9 ps of setup at SS on ``scan_in``
and +32.0 ps on ``scan_out`` in ``func``, +769.9 and +754.0 ps in ``shift``, and +553.6 ps on
``scan_en`` with it at 9,000 ps in ``shift``. Hold at FF is +36.7 ps on ``scan_out``, +7.8 ps on ``up_valid``,
+6.8 ps on ``up_kind`` and -13.5 ps on ``up_data``, which the next tile layout's hold repair must buy.

``scripts/handoff/read_budgets.tcl`` times the top's own paths against these budgets. It reads the top's
netlist and parasitics with the tile's Liberty view and one standalone SDC from
``scripts/handoff/write_sdc.tcl``, which takes the tile budgets from the tile's committed SDC of that
mode. Setup is read at SS and hold at FF. Every path that starts or ends at a tile pin is classed by its
two ends, and the view's own checks at the tile inputs are disabled, so that each input is timed against
its budget alone. The reading fails on a class with negative slack, on a tile port with no budget path
(unless case analysis holds it) and on a tile input that is timed by anything but its budget. On top run
11 with the views of tile run 7 and the tile budgets of commit 401fcf5 it gives:

.. list-table:: Worst slack of the top's paths against the tile budgets, top run 11 (ps)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - wire
     - ``func`` setup, SS
     - ``func`` hold, FF
     - ``shift`` setup, SS
     - ``shift`` hold, FF
   * - station to tile
     - +256.2
     - +19.8
     - +3,589.2
     - +19.8
   * - tile to station
     - +154.7
     - +6.1
     - +3,487.7
     - +6.1
   * - top port to tile, ``scan_in``
     - +106.2
     - +23.0
     - +4,828.2
     - +23.0
   * - top port to tile, ``scan_en``
     - held at 0
     - held at 0
     - -3,197.9
     - +51.8
   * - tile to top port
     - +36.3
     - +83.7
     - +4,758.3
     - +83.7
   * - tile to tile
     - +520.7
     - +32.1
     - +7,965.7
     - +32.1

Every class meets its budget except ``scan_en`` in ``shift``, whose top path takes 3,222 ps from the port
to the pin of tile 0 through the placement's buffer chain (see Clocks, resets and modes). With the tile's
``scan_en`` at 9,000 ps outside, the same reading gives +1,802.1 ps there and passes. With the budgets
before commit 401fcf5 it fails in ``func`` at -59.8 ps (top port to tile) and -129.7 ps (tile to top port)
of setup and at -73.9 ps (tile to station) and -7.9 ps (tile to tile) of hold. The worst paths are
``scan_out[1]`` of tile 3 to the top's ``scan_out[1]`` at SS and ``up_data[2]`` of tile 9 into its
station at FF. With the views' own checks at the tile inputs left in, every figure is the same.

Floorplan
---------

The tile is a square die of 86.741 um with a core of 84.56 x 84.51 um at 58% starting utilization. Its link
pins sit at the middle of the east edge on M6, and the tiles of columns 1 and 3 are mirrored, so that each
pair of columns faces the channel that carries its column buses. The register file is fenced in the middle
with the FMA west of it, away from the pins, because the three read ports and the result write are the
densest nets. The link port follows its pins, and the sequencer, ROM and seed tables fill the west side.
The fences shape global placement only and are released before legalization.

Utilization is the area of the standard cells over the free core area, with taps, ties and fill left out.
The tile's core is sized for its cells at 58%, and placement spreads them at a density of 64%. The clock
tree and hold repair add their cells after placement, where the density no longer applies. In tile run 6
they take 283.1 um2, which is 6.8% of the 4,145 um2 of cells that the core was sized for, or 0.58 x 6.8% =
4.0 points of utilization. The tie cells are all placed at the floorplan and add nothing afterwards. The
placed tile is therefore held to 64% and the routed tile to 64 + 4.0 = 68.0%. The top is held in the same
way to its density of 55% when placed and to 57.0% when routed, since its tree and hold cells take 0.3 and
1.7 points of its free core area in top run 8. ``scripts/check_floorplan.tcl`` applies the routed bound to
any database with routed wires.

.. list-table:: Tile utilization, tile run 6
   :header-rows: 1
   :widths: 40 16 44

   * - stage
     - utilization
     - held to
   * - floorplan
     - 58.0%
     - starting utilization
   * - placed (``3_place.odb``)
     - 60.1%
     - 64%, the placement density
   * - clock tree, 720 cells
     - +1.9
     -
   * - hold repair, 2,033 cells
     - +2.1
     -
   * - routed (``6_final.odb``)
     - 64.1%
     - 68.0%

The top's die is 411.3 x 503.3 um. The width is 4 x 86.741 + 3 x 12 + 2 x 12 = 407.0 um of core and a
2.16 um margin each side, and the height is 166.6 + 24 + 3 x 86.741 + 2 x 12 + 24 = 498.8 um of core,
rounded up to the row grid, and the margins. From south to north the core holds the nine banks standing
upright along the south edge, a 24 um band for the column heads, the tile array of four columns and three
rows on a 98.69 um pitch (channels of 11.95 um), and a 24 um band along the north edge for the AXI front
end, registers, status and the north pins. Tile t sits at row t / 4 and column t mod 4, row 0 next to the
banks. The banks are paired and mirrored, so that the pins of each pair face one 12 um channel, which holds
their ECC stages and the hold buffers of their inputs. Banks 0 to 3 stand west of a gap and banks 4 to 8
east of it, and bank 8 faces a channel of its own. The scheduler is fenced in the middle of the gap, half
way up the banks, with the fabric unit below it next to the fill and drain pins at the middle of the south
edge, and the crossbar above it next to the column heads.

The pass-through bus is split over three channels, 86, 86 and 85 bits, because all 257 wires would take about
79% of one channel's derated M4 and M6 tracks. Group 0 runs between tile rows 0 and 1, group 1 between rows 1
and 2, and group 2 in the lower 12 um of the host band above row 2. Each group enters the west edge at its
channel's height on M4 and M6, its first stage sits at one third of the width and its second at two thirds,
and it leaves the east edge at the same height. The in and out pins of each bit stand at the same height on
the same layer, which the Gauge-update cluster interface gives in its section Pass-through pins. The output
buffers of the bus are placed at their pins before placement repair, so the wire from the second stage ends at
a buffer input, where repair and sign-off check its slew, and not at the port. The clock enters at the middle
of the north edge, with the resets and the AXI ports west of it and the status, interrupt, scan enable and the
ports of chains 6 to 9 east of it. The ports of chain k (k = 0 to 5) sit beside tile row k / 2, on the west
edge for even k and the east edge for odd k, because from the north edge their paths to the row-0 tiles missed
the functional budget.

Signal routing ends at M6 in the tile and at M7 in the top. M8 and M9 carry power only. Synthesis and repair
use RVT and LVT cells only, which keeps both levels under the limit of 35% SLVT cells. Tile run 3 holds no
SLVT cell at all.

Clocking plan
-------------

The clock enters at the middle of the north edge. The top's tree is to arrive at each tile's clock pin early
by the tile's own insertion delay (182 ps at SS in tile run 3), so that tile and station registers see the
same clock. The SRAM clock pins hang on the register tree, not on a separate macro tree. The channel above
each row of tiles, which holds one group of the pass-through registers, has a level of the register tree
of its own wherever its leaves hang on level buffers outside the channel. Each group of such leaves, at
most 60 um wide, hangs on a level buffer in the channel, fed on a trunk that runs up the column channel
from beside a level buffer two levels above, because from the level buffers beside the tile rows their
clock ran round a tile. In top run 13 this gave one band buffer in the channel above row 0 and three in the
band above row 2. The leaves of the channel above row 1 hang on level buffers within that channel's height
and keep them. The AXI clock starts at the divider flop, goes through ``u_axi_clk_buf`` (where the SDC defines
it) and is forwarded to ``s_axi_aclk``.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps every 5.4 um, and its M6 straps are its supply
pins. The top adds M7 straps over the whole core, which land on the tiles' M6 pins, and M8 and M9 straps fed
from bump positions on M9. The M8 and M9 straps are 2 um wide, the widest that the deck allows, on a 21.6 um
pitch, because most of the top's drop is spread from the bumps across these two layers. The banks' supply pins are M4 rails, crossed by M5 straps every 2.7 um. The 3%
static drop is shared as 1% inside the tile (6.3 mV at 0.63 V) and 2% in the top (12.6 mV), because the
drops of the two levels add. The routed tile's drop and power are given under Status. Each SRAM is assumed
to draw 3 mW, an estimate, since the kit's bank has an abstract model only. Every IR-drop figure that rests
on it is marked as an estimate.

Protocol models
===============

Two Murphi models in ``model/murphi`` check the scheduler's protocol at the smallest size at which requests
collide. ``make model`` runs both through rumur 2025.02.02, compiles each verifier with ``gcc -O2 -mcx16``
and runs it on two threads. It runs outside CI, and it fails on a missing tool, a failed invariant or
assertion, an unreached cover or a run of more than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 34

   * - model
     - scope
     - result
     - left out
   * - ``messages.m``
     - Two clusters with two tiles each, two links a sub-sweep, two sub-sweeps a run and one halo link read
       by both tiles. The host injects one fault on each path (abort, core reset, LOAD during a sweep, an
       uncorrectable word on a tile read or on a LINK row read) and restarts with a new run. It checks one
       owner per link, the run and version of every word a tile consumes, no sub-sweep before its GO,
       credits, DONE order and the final configuration.
     - 4,094,272 states, 22,080,127 rules fired, no error, 9 of 9 covers, 240 s with compilation
     - DUMP, seeds and beta, drain arbitration (one queue of depth 2), the three rows of a link (one LINK
       beat), column bus latency, sequence number wrap, more than one fault per path, the AXI reset and the
       real R = 64 answer window
   * - ``pipeline.m``
     - The scheduler, crossbar, stations and fabric unit of commit 9119c8f, one rule per clock cycle: the
       one-hot tile pick, the bank and halo pools, the last four reads planning the banks, two halo staging
       registers, 16 open requests, the station's two-entry skid with its ``up_ready`` rule, the round-robin
       write-back merge and the two-row reader. Two tiles share one column, and three banks form one bank
       row, so that every bank chunk collides with every other. It checks bank use, slot reuse, skid, queue
       and credit bounds, START before chunks, write-back before LINK read, LINK row order, and DONE after
       every link, LINK row and credit.
     - 4,203,091 states, no error, 10 of 10 covers, about 155 s with compilation
     - Drain back-pressure (a stalling drain passed 11 million states without finishing), so the halo
       queue never fills. The link queue has one entry (four in the RTL). Abort, poison, LOAD, DUMP, the
       second write register, configuration words other than START, the real chunk lists, bank map and
       word counts, and more than two tiles. With two tiles the bank pool never fills, so its drop path is
       not reached.

The message model fails without the first two rules for the host and the fabric. With the run number
reused it stops on a GO taken before READY, and with a fabric that grants GO without the cluster's own DONE
it fails "no sub-sweep without its GO" after 324,646 states. A copy of the pipeline model with a weaker
``up_ready`` term fails on a skid overflow. Liveness was not checked, since the proof pass
ran past 280 s. Both models instead start over once a run is complete, and every other transition uses up a
bounded resource, so deadlock freedom also means that a run always completes. The run script was seen to
fail on a model with a broken invariant, on both counterexample models, on a time-out and without rumur.

Verification plan
=================

The self-checking cluster testbench plays the fabric (the 4^4 sublattice placed in an 8^4 lattice, so that
every halo position has its own data), the host over AXI4-Lite and both pass-through neighbours. It checks
every drained LINK row bit-exactly against the model, every HALO_REQ against the staple lists of the
sub-sweep, and the pass-through stream every cycle. Its vectors are generated for 12 tiles by
``model/make_vectors.py`` and ``tests/make_corner_cases.py``. All twelve cluster runs pass in the bench run of
commit c57b362 with the testbench described here (``signoff run signoff/cluster.toml --only
lock,design,bench``), in 44 s of simulation by sign-off's count, on a machine that ran a detailed route at 12
threads beside it, above the 40 s that sign-off asks of all runs together (41.5 s at commit 7da5a85 on a
shared machine). The workload takes 684,000 cycles and ``ecc_inject`` 186,500, of which the INJ_CTRL re-arm
and bank field cases take 38,900. All eleven tile runs pass in tile run 3, in 0.26 s.

.. list-table:: Cluster runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - case
   * - ``workload``
     - Two sweeps in one run (SWEEPS = 2, sub-sweeps 0 to 15) with GO at once, the second from the links
       that the first wrote back and the tiles' generators where the first left them. Every LINK row of
       both sweeps is checked against the model, and every HALO_REQ against the staple lists. Then STATUS
       with no corrected or uncorrectable read, CYCLES of sub-sweep 15, the done interrupt and no dropped
       beat, fill never holding a beat more than 32 cycles, and a DUMP of all 3,072 rows whose first two
       beats leave three cycles apart. Prints ``FIGURE subsweep_cycles``, the longest sub-sweep of the run
       (41,091, sub-sweep 2, where the second sweep's longest is 40,954), and ``FIGURE tiles`` (12).
   * - ``go_delay``
     - GO held back, GO beats of the wrong run or sub-sweep (among them a GO for sub-sweep 1 before
       sub-sweep 0) dropped and counted, seed commit refused while busy, abort in sub-sweep 1 and its GO
       dropped.
   * - ``drain_stall``
     - Drain held at random and in long stalls, busy covering every pending LINK beat, BETA and RUN written
       during the run without effect, START and DUMP ignored while busy. Drain is first held for 600 cycles
       from the first LINK row. LINK beats then wait, several links' worth, so the first HALO_REQ beat
       after a LINK beat shows both sources waiting, and the beat after it must be a LINK beat, as the
       round robin between the drain sources gives. Up to commit 885d239 the first four beats after the
       hold had to alternate, which assumed a halo request waiting when the hold ended. At the simulator's
       third seed in gate-level simulation the bench's own random stalls left none, the beats read
       ``LLLHLHLH``, and that check failed with the arbiter taking what was waiting (top run 9).
   * - ``stale_halo``
     - Core reset with halo requests open, the stale answers replayed into the next run with a new run
       number, dropped and counted. Then the run number reused after a core reset (see below).
   * - ``load_during_sweep``
     - LOAD beats, unknown types, a zero beat and an early GO for sub-sweep 1 during sub-sweep 0, all dropped
       and counted, with the refused rows shown not to reach the banks.
   * - ``back_to_back_halo``
     - Halo answers in bursts, at least eight back to back to one column within 32 cycles, and the fastest
       eight answers in a row to one column within 21 cycles (the RTL takes 18), fill never holding a beat
       more than 32 cycles.
   * - ``core_reset``
     - Core reset alone three times in mid-traffic, with a read and a write open across it answered SLVERR,
       accesses waiting in the reset taken after it, fill and drain quiet, pass-through checked. Then twice
       with ``rst_n`` asserted while the host waits for ARREADY or AWREADY, the access answered SLVERR with
       zero read data, and a link updated correctly afterwards.
   * - ``axi_reset``
     - First, eight power-ups with the resets released at random points of the ``clk`` period (core reset
       first, AXI reset first, both together): ``s_axi_aclk`` low and still while both are asserted,
       toggling on every ``clk`` edge while one is, and its first rise on the third ``clk`` edge after the
       release. Then AXI reset alone in mid-write, with the sweep going on, the AXI clock running, a read in
       the first cycle after the release, the registers kept and the pass-through checked.
   * - ``pass_reset``
     - Pass-through stream across core and AXI resets during a DUMP, checked in each reset and across
       their edges.
   * - ``ecc_inject``
     - Each of the 39 code bits flipped in one word of every bank (351 LOAD writes with injection armed),
       read back by a DUMP, with every ECC_COUNT field checked exactly (39 corrected reads a bank) and
       bank 2 taken past 255 to check that it saturates at 0xFF. Then a single flip corrected, counted in
       bank 0 only and interrupting. A double flip poisons its tile, counted as exactly one uncorrectable
       read in bank 0, DONE withheld and busy high until abort, the poisoned link never drained, and a third
       run shows the poisoned write-back never reached the banks. Then the uncorrectable word in a LINK row
       read (see below). Last, INJ_CTRL is armed and armed again around the injected write of a LOAD row
       (also run alone as ``+test=inj_rearm``): bank 3 then bank 4, bank 3 then bank 0 and bank 8 twice,
       with the second write's handshake 4 cycles before to 6 cycles after the LOAD beat's, 33 cases after
       a core reset each. A double flip (INJ_MASK 0x2010) leaves the words uncorrected, so one DUMP shows
       which word each arming flipped. The second arming must flip exactly one write, the first to its bank
       once it is in force, in the next row when ARM reads 1 after this one, and no other word may be
       flipped. The bench accepts one place in the row at which the second arming takes over, the same for
       every case and moving one word pair a cycle of offset, and lets the first arming end up to one pair
       either side of it. Then the bank field alone is written (byte strobe 1) 4 cycles before to 4 cycles
       after the LOAD beat's handshake, on row 1 with the armed bank's word in each of the three elements,
       naming the bank of the next element or the armed bank again (54 cases). Each arming must flip
       exactly one word, either the armed bank's first word of the row or the first write to the named bank
       once the field is in force, and ARM must read 0 after the next row.
   * - ``beta0_zero_seed``
     - beta = 0 and an all-zero seed on tile 0, results bit-exact, ZERO_SEED set. Then every tile gets a seed
       with a single bit set (tile 11 has bit 29 of x), tile 7's first link cancels exactly in a staple, and
       at a beta where every try is rejected the first link of every tile is drained and checked, with
       LIMIT_COUNT and the LIMIT interrupt checked against the model.
   * - ``abort``
     - Abort in mid-sub-sweep with drain held. Busy stays high until all is drained, no link is drained in
       part, no DONE is sent, LOAD beats during the abort drain and GO beats of the aborted run are dropped
       and counted, a LOAD is taken once busy is low, a DUMP follows, and the aborted run's answers replayed
       into the next run are dropped and counted. Then the run number reused after an abort (see below).

.. list-table:: Tile runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - case
   * - ``link``
     - One link update in list order against the model.
   * - ``slots``
     - The same link with chunks sent in random order and ``up_ready`` toggled at random.
   * - ``beta0``
     - A link at beta = 0, which takes the direct alpha = 0 draw.
   * - ``limit``
     - A link that uses all 64 heat-bath tries, with ``up_ready`` at random.
   * - ``huge``, ``tiny``, ``zeros``, ``inf``
     - Staples with huge, tiny, zero and infinite words.
   * - ``reset``
     - Reset in mid-link with no word of the old link afterwards, then a full link.
   * - ``relink``
     - Two links back to back.
   * - ``extremes``
     - Exact cancellation at exponent 120, an infinite addend and exactly zero products.

Sign-off's mutant and coverage checks run on both benches.

.. list-table:: Mutants and coverage
   :header-rows: 1
   :widths: 22 30 30 18

   * - level
     - mutants caught, all and control
     - coverage, lines and branches
     - bench
   * - tile
     - 27 of 30 (90%), 20 of 20 (100%)
     - 94.2%, 93.6%
     - mutants in the mutant run of commit 7da5a85 (``build/verif/tile.mutants``), as in tile runs 3 and 6,
       coverage in tile run 3
   * - cluster
     - 28 of 30 (93.3%), 18 of 20 (90%)
     - 95.6%, 93.7%
     - mutants in the mutant run of commit 7da5a85 with this testbench (``build/verif/cluster.mutants``,
       16 of 20 control with the committed bench in top run 8), coverage at commit 9119c8f

Two control mutants of the cluster that survived the bench as committed at 7da5a85 are caught by the
present one. With ``!source_found`` stuck at 1 in the drain arbiter of ``gup_fabric``, the source that sent
last wins again while it has a beat, and ``drain_stall`` sees a HALO_REQ beat after a LINK beat followed
by a second HALO_REQ beat (``LLLHHH``, against ``LHLH`` from the RTL). With the check as it stands, the
RTL bench with this mutant failed at simulator seeds 1, 2, 4, 5 and 7 and passed at seeds 3 and 6, where
its first HALO_REQ beat came when no other was waiting. With bit 0 of the row reader's spacing constant inverted, row
reads go out four cycles apart instead of three, and the workload sees its first two DUMP beats four
cycles apart.

Each mutant that survives is explained below. None of them can be told from the design by any input
sequence that keeps to the rules of the ports, so none has a test of its own.

Tile, ``u_rf.hit1`` with its ``!hit0[r]`` term stuck at 1 (``gup_rf.sv`` line 83). A word that both write
ports hit in one cycle would take the OR of the FMA word and the aux word instead of the FMA word. The two
ports never meet on a word. The assembler places every write to a register after the previous write to it
has become visible, so an aux write follows an FMA write to the same register by at least five issue
cycles, and an FMA write follows an aux write by at least four cycles. It does so across block boundaries
and loop back-edges too, and the tile model checks the order of writes at every step. Inputs reach the
sequencer only through stalls (a RECV waiting for its slot, a SEND or DONE waiting for room in the up
queue), which hold issue while the FMA and aux pipelines run on, so a stall adds distance between two
writes and never brings them into one cycle. Only a START in the middle of a link could restart the
program with results in flight, and the tile ports allow START only to an idle tile.

Tile, ``u_rf.hit0[23]`` stuck at 0 in the same term. It is the same change on word 23 alone, and the same
argument holds.

Tile, the mantissa test of ``c_nan`` stuck at 1 (``gup_fma.sv`` line 78). An infinite addend then gives the
canonical NaN instead of infinity, and nothing else changes. A finite result has only finite operands, so
every finite value of the program is the same in both, and a value that is not finite stays not finite.
The seed of an infinite operand can differ from that of a NaN, but every FMA that reads such a seed also
reads the operand or a value made from it, which is not finite. The branches on finiteness therefore go
the same way. The two branches on a sign are reached only with finite values: the floor test once
4 alpha^2 is finite, and the acceptance test, whose operands come from that finite alpha and from the
uniforms. The path through the program, the random numbers drawn and the DONE word are unchanged. A
write-back word could differ only where it depends on a value that is not finite, and every such word is
NaN in both. Each row leaves multiplied by the reciprocal square root of a norm. A word of row 0 or 1, or
a Gram-Schmidt coefficient, that is not finite makes that norm not finite, and the reciprocal square root
of a value that is not finite is NaN, because the seed table gives 0 for infinity. The third row is built
from the first two. ``tb/run_fma.sh`` checks the FMA's own result and holds 71 vectors with an
infinite addend and a finite product, and fails on this change.

Cluster, bit 1 inverted in the next value of ``free_slot`` in ``gup_link_port`` (line 208, tile 10). It
changes only the slot field of the tile's FREE words. The stations carry that field, but the crossbar
passes only a FREE word's valid and its row to the scheduler (``free_valid``, ``free_row``), and nothing
reads the field.

Cluster, ``link_row[1]`` stuck at 0 in the row reader's ``link_row + 1`` (``gup_fabric.sv`` line 356). The
counter runs 0, 1, 2, and the sum is taken only while it is 0 or 1, when bit 1 is 0 anyway.

Cluster, ``abort_q`` without its reset (``gup_sched.sv`` line 1102). During a core reset the flop goes on
following its own logic. The scheduler's state is idle from the first reset edge, where ``abort_q`` is
cleared at every edge, including the edge on which the state leaves idle, and every reader of ``abort_q``
lies outside the idle state.

Cluster, ``running`` kept at 1 after DONE in tile 4's sequencer (``gup_seq.sv`` line 247). The idle tile
runs the link-start steps again and stalls on its first RECV. Those steps write zeros into the staple sum
and Q and set the loop counters and the subgroup, with no RAND, CNT, SEND or DONE, and the START of the next
link restarts the program from its first word and repeats them, so nothing changes at the tile's ports as
long as no CHUNK reaches an idle tile. The tile ports allow a CHUNK only after START, and the scheduler sends
START before the chunks of every link.

Benches built with each of the four cluster changes, the first and last in every tile, pass all twelve
runs of the present testbench.

Sign-off's gate-level simulation runs every case from three random starts and from all ones. A probe of
the RTL bench of commit 885d239 at more random starts (``+verilator+rand+reset+2`` with simulator seeds 1
to 18, one case each) failed at seeds 5, 7, 9 and 14 before any case had begun: the first AXI write was
not answered, or was answered before it was made. Both resets were held low from time 0, so the
synchronizers' asynchronous clears saw no falling edge. A synchronizer clocked by ``clk`` still cleared at
the first clock edge of the reset, but ``u_sync_axi`` is clocked by ``axi_clk``, which stops while both
resets are low, and it kept its random start; from ``11`` the AXI front end never saw its reset. A
flip-flop's asynchronous clear acts on its level, so the design does not depend on the edge; the bench
did. The bench now starts both resets high and lowers them 50 ps before the first clock edge, and the
same probe passes at seeds 5, 7, 9, 14 and 19 to 26, as do all twelve runs at seeds 1 to 3 and from all
ones. Sign-off's three seeds (1 to 3) had passed before, so sign-off did not show this.

.. list-table:: Other checks
   :header-rows: 1
   :widths: 26 50 24

   * - check
     - what it does
     - result
   * - ``tb/run_fma.sh`` (``make fma-test``)
     - ``gup_fma_tb`` in Verilator on 2,703 committed corner and random vectors, back to back and with
       gaps, checking result and latency
     - passes
   * - ``scripts/xcheck.sh`` (``make xcheck``)
     - Four-state reset run of the RTL. Yosys writes the RTL as plain Verilog and Icarus runs it from
       unknown resets, failing if any control output or ``scan_out`` is unknown once reset has acted.
     - passes since commit b49e538
   * - ``scripts/xcheck.sh --netlist TOP TILE``
     - The same run on the netlists of the top and the tile, with the kit's cells simulated by the models
       that ``scripts/cell_models.py`` writes. ``scan_out`` is left out of the check and reported as a
       note, because in a netlist it is the last scan flop of its chain, which can be a data register
       without reset, and its value matters only while shifting.
     - Final netlists of tile run 7 and top run 10 (release 1.1): 395 samples, 0 unknown,
       ``XCHECK PASS``.
   * - ``scripts/scan/scan_shift.sh``
     - Scan shift simulation of a level's netlist in Verilator. Every register clock pin is tied to the
       clock port (an ideal clock), and registers are simulated by nonblocking models, because the kit's
       primitive-based models let a flop take its neighbour's new bit in the same edge. Each chain must
       repeat a pseudo-random stream after a fixed number of stages, and the stages must add up to the
       netlist's scan flops.
     - Final netlists of release 1.1: tile run 7 ``PASS, 4084 scan flops on every chain``, top run 10
       ``PASS, 56960 scan flops on every chain``. A netlist with one scan input cut fails.
   * - ``scripts/vt_share.tcl``
     - Share of SLVT cells among the logic cells of a placed or routed database, failing above 35%
     - Passes on the final databases of tile run 7 and top run 10 (release 1.1). The record of run 10
       gives one of the two readings, 64,228 logic cells, 49,422 RVT, 14,806 LVT, no SLVT (0.0%), which
       by its size is the top's.
   * - ``scripts/check_floorplan.tcl``
     - Floorplan, pin sides, channel fences, scheduler gap and scan chains of a placed database
     - passes on the final databases of tile run 7 and top run 10 (release 1.1) and on the placed
       database of top run 12
   * - ``scripts/flat_sta.tcl``
     - Flat timing of the top with every tile's netlist and parasitics at the slow and fast corners
     - Top run 10 with tile run 7 (release 1.1), between registers: setup +14.4 ps and hold +43.6 ps
       at the slow corner, setup +337.2 ps and hold +7.9 ps at the fast corner
   * - ``scripts/rf_table.tcl``
     - Area, cells and read-port slack of the register file in a routed tile (see Register file)
     - tile run 3 for the table, and passes on tile run 7 (release 1.1)

``make own-checks`` runs the four-state run on the final netlists and the last five checks on the final
netlists and databases of both levels, and is part of ``make signoff``. Top run 12 of release 1.2 has not
run ``make own-checks``. Its record gives two own readings, both passing: ``scripts/port_electrical.py`` on
the sign-off netlist and the floorplan check on the placed database.

Each finding of the message model has a bench case.

.. list-table:: Bench cases for the protocol findings
   :header-rows: 1
   :widths: 28 48 24

   * - finding
     - bench case
     - run
   * - run number reused after a reset or abort
     - The old run's GO for sub-sweep 0 and its HALO answer with sequence 0 are replayed into a run started
       with the same run number, the GO after READY and the answer while request 0 is open. The answer
       carries one flipped bit, standing for the neighbour's link as it was in the old run. Both are taken
       as this run's, the fabric's own GO and answer 0 are dropped (DROP_COUNT one above the beats sent to
       be dropped), and the first link of the tile that asked for sequence 0 differs from the model in all
       three rows while the other eleven match. This is the outcome that the interface gives for a host
       that breaks the first rule, and the case checks it. The same replay after a START with a new run
       number is dropped and every first link matches the model.
     - ``stale_halo`` (after a core reset, run 0 as a host that never writes RUN), ``abort`` (RUN left
       at 9)
   * - GO sent before this cluster's own DONE
     - A GO for sub-sweep 1 that arrives before or during sub-sweep 0 is dropped and counted.
     - ``load_during_sweep``, ``go_delay``
   * - uncorrectable word in a LINK row read
     - Two data bits (17 and 3) are flipped in the next write to one bank during a run, which is a
       write-back word. Its LINK beat leaves with exactly those bits flipped and a zero tag, STATUS and
       ``status[3]`` show the uncorrectable error alone, ``irq`` rises, and ECC_COUNT counts one
       uncorrectable read in that bank only. Armed after the first 16 links (bank 4), dispatch stops: 14
       links follow, within the 12 in the tiles and 4 in the LINK queue, and busy stays high without DONE
       until the abort. A DUMP then sends the word as stored, with no flag, and counts a second
       uncorrectable read. Armed once 124 links have left (bank 7), the flip lands on the last link
       written back, all 384 LINK rows leave, and DONE is still withheld.
     - ``ecc_inject``
   * - LOAD while busy after an abort
     - LOAD beats during the abort drain are dropped and counted.
     - ``abort``
   * - drops after an abort or reset
     - DROP_COUNT equals the number of beats the fabric model sent to be dropped.
     - ``stale_halo``, ``abort``, ``go_delay``

The message model's counterexample for the reused run number needs two clusters: cluster B takes a GO that
the fabric granted on its old READY. One cluster's ports cannot tell that GO from its own, so the bench
plays the fabric's late grant and checks what the cluster does with it, not the ordering fault between
clusters, which stays with the message model.

The checks of the top that need its routed layout are listed under Status.
