======================================
Gauge-update cluster specification
======================================

The cluster runs quenched SU(3) heat-bath and overrelaxation sweeps over the 1,024 links of a 4^4
sublattice. The links live in nine SRAM banks in the top. A scheduler hands each link to one of sixteen
identical tiles and streams to the tile the links of its six staples, from the banks or, across the
sublattice boundary, from the HBM fabric. The tile runs a fixed update program on one binary32 FMA and sends
the new link back. The chip carries 24 clusters around four HBM3E stacks, and the core clock (900 MHz) is
the 7.2 Gb/s pin rate divided by eight.

We harden the design in two levels on ASAP7: the tile (``gup_tile``) and the top (``gup_cluster``), which
holds the tile array, the banks and every port. This document is the plan as built. The ports, beats and
registers are given in the Gauge-update cluster interface, and the faults found in the plan, with their
fixes, in the Design review.

.. list-table:: Targets and where they stand
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - value
     - status
   * - longest 128-link sub-sweep, 16 tiles
     - 30,000 cycles
     - model 29,381, workload bench run 30,208 (missed by 208)
   * - longest sub-sweep, 12 tiles
     - 42,000 cycles
     - model 40,379, not simulated
   * - tile size
     - 27,000 cells
     - 26,090 at the first synthesis
   * - top's own logic
     - 15,000 cells
     - not synthesized yet, about 25,000 expected
   * - total placed cells
     - 447,000
     - see Sizes and margins
   * - core clock
     - 1.111 ns at SS, 0.63 V, 100 C
     - not signed off yet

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
600) and the staples (1,442 against 1,400). The sub-sweep target is what counts. With 16 tiles each tile takes
eight links, 8 x 3,628 = 29,025 cycles plus 40 for the start, and the slowest tile sets the tail. On the RTL,
the tile bench's link takes 3,684 issue cycles and 6 more from START to DONE, and the workload run measures
30,208 cycles for the longest sub-sweep, which misses the 30,000-cycle target by 208 cycles (0.7%). The gap
between model and RTL is open.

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
     - one fakeram7_2048x39 with its (39,32) Hsiao SEC-DED encoder, decoder, error counters and error
       injection, read data three cycles after the request
   * - scheduler
     - ``gup_sched``
     - sub-sweep order, link assignment, chunk cursors and credits, bank reservations, halo requests,
       write register, barrier
   * - crossbar
     - ``gup_xbar``
     - bank words and staged halo chunks to four column buses, freed slots and write-back words back
   * - station
     - ``gup_station``
     - one per tile, column-bus stage, tile select, upstream merge with a three-entry skid
   * - fabric unit
     - ``gup_fabric``
     - fill decode, drain beats, row reader for LINK and DUMP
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
falling from 32 to 14 word reads. Every write is encoded and every read corrected. The corrected word is
not written back.

Link assignment
---------------

Link n of a sub-sweep (in site order among the sites of its parity) always goes to tile
(n + 5 floor(n / TILES)) mod TILES, and a tile takes its links in increasing n, each when it is idle. With
16 tiles, links 0 to 15 go to tiles 0 to 15, link 16 to tile 5, link 17 to tile 6 and so on. The fixed
assignment makes the new configuration a function of the old one, the seeds and beta, never of the
fabric's latency. The offset of five avoids the plain n mod TILES, which gives some tiles only links on one
face of the sublattice and twice the mean number of halo chunks. With 16 tiles every tile takes 8 links,
and with 12 tiles 10 or 11.

Scheduler
---------

The scheduler keeps, for every tile, its current link, a cursor over the chunk list, the slot of the next
chunk (cursor mod 5) and a credit of free slots (five at the start of a link). A three-stage pipeline picks a
tile that needs its next chunk, looks up the chunk list and works out the chunk's link, whether it is a
halo chunk and which banks it reads. The issue stage then sends, each cycle, at most one bank chunk and one
halo request. Its rules are these.

#. A chunk goes only into a free slot of its tile (credit above zero). A FREE word from the tile returns the
   credit.
#. The three reads of a bank chunk are staggered by one cycle, element e reading its real word at k = 1 + e
   and its imaginary word at k = 2 + e cycles ahead, so the elements reach the column bus back to back. A
   reservation table four cycles deep holds the planned bank use. A chunk is issued only if its banks are
   free in the cycles it needs.
#. A column bus takes one bank chunk every three cycles, and none while its halo staging register or a
   configuration word is waiting.
#. LINK and DUMP row reads of the fabric unit win over tile chunks.
#. Write-back words and LOAD rows go through one write register, write-back first. The write goes as soon as
   no read is planned on its banks for the next cycle, and no read is issued onto the banks of a waiting
   write.
#. A halo request goes into a four-entry queue towards drain and into the open-request queue (5 x TILES
   entries), which the answers must follow in order.
#. One idle tile a cycle is handed its next link, with a START word on its column.
#. The sub-sweep ends when all 128 links are written back and their LINK beats accepted, and no tile is
   poisoned.

Crossbar, stations and column buses
-----------------------------------

Bank data return three cycles after the request with the tag that the scheduler sent along. The crossbar
holds the real word per bank and completes the element when its imaginary word arrives. Each of the four
column buses carries one complex element (64 bits) a cycle with its type, slot, element and a one-hot row
select. The bus of column c serves tiles c, c + 4, c + 8 and c + 12 and is registered once per tile row in
the station beside each tile, which registers the tile's own words again onto its pins. A free bus cycle
carries a configuration word (BETA, SEED or START) first, otherwise the next element of the column's staged
halo chunk.

Upstream, every station merges its tile's words into a 32-bit chain towards the banks, passing the traffic
from the north first. The crossbar sends FREE words to the scheduler at once, four a cycle, because they
return credits and must not wait behind write-back bursts. WB and DONE words fill a twelve-entry FIFO per
column that stops the chain early enough to absorb the words in flight, and a round robin merges the four
FIFOs into one word a cycle.

Fabric ports
------------

The fabric unit holds one fill beat at a time and decodes it by type. LOAD rows go to the write register
while no sweep runs, HALO answers that carry the tag of the oldest open request go to their column's
staging register, and a GO for the awaited run and sub-sweep starts it. Anything else is accepted, dropped
and counted, so fill never stalls on the type of a beat. On drain a round robin serves the row reader, the
halo requests and the READY or DONE beat. Each request carries a tag (the run number and a sequence
number), which the answer echoes, so answers to requests made before a reset or an abort do no harm.

Pass-through
------------

The chip's 256-bit halo-exchange bus and its valid cross the block from west to east through exactly two
register stages, which the fabric's timing plan counts on. The 257 bits are split into three groups
(data 85:0, data 171:86, and valid with data 255:172), one group per horizontal channel between the tile
rows (``group0_stage1`` to ``group2_stage2``). The stages have no reset and load every cycle.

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
which tells the AXI side that the core is in reset). The divider has an asynchronous clear from the two raw
resets together, so it stops only while both are asserted, which is power-up. The AXI clock therefore runs
through either reset alone, and the AXI reset can be released on a clock edge. The tiles get a synchronous
reset, registered in the station and again in the tile.

A core reset alone clears the sweep, the registers and the tiles, stops fill and drain, and makes the AXI
side answer every accepted access with SLVERR and take no new one until the core is back. The link store
keeps its contents. An AXI reset alone clears only the AXI front end. A sweep goes on and the registers keep
their values. Neither reset touches the pass-through stages. The Gauge-update cluster interface, section
Resets, gives the outcome at every port.

The modes are ``func`` and ``shift`` (scan shift, ``clk`` at 10 ns, ``scan_en`` high). The divider keeps
running in ``shift``, so the AXI domain's chain shifts at 20 ns. Every flop except the divider and the
synchronizers is swapped for a scan flop (SDFHx, which drives only QN, so each stage inverts the shifted
bit). Each tile has two chains on ``clk``. Top chain k (k = 0 to 7) runs through both chains of tiles 2k
and 2k + 1, chain 8 through the top's core-clock flops, including the pass-through stages, and chain 9 through
the AXI-clock flops. No chain mixes two clocks. Chains are stitched in a serpentine after global placement.

Errors
------

Single-bit errors are corrected and counted per bank. An uncorrectable word read by a tile poisons that
tile. Its write-back and LINK beats are discarded, no further link is handed out, and DONE is withheld until
the host aborts. An uncorrectable word in a LINK or DUMP row read stops dispatch in the same way. Both set a
sticky status bit that can raise the interrupt. The injection registers flip chosen bits of the next write
to one bank, so the bench can test the code.

Sizes and margins
=================

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - item
     - planned
     - measured
     - note
   * - tile
     - 27,000
     - 26,090
     - first synthesis (flat Yosys, RVT, SS), 4,317 flops
   * - register file
     -
     - 8,413
     - in the tile synthesis
   * - link port
     -
     - 5,895
     -
   * - FMA
     -
     - 5,282
     - 6,840 when synthesized alone
   * - sequencer and ROM
     -
     - 3,071
     -
   * - seed tables
     -
     - 2,247
     -
   * - generator
     -
     - 942
     -
   * - top, own logic
     - 15,000
     - planned
     - the Design review (B1) expects about 25,000 with ECC, hold buffers, stations and staging
   * - cluster total
     - 447,000
     - planned
     - 16 x 27,000 + 15,000

With the synthesized tile and the review's figure for the top, the total is 16 x 26,090 + 25,000 =
442,440 cells, 1% below the plan, so ``TILES`` stays at 16. Twelve tiles would give about 338,000. The
cell limits are twice each estimate (54,000 for the tile, 30,000 for the top), because synthesis settings
alone move the count by half. If the top stays near 25,000 after its first synthesis, the planned size is
corrected here, and nothing is padded or cut.

Throughput and the halo round trip
----------------------------------

Throughput rests on a halo round trip of R = 64 cycles from a request leaving drain to its answer being
offered on fill. In the staple phase a tile consumes one chunk every 1,442 / 54 = 26.7 cycles. A chunk may
be requested once the slot of the chunk five places ahead of it is freed, which is about four chunk times,
or 107 cycles, before the tile needs it. A bank chunk takes about 8 cycles and a halo chunk R + 8 = 72, so
the receive buffer hides the round trip with about 35 cycles to spare. The 12.5 stall cycles a link in the
model fall at the start of each link, whose first five chunks are requested only at dispatch. The bench's
fabric answers 44 to 60 cycles after a request, and answers waited on fill for up to 181 cycles in the
workload run.

.. list-table:: Load on the shared paths, one sub-sweep at 16 tiles
   :header-rows: 1
   :widths: 30 45 25

   * - path
     - traffic
     - use
   * - fill
     - 1,656 HALO beats in about 30,000 cycles, at most one beat every two cycles
     - 11%
   * - drain
     - 1,656 HALO_REQ, 384 LINK and one DONE beat
     - 7%
   * - column bus, staple phase
     - 4 tiles x 54 chunks x 3 elements in 1,442 cycles
     - at most 45%
   * - banks
     - 5,640 bank chunks x 6 reads, 2,304 writes and 2,304 LINK reads over nine banks
     - 15%
   * - upstream chain
     - 57 FREE, 18 WB and one DONE word per link, four tiles per column
     - 8%

A 32-bit column bus would be 90% busy whenever four tiles of a column are in the staple phase together,
which is why we pay for 64 bits.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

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
   * - tile down and up words, reset
     - tile east edge
     - 600 in, 600 out
     - ``clk``
     - 478 inside the tile
   * - scan, in ``shift``
     - north
     - 4,000 in, 4,000 out
     - ``clk`` at 10 ns
     - 5,967

Every input is driven by BUFx4_ASAP7_75t_L and every output loaded with 10 fF. The tile's ports are
registered on both sides of its edge, so the station's register gets 600 ps of the cycle and the tile's
478 ps.

Floorplan
---------

The tile is square at 58% starting utilization, about 75 um a side at 27,000 cells. Its link pins sit at
the middle of the east edge on M6, and the tiles of columns 1 and 3 are mirrored, so that each pair of
columns faces the channel that carries its column buses. The register file is placed in the middle with the
FMA beside it, away from the pins, because the three read ports and the result write are the densest nets.
The link port follows its pins, and the sequencer, ROM and seed tables fill the west side.

The top is a rectangle about 360 um wide (4 x 75 + 3 x 12 + 2 x 12) and 551 um high
(166.6 + 24 + 4 x 75 + 3 x 12 + 24). From south to north it holds the nine banks standing upright along the
south edge, a 24 um band for the column heads, the 4 x 4 tile array with channels of at most 12 um, and a
24 um band along the north edge for the AXI front end, registers, status and scan ports. Tile t sits at row
t / 4 and column t mod 4, row 0 next to the banks. The banks are paired and mirrored, so that the pins of
each pair face one 12 um channel, which holds their ECC stages and the hold buffers of their inputs. Banks 0
to 3 stand west of the scheduler and crossbar, banks 4 to 8 east of them, and bank 8 faces a channel of its
own. The scheduler, the crossbar and the fill and drain pins are at the middle of the south edge.

The pass-through bus is split over the three horizontal channels, 86 bits in each, because all 257 wires
would take about 79% of one channel's derated M4 and M6 tracks. Each group enters the west edge at its
channel's height on M4 and M6, its first stage sits at one third of the width and its second at two thirds,
and it leaves the east edge at the same height.

Signal routing ends at M6 in the tile and at M7 in the top. M8 and M9 carry power only. Synthesis and repair
use RVT and LVT cells only, so the limit of 35% SLVT cells holds at both levels.

Clocking plan
-------------

The clock enters at the middle of the north edge. The top's tree is built to arrive at each tile's clock
pin early by the tile's own insertion delay, so that tile and station registers see the same clock. The
SRAM clock pins hang on the register tree, not on a separate macro tree. The AXI clock starts at the
divider flop, goes through ``u_axi_clk_buf`` (where the SDC defines it) and is forwarded to ``s_axi_aclk``.

Power
-----

The tile's grid has M1 rails and M5 and M6 straps every 5.4 um, and its M6 straps are its supply pins. The
top adds M7 straps over the whole core, which land on the tiles' M6 pins, and M8 and M9 straps fed from bump
positions on M9. The banks' supply pins are M4 rails, crossed by M5 straps every 2.7 um. The 3% static drop
is shared as 1% inside the tile (6.3 mV at 0.63 V) and 2% in the top (12.6 mV), because the drops of the
two levels add. Each SRAM is assumed to draw 3 mW, an estimate, since the kit's bank has an abstract model
only. Every IR-drop figure that rests on it is marked as an estimate.

Protocol models
===============

The scheduler's ordering, credit and halo rules are model-checked in Murphi (``rumur``). ``make model``
runs the models outside CI.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - model
     - scope
     - status
   * - message model (``model/murphi``)
     - Two clusters with two tiles each, two sub-sweeps, two runs, two receive slots and three chunks a
       link (one bank chunk, one halo chunk, the own link), with both orders of bank and halo arrival. Each
       word carries the run and version of its link, so a consumer can check that it sees the right
       sub-sweep. The host may inject one fault a run: an abort, a core reset, a LOAD during a sweep or an
       uncorrectable bank word. It checks data versions, request order, credits and deadlock.
     - exists, no recorded result
   * - scheduler pipeline model
     - The descriptor pipeline, reservation table, credits and write register, cycle by cycle, with only
       the stalls and bypasses stated above.
     - planned
   * - run script for ``make model``
     - Generates and compiles each model with ``-O2 -mcx16`` and runs it.
     - planned

Two rules were settled while writing the message model. GO for the first sub-sweep of a run waits for READY
of this run from every cluster whose links it reads, and later GO beats wait for DONE of the previous
sub-sweep or a later one, because a neighbour may be one sub-sweep ahead. FREE words travel on the merge
chain ahead of the write-back, so a credit is back before the link is written. The model leaves out the
bank timing, the column bus and more than one fault per run.

Verification plan
=================

The self-checking cluster testbench plays the fabric (the 4^4 sublattice placed in an 8^4 lattice, so that
every halo position has its own data), the host over AXI4-Lite and both pass-through neighbours. It checks
every drained LINK row bit-exactly against the model, every HALO_REQ against the staple lists of the
sub-sweep, and the pass-through stream every cycle. The runs listed in the sign-off bench configuration are
``workload`` for the cluster and ``link`` and ``slots`` for the tile. The other runs exist in the benches
and have no recorded result yet.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - case
     - status
   * - ``+test=workload``
     - One sweep with GO at once, every LINK row and HALO_REQ checked, CYCLES and the done interrupt, then
       a DUMP of all 3,072 rows. Prints ``FIGURE subsweep_cycles`` and ``FIGURE tiles``.
     - passes, 30,208 cycles
   * - ``+test=go_delay``
     - GO held back, GO beats of the wrong run or sub-sweep dropped and counted, seed commit refused while
       busy, abort in sub-sweep 1.
     - exists
   * - ``+test=drain_stall``
     - Drain held at random and in long stalls, busy covering every pending LINK beat.
     - exists
   * - ``+test=stale_halo``
     - Core reset with halo requests open, the stale answers replayed into the next run.
     - exists
   * - ``+test=load_during_sweep``
     - LOAD beats, unknown types and an early GO during a sweep, all dropped and counted, with the refused
       rows shown not to reach the banks.
     - exists
   * - ``+test=back_to_back_halo``
     - At least eight halo answers back to back to one column, fill held at most 32 cycles.
     - exists
   * - ``+test=core_reset``
     - Core reset alone three times in mid-traffic, with a read and a write open across it answered SLVERR,
       accesses waiting in the reset taken in the first cycle after, fill and drain quiet, pass-through
       checked, a link updated correctly afterwards.
     - exists
   * - ``+test=axi_reset``
     - AXI reset alone in mid-write, with the sweep going on, the AXI clock running, a read in the first
       cycle after the release, the registers kept and the pass-through checked.
     - exists
   * - ``+test=pass_reset``
     - Pass-through stream across ``rst_n`` asserted in mid-stream, on its own.
     - planned (covered inside ``core_reset`` and ``axi_reset`` today)
   * - ``+test=ecc_inject``
     - Single flip corrected, counted and interrupting. Double flip poisons its tile, DONE withheld until
       abort, and a third run shows the poisoned write-back never reached the banks.
     - exists
   * - ``+test=beta0_zero_seed``
     - beta = 0 and an all-zero seed on tile 0, results bit-exact, ZERO_SEED set.
     - exists
   * - ``+test=abort``
     - Abort in mid-sub-sweep with drain held. Busy stays high until all is drained, no link is drained in
       part, no DONE is sent, refused LOAD and GO beats are counted, and a DUMP follows.
     - exists
   * - tile ``+test=link``
     - One link update in list order against the model.
     - passes
   * - tile ``+test=slots``
     - The same link with chunks sent in random order and ``up_ready`` toggled at random.
     - passes
   * - FMA vectors
     - ``gup_fma_tb`` on 597 committed corner and random cases, back to back and with gaps, checking result
       and latency. At the FMA's first synthesis 500,060 vectors showed no mismatch on RTL and netlist.
     - bench exists, ``make fma-test`` script planned
   * - four-state reset run
     - ``make xcheck`` runs Icarus and fails if any control output is unknown once reset has acted.
     - exists, does not build in Icarus yet (unpacked array parameter of the chunk list)
   * - scan shift
     - Shift simulation through every chain of the stitched netlist.
     - planned
   * - two-sweep workload
     - Two sweeps back to back, to show that rewritten bank words read back clean.
     - planned
