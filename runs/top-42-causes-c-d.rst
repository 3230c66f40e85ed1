The top's final repair and its margins under the coupling model, traced
=======================================================================

The final repair of the top runs on the routed and extracted layout under
the layout tool's coupling model (``flow/common/route_crosstalk.tcl`` with
the procedures in ``tools/crosstalk_hook.tcl``). On the 1.4 base every
converged trial spent one step of about 3,000 buffers on the star's late
endpoints, and the repair was unstable there: 43 ps short in one build and
3,900 cells in another (run both-31). Release 1.5 ended with +5.9 / +6.0 ps
under the model at the top (run both-38). This record traces both on base A
of release 2.0, the rolled-in RTL with fix (a) only (commit ``b2cde61``),
and reads the flow of release 2.0 (commit ``459c71c``, clean build U of run
both-44) against it.

Base A was built in a worktree of its own. Its crosstalk check
(``make crosstalk-top``) and its final reports gave the coupled and plain
figures and the cell count of trial A of run both-43 exactly. Only reports
were added to that build, and no layout stage ran again. Build U was
only read: its route stage logs, its final reports and netlist, and its
databases after the tree, global routing and the route stage. The endpoints
of A under the bar were traced in a separate layout session on the same
database and SPEF as the check. Each endpoint's worst path was timed
coupled, then the same pins were timed quiet, and each segment's difference
went to the cell that drives it (a cell arc to its own cell, a wire to its
driver). Coupling per net was summed from the SPEF.

.. code-block:: text

   corner  check  plain      quiet      coupled    crosstalk  floor   bar     endpoints  quiet vs plain  coupled/wire fF
   SS      setup  +16.8      +16.8      -53.8      -70.7      +10.0   +0.0        14910  0.00 ps         22537/68453
   FF      hold   +10.3      +10.3      +2.0       -8.4       +5.0    +0.0        14904  0.00 ps         22537/68453
   FAIL crosstalk cpr_top: setup -53.8 ps at SS under coupling, below the bar of +0.0 ps

The final repair at A
---------------------

The repair runs twice, with the power recovery by threshold voltage in
between, and routes and extracts again after every round. At A the routed
database entered it 125.7 ps short of the bar in setup and 36.5 ps short in
hold. The worst endpoint then was ``u_pilot_compare.spread[79]``, which the
first sizes of round 1 mended. After them the star's endpoints in
``u_search_select`` were worst, 50.7 ps short. Round 1 kept -56.5 ps, round
2 kept -48.0 ps, and round 3 was undone for too little gain. The second call
entered at -89.2 ps, kept -47.9 ps after one round and undid the next.
``u_search_select.distance[36]`` was the worst endpoint of every round from
round 2 on. The check then reads -53.8 ps on the final extraction, 6.0 ps
below the repair's last figure on its own working parasitics.

.. code-block:: text

   [INFO FLW-0970] crosstalk repair: cells 27168 -> 28724
   [INFO FLW-0972] crosstalk repair after the recovery: cells 28724 -> 28908

No round at A added a buffer for setup. Its setup steps only resized cells
(338 and 27 in the first call, 4 in the second), and every step after them
was taken back. The 1,740 cells that the repair added are all hold buffers:
1,556 in round 1 against the coupled hold miss of 126 endpoints, and 184 in
the second call, which padded 384 endpoints that met hold only narrowly at
the margin of 0 ps.

The step of about 2,000 buffers comes only in a round that starts within
about 20 ps of the bar, as run both-43 says (at U below, round 4 started
18.4 ps short and spent 2,130 buffers). At A no round started closer than
47.9 ps, so the step never came, and the 1,740 cells that A's repair spent
are hold buffers, not a step on the star. A's repair entered 125.7 ps short,
not 40 to 50 ps, and its rounds ended 48 to 57 ps short.

Endpoints under the bar at A
----------------------------

At SS 220 data endpoints are under the bar (clock pins, which carry the
slack of their launches, left out). Five classes hold them:

===========================  =========  ========  ===========  ==================================================
class                        endpoints  worst     added on     paths
                                        coupled   the path,
                                        (ps)      mean (ps)
===========================  =========  ========  ===========  ==================================================
star out of the tiles        54         -53.8     127.0        ``dist_sum`` to ``u_search_select`` (37),
                                                               ``err_sum`` to ``u_error_sum.error_total`` (9),
                                                               ``err_count`` to ``u_error_sum.reciprocal`` (8)
pilot comparator             70         -39.1     138.7        ``u_delay_buffer`` capture groups to
                                                               ``u_pilot_compare.spread`` (54), its own
                                                               registers (16)
configuration to the tiles   36         -39.6     252.6        ``u_config.pending_*`` to the tiles'
                                                               ``cfg_test_cos``, ``cfg_threshold`` and
                                                               ``cfg_test_sin``
phase loop                   56         -35.9     75.2         ``u_error_sum`` to ``u_loop_filter`` (15), the
                                                               loop filter's own (22), ``acquire`` and
                                                               ``votes`` between the loop and the pilot
                                                               comparator (15), ``u_nco`` (4, two of them to the
                                                               tiles' ``phase_cos``)
feeds and scan               4          -22.8     189.9        ``eq_data`` to ``u_feeder``,
                                                               ``u_feeder.second_pilot`` to a tile's
                                                               ``in_pilot``, ``scan_in`` to two tiles
===========================  =========  ========  ===========  ==================================================

No path of the register ring is under the bar, and no hold endpoint at FF.
The added delay splits by the cell that drives each segment as below, summed
over the 220 worst paths (a stage shared by several paths counts once for
each). Weak repeaters are ``BUFx2``, ``BUFx3`` and ``INVx1`` to ``INVx3``.

==============================================  ==========  =====
source                                          added (ps)  share
==============================================  ==========  =====
weak repeaters, drive x1 to x3 (316 cells)      15,973      52%
scan flops launching onto long wires (66)       6,027       20%
logic gates, a third of it in ``FAx1``          5,147       17%
tile output pins, arc and pin wire (17)         2,579       8%
repeaters of drive x4 and up                    885         3%
==============================================  ==========  =====

On the star's 54 paths the mean is 47.8 ps at the tile's pin, 39.2 ps in
weak repeaters and 39.1 ps in the logic of the sums. The worst path loses
139.6 ps, 86.0 ps of it on one ``BUFx2`` (``rebuffer19188``) that drives
21.8 fF from ``u_tile_5/dist_sum[29]`` to the first adder:

.. code-block:: text

   u_tile_5/dist_sum[29] -> u_search_select.distance[36]   coupled -53.8 ps, quiet on the same pins +85.8 ps
      tile pin (cpr_tile)             +27.3
      rebuffer19188 BUFx2             +86.0
      four FAx1 of the sum            +12.9 together
      _34041_ AO33x2                  +11.9
      six other gates                  +1.4 together

The other classes lose most on weak repeaters too: the configuration paths
215 ps of their 253 ps, the pilot comparator 55 ps and its launching flops
(``SDFHx2`` of the capture groups behind ``BUFx3`` chains) 53 ps. At the
tiles' pins the earlier figure of about 8 ps per fF does not hold as a
proportion. Over all 1,088 timed nets that a tile drives, the added stage
delay is 23.3 ps plus 5.3 ps per fF of the net's coupling (correlation 0.66,
median 31.1 ps, median coupling 1.06 fF). The 17 tile pins on failing paths
lose -7 to +80 ps at 0 to 10.2 fF.

Cause
-----

Without coupling the star's paths out of the tiles have about 60 ps to spare
(``distance[36]`` meets plain setup by 63.5 ps on A's final layout). The
repair on global routes times without coupling and sees that slack. At A it
removed 280 buffers, inserted 129 and sized 573 cells down. The 518
repeaters that A has behind the tiles' ``dist_sum``, ``err_sum`` and
``err_count`` pins went from 65% weak (drive x1 to x3) after the clock tree
to 82% after global routing, and 76% remain so after the final repair
(``rebuffer19188`` was a ``BUFx2`` throughout, and at U it became a
``BUFx3`` on global routes and a ``BUFx6f`` in the final repair). Coupling
then takes about 130 ps from those paths, and the final repair meets a star
whose wires are driven by small cells.

Its sizing steps did not bring ``distance[36]`` within reach, and the repair
takes its buffering step only near the bar. The price that its reports give
for 1% of the period rises as the slack that it reaches nears the bar: 1.5%
to 1.7% of area at 47 to 57 ps short (A, and U's round 1), 2.3% and 2.5% at
26 and 17 ps short, 2.7% in U's round 4. Whether the rounds get within about
20 ps decides between no step and a step of 2,000 to 3,000 cells. Trials
with small changes move the top's coupled setup by up to 30 ps (run top-27),
which is the instability that run both-31 saw on the 1.4 base.

Fix
---

Release 2.0 (``459c71c``) makes the repairs on global routes time the tiles'
arcs late by ``STAR_LATE_DERATE`` (1.2, against the constraints' 5%, about
50 ps on the star's paths out of the tiles) in
``flow/top/global_route_margin.tcl``. The hook after global routing puts the
5% back. The final repair's hold margin ``CROSSTALK_HOLD_MARGIN`` goes from
0 to -1 ps, so it repairs hold only where hold fails and pads no endpoint
that meets it narrowly. Build U also holds fix (b), which changes the clock
tree, and merges the write-mask tie cells after the final repair. Neither
was separated from the two changes here.

In U's global routing the repair started at +5.1 ps (the star's
``u_search_select.distance[17]`` worst) against A's +19.8 ps in the pilot
comparator. It resized 1,665 cells (686 up) and removed or inserted no
buffer. The same 428 repeaters of A's star that U also has stayed 67% weak
after global routing, against 82% at A.

The final repair at U entered 99.8 ps short (worst
``u_tile_3/cfg_test_cos[2]``) and kept -54.8 ps after round 1, about where
A's round 1 ended. Its sizing rounds then kept gaining, to -31.0 and -18.4
ps. Round 4 started 18.4 ps short and took the step: 2,130 buffers and 2,727
resized cells (the worst slack from -12.2 to +1.0 ps in one step, with
``u_search_select.distance[36]`` worst after it). Round 5 reached +19.2 ps,
the power recovery took 4,635 of 5,836 SLVT cells back to LVT, and the
second call kept +12.1 ps with 8 cells resized. Hold needed 163 buffers in
round 1 and 5 in round 4, against A's 1,556 and 184.

.. code-block:: text

   [INFO FLW-0970] crosstalk repair: cells 27380 -> 29686

After U's final repair A's 428 star repeaters are 26% weak. Behind the
tiles' star pins U has 1,141 repeaters, 237 of them weak (21%), against A's
518 and 392 (76%).

The final repair, call by call
------------------------------

Figures are the repair's own, on its working parasitics (coupled setup at SS
and hold at FF, ps).

=============================  ==========================  ==========================
                               A (``b2cde61``)             U (``459c71c``)
=============================  ==========================  ==========================
routed, before the repair      -125.7 / -36.5              -99.8 / -33.9
round 1                        -56.5 / +1.9, 338 resized,  -54.8 / +0.5, 51 resized,
                               1,556 hold buffers          163 hold buffers
round 2                        -48.0, 27 resized           -31.0, 239 resized
round 3                        undone                      -18.4, 92 resized
round 4                                                    +4.3, 2,130 buffers,
                                                           2,727 resized, 5 hold
                                                           buffers
round 5                                                    +19.2, 8 buffers
cells of the first call        27,168 to 28,724            27,380 to 29,686
power recovery, SLVT to LVT    204 of 348                  4,635 of 5,836
second call                    -89.2 to -47.9,             +5.6 to +12.1 / +1.5,
                               184 hold buffers            8 resized
cells after the second call    28,908                      29,686, then 504 tie cells
                                                           left
=============================  ==========================  ==========================

Margins under the model
-----------------------

U's crosstalk check finished while this record was written:

.. code-block:: text

   SS      setup  +58.1      +58.1      +11.8      -46.3      +10.0   +0.0        14910  0.00 ps         22396/68356
   FF      hold   +9.2       +9.2       +1.5       -7.6       +5.0    +0.0        14904  0.00 ps         22396/68356
   PASS crosstalk cpr_top: coupled setup and hold at least +0.0 ps, plain timing above its floors

The repair aims at +10 ps of coupled setup and at the hold margin (0 ps at
A, -1 ps at U) on its own working parasitics, and stops once it meets them.
The check read 6.0 ps less setup than the repair's last round at A and
0.3 ps less at U, and the same hold at both. A repair that closes therefore
hands the check about its setup target and a hold slack near its margin,
which is why the margins under the model stay small. Note that the margin
of -1 ps lets hold end up to 1 ps under the check's bar of 0 ps, so U's
hold under the model rests on the last round's overshoot.

==================  ==============  ===========================  ===========================
                    1.5 top         A                            U
==================  ==============  ===========================  ===========================
coupled setup       +5.9            -53.8                        +11.8
set by              not recorded    ``u_tile_5/dist_sum[29]``    ``u_tile_3/dist_sum[21]``
                                    to ``u_search_select.        to ``u_search_select.
                                    distance[36]``               distance[36]``
coupled hold        +6.0            +2.0                         +1.5
set by              not recorded    ``u_delay_buffer.g_tile[7].  scan link from ``u_delay_
                                    capture_group[25]`` to its   buffer.g_tile[1].capture_
                                    SRAM's ``wdata_in[25]``      group[25]`` to ``u_ring.
                                                                 u_status.snapshot_slips[2]``
setup within 20 ps  not recorded    220 under the bar            41 (13 ``u_search_select``,
of the bar                                                       10 ``u_pilot_compare.
                                                                 spread``)
hold under +5 ps    not recorded    10                           73 (59 in the feeder's
                                                                 groups, 6 SRAM write data)
==================  ==============  ===========================  ===========================

The 1.5 figures are those of run both-38 on the released top. Both builds'
setup margin is set by the star out of the tiles into ``u_search_select``.
At U the path from ``u_tile_3/dist_sum[21]`` runs through a ``BUFx6f``, an
``INVx8`` and an ``INVx6``, where A's path from the same pin ran through an
``INVx3`` and an ``INVx2``. The hold margin moved from the SRAMs' write data
to scan links and register pairs of the feeder (+1.8 to +2.1 ps), which the
final repair at -1 ps no longer pads. Through the tiles' pins hold is
+22.0 ps at A and +19.7 ps at U.

Before and after
----------------

Coupled figures are the crosstalk check's, the rest the flow's reports and
logs.

===================================  ==============  ==============
figure                               A               U
===================================  ==============  ==============
coupled setup / hold at the top      -53.8 / +2.0    +11.8 / +1.5
plain setup / hold                   +16.8 / +10.3   +58.1 / +9.1
cells of the top                     28,892          29,166
SLVT share                           6.0%            4.2%
repair on global routes, start       +19.8           +5.1 (tiles
(estimates)                                          20% late)
last round start short of the bar    -47.9           -18.4
buffers of the final repair, setup   0               2,138
hold buffers of the final repair     1,740           168
repeaters behind the star's pins     518, 76% weak   1,141, 21% weak
===================================  ==============  ==============

Not checked
-----------

- U's endpoints were not traced stage by stage as A's were. Its check
  reports no endpoint under the bar.
- No layout ran for this record. The derate and the hold margin were not
  tried apart on one base, and the trials of run both-43 that did so left
  no logs.
- The quiet timing follows the coupled path's pins but not its transitions,
  so single stages can be off by a few picoseconds. The sum over a path
  equals its change of arrival.
- Why the repair buffers only near the bar is read from its own reports,
  not from the layout tool's notes.
- Which paths set the 1.5 top's +5.9 / +6.0 ps is not in its records, and
  its repair logs were not read.
- The shift mode and TT under the model were not traced.

Commands
--------

.. code-block:: text

   make crosstalk-top FLOW_THREADS=4                                    (A worktree)
   layout session on A's 6_final.odb and 6_final.spef with the check's libraries and hook: each
     endpoint under the bar timed coupled, then quiet through the same pins (own script)
   coupled capacitance per net summed from 6_final.spef (own script)
   masters of the star's repeaters in 4_cts.odb, 5_1_grt.odb and 5_2_route.odb of A and U,
     and the repeaters behind the tiles' star pins in each 6_final.v (own scripts)
