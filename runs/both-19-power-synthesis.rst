Synthesis that prices power
===========================

Run both-16 put 9.70 mW of the tile's 18.76 mW in combinational logic, and
run tile-17 took the layout's share of it down with power priced in placement
and the repairs. This run moved the price into synthesis. Synthesis now
weighs switching power against area, one percent of power against one
percent of area, and judges it on the ports' activity of the sustained
workload (``tile_random``), which the testbench plays on the RTL with zero
delays before synthesis. The clock gate stays barred in synthesis, so the
price chooses cells and logic only. The RTL is unchanged.

The tile's netlist then mapped 25,597 cells for the 24,346 of release 1.0
(``FLOW-040``), with smaller input loads and fewer SLVT cells, and the
layout kept more cells too. The repairs met setup with only +9.8 ps at
sign-off, so the tile's repairs now aim at 15 ps of setup slack
(``SETUP_SLACK_MARGIN``), which gave +26.7 ps for 0.06 mW.

Trials
------

Power is the tile's at TT on the workload, from sign-off's power check on a
scratch configuration of each trial's files. Slack is sign-off's, at SS for
setup and over SS and FF for hold.

==============================================  =====  ======  =====  ======  =====
trial                                           power  cells   SLVT   setup   hold
                                                (mW)                  (ps)    (ps)
==============================================  =====  ======  =====  ======  =====
release 1.0                                     18.56  26,879  16.8%  +21.4   +8.2
layout of tile-17                               17.98  26,537  10.3%  +24.2   +5.4
1.0's layout flow, price 1 on the workload      17.59  27,912  12.7%  +11.2   +7.0
1.0's layout flow, price 3 on the workload      17.58  29,090  11.3%  +19.2   +4.6
tile-17, price 1 on the workload                17.16  28,039  8.1%   +9.8    +7.6
same, repairs aim at 15 ps (kept)               17.22  28,071  7.8%   +26.7   +8.6
same, repairs aim at 25 ps                      17.28  28,106  9.9%   +36.5   +7.5
same, price 3, repairs aim at 15 ps             17.20  29,005  7.2%   +26.3   +8.3
==============================================  =====  ======  =====  ======  =====

Trials on interim settings of tile-17's layout flow, before its last change,
gave 17.33 mW with a price of 1 on random inputs, 17.13 mW with a price of 1
on the workload, 17.10 mW with a price of 3 on random inputs and 16.86 mW with
a price of 10 on the workload, for 27,920 to 29,301 cells. A higher price
bought little more power for many more cells.

The top's own synthesis with a price of 1 (random inputs) gave 28,146 own
cells against 26,398 and 12.82 mW against 12.48 mW for the top's own cells,
so the top keeps the plain synthesis.

Cells
-----

The priced synthesis costs the tile's cell target of release 1.1 (no more
than 1.0's 26,879): 28,071 cells, where tile-17 without it had 26,537. Raising
the placement density (tile-17, 0.73 against 0.65), the delay cells for hold
(tile-17) and the lower price of 1 were the attempts to hold the count; the
price itself maps the extra cells. Every milliwatt of the tile counts eight
times in the block, and without the priced synthesis the block misses its
175 mW, so the power target was chosen and the cell target stays open in
``signoff/pending`` with this figure.

Commands
--------

Each trial copied the build folder of the tile and ran ``make final-tile
TILE_BUILD=<copy>`` with ``TILE_POWER_WEIGHT`` or ``SETUP_SLACK_MARGIN`` on
make's command line, then ``signoff run <copy>/cpr_tile.toml --only
power,slack,clocks``. The trials on 1.0's layout flow ran in a second checkout
of the same commit with the synthesis change alone.

Not checked
-----------

The trials ran only the power, slack and clocks checks. The workload's
activity for synthesis comes from a run without cell delays, so glitches are
not priced. The results of the interim trials vary with settings that changed
between them and are given for the trend only.
