Clean sign-off run of the release 1.4 candidate
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``ed338fe`` with an empty build folder. It rebuilt the tile and the base top
with spare cells and the monitor's corridor and the final repair of trial G1
(run both-31), made the ECO of the top on the base top's routed database
with the spares carried through it, built the hand-off views and spare lists
from the ECO top, ran the whole sign-off of the tile, the base top and the
ECO top, and then the project's own checks on the released (ECO) top. It
took 90 minutes on 15 cores. The figures it recorded in ``runs/signoff.csv``
are committed with this record.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS spares: 644 spare cells (46 flops) with the same master, place, orientation and connections at the base and the result, and 230 spare nets with the same pins
   FAIL clock skew across the levels: exit 1; see build/checks/clock_skew/clock_skew_func_SS.log
   1 of 16 project checks failed

The clock skew check across the levels stopped with a Tcl domain error: the
spare flops' clock, which the functional mode holds at 0 behind their closed
gates, has no arrival, and the check took their infinite arrival into its
mean. No trial of release 1.4 had run the project's checks before. Commit
``b0b9c06`` counts a flop whose clock pin the mode holds at a constant apart
(214 of them: 21 in each tile and 46 at the top) and changes nothing else
that the build reads. ``make signoff-checks`` at that commit, on the same
build, then passed all sixteen checks (the floorplan rules on the routed
tops, whose inputs had not changed, kept their result of the clean run, 143
rules passed):

.. code-block:: text

   PASS scan shift cpr_tile: 4 chains, 3355 flops, lengths 838 to 839, 256 bits of each chain out as expected (1095 shifts)
   PASS scan shift cpr_top: 35 chains, 31005 flops, lengths 460 to 1860, 256 bits of each chain out as expected (2116 shifts)
   PASS vt mix cpr_tile: SLVT 2268 of 26617 cells (8.5%, limit 12%), LVT 24349, RVT 0, macros 0
   PASS vt mix cpr_top: SLVT 1305 of 30895 cells (4.2%, limit 12%), LVT 29590, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 376 ps, skew 58.4 ps over 30331 flops (214 more held by the mode), port registers within 28.9 of 44.4 ps; ...
   PASS flat timing: setup WNS 39.0 ps (func SS), hold WNS 9.5 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.28 mW each, own cells 13.84 mW, total 176.35 mW against a sum of 176.35 mW
   PASS crosstalk cpr_tile: coupled setup and hold at least +0.0 ps, plain timing above its floors
   PASS crosstalk cpr_top_eco: coupled setup and hold at least +0.0 ps, plain timing above its floors
   cpr_top: 143 passed, 0 failed          (floorplan rules on the routed base and released tops)

The crosstalk check read, on the flow's extraction:

.. code-block:: text

   crosstalk cpr_tile
   SS      setup  +19.2      +19.2      +5.3       -13.9      +10.0   +0.0        10117  0.00 ps         2317/17876
   FF      hold   +9.8       +9.8       +8.2       -1.6       +5.0    +0.0        10117  0.00 ps         2317/17876
   crosstalk cpr_top_eco
   SS      setup  +61.5      +61.5      +8.0       -53.5      +10.0   +0.0        14904  0.00 ps         22976/69726
   FF      hold   +10.0      +10.0      +6.0       -4.0       +5.0    +0.0        14898  0.00 ps         22976/69726

The ECO configuration's frozen check passed with its generated exceptions,
and ``make eco-frozen-check`` found the committed table equal to the
build's. Every goal passed: block power 176.35 mW (at most 178), the
released top's own routed cells 30,895 (at most 31,300), 957 cells added (at
most 1,030), 196 moved (215) and 106 resized (115), 2,062 nets rerouted
(2,250), a clock slew of 26.7 ps (37); the base top 29,938 cells (30,300) and
176.28 mW; the tile 26,617 cells (26,900). The flow repeated the trial G1
of run both-31 exactly: the same cell counts, slack and frozen table.

Before and after
----------------

=================================  =====================  =====================
figure                             1.3 (both-28)          1.4 (both-32)
=================================  =====================  =====================
block power at TT, workload        175.14 mW              176.35 mW
tile power                         17.23 mW               17.28 mW
top's own cells power              13.04 mW               13.84 mW
  clock                            3.32 mW                3.83 mW
  sequential                       4.96 mW                4.96 mW
  combinational                    4.76 mW                5.05 mW
  leakage                          0.052 mW               0.055 mW
tile cells                         26,336                 26,617 (294 spare)
top's own cells                    28,816 (base 27,984)   30,895 (base 29,938)
  spare cells                      0                      644
  hold buffers                     4,669                  4,137
  repeaters                        3,049                  5,049
  port buffers                     1,119                  1,117
  clock tree                       488                    637
  logic, registers, ECO gates      19,491                 19,311
cells placed in all                239,504                243,831
tile setup / hold, plain           +31.9 / +10.0 ps       +24.4 / +9.6 ps
top setup / hold, plain            +51.0 / +10.5 ps       +65.1 / +9.5 ps
flat setup / hold                  +34.4 / +10.0 ps       +39.0 / +9.5 ps
tile under the model (flow SPEF)   +6.7 / +9.0 ps         +5.3 / +8.2 ps
top under the model (flow SPEF)    +7.4 / +1.4 ps         +8.0 / +6.0 ps
SLVT share, tile / top             8.9% / 5.6%            8.5% / 4.2%
clock slew, top (base)             53.4 ps (26.9 ps)      26.7 ps (26.6 ps)
clock skew over all flops          39.9 ps                58.4 ps
port registers from the mean       16.3 of 44.4 ps        28.9 of 44.4 ps
static drop of the top             1.21%                  1.10%
scan flops in the chains           30,791                 31,005
global route overflow, top         0 (5 extra rounds)     0 (10 extra rounds)
=================================  =====================  =====================

Plain figures, power by group and drop are sign-off's. Cell classes are
counted from the instance names of the final DEFs: the 644 spare cells
(``spare_*``) apart, the ECO gates include the round's 24 leaf buffers, and
the clock tree grew with the 46 spare gates that it clocks. The rounds of
the global route are those of the corridor's first trial (run both-31,
``doc/floorplan.rst``, Monitor corridor). Power by the class of the cells
that the repairs added was not split; the spares' own power is in the
power groups of each level (``make power-groups-top``).

The top's own power rose by 0.80 mW, 0.51 mW of it clock power; the tree
now also clocks the 46 spare gates and holds 149 more cells, and the two
shares were not split. The repeaters rose by 2,000 with the final repair's large step on
the base (run both-31), and the hold buffers fell by 530. The clock slew of
the released top equals the base's, since the ECO's new registers have leaf
buffers of their own. The port registers lie farther from the mean (28.9 of
44.4 ps) and the skew over all flops rose; both stay in their limits, and
neither was traced.

Not checked in this run: DRC beyond the default draw of windows, coupling
between the tiles' wires and the top's, the shift mode and TT under the
model.

Commands
--------

.. code-block:: text

   git clone <main at ed338fe> clean; cd clean; ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record
   git pull <main at b0b9c06>
   make signoff-checks
