Power by group and the tile's cells by kind on release 1.0
==========================================================

This run measures where the power of release 1.0 goes and what the layout
added to the tile, as the baseline for the next release. It was made on the
routed layouts of run both-14 (the clean build of commit ``ac213e3``), with
the workload activity of that run's sign-off, at TT. Nothing was rebuilt and
no layout or flow script changed. The figures of both-16 come from
``make power-groups-top`` and ``make cell-classes-tile``.

The power session reads the final database and SPEF of a level, the TT
libraries (for the top also the tile's TT view and the SRAM view), the flow
constraints for the clocks and the port drivers and loads, and the activity
that sign-off took from the gate-level simulation of the final netlist. The
clock tree is every cell that drives a net of a clock, clock gates included.
The groups add up to the total of ``report_power`` to the last digit at both
levels, against the 0.5% that the check allows.

Power by group
--------------

Power at TT in mW on the workload. The leakage of every cell forms its own
group, so the other groups hold internal and switching power only.

=====================  ========  =========  =======  ======  =========  =========  =======  ======
group                  tile                                  top's own
                       internal  switching  leakage  total   internal   switching  leakage  total
=====================  ========  =========  =======  ======  =========  =========  =======  ======
clock tree             0.821     1.386               2.207   1.350      1.921               3.272
registers' clock pins  3.570                         3.570   3.301                          3.301
register internal      2.102     1.131               3.233   1.056      0.291               1.347
combinational          4.098     5.599               9.697   2.286      3.808               6.093
leakage                                     0.054    0.054                         0.071    0.071
all                    10.590    8.116      0.054    18.760  7.993      6.020      0.071    14.084
=====================  ========  =========  =======  ======  =========  =========  =======  ======

The tile's clock tree is 60 clock gates and 210 buffers, which clock 3,334
flops. The top's is 46 clock gates and 565 buffers for 4,033 flops. The
clock tree leaks 0.001 mW at each level. Of the register internal power,
the data pins (D, SE and SI) take 0.456 mW in the tile and 0.274 mW in the
top, and the output pins the rest.

The block total counts the tiles and SRAMs as sign-off does: each tile with
its own run and each SRAM with the 3 mW of ``power.macro_mw``.

=======================================  =========  ==============
part                                     both-16    sign-off of
                                                    both-14
=======================================  =========  ==============
8 tiles                                  150.082    148.516
8 SRAMs, configured                      24.000     24.000
SRAM output nets                         0.309      0.298
tile output nets in the top              0.195      0
top's own cells                          14.084     13.867
block total                              188.670    186.680
=======================================  =========  ==============

The clock tree and the registers' clock pins together draw 5.78 mW of the
tile's 18.76 mW (31%) and 6.57 mW of the top's 14.08 mW (47%). Across the
block they make 52.8 mW of the 164.7 mW that is not the SRAMs' configured
power.

Clock pins
----------

The kit's flops carry internal power tables on the clock pin, whose
conditions hold D, SE, SI and QN steady, on D, SE and SI for their own
changes, and on QN for its changes after a clock edge. The layout tool
prices each pin's tables at that pin's own transition density. A second pass
therefore holds D, SE, SI and QN of every flop at density 0 with their own
duty, so that the tables' conditions keep their weights, and what the flops
still draw is the clock pins' share. A third pass lets QN move again, which
gives the output pins' share. The parts add up. In the tile, holding the
data pins alone lowers the flops' internal power from 5.672 to 5.216 mW,
holding QN alone to 4.026 mW, and holding both to 3.570 mW.

The clock pin itself is never held. QN's tables are related to the clock
pin and are priced with its density. In the tile's 3,004 flops behind clock
gates, holding the clock pins alone leaves 0.442 mW, the data pins' share,
and holding the data pins as well leaves nothing. The layout tool also keeps
the clock's own activity on the tree ahead of the clock gates, whatever is
set there. That holds 500 pins of the tile and 1,977 of the top, where the
workload counted a density 0.03% below the clock's. Every other pin has the
workload's activity, so no pin is left to propagation at either level. In
131 flops of the top that hardly ever change, most of them in the
configuration and ring registers, the data pins' share comes out just below
zero (at most 0.008% of the flop's internal power), because holding a pin
shifts the weights of the conditions. The reader accepts up to 0.1% of a
flop's internal power there.

Against sign-off
----------------

=====================  ==================  =====================  ===========
figure (mW)            both-16, flow SPEF  both-16, sign-off's    sign-off of
                                           SPEF                   both-14
=====================  ==================  =====================  ===========
tile                   18.760              18.565                 18.564
top's own cells        14.084              13.867                 13.867
top's clock cells      3.273               3.237                  3.237
top's registers        4.659               4.645                  4.645
top's other cells      6.152               5.985                  5.985
block total            188.670             186.868                186.680
=====================  ==================  =====================  ===========

With the flow's SPEF the groups lie 1.05% above sign-off in the tile and
1.57% above it in the top's own cells. Internal power agrees within 0.1%
(10.590 against 10.581 mW in the tile), and switching is 2.4% higher (8.116
against 7.929 mW). Sign-off extracts the final layout again with its own via
resistances, and its capacitances are lower than those of the flow's
extraction. With sign-off's TT SPEF the session gives sign-off's figures
within 0.01% at both levels, which also confirms how the activity is laid on
and the port drivers and loads of the flow constraints. What remains of the
block total (0.19 mW) is the switching of the nets that the tiles' outputs
drive in the top. This run counts it with the tiles' own rows, and sign-off
gives those rows 0 W.

Cells of the tile by kind
-------------------------

==============================  ======  ==========
kind                            cells   area (um2)
==============================  ======  ==========
logic from synthesis            20,615  2,439.7
flops                           3,334   1,228.9
clock gates                     60      15.7
logic rebuilt by the repair     232     24.2
tie cells                       6       0.3
port buffers                    307     24.5
repair buffers                  1,077   93.2
hold buffers                    1,038   86.3
clock tree                      210     36.8
all of the tile's own           26,879  3,949.6
==============================  ======  ==========

Taps, end caps and fill (25,664 cells, 2,357.7 um2) are not counted. Every
repair buffer is a ``rebuffer`` cell, and the port buffers are 171 on
inputs and 136 on outputs.

================  =========  =======  =======  =======  =====  ======  =======
stage             synthesis  rebuilt  repair   hold     clock  all     area
                  logic      logic    buffers  buffers  tree           (um2)
================  =========  =======  =======  =======  =====  ======  =======
global placement  20,808     0        1,060    0        0      25,575  3,782.9
placement         20,808     0        1,060    0        0      25,575  3,782.9
clock tree        20,775     0        1,085    744      210    26,521  3,910.5
global route      20,615     232      1,077    1,038    210    26,879  3,949.6
final             20,615     232      1,077    1,038    210    26,879  3,949.6
================  =========  =======  =======  =======  =====  ======  =======

Flops, clock gates, tie cells and port buffers stay at 3,334, 60, 6 and 307
from global placement on. The placement stage adds and resizes nothing. The
repair after the clock tree adds 744 hold buffers and 25 repair buffers and
resizes flops (their area rises from 1,216.7 to 1,232.0 um2), and 33 gates
of synthesis are gone after it. The repair at global route adds 294 hold
buffers and rebuilds 160 gates as 232. The layout adds 4.4% to the placed
area, mostly in hold buffers and the tree.

Development build
-----------------

At first the development build (``build/``) held the final files of
both-14: its databases, DEFs, netlists and SPEFs were the same byte for
byte. Its sign-off folder still holds older runs, a tile run with the same
18.564 mW and the top's run of both-08 (189.94 mW). With those default inputs
the tile gave the figures above and the top failed, because the workload of
both-08 names cells that the layout of top-12 no longer has:

.. code-block:: text

   FAIL power groups cpr_top: 21,560 of 116,503 pins have no annotated activity (18.51%, at most 1%) ...

During this run the top of the development build was rebuilt with the flow
of run top-18, and the tile stayed as it was. The activity of both-14 laid
on that top leaves the pins of the new repair buffers without activity, so
the check fails again. The figures below rest on activity that the layout
tool propagated through those buffers and are indicative only.

=========================  =======================  =====================
figure (mW)                both-16, layout of       both-16, layout of
                           both-14                  top-18 (indicative)
=========================  =======================  =====================
clock tree                 3.272                    3.346
registers' clock pins      3.301                    3.303
register internal          1.347                    1.647
combinational              6.093                    4.795
leakage                    0.071                    0.053
top's own cells            14.084                   13.144
pins without activity      0 of 116,503             10,113 of 95,093
=========================  =======================  =====================

Commands
--------

The build of both-14 stands in ``/var/cache/khadi-cpr/clean``, and make
reaches it through the level folders, so nothing is rebuilt.

.. code-block:: text

   CLEAN=/var/cache/khadi-cpr/clean
   make power-groups-top cell-classes-tile FLOW_THREADS=4 \
     TILE_BUILD=$CLEAN/tile TOP_BUILD=$CLEAN/top SIGNOFF_OUT=$CLEAN/signoff \
     CHECKS_BUILD=build/checks/both-16
   make power-groups-top FLOW_THREADS=4 TILE_BUILD=$CLEAN/tile TOP_BUILD=$CLEAN/top \
     SIGNOFF_OUT=$CLEAN/signoff POWER_TILE_SPEF=$CLEAN/signoff/cpr_tile/parasitics/TT.spef \
     POWER_TOP_SPEF=$CLEAN/signoff/cpr_top/parasitics/TT.spef CHECKS_BUILD=build/checks/both-16-rc
   make -k power-groups-top cell-classes-tile FLOW_THREADS=4
   make power-groups-top FLOW_THREADS=4 CHECKS_BUILD=build/checks/both-16-dev \
     POWER_TILE_ACTIVITY=$CLEAN/signoff/cpr_tile/activity/activity.tcl \
     POWER_TOP_ACTIVITY=$CLEAN/signoff/cpr_top/activity/activity.tcl \
     POWER_TILE_REPORT=$CLEAN/signoff/cpr_tile/report.json \
     POWER_TOP_REPORT=$CLEAN/signoff/cpr_top/report.json

The first command takes 14 s. The tile's power session needs 4 s and 480 MB.
The last two commands ran on the development build, first with its own
inputs and then with the activity of both-14. The check was seen to fail on
the development build above, and on crafted tables in ``make checks-test``:
a cell left out, a clock pin share above a flop's internal power, and 1.5%
of the pins without activity.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power is
left out, as at sign-off. Only TT was measured. The SRAMs count with the
configured 3 mW, and their output nets rest on the kit's typical view, so
the block total is an estimate. The tiles in the top count with the tile's
own run, which holds its output ports at 10 fF rather than at the top's
wires. The split of the flops' internal power rests on the kit's tables and
the layout tool's pricing of them and was not compared with another power
tool. Each clock gate counts whole in the clock tree, its enable pin
included. The kinds of the census follow the names that the layout tool gives
its cells, and synthesis and the floorplan were not counted.
