==================
Integration notes
==================

The cluster is handed over as one hard block, ``gup_cluster``, which contains sixteen placements of the
hard tile ``gup_tile`` and nine fakeram7_2048x39 banks. The chip places 24 of them around four HBM3E
stacks, with the halo-exchange bus running from each cluster's west edge to its east edge and on into the
next cluster. This note lists the views and what the chip must provide. Ports, beats and registers are
specified in the Gauge-update cluster interface, and the design in the Gauge-update cluster specification.

The block is not signed off. Both levels currently run through clock-tree synthesis only, so the views that
need a routed database are not built yet.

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
     - ``tile-views``
     - ``build/views/gup_tile.lef``
     - built from the placed tile (``VIEW_STAGE=3_place``, or ``4_cts``), routed version planned
   * - tile Liberty, slow, fast and typical
     - ``tile-views``
     - ``build/views/gup_tile_{slow,fast,typical}.lib``
     - as the LEF, with estimated parasitics
   * - tile netlist
     - ``tile-synth``
     - ``build/flow-tile/results/asap7/gup_tile/base/1_synth.v``
     - synthesized netlist, final netlist planned
   * - tile GDS, SPEF
     -
     - ``build/flow-tile/results/asap7/gup_tile/base/6_final.gds``
     - planned
   * - top netlist
     - ``cluster-synth``
     - ``build/flow-cluster/results/asap7/gup_cluster/base/1_synth.v``
     - synthesized netlist with the tile as a black box, final netlist planned
   * - top LEF, Liberty, GDS, SPEF
     -
     - ``build/flow-cluster/results/asap7/gup_cluster/base/``
     - planned
   * - SDC
     -
     - ``constraints/cluster_func.sdc``, ``cluster_shift.sdc``, ``tile_func.sdc``, ``tile_shift.sdc``
     - in the repository
   * - register file table (area, worst slack per read port)
     -
     -
     - planned, from the routed tile

The Makefile names ``views`` and ``signoff`` targets, but neither has a recipe yet. The top's SDC times the
tile through its Liberty view, and the tile's own port budgets (600 ps outside on every port) are in the tile
SDC. No PDK file, GDS, netlist or SPEF is kept in the repository.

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
       derate. 10 ns in scan shift.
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
both low. There is no clock gating in the block.

Inside the top, the clock tree is built to reach each tile's clock pin early by the tile's own insertion
delay, so that tile and station registers see the same clock. The bank clock pins hang on the register
tree.

Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 28 18 26 28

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
     - north, west half
     - 1,000 in, 1,000 out
     - ``axi_clk_out`` (``s_axi_aclk``)
   * - ``status[3:0]``, ``irq``
     - north, east half
     - 600 out
     - ``clk``
   * - ``scan_*``
     - north, east half
     - 555 in and out in ``func``, 4,000 in ``shift``
     - ``clk``, bit 9 ``axi_clk``
   * - ``rst_n``, ``s_axi_aresetn``
     - north, west half
     - asynchronous
     - bounded to 1,111 ps from the pin

Every input is modelled as driven by BUFx4_ASAP7_75t_L and every output as loading 10 fF. Every output
except ``s_axi_aclk`` comes straight from a register. Fill takes at most one beat every two cycles, and a
matching HALO beat can be held for a few cycles while its column is busy. Drain may be stalled for any time
without loss.

Pass-through bus
================

``pass_out_valid`` and ``pass_out_data`` are ``pass_in_valid`` and ``pass_in_data`` delayed by exactly two
``clk`` cycles. The two stages have no reset and load every cycle, so they carry on through either reset of
the cluster and are valid two cycles after the clock starts. The bus is split into three groups, each
entering the west edge and leaving the east edge at the height of one horizontal channel of the tile array,
on M4 and M6.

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
     - between tile rows 2 and 3

Neighbouring clusters should abut so that these pins line up. The stages sit at one third and two thirds of
the block's width. Each stage is timed inside the block, and the fabric's timing plan counts both.

Power
=====

The chip supplies power on M9 at bump positions, which the flow takes as the grid's sources. The top
carries M8 and M9 straps for power only and M7 straps that land on the tiles' M6 supply pins. The banks'
M4 rails are crossed by M5 straps. The static IR-drop budget of 3% is shared as 1% inside the tile and 2% in
the top. The grid's sources are the M9 bump positions, so the chip's own drop up to the bumps lies outside
this budget. Each SRAM is assumed to draw 3 mW
(27 mW for the nine), an estimate, because the kit's bank has an abstract model only. The block's own power
from the workload activity is planned.

Scan
====

The block has ten chains. Chain k (k = 0 to 7) runs from ``scan_in[k]`` through both chains of tiles 2k and
2k + 1 to ``scan_out[k]``. Chain 8 holds the top's core-clock flops, including the pass-through stages, and
chain 9 the AXI-clock flops. No chain mixes two clocks. ``scan_en`` must be held low in functional mode. The
core chains shift at 100 MHz and chain 9 at 50 MHz, because the AXI clock keeps dividing in shift. Every
scan stage is an SDFHx flop, which drives only QN, so each stage inverts the shifted bit, and the pattern
generator must work from the stitched netlist. The divider and the reset synchronizers are left out of the
chains, so ``rst_n`` and ``s_axi_aresetn`` must be held high while shifting. Chain lengths come from the
stitched netlist (at 4,317 flops a tile, chains 0 to 7 hold about 8,600 each). A shift simulation through
every chain is planned.

Reset sequencing
================

Both resets assert asynchronously and may come from any clock domain. Their paths from the pin are bounded
to one core cycle, and their release is taken by two-flop synchronizers inside the block.

#. At power-up, hold ``rst_n`` and ``s_axi_aresetn`` low with ``clk`` running. The tiles need three rising
   edges of ``clk`` with ``rst_n`` low, and the benches hold both resets for 24 cycles.
#. Release them in either order. ``s_axi_aclk`` starts with the first release. The AXI outputs are defined
   from the first ``s_axi_aclk`` edge after it, so the host's AXI master should stay in reset until then,
   which holding it on ``s_axi_aresetn`` gives.
#. The core domain leaves reset two ``clk`` edges after ``rst_n`` rises and the tiles two edges later.
   ``fill_ready`` rises then, and the AXI slave takes an access once the core is out of reset.
#. ``rst_n`` alone may be applied at any time, for example after an uncorrectable error. The sweep, the
   registers and the tile seeds are lost, the link store is kept, and accesses in flight on AXI end with
   SLVERR. Halo answers still on their way are dropped by their tags. The host then writes the registers
   and seeds again and reloads the links of the interrupted sub-sweep.
#. ``s_axi_aresetn`` alone affects only the AXI slave. A sweep goes on.

What a reset of each domain does at every port is given in the Gauge-update cluster interface, section
Resets.
