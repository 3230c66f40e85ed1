Crosstalk closure of release 1.3: causes, trials and the flow
=============================================================

Release 1.2 signs off without crosstalk. This run timed its layouts under the
layout tool's coupling model, as ``make crosstalk`` applies it (sign-off's aim
with coupling as sign-off reads it, fitted terms off, flow SPEF, functional
mode, setup at SS and hold at FF), sorted the nets under the bar by cause,
and changed the flow at each cause. Every trial is a full flow of the level
from its netlist (tile 1 to 2 minutes, top 3 to 6 minutes, ECO round about
50 s), judged by the same check. The project's bar is 0 ps under coupling
at the tile and at the released (ECO) top, with the plain floors of +10 ps
setup and +5 ps hold.

Release 1.2 under the model
---------------------------

The top is timed with the tile's views made under the model (next section),
so its figures differ from run top-22, which used the plain views. The base
top of release 1.2 was never timed under the model before.

=========================  ==============  ==============  ==============  ==============
layout (build of both-25)  setup SS plain  setup SS        hold FF plain   hold FF
                                           coupled                         coupled
=========================  ==============  ==============  ==============  ==============
tile                       +27.5           -22.6           +9.7            -0.2
base top                   +18.5           -135.0          +10.1           -6.6
released (ECO) top         +13.6           -247.5          +10.1           -6.0
=========================  ==============  ==============  ==============  ==============

The check fails on that build, as it must:

.. code-block:: text

   FAIL crosstalk cpr_tile: setup -22.6 ps at SS under coupling, below the bar of +0.0 ps
   FAIL crosstalk cpr_tile: hold -0.2 ps at FF under coupling, below the bar of +0.0 ps
   FAIL crosstalk cpr_top_eco: setup -247.5 ps at SS under coupling, below the bar of +0.0 ps
   FAIL crosstalk cpr_top_eco: hold -6.0 ps at FF under coupling, below the bar of +0.0 ps

Nets on paths under the bar, by cause (the driver's own slack under coupling
below 0 ps; a net is counted once, in the first cause that fits, in the order
of the table; worst delta is the net's stage delay coupled less quiet):

==================  ================  ================  ================  ================
cause               tile SS           base top SS       base top FF       ECO top SS
                    nets, worst       nets, worst       nets, worst       nets, worst
==================  ================  ================  ================  ================
star nets           0                 802, +109.8       0                 841, +110.5
resets              0                 0                 0                 8, +54.5
ECO nets            none              none              none              57, +67.9
hold delay cells    0                 33, +105.8        2, -29.8          36, +112.2
weak drivers        809, +51.1        2,315, +100.5     21, -25.1         2,701, +150.3
other               272, +42.6        1,142, +103.7     84, -18.3         1,296, +104.9
==================  ================  ================  ================  ================

The tile's two hold nets under the bar are star nets (-22.9 ps). A weak
driver here is a cell of drive x1 or a fractional drive. The resets run
through synchronizers into synchronous logic, where their bound is one period
(888.8 ps): their worst delta of +79.6 ps at SS leaves them hundreds of
picoseconds inside it, and none of their paths is under the bar at the base.

The causes behind the classes, from the worst paths:

- Weak drivers of long wires: the top's port buffers and repeaters had been
  sized down to delay cells (``HB1xp67``, ``HB2xp67``) by the hold repairs,
  and drove 12 to 17 fF of wire from the west edge to the feeder's first
  registers (``input726`` at 285 ps for 14 fF). Full adders of the star's
  sum (``FAx1``, the only size the kit has) drive their carries across the
  hub.
- Hold delay cells: the hold repair placed its cells next to the driver,
  before the long wire, or made the port buffer the delay.
- The star's sum: the tile's ``dist_sum`` and ``err_sum`` arcs grow by 30 to
  50 ps under the model inside the tile, and the top's adder tree behind them
  grows by as much again.
- The ECO's nets: the patch's new gates were placed up to 15 um from the
  base gates that they join, so x1 gates of the base drove 12 to 16 fF to
  them, and some new registers were hung on a net of the tree's upper
  levels (clocked 120 ps early).

Boundary
--------

The model needs a level's routed database, so the levels are not timed flat
under it. The tile's Liberty views at SS and FF are also written under the
model (``cpr_tile_ss_xt.lib``, ``cpr_tile_ff_xt.lib``, each in a session of
its own). On the 1.2 tile they lengthen late arcs by up to 48 ps
(``clk`` to ``dist_sum``) and setup constraints by up to 54 ps, shorten early
clock-to-output arcs by up to 18 ps and raise hold constraints by up to
23 ps. The top's layout and its crosstalk analysis read these views, so a
path through a tile pin carries the tile's own crosstalk behind the pin and
the top's in front of it. The check prints the worst slack through the
tiles' pins (the top) and through the ports (the tile).

Trials
------

Rows are full builds of the level, each with one more change.

==  ================================================  ==============  ==============  =======
    flow (each row adds to the one above)             base top        tile            top
                                                      coupled         coupled         cells
                                                      setup / hold    setup / hold
==  ================================================  ==============  ==============  =======
1   final repair under the model, hold margin 3 ps,   -42.5 / +3.4    +5.8 / +9.0     30,207
    shift paths included
2   functional mode only, price of area 10,           +13.0 / +4.2    +9.2 / +9.0     34,373
    Vt recovery then a second repair
3   hold margin 0 ps                                  -132.5 / -0.8   +6.7 / +8.6     29,289
4   hold cells moved to their loads                   -135.0 / +0.2   same            29,297
5   ``HB1xp67`` barred at the top                     -57.3 / +1.0    same            27,552
6   port buffers back to ``BUFx4``, price 30,         -13.5 / +0.7    same            28,023
    6 rounds
7   the flow of trial 6 from a clean build             -8.4 / +1.4     +6.7 / +9.0     27,981
    (``ef6e2a5``), tile margins 8 / 1 ps
8   repeaters made of delay cells back to ``BUFx4``   +9.3 / +0.3     same            27,965
    before global routing
9   and after the routed hold repair and between the  +9.1 / +1.4     same            28,000
    two repairs under the model
==  ================================================  ==============  ==============  =======

Trial 2 met the bar at the top with 34,373 cells, over the locked ceiling of
32,000: 2,587 hold buffers padded the hold margin under the model (a margin
paid twice, since the model already holds what neighbours take), 456 more
after the recovery, and 3,400 repeaters with 4,590 resized cells in the second
repair. Moving hold cells to their loads (trial 4) moved only 26 cells: the
hold repair already stands them at their loads, and the delay that drove
the long wires was the port buffer itself, resized to a delay cell. Barring
``HB1xp67`` (trial 5) and restoring the port buffers (trial 6) took 1,700
cells and 120 ps of coupled setup. Between trials with small changes the
top's coupled setup moves by up to 30 ps, because the base layout changes as
a whole; trials 8 and 9 took the repeaters that the repairs had made of delay
cells (``load_slew`` cells of ``HB2xp67`` driving 12 fF) out of the eq_data
paths, which set the worst endpoints of trials 6 and 7. Trial 9 is the flow
of the release. At a fixed thread count the flow repeats exactly: the clean
build of trial 9 gave the same ECO DEF as the trial's build.

The tile's repair with a setup margin of 25 ps (coupled setup +17.6 ps) left
hold at -0.1 ps and SLVT at 11.7%, and was not kept.

Cost by class
-------------

The top's own cells by class, from the instance names of the final DEFs
(hold buffers ``hold*``, repeaters ``load_slew*``, ``rebuffer*`` and the
like, port buffers ``input*`` and ``output*``, clock tree ``clk*``, the ECO's
gates ``eco*``), release 1.2 (build of both-25) against the clean build of
trial 9 and round g, which the release's clean run repeats:

===================  ===========  ===========  ===========  ===========
class                1.2 base     1.2 ECO      1.3 base     1.3 ECO
===================  ===========  ===========  ===========  ===========
logic and registers  18,933       18,967       19,079       19,165
ECO gates            0            333          0            326
port buffers         1,109        1,109        1,119        1,119
hold buffers         3,897        3,912        4,457        4,669
repeaters            2,776        2,778        2,841        3,049
clock tree           473          473          488          488
total                27,188       27,572       27,984       28,816
===================  ===========  ===========  ===========  ===========

The repair under the model costs the top about 560 hold buffers and 70
repeaters at the base and 470 more cells in the ECO round, against the 1,700
that barring ``HB1xp67`` and restoring the port buffers saved (trials 4 to
6). The tile gains 44 cells (26,292 to 26,336) and its SLVT share falls from
11.4% to 8.9% with the Vt recovery. Power by group is in the record of the
clean run (both-28).

Shielding
---------

No trial with supply shields on the star nets was run. The claim of run
top-22 that shielding cannot cure the misses rests on the model's own
description, not on a trial, and is withdrawn.

ECO round on the new base
-------------------------

The 1.2 round, run unchanged on the new base, failed plain setup: the
patch's gates in the slip logic were legalized 15 um from the base gates
that they join, the x1 gates of the base drove 12 to 16 fF to them, and the
path from ``u_pilot_compare.count`` to ``slips`` read -173.8 ps plain and
-424 ps under the model. Each row below is a trial round on the base named or the one above, timed
by the same check (released top, flow SPEF):

==  ===================================================  ===============  ===============  ======
    round                                                plain            coupled          cells
                                                         setup / hold     setup / hold     added
==  ===================================================  ===============  ===============  ======
a   1.2 round with a repair under the model, base of     -173.8 / +9.5    -426.6 / not     not
    trial 6                                                               read             kept
b   start gates that drive the patch's nets resizable    -84.2 / +9.5     not timed        not
                                                                                           kept
c   and those on its late paths                          -55.0 / +9.5     not timed        not
                                                                                           kept
d   new cells at the middle of their pins, start gates   +21.8 / +8.2     -78.1 / +1.4     not
    around them may shift by 20 sites                                                      kept
e   on the base of trial 8: base nets may be buffered    +51.8 / +10.7    -50.5 / +1.0     667
f   start gates on paths under the bar resizable         +48.2 / +10.7    +1.9 / +0.6      886
    under the model
g   new registers off upper tree nets too (slew), base   +45.6 / +10.7    +7.4 / +1.4      832
    of trial 9
==  ===================================================  ===============  ===============  ======

Round f broke the clock slew limit (62.0 ps at TT on
``u_loop_filter.votes[3]``, which the netlist update had hung on a net of
the tree's upper levels); round g moves such registers to the leaf of their
nearest base flop, and the sign-off's clock checks pass with 53.4 ps. Round
g on the clean build of the release's flow is the trial from which the ECO's
goals were fixed (``doc/eco.rst``): 832 cells added, none removed, 78 start
gates moved, 75 resized, 2,315 nets rerouted, and the frozen check passing
with 86 new registers and 78 moved start gates as exceptions
(``signoff run signoff/cpr_top_eco.toml --only frozen,routing,clocks``).

Not checked
-----------

- Coupling between the tile's wires and the top's wires over them.
- Glitches on nets that hold their value, the shift mode, TT and hold at SS.
- The model's figures against a timer that measures crosstalk.
