Tile power: priced placement, delay cells for hold and a denser placement
=========================================================================

The tile is placed eight times under the top, so its power counts eight
times in the block's. Release 1.0 drew 18.56 mW at TT on the sustained
workload. The power groups of that layout (``make power-groups-tile``) show
where it goes:

=========================  ========
group                      mW
=========================  ========
registers' clock pins      3.57
register internal          3.23
clock tree                 2.21
combinational              9.70
leakage                    0.05
=========================  ========

The registers' clock pins are set by the 3,334 flops. Their internal power
changes by under 3% between clock slews of 5 and 40 ps, so a sharper clock
is not worth buying. What the layout can move is the wire that the clock
tree and the logic charge (19.4 pF extracted, 0.86 pF of it on the clock),
the 1,038 hold buffers (0.33 mW) and the cells' sizes and Vt.

Fix
---

Three changes went into the tile's flow, all from the release's synthesis:

- Placement, the clock tree step and global routing price power. The layout
  tool's own settings stand in ``tools/tile_layout_options.tcl``, which
  ``flow/tile/config.mk`` names as ``TILE_LAYOUT_OPTIONS`` and reads through
  ``PRE_GLOBAL_PLACE_TCL``, ``PRE_GLOBAL_ROUTE_TCL`` and
  ``flow/tile/cts_wires.tcl``. The repairs then weigh a percent of power from a
  random test at the ports against a percent of area, and placement lines the
  registers up along their clock. Alone, this shortened the clock tree's wire
  from 6,445 to 5,477 um and took the SLVT share from 16.8% to 10.6%.
- From the clock tree on, the repairs may use the delay cells ``HB2xp67`` to
  ``HB4xp67`` (``TILE_LAYOUT_DONT_USE`` in ``flow/flow.mk``). They take the
  place of the ``BUFx4`` hold buffers on the scan and pipeline paths at a
  fraction of their internal power. ``HB1xp67`` stays barred with the other
  fractional drives, because the repairs strung it into chains of about 200
  to 600 more cells. Up to placement every delay cell stays barred
  (``ORFS_TILE_PLACE``): freed there, the placer made 167 input port buffers
  and a few scan chain buffers into ``HB2xp67``, which the floorplan check
  does not trace, so CI's scan rules failed on all four chains.
- The placement density target rises from 0.65 to 0.73
  (``PLACE_DENSITY_LB_ADDON = 0.30``). The placed wire length falls by 7%
  (HPWL 101,973 to 94,271 um). The global route's fullest area takes 94% of
  what detailed routing can fill, against 92% before, and detailed routing
  ends clean.

.. code-block:: text

   [INFO GPL-1018] Final HPWL (um): 94271.04
   [INFO CTS-0901]  Latency 166.9 - 181.3 ps, skew 14.5 ps, largest slew at a register 32.7 ps, wire 5285 um
   [INFO RSZ-0032] Inserted 489 hold buffers.
   [INFO RSZ-0032] Inserted 243 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Results
-------

Sign-off's power, slack, clocks, electrical, placement, routing, DRC, LVS
and drop checks passed on the new layout. The power groups come from
``make power-groups-tile`` on the sign-off run's activity, which reads about
1% above sign-off's own power check. Cell counts and the SLVT share come from
the flow's final timing report.

====================================  ==============  ==============
figure                                release 1.0     tile-17
====================================  ==============  ==============
power at TT (sign-off)                18.56 mW        17.98 mW
internal power                        10.58 mW        10.21 mW
switching power                       7.93 mW         7.73 mW
leakage                               0.054 mW        0.042 mW
sign-off's clock group                2.17 mW         2.04 mW
sign-off's sequential group           6.77 mW         6.70 mW
sign-off's combinational group        9.62 mW         9.24 mW
clock tree (power groups)             2.21 mW         2.07 mW
registers' clock pins                 3.57 mW         3.53 mW
register internal                     3.23 mW         3.19 mW
combinational                         9.70 mW         9.32 mW
hold cells                            1,038           732
hold cells' power                     0.33 mW         0.19 mW
clock buffers                         210             257
clock tree wire (tree builder)        6,445 um        5,285 um
extracted wire capacitance            19.4 pF         18.2 pF
of which clock nets                   0.86 pF         0.69 pF
cells (taps and fill aside)           26,879          26,537
cell area                             3,950 um2       3,897 um2
setup slack, func at SS               +21.4 ps        +24.2 ps
hold slack at SS                      +22.1 ps        +14.3 ps
hold slack at FF                      +8.2 ps         +5.4 ps
clock slew at TT                      29.5 ps         25.7 ps
port registers from the mean arrival  11.0 ps         11.1 ps
SLVT share                            16.8%           10.3%
====================================  ==============  ==============

The tile saves 0.58 mW (3.1%), or 4.6 mW over the eight tiles, with 342
fewer cells. The worst setup path runs inside lane 0, from
``u_derotate.out_i[4]`` to ``g_search[0].u_rotate.i_sin[16]``.

The hold slack at FF fell from +8.2 to +5.4 ps. The worst hold paths are the
input ports ``phase_sin[9]`` and ``phase_cos[9]`` into ``sin_q[9]`` and
``cos_q[9]``, through input buffers that the hold repair made into
``HB2xp67``. The repair on global routes left them at the flow's 10 ps, and
the extracted wires took the rest. The flow's own timing of the final
database reads +3.3 ps there, against sign-off's +5.4 ps. This leaves little
for what flat timing at the top may take away, so the top's flat hold on
these inputs is the first thing to look at after the next top run.

Attempts
--------

Each attempt was a whole layout from the release's synthesis, on the
release's floorplan. Power, setup and hold are sign-off's. Timing-driven
repairs on alike settings differ by about 0.15 mW and 150 cells, so only
differences beyond that were taken as real. "Delay cells" means that the
delay cells were free from placement on.

=================================================  =======  ========  =======  ======  =====
attempt                                            mW       setup ps  hold ps  cells   SLVT
=================================================  =======  ========  =======  ======  =====
release 1.0, rebuilt                               18.564   +21.4     +8.2     26,879  16.8%
placer's repair only below overflow 0.2            18.464   +12.2     +9.2     26,915  16.2%
power recovery after global route, margin 8 ps     no cell changed
clock tree repair on failing paths alone           18.530   +16.1     +6.7     26,923  18.6%
power priced                                       18.176   +20.4     +6.5     26,883  10.6%
power priced, spare slack spent on area            18.282   +18.0     +9.3     27,025  10.0%
power priced at twice the weight                   18.134   +18.9     +7.8     27,044  7.3%
all delay cells (from the tree on)                 18.352   +18.0     +6.6     26,898  16.6%
power priced, all delay cells                      17.874   +22.4     +8.3     27,086  10.1%
the same, placer's repair off                      17.924   +14.2     +8.9     26,996  10.8%
placer's repair off, all delay cells               18.164   +14.5     +9.5     26,798  16.2%
power priced, delay cells from HB2                 18.020   +18.4     +8.2     26,892  11.5%
the same, density 0.69                             18.001   +22.3     +8.5     26,873  9.8%
the same, density 0.71                             18.163   +17.2     +9.1     26,801  10.6%
the same, density 0.73                             17.970   +14.5     +8.4     26,687  10.9%
density 0.73 with all delay cells                  18.087   +22.1     +9.5     27,299  11.8%
density 0.73, delay cells from HB2, not priced     18.119   +19.4     +8.7     26,470  17.0%
kept: as density 0.73, delay cells from the tree   17.983   +24.2     +5.4     26,537  10.3%
=================================================  =======  ========  =======  ======  =====

Power recovery after global route (``repair_timing -recover_power 100``
with a setup margin of 8 ps, also with the power test and with spare slack
spent) tried one sizing pass each time and took it back, so the layout did
not change. The repair after the clock tree already sizes every cell for
slack and area. Limiting the placer's repair to the nearly spread placement,
or switching it off, moved the repairs to the clock tree step and left setup
near +12 to +14 ps. Without the power price the SLVT share stayed at 17.0%,
over the release's. Every layout with ``HB1xp67`` went over the release's
cell count. The lowest power (17.87 mW, priced with all delay cells) had 207
cells more than the release, so it was not kept.

The attempt at density 0.73 with the delay cells free from placement on
passed sign-off's checks, with +8.4 ps of hold at FF, but failed CI's scan
rules, as described above. Barring the delay cells up to placement gave the
kept layout, with the lower hold slack.

Commands
--------

Each attempt ran in a copy of the build under
``/var/cache/khadi-cpr/tile-exp``, with make variables on the command line.
The kept settings were then written into the flow and the layout was rebuilt
from the floorplan on:

.. code-block:: text

   make final-tile FLOW_THREADS=4 TILE_BUILD=/var/cache/khadi-cpr/tile-exp/final2
   make ci-flow-tile FLOW_THREADS=4 TILE_BUILD=/var/cache/khadi-cpr/tile-exp/final2
   signoff run /var/cache/khadi-cpr/tile-exp/final2/cpr_tile.toml --only power,slack,clocks -j 4 \
     --out /var/cache/khadi-cpr/tile-exp/final2/so
   signoff run /var/cache/khadi-cpr/tile-exp/final2/cpr_tile.toml \
     --only electrical,placement,routing,drc,lvs,ir -j 6 --out /var/cache/khadi-cpr/tile-exp/final2/so_lay
   make power-groups-tile FLOW_THREADS=4 TILE_BUILD=/var/cache/khadi-cpr/tile-exp/final2 \
     POWER_TILE_ACTIVITY=/var/cache/khadi-cpr/tile-exp/final2/so/activity/activity.tcl \
     POWER_TILE_REPORT=/var/cache/khadi-cpr/tile-exp/final2/so/report.json \
     POWER_TILE_OUT=/var/cache/khadi-cpr/tile-exp/final2/pg

The configuration is ``signoff/cpr_tile.toml`` with its ``[files]`` pointing
at that build. The layout took 60 s, and the power, slack and clocks checks
222 s. CI's flow checks passed, with the equivalence of the placed netlist.

Not checked
-----------

The bench on the netlist, the gate simulation, equivalence of the routed
netlist, the scan shift and four-state runs, the antenna and other sign-off
checks were not run on the new layout, nor the top's flat timing against the
new tile. The record check will differ until the tile's rows are recorded
again. The DRC deck ran on 36 of the 72 windows. The power test that prices
the repairs moves the ports at random, not as the workload does. The power
figures rest on activity from a run without cell delays, so glitch power is
left out, as before.
