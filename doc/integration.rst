Khadi-CPR integration
=====================

``cpr_top`` recovers the carrier phase of one polarization and is delivered
to the chip as a hard macro of 373.032 x 286.956 um in ASAP7. It holds eight
placements of the tile ``cpr_tile`` (115.56 x 57.78 um), the eight SRAMs of
the delay buffer and the shared phase loop. Signals route inside it on M1 to
M7, and M8 and M9 carry its supply mesh, whose M9 straps are its supply pins.
The chip carries two instances, one per polarization.

These notes describe release 2.1 (commit ``ba01324``), a full-mask
revision of the top. Its ring node takes a byte after a ring reset only as
the first byte of a frame that follows an idle cycle (the interface, section
The register ring), and the top was laid out anew from that RTL with the
flow of release 2.0. Register map, ports, outlines, pins, supply, keep-out,
corridor and the spare grid are those of release 2.0, and the tile is the
released macro, unchanged. Every cell of the top has a new place, so the
chip takes the top's views anew. The differences that the chip sees are
listed under Changes from release 2.0 below. The views named here are those
of the clean sign-off build of release 2.1 (run both-47). Release 2.0
(``e484ccd``) was a full-mask revision that took the changes of 1.2 and 1.5
into the RTL, release 1.5 (``34eb443``) was a metal-only revision of the 1.4
top, release 1.4 (``b0b9c06``) added the
spare cells and the monitor's corridor, release 1.3 (``ca74749``) closed
crosstalk under the layout tool's model, release 1.2 (``70c003e``) added
VOTES and WEAK as an ECO, and releases 1.1 (``0342cec``) and 1.0
(``ac213e3``) came before. Figures that differ by release name their run.

Views
-----

``make handoff`` writes the views of both levels from their final routed
layouts. ``make handoff-tile`` writes the tile's alone and ``make
handoff-top`` the top's. The top's views are written to ``build/top/views``
and the tile's to ``build/tile/views``, where every name has ``cpr_tile`` in
place of ``cpr_top``.

============================================  ================================================
file                                          content
============================================  ================================================
``cpr_top.gds``                               layout, with the tile's layout merged into its
                                              eight placements
``cpr_top.lef``                               abstract with pins and obstructions
``cpr_top_ss.lib``, ``cpr_top_tt.lib``,       timing models at SS (0.63 V, 100 C), TT
``cpr_top_ff.lib``                            (0.70 V, 25 C) and FF (0.77 V, 0 C)
``cpr_top.v``                                 final netlist, with the tiles and SRAMs as
                                              instances
``cpr_top_ss.spef``, ``cpr_top_tt.spef``,     parasitics of the final layout for each corner
``cpr_top_ff.spef``
``cpr_top.func.sdc``, ``cpr_top.shift.sdc``   constraints of the functional and scan shift
                                              modes
============================================  ================================================

Each Liberty view is written in a session of its own at its corner, on the
routed netlist and its extraction, from the flow's constraints without
driving cells and without derates, because the chip applies its own derates
to the block's arcs. The kit has one set of extraction rules, so the three
SPEF files hold the same extraction. The constraints of each mode stand
alone, with the port budgets counted from the clock at the block's pin. The
top's netlist and SPEF stop at the tile's pins, so a flat analysis reads the
tile's netlist and SPEF for each of the eight placements as well.

Spare cells
-----------

Both levels carry spare cells for fixes in the metal layers alone
(``doc/floorplan.rst``, Spare cells): 21 clusters of fourteen cells in each
tile and 46 at the top, each with two inverters, two NAND2, two NOR2, an
AOI, an OAI, an x4 buffer, a scan flop behind its own clock gate, an AND on
the flop's scan output and a high and a low tie. ``make handoff`` lists them
in ``build/tile/handoff/cpr_tile.spares.tsv`` and
``build/top/handoff/cpr_top.spares.tsv`` (instance, master, location in um,
orientation, cluster). The spare gates' inputs are tied and their outputs
are open. The spare flops are in the scan chains, so the chains of a tile
are 21 flops longer in all than in release 1.3 and the top's 46; they shift
with the chain and hold in the functional mode. The views time the spares
like any other cell, and their leakage and the clock pins of their gates are
in the power of each level.

A metal revision that uses spares keeps their names and masters. It records
each spare taken (instance, master, function, cluster and the wire length in
um of the nets that it now drives), and the lister and the power groups read
that record. A taken cell is left off the spare list and counts as logic in
the power groups, a taken flop as a register. A cluster is then complete when
it holds every kind that was not taken from it.

The top's GDS holds no layout for the SRAM macro (``fakeregfile_128x64``),
because the kit ships none. It places the eight SRAMs by reference to that
cell name only, so the chip's GDS merge must supply the macro's layout.

Outline and pins
----------------

Both outlines were fixed at RTL freeze, 373.032 x 286.956 um for the top
(1.300:1) and 115.56 x 57.78 um for the tile. Coordinates below are in um
from the lower left corner of the die.

The top's signal pins lie on the west, east and south edges, and none on the
north edge. West and east pins are 0.240 x 0.024 um on M4, south pins are
0.024 x 0.240 um on M5, and neighbouring pins are at least two routing tracks
apart. The table was read from the PINS section of the routed DEF of run
both-14; that of run both-20 has the same pins at the same places. The span
is measured along the edge, in y on the west and east edges and in x on the
south edge.

=========================================  ======  =====  =====  ========================
ports                                      edge    layer  count  span (um)
=========================================  ======  =====  =====  ========================
``eq_data[319:256]`` (tile 4)              west    M4     64     1.068 to 11.052
``eq_data[63:0]`` (tile 0)                 west    M4     64     14.124 to 67.932
``eq_data[383:320]`` (tile 5)              west    M4     64     71.004 to 80.748
``eq_data[127:64]`` (tile 1)               west    M4     64     83.772 to 137.580
``eq_valid``, ``eq_pilot``                 west    M4     2      145.020, 146.028
``eq_data[191:128]`` (tile 2)              west    M4     64     153.468 to 207.276
``eq_data[447:384]`` (tile 6)              west    M4     64     210.348 to 220.044
``eq_data[255:192]`` (tile 3)              west    M4     64     223.116 to 276.924
``eq_data[511:448]`` (tile 7)              west    M4     64     279.948 to 285.996
``fec_data[63:0]`` (tile 0)                east    M4     64     12.396 to 40.812
``fec_data[319:256]`` (tile 4)             east    M4     64     41.244 to 69.708
``fec_data[127:64]`` (tile 1)              east    M4     64     82.044 to 110.460
``fec_data[383:320]`` (tile 5)             east    M4     64     110.940 to 139.356
``fec_valid``, ``fec_pilot``,              east    M4     3      144.540, 145.548,
``fec_slip``                                                     146.508
``fec_data[191:128]`` (tile 2)             east    M4     64     151.692 to 180.156
``fec_data[447:384]`` (tile 6)             east    M4     64     180.588 to 209.004
``fec_data[255:192]`` (tile 3)             east    M4     64     221.340 to 249.804
``fec_data[511:448]`` (tile 7)             east    M4     64     250.236 to 278.700
``scan_in``, ``scan_out`` 0 to 3           south   M5     8      11.532 to 33.324
``scan_in``, ``scan_out`` 4 to 7           south   M5     8      40.428 to 62.220
``scan_in``, ``scan_out`` 8 to 11          south   M5     8      69.324 to 91.116
``scan_in``, ``scan_out`` 12 to 15         south   M5     8      98.220 to 120.012
``ring_clk``, ``ring_rst_n``               south   M5     2      128.700, 131.004
``ring_in_valid``                          south   M5     1      133.356
``ring_in_data``                           south   M5     8      135.660 to 151.884
``ring_out_valid``                         south   M5     1      154.188
``ring_out_data``                          south   M5     8      156.492 to 172.716
``scan_in[34]``, ``scan_out[34]``          south   M5     2      175.020, 177.372
``scan_en``, ``clk``, ``rst_n``            south   M5     3      184.524, 186.492,
                                                                 188.508
``scan_in[32]``, ``scan_out[32]``          south   M5     2      196.620, 200.892
``scan_in[33]``, ``scan_out[33]``          south   M5     2      205.116, 209.340
``scan_in``, ``scan_out`` 16 to 19         south   M5     8      219.036 to 240.780
``scan_in``, ``scan_out`` 20 to 23         south   M5     8      247.884 to 269.676
``scan_in``, ``scan_out`` 24 to 27         south   M5     8      276.780 to 298.572
``scan_in``, ``scan_out`` 28 to 31         south   M5     8      305.676 to 327.468
=========================================  ======  =====  =====  ========================

That makes 514 pins on the west edge, 515 on the east edge and 93 on the
south edge. Each chain's ``scan_in`` pin lies just west of its ``scan_out``
pin.

The tile's pins are 0.084 x 0.024 um on M4 (west and east) and
0.024 x 0.084 um on M5 (north). The table was read from the routed DEF of
run both-14, with ``TEST_PHASES`` at 3; that of run both-20 has the same pins
at the same places. Lane j of ``in_data`` and
``out_data`` occupies bits 16j+15:16j, and lane 0 is at the south.

====================================  ======  =====  =====  =====================
ports                                 edge    layer  count  span (um)
====================================  ======  =====  =====  =====================
``in_data``                           west    M4     64     1.980 to 55.788
``in_valid``, ``in_pilot``            west    M4     2      29.772, 30.540
``out_data``                          east    M4     64     1.980 to 55.788
``out_valid``, ``out_pilot``          east    M4     2      29.772, 30.540
``scan_in``                           north   M5     4      2.220 to 4.188
``scan_en``, ``rst_n``                north   M5     2      4.668, 5.148
``cfg_threshold``                     north   M5     16     6.156 to 15.372
``cfg_test_cos``                      north   M5     30     15.852 to 34.428
``cfg_acquire``                       north   M5     1      34.860
``phase_cos``                         north   M5     10     35.340 to 41.244
``choice_index``                      north   M5     2      41.676, 42.156
``clk``                               north   M5     1      43.164
``phase_sin``                         north   M5     10     43.644 to 49.500
``cfg_test_sin``                      north   M5     30     49.980 to 67.980
``err_count``                         north   M5     3      68.988 to 69.948
``err_sum``                           north   M5     17     70.956 to 80.700
``dist_sum``                          north   M5     48     81.132 to 110.892
``scan_out``                          north   M5     4      111.372 to 113.340
====================================  ======  =====  =====  =====================

Supply
------

The top's supply pins are its M9 straps, 34 of VDD and 34 of VSS. Each strap
is 1.6 um wide and runs north and south from y = 1.071 to 285.669 um. The
straps of each rail stand 10.8 um apart, VDD at x = 7.68 + 10.8k and VSS at
x = 5.08 + 10.8k (k from 0 to 33). The M8 mesh below them has the same pitch.
The chip feeds the block from above, through these straps. The tile's supply
pins are its M6 straps, 21 of each rail, 0.288 um wide and running from
x = 1.08 to 114.48 um, VDD at y = 1.977 + 2.7k (k from 0 to 20) and VSS
0.384 um below each.

The static drop was analysed with supply bumps on an array of 21.6 x 25 um,
17 columns by 11 rows, with VDD and VSS in turn along each column and each
row. Each rail therefore has a bump every 21.6 x 50 um, 94 of VDD and 93 of
VSS. Column c stands over the M9 straps k = 2c and 2c + 1 of each rail, and
row r at y = 15 + 25r um, with VDD where c + r is even. A bump's 16 um pad
feeds the two straps of its rail at three points 6 um apart along each, so
every M9 strap is fed. ``make bump-map`` derives these points from the die
and the M9 straps of the placed top and writes them into the top's sign-off
configuration.

==========  =========================================  =======  ======  ======  =======
level       measured from                              limit    VDD     VSS     run
==========  =========================================  =======  ======  ======  =======
cpr_top     its M9 pins to the tiles' M6 pins and its  2%       1.05%           both-25
            own cells
cpr_tile    its M6 pins to its cells                   1%       0.14%           both-25
==========  =========================================  =======  ======  ======  =======

Run both-25 gives the worse rail of each level. Release 1.1 read 1.05% and
0.98% at the top and 0.12% and 0.14% in the tile (run both-20), and release
1.0 1.25% on both rails of the top and 0.16% and 0.14% in the tile (run
both-14). The drops of the two levels add, within the 3% per rail
of the specification, section Power and static drop. The top's figures are
estimates, since they rest on 3 mW per SRAM, and they hold for this bump map
only. A package whose bumps land elsewhere must be analysed again.

Keep-out
--------

The chip's process and thermal monitor goes in a keep-out of 30 x 30 um
that spans x = 171.516 to 201.516 um and y = 185.869 to 215.870 um. Its
center lies 40% of the way from the block's center to its north edge (the
floorplan, section Keep-out). The figures below were read from the routed
DEF of the released top of run both-25. The top places no cell in it. Its cell rows stop
1.092 um short of it on the west and east sides, 0.649 um below it and
0.670 um above it, which is the halo of 1.08 um and 0.54 um rounded out to
whole sites and rows. No wire or via of any net enters it on M1 to M5.

Above M5 the block crosses it. On M6 and M7, 104 nets pass over it (98 wire
segments on M6, 53 on M7 and 46 vias between them), and one of them is a net
of the clock tree (104 nets in release 1.1, 121 in release 1.0). Three
supply straps of each rail cross it on each of M6, M7, M8 and M9, with their vias.

The top's LEF obstructs M6 to M9 over the whole die and leaves the keep-out
open on every layer below M6, so the chip can place the monitor there. Up to
release 1.3 the LEF obstructed M1 to M5 all around the keep-out, and the
monitor could not be wired out through the abstract. From release 1.4 its
wires leave through the corridor below.

Monitor corridor
----------------

The corridor is 6 um wide and runs from the keep-out's north side straight
to the block's north edge, centered on the keep-out. It spans x = 183.516 to
189.516 um and y = 215.870 to 286.956 um (the floorplan, section Monitor
corridor). The block places no cell in it and has no signal wire, via or
supply shape below M6 there. Its cell rows stop 1.104 um short of the
corridor's sides, at x = 182.412 and 190.620 um. The block has no pins on
the north edge. ``make check-floorplan-top-routed`` holds the routed base
and released tops to this rule.

The top's LEF leaves the keep-out and the corridor open on every layer below
M6 and obstructs M6 to M9 over the whole die. Below M6 the obstruction of
each layer is the five rectangles below.

===================  ===================
x (um)               y (um)
===================  ===================
0 to 373.032         0 to 185.869
0 to 171.516         185.869 to 215.870
201.516 to 373.032   185.869 to 215.870
0 to 183.516         215.870 to 286.956
189.516 to 373.032   215.870 to 286.956
===================  ===================

Over the corridor the block keeps the layers below. The figures were read
from the routed DEF of the base top of the first 1.4 trial (run both-31), and the supply
straps follow the block's grid (the floorplan, section Power grid).

=====  ==============================  ==========================================
layer  signal nets                     supply straps
=====  ==============================  ==========================================
M6     168 that cross it from west to  0.288 um wide, VSS at y = 218.580 + 8.64k
       east and 12 that turn or end    um and VDD 0.384 um above (k = 0 to 7)
       over it, 3 of them of the
       clock tree
M7     5                               VSS at x = 186.408 to 186.952 um and VDD
                                       at x = 187.176 to 187.720 um, along it to
                                       y = 279.5 and 279.9 um
M8     none                            1.6 um wide, VSS at y = 221.08 + 10.8k um
                                       and VDD at y = 223.68 + 10.8k um (k = 0
                                       to 5)
M9     none                            the VSS supply pin at x = 187.88 to
                                       189.48 um, over its whole length
=====  ==============================  ==========================================

The chip routes the monitor's connections on M1 to M5 inside the keep-out
and the corridor and takes them out through the north edge between x =
183.516 and 189.516 um. They must not use V5 or any layer above it over the
block, because M6 to M9 belong to the block there. The block's own wires
below M6 stay at least 0.073 um outside the corridor's sides and the
keep-out's edges (M4 on both), which is more than the spacing of any of
those layers, so the monitor's wires can use the whole width of both areas.
The block's M6 signals cross above them at right angles and its M7 strap
pair runs along the corridor's middle. The block's extraction and its
crosstalk analysis do not include the monitor's wires, so the chip's
analysis must add them to the block's routed layout.

Clocks
------

============  ========  =====  ==================================================
clock         period    mode   use
============  ========  =====  ==================================================
``clk``       888.8 ps  func   core clock, 1.125 GHz
``ring_clk``  10 ns     func   register ring, asynchronous to ``clk``
both          10 ns     shift  scan shift at 100 MHz, with ``scan_en`` high
============  ========  =====  ==================================================

The two clocks meet only in the ring's handshakes, through two-flop
synchronizers, so the chip needs no phase relation between them. The block
was timed with a clock uncertainty of 27 ps for setup and 8 ps for hold on
both clocks in both modes, with 5% OCV, and with 10% on the SRAM's own
delays.

The Liberty views give the insertion delay from the clock pin to the
registers, here from the earliest to the latest clock pin of a register or
SRAM for a rising edge with a 20 ps transition at the pin. The views of
release 2.1 were written from the layouts of run both-47; release 2.0's are
in brackets. The tile is that of releases 1.4 to 2.0.

==========  ============  =======================  ==========  =======================
level       clock         SS (ps)                  TT (ps)     FF (ps)
==========  ============  =======================  ==========  =======================
cpr_top     ``clk``       323 to 407 (296 to 374)  244 to 307  199 to 250 (186 to 238)
cpr_top     ``ring_clk``  127 to 138 (149 to 158)  97 to 107   80 to 89 (92 to 96)
cpr_tile    ``clk``       141 to 169               106 to 127  84 to 103
==========  ============  =======================  ==========  =======================

The following paragraphs trace the earliest figures of earlier releases.

In release 1.3 the earliest ``clk`` figure of the top, 282.6 ps at SS, is the
read clock of the SRAM of tile 7 (``u_delay_buffer.g_tile[7].u_sram.u_mem/rclk``,
through its own ``BUFx12f`` at 274.2 ps), as the SRAM clock sources of run
top-23 intend; the earliest clock-to-output arc is ``fec_data[62]``, 454 ps
early and 478 ps late, from ``u_delay_buffer.g_tile[0].output_group[62]``
behind 336.0 ps of clock latency through tile 0's output clock gate, 64.2 ps
from clock to output and 55.4 ps through an inverter and the output buffer
(a session on the final layout at SS with the view's constraints, no
derates and a 20 ps transition at ``clk``, run both-28).

In release 1.2 the earliest ``clk`` figure of the top, 176 ps at SS, was the
insertion delay to three registers that the ECO added,
``u_ring.u_commit.cfg_votes[5:3]`` (the core's copy of VOTES). The ECO's
netlist update joined them to ``clkbuf_leaf_8_clk``, the leaf that clocks
tile 5 and belongs to the tiles' early branch. A session on the ECO top's
final layout at SS, with the view's constraints, no derates and a 20 ps
transition at ``clk``, put their clock pins at 176.0 ps, the read clock of
the SRAM of tile 1 at 273.2 ps and the top's next flops (the feeder's second
stage) at 297.0 ps (run both-25). The three are not port registers, so the
chip saw no budget change. From release 1.3 the ECO round moved such
registers to a leaf of the register tree (``doc/floorplan.rst``, Clock tree).
The earliest clock-to-output arc is ``fec_data[23]``, 432 ps early and 458 ps
late with a 20 ps clock transition and 10 fF: its register
``u_delay_buffer.g_tile[0].output_group[23]`` stands 4.5 um from the pin,
behind 320.9 ps of clock latency through tile 0's output clock gate, 60.0 ps
from clock to output and 51.9 ps through an inverter and the output buffer.
The other ``fec_*`` outputs have the same structure and differ mainly by
their register's clock arrival. In release 1.1 the earliest figure was an
SRAM's read clock: a session on the top's final
layout at SS with the view's constraints, no derates and an ideal clock edge
at the pin put the read clock of the SRAM of tile 6 at 274 ps and those of
tiles 7, 4 and 1 at 282 to 287 ps, and the top's earliest flops (the
feeder's second stage) at 294 ps. The layout's own report of the top, with
derates, puts the top's own flops at 325.7 to 401.7 ps at SS and 196.2 to
236.5 ps at FF, and the SRAMs' clock pins at 301.4 to 370.6 ps and 185.3 to
221.9 ps, each midway between the early and the late arrival (run both-20).
The SRAMs are inside the block, so the chip sees only the ports' budgets
below.

Port budgets
------------

The block assumes the delays below of its neighbours, counted from the mean
clock arrival at its own registers. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_L`` and every output to carry 10 fF. The hand-off
constraints restate each budget from the clock at the block's pin. They add
the mean arrival at SS to a maximum delay and the mean arrival at FF to a
minimum delay, at inputs, and subtract them at outputs.

For the released top of release 2.1 (run both-47) the mean arrival of ``clk``
is 402.8 ps at SS and 241.0 ps at FF, and that of ``ring_clk`` 148.6 ps and
89.7 ps (release 2.0: 366.6 and 225.4 ps, and 154.3 and 92.3 ps).

=================================  =====  ============  ======  ================  =====================
ports                              mode   clock         dir     budget max / min  at the pin max / min
=================================  =====  ============  ======  ================  =====================
``eq_valid``, ``eq_pilot``,        func   ``clk``       in      356 / 0 ps        758.8 / 241.0 ps
``eq_data``
``fec_valid``, ``fec_pilot``,      func   ``clk``       out     400 / 0 ps        -2.8 / -241.0 ps
``fec_slip``, ``fec_data``
``ring_in_valid``,                 func   ``ring_clk``  in      5 / 0 ns          5148.6 / 89.7 ps
``ring_in_data``
``ring_out_valid``,                func   ``ring_clk``  out     5 / 0 ns          4851.4 / -89.7 ps
``ring_out_data``
``scan_in`` 0 to 33                func   ``clk``       in      200 / 0 ps        602.8 / 241.0 ps
``scan_out`` 0 to 33               func   ``clk``       out     200 / 0 ps        -202.8 / -241.0 ps
``scan_in[34]``                    func   ``ring_clk``  in      200 / 0 ps        348.6 / 89.7 ps
``scan_out[34]``                   func   ``ring_clk``  out     200 / 0 ps        51.4 / -89.7 ps
streams, chains 0 to 33            shift  ``clk``       in      5 / 0 ns          5366.6 / 225.4 ps
streams, chains 0 to 33            shift  ``clk``       out     5 / 0 ns          4633.4 / -225.4 ps
ring ports, chain 34               shift  ``ring_clk``  in      5 / 0 ns          5154.3 / 92.3 ps
ring ports, chain 34               shift  ``ring_clk``  out     5 / 0 ns          4845.7 / -92.3 ps
=================================  =====  ============  ======  ================  =====================

The chains hold still in the functional mode, and their budgets there leave
room for a tester beside the south edge. ``scan_en`` is held low in the
functional mode and high in shift. ``rst_n`` and ``ring_rst_n`` are
asynchronous, so the chip needs no timing relation between a reset and its
clock.

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken
through a two-flop synchronizer into its own clock domain (the
specification, section Clocks, resets and modes). What each reset does alone
is given in the interface, section Resets.

==============  ============  =======================  ===================================
reset           clock         minimum length           first transfer certain to be taken
==============  ============  =======================  ===================================
``rst_n``       ``clk``       4 ``clk`` cycles         the ``eq_*`` beat in the fourth
                                                       ``clk`` cycle
``ring_rst_n``  ``ring_clk``  4 ``ring_clk`` cycles    the ring byte in the fourth
                              (40 ns)                  ``ring_clk`` cycle, after a cycle
                                                       with ``ring_in_valid`` low
==============  ============  =======================  ===================================

The cycles are counted from the one in which the reset pin rises, as the
first. The beat or byte one cycle earlier is taken or ignored, as the
synchronizer resolves. After ``rst_n``, ``fec_valid`` stays low until 100
cycles after the first valid beat.

At power-up both resets must be applied with both clocks running, and
``rst_n`` must stay low until ``ring_rst_n`` has been low for its 4
``ring_clk`` cycles. The ring's commit request is undefined until the ring's
reset clears it, and a core that left reset first could take it as a commit.
Later, either reset can be applied alone. The core keeps running through a
ring reset, and the ring keeps forwarding through a core reset.

Scan
----

Scan is full, with one clock domain to a chain. In mode shift ``scan_en`` is
high, both clocks run at 10 ns, and each chain shifts one bit per cycle from
``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` is also the test enable of
every clock gate. The ASAP7 scan flop has only an inverted output, so a chain
may invert. The flow writes each chain's length and output inversion with
the layout, to ``build/top/scan_chains.json`` and
``build/tile/scan_chains.json``. Chain 4t + c of the top runs through chain c
of tile t and takes its length and inversion from the tile.

=================  ============  ======================  ==============================
chains             clock         flops each              through
=================  ============  ======================  ==============================
4t to 4t+3         ``clk``       838, 839, 839, 839      chains 0 to 3 of tile t
32                 ``clk``       1,852                   the top's core registers
33                 ``clk``       1,853                   the top's core registers
34                 ``ring_clk``  463                     the ring domain
=================  ============  ======================  ==============================

The lengths are those of the released top of release 2.1 (run both-47),
31,008 scan flops in all, 214 spare flops among them (21 in each tile's
chains, 46 in chains 32 and 33). The ring node's two registers of frame
alignment are new in 2.1 and were stitched into chain 34 like any other.
Chain 33 sets the shift length of one load, at 1,853 cycles. Chain 33 ends
in a spare flop, whose scan output passes an AND with ``scan_en`` on
its way to ``scan_out[33]``. The chain table of the top, traced in its
database with each chain's order, length, inverting cells and output
inversion, is carried by the hand-off as
``build/top/views/cpr_top.scan_chains.json``. The top's chains 32 to 34 hold
other flops in another order than in release 2.0, so shift patterns must be
built from the 2.1 table.

Register ring
-------------

The register ring is a byte-wide, valid-qualified daisy chain on
``ring_clk`` with positional addressing, and the block is one node on it (the
interface, section The register ring). The node forwards every byte two
``ring_clk`` cycles after it arrives. A frame is four bytes on consecutive
cycles (hop count, command, data and status), and the node answers it in
place when the hop count reads 0. Settings written over the ring reach the
core only when COMMIT (0x20) is written, and the status registers show the
core's values within the age that the interface gives (section Register
map). ID (0x7F) reads 0xC8 from release 1.5 on (releases 2.0 and 2.1
included) and 0xC7 in release 1.4 and earlier.

Release 1.2 maps three more addresses, which answer with the error bit in
release 1.1:

=======  =========  ====  =====  ============================================================
address  name       mode  reset  content
=======  =========  ====  =====  ============================================================
0x1D     VOTES      rw    0      least votes of the winning offset for a pilot decision,
                                 bits 5:0; 28 recommended, 0 decides as release 1.1
0x4A     WEAK_LO    r     0      pilots that made no decision for too few votes, bits 7:0;
                                 its read latches WEAK_HI
0x4B     WEAK_HI    r     0      the same count, bits 15:8
=======  =========  ====  =====  ============================================================

VOTES is carried by COMMIT like every setting and applies from the pilot that
applies the set (the interface, section Register map, and the specification,
section Pilot comparator).

The chip provides ``ring_clk``, the ring master and the wiring from the
previous node's ``ring_out_*`` to ``ring_in_*`` and from ``ring_out_*`` to
the next node, within the budgets of the ring ports above.

Two instances
-------------

The two instances share nothing inside the block, and no port of one
connects to the other. Each recovers the phase of its own polarization from
its own equalizer stream. Each instance needs the following.

- Its own ``eq_*`` stream on its west edge and ``fec_*`` stream on its east
  edge, on the ``clk`` of that instance and within the budgets above.
- A ``clk`` of 888.8 ps. The block sets no phase relation between the
  ``clk`` of the two instances, so they can share one clock or not.
- Both resets, each at its minimum length and in the power-up order above.
  The instances may share their reset sources.
- A place on a register ring. Both can sit on one ring on one ``ring_clk``,
  with the ``ring_out_*`` of the first feeding the ``ring_in_*`` of the
  second. ID reads the same in both (0xC8 from release 1.5 on, 0xC7 in
  release 1.4 and earlier), so they are told apart only by their hop count.
  A ring reset of the first instance alone ends a frame that it cuts with
  idle cycles, and it forwards whole frames only from the next one behind
  an idle cycle, so the second never takes a tail of a frame as a frame.
- Its own 35 scan chains.
- Its own bumps over its M9 straps, and its own monitor keep-out.

Each instance draws about 176 mW at TT on the sustained workload (175.83 mW
in release 2.1, run both-47; 175.97 mW in release 2.0, 176.35 mW in releases
1.4 and 1.5, 174.8 mW in
release 1.1, 186.7 mW in release 1.0), an estimate for the reason given
below.

Crosstalk
---------

Sign-off does not count crosstalk. From release 1.3 the block is built and
checked against the layout tool's coupling model (its sign-off aim with
coupling as sign-off reads it, fitted terms off): setup at SS and hold at FF
in the functional mode are at least 0 ps under the model at the tile and at
the top, as ``make check-crosstalk`` reads them on the flow's extraction
(run both-47):

=================  ==========================  ==========================
level              setup at SS (ps),           hold at FF (ps),
                   without / with crosstalk    without / with crosstalk
=================  ==========================  ==========================
cpr_tile           +19.2 / +5.3                     +9.8 / +8.2
cpr_top            +59.1 / +2.5                      +10.2 / +1.9
=================  ==========================  ==========================

Release 1.2 read -22.6 ps (tile) and -245.3 ps (top) of setup and -0.2 and
-6.0 ps of hold under the same model. The top is timed with the tile's views
made under the model, so the paths through the tile pins carry the tile's
crosstalk behind the pin; the worst of them reads +2.5 ps under the model
(+82.3 ps without) at SS. The plain
figures of the top in this table are those with those views, and the
sign-off figures with the plain views are in the target table of the README.
The chip team can time the block's boundary the same way: the tile's views
under the model stand beside the plain ones in ``build/tile/views``
(``cpr_tile_ss_xt.lib``, ``cpr_tile_ff_xt.lib``); the top's own views are
plain.

These are the tool's forecasts, not sign-off figures. Not analysed:

- glitches on nets that hold their value, such as ``scan_en``, the resets
  between their edges and the configuration copies;
- noise at the SRAMs' and the tiles' inputs beyond its effect on delay;
- the shift mode, the TT corner and hold at SS;
- coupling between the tiles' wires below M6 and the top's wires over them,
  since each level's extraction sees the other only as a block.

Changes from release 2.0
------------------------

Release 2.1 is a new layout of the top, so the chip takes all of the top's
views anew. In function only the ring node changed: after a ring reset it
waits for a frame behind an idle cycle (the interface, section Revisions,
gives what a ring master sees). ``make check-release-compare`` compares the
views with a reference of the release 2.0 build (commit ``e484ccd``): the
abstract, the mean clock arrival at SS and FF, and every arc of the hand-off
Liberty at the ports, with a 20 ps transition and 10 fF. The tile is compared
byte for byte. In run both-47 the tile's DEF and GDS are equal to release
2.0's, and the top's outline, its 1,124 pins with their places, layers and
order, and its obstructions over the keep-out and corridor are equal. The
supply mesh, the bump map, the ports, the port budgets and the constraints'
clocks and modes are unchanged. The comparison allows 8 ps on a mean clock
arrival or a clock pin's insertion range, 22 ps on a port arc and a clock's
period margin, and every difference beyond that is stated in
``signoff/cpr_top_2.1_against_2.0.toml`` with its largest value:

====================================  ================  ===========================================
difference (SS, then FF)              largest (ps)      what the chip does
====================================  ================  ===========================================
mean arrival of ``clk``               +36.2, +15.6      balances its tree to the new mean
mean arrival of ``ring_clk``          -5.7, -2.6        within the tolerance
insertion range of ``clk``            +45.0, +19.3      reads the new views (skew over all flops
                                                        28.4 ps at SS, sign-off's figure)
insertion range of ``ring_clk``       -26.0, -12.2      reads the new views
``eq_*`` setup and hold arcs          -141.5 / +148.2,  reads the new views; every input keeps its
                                      -75.1 / +74.8     budget of 356 / 0 ps
``fec_*`` clock-to-output arcs        +82.8, +38.4      reads the new views; every output keeps its
                                                        budget of 400 / 0 ps
``scan_in``, ``scan_out`` arcs        +101.4, +65.5     reads the new views; shift budget 5 ns
``scan_en`` setup and hold arcs       -309.6, -166.5    none; the constraints bound ``scan_en`` at
                                                        10 ns
``scan_en`` to ``scan_out[33]``       +87.2, +44.0      none; shift budget 5 ns
``rst_n`` setup arc                   -34.5, -27.3      none; the reset is asynchronous at the pin
ring ports' arcs                      +28.6 / -36.3,    none; ring budget 5 ns
                                      -14.1 / -19.9
====================================  ================  ===========================================

The tree of ``clk`` lies later as a whole, and each input's port buffer,
repeaters and hold buffers were placed anew against it, so an input's setup
and hold arcs move together, by up to about 145 ps at SS for one pin. The
budgets at the pin in the hand-off constraints follow the mean arrival: the
``eq_*`` maximum at the pin is 758.8 ps at SS, 36.2 ps more than in 2.0, and
the ``fec_*`` minimum -241.0 ps at FF, 15.6 ps less. The chains 32 to 34 hold
other flops in another order (see Scan), chain 34 two more, and the spare
list names the same 46 clusters of the same masters.

Estimates
---------

The kit's SRAM has a typical view only, so every figure that rests on it is
an estimate. Timing uses that view at SS and FF alike, with 10% on the SRAM's
own delays each way. Power charges each SRAM a fixed 3 mW (the
specification, section Power and static drop), and the static drop rests on
that power. The top's Liberty views rest on the same typical view at every
corner.

================================================  ==========================  =======
figure                                            value                       run
================================================  ==========================  =======
setup slack of the top, func at SS                +66.5 ps                    both-47
hold slack of the top, both modes at FF           +10.0 ps                    both-47
flat timing across both levels, setup and hold    +39.0 ps, +8.8 ps           both-47
power on the sustained workload at TT             175.83 mW, 24 mW of it      both-47
                                                  charged to the SRAMs
static drop of the top, worse rail                1.08%                       both-47
================================================  ==========================  =======

The kit ships no layout of its SRAM, so DRC and LVS did not look inside the
SRAMs.
