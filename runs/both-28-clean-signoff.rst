Clean sign-off run of the release 1.3 candidate
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``ca74749`` with an empty build folder. It rebuilt the tile and the base top
with the flow of run top-27 (final repair under the coupling model, the
tile's views under the model, plain port buffers and repeaters at the top),
made the ECO of the top on the base top's routed database, built the hand-off
views from the ECO top, ran the whole sign-off of the tile, the base top and
the ECO top, and then the project's own checks on the released (ECO) top,
crosstalk among them. It took 84 minutes on 15 cores, beside three DRC runs
of 2 threads each. Commit ``4c715e0`` records its figures in
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS scan shift cpr_top: 35 chains, 30791 flops, lengths 460 to 1843, 256 bits of each chain out as expected (2099 shifts)
   PASS vt mix cpr_tile: SLVT 2333 of 26336 cells (8.9%, limit 12%), LVT 24003, RVT 0, macros 0
   PASS vt mix cpr_top: SLVT 1606 of 28816 cells (5.6%, limit 12%), LVT 27210, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 364 ps, skew 39.9 ps over 30331 flops, port registers within 16.3 of 44.4 ps; ...
   PASS flat timing: setup WNS 34.4 ps (func SS), hold WNS 10.0 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.23 mW each, own cells 13.04 mW, total 175.14 mW against a sum of 175.14 ...
   PASS crosstalk cpr_tile: coupled setup and hold at least +0.0 ps, plain timing above its floors
   PASS crosstalk cpr_top_eco: coupled setup and hold at least +0.0 ps, plain timing above its floors

All fifteen project checks passed on the released top. The crosstalk check
read, on the flow's extraction:

.. code-block:: text

   crosstalk cpr_tile
   SS      setup  +27.6      +27.6      +6.7       -20.9      +10.0   +0.0        10138  0.00 ps         2294/18218
   FF      hold   +10.3      +10.3      +9.0       -1.2       +5.0    +0.0        10138  0.00 ps         2294/18218
   crosstalk cpr_top_eco
   SS      setup  +45.6      +45.6      +7.4       -38.3      +10.0   +0.0        14932  0.00 ps         20208/66442
   FF      hold   +10.7      +10.7      +1.4       -9.3       +5.0    +0.0        14926  0.00 ps         20208/66442
   boundary, worst slack through the tiles' pins, with the tile's views under coupling:
     SS setup  plain +67.7  coupled +7.4
     FF hold   plain +22.1  coupled +20.7

No net is on a path under the bar at either level. The largest deltas at
the released top are on the star (+103.5 ps at SS, -22.5 ps at FF) and the
resets (+75.4 ps at SS); the resets' paths have a bound of one period
(888.8 ps) and keep hundreds of picoseconds of it. ``make crosstalk-base``
read +9.1 / +1.4 ps at the base top on the clean trial build of run top-27,
whose final DEFs equal this run's.

The ECO configuration's frozen check passed with its generated exceptions
(86 new registers, 78 moved start gates), and ``make eco-frozen-check``
found the committed table equal to the build's. Every goal passed: block
power 175.14 mW (at most 178), the released top's own routed cells 28,816
(at most 31,500), 832 cells added (at most 900), 78 moved and 75 resized (at
most 90 each), 2,315 nets rerouted (at most 2,500); the base top 27,984 cells
(at most 30,500) and 175.12 mW; the tile 26,336 cells (at most 26,800).

Before and after
----------------

=================================  =====================  =====================
figure                             1.2 (both-25)          1.3 (both-28)
=================================  =====================  =====================
block power at TT, workload        174.53 mW              175.14 mW
tile power                         17.22 mW               17.23 mW
top's own cells power              12.51 mW               13.04 mW
  clock                            3.22 mW                3.32 mW
  sequential                       4.96 mW                4.96 mW
  combinational                    4.33 mW                4.76 mW
  leakage                          0.051 mW               0.052 mW
tile cells                         26,292                 26,336
top's own cells                    27,572 (base 27,188)   28,816 (base 27,984)
  hold buffers                     3,912                  4,669
  repeaters                        2,778                  3,049
  port buffers                     1,109                  1,119
  clock tree                       473                    488
  logic, registers, ECO gates      19,300                 19,491
cells placed in all                237,908                239,504
tile setup / hold, plain           +31.5 / +9.6 ps        +31.9 / +10.0 ps
top setup / hold, plain            +32.7 / +9.8 ps        +51.0 / +10.5 ps
flat setup / hold                  +23.2 / +9.6 ps        +34.4 / +10.0 ps
tile under the model (flow SPEF)   -22.6 / -0.2 ps        +6.7 / +9.0 ps
top under the model (flow SPEF)    -247.5 / -6.0 ps       +7.4 / +1.4 ps
SLVT share, tile / top             11.4% / 7.8%           8.9% / 5.6%
clock slew, top                    30.1 ps                53.4 ps
clock skew over all flops          177.0 ps               39.9 ps
port registers from the mean       16.4 of 44.4 ps        16.3 of 44.4 ps
static drop of the top             1.05%                  1.21%
=================================  =====================  =====================

Plain figures are sign-off's. The figures under the model of 1.2 are from
the same check on the build of both-25, the top with the tile's views made
under the model (run top-27). Cell classes are counted from the instance
names of the final DEFs (run top-27). Power by group is sign-off's.

The power rose by 0.61 mW, 0.43 mW of it combinational and 0.10 mW clock
power in the top, while the tile's Vt recovery held the tile at 17.23 mW.
The power was not split by the class of the cells that the repairs added
(hold buffers, repeaters, resizes), only their counts. The top's clock slew rose
with the ECO's registers moved to far leaves (``doc/floorplan.rst``, Clock
tree); the pin that sets it was not traced. The skew fell because no new
register stays on a tile's leaf.

Not checked in this run: DRC beyond the default draw of 221 windows (three
further draws ran beside it, see run both-29), coupling between the tiles'
wires and the top's, the shift mode and TT under the model.

Commands
--------

.. code-block:: text

   git clone <main at ca74749> clean; cd clean; ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record
   make power-groups-top
