Top detailed routing R1: did not converge
=========================================

Global route G1 from the clock tree C3 (no overflow, repair after global route skipped), then detailed
routing to M7 with 12 threads. The router fell from 11,966 violations after the first pass to 2,461 after
the second and 134 after the tenth, and then stayed between 130 and 134 for ten more passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 130.
   Viol/Layer          M4     M5     M6
   EOL                  6      0     11
   Metal Spacing       25      7     35
   Short                7      8     18
   eolKeepOut           0      0     13

The run was stopped in its 20th pass, so no routed database, GDS or sign-off run of the top exists. Wire
length was 711,256 um with 519,189 vias.

All 127 markers of the router's report after its 15th pass lie between x = 100 and 113 um, in the channel
between the first and second tile columns, at the pins of tiles 0, 1, 4, 5, 8 and 9: 76 are on M6, and 76
name VDD or VSS. The tiles' pins are on M6 at one edge, and the tiles of the second column are mirrored so
that the pins of both columns face this channel, where the down and up buses of six tiles meet an M6
supply strap of the top's grid beside the pin edge. The channel between the third and fourth columns, built
the same way, has no marker, so the strap's place against the pin edge decides it.

The fix that follows is in the top's grid script: keep the M5 and M6 straps a few tracks away from every
tile's pin edge (a grid blockage along the pin edge, found by query from the tile instances), and judge it
again at global route and in a short detailed route. It has not been made.
