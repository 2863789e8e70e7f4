===============================
Gauge-update cluster interface
===============================

The cluster (module ``gup_cluster``) talks to the HBM fabric through two 256-bit valid/ready ports, fill and
drain, and to the host through an AXI4-Lite slave on a clock that it divides from its own core clock and
forwards on ``s_axi_aclk``. The chip's halo-exchange bus crosses it in two register stages. Inside, twelve
tiles (module ``gup_tile``) hang off four column buses, three to a column. This document gives what is seen
at those ports and in the registers, in enough detail to verify from. The design behind it is described in
the Gauge-update cluster specification.

A normal run looks like this from the outside. The fabric writes the 1,024 links of the sublattice with LOAD
beats. The host writes BETA, SWEEPS and a new RUN value, commits one seed per tile and writes START. The
cluster sends beta to every tile and a READY beat on drain. For each sub-sweep the fabric sends a GO beat,
the cluster sends HALO_REQ beats and gets HALO answers, drains three LINK beats for every updated link and
ends with a DONE beat. After the last sub-sweep of the last sweep, STATUS.DONE is set and busy falls. For
example, run 5 with SWEEPS = 1 gives READY (run 5, sub-sweep 0) and then, for q = 0 to 7, GO (5, q) on fill
followed by DONE (5, q) on drain. The host can then read the whole link store back with DUMP.

Cluster ports
=============

The clock column names the clock that times the port in functional mode. Every output comes from a register,
except ``s_axi_aclk`` and the handshake outputs noted below, which are a register ANDed with the output of a
reset synchronizer so that they fall as soon as their reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz (1.111 ns).
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core-domain reset, active low. See Resets.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - Fill beat valid.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - Fill beat ready. Low in the cycle after every accepted beat, so fill takes at most one beat every two
       cycles. Gated by the core reset.
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - Fill beat, see Fill and drain beats.
   * - ``drain_valid``
     - out
     - 1
     - ``clk``
     - Drain beat valid, held with its data until ``drain_ready``. A new beat is loaded only into an empty
       drain register, so beats leave at most one every two cycles. Gated by the core reset.
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - Drain beat ready. May be low for any number of cycles.
   * - ``drain_data``
     - out
     - 256
     - ``clk``
     - Drain beat. Zero from the core reset until the first beat.
   * - ``pass_in_valid``
     - in
     - 1
     - ``clk``
     - Halo-exchange bus valid from the west neighbour.
   * - ``pass_in_data``
     - in
     - 256
     - ``clk``
     - Halo-exchange bus data from the west neighbour.
   * - ``pass_out_valid``
     - out
     - 1
     - ``clk``
     - ``pass_in_valid`` two cycles later, to the east neighbour.
   * - ``pass_out_data``
     - out
     - 256
     - ``clk``
     - ``pass_in_data`` two cycles later.
   * - ``s_axi_aclk``
     - out
     - 1
     -
     - AXI clock, ``clk`` divided by two (450 MHz), for the host's AXI master.
   * - ``s_axi_aresetn``
     - in
     - 1
     - asynchronous
     - AXI-domain reset, active low. See Resets.
   * - ``s_axi_awaddr``
     - in
     - 8
     - ``s_axi_aclk``
     - Write address (byte offset).
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - Write address handshake. AWREADY is gated by the AXI reset.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - Byte strobes, honoured by every read-write register.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - Write data handshake. WREADY is gated by the AXI reset.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Write response, OKAY (00) or SLVERR (10).
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``s_axi_aclk``
     - Write response handshake. BVALID is gated by the AXI reset.
   * - ``s_axi_araddr``
     - in
     - 8
     - ``s_axi_aclk``
     - Read address (byte offset).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - Read address handshake. ARREADY is gated by the AXI reset.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - Read data, zero with SLVERR.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - Read response, OKAY or SLVERR.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``s_axi_aclk``
     - Read data handshake. RVALID is gated by the AXI reset.
   * - ``status``
     - out
     - 4
     - ``clk``
     - STATUS bits 3:0 (uncorrectable, corrected, done, busy), registered one cycle after the register.
   * - ``irq``
     - out
     - 1
     - ``clk``
     - Interrupt, level high. See Interrupt.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable. Must be low in functional mode.
   * - ``scan_in``
     - in
     - 10
     - ``clk``, bit 9 ``axi_clk``
     - Scan inputs. Chain k (k = 0 to 5) runs through tiles 2k and 2k + 1, chain 8 through the top's
       core-clock flops and chain 9 through its AXI-clock flops. Chains 6 and 7 have no tiles at
       ``TILES`` = 12, and bits 6 and 7 are unused.
   * - ``scan_out``
     - out
     - 10
     - ``clk``, bit 9 ``axi_clk``
     - Scan outputs. The RTL ties bits 6 and 7 low, and bits 8 and 9 until their chains are stitched after
       placement. In the netlist, bit k is the last flop of chain k, which can be a data register without
       reset, so its value after reset is unknown until the chain is shifted.

There is no PROT on the AXI4-Lite port, and the address is eight bits wide. The slave handles one transaction
at a time. It raises AWREADY and WREADY together, once both AWVALID and WVALID are high, as the AXI protocol
allows. When a read and a write wait together, the one of the other kind than the last access taken goes
first, a write after an AXI reset. An offset that is not listed under Registers, including any offset that is
not a multiple of four, reads as zero and ignores writes, with an OKAY response.

Pass-through pins
-----------------

Bit i of ``pass_in_data`` on the west edge and bit i of ``pass_out_data`` on the east edge stand at the
same height on the same layer, and so do ``pass_in_valid`` and ``pass_out_valid``. Two clusters placed
edge to edge therefore join the bus with straight wires. Each group of the bus takes the horizontal
channel above one tile row, and within a group the bits are numbered k from 0 in the order given below.
Even k are on M4 and odd k on M6, and the pins of one layer are 0.192 um apart (four M4 or three M6
tracks). The heights are pin centres from the south edge of the 411.3 x 503.3 um die, as
``flow/cluster/pins.tcl`` places them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group, k = 0 first
     - channel above tile row
     - M4, even k: y (um)
     - M6, odd k: y (um)
   * - data 0 to 85
     - 0
     - 281.436 + 0.096 k
     - 281.424 + 0.096 (k - 1)
   * - data 86 to 171
     - 1
     - 380.124 + 0.096 k
     - 380.112 + 0.096 (k - 1)
   * - data 172 to 255, then valid (k = 84)
     - 2
     - 478.860 + 0.096 k
     - 478.928 + 0.096 (k - 1)

For example, ``pass_in_data[87]`` and ``pass_out_data[87]`` (group 1, k = 1) stand on M6 at y = 380.112
um, and the valid pins on M4 at y = 486.924 um.

Fill and drain beats
====================

A beat is eight 32-bit words. Word w sits in bits 32w + 31 to 32w. Word 7 (bits 255:224) is the header,
word 6 (bits 223:192) the tag, and words 0 to 5 carry one chunk, a row or column of three complex elements
in the order re0, im0, re1, im1, re2, im2. Element n of a row i chunk is (i, n), and of a column j chunk
(n, j). Bits 3:0 of the header give the type.

Header and tag fields by beat type (fields not listed are ignored on fill and zero on drain):

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 40 32

   * - type
     - code
     - port
     - header (word 7)
     - tag (word 6) and data
   * - LOAD
     - 1
     - fill
     - [5:4] row (0 to 2, 3 is dropped), [15:6] link L
     - words 0 to 5 hold the row of link L
   * - HALO
     - 2
     - fill
     - type only
     - [7:0] run, [23:8] sequence, [31:24] ignored, words 0 to 5 hold the requested chunk
   * - GO
     - 3
     - fill
     - [23:16] run, [31:24] sub-sweep number
     - ignored
   * - LINK
     - 8
     - drain
     - [5:4] row, [15:6] link L, [23:16] run, [31:24] sub-sweep number
     - tag zero, words 0 to 5 hold the row of the written-back link
   * - HALO_REQ
     - 9
     - drain
     - [4] column (1) or row (0), [6:5] index, [9:7] x0 + 1, [12:10] x1 + 1, [15:13] x2 + 1,
       [18:16] x3 + 1, [20:19] direction, [23:21] zero, [31:24] sub-sweep number
     - [7:0] run, [23:8] sequence, [31:24] zero, words 0 to 5 zero
   * - DONE
     - 10
     - drain
     - [23:16] run, [31:24] sub-sweep number
     - zero
   * - DUMP
     - 11
     - drain
     - [5:4] row, [15:6] link L, [31:16] zero
     - tag zero, words 0 to 5 hold the row of link L
   * - READY
     - 12
     - drain
     - [23:16] run, [31:24] zero
     - zero

A link is L = 4s + mu with site s = x0 + 4 x1 + 16 x2 + 64 x3. The sub-sweep number is
8 (sweep mod 32) + q, where q = 2 mu + parity, even sites first. HALO_REQ coordinates are sublattice
coordinates from -1 to 4, sent plus one (0 to 5), and at least one of them is -1 or 4. For example, the
direction 0 link at (3, 1, 3, 1) is updated in sub-sweep 0 and needs row 2 of the direction 1 link at
(4, 0, 3, 1). In the first sweep that request has the header 0x000A_86C9: sub-sweep 0, direction 1,
coordinates (5, 1, 4, 2), index 2, row, type 9.

The sequence number counts the HALO_REQ beats of a run from zero. The fabric must answer every HALO_REQ
with one HALO beat, in request order, echoing the tag. The throughput figures assume the answer is offered
within R = 64 cycles of the request leaving drain.

Fill beats are decoded one at a time:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - type
     - taken when, otherwise dropped
   * - LOAD
     - busy is low and the row is 0 to 2. A row is written as three pairs of bank writes (re0 and re1, re2
       and im0, im1 and im2), each pair only in a cycle with no write-back word, so LOAD beats are taken at
       most one every four cycles. A LOAD row already handed over when START arrives is completed.
   * - HALO
     - an open request exists and the tag matches the oldest open request. A matching answer waits on fill
       while both of the crossbar's halo staging registers are busy.
   * - GO
     - STATUS.WAIT_GO is set and both the run and the sub-sweep number match the awaited sub-sweep.
   * - other
     - never.

A dropped beat is accepted, increments DROP_COUNT and sets STATUS.DROPPED. Fill never waits on the type of
a beat, only on the staging registers for a matching HALO answer and on the write registers for a LOAD row.

On drain the cluster sends, in round robin between the three sources, the row beats (LINK and DUMP), the
HALO_REQ beats and the READY or DONE beat. Within each source the order is kept. Each row read is registered
before it goes to the banks. The three LINK rows of a link are read one after the other, in row order, and
links are drained in the order their DONE words reached the scheduler. READY is sent once after each START
that runs (SWEEPS not zero). DONE for a sub-sweep is sent after every LINK beat of its 128 links has been
accepted. A run of SWEEPS sweeps sends 8 x SWEEPS DONE beats and 3 x 128 LINK beats for each. DUMP sends
3,072 beats, links 0 to 1,023, rows 0 to 2. Busy falls in the cycle after the last DUMP beat is accepted.

The host and the fabric must keep the rules given in the Gauge-update cluster specification, section Rules
for the host and the fabric. The rows of Where requests meet that rest on them say so.

Registers
=========

Offsets are bytes. Reset values apply after a core reset. Bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 8 58

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - W, reads 0
     - 0
     - [0] START, [1] ABORT, [2] DUMP. Writing 1 issues the command once (byte strobe 0 needed).
       START and DUMP are ignored unless the cluster is idle, and ABORT is ignored while idle.
   * - 0x04
     - STATUS
     - R, W1C
     - 0
     - [0] BUSY (read only), [1] DONE, [2] CORRECTED, [3] UNCORRECTABLE, [4] WAIT_GO (read only),
       [5] ZERO_SEED, [6] DROPPED, [7] LIMIT, [8] SEED_REFUSED. Bits 1 to 3 and 5 to 8 are sticky and
       cleared by writing 1, in bytes whose strobe is set.
   * - 0x08
     - IRQ_ENABLE
     - RW
     - 0
     - One enable for each sticky STATUS bit, at the same position. Bits 0 and 4 read 0.
   * - 0x0C
     - IRQ_STATUS
     - R
     - 0
     - STATUS AND IRQ_ENABLE.
   * - 0x10
     - BETA
     - RW
     - 0
     - [31:0] beta, binary32. Copied at START. Must not be negative.
   * - 0x14
     - SWEEPS
     - RW
     - 0
     - [15:0] sweeps in a run. Copied at START. A START with 0 sets STATUS.DONE at once, sends no beat
       and leaves busy low.
   * - 0x18
     - RUN
     - RW
     - 0
     - [7:0] run number, copied at START into every READY, GO, LINK, DONE, HALO_REQ and HALO check. Must
       change before every START.
   * - 0x1C
     - TILES
     - R
     - 12
     - Number of tiles (parameter ``TILES``).
   * - 0x20
     - SEED_TILE
     - RW
     - 0
     - [3:0] tile that the next seed commit writes. Values 12 to 15 name no tile, and a commit to them
       changes no generator.
   * - 0x24 to 0x30
     - SEED0 to SEED3
     - RW
     - 0
     - Generator state words x, y, z and w for the next commit.
   * - 0x34
     - SEED_COMMIT
     - W, reads 0
     - 0
     - [0] writing 1 sends SEED0 to SEED3 to tile SEED_TILE (byte strobe 0 needed). While busy the commit
       is refused and STATUS.SEED_REFUSED is set.
   * - 0x38
     - CYCLES
     - R
     - 0
     - Cycles of the last finished sub-sweep, from the cycle after its GO is decoded (two cycles after the
       GO's handshake) to the cycle in which its DONE beat enters the drain register. A stall of that beat
       on drain is not counted, so with drain ready CYCLES is two less than the cycles from the GO
       handshake to the DONE handshake.
   * - 0x3C
     - DROP_COUNT
     - R, write clears
     - 0
     - [31:0] dropped fill beats, saturating.
   * - 0x40 + 4k
     - ECC_COUNTk, k = 0 to 8
     - R, write clears
     - 0
     - [7:0] corrected reads of bank k, [23:16] uncorrectable reads of bank k, each saturating at 0xFF.
       Bits 15:8 and 31:24 read zero.
   * - 0x64
     - INJ_MASK
     - RW
     - 0
     - [31:0] data bits flipped in the next injected write.
   * - 0x68
     - INJ_CTRL
     - RW
     - 0
     - [6:0] check bits 38:32 flipped, [11:8] bank, [31] ARM. Writing 1 to ARM (byte strobe 3 needed)
       flips the chosen bits of the encoded word of the next write to that bank, once. ARM reads 1 until
       that write has happened, and writing 0 disarms. A bank of 9 to 15 names no bank, and ARM then
       stays 1 until it is written.
   * - 0x6C
     - LIMIT_COUNT
     - R, write clears
     - 0
     - [31:0] subgroup updates that used all 64 heat-bath tries and kept the old element, saturating.

A write to a clear-on-write register clears it whatever the data and strobes. An event in the cycle of a
clear counts as the first event after it, and an event in the cycle of a W1C write to STATUS leaves its bit
set. The commands take effect in the core domain about two core cycles after the AXI handshake, and the
response follows once the core has returned the access's tag.

The STATUS events are set as follows. Busy falls in the cycle after the DONE beat of the last sub-sweep of a
run enters the drain register, and DONE is set in the cycle after that. The beat then waits there for
``drain_ready``, and only a core reset drops it. A START with SWEEPS = 0 sets DONE at once. CORRECTED and
UNCORRECTABLE are set by any bank read with a single or a double error. ZERO_SEED is set by a tile whose
committed seed was all zero, at every link it finishes until its next commit. DROPPED is set with each
DROP_COUNT increment, and LIMIT with each LIMIT_COUNT increase. WAIT_GO is high from the cycle after a READY
or DONE beat enters the drain register until a matching GO arrives or an ABORT takes effect.

Interrupt
=========

``irq`` is high while any sticky STATUS bit is set and enabled in IRQ_ENABLE. It is registered, so it rises
two core cycles after the event and falls two cycles after the write that clears the bit or its enable. It
has no edge mode and no separate pending register.

Resets
======

The core domain holds the tiles, banks, scheduler, crossbar, stations, fabric unit and registers. The AXI
domain holds only the AXI front end. Both resets assert asynchronously and are released through a
two-flop synchronizer of each domain that they reach, and the logic behind them resets synchronously. The
AXI clock divider stops only while both resets are low. Its clear is released through a synchronizer of
``clk`` too, so ``s_axi_aclk`` rises first on the third ``clk`` edge after the first release and then
toggles on every ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what is reset
     - what is seen at the ports
   * - ``rst_n`` alone
     - Scheduler, fabric unit, crossbar, stations, bank logic and registers at the first ``clk`` edge,
       the tiles two edges later. The link store keeps its contents, including links already written back
       by an interrupted sub-sweep, and open halo requests are forgotten. RUN reads 0 again.
       A LOAD row accepted fewer than 5 cycles before ``rst_n`` falls may be written in part or not at
       all. Its three pairs of words reach the SRAMs at the third, fourth and fifth clock edges after the
       handshake (fill register, write registers, bank input registers, SRAM), and nothing delays them.
       A LOAD is taken only while idle, when no write-back word waits, and a DUMP that starts meanwhile
       reads whole rows, so it issues no read onto the row's banks while a pair of the row waits.
     - ``fill_ready`` and ``drain_valid`` fall as soon as ``rst_n`` falls, so no beat completes at the
       edge that resets the logic behind them. The AXI front end registers the core reset once, so an AXI
       handshake can still complete at the second ``s_axi_aclk`` edge after ``rst_n`` falls. That access,
       like any access already taken, is answered SLVERR (with zero read data) and is not executed.
       After that edge no new access is taken until the core is out of reset. ``s_axi_aclk`` keeps
       running. ``status`` and ``irq`` are low, and the pass-through stages carry on.
   * - ``s_axi_aresetn`` alone
     - The AXI front end.
     - AWREADY, WREADY, ARREADY, BVALID and RVALID fall as soon as ``s_axi_aresetn`` falls. An access in
       flight gets no response. If its handshake had completed, the core may still execute it, so its
       effect is unknown. A sweep goes on, and the registers keep their values. The first access after the
       release is accepted.
   * - both
     - Everything above, and the divider is held, so ``s_axi_aclk`` stops low.
     - The two may be released in either order. ``s_axi_aclk`` starts two ``clk`` cycles after the first
       release, with a full first pulse, and the core domain leaves reset two ``clk`` edges after that. The AXI
       slave waits until the core domain is out of reset before it takes an access. The AXI ready and
       valid outputs are low throughout. BRESP, RRESP and RDATA keep their old state (unknown at power-up)
       until the first ``s_axi_aclk`` edge after the AXI reset is released.

The pass-through stages have no reset. They load every cycle, so their outputs are valid two cycles after
the clock starts and no reset of this cluster drops a neighbour's beat.

After a core reset the host must commit the seeds and write BETA, SWEEPS and a new RUN value again, and
should reload from its own copy any LOAD row accepted fewer than 5 cycles before ``rst_n`` fell and the
links of any sub-sweep that was running, because the link store is not rolled back. The tiles' generators
restart from their nonzero reset state.

Tile ports
==========

The tile is hardened once and placed twelve times. Every input goes into a register on its first edge and
every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset, active low, registered in the tile before use.
   * - ``dn_valid``
     - in
     - 1
     - ``clk``
     - Down word valid, for this tile only. There is no back pressure.
   * - ``dn_type``
     - in
     - 3
     - ``clk``
     - Down word type, see the table below.
   * - ``dn_slot``
     - in
     - 3
     - ``clk``
     - Receive slot of a CHUNK word, 0 to 4.
   * - ``dn_elem``
     - in
     - 2
     - ``clk``
     - Element (0 to 2) of a CHUNK word, or word index (0 to 3) of a SEED word.
   * - ``dn_data``
     - in
     - 64
     - ``clk``
     - [31:0] real part or configuration word, [63:32] imaginary part.
   * - ``up_valid``
     - out
     - 1
     - ``clk``
     - Up word valid. High in cycle n only if ``up_ready`` was high in cycle n - 2.
   * - ``up_ready``
     - in
     - 1
     - ``clk``
     - Up word ready, registered in the tile. The station keeps a two-entry skid and raises ``up_ready``
       only while the skid count plus the words granted in the last two cycles is at most one. A write-back
       burst then runs at about two words every three cycles.
   * - ``up_kind``
     - out
     - 2
     - ``clk``
     - Up word kind, see the table below.
   * - ``up_data``
     - out
     - 32
     - ``clk``
     - Up word data.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan enable.
   * - ``scan_in``
     - in
     - 2
     - ``clk``
     - Scan chain inputs, stitched after placement.
   * - ``scan_out``
     - out
     - 2
     - ``clk``
     - Scan chain outputs, tied low in the RTL and driven by the chains after stitching.

``dn_type``, ``dn_slot``, ``dn_elem`` and ``dn_data`` come from the station's column-bus register and change
every cycle with the column bus, whichever tile a word is for. Only ``dn_valid`` qualifies them.

Down word types (``dn_type``):

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - type
     - code
     - use
   * - CHUNK
     - 0
     - One complex element of a chunk into slot ``dn_slot``, element ``dn_elem``. Elements arrive in any
       order. Chunk i of a link uses slot i mod 5 and may be sent only after the FREE word of chunk i - 5.
   * - BETA
     - 1
     - ``dn_data[31:0]`` is beta. Kept until the next BETA word.
   * - SEED
     - 2
     - Generator word ``dn_elem`` (0 = x to 3 = w). Word 3 commits all four. An all-zero seed sets x to 1
       and raises the zero-seed flag in every DONE word until the next commit.
   * - START
     - 3
     - Starts the update program of one link and empties the receive buffer. Sent only to an idle tile,
       after BETA and before the first CHUNK of the link. Its data field holds the last BETA or SEED word,
       which the tile ignores.
   * - 4 to 7
     -
     - Ignored, as are CHUNK words with a slot above 4 or element 3.

Up word kinds (``up_kind``):

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - kind
     - code
     - data
   * - WB
     - 0
     - One word of the updated link. Eighteen per link, element k = 3i + j in order 0 to 8, real part
       before imaginary part.
   * - FREE
     - 1
     - [2:0] slot just emptied. Slots are freed in order 0, 1, 2, 3, 4, 0 and so on from START, 57 per
       link. FREE words go before any waiting WB or DONE word.
   * - DONE
     - 2
     - [15:0] subgroup updates of this link that used all 64 tries, [16] zero-seed flag, [31:17] zero.
       Sent after the 18th WB word. The tile is then idle.

Where requests meet
===================

Every place where two requests can meet on one address or resource is listed here, with its outcome or the
statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Bank read (tile chunk, LINK or DUMP row) and a write-back word or LOAD word on one bank
     - Write-back words use the first of the scheduler's two write registers, and LOAD rows use both. A
       write goes in the first cycle in which no read holds its bank, the first register first on a shared
       bank, and no new read is issued onto the bank of a waiting write, so every write goes within four
       cycles. Neither is lost. Within a sub-sweep no read and write meet on one link, because no link of
       a sub-sweep is a staple link of another, and a link's own rows are read before it is written back.
   * - LINK row read of a link and its own write-back
     - The row read is queued only after the tile's DONE word, which follows its 18th WB word, and never
       issued onto a bank with a waiting write. LINK beats carry the written-back values.
   * - WB or DONE words of several columns in one cycle
     - One word a cycle across the four columns goes into the scheduler's up register, in round robin.
       Each column queues one word and freezes its chain while the queue is full. A DONE word waits while
       the queue of links for LINK beats (four links) is full, and the round robin passes over it, so the
       other columns' write-backs go on.
   * - Write-back word and LOAD row for the write registers
     - The write-back word goes first, and a LOAD pair goes only when both registers are free. They can
       meet only right after a START, when a LOAD row already handed over is completed, because LOAD is
       refused while busy.
   * - LINK or DUMP row read and a tile chunk read in one cycle
     - The row read goes first.
   * - LOAD during a sweep, during DUMP or during the drain after an abort
     - Dropped and counted, because busy is high in all three. The host waits for busy to fall.
   * - Halo answer and bank chunk for one slot
     - Cannot happen. A slot is reserved before its bank read or halo request is issued, so exactly one
       chunk is on its way to it.
   * - Bank element, configuration word and halo element on one column bus in one cycle
     - The bank element goes first, then BETA, SEED or START, then the staged halo element. The order in
       which chunks reach different slots is free. The tile consumes slots in list order.
   * - SEED words and other configuration words
     - The four words of a seed commit go out only when no configuration word waits on any column, so a
       commit never overtakes a START or the BETA words of a run.
   * - HALO answer while both staging registers are busy
     - The beat waits on fill (``fill_ready`` low) until one register has sent its three elements. A
       column with a staged chunk takes no new bank chunk, so a register frees within a few cycles. The
       workload and back-to-back runs fail if fill holds a beat for more than 32 cycles.
   * - Seventeenth halo request
     - At most 16 requests are open, counting the two that may wait in the queue towards drain. Further
       halo chunks wait in the scheduler's two-entry halo pool, and while that is full their tiles are
       picked again later.
   * - HALO answers out of request order, or with an old tag
     - An answer whose tag is not that of the oldest open request is dropped and counted, and that request
       stays open. The fabric must answer in request order.
   * - AXI write of BETA, SWEEPS or RUN during a run
     - The register takes the new value and reads it back. The run keeps the values copied at START and
       the tiles keep the beta sent then. The new values apply from the next START.
   * - SEED_COMMIT while busy
     - Refused, STATUS.SEED_REFUSED set. Writes of SEED_TILE and SEED0 to SEED3 only change the registers.
   * - INJ_CTRL write and the injected write in one cycle
     - A write with byte strobe 3 wins, so a new arming is never cleared by the old injection. A write of
       the bank field alone (byte strobe 1) is no new arming. The arming then flips the old bank's word if
       that write comes first, or else the first write to the new bank, and never both.
   * - START while busy or during DUMP, DUMP while busy, ABORT while idle
     - Ignored. START and ABORT in one write while idle start a run. START and DUMP in one write while
       idle are taken as a START, and the DUMP is ignored. ABORT during a DUMP is ignored.
   * - ABORT with links in flight and halo requests open
     - No new link is handed out. Tiles with a link keep receiving its chunks, including new halo requests,
       and finish it. Answers to open requests are taken. Busy stays high until no tile has a link, every
       LINK beat of the finished links is accepted, no halo request is open or waiting, and both write
       registers are empty. The aborted sub-sweep sends no DONE. A READY or DONE beat already due is still
       sent. GO beats of the aborted run are dropped and counted, which the host should expect in
       DROP_COUNT.
   * - Uncorrectable word read by a tile
     - The tile is poisoned until the next START. Its WB words and LINK beats are discarded, no new link is
       handed to any tile, and DONE is withheld. The host must abort (or reset the core).
   * - Uncorrectable word in a LINK or DUMP row read
     - The beat is sent with the uncorrected word and carries no error flag. During a run, dispatch stops
       and DONE is withheld as above, and the host reloads the links from its own copy. Corrected words
       are never written back to the bank.
   * - Core reset and AXI reset
     - See Resets. Either may be asserted or released first. Stale HALO answers after a core reset are
       dropped and counted.
   * - GO with a stale run number, the wrong sub-sweep number, or while WAIT_GO is low
     - Dropped and counted. The fabric sends GO for sub-sweep 0 only after READY of this run, and any later
       GO only after this cluster's DONE of the sub-sweep before it and the neighbours' DONE beats. An early
       GO is lost, and the cluster then waits for a GO that does not come.
   * - HALO with no open request, stale run or sequence
     - Dropped and counted. The sequence restarts at every START, so stale answers and GO beats are told
       apart only by the run number, which the host changes before every START.
   * - Drain sources competing for drain
     - Round robin between row beats, HALO_REQ and READY or DONE. The order between the sources is free.

Status
======

The behaviour given here is that of the RTL of release 1.3. An INJ_CTRL done clears the arming unless ARM
was written (byte strobe 3) in its cycle or the one before, every bank is disarmed for one cycle after any
INJ_CTRL write and after a done that clears the arming, and a write of the bank field alone is no new
arming. Release 1.3's sign-off at commit 3df3754 (top run 15 on tile run 10) ran every run of the cluster
bench on the RTL, and again at gate level on the top's synthesized and final netlists, with the
``ecc_inject`` run's re-arm and bank field cases among them: ``SIGNOFF PASS cluster: 30 passed`` with the record compared (19 figures).
The tile bench last ran at gate level in release 1.2's tile sign-off (tile run 10, ``SIGNOFF PASS tile: 28
passed``), whose RTL and layout this release keeps.
