Top synthesis: from 98,507 to 41,942 cells
==========================================

The top is synthesized with the tile as a black box (ORFS, hierarchical, ``-noabc``, LVT and RVT, the slow
corner's Liberty). Counts are the top's own cells from ``synth_stat.txt``, without the tiles and banks.

The first synthesis (S1, commit b6f7287 with 16 tiles) gave 98,507 cells and 17,296 flops, against the
plan's estimate of 15,000 and the sign-off size bar of 45,000 (1.5 times the limit's 30,000):

=====================  ============  ==========
module                 cells         flops
=====================  ============  ==========
u_sched                30,692        4,442
u_xbar                 25,254        4,211
16 x u_station         16 x 1,624    16 x 334
u_fabric               5,621         1,134
u_regs                 2,778         452
u_pass                 1,028         514
9 x u_bank             9 x 737       9 x 123
u_axi                  493           92
=====================  ============  ==========

No flow setting closes a factor of three: even without its 12,786 buffers and 13,045 inverters the netlist
held about 72,000 cells, and ABC in place of ``-noabc`` gave the same count at 12 tiles. The state was in
the RTL: per-tile descriptor arrays and per-bank reservation tables in the scheduler, twelve-entry upstream
FIFOs and per-bank tag delay lines in the crossbar, and 334 flops in each station. Two RTL passes removed
it (commits 4bf8cc3 and 9119c8f, whose messages list the changes), and TILES went to 12 (commit f7edae1).

=====  ==========================================  ==============  ========
run    RTL                                         own cells       flops
=====  ==========================================  ==============  ========
S1     b6f7287, 16 tiles                           98,507          17,296
S3     1a5bb8b, 16 tiles                           53,195          10,009
S5     f7edae1 with the first pass, 12 tiles       46,848          8,757
S6     12 tiles, second pass in progress           42,707          8,173
S7     9119c8f, 12 tiles                           41,942          7,960
=====  ==========================================  ==============  ========

S7 is 1.40 times the limit's 30,000 cells, inside the size bar, and 2.8 times the plan's estimate of
15,000, which the specification now corrects to the measured figure.
