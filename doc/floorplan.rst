Floorplan
=========

Khadi-CPR is laid out on two levels. The tile ``cpr_tile`` is hardened once
and placed eight times in the top ``cpr_top``, which adds the feeders, the
shared phase loop, the search reduction, the delay buffer with its eight
SRAMs and the register ring. The tile routes on M1 to M6 and offers its
supplies on M6. The top routes signals on M1 to M7 and carries its supply
mesh on M8 and M9.

Every size below is derived by the floorplan scripts from the synthesized
netlist or the tile's abstract, so a change of the tile's outline moves the
top with it. The top's floorplan is written by ``flow/top/floorplan.py``,
which reads the tile's LEF and emits the die area, the macro placement, the
keep-out and the pins as Tcl that finds every object by query. Figures that
rest on the SRAM's typical view are estimates.

Tile
----

Outline
~~~~~~~

The tile is a rectangle twice as wide as it is tall, sized for 58% starting
utilization. Its cell area comes from the first synthesis (target
``synth-tile``), with each register's plain flop replaced by its scan twin.

==============================  ==============  ==============================
figure                          value           source
==============================  ==============  ==============================
cells after synthesis           24,346          ``synth-tile``
registers                       3,334           ``synth-tile``
cell area after synthesis       3,449 um2       ``synth-tile``
cell area with scan flops       3,654 um2       each DFFHQN becomes the SDFH
                                                of its drive
core area at 58%                6,300 um2       3,654 / 0.58
core, 2:1                       113.40 x 55.62  rounded to sites and rows,
                                                57.9% utilization
die                             115.56 x 57.78  core plus four rows (1.08 um)
                                                on every side
==============================  ==============  ==============================

The four lanes run as horizontal strips from the west edge to the east edge,
lane 0 at the south. Each lane's input bits sit on the west edge beside its
strip and its output bits on the east edge, so a symbol crosses the tile in a
straight line. Every other port is on the north edge.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the cell rows. M5 straps (0.12 um at 2.16 um) join
the rails to M6 straps (0.288 um at 2.7 um), which are also the tile's
supply pins. The tile's share of the static drop is 1% of the 0.63 V supply
(6.3 mV), measured from its M6 pins.

Top
---

Outline
~~~~~~~

The tiles stand in two columns of four rows: ``u_tile_0`` to ``u_tile_3``
in the west column and ``u_tile_4`` to ``u_tile_7`` in the east column, from
south to north. The height follows from the rows and margins, and the hub
between the columns takes whatever width brings the outline to 1.3:1. The
figures in this section come from target ``floorplan-top`` on the tile's
abstract of 115.56 x 57.78 um.

==============================  ==============  ==============================
figure                          value           derivation
==============================  ==============  ==============================
south margin                    12.15 um        12 um, up to a whole row
row pitch                       69.66 um        tile height plus the whole
                                                rows that fit in 12 um
channel between rows            11.88 um        69.66 - 57.78
north margin                    8.05 um         8 um, die rounded to 0.108 um
die height                      286.956 um      12.15 + 3 x 69.66 + 57.78 + 8
die width                       373.032 um      1.3 x height
west margin                     8 um
east strip                      34 um           SRAMs and the output side
east margin                     8 um
hub                             91.908 um       width - 8 - 2 x 115.56 - 34 - 8
core                            1.08 um inside  four rows on every side
                                the die
==============================  ==============  ==============================

The macro placer rounds each tile onto the routing tracks, which moves it by
at most 0.05 um. The channels of the placed design are 11.86 to 11.92 um.

Tiles and SRAMs
~~~~~~~~~~~~~~~

Rows 0 and 1 are placed upright (R0) and rows 2 and 3 mirrored about the x
axis (MX). The north edges of rows 1 and 2 then both face the central
channel, and those of rows 0 and 3 face the channels next to it, so no
tile's star signals leave on the outer side of the block.

Each tile's SRAM stands in the east strip beside the tile's row. The two
SRAMs of a row stand side by side, both upright with their pins on the west
edge. The east tile's SRAM is in front, next to its tile's output pins, and
the west tile's SRAM is behind it, with a routing gap in front of its pins.

=================  ===========  ================  ============  ===========
object             lower left   orientation       row           gap in
                   x (um)                                       front (um)
=================  ===========  ================  ============  ===========
west tiles         7.992        R0 rows 0 to 1,   0 to 3        8 (margin)
                                MX rows 2 to 3
east tiles         215.460      as west           0 to 3        91.9 (hub)
SRAM of tile r+4   336.042      R0, pins west     r             5.0
SRAM of tile r     348.408      R0, pins west     r             4.0
=================  ===========  ================  ============  ===========

The SRAMs stand at the middle of their row's height (row y plus 12.15 um).
The space behind the rear SRAM, 8.3 um wide and the 8 um east margin,
holds the output registers beside the east pins.

Hub and east strip
~~~~~~~~~~~~~~~~~~

The hub column holds the feeders' second stage for the east tiles, the
error and search reductions, the loop filter, the phase accumulator, the
quarter-wave table and the broadcast registers. The east strip holds the
capture registers, the pilot comparator, the read side with the quadrant
correction and the output registers. The feeders' first stage and the west
tiles' second stage sit in the west margin and the channels beside it. The
register ring, the reset synchronizers and the scan ends sit along the south
edge under the hub. The placer puts these units where their nets pull them;
no region fences them.

Channels
~~~~~~~~

Signals cross a column only through the channels and the outer margins,
because the tiles block M1 to M6 and M7 runs north and south. A channel of
11.88 um has 247 tracks on M4 and 185 on M6, 432 in all; M2 is left to the
cells. Each tile's north edge carries 169 signals to the hub and 8 scan
ends to the south edge. The east tiles' input data (64 bits each) crosses
the west column, and the west tiles' output data crosses the east column,
each in the band assigned to its row.

===============  ========  ================================  =======  ======
band             width     signals along it (each column)    signals  tracks
                 (um)                                                  used
===============  ========  ================================  =======  ======
south margin     11.07     row 0 feed or output              64       16%
channel 0-1      11.88     row 0 north edge, row 1 feed or   241      56%
                           output
central          11.88     rows 1 and 2 north edges          354      82%
channel 2-3      11.88     row 3 north edge, row 2 feed or   241      56%
                           output
north margin     8.05      row 3 feed or output              64       22%
===============  ========  ================================  =======  ======

The central channel is the fullest, and it carries no feed. Its mouths at
the hub lie 34 um south of the keep-out, which leaves them their full
width.

Keep-out
~~~~~~~~

The monitor's keep-out is 30 x 30 um. Its center lies 40% of the way from
the die's center to the north edge: (186.516, 143.478 + 0.4 x 143.478) =
(186.516, 200.869) um, so it spans x 171.516 to 201.516 and y 185.869 to
215.869. It lies inside the hub (x 123.6 to 215.5), beside row 2 and the
mouth of channel 2-3. It is built as a hard placement blockage and as
routing blockages on M1 to M5, and the cell rows are cut 1.08 um beyond it
in x and 0.54 um in y, because a rail that ends at its edge is trimmed for
spacing and would leave its neighbours unpowered. The global placer spreads
cells across placement blockages, so the cells that it leaves on the
keep-out are moved one site beyond its nearest edge before legalization.
M6 and above cross it, so the supply straps on M6 to M9 and the star
signals of rows 2 and 3 pass over it.

Monitor corridor
~~~~~~~~~~~~~~~~

From release 1.4 a corridor joins the keep-out to the north edge, so that the
chip can wire the monitor out on M1 to M5. It is 6 um wide and centered on
the keep-out, and it runs from the keep-out's north side to the die's north
edge, over x 183.516 to 189.516 um and y 215.870 to 286.956 um (71.09 um).
The floorplan builds it as it builds the keep-out, from the keep-out and the
die: a hard placement blockage, routing blockages on M1 to M5, and the cell
rows cut 1.08 um beyond it in x and 0.54 um in y. The keep-out's rule holds
in it, so the block has no cell, signal wire or supply shape below M6 there.
M6 and M7 signals and the supply straps on M6 to M9 cross it.

The corridor lies across three bands of the hub. The top's horizontal signals
that pass its x can no longer use M2 and M4 there, so they cross it on M6. M7
runs north and south, along the corridor, and gives up nothing. The M6 straps
stand in pairs, one of each rail, at a pitch of 8.64 um, and each strap of
0.288 um takes 6 of the 0.064 um tracks once a 0.032 um wire keeps its
spacing to it. The table gives the M6 tracks that cross the corridor in each
band and the top's nets that the 1.3 layout ran through its area. The nets on
M1 to M5 are those that 1.4 must move, and those that crossed the whole width
on M2 or M4 are the ones that need M6 tracks. The figures were read from the
routed DEF of the base top of run both-28, whose released top has the same
wires there.

====================  ==================  ======  ======  =====  ========  ========  =======
band                  y (um)              M6      under   free   nets on   of them   nets on
                                          tracks  straps         M1 to M5  crossing  M6
====================  ==================  ======  ======  =====  ========  ========  =======
mouth of channel 2-3  215.870 to 221.130  82      12      70     36        30        20
hub, north part       221.130 to 278.910  903     72      831    67        58        33
north margin          278.910 to 286.956  126     12      114    25        12        10
corridor              215.870 to 286.956  1,111   96      1,015  123       100       63
====================  ==================  ======  ======  =====  ========  ========  =======

A net that runs in two bands is counted in each, so the bands add up to more
than the corridor's 123 nets. If the 100 crossing nets move to M6 in their
own bands, M6 carries 163 nets across the corridor on 1,015 free tracks
(16%). The mouth of channel 2-3 is the narrow band. It is the 5.26 um between
the keep-out and the row 3 tiles, where the nets between that channel and
the hub east of the keep-out pass, and its share rises to 50 of 70 free
tracks (71%). The router can take some of them across the hub's north part
or around the keep-out's south side instead.

The first trial of the 1.4 top (run both-31), routed with the corridor and the spare cells
in place, bears this out. Its floorplan check passes on the floorplan, the
first placement and the routed DEF, with no cell, row, supply shape or
signal wire below M6 in the corridor. The router took the nets out of the
mouth into the hub's north part, as the table shows, and 168 nets cross the
corridor on M6.

====================  =====  ==========  ===============  ==========  =====
band                  free   1.3 on M6   if all stayed    1.4 trial   share
                      M6                 in their band    on M6       of free
====================  =====  ==========  ===============  ==========  =====
mouth of channel 2-3  70     20          50               33          47%
hub, north part       831    33          91               124         15%
north margin          114    10          22               11          10%
corridor              1,015  63          163              168         17%
====================  =====  ==========  ===============  ==========  =====

The global route of the trial ends without overflow, as in run both-28,
although its first pass leaves 216 tracks of overflow against 72 and it
needs ten extra rounds against five. The six gcell edges still one track
over after the fifth round and the tightest area, (220.0, 137.9) to (222.3,
140.2) um at 99% of what detailed routing can fill (96% in run both-28), all
lie at the central channel's mouth at the east column (x 217.7 to 224.0 um,
y 137.9 to 149.3 um), far from the corridor. Across the corridor the fullest
gcell row (y 281.01 to 281.58 um) holds the M6 guides of 5 nets on its 8.9
tracks, and no guide below M6 lies in a gcell wholly inside the corridor.

The corridor cuts 256 rows that the keep-out leaves whole, from the row at
y 216.540 um, the first above the keep-out's halo, to the top of the core.
Each loses 152 sites (8.208 um), so 567 um2 of rows are lost. In run both-28
the corridor and its halo held 8 of the top's cells (0.61 um2) after routing
and one after global placement, besides 2,051 fill cells and taps, so the
placement gives up almost nothing there. In the trial every cut row ends at
x 182.412 um and starts again at x 190.620 um.

The M1 and M2 rails of a cut row end at the cut. The M5 straps stand in
pairs, one of each rail, at a pitch of 5.4 um, and the pair at x 186.180 and
186.372 um lies inside the corridor, so it ends at the keep-out. The west
part of every cut row keeps the pair at x 180.780 and 180.972 um, 1.63 um
from its end at x 182.412 um, and the east part keeps the pair at x 191.580
and 191.772 um, 0.96 um from its start at x 190.620 um. No rail then reaches
more than 1.63 um beyond its last strap, while midway between two straps
elsewhere a rail is 2.7 um from either, so the cut adds no drop of its own.
The M6 straps across the corridor lose their vias to the removed M5 pair and
stay joined to the M5 straps on both sides and to the M7 pair above.

Pins
~~~~

Pins on the west and east edges are on M4, those on the south edge on M5.
Every pin sits on a free track at least two tracks from its neighbour.

==================================  ======  =====  ===========================
ports                               edge    count  position
==================================  ======  =====  ===========================
``eq_data`` of west tile t          west    64     level with the tile's
                                                   ``in_data`` pins, after the
                                                   tile's orientation
``eq_data`` of east tile t          west    64     spread over the band that
                                                   carries its feed
``eq_valid``, ``eq_pilot``          west    2      central channel
``fec_data`` of tile t              east    64     beside its SRAM's row, the
                                                   west tile's in the lower
                                                   half
``fec_valid``, ``fec_pilot``,       east    3      central channel
``fec_slip``
``clk``, ``rst_n``, ``scan_en``     south   3      middle of the die
``ring_*``, ``ring_clk``,           south   22     under the hub's west half
``ring_rst_n``, chain 34
chains 32 and 33                    south   4      under the hub's east half
chains 4t to 4t+3                   south   8      under tile t's column, a
                                                   quarter of its width each
==================================  ======  =====  ===========================

Power grid
~~~~~~~~~~

The top's grid runs from the cell rails up to a mesh on M8 and M9, whose M9
straps are the block's supply pins. The tiles and SRAMs have grids of their
own that land on it.

=======  ========  ========  ===========================================
layer    width     pitch     use
         (um)      (um)
=======  ========  ========  ===========================================
M1, M2   0.018     0.54      rails of the cell rows
M5       0.12      5.4       straps over the cells, rails to M6
M5       0.12      2.16      straps across each SRAM's M4 rails
M6       0.288     8.64      straps over the cells and SRAMs
M7       0.544     10.8      straps over everything, landing on the
                             tiles' M6 supply pins
M8       1.6       10.8      mesh
M9       1.6       10.8      mesh and supply pins
=======  ========  ========  ===========================================

The vias between M6 and M7 use a cut pitch of 0.34 x 0.08 um, because the
default array puts cuts 34 nm apart where the rules ask 45 nm. The vias
between M8 and M9 use a cut pitch of 0.114 um. No supply shape below M6
enters the keep-out.

The static drop is shared between the levels, since their drops add: 1% of
the supply for the tile and 2% (12.6 mV) for the top, from its M9 pins to
the tiles' M6 pins and the cells. The SRAMs count 3 mW each in that
analysis. The drop is measured by the sign-off's analysis of the routed top,
fed at bumps on a grid of 21.6 x 25 um with VDD and VSS in turn, so each rail
has a bump every 21.6 x 50 um. A bump feeds the two M9 straps of its rail
under its 16 um pad. M9 is thin (0.4 ohm a square) and no wider than 2 um, so
its straps stand at the M7 pitch. At twice that pitch, with half as many
bumps, the drop was 3.0% on VDD and 4.2% on VSS.

Placement
~~~~~~~~~

The top is placed with the tiles' abstracts, the scan flops swapped in and
stitched, and the clock gates of the RTL. Timing is taken at SS with 5% OCV,
10% on the SRAMs, and ideal clocks, so the hold figures are before the clock
tree and its repair. The figures come from target ``place-top``, whose
placement includes one round of timing repair. The SRAM timing is an
estimate, since it rests on the kit's typical view.

==========================================  ==========================
figure                                      value
==========================================  ==========================
cells, taps left out                        29,890
SLVT share of the cells                     2.3%
utilization (cells, taps and macros)        56.7%
setup WNS and TNS at SS, before repair      -195.0 ps, -5,008 ps
setup WNS and TNS at SS, after repair       +53.8 ps, 0 ps
hold WNS at SS and FF                       +13.6 ps, +1.3 ps
worst star path, tile to hub register       +63.1 ps over 204 um
scan chains 32, 33 and 34                   1,804, 1,805 and 424 flops
==========================================  ==========================

A global route of the first placement, without the clock tree, ended with no
overflow. Its fullest spot was the central channel's mouth at the east column
(x 215.5 to 217.7 um, y 137.9 to 140.2 um), at 96% of what detailed routing
can fill, which agrees with the central channel's share in the channel
table.

Clock tree
~~~~~~~~~~

The tree of ``clk`` drives the top's registers, its clock gates and the eight
tiles' ``clk`` pins. Each tile's Liberty view gives the insertion delay inside
the tile (about 180 ps at SS), and the tree builder starts the tiles' branches
that much ahead of the top's registers, so the tiles' registers and the top's
are clocked together within about 10 ps. The skew bound is 30 ps, as in the
tile.

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would hang them on the tiles' early branch, about
180 ps ahead of the registers that they exchange data with. Once the tree
stands, each SRAM gets its own ``BUFx12f`` beside its clock pins, which load
it with 50 fF. That buffer is fed by a ``BUFx4`` beside a tree buffer (the
tap), whose input net it joins, so the tree net carries one input pin of
0.5 fF and a short stub while the feed drives the wire to the SRAM. The tap is
chosen so that the SRAM's clock pin arrives 20 ps ahead of the registers' mean
at SS. The taps are ranked by the arrival at their input plus the lag of the
two buffers, which is read once on the nearest tap, and the twelve best are
timed with both buffers in place. Each is charged its miss of the target, the
delay that it adds to the tap's output and 0.2 ps for each um of wire to the
SRAM. Before release 2.0 the SRAM's buffer hung on the tree net itself. With
its wire of up to 60 um it slowed the net's driver by up to 20 ps, and the
registers behind that driver, among them the output side's port registers,
arrived 17 to 23 ps after the mean at SS (run top-41). With the feed the
taps slow by at most 2.5 ps on the tree step's estimate, and the SRAMs are
clocked 39 to 50 ps ahead of the registers at SS on the extracted layout. The
SRAM inputs keep over 200 ps of setup slack, the read paths gain the same
amount, and the write data needs little hold padding against the SRAM's hold
time of 50 ps.

Before that repair, a power recovery that keeps 60 ps of setup slack returns
the cells of short paths to LVT, which holds the SLVT share below that of
release 1.1.

In the ECO rounds of releases 1.2 to 1.5, the new registers were joined by
the layout tool's netlist update to the nearest clock net of any kind. In release 1.2 three of them,
``u_ring.u_commit.cfg_votes[5:3]``, landed on ``clkbuf_leaf_8_clk``, the leaf
that clocks tile 5 and runs about 150 ps ahead of the top's registers. They
arrived at 197.6 ps against a mean of 350.0 ps at SS, which raised the skew of
``clk`` over all flops of both levels from 74.3 ps (release 1.1, run both-20)
to 177.0 ps (run both-25). This was not intended. The three are not port
registers, their data come from the ring's held copy across the clock
crossing, and the ECO's hold repair put eight buffers behind them, so every
check passed. Without them the ECO top of 1.2 reads 46.3 ps, and its base
44.8 ps. The fall from 74.3 ps at the base came from the SRAM clock sources
of run top-23: in 1.1 the SRAM buffers of tiles 2 and 3 loaded
``clkbuf_8_10__f_clk`` and delayed the 40 flops behind tile 7's pilot
comparator gate to 405.0 ps. From release 1.3 the ECO round moved every new
register that the update joined to a net other than a leaf of the register
tree onto the leaf of its nearest base flop. The skew over
all flops is then 39.9 ps at the released top and 29.3 ps at its base (run
both-28). The latest flops hang on one leaf, ``clkbuf_leaf_123_clk``, where
the new ``u_config.pending_votes`` registers arrive at up to 389.8 ps and the
base's ``mark_line`` and ``pilot_line`` registers at 384.9 ps; without the
ECO's new registers the skew is 35.1 ps.

In release 1.4 the skew over all flops rose to 58.4 ps at the released top
(53.8 ps at its base) and the worst port register lay 28.9 ps from the mean
arrival. The tree builder had put four delay cells (HB2xp67) into the 1.4
tree as balancing delay, and the hooks that give port buffers and repeaters
plain buffers after the hold and crosstalk repairs swapped those for BUFx4
as well, so the 128 registers behind feeder group 4's two clock gates arrive
23 to 31 ps early. A hook that swaps no cell driving a clock net brought a
trial rebuild of the base to 43.8 ps of skew and 21.0 ps at the port
registers of its released top (run both-34). The fix is for the next
rebuild of the base; the 1.4 base, and with it release 1.5, kept the tree as
built. Release 2.0 takes the fix together with the SRAM clock feed above.
Its tree holds no delay cell, and the skew over all flops is 29.0 ps at SS
and 24.9 ps at FF, with the port registers within 13.7 and 11.0 ps of the
mean arrival (run both-44). The registers of VOTES, WEAK and REFUSED are RTL
registers of 2.0 and hang on the tree like any other. Release 2.1 built the
tree anew for its netlist, with 572 cells against 697. Its mean arrival at
the top's registers lies 36.2 ps later at SS, and the skew over all flops of
both levels is 41.0 ps at SS and 30.0 ps at FF, with the port registers
within 16.3 and 15.6 ps of the mean (run both-47), inside the goals of 45
and 22 ps.

====================  ======  ===============  ========================
group of flops        flops   1.1 (ps)         1.2 ECO top (ps)
====================  ======  ===============  ========================
tile, port registers  2,440   334.5 to 354.8   336.8 to 359.0
tile, other           24,232  333.0 to 358.4   335.4 to 362.7
top, port registers   1,031   335.4 to 360.4   333.6 to 365.8
top, other            2,578   330.7 to 405.0   328.2 to 374.6
ECO registers         50      none             197.6 to 358.5
skew                          74.3             177.0 (44.8 at the base)
====================  ======  ===============  ========================

Arrival is the mean of the early and late arrival at SS over both levels
linked flat, as the clock skew check reads it.

The constraints are read again once the tree stands, so that the port budgets
count from the mean clock arrival, and timing is repaired at SS and FF
together. The estimates before routing put the hold slack 10 to 50 ps below
what extraction gives, so the hold repairs up to global routing aim at
-10 ps, and a last repair after detailed routing brings every endpoint to
+5 ps on the extracted wires before the changed nets are routed again. The
top's hold repairs may use the kit's delay cells, which the platform bars
with the other fractional drives.

The chip counts the stream inputs' budget from the mean clock arrival over
the registers of both levels, which the tiles' registers put about 5 ps
below the top's own at FF. Flat timing therefore read the hold of the paths
from ``eq_data`` 6.6 ps below the top alone, 3.4 ps against its floor of
5 ps, in the first build of release 2.1 (run both-47). After the final
repair under the coupling model and the write-mask ties, the stream inputs
get one more hold repair on the extracted wires, timed as if their data came
14 ps earlier (``ROUTE_HOLD_PORT_OFFSET``) and aimed at -1 ps, so that no
endpoint that meets it is padded. In 2.1 it added 34 hold buffers behind
the inputs of feeder group 7.

Routing
~~~~~~~

Signals route on M2 to M7, with the cells' pins on M1. The SRAMs' signal
pins are 24 nm squares on their west edges, beside the SRAMs' own M4 rails,
and a via dropped onto one from M5 breaks the spacing to the rail. A thin M5
obstruction along every SRAM's pin edge, from 0.1 um outside to 0.3 um inside,
makes the router reach those pins along M4.

Each SRAM's write mask is held high. The tie repair of the floorplan gives
each of its 64 pins a tie cell of its own, 512 at the top, although the pins
stand in one column on the SRAM's west edge. From release 2.0 one tie cell
per SRAM drives the whole mask, and the 504 others are removed after the
final repair, whose nets alone are then routed again. Merged at the
floorplan instead, the ties were split again by placement's repairs, which
also moved a port register 24 ps off the mean clock arrival (run both-43).

Crosstalk
~~~~~~~~~

From release 1.3 both levels meet setup at SS and hold at FF under the layout
tool's coupling model with at least 0 ps in the functional mode, as the
crosstalk check reads it (``doc/verification.rst``). The plain floors of
+10 ps setup and +5 ps hold stay.

The model needs a level's routed database, so the two levels can't be timed
flat under it. The tile's Liberty views at SS and FF are therefore also
written under the model, each in a session of its own, and the top's layout
and its crosstalk analysis read those views in place of the plain ones. A
path through a tile pin then carries the tile's own crosstalk behind the pin
(up to 48 ps more on a late ``clk`` to ``dist_sum`` arc and 18 ps less on an
early one, on the 1.2 tile) and the top's in front of it, so no boundary
margin is needed on either side. Sign-off and the hand-off read the plain
views. The coupling between the tile's wires and the top's wires over it is
not analysed: the top's extraction sees the tiles as obstructions.

After detailed routing, both levels run a final repair under the model on
extracted wires, in the functional mode, with the blanket repairs against
crosstalk left as the level has them (off at the top). The tile aims at
+8 ps of setup and +1 ps of hold with three rounds, the top at +10 ps of
setup with six rounds, both at the default price of area of 1.2 for one per
cent of the period. A hold margin is not padded under the model, because the
model already holds what the neighbours take. At the top the hold aim is
-1 ps: at 0 ps the repair padded every endpoint that met hold only
narrowly, about 1,400 buffers, and just under 0 ps it repairs only those
that fail (run both-43). A power recovery follows in the same state: SLVT
cells return to LVT where the slack through them stays 10 ps above the
margin, and a second repair mends what the moved timing windows cost.

The final repair closes the top only when it starts close to the bar. It
takes its large step, about 2,000 repeaters and 2,700 resized cells, only
in a round that starts within about 20 ps of it (run top-42). The repair on
global routes, which times without coupling, left the star's paths out of
the tiles with weak repeaters and 60 ps of plain margin, of which coupling
later took more. From release 2.0 the repairs on global routes therefore
see the tiles' arcs 20% late (``STAR_LATE_DERATE``, about 50 ps on the
star's paths), and the constraints' derate of 5% is restored after them.
The final repair then starts about 100 ps short but converges through the
step to +12.1 ps under the model (run top-42).

Most of the top's misses came from weak drivers of long wires (run top-27).
The top bars ``HB1xp67``, and its port buffers and the repeaters that the
repairs made of delay cells return to ``BUFx4`` before global routing and
after the routed hold repair, with the port buffers held. Hold cells that
stand more than 10 um from their loads move to them, so that a delay cell
never drives the long wire. The ECO rounds of releases 1.3 to 1.5 repaired
under the model too. Their new cells started at the middle of the pins that
they joined, the start gates around them could shift by up to 20 sites, and
the start gates that drove their nets or lay on paths that their routes
pushed under the bar could be resized, each an exception of the round's
frozen table (the ECO document, history).


Spare cells
-----------

Both levels carry spare cells, so that a fix after tape-out can be made in
the metal layers alone. The cells stand in clusters on a regular grid over
the level's free rows. They are placed and fixed before global placement,
clear of the keep-out, the monitor's corridor, the SRAMs and their halos,
because the rows are cut there. Each cluster holds the same fourteen cells
side by side in one row.

================  ====================  ==========================================
kind              master                connections
================  ====================  ==========================================
inv_0, inv_1      most used inverter    input tied low
nand2_0, nand2_1  most used NAND2       inputs tied low
nor2_0, nor2_1    most used NOR2        inputs tied high
aoi               most used AOI         inputs tied low
oai               most used OAI         inputs tied high
buf               BUFx4                 input tied low
flop              most used SDFH        D tied low, SI from its chain, SE on
                                        ``scan_en``, CLK from the cluster's
                                        gate, QN to the cluster's AND
gate              most used ICG         ENA and SE on ``scan_en``, CLK on the
                                        clock tree
scan              most used AND2        A from the flop's QN, B on
                                        ``scan_en``, Y to the next flop of the
                                        chain
tielo             TIELOx1               drives ``spare_<NN>_lo``
tiehi             TIEHIx1               drives ``spare_<NN>_hi``
================  ====================  ==========================================

The most used masters are counted in the level's netlist before placement,
and the buffer and ties take the inverter's Vt. In the 1.3 netlists (run
both-28) they are INVx1, NAND2x1, NOR2x1, AOI21x1, SDFHx1, ICGx1 and AND2x2
at both levels, with OAI21x1 in the tile and OAI22x1 at the top. The outputs
of the gates and the buffer are left open.

Every spare is named ``spare_<NN>_<kind>``, with NN the two-digit cluster
number, and its nets are ``spare_<NN>_lo``, ``spare_<NN>_hi``,
``spare_<NN>_gclk``, ``spare_<NN>_qn`` and ``spare_<NN>_so``. The hand-off
lists the spares of each level (``build/tile/handoff/cpr_tile.spares.tsv``
and ``build/top/handoff/cpr_top.spares.tsv``, the latter from the released
top) with their master, location in um, orientation and cluster. The list is not
written if a cluster lacks a kind, a name that starts with ``spare`` does not
follow the pattern, or a spare has a master of another kind.

Each spare flop is stitched into its chain by location. Its gate passes the
clock only while ``scan_en`` is asserted, so the flop shifts with its chain
in scan and holds in the functional mode. Both enables of the gate are on
``scan_en``, because the timing analysis takes a gate whose functional
enable is tied low as closed in shift too, and would leave the flop unclocked
there. The
AND holds the next flop's scan input at 0 in the functional mode, so the
spare flop lies outside every functional cone. A fix that takes the flop
joins the chain around it, hangs the flop's clock on a functional leaf net
as a branch and leaves the gate as built, with its output open, as release
1.5 does (the ECO document). In the functional mode the gates' clock pins
toggle with ``clk`` and the untaken flops behind them do not. The power
groups of each level show the spares on their own, with their leakage, and
fail if an untaken spare flop's clock pin toggles.

Count and pitch
~~~~~~~~~~~~~~~

The share of routed cells sets the count: about 1% in the tile and about 2%
of the top's own cells, since the top has far more area per cell. The pitch
follows from the count over the level's free row area, and the reach of a
fix is half the diagonal of a grid cell, the farthest that a point of the
rows lies from a cluster on a full grid.

==============================  ============  ============  ================
figure                          tile          top           source
==============================  ============  ============  ================
routed cells                    26,336        28,816 own    run both-28
                                                            (released top)
share                           1%            2%
spare cells at the share        263           576
clusters                        20            44            ``SPARE_CLUSTERS``
spare cells in clusters of 14   280           616
share of the 1.3 cells          1.06%         2.14%
free row area                   6,307 um2     41,365 um2    rows of run
                                                            both-28
pitch, sqrt(area / clusters)    17.8 um       30.7 um
reach, pitch / sqrt(2)          12.6 um       21.7 um
wire over the reach             2.1 fF        3.7 fF        0.17 fF per um
==============================  ============  ============  ================

The corridor cuts about 570 um2 more from the top's rows (8.16 um with its
margins, over 69.5 um), which shortens the top's pitch by 0.7%.

The flow starts the grid at the table's pitch and counts the clusters that
find room near their grid points, within a quarter of the pitch along the
row and half a pitch across the rows, so that the top's channels, narrower
than a pitch, take the grid points that fall on the tiles beside them. It
makes the pitch coarser while more than 10% too many find room and finer
while too few do, halving its step at each turn, and keeps every cluster of
the first pitch that holds the asked number to 10% more. The built pitch
therefore differs from the table's, most at the top, where the channels and
margins take more grid points than their share of the area. The spare list
of the hand-off holds the clusters as built, and its lister gives the reach
as built, over points every 1 um along the rows to the nearest cluster
(median, 95% and most).

==============================  ==================  ==================
as built (run both-32)          tile                top
==============================  ==================  ==================
clusters, spare cells           21, 294             46, 644
share of the routed cells       1.10% of 26,617     2.08% of 30,895
built pitch                     16.44 um            43.68 um
reach: median, 95%, most        6.9, 12.7, 17.0 um  17.6, 33.4, 48.2 um
==============================  ==================  ==================

The top's grid is coarser than the table's because grid points over the
tiles and SRAMs take the rows of the channels and margins beside them, so
more points find room at a given pitch than the free area alone gives. A
full grid at the built pitch reaches 30.9 um at the top, 1.4 times the
table's reach, so a spare there adds about 1.4 times the wire delay of the
table below.

Delay over the reach
~~~~~~~~~~~~~~~~~~~~

A spare that a fix takes drives the wire from its cluster to the load. The
figures below come from the kit's SS Liberty (LVT, 0.63 V, 100 C) at an input
slew of 20 ps, on the worst arc of each master. The added delay is the
delay with the reach's wire and 1 fF of load pin, less the delay at 1 fF
alone.

=========  ============  ============  ==============  ==============
master     ps per fF     delay at      added over the  added over the
                         1 fF (ps)     tile's reach    top's reach
=========  ============  ============  ==============  ==============
INVx1      5.2           13.7          11.3 ps         19.2 ps
NAND2x1    5.1           18.2          11.0 ps         18.9 ps
NOR2x1     5.0           15.2          10.8 ps         18.4 ps
AOI21x1    4.9           16.9          10.6 ps         18.2 ps
OAI21x1    4.9           17.1          10.5 ps         18.1 ps
OAI22x1    4.9           19.1          10.5 ps         18.0 ps
BUFx4      1.5           31.6          3.2 ps          5.6 ps
=========  ============  ============  ==============  ==============

An x1 spare adds about 11 ps over the tile's reach and 19 ps over the top's.
Over the top's reach it also leaves a slew of 58 ps at the load, against
18 ps at 1 fF, which slows an INVx1 load by another 6 ps. The net's own
driver carries the wire from the fix to the cluster as well, at its own
drive. The cluster's BUFx4 takes the top's reach in 5.6 ps and keeps the slew
at 23 ps, but it adds 31.6 ps of its own. Behind an x1 spare it saves delay
only from about 50 um of wire, or about 45 um with the load's slew counted,
so it serves the top's fixes whose wires run beyond one reach, to a far load
or to several loads.
