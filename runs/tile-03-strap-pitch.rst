cpr_tile M5 strap pitch
=======================

The tile's share of the static IR drop budget is 1% of the supply. The grid
has M1 and M2 rails under every row, M5 straps across them and M6 straps that
are the tile's supply pins. The drop along the thin rails between two M5
straps sets most of the total, so the M5 pitch was chosen from two estimates
on the floorplan.

Result
------

=====================================  ==================
M5 straps (0.12 um wide)               estimated drop
=====================================  ==================
5.4 um pitch, M6 at 2.7 um             2.2%
2.16 um pitch, M6 at 2.7 um            0.86%
=====================================  ==================

The platform's pitch of 5.4 um misses the tile's share by more than a factor
of two. At 2.16 um the estimate is inside it, and the north pins on M5 are
placed between the straps.

Not checked
-----------

Both figures are estimates on the floorplan, before the cells' own currents
were known. The drop on the routed tile is measured by the sign-off
(``tile-04-route``).
