cpr_top clock tree, routing and GDS
===================================

The top was placed again on the routed tile's current views and taken through
the clock tree, global and detailed routing, fill cells and the GDS merge with
the kit's cells and the tile's GDS. The flow's own timing reports use the flow
constraints, in which ``scan_en`` is free, at SS and FF with 5% OCV and 10% on
the SRAMs.

Clock tree
----------

The tree of ``clk`` reaches the top's registers, its 46 clock gates and the
eight tiles' ``clk`` pins. The tree builder reads each tile's insertion delay
from its Liberty view (about 180 ps at SS) and starts the tiles' branches that
much earlier. The sixteen SRAM clock pins were taken off the net before the
tree was built, because the tree builder would otherwise put them on the
tiles' early branch. Afterwards each SRAM got a copy of the nearest leaf
buffer of the free-running register tree, on that leaf's own input net.
The constraints were then read again over the built tree and timing repaired
at SS and FF together with a hold margin of 10 ps.

Clock arrivals at SS after the tree, with placement wires:

=========================  =====  ==================
sinks                      count  arrival (ps)
=========================  =====  ==================
top registers on ``clk``   3,609  419 to 462, mean 425
clock gates                46     273 to 414
tile ``clk`` pins          8      227 to 242
SRAM clock pins            8      454 to 490
=========================  =====  ==================

With the tiles' 180 ps the tiles' registers meet the top's registers within
about 10 ps. The SRAM copies drive 50 fF of clock pins from the edge of the
east strip, so the SRAMs are clocked 30 to 65 ps after the mean of the
registers. That costs the read paths setup and adds hold buffers at the SRAM
inputs, and both still pass.

Routing
-------

.. code-block:: text

   [INFO CTS-0901]  Latency 216.2 - 415.7 ps, skew 199.4 ps, largest slew at a register 32.6 ps, wire 13754 um
   [INFO GRT-9011] Tightest area (220.0, 137.9) (222.3, 140.2) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Global routing left no edge short of tracks. Its fullest spot is again the
central channel's mouth at the east column, 98% against 96% without the tree.
Global routing used 10% of the tracks on M2 to M7, and 17.5% on M4 and M6,
the channels' layers. Detailed routing on M1 to M7 ended with no violation.

The repairs added many buffers. The repair at global route buffered 1,175
long wires (3,942 buffers). The two hold repairs added 3,558 and 3,774 hold
buffers, which were counted at global route by the endpoint they feed:

=====================================  ========
endpoint                               buffers
=====================================  ========
feeder registers (``u_feeder``)        2,663
SRAM write data                        1,644
capture registers (``u_delay_buffer``)  1,220
scan inputs of the top's flops         about 750
=====================================  ========

=========================  ==========  ==========  ========  ===================
stage                      WNS at SS   hold at FF  cells     parasitics
=========================  ==========  ==========  ========  ===================
placement, before repair   -195.6 ps   (ideal)     30,088    placement estimate
placement                  +61.8 ps    (ideal)     29,762    placement estimate
clock tree                 +21.2 ps    +4.6 ps     33,858    placement estimate
global route               +32.6 ps    +8.7 ps     40,963    global routes
final                      +23.7 ps    +5.7 ps     40,963    extracted
=========================  ==========  ==========  ========  ===================

The final layout holds 4,850 um2 of cells besides the macros, 5.4% of them
SLVT.

Run time and memory
-------------------

Each stage ran with four threads.

=====================  ==========  ============
stage                  wall time   peak memory
=====================  ==========  ============
synthesis              3.5 s       344 MB
floorplan and grid     5.5 s       512 MB
placement and repair   19.5 s      776 MB
clock tree and repair  17.9 s      885 MB
global route           12.1 s      1,106 MB
detailed route         21.9 s      1,597 MB
fill cells, final      5.5 s       839 MB
GDS merge              9.7 s       741 MB
picture                3.5 s
=====================  ==========  ============

Not checked
-----------

The flow's reports do not time the sign-off modes, and they time each tile
by its Liberty view only. Those, with DRC, LVS, the drop and the power, are
judged by the sign-off run (``top-05-signoff``). Flat timing across the two
levels was not run.
