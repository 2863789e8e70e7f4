Runs
====

Every decisive run of both levels, in order. Slack is sign-off's figure at the slow corner (hold at the fast
corner) where the run reached the final database, and our own OpenSTA view at the slow corner with an ideal
clock for placed-only runs. Area is standard-cell area, and n/a marks a figure that the run did not record. The DRC column of top
R1 and R2 counts the detailed router's own markers, and of E1 and E2 the routing check's markers in sign-off
(E1's database had lost the router's patches).
The records beside this table give the tool's own lines, the diagnosis and the fix, and ``signoff.csv`` holds
the figures of the last full sign-off run, which ``signoff`` compares.

==============  ==============  =========  ===========  ==========  ========  ======  ============
run             stage reached   WNS (ps)   TNS (ps)     hold (ps)   overflow  DRC     area (um2)
==============  ==============  =========  ===========  ==========  ========  ======  ============
tile 1          GDS, sign-off   +76.9      0            +17.5       0         44      4,557
tile 2          GDS, sign-off   +58.2      0            +17.3       0         0       4,593
tile 3          GDS, sign-off   +25.0      0            +17.6       0         0       4,596
tile 4          GDS, sign-off   +25.0      0            +17.6       0         0       4,596
tile 5          GDS, sign-off   +25.0      0            +17.6       0         0       4,596
top P1          placed          -480.1     -1,052,569   -0.1        n/a       n/a     n/a
top P4          placed          -71.5      -372         +1.4        n/a       n/a     n/a
top P6          placed          +6.8       0            -9.0        n/a       n/a     n/a
top C3          clock tree      +4.8       0            -137.7      n/a       n/a     7,099
top G1          global route    n/a        n/a          n/a         0         n/a     n/a
top R1          detailed route  n/a        n/a          n/a         0         130     n/a
top F2          floorplan       n/a        n/a          n/a         n/a       n/a     n/a
top C4          clock tree      +2.0       0            +13.7       n/a       n/a     n/a
top R2          detailed route  -25.3      -77.9        -58.1       0         0       n/a
top E1          ECO, sign-off   -0.6       -0.6         -22.7       n/a       43,562  7,423
top E2          ECO, sign-off   +6.1       0            +6.6        n/a       0       7,459
top 5 C5        clock tree      +5.8       0            +17.3       n/a       n/a     n/a
top 5 C7        clock tree      +6.0       0            +17.3       n/a       n/a     n/a
top 5 R3        detailed route  -14.6      -25.5        -44.0       0         0       n/a
top 5 E1        ECO             +10.4      0            -3.7        n/a       0       n/a
top 5 E2        ECO, sign-off   +14.8      0            -15.0       n/a       0       7,226
top 6 C8        clock tree      +2.0       0            +17.2       n/a       n/a     n/a
top 6 R4        detailed route  -32.4      -1,877.1     -46.9       0         0       n/a
top 6 E1        ECO             +10.9      0            -4.3        n/a       0       n/a
top 6 E2        ECO             +17.2      0            +16.1       n/a       0       n/a
top 6 E3        ECO, sign-off   +17.0      0            -11.0       n/a       0       8,148
top 7 C9        clock tree      -5.4       -43.0        -129.7      n/a       n/a     n/a
top 7 R5        detailed route  -61.9      -6,269.0     -138.9      0         0       n/a
top 7 E1        ECO             +9.2       0            -0.1        n/a       0       n/a
top 7 E2        ECO             +17.6      0            +17.7       n/a       0       n/a
top 7 E3a       ECO             +13.0      0            -21.1       n/a       0       n/a
top 7 E3        ECO             +9.6       0            -16.8       n/a       0       n/a
top 7 E4        ECO, sign-off   +9.6       0            +7.7        n/a       0       8,159
tile 6          GDS, sign-off   +25.0      0            +17.6       0         0       4,596
top 8 C10       clock tree      -6.9       -13.8        +11.8       n/a       n/a     n/a
top 8 R6        detailed route  -29.3      -534.4       -32.7       0         0       n/a
top 8 E1a       ECO, failed     n/a        n/a          n/a         n/a       n/a     n/a
top 8 E1        ECO             +11.4      0            +4.2        n/a       0       n/a
top 8 E2        ECO             -3.8       -19.5        +16.6       n/a       0       n/a
top 8 E3        ECO             +13.3      0            -5.3        n/a       247     n/a
top 8 E4        ECO, sign-off   +13.6      0            +8.9        n/a       0       7,935
top 9 E3        ECO             +13.6      0            -5.2        n/a       0       n/a
top 9 E4        ECO, sign-off   +14.4      0            +7.5        n/a       0       7,935
tile 7          GDS, sign-off   +25.0      0            +17.6       0         0       4,596
top 10 E2       ECO             -3.8       -19.5        +16.6       n/a       0       n/a
top 10 E3       ECO             +13.6      0            -5.2        n/a       0       n/a
top 10 E4       ECO, sign-off   +14.4      0            +7.5        n/a       0       7,935
top 11 E3       ECO             +13.6      0            -5.2        n/a       0       n/a
top 11 E4       ECO, sign-off   +14.4      0            +7.5        n/a       0       7,935
tile 8          GDS, sign-off   +32.9      0            +15.9       0         0       4,595
top 12 C11      clock tree      +0.7       0            +20.0       n/a       n/a     n/a
top 12 R7       detailed route  -42.5      -1,157.3     -39.0       0         0       n/a
top 12 E1       ECO             -7.4       -7.4         +15.7       n/a       0       n/a
top 12 E2       ECO             +18.6      0            +4.9        n/a       0       n/a
top 12 E3       ECO             +17.4      0            +0.2        n/a       0       n/a
top 12 E4       ECO             +17.4      0            +6.0        n/a       0       n/a
top 12 final    sign-off, fail  +19.3      0            +6.0        n/a       n/a     8,111
tile 9          GDS, sign-off   +32.9      0            +15.9       0         0       4,595
top 13 C12      clock tree      +1.3       0            +20.0       n/a       n/a     n/a
top 13 R8       detailed route  -36.9      -120.4       -42.1       0         0       n/a
tile 10         GDS, sign-off   +32.9      0            +15.9       0         0       4,595
top 14 R9       detailed route  -36.9      -120.4       -42.1       0         0       n/a
top 14 E1       ECO             +13.1      0            -5.1        n/a       n/a     n/a
top 14 E2       ECO             +8.5       0            -7.4        n/a       n/a     n/a
top 14 E3       ECO             +8.1       0            +5.5        n/a       n/a     n/a
top 14 E4       GDS, sign-off   +8.1       0            +11.8       n/a       0       7,987
top 15 R10      detailed route  -51.9      -418.9       -37.0       0         0       n/a
top 15 E1a      ECO, failed     n/a        n/a          n/a         n/a       n/a     n/a
top 15 E1       ECO             -7.9       -7.9         -1.8        n/a       0       n/a
top 15 E2       ECO             +13.1      0            +18.3       n/a       0       n/a
top 15 E3       ECO             +13.2      0            +9.1        n/a       0       n/a
top 15 E4       GDS, sign-off   +13.1      0            +10.1       n/a       0       8,093
==============  ==============  =========  ===========  ==========  ========  ======  ============

Records: ``tile_run1.rst``, ``tile_run2.rst``, ``tile_run3.rst``, ``tile_run4.rst`` (rebuild from the committed files), ``cluster_synthesis.rst``,
``cluster_placement.rst``, ``cluster_tree_route.rst``, ``cluster_route.rst``, ``cluster_rerun2.rst`` (F2: grid halo, host fence and
divider change, run to the floorplan only), ``cluster_run4.rst`` (C4, R2 and the ECO rounds E1 and E2, with
their sign-off runs), ``cluster_run5.rst`` (top run 5: the fixes that E2's sign-off called for, trees C5
and C7, routing R3, its two ECO rounds and its sign-off; R3, E1 and E2 of run 5 give the ECO stage's own
figures with both corners loaded, and the sign-off row sign-off's), ``cluster_run6.rst`` (top run 6: the
drain register's reset, the divider's clock buffer, wider hold margins, tree C8, routing R4, three ECO
rounds, the third routed incrementally, and its sign-off; R4 to E2 of run 6 give the ECO stage's own
figures, and the E3 row sign-off's), ``cluster_run7.rst`` (tile run 5, the tile rebuilt on a new machine
with the files of tile run 4, and top run 7: level buffers beside far leaves in tree C9, routing R5 and the
ECO rounds of ``make signoff``, the first run of that command; E3a is the third round's first attempt,
whose closing report stopped after its route, and E3 the changed round of commit 624880c; R5 to E3 of run 7
give the ECO stage's own figures, and the E4 row sign-off's), ``cluster_run8.rst`` (tile run 6, the tile
rebuilt on another new machine, and top run 8: trunks for far leaves in tree C10, the tree check, routing
R6 and the ECO rounds; E1a is the incrementally routed first round, which stopped with the detailed
router's crash; C10 gives corner_check's figures, R6 to E3 the ECO stages' own views, and the E4 row sign-off's; E3's DRC column counts its detailed router's closing markers, which E4's route removed). ``cluster_run9.rst`` (top run 9: run 8's database from its second ECO round, with the third and fourth rounds routed in processes of their own, the slew margin and ``scan_en`` timed in ``shift``; E3 gives the round's own view after its route, and the E4 row sign-off's). ``cluster_run10.rst`` (tile run 7 and top run 10: ``make signoff`` from an empty build folder at commit 1c56bc5, with the corrected cluster bench; the first build from empty at one commit to sign off both levels; tile 7 and top 10 E4 give sign-off's figures, and top 10 E2 and E3 the rounds' own views). ``cluster_run11.rst`` (top run 11: the pin check in front of the third and fourth rounds' routes, rebuilt from E3 on run 10's stamps; E3 gives the round's own view after its route, and the E4 row sign-off's). ``cluster_pin_access.rst`` traces the DRT-1231 stops of the ECO routes to wire ends on the router's box edges and adds a check of the pins at risk. ``cluster_eco_readings.rst`` traces the ECO rounds' cell counts, the wires that the repair deletes and the crash of run 8's incremental first round. ``handoff.rst`` records how the hand-off views were read. Pictures: ``tile_final.png`` (tile run 3),
``cluster_run12.rst`` (tile run 8 with the tile budgets of release 1.2, and top run 12: pins placed by bit, output buffers at their pins, the design's slew limit, the ``scan_en`` tree, tree C11 and its check, routing R7 and the ECO rounds; C11 to E4 give the stages' own views, and the final row a sign-off run of the layout and timing checks only, which failed on port register skew and the supplies of the ``scan_en`` tree), ``cluster_run13.rst`` (tile run 9 and top run 13, release 1.2 from an empty build folder: the INJ_CTRL mend, the band level in every channel and the third round's 30 ps window; tile 9 gives sign-off's figures with the release bars, C12 and R8 the stages' own views, and the top was in its first ECO round's route), ``cluster_run14.rst`` (tile run 10 and top run 14, release 1.2 built from an empty build folder and carried to its sign-off: run 13's flow inputs; tile 10 and the top 14 final row give sign-off's figures with the release bars, R9 to E3 the stages' own views), ``cluster_run15.rst`` (top run 15, release 1.3: the INJ_CTRL bank field mend laid out on tile run 10; E1a is the first round's first attempt, which stopped on GRT-0116 in its incremental global route; R10 to E3 give the stages' own views, and the final row sign-off's), ``cluster_run13_route.png`` (top run 13 after its detailed route), ``cluster_run14_final.png`` (top run 14, final), ``cluster_run15_final.png`` (top run 15, final), ``cluster_placed.png`` (top run P7, macros and pins) and ``cluster_final.png`` (top run 9, routed; run 10's final DEF is the same file). The register file table of tile run 3 is
``rf_table.rst``.
