cpr_top supply mesh, bumps and SRAM pin access
==============================================

The failures of ``top-05-signoff`` were mended in the layout and in the
sign-off configuration, and the top was built again from its floorplan.

Changes
-------

The M8 and M9 straps moved from a pitch of 21.6 um to 10.8 um, with the same
width (1.6 um) and spacing. M9 can't be made wider than 2 um, so more straps
are the way to lower its resistance. The power sources now stand for a bump
array of 21.6 x 25 um, with VDD and VSS in turn along each column and each
row, so each rail has a bump every 21.6 x 50 um and the east edge has bumps
of both rails. Each bump feeds the two straps of its rail under its 16 um
pad, at three points each.

The ring's crossings were listed in the sign-off configuration: the four
handshake levels as synchronizers, the held settings and status words as
qualified by them, and the constant low bits of ``err_sum`` as static with
their reason.

The rebuilt layout first ended detailed routing with six markers, all at
write-data pins of the two rear SRAMs of rows 1 and 3:

.. code-block:: text

   [WARNING DRT-9910] 6 violations are left after 20 rounds; this layout does not close.
   violation type: Metal Spacing
           srcs: net:VDD net:net8885
           bbox = (348.4560, 106.6320) - (348.4920, 106.6560) on Layer M4

The router had reached those pins from M5 with a via just inside the SRAM's
edge, whose M4 pad lies within spacing of the SRAM's own M4 rail. An
obstruction on M5 now covers a strip from 0.1 um outside to 0.3 um inside
every SRAM's pin edge (``flow/top/sram_access.tcl``, before global routing),
so those pins are reached along M4. Detailed routing then ended with no
marker.

Result
------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 380 s
           drop/VDD: 1.1364 % (at most 2), 7.95 mV at u_tile_3 (65.796, 249.975)
           drop/VSS: 1.0574 % (at most 2), 7.4 mV at u_tile_3 (65.796, 250.359)
   PASS  crossings    7 of 7 items passed, 34 s

=================================  ==============  ==============
figure                             top-04 layout   final layout
=================================  ==============  ==============
static drop, VDD                   3.02%           1.14%
static drop, VSS                   4.15%           1.06%
power sources, VDD and VSS         162, 120        564, 558
router markers                     0               0 (6 before the M5 strip)
unlisted crossings                 531             0
setup WNS at SS, flow report       +23.7 ps        +35.5 ps
hold WNS at FF, flow report        +5.7 ps         +9.1 ps
cells (taps and fill aside)        40,963          41,673
global route, fullest spot         98%             101%
=================================  ==============  ==============

The drop was checked (``--only ir``) on the build with the new mesh and the
six router markers, and the crossings (``--only crossings``) on the final
layout. The mesh and the bumps changed together, so their shares of the
improvement are not known apart.

The fullest global-route spot moved into the central channel under the east
column (x 267.9 to 270.2 um, y 144.8 to 147.1 um), at 101% of what detailed
routing can fill. Two edges are over the adjusted capacity by one track each,
with free tracks left, and detailed routing closed there.

Clock tree of the final layout, at SS with placement wires:

=========================  =====  ==================
sinks                      count  arrival (ps)
=========================  =====  ==================
top registers on ``clk``   3,609  432 to 473, mean 439
clock gates                46     279 to 416
tile ``clk`` pins          8      239 to 251
SRAM clock pins            8      486 to 516
=========================  =====  ==================

The SRAMs are clocked 47 to 78 ps after the mean of the registers, a little
later than in ``top-04-route``. The excerpts of the layout tool's logs for
this layout's stages are kept in the tools folder.

Run time and memory
-------------------

The rebuild from the floorplan to the GDS and the picture took 79 s with four
threads, at most 1.6 GB (detailed routing). The drop check took 382 s and
1.9 GB, the crossings 36 s.

Not checked
-----------

The drop figures rest on the SRAMs' fixed 3 mW and on each tile's power from
its own run. The tiles' own drop (0.16% in their run) comes on top of the
top's. The bump map stands for a package that is not designed yet.
