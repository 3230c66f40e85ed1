Synthesis that prices power
===========================

Run both-16 put 9.70 mW of the tile's 18.76 mW in combinational logic, and
run tile-17 took the layout's share of it down with power priced in placement
and the repairs. This run moved the price into synthesis. Synthesis now
weighs switching power against area and judges it on the ports' activity of
the sustained workload (``tile_random``), which the testbench plays on the
RTL with zero delays before synthesis. The clock gate stays barred in
synthesis, so the price chooses cells and logic only. The RTL is unchanged.

A price of 1 (one percent of power against one percent of area) gave a
block of 174.63 mW in a first clean run of the whole sign-off, but the tile's
synthesized area rose from 3,449 to 3,565 um2, and the fixed outline then
started at 60.4% utilization, outside the 57 to 59% that the floorplan check
holds to the planned 58%. Synthesis at its high effort maps with less area,
and with a price of 0.1 the tile starts at 58.3% and draws as little power
as with a price of 1 at medium effort. That is the kept setting. The tile's
repairs also aim at 15 ps of setup slack (``SETUP_SLACK_MARGIN``), since the
first priced netlist met setup with only +9.8 ps at sign-off.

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
same, repairs aim at 15 ps                      17.22  28,071  7.8%   +26.7   +8.6
same, repairs aim at 25 ps                      17.28  28,106  9.9%   +36.5   +7.5
same, price 3, repairs aim at 15 ps             17.20  29,005  7.2%   +26.3   +8.3
high effort, no price                           17.76  25,852  12.8%  +33.9   +9.7
high effort, price 0.1 (kept)                   17.22  26,292  11.4%  +31.5   +9.6
high effort, price 0.2                          17.49  26,808  10.5%  +26.2   +9.2
high effort, price 0.3                          17.07  26,978  7.6%   +32.8   +9.7
high effort, price 0.5                          17.03  27,059  9.8%   +34.7   +6.9
high effort, price 1                            17.19  27,246  8.2%   +33.2   +8.7
==============================================  =====  ======  =====  ======  =====

Trials on interim settings of tile-17's layout flow, before its last change,
gave 17.33 mW with a price of 1 on random inputs, 17.13 mW with a price of 1
on the workload, 17.10 mW with a price of 3 on random inputs and 16.86 mW with
a price of 10 on the workload, for 27,920 to 29,301 cells. A higher price
bought little more power for many more cells.

Every trial from high effort on also aims the repairs at 15 ps. The
floorplan check passed at prices of 0.2 and below (58.9% at 0.2) and failed
at 0.3 (59.1%), 0.5 (59.2%), 1 (59.4%) and at 1 with medium effort (60.4%).
The price of 0.1 is kept over 0.3 and 0.5, which drew 0.15 to 0.19 mW less,
because they break the starting utilization and the tile's cell target. The
price of 0.2 drawing more than 0.1 is within the spread of about 0.15 mW that
run tile-17 saw between layouts of like settings.

The top's own synthesis with a price of 1 (random inputs) gave 28,146 own
cells against 26,398 and 12.82 mW against 12.48 mW for the top's own cells,
so the top keeps the plain synthesis.

Cells
-----

With the kept setting the tile holds 26,292 cells, under release 1.0's
26,879. Prices of 0.3 and more cost 100 to 1,200 cells over that target.

Commands
--------

Each trial copied the build folder of the tile and ran ``make final-tile
TILE_BUILD=<copy>`` with ``TILE_POWER_WEIGHT`` or ``SETUP_SLACK_MARGIN`` on
make's command line (``SYNTH_EFFORT`` in the environment for the trials of
high effort), then ``signoff run <copy>/cpr_tile.toml --only
power,slack,clocks``. The trials on 1.0's layout flow ran in a second checkout
of the same commit with the synthesis change alone.

Not checked
-----------

The trials ran only the power, slack and clocks checks. The workload's
activity for synthesis comes from a run without cell delays, so glitches are
not priced. The results of the interim trials vary with settings that changed
between them and are given for the trend only.
