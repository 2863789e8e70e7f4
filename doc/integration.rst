==================
Integration notes
==================

The cluster is handed over as one hard block, ``gup_cluster``, which contains twelve placements of the hard
tile ``gup_tile`` in an array of four columns and three rows, and nine fakeram7_2048x39 banks. The chip
places 24 of them around four HBM3E stacks, with the halo-exchange bus running from each cluster's west edge
to its east edge and on into the next cluster. This note lists the views and what the chip must provide.
Ports, beats and registers are specified in the Gauge-update cluster interface, and the design in the
Gauge-update cluster specification.

Status
======

The block is not signed off, but the tile is. Tile run 4, rebuilt from the committed files, passed all 26
sign-off checks that apply to it, with +25.0 ps of setup slack at SS, +17.6 ps of hold slack at FF, 182 ps
of clock latency and 20 ps of skew at SS, an IR drop of 0.29% and 13.0 mW. The top is routed with 12 tiles
and has a GDS (top run E2). Its sign-off run meets setup and hold at every corner in both modes and passes
drc and lvs, but 32 pins break the slew limit at SS, the pass-through port registers spread 67.4 ps against
55.6 ps, the static drop on VSS is 2.069% against 2%, and the AXI divider's reset is released asynchronously
(an RTL change is due). Flat timing with the tiles misses setup by 10.1 ps at SS on the fill port's input
paths and hold by 21.9 ps at FF inside tiles 2 and 3, so the chip's budgets at the fill port and the tiles'
link inputs are not yet final. The open items and their figures are listed in ``signoff/pending``.

Views
=====

The views are built by ``make`` with the installed tools, into ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 22

   * - view
     - make target
     - location
     - status
   * - tile LEF
     - ``tile-views VIEW_STAGE=6_final``
     - ``build/views/gup_tile.lef``
     - built from the routed tile of run 3
   * - tile Liberty, slow, fast and typical
     - ``tile-views VIEW_STAGE=6_final``
     - ``build/views/gup_tile_{slow,fast,typical}.lib``
     - as the LEF, one corner a session, with extracted parasitics
   * - tile GDS
     - ``tile-final``
     - ``build/flow-tile/results/asap7/gup_tile/base/6_final.gds``
     - tile run 3
   * - tile netlist and SPEF
     - ``signoff``
     - ``build/signoff/tile/layout/final.v``, ``build/signoff/tile/parasitics/{SS,TT,FF}.spef``
     - written by the sign-off of tile run 3
   * - top netlist
     - ``cluster-synth``
     - ``build/flow-cluster/results/asap7/gup_cluster/base/1_2_yosys.v``
     - synthesized netlist with the tile as a black box
   * - top LEF, Liberty, GDS, SPEF, final netlist
     - ``cluster-final``, ``cluster-views``
     - ``build/flow-cluster/results/asap7/gup_cluster/base/``, ``build/views-cluster/``
     - see Status
   * - SDC
     -
     - ``constraints/cluster_func.sdc``, ``cluster_shift.sdc``, ``tile_func.sdc``, ``tile_shift.sdc``
     - in the repository
   * - register file table
     - ``own-checks``
     - ``build/handoff/rf_table.rst``, and the copy of tile run 3 with the run records in ``runs/``
     - Tile run 3: 1,503.7 um2 (32.8% of the tile's cell area), 9,076 cells, 1,776 flops, worst setup
       slack at SS into read ports A, B and C of +386.5, +349.3 and +332.5 ps

``make signoff`` builds both levels to GDS and runs sign-off and the project's own checks on both, and
``make handoff`` collects the views. ``scripts/rf_table.tcl`` writes the register file table from the routed
tile's database and parasitics. The top's SDC times the tile through its Liberty view, and the tile's own
port budgets (667 ps outside on every port) are in the tile SDC. No PDK file, GDS, netlist or SPEF is kept
in the repository.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - clock
     - period
     - note
   * - ``clk``
     - 1.111 ns
     - From the chip, pin at the middle of the north edge. Setup uncertainty 33 ps, hold 8 ps, 5% OCV
       derate (10% on the banks, which have a typical view only). 10 ns in scan shift.
   * - ``axi_clk``
     - 2.222 ns
     - ``clk`` divided by two inside the block. The SDC defines it on the output of
       ``u_clkrst/u_axi_clk_buf``, because a generated clock on the divider flop's own output stops the
       clock tree builder. 20 ns in scan shift, because the divider keeps running.
   * - ``axi_clk_out``
     - 2.222 ns
     - The same clock forwarded on the output port ``s_axi_aclk``.

The host's AXI master must run on ``s_axi_aclk``. The AXI port budgets (1,000 ps in and out) count from that
port, so the chip sees an ordinary synchronous interface at it. The three clocks keep a fixed phase, and the
paths between them are timed, not cut. The divider stops only while ``rst_n`` and ``s_axi_aresetn`` are
both low, and starts two ``clk`` cycles after the first of them is released. There is no clock gating in the block.

Inside the top, the clock tree is to reach each tile's clock pin early by the tile's own insertion delay
(182 ps at SS in tile run 3), so that tile and station registers see the same clock, and the bank clock
pins hang on the register tree.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 28 20 24 28

   * - ports
     - edge
     - external delay (ps)
     - reference
   * - ``fill_*``, ``drain_*``
     - south, middle
     - 555 in, 555 out
     - ``clk``
   * - ``pass_in_*``
     - west
     - 445 in
     - ``clk``
   * - ``pass_out_*``
     - east
     - 445 out
     - ``clk``
   * - ``s_axi_*``
     - north, west of the clock
     - 1,000 in, 1,000 out
     - ``axi_clk_out`` (``s_axi_aclk``)
   * - ``status[3:0]``, ``irq``
     - north, east of the clock
     - 600 out
     - ``clk``
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 5
     - beside tile row k / 2, west for even k, east for odd k
     - 555 in and out in ``func``, 4,000 in ``shift``
     - ``clk``
   * - ``scan_en``, ``scan_*[9:6]``
     - north, east of the clock
     - 555 in and out in ``func``, 4,000 in ``shift``
     - ``clk``, bit 9 ``axi_clk``
   * - ``rst_n``, ``s_axi_aresetn``
     - north, west of the clock
     - asynchronous
     - bounded to 1,111 ps from the pin

Every input is modelled as driven by BUFx4_ASAP7_75t_L and every output as loading 10 fF. Every output comes
from a register except ``s_axi_aclk`` and the handshake outputs ``fill_ready``, ``drain_valid``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``, which pass
one AND gate with their domain's reset synchronizer so that they fall as soon as the reset is asserted. Fill
takes at most one beat every two cycles, holds a matching HALO beat while both halo staging registers are
busy (the benches fail beyond 32 cycles) and takes a LOAD beat at most every four cycles. Drain sends at
most one beat every two cycles and may be stalled for any time without loss. The host and the fabric must
keep the rules in the Gauge-update cluster specification, section Rules for the host and the fabric.

Pass-through bus
================

``pass_out_valid`` and ``pass_out_data`` are ``pass_in_valid`` and ``pass_in_data`` delayed by exactly two
``clk`` cycles. The two stages have no reset and load every cycle, so they carry on through either reset of
the cluster and are valid two cycles after the clock starts. The bus is split into three groups, each
entering the west edge and leaving the east edge at the height of its channel, on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - group
     - channel
   * - data 85:0
     - between tile rows 0 and 1 (row 0 is next to the banks)
   * - data 171:86
     - between tile rows 1 and 2
   * - valid, data 255:172
     - the lower 12 um of the host band above tile row 2

Neighbouring clusters should abut so that these pins line up. The stages sit at one third and two thirds of
the block's width (411.3 um). Each stage is timed inside the block, and the fabric's timing plan counts
both.

Power
=====

The chip supplies power on M9 at bump positions, which the flow takes as the grid's sources. The top
carries M8 and M9 straps for power only and M7 straps that land on the tiles' M6 supply pins. The banks'
M4 rails are crossed by M5 straps. The static IR-drop budget of 3% is shared as 1% inside the tile and 2% in
the top. The grid's sources are the M9 bump positions, so the chip's own drop up to the bumps lies outside
this budget. The bump positions in the sign-off configuration follow the 411.3 x 503.3 um die and the
2 um M9 straps, and come from ``scripts/bump_sources.py``, which must be run again if the die or the
straps change. Each SRAM is assumed to draw 3 mW (27 mW for the nine), an estimate, because the
kit's bank has an abstract model only. The routed tile (run 3) draws 13.0 mW and drops 0.29%.

Scan
====

The block has ten chains. Chain k (k = 0 to 5) runs from ``scan_in[k]`` through both chains of tiles 2k and
2k + 1 to ``scan_out[k]``. Chains 6 and 7 have no tiles at 12 tiles, so ``scan_in[7:6]`` are unused and
``scan_out[7:6]`` are tied low. Chain 8 holds the top's core-clock flops, including the pass-through stages,
and chain 9 the AXI-clock flops. No chain mixes two clocks. ``scan_en`` must be held low in functional mode.
The core chains shift at 100 MHz and chain 9 at 50 MHz, because the AXI clock keeps dividing in shift. Every
scan stage is an SDFHx flop, which drives only QN, so each stage inverts the shifted bit, and the pattern
generator must work from the stitched netlist. The divider and the reset synchronizers are left out of the
chains, so ``rst_n`` and ``s_axi_aresetn`` must be held high while shifting. Chain lengths come from the
stitched netlist. Each tile has two chains of 2,042 stages, so chains 0 to 5 hold 8,168 tile stages each.
The shift simulation (``scripts/scan/scan_shift.sh``) passes on tile run 2's netlist, and the top's is
listed under Status. Note that each ``scan_out`` bit is driven by the last flop of its chain, which can be a
data register without reset, so it is unknown after reset until the chain is shifted.

Reset sequencing
================

Both resets assert asynchronously and may come from any clock domain. Their paths from the pin are bounded
to one core cycle, and their release is taken by two-flop synchronizers inside the block.

#. At power-up, hold ``rst_n`` and ``s_axi_aresetn`` low with ``clk`` running. The tiles need three rising
   edges of ``clk`` with ``rst_n`` low, and the benches hold both resets for 24 cycles.
#. Release them in either order. ``s_axi_aclk`` starts with the first release. The AXI ready and valid
   outputs are low while ``s_axi_aresetn`` is low, and the other AXI outputs are defined from the first
   ``s_axi_aclk`` edge after its release, so the host's AXI master should stay in reset until then, which
   holding it on ``s_axi_aresetn`` gives.
#. The core domain leaves reset two ``clk`` edges after ``rst_n`` rises and the tiles two edges later.
   ``fill_ready`` rises then, and the AXI slave takes an access once the core is out of reset.
#. ``rst_n`` alone may be applied at any time, for example after an uncorrectable error. ``fill_ready`` and
   ``drain_valid`` fall at once. The sweep, the registers and the tile seeds are lost, the link store is
   kept, and accesses in flight on AXI end with SLVERR. Because the AXI front end registers the core
   reset once, a handshake can still complete at the second ``s_axi_aclk`` edge after ``rst_n`` falls, and
   it is answered SLVERR as well. Halo answers still on their way are dropped by their tags and counted.
   The host then commits the seeds, writes the registers with a new RUN value and reloads the links of the
   interrupted sub-sweep from its own copy.
#. ``s_axi_aresetn`` alone affects only the AXI slave. A sweep goes on.

What a reset of each domain does at every port is given in the Gauge-update cluster interface, section
Resets.
