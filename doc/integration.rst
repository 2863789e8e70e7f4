==================
Integration notes
==================

The cluster is handed over as one hard block, ``gup_cluster``. It holds twelve placements of
the hard tile ``gup_tile`` in four columns and three rows, above nine fakeram7_2048x39 banks that store the
1,024 links of a 4^4 sublattice. A scheduler streams each tile the links of its staples, from the banks or,
across the sublattice boundary, from the HBM fabric, and each tile updates one link at a time on one
binary32 FMA. The chip places 24 clusters around four HBM3E stacks. A cluster takes links and halo answers
from the fabric on its fill port and returns links and halo requests on its drain port, serves the host
through an AXI4-Lite slave on a clock that it forwards, and carries the chip's halo-exchange bus from its
west edge to its east edge in two register stages. The block runs at 900 MHz on ASAP7. Its die is
411.318 x 503.280 um and the tile's 86.741 um square.

Ports, beats and registers are given in the Gauge-update cluster interface, and the design in the
Gauge-update cluster specification. This note gives what the chip needs beyond them.

Views
=====

``make handoff`` collects the views into ``build/handoff/``. The stages behind them are built by ``make
signoff`` from an empty build folder, and a stage whose inputs have not changed is kept by its stamp.

.. list-table::
   :header-rows: 1
   :widths: 22 12 24 42

   * - view
     - levels
     - built by
     - read in the signed-off runs by
   * - GDS
     - tile, top
     - ``make tile-final``, ``make cluster-final``
     - drc and lvs of each level's sign-off
   * - LEF
     - tile, top
     - ``make tile-views``, ``make handoff``
     - tile: the top's floorplan, route and sign-off. Top: nothing.
   * - Liberty, slow, fast and typical
     - tile, top
     - ``make tile-views``, ``make handoff``
     - tile: the top's flow and the top's sign-off timing. Top: nothing.
   * - final netlist
     - tile, top
     - ``make tile-final``, ``make cluster-final``
     - equivalence with the synthesized netlist, gate-level simulation of the top, scan shift, four-state
       reset run and flat timing
   * - SPEF, SS, TT and FF
     - tile, top
     - ``make signoff``
     - sign-off timing and flat timing
   * - SDC, ``func`` and ``shift``
     - top
     - ``make handoff``
     - nothing, since the sign-off read the repository's constraints, which call a helper of the sign-off
       tool. The hand-off copies stand alone and carry the tiles' budgets.
   * - register file table
     - tile
     - ``make own-checks``
     - written from the routed tile and its SS parasitics

The Liberty views are written one corner a session from the routed database and its extracted parasitics.
The tile's final stage keeps no SPEF, so its session extracts one with the kit's rules, as sign-off does.
The three SPEF files of a level are identical, because the kit has one set of extraction rules. The corners
differ in cell delay only. The top's GDS holds the tiles' layout, but each bank is an empty cell, because
the kit's bank is an abstract view only. No GDS, netlist or SPEF is kept in the repository. How each file in
``build/handoff/`` was read back, and what the reading showed, is recorded in Hand-off views.

Timing views
------------

Each Liberty view holds one cell of the level's footprint (7,524.0 um2 for the tile, 207,008.1 um2 for the
top), with ``VDD`` and ``VSS`` as pg_pins of primary power and ground and the corner's voltage in the
library's voltage_map. Every port with a budget has its arcs, all related to ``clk``: a setup and a hold
check on an input and a rising-edge delay on an output. The clock pin keeps the capacitance and the clock
tree latency that ``write_timing_model`` gives it.

The arcs are measured on the routed netlist with its parasitics under the level's SDC. A check is the
port's slack at zero input delay against the next edge of the clock that the port's budget counts from,
so an exception of the SDC stays in the view. The resets are an example: their ``set_max_delay
-ignore_clock_latency`` bound becomes the setup value of ``rst_n`` and ``s_axi_aresetn``, where
``write_timing_model`` had counted the clock's latency in their favour. A check includes the SDC's
derates, because a timer does not derate checks. A delay does not, because the chip derates the view as
its own cells (0.95 early, 1.05 late). Each view serves one check of its corner. The slow and typical
views carry the latest clock-to-output delay, for setup, and the fast view the earliest, for hold, so
hold is read at FF and setup at SS or TT. The delay tables keep the driving cell's slope against load and
give the netlist's arrival at 10 fF. The timer adds the pin's own capacitance in the view, which is the
wire inside the block, to that load. The clock pin is measured behind the SDC's BUFx4 driver, as a chip
drives it, with the driver's own delay taken off. ``make handoff`` measures the top's data inputs the same
way (``VIEW_INPUT_DRIVERS``). The tile's are measured from an ideal edge, because its views were handed to
the top's flow before this was added, and they read up to 6.9 ps optimistic for it (below).

The AXI4-Lite ports and scan chain 9 are timed inside against ``axi_clk_out`` and ``axi_clk``, which are
generated inside the block from ``clk``. ``write_timing_model`` models only clocks that enter at a port, so
their arcs are written from the same measurements and related to ``clk`` as well. They count from the
``clk`` edge on which ``axi_clk`` rises, and their checks are against the next ``axi_clk`` edge, two
``clk`` periods later. ``s_axi_aclk`` has a rising-edge arc from ``clk`` whose rise and fall delays are the
latency of its own edges, each from the ``clk`` edge that launches it. A chip defines the forwarded clock
on the instance's pin, where it takes that latency from the arc, and moves the AXI paths to the
``axi_clk`` edges with multicycle paths (``u_cluster`` standing for the instance):

.. code-block:: tcl

   create_generated_clock -name axi_clk_out -source [get_pins u_cluster/clk] -divide_by 2 \
       [get_pins u_cluster/s_axi_aclk]
   set axi_pins [get_pins {u_cluster/s_axi_* u_cluster/scan_in[9] u_cluster/scan_out[9]}]
   set_multicycle_path 2 -setup -end -from [get_clocks axi_clk_out] -through $axi_pins -to [get_clocks clk]
   set_multicycle_path 1 -hold -end -from [get_clocks axi_clk_out] -through $axi_pins -to [get_clocks clk]
   set_multicycle_path 2 -setup -start -from [get_clocks clk] -through $axi_pins -to [get_clocks axi_clk_out]
   set_multicycle_path 1 -hold -start -from [get_clocks clk] -through $axi_pins -to [get_clocks axi_clk_out]

The AXI budgets count from ``s_axi_aclk`` and apply to ``axi_clk_out`` as they stand. The budgets of
``scan_in[9]`` and ``scan_out[9]`` count from ``axi_clk`` at the divider's buffer, which leads
``s_axi_aclk`` by the forwarded clock's lead in the table below. Against ``axi_clk_out`` the chip takes
the input budget less the lead and the output budget plus the lead.

The views are held to the netlist by ``make handoff-read``. Each port group is timed through the view in a
wrapper with the handed-off SDC, the SDC's driver on every input and the recipe above, and through the
netlist and its parasitics with the same SDC. Setup is compared at SS and hold at FF, in both modes. The
view may be at most 10 ps optimistic and 25 ps pessimistic, and the reading fails outside these bounds.
The bounds come from what the views cannot carry, as measured on release 1.1's layouts:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - cause
     - optimistic (ps)
     - pessimistic (ps)
   * - the tile's data inputs measured from an ideal edge
     - 6.9
     -
   * - a driver into the view's lumped pin against the pin's wire in the netlist
     - 3
     - 3
   * - no reconvergence credit between ``axi_clk_out`` and the AXI registers, whose clock shares ``clk``'s
       tree and the divider, across two arcs of the view
     -
     - 17.7
   * - the resets' bound, which counts no clock latency, so the clock driver's delay that every check has
       taken off returns as a margin
     -
     - 20.1
   * - bound
     - 10
     - 25

On release 1.1's layouts (tile run 7, top run 11) the views built with these scripts read as follows, the
same in ``func`` and ``shift``:

.. list-table:: View less netlist port slack, from the lowest to the highest port group (ps)
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - setup at SS
     - hold at FF
   * - tile
     - +2.2 (``up_kind``) to +6.9 (``up_ready``)
     - -1.8 (``up_kind``) to +0.4 (``scan_in``)
   * - top
     - -20.1 (``s_axi_aresetn``) to +2.7 (``s_axi_wstrb``)
     - -12.3 (``scan_out``) to +4.4 (``fill_valid``)

The forwarded clock's lead on these layouts is 114.4 ps late at SS and 53.8 ps early at FF. The path from
``clk`` to ``drain_valid`` arrives 1.5 ps later through the slow view (859.5 ps) than through flat timing
of the top and its tiles at SS (857.9 ps).

LEF pins
--------

The LEF views are written by ``write_abstract_lef`` from the slow session. The LEF reading holds each
pass-through pair to the positions of the Gauge-update cluster interface (section Pass-through pins): bit i
of ``pass_in_data`` and of ``pass_out_data``, and the two valid pins, must be on one layer with centres at
the same height to within 1 nm, the west pin starting at x = 0 and the east pin ending at the die's east
edge. Release 1.1's LEF fails it on 254 of its 257 pairs, whose pins were placed in groups but not
opposite each other.

Sign-off results
================

The figures come from one ``make signoff`` from an empty build folder at commit 1c56bc5 with the release
bars (tile run 7 and top run 10), which gave ``SIGNOFF PASS`` for both levels and passed the project's own
checks. That run rebuilt the layouts of tile run 6 and top run 9 of release 1.0: the tile's final database
and the top's final netlist and DEF are the same files, so the figures below are those of both. Release 1.0
itself had passed every check of the top but gate-level simulation of one bench case at one seed, a fault of
the bench case that commit 1c56bc5 corrects (Gauge-update cluster specification, section Status). The run
records are in Runs, those of run 10 in Run 10.

.. list-table::
   :header-rows: 1
   :widths: 34 22 28 16

   * - figure
     - tile run 6 and run 7
     - top run 9 and run 10
     - limit
   * - sign-off
     - SIGNOFF PASS, 28 checks, release bars
     - SIGNOFF PASS, 30 checks, release bars (run 10; run 9 failed gatesim of ``drain_stall`` at seed 3)
     -
   * - setup slack at SS, ``func``
     - +25.0 ps
     - +14.4 ps
     - 0
   * - hold slack at FF, both modes
     - +17.6 ps
     - +10.5 ps (``func``), +7.5 ps (``shift``)
     - 0
   * - setup slack at SS, ``shift`` (worst path from ``scan_en``)
     - +5,553.6 ps
     - +481.1 ps
     - 0
   * - reset recovery from ``rst_n`` at SS
     -
     - +388.8 ps
     - 0
   * - flat timing of the top with its tiles, between registers (own check)
     -
     - setup +14.4 ps at SS, hold +7.9 ps at FF
     - 0
   * - mean clock arrival at the port registers, SS, TT and FF
     - 181.6, 133.4 and 105.9 ps
     - ``clk`` 464.3, 355.0 and 292.5 ps, ``axi_clk`` 256.6, 179.9 and 136.1 ps
     -
   * - port register skew at SS
     - 10.5 ps (114 registers)
     - ``clk`` 54.6 ps (998 registers), ``axi_clk`` 0.9 ps (90)
     - 55.6 ps, ``axi_clk`` 111.1 ps
   * - clock pin slew at TT
     - 15.8 ps
     - 33.6 ps
     - 60 ps
   * - worst slew at SS
     - 298.1 ps
     - 299.7 ps
     - 320 ps
   * - static IR drop, VDD and VSS
     - 0.29% and 0.28%
     - 1.65% and 1.74%
     - 1% and 2%
   * - power at TT
     - 13.03 mW (``test=link``)
     - 230.0 mW (``test=workload``), of which 206.4 mW in tiles and banks
     -
   * - standard-cell area
     - 4,596.0 um2
     - 7,935.3 um2, the top's own cells
     -
   * - routing
     - 0 violations, 0 of 33,210 nets open
     - 0 violations, 0 of 65,213 nets open
     -
   * - drc windows run
     - 36 of 81
     - 429 of 2,142
     -
   * - longest 128-link sub-sweep, sign-off bench
     -
     - 41,091 cycles
     - 42,000
   * - register file, cell area and worst read-port slack at SS
     - 1,503.7 um2, +332.5 ps
     -
     -

Port register skew and slew at SS pass by little. A change to the top's clock tree or to its ECO rounds can
move either over its limit.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 38 14 14 18

   * - clock
     - source
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - port ``clk``, middle of the north edge
     - 1.111 ns
     - 10 ns
     - tiles and the top's core domain
   * - ``axi_clk``
     - ``clk`` divided by two, defined on ``u_clkrst/u_axi_clk_buf``
     - 2.222 ns
     - 20 ns
     - AXI front end and scan chain 9
   * - ``axi_clk_out``
     - output port ``s_axi_aclk``, forwarded from ``u_clkrst/u_axi_clk_buf``
     - 2.222 ns
     - 20 ns
     - the host's AXI master and the AXI port budgets

The clocks have 33 ps of setup and 8 ps of hold uncertainty and a 5% on-chip variation derate, 10% on the
banks. ``axi_clk`` stands on the divider's clock buffer, because a generated clock on the divider flop's own
output stops the clock tree builder, and the tree builder's clones of that buffer carry it too. The three
clocks keep a fixed phase, and the paths between them are timed, not cut. There is no clock gating.

The host's AXI master runs on ``s_axi_aclk``. The AXI budgets count from that pin, which gives the chip an
ordinary synchronous interface there. The chip's tree from ``s_axi_aclk`` to the master's registers counts
inside the budgets. The divider is held only while ``rst_n`` and ``s_axi_aresetn`` are both low, when
``s_axi_aclk`` stops low. It is released through a synchronizer of ``clk``, and ``s_axi_aclk`` first rises on
the third ``clk`` edge after the first of the two resets is released.

The budgets of the ``clk`` ports count from the mean clock arrival at the block's port registers, not from
the ``clk`` pin. A chip register that talks to the block sees the same clock when the chip's tree reaches
the block's ``clk`` pin earlier than that register by this arrival (Sign-off results), which is how the
top's tree treats each tile.

Ports and budgets
=================

The outside figure is the external delay, in and out, that the chip may use. The inside figure is what the
block keeps for itself in ``func`` after the 33 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 12 20

   * - ports
     - edge
     - outside, ``func`` (ps)
     - inside (ps)
     - reference
   * - ``fill_*``, ``drain_*``
     - south, middle
     - 555 in, 555 out
     - 523
     - ``clk``
   * - ``pass_in_*``, ``pass_out_*``
     - west in, east out
     - 445 in, 445 out
     - 633
     - ``clk``
   * - ``s_axi_*``
     - north, west of the clock
     - 1,000 in, 1,000 out
     - 1,189
     - ``axi_clk_out`` (``s_axi_aclk``)
   * - ``status[3:0]``, ``irq``
     - north, east of the clock
     - 600 out
     - 478
     - ``clk``
   * - ``scan_in[k]``, ``scan_out[k]``, k = 0 to 5
     - beside tile row k / 2, west for even k, east for odd k
     - 555 in, 555 out
     - 523
     - ``clk``
   * - ``scan_en``, ``scan_in[9:6]``, ``scan_out[9:6]``
     - north, east of the clock
     - 555 in, 555 out
     - 523
     - ``clk``, bit 9 ``axi_clk``
   * - ``rst_n``, ``s_axi_aresetn``
     - north, west of the clock
     - asynchronous
     - 1,111 from the pin
     -
   * - tile ports
     - tile, middle of the east edge
     - see Tile budgets
     -
     - ``clk``

In ``shift`` the top's ports have 4,000 ps outside, against ``clk`` at 10 ns, the AXI ports against
``axi_clk_out`` and ``scan_*[9]`` against ``axi_clk``. The minimum external delay is zero on all of the
top's ports. Inputs are modelled as driven by BUFx4_ASAP7_75t_L and outputs as loading 10 fF, and every
port of both levels is held to the 320 ps slew limit at SS with that driver and load.

All outputs come from a register except ``s_axi_aclk`` and the handshake outputs ``fill_ready``,
``drain_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid``. These pass one AND gate with their domain's reset synchronizer and fall as soon as
their reset is asserted. Both resets assert asynchronously and are released through two-flop
synchronizers. Only their path from the pin is bounded, to one core cycle. Removal at the pins is not
checked.

Tile budgets
------------

The tile's ports have budgets of their own, which the specification derives in its section Tile port
budgets. From release 1.2 the scan chain ports keep 278 ps inside the tile in ``func`` (833 ps outside) and
1 ns in ``shift`` (9 ns outside), as does ``scan_en`` in ``shift``, because a chain runs from one tile
straight into the next with no register in the top. The tile holds its up words for 80 ps and its chain
outputs for 40 ps after its clock. The link and reset ports keep 667 ps outside. The standalone SDC of the
top (``make handoff``) carries these budgets at every tile pin, taken from the tile's committed SDC, and
``scripts/handoff/read_budgets.tcl`` times the top's own paths against them, in both modes with setup at SS
and hold at FF, as part of ``make handoff-read``.

On top run 11, the layout of release 1.1, with the budgets of release 1.2, every class of wire passes at
SS setup and FF hold in both modes (worst: up words into the station, +6.1 ps of hold at FF; tile to top
port, +36.3 ps of setup at SS). With the budgets of release 1.1 the same reading fails, at -129.7 ps of
setup on a tile's ``scan_out`` to the top's port and -73.9 ps of hold on the up words. The top of run 12,
built for release 1.2, has not been read yet.

Pass-through bus
================

``pass_out_valid`` and ``pass_out_data`` are ``pass_in_valid`` and ``pass_in_data`` two ``clk`` cycles
later. The two stages have no reset and load on each cycle. They carry on through either reset of the
cluster and are valid two cycles after the clock starts. The bus is split into three groups, each entering
the west edge and leaving the east edge in its own window on M4 and M6. The first stage of each group sits
at one third of the block's width and the second at two thirds.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - group
     - channel
     - pin window, west and east (um from the south edge)
   * - data 85:0
     - between tile rows 0 and 1 (row 0 is next to the banks)
     - 281.4 to 289.5
   * - data 171:86
     - between tile rows 1 and 2
     - 380.1 to 388.2
   * - valid, data 255:172
     - the lower 12 um of the host band above tile row 2
     - 478.9 to 486.9

Each bit's pins stand at the same height on the same layer on both edges, as the Gauge-update cluster
interface gives them in its section Pass-through pins, so two clusters placed edge to edge join the bus
with straight wires and need no strip between them. Up to release 1.1 the pin placer put each bit
anywhere in its group's window, often at another height or on the other layer on the east edge.

The path from one cluster's second stage to its neighbour's first stage crosses both blocks. Each block
meets its own 445 ps budget, but that alone does not fit both halves into one cycle, so ``make
pass-abutted`` (``scripts/pass_abutted.tcl``) times it through two instances of the top's sign-off netlist
with their parasitics, the tiles by their views, one cluster's ``pass_out`` joined to the other's
``pass_in`` by a wire of zero length. Both ``clk`` pins are driven from one ideal chip clock through
BUFx4_ASAP7_75t_L with equal arrival, and each cluster's own tree is propagated with the 5% derates on all of
both trees, which is pessimistic. On top run 11 it gives +361.2 ps of setup at SS
(``group2_stage2[28]`` to the neighbour's ``group2_stage1[28]``) and +100.8 ps of hold at FF. That layout
had its pins in groups, not opposite each other, so the zero-length joint was an assumption there. The
top of run 12, whose pins face each other, has not been read yet.

Power grid and bumps
====================

The top's M9 straps are its supply pins, 2 um wide and 21.6 um apart for each net, with VDD 2.4 um east of
VSS. M8 straps of the same size below them carry power only, M7 straps over the whole core land on the
tiles' M6 supply pins, and M5 straps cross the banks' M4 rails every 2.7 um. The tile has M1 and M2 rails
and M5 and M6 straps every 5.4 um, and its M6 straps are its supply pins.

The sign-off feeds the grid at bump positions on the M9 straps, written by ``scripts/bump_sources.py`` for
this die. The positions below are from the block's lower left corner. The chip's bumps must stand there, or
the script must be run again with the chip's positions and the IR drop judged again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - columns
     - 10, 43.2 um apart, the first on the VSS strap at x = 6.16 um and the VDD strap at x = 8.56 um
   * - bumps in a column
     - 6 of each net, 80 um apart, the nets alternating every 40 um from y = 20 um, even columns starting
       with VDD and odd ones with VSS
   * - feed points
     - three a bump, 7 um apart along its strap
   * - in all
     - 60 VDD and 60 VSS bumps, 180 feed points a net

The static drop budget of 3% is shared as 1% inside the tile and 2% in the top. The drop is computed with
ideal supplies at the feed points, and the chip's own drop up to the bumps lies outside this budget. The
figures are in Sign-off results.

Scan
====

All flops except the AXI clock divider and the reset synchronizers are scan flops. Chains are stitched
after placement and their lengths come from the final netlists.

.. list-table::
   :header-rows: 1
   :widths: 12 46 16 26

   * - chain
     - contents
     - clock
     - stages in top run 8
   * - 0 to 5
     - both chains of tiles 2k and 2k + 1
     - ``clk``
     - 8,168 each
   * - 6, 7
     - none, ``scan_in[7:6]`` unused and ``scan_out[7:6]`` tied low
     -
     - 0
   * - 8
     - the top's core-clock flops, the pass-through stages among them
     - ``clk``
     - 7,862
   * - 9
     - the AXI front end's flops
     - ``axi_clk``
     - 90
   * - in all
     -
     -
     - 56,960

To shift, hold ``rst_n`` and ``s_axi_aresetn`` high, set ``scan_en`` high and clock ``clk`` at 10 ns or
slower. The divider keeps running, and chain 9 moves one stage every two ``clk`` cycles, with
``scan_in[9]`` and ``scan_out[9]`` timed against ``axi_clk`` at 20 ns. The scan flops are SDFHx cells,
which drive only QN. Each stage inverts the bit it passes on, and patterns must be made from the final
netlist. Each ``scan_out`` bit is driven by the last flop of its chain, which can be a data register without
reset. It is unknown after reset until the chain has been shifted. ``scan_en`` must be low in functional
mode.

In ``shift``, ``scan_en`` is timed at both levels as an ordinary input at the shift clock, within the mode's
4,000 ps budget, and the capture paths are timed at the shift clock with the chains. The tester may
therefore switch ``scan_en`` between shift and capture cycles at the shift clock, with capture at 10 ns as
well. The functional constraints hold ``scan_en`` at 0.

In release 1.1 the top's ``scan_en`` reached its scan flops through a chain of 36 stages of repair buffers,
5.1 ns after the port at SS. From release 1.2 it is distributed by a buffer tree built after placement
(leaves of at most 32 scan enables within 60 um, two branch levels and repeaters every 60 um, all
BUFx12f), which reached its loads 374 to 940 ps after the port at SS in placement readings. The tile's
``scan_en`` keeps 1 ns inside the tile in ``shift``.

The shift simulation (``scripts/scan/scan_shift.sh``) passed all chains of the final netlists of every
signed-off run. It ties the registers' clock pins to ``clk``. Chain 9 was therefore shifted at the core
rate, and the divider was not simulated. The shift mode's timing at both levels is in Sign-off results.

Resets
======

Each reset can be applied alone at any time. What each does at each port is given in the Gauge-update
cluster interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the scheduler, fabric unit, crossbar, stations, bank logic and registers at the first ``clk``
       edge and the tiles two edges later. ``fill_ready`` and ``drain_valid`` fall at once. The link store
       keeps its contents and RUN reads 0. Accesses in flight on AXI, and a handshake that completes at the
       second ``s_axi_aclk`` edge after ``rst_n`` falls, are answered SLVERR. ``s_axi_aclk`` and the
       pass-through stages carry on.
   * - ``s_axi_aresetn`` alone
     - Clears the AXI front end. The AXI ready and valid outputs fall at once, and an access in flight gets
       no response. A sweep goes on, the registers keep their values, and ``s_axi_aclk`` keeps running.
   * - both, at power-up
     - Hold both low with ``clk`` running for at least three rising edges (the benches hold 24 cycles),
       then release them in either order. ``s_axi_aclk`` starts as above, and the core leaves reset two
       ``clk`` edges after the divider starts, when the AXI front end has had its first edge. The
       host's AXI master should stay in reset until the first ``s_axi_aclk`` edge after ``s_axi_aresetn``
       rises, because BRESP, RRESP and RDATA are undefined until then.

After ``rst_n`` the host commits the seeds, writes BETA, SWEEPS and a new RUN value, and reloads from its
own copy the links of any sub-sweep that was running, because the link store is not rolled back.

Rules for the host and the fabric
=================================

The cluster relies on these rules. They are given with their reasons in the Gauge-update cluster
specification, section Rules for the host and the fabric.

#. The host writes a new RUN value before every START, after an abort and after a core reset as well.
#. The fabric sends GO for a run's first sub-sweep only after READY of that run from every cluster whose
   links it reads, and GO for sub-sweep q + 1 only after this cluster's DONE of q and its neighbours' DONE of
   q or later. An early GO is dropped, and the cluster then waits for ever.
#. The fabric answers each HALO_REQ with one HALO beat, in request order, with its tag echoed. The
   throughput figures assume the answer within 64 cycles of the request leaving drain.
#. Fill takes at most one beat every two cycles and a LOAD beat at most every four. A matching HALO beat
   may wait on fill while both halo staging registers are busy, and the benches fail when it waits more
   than 32 cycles. Drain may be stalled for any time without loss.
#. The host waits for busy to fall before LOAD beats, after an abort as well.
#. After an uncorrectable-error interrupt the host reloads the links from its own copy.
#. A DROP_COUNT that grows after an abort or a reset is expected and is not an error.

Estimates and open items
========================

Some figures rest on estimates.

- The kit's bank has a typical timing view only. Paths through a bank are estimates at SS and FF, and the
  banks get twice the derate of the other cells (10%) to cover it.
- Each bank is taken to draw 3 mW (27 mW for the nine), because the bank's model has no power. The top's
  power and IR drop rest on this figure. The top counts each tile at the tile's own power.
- Switching activity comes from simulation without cell delays. Glitch power is left out.

Some checks were not done in full.

- drc ran on a sample of windows of each die (Sign-off results), as ``signoff`` does at these sizes. The
  other windows were not run.
- lvs traced the GDS's metal and vias to the cells' pins and extracted no devices, because the kit has no
  LVS deck. The top's lvs traced the tiles to their pins only and took the banks as their LEF pins.
- The figures of this note come from release 1.1 (tile run 7, top runs 10 and 11) unless they name a later
  run. Release 1.2 was built as tile run 10 and top run 14 (``runs/cluster_run14.rst``): the tile passed
  sign-off with the release bars and the new budgets, and the top passed
  sign-off with the release bars (setup +8.1 ps at SS, hold +11.8 ps at FF, port register skew 41.4 ps),
  and the own checks passed on both. Release 1.3 changes only the INJ_CTRL arming in ``gup_regs`` and was
  laid out as top run 15 (``runs/cluster_run15.rst``) on the same tile: its release sign-off at commit
  3df3754 gave ``SIGNOFF PASS cluster: 30 passed`` with the record compared (19 figures). The hand-off views, the budget reading (``make handoff``, ``make
  handoff-read``) and the abutted path (``make pass-abutted``) have not been run on the layouts of
  release 1.2 or 1.3.
