Run 14: release 1.2 rebuilt from an empty build folder
=====================================================

Tile run 10 and top run 14 are the build of release 1.2 from an empty build folder (``build-r14``) on a new
machine, with nothing else running beside the flow. The flow's inputs are those of top run 13 (commit
14ea6a9 and every later commit), so run 14 is run 13 built again and carried to its end; it carries the
INJ_CTRL mend of ``gup_regs`` (commit a87be78, design review V1), the band level in every channel and the
third ECO round's 30 ps window. The commands were those of ``make signoff``, run one by one so that the
top's record could be renewed in a run of its own between the build and the top's release sign-off:

.. code-block:: text

   make tile-final                                   05:22 UTC, commit d606ac0
   make cluster-synth                                beside it (the top's synthesis keeps the tile a black box)
   make tile-views VIEW_STAGE=6_final                06:14
   signoff run signoff/tile.toml --release -j 3      06:16, beside the top's flow
   make cluster-final VIEW_STAGE=6_final             06:16

Tile run 10
-----------

The tile came out with the figures of tile runs 8 and 9 (setup +32.9 ps at SS, hold +15.9 ps at FF, 4,594.8
um2 of cells, 255,576 um of wire, 13.0 mW at TT, 0.26% of IR drop, 10.0 ps of port register skew). Its
detailed route took 41.9 minutes and closed with 0 violations, and sign-off with the release bars, beside
the top's flow, compared the record:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top run 14
----------

Every stage that top run 13 reached came out as it did there: the band level got the same four buffers, the
tree step inserted 9,402 hold buffers, global routing ended with no overflow at 801,113 um, the detailed
route closed with 0 violations (16,683 and 2,742 violations after its first two iterations), and the first
ECO round read the same figures before its repair (setup -36.9 ps at SS, hold -42.1 ps at FF) and repaired
2,884 cells. Alone on the machine, the detailed route took 50.4 minutes (run 13: 98, beside other work)
and the first round's route 16.3 minutes for its first iteration (run 13: 34.6), so the slow routes of run
13 came from the load beside them; no other cause was looked for.

.. code-block:: text

   eco: after                                                    (E1)
   eco: setup slow 13.1 ps, TNS 0.0 ps
   eco: hold fast -5.1 ps, TNS -5.2 ps
   eco: after                                                    (E2, 6,662 cells added or resized)
   eco: setup slow 8.5 ps, TNS 0.0 ps
   eco: hold fast -7.4 ps, TNS -7.4 ps
   eco3: 999 port registers of the register tree, mean clock arrival 483.8 ps at SS
   eco3: 13 port registers moved to a leaf near the mean
   eco3: after the clock moves: port registers' clock -33.2 ps from the first mean at worst (u_clkrst/u_sync_port/stage\[1\]$_DFF_PN0_), 1 over 30 ps
   eco3: after the route: setup 8.1 ps at SS, 243.6 ps at FF; hold 5.5 ps at FF, 25.2 ps at SS
   eco4: after repair: setup 8.1 ps at SS, 243.6 ps at FF; hold 11.4 ps at FF, 25.2 ps at SS
   eco4: 1 cells added or resized

The thirteen port registers that the third round moved are all pass-through stage-1 registers of the
channel above tile row 1 (``u_pass/group1_stage1``), which the round read at 453 ps, 31 ps before its
mean, on ``clkbuf_leaf_94_clk_regs``, and moved to ``clkbuf_leaf_93_clk_regs`` and
``clkbuf_leaf_95_clk_regs`` (490 and 492 ps at their outputs, 2 to 4 um away). Sign-off of run 12 had
read the same group 58.3 ps after its mean.

Stage times
-----------

==============================================  ===========  ==========  =======================================
stage                                           start (UTC)  minutes     note
==============================================  ===========  ==========  =======================================
tile synthesis to final stage                   05:22        52          detailed route 41.9
top synthesis                                   05:21        2           beside the tile
tile views                                      06:14        2
tile sign-off, release bars                     06:16        18          3 jobs, beside the top
top floorplan                                   06:16        1
top placement                                   06:17        7
top tree                                        06:24        3
top global route                                06:27        3.3         0 overflow
top detailed route                              06:30        50.4        0 violations
E1                                              07:21        59
E2                                              08:20        53
E3                                              09:13        38          first route attempt closed
E4                                              09:51        35          first route attempt closed
final stage                                     10:26        8
record runs (``size``, ``placement``)           10:34        1           ``--record``, own ``--out``
top sign-off, release bars                      10:38        42            14 jobs
own checks                                      10:44        32           beside the top's sign-off
==============================================  ===========  ==========  =======================================

The tile took 54 minutes to its views and the top 4 hours 18 minutes from its floorplan to its final stage,
of which the four ECO rounds took 185 minutes. From an empty folder to the end of the top's sign-off the
build took 6 hours (05:21 to 11:19 UTC), with the own checks done before the top's sign-off ended on 15 cores with nothing else running.

Sign-off
--------

The top's record was renewed first, in two runs of their own at commit 8268fa8 (``signoff run
signoff/cluster.toml --only size --record`` and ``--only placement --record``, each with its own ``--out``):
synthesized cells 42,749 to 42,562 and cell area 7,935.25 to 7,987.33 um2. Commit 9fc285d holds them and
removes run 12's rows from ``signoff/pending``. At that commit ``signoff run signoff/cluster.toml --release
-j 14`` gave:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 133 s
   PASS  slack        48 of 48 items passed, 218 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  ir           2 of 2 items passed, 1366 s
   PASS  routing      6 of 6 items passed, 1716 s
   PASS  mutants      2 of 2 items passed, 1811 s
   PASS  drc          3 of 3 items passed, 2502 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of ``make signoff`` (``make own-checks``, at nice 10) ran on the same sign-off folders while
the top's sign-off was in its later checks, and passed:

.. code-block:: text

   flat_sta: slow tiles 12, ports included: setup WNS 8.1 ps hold WNS 37.9 ps (not judged)
   flat_sta: fast tiles 12, ports included: setup WNS 255.3 ps hold WNS 12.6 ps (not judged)
   port_electrical: cluster SS, 1158 ports (12 tied, 0 over) ... worst slew 288.2 ps at scan_out[5] (limit 320.0)
   scan_shift tile: PASS, 4084 scan flops on every chain
   own checks: PASS

==========================================  ==================  ==================
figure (``signoff``)                        run 10              run 14
==========================================  ==================  ==================
setup at SS, ``func``                       +14.4 ps            +8.1 ps
hold at FF, ``func`` and ``shift``          +10.5, +7.5 ps      +11.8, +11.8 ps
setup at SS, ``shift`` (worst path)         +481.1 ps           +325.4 ps
port register skew at SS, limit 55.6 ps     54.6 ps             41.4 ps
clock pin slew at TT, limit 60 ps           33.6 ps             45.2 ps
static IR drop, limit 2%                    1.74%               1.73%
standard-cell area                          7,935.3 um2         7,987.3 um2
placed cells                                n/a                 64,039
wire length                                 711,156 um          718,685 um
power at TT                                 230.0 mW            229.4 mW
mutants, all and control                    93.3%, 90%          93.3%, 90%
line and branch coverage                    95.8%, 93.9%        95.8%, 93.9%
longest sub-sweep, 12 tiles                 41,091              41,091
==========================================  ==================  ==================

Port register skew passes for the first time since release 1.1. The group that sign-off of run 12 read
58.3 ps late is the group that the third round read 31 ps early in its own view and moved; the run does
not tell which of the band level, the narrower window or the moves made the difference, since the tree
check was not run.

Not run
-------

One ``make signoff`` at one commit (its steps ran one by one, as above), ``make handoff``, ``make
handoff-read``, ``make pass-abutted``, the tree check, and CI on an idle machine.
