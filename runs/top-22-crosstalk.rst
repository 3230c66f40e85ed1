Crosstalk on the 1.1 layouts under the layout tool's coupling model
====================================================================

Release 1.1 builds the top without the layout tool's repairs against
crosstalk (run top-18), and neither sign-off nor a project check times
crosstalk. This run measured it on the routed databases of run both-20 at both
levels with ``make crosstalk``, which times each database three times in one
session: plain, then under the layout tool's coupling model without its
crosstalk terms (quiet), then with them (coupled). Both states of the model
aim at sign-off with coupling as sign-off finds it and leave the model's
fitted terms out (the hook and its settings are described with the tools),
so quiet and coupled differ in the crosstalk terms alone. Setup is timed at
SS and hold at FF in the functional mode, with the sign-off constraints
(``cpr_top.func.sdc``, ``cpr_tile.func.sdc``) and the flow's final SPEF read
with its coupling capacitances kept.

Quiet timing equals plain timing at every endpoint of both levels and both
corners (10,138 endpoints of the tile and 14,674 of the top, largest
difference 0.00 ps), so the difference between quiet and coupled is the
model's crosstalk. The model's setting with coupling off altogether gives
the same slacks on these layouts, but it also changes how clock
reconvergence is credited, so it was not used.

Results
-------

Worst slack in ps. The sign-off extraction is the one that run both-20 timed
(``build/signoff/LEVEL/parasitics``), read through the same target with
``CROSSTALK_*_SPEF``.

=====================  ==========  =========  ===========  ========  ==========
level, parasitics      setup SS    setup SS   hold FF      hold FF   coupled /
                       plain       coupled    plain        coupled   wire (fF)
=====================  ==========  =========  ===========  ========  ==========
tile, flow SPEF        +27.5       -22.6      +9.7         -0.2      2,301 / 18,213
tile, sign-off SPEF    +29.3       -10.2      +9.6         -0.1      6,652 / 16,382
top, flow SPEF         +59.5       -79.2      +9.3         -20.6     23,535 / 68,141
top, sign-off SPEF     +66.2       -60.0      +9.3         -18.3     29,397 / 63,742
=====================  ==========  =========  ===========  ========  ==========

Both levels fall below the floors (+10 ps setup at SS, +5 ps hold at FF)
under the model, the top by 89 ps of setup and 26 ps of hold. The target
prints these figures against the floors and does not fail on them, because
sign-off times without coupling and the model is the layout tool's forecast,
not a sign-off reading.

Worst delta of each net class (stage delay of the net's driver and wire,
coupled less quiet, flow SPEF):

=========  =====  ===============  ==============  =====  ===============  ==============
class      tile   tile SS          tile FF         top    top SS           top FF
           nets                                    nets
=========  =====  ===============  ==============  =====  ===============  ==============
clock      271    +0.0             +0.0            529    +0.0             +0.0
reset      23     +42.0            -14.4           62     +65.3            -19.4
scan_en    133    not timed        not timed       199    not timed        not timed
star       501    +51.0 (net7)     -22.9 (net7)    1,812  +99.4            -30.2
=========  =====  ===============  ==============  =====  ===============  ==============

The model leaves the clock nets as they are: every clock arrival is the
same with and without crosstalk. ``scan_en`` is held constant by case
analysis in both modes, so its nets carry no timed edge. The star class
holds the nets from the hub's broadcast registers to the tiles'
``phase_*``, ``choice_index`` and ``cfg_*`` pins and from their ``err_*`` and
``dist_sum`` pins back, through their repeaters. At the tile the same port
names select the tile's own nets behind those pins. The resets run through
synchronizers into synchronous logic and have a bound of one period, which
keeps them far from the worst paths.

Cause
-----

The worst nets of the top are long wires from weak drivers. Of the five
worst (+164 to +195 ps at SS), the three looked at are two of the feeder's
wires from the west edge to the first-stage registers of group 5 and a scan
wire into a capture register of the delay buffer, each driven by an
``HB1xp67`` delay cell over 13 to 17 fF of wire. The worst setup path runs
from a capture register of the delay buffer (tile 1's ``out_data``) through
an ``INVx1`` that drives 12.7 fF to ``u_pilot_compare.spread[47]``
(-79.2 ps), and the next from ``eq_data[320]`` through one of the feeder's
wires:

.. code-block:: text

   17.6  334.2  343.5 1135.1 ^ load_slew18266/Y (HB1xp67_ASAP7_75t_L)
                               net18263 (net)
         342.3   45.6 1180.7 ^ u_feeder.g_group[5].first_group[0]$_DFF_P_/D
                     -72.8   slack (VIOLATED)

   Net net18263: 17.04 fF, coupled 0.00, unnamed 0.00

The model does not follow the SPEF's coupling capacitances. ``net18263``
couples to no other net in the SPEF and still takes the largest delta, and
the tile timed with every coupling of its SPEF grounded gave the same slacks
to 0.01 ps (-22.57 and -0.23 ps). The model prices a net by the share of wire
in its load and by the neighbours in the routed database whose timing
windows meet it. Spacing the nets therefore cannot buy much under it.

Trials
------

Each trial ran on a copy of the routed database in a scratch folder, with 4
threads, and was timed again by the same target. Trials of the repairs ran
``repair_routed_timing`` at SS and FF with the coupling model on (fitted
terms off), a setup margin of 10 ps, the level's barred cells, and the
blanket repairs left as the database has them unless stated. Cells are
counted from the repair's log.

=====================================  ===============  ===============  ==================================
trial                                  setup SS         hold FF          cells
                                       plain / coupled  plain / coupled
=====================================  ===============  ===============  ==================================
tile, 1.1                              +27.5 / -22.6    +9.7 / -0.2
tile, repairs, 3 rounds, hold 5 ps     +28.7 / +10.7    +11.1 / +10.1    203 hold buffers, 380 resized
top, 1.1                               +59.5 / -79.2    +9.3 / -20.6
top, repairs, 3 rounds, hold 5 ps      +59.5 / -39.7    +10.8 / +4.4     2,489 hold buffers, 36 resized
top, repairs, all gains, hold 5 ps     +76.4 / +32.2    +10.8 / +4.4     2,487 hold buffers, 1,900 buffers,
                                                                         2,451 resized
top, repairs, all gains, hold 7 ps     +65.2 / +14.4    +11.5 / +4.4     3,067 hold buffers, 1,850 buffers,
                                                                         2,722 resized
top, repairs with blanket cures on     -140.1 / -313.4  +10.8 / +5.7     3,896 buffers, 2,454 hold buffers
top, 1,273 nets spaced three times     +58.9 / -95.4    +7.7 / -25.4     nets rerouted, no cell
top of release 1.0 (both-14)           +31.6 / -84.8    +10.3 / -8.6     blanket cures on from placement
=====================================  ===============  ===============  ==================================

- The repairs that go by timing windows under the model bring the tile
  above both floors for 583 cells changed. On the top they meet setup with
  all gains (``-more_rounds -all_gains``) but leave hold at +4.4 ps on the
  full extraction, 0.6 ps under the floor, although the repair's own
  parasitics read +6.0 and +6.8 ps; they cost 2,500 to 3,100 hold buffers
  and about 1,900 long-wire buffers.
- The blanket cures, turned on at the routed stage, found 3,246 nets over
  or into the tiles and buffered 3,271 of them, and setup fell to -140 ps
  even without coupling. Release 1.0's layout, which had them from
  placement, misses under the model by about as much as 1.1's. The
  measurement gives no case for turning them back on, so they stay off.
- Spacing the 1,273 nets whose delta was over 60 ps at three times the
  layer's own spacing cut the coupled capacitance by 24%, but the global
  route overflowed by 1,545 tracks around them, the detours lengthened the
  wires, and setup under the model fell to -95.4 ps.

Nothing here changes the flow or the release. A fix for the flow would take
the repairs that go by timing windows on the affected nets into the top's
and the tile's final repair, with its cost in power measured first: release
1.1 measured 174.785 mW against the goal of 175 mW, and top-18's 3,356 hold
buffers of the top drew 0.47 mW.

Bad inputs
----------

The target fails where the analysis cannot stand:

.. code-block:: text

   $ make crosstalk-tile CROSSTALK_TILE_SPEF=<the tile's SPEF with every coupling grounded>
   FAIL crosstalk cpr_tile: the parasitics at SS hold no couplings
   $ make crosstalk-tile CROSSTALK_TILE_DB=<missing file>
   FAIL crosstalk cpr_tile: the layout session at ss failed

It also fails where quiet and plain timing differ by more than 0.5 ps at an
endpoint, or where a session's output is missing or has an unparsed line.

Not checked
-----------

- Glitches: a neighbour's edge on a net that holds its value (``scan_en``,
  the resets between their edges, the configuration copies, the ring's held
  data) is not analysed, nor is noise at the SRAMs' and the tiles' inputs
  beyond its effect on delay.
- The shift mode, the TT corner, and hold at SS.
- Coupling across the levels: the top's extraction sees the tiles as
  obstructions, so the tiles' own wires below M6 do not act on the top's
  wires over them, nor the other way round.
- The model's figures against a timer that measures crosstalk; the
  project's sign-off has none.
- Power, DRC and sign-off of the trials; only the router's own count was
  read (no violation after the spacing trial).

Commands
--------

``make crosstalk FLOW_THREADS=4`` in a copy of the repository whose build
folder links to the build of run both-20, so that nothing was rebuilt. It
ran in 16 to 22 s per session. The trials' databases and scripts were kept
outside the repository.
