cpr_top second sign-off
=======================

The whole sign-off ran again on the layout of ``top-06-supply-mesh`` (the
final DEF and the GDS merged with the tile's GDS), with the power sources and
the crossings of that record. The tile's own run had passed on the same GDS
and RTL.

Result
------

Every check on function, timing, layout and the decks passed. The mutant
score stays open on the pending list, and the record needs a run with
``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 205 s
   PASS  clocks       16 of 16 items passed, 263 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  ir           2 of 2 items passed, 453 s
   OPEN  mutants      1 of 2 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr_top: run once with --record, and commit it
   SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: record; open: mutants

The worst setup path at SS is inside the pilot comparator
(``u_pilot_compare.spread[98]`` to ``partial[20]``). The worst hold path at FF
is a scan path from the ring's received settings into the core's pending
settings, at +9.7 ps.

==================================  ===========  ==============  ==============
figure                              limit        top-05          top-07
==================================  ===========  ==============  ==============
setup slack, func at SS             0            +32.1 ps        +42.4 ps
hold slack, both modes at FF        0            +8.0 ps         +9.7 ps
setup slack, shift at SS            0            +4.44 ns        +4.43 ns
clock slew at TT                    60 ps        23.5 ps         27.1 ps
port registers from the mean, SS    44.4 ps      23.8 ps         14.6 ps
clock latency at SS                                              385 ps
clock skew at SS                                 56.7 ps         50.2 ps
static drop, VDD                    2%           3.02%           1.14%
static drop, VSS                    2%           4.15%           1.06%
DRC markers beyond a stock block    0            0               0
router markers                      0            0               0
LVS opens, shorts and ports         0            0               0
unlisted crossings                  0            531             0
power (workload at TT)                           189.7 mW        189.9 mW
cells (taps and fill aside)                      40,963          41,673
cell area                                        4,850 um2       4,893 um2
SLVT share (flow report)            25%          5.4%            5.6%
utilization                                      57.6%           57.6%
==================================  ===========  ==============  ==============

The bench's workload run measured 32 symbols per cycle and a loop latency of
14 cycles. The whole run took 1,502 s with eight jobs and at most 11.2 GB in
one process.

Not checked
-----------

The DRC deck ran on 221 of the die's 1,102 windows. Beyond them, 141,925
markers lie in the 14 rules that stock blocks break too (113,985 on the
layout of ``top-05``, before the denser M8 and M9 mesh), and these were not
judged. LVS traced metal to the pins of the cells, the tiles and the SRAMs,
since ASAP7 has no LVS deck. The SRAMs' timing, power and drop are estimates
on the kit's typical view and the fixed 3 mW. The top was timed by the tile's
Liberty views, not flat across the two levels. 86 of 15,167 compare points
of the RTL comparison rest on random cycles. The shift mode was not searched
for crossings. The SLVT share comes from the flow's report, since the
sign-off does not count Vt.
