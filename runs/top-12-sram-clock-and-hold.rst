SRAM clock, delay cells and hold repair on routed wires
=======================================================

Run top-11 found two causes behind the top's 8,091 hold buffers. The eight
SRAMs were clocked 46 to 68 ps after the registers' mean at SS, from a copy
of the nearest leaf buffer that hung on one of three tree buffers up to
113 um away, with 85 ps of slew at their clock pins. Every write-data pin
then needed the gap plus the SRAM's 50 ps hold time, which took 2,748
buffers. And the repairs before routing worked on estimated wires that put
hold slack 10 to 50 ps below the extracted figure, so the endpoints that
the hold chains feed ended with a median of 45 to 63 ps where the flow's
margin was 10 ps.

Three changes went into the top's flow, all in one run from the same
synthesis:

- Each SRAM gets its own ``BUFx12f`` beside its clock pins, on the input net
  of the tree buffer whose output arrives nearest 20 ps ahead of the
  registers' mean at SS, less 0.2 ps for each um of new wire
  (``flow/top/cts_repair.tcl``). The SRAM inputs had at least 118 ps of
  setup slack at SS, so an early clock costs nothing there, and the read
  paths gain the same amount.
- The top's hold repairs may use the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), which the platform bars with the other fractional drives.
  The other fractional drives stay barred.
- The repairs before routing aim at -10 ps of hold slack, and a repair after
  detailed routing brings every endpoint to +5 ps on extracted wires
  (``flow/top/route_hold.tcl``). It extracts the routed top, repairs hold,
  places the new cells, strips the wires of every net on a new, moved or
  resized cell, and routes them again with the same router settings.

A trial of the delay cells alone with the margin of 10 ps left 4,855 hold
buffers, and one with the old margin kept before routing and the estimates
taken from the extraction rules left 5,754, with 936 new ones on
``fec_data``. Neither was kept.

.. code-block:: text

   [INFO FLW-0953] u_delay_buffer.g_tile\[0\].u_sram.u_mem clocked beside the input of clkbuf_10_19__f_clk, 52.3 um away, whose output arrives at 417.0 ps against a mean of 434.6 ps
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2136 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The SRAMs are now clocked 19 to 27 ps ahead of the registers' mean at SS and
7 to 13 ps ahead at FF, with 50 ps of slew. The figures below come from the
flow's own timing of the final database at SS and FF, and from
``make buffer-classes-top``, on the layout of top-06 and on the new one. The
clean run (both-14) rebuilt the new layout with the same cell count and
flow timing.

=================================  ==========  ==========
figure                             top-06      top-12
=================================  ==========  ==========
the top's own cells                41,673      36,997
hold buffers                       8,091       3,246
hold buffers at SRAM inputs        2,798       225
hold buffers on ``fec_data``       94          0
hold buffers to other registers    4,448       2,503
hold buffers on scan inputs        751         518
repair buffers                     12,858      13,309
cell area of the top's own         4,893 um2   4,393 um2
setup WNS at SS (flow)             +35.5 ps    +31.7 ps
hold WNS at SS (flow)              +16.8 ps    +27.1 ps
hold WNS at FF (flow)              +9.1 ps     +10.3 ps
setup WNS at FF (flow)             +283.3 ps   +261.2 ps
setup slack at SS (sign-off)       +42.4 ps    +38.4 ps
hold slack at FF (sign-off)        +9.7 ps     +8.9 ps
power of the top's own cells, TT   16.08 mW    13.87 mW
SRAM read setup slack at SS        114 ps      228 ps
SRAM input setup slack at SS       118 ps      119 ps
SLVT share                         5.6%        9.9%
=================================  ==========  ==========

The SRAM read paths gained over 100 ps of setup at SS, and the SRAM inputs'
worst setup slack is unchanged, since it lies on the read and write enables
from the reset synchronizer. The SLVT share rose with the repair after
routing, well under the 25% allowed.

The hold buffers left are mostly a matter of the constraints. The feeder's
input registers behind ``eq_data`` (1,559) see the equalizer's minimum input
delay of 0 ps against a reference register with which they share little of
the tree, so OCV counts on nearly the whole insertion delay. The delay
buffer's capture registers behind the tiles' ``out_data`` (909) are in the
same position against the tiles' clock. The gated branches themselves are
balanced: the registers behind each of the top's 46 clock gates lie on
average between 7.8 ps before and 10.8 ps after the registers' mean at FF. These classes were left as they are. The repair
buffers are the long wires of the star and the column feeds, which the
floorplan sets, and were left too.

The sign-off figures are those of runs both-08 (top-06's layout) and
both-14 (this layout). The power of the top's own cells comes from the
project's power check of those runs, at the sustained workload. The tiles'
power is the same in both, and the SRAMs' changed with their view (run
both-14).
