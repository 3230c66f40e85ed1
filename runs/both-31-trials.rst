Trials of release 1.4: spare cells, the monitor's corridor and the top's final repair
=====================================================================================

Release 1.4 adds spare cells at both levels and the monitor's corridor at the
top. Each trial is a whole flow of the level from its netlist (tile about 1.5
minutes, top about 6, ECO round about 5), at the flow's thread counts, judged
by sign-off (partial runs, each in a folder of its own) and by the project's
crosstalk check. The builds were made from the working tree of the commits
named; the trials are not repeated in a clean checkout.

Spare cells and the checks
--------------------------

The first tile trial (commit 048c697 without the scan AND, spares as the
architecture draws them: the gate's functional enable tied low, the flop's
QN straight to the next scan input) failed two sign-off checks:

.. code-block:: text

   ERROR equiv        4 of 5 items passed
           error registers: 21 of 3355 registers' next states are undecided: spare_00_flop, ...
   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 21 endpoints are unconstrained: g_lane[0].u_lane.decision_i[0]$_DFF_P_/SI, ...
           fail endpoints/shift: 21 endpoints are unconstrained: ...

Causes, each shown by a small trial on that build:

- Equivalence keeps a register of the final netlist that has a load, and a
  spare flop has none in the RTL to be matched with. With the flop's QN
  disconnected, or with an AND of QN and ``scan_en`` between the flop and the
  next scan input, equivalence passes (the AND is 0 under ``scan_en = 0``).
- The timer takes a clock gate whose functional enable is a constant 0 as
  closed, with its test enable held high too: the spare flop had no clock in
  either mode, and the register after it had untimed data in both. A
  functional gate of the design (enable on a signal) passes the clock in
  shift; with its enable set to 0 by case analysis it does not.

The spares were built to those rules: both enables of the gate are on
``scan_en`` (low in the functional mode, as a tie would hold it) and the flop's
scan output passes an AND with ``scan_en``. With that, the tile's sign-off
(run on that trial build, every check) ended ``SIGNOFF PASS cpr_tile: 28
passed`` (26,699 cells, +35.1 / +9.1 ps, 17.371 mW). The project's early
constraint check counted the spare flops, whose clock the functional mode
holds at 0, as unclocked; it now counts them apart, as sign-off does, and
still fails on a copy of the functional constraints without the clock.

Spare grid at the top
---------------------

The first search of the pitch stopped at the first pitch that gave enough
clusters (62 for 44 asked). Searched both ways, 46 clusters at a 35.0 um
pitch landed within a quarter pitch of their grid points; none in the
channels, which are narrower than a pitch (reach as built: median 14.7 um,
95% 72.7 um, most 129.4 um). Grid points now take rows up to half a pitch
across: 46 clusters at 43.7 um, reach median 17.6 um, 95% 33.4 um, most
48.2 um. The tile keeps 21 clusters at 16.4 um (6.9 / 12.7 / 17.0 um).

The top's final repair under the coupling model
-----------------------------------------------

The first top trial with spares and the corridor (quarter-pitch grid, the
1.3 repair settings: area priced at 30% for 1% of the period, six rounds)
passed sign-off at ``cpr_top`` in every check but ``levels`` and ``record``,
which a trial build fails (the tile had been rebuilt after its own run, and
the recorded power is that of a whole run). Under the coupling model the
base read -45.2 ps setup; the first repair stopped 43.5 ps short. The worst
paths run from the tiles' pins (``dist_sum``) to ``u_search_select`` with
weak repeaters of the repair (HB2xp67) on 60 to 70 um wires, which the
model charges 120 to 170 ps each.

All trials below start from the same routed base (the half-pitch grid): the
routed database before the repair reads -89.8 ps under the model (1.3's read
-105.6 ps).

=====  ====================================  ================  ============  ================
trial  change                                coupled setup     cells after   released top,
                                             after repairs     repairs       coupled setup
=====  ====================================  ================  ============  ================
0      1.3 settings                          +14.2             30,681        not run
A      delay cells barred from the repair    +13.1             31,299        not run
B      A, setup margin 40 ps before routing  +11.4             31,896        not run
C      A, area price 10                      +10.4             31,071        not run
E      A, buffers capped at 1% and 0.3%      as A              31,299        not run
G3     A, area price 3                       -8.3              28,297        not run
H      G3 with 12 rounds                     -8.3              28,297        -25.4
I      A, area price 6, 8 rounds             +13.7             30,524        not run
G1     A, area price 1.2                     +16.9             29,954        +8.0
=====  ====================================  ================  ============  ================

Every converged trial has one repair step that inserts about 3,000 buffers
and resizes as many gates on about 40 late endpoints; the cap of trial E
does not reach that step. At a price of 3 the repair stops short of the
bar, and the ECO round's own repair leaves the released top 25.4 ps under
it. B also took SLVT to 13.5% of the cells at the clock tree stage. G1 is
the flow of release 1.4: the base and the released top close under the
model with the fewest cells of the closing trials. Its released top has
30,895 own cells, about 1,400 more than the architecture's estimate of
29,500, under the locked 32,000. Why the 1.4 base needs the large step and
1.3's did not was not traced further; the hub's logic sits about 15 um
east of 1.3's in the first trial, and the top's global route took ten extra
rounds against five.

ECO round on the 1.4 base
-------------------------

The round failed twice on the trial bases before it passed, both times on
spares: a spare flop's scan output ran through an inverter pair of the
repair, which the spare record did not follow, and the record held the
clock net that a spare gate shares with leaf buffers, where the new
registers' leaf buffers join. Both are mended in the round. On G1 the round
kept all 644 spares, added 957 cells, moved 196 and resized 81 start gates,
and read a register clock slew of 28.1 ps at TT against the base's 28.0 ps.

Not checked
-----------

The trials' sign-off runs left out what they name; only the clean run of
release 1.4 (both-32) judges the release. Power of the trials was not read
at the block level.
