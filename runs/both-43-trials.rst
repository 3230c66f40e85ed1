Trials of release 2.0: the top's final repair, its margins and the goals
========================================================================

Each trial is a whole flow of the top from the rolled-in netlist, with the
tile as released (its DEF equal to the 1.5 release build's), at the flow's
thread counts (tile 5, top 4). The trials ran side by side in worktrees of
commits between ``b2cde61`` and ``459c71c``, each with a build folder of its
own, and were judged by sign-off's extraction and power (partial runs, each
in a folder of its own), the project's clock skew check and its crosstalk
check at the top. Trial A is the rolled-in base with fix (a); runs top-41
and top-42 trace causes (b) to (e) on it.

The build folders of these trials were lost when the machine was restarted
during the work. The figures below were read from their reports at the time
and are not backed by logs in this record. The chosen flow (trial U) was
then committed (``459c71c``) and built again from a clean checkout in run
both-44, which gives the figures of record; its cell count and plain slack
equal those of trial U below.

Power here is the top's own cells and the SRAMs at TT on the sustained
workload, from sign-off's power run. On the build of release 1.5 the same
figure is 38.13 mW; the block adds 8 x 17.28 mW of tiles. Coupled figures
are those of the crosstalk check at the top (setup SS, hold FF, flow SPEF,
functional mode).

Trials
------

==  ===============================================  ==============  ==============  =======  ==========================================
    flow                                             coupled         plain           cells    remark
                                                     setup / hold    setup / hold
==  ===============================================  ==============  ==============  =======  ==========================================
A   roll-in and fix (a)                              -53.8 / +2.0    +16.8 / +10.3   28,892   skew 35.4 ps, port registers 21.1 ps
B   A, price of area 5 in the final repair           -44.9 / n.r.    n.r.            n.r.
C   A, repairs on global routes under the model      n.r.            n.r.            n.r.     stopped at an SLVT share of 15.9%, over
                                                                                              the check's 12%
D   A, final repair free to change wire layers       -53.8 / +2.0    +16.8 / +10.3   28,892   equal to A
F   A, price of area 30                              -53.8 / +2.0    +16.8 / +10.3   28,892   equal to A
G   A, price of area 10                              -53.8 / +2.0    +16.8 / +10.3   28,892   equal to A
J1  A, tiles' arcs 15% late in the repairs on        n.r.            n.r.            31,417   SLVT share 17.4%, over the check's 12%
    global routes
J2  J1, hold margin of the final repair -1 ps        -26.7 / n.r.    n.r.            28,112
M   J2 with 20% late, and fix (b)                    +11.8 / +1.5    +58.1 / +9.2    29,670   skew 29.0 ps, port registers 13.7 ps,
                                                                                              SLVT 4.1%
N   M, hold margin before routing -30 ps             -5.6 / n.r.     n.r.            27,597
T   M, one tie cell per write mask at floorplan      +10.5 / +0.6    n.r.            29,105   port registers 24.0 ps, over the goal
U   M, one tie cell per write mask after the final   n.r.            +58.1 / +9.1    29,166   SLVT 4.2%, the rest in run both-44
    repair
==  ===============================================  ==============  ==============  =======  ==========================================

n.r.: not read, since the trial had already failed on the figure shown.
Skew is over all flops of both levels at SS, and the port registers' figure
their farthest distance from the mean arrival, both by the project's clock
skew check. Trial M's figures at FF were 24.9 and 11.0 ps. Four more
variants of M (named O, Q, R1 and R2 at the time: other hold margins and
repair orders) either did not close under the model or broke the SLVT check;
their figures are not kept.

Findings
--------

Trial A met the plain floors with 28,892 cells but stopped 53.8 ps short
under the model. The price of area decided nothing (B, F, G), nor did the
layers that the final repair may use (D). The final repair spends a step of
about 2,000 cells only in a round that starts within about 20 ps of the
bar, and at A its rounds ended 48 to 57 ps short, on the star's paths out of
the tiles (run top-42). Repairing under the model already on global routes
(C) raised the SLVT share to 15.9%, over the check's 12%, and the trial was
stopped.

The repairs on global routes therefore see the tiles' arcs late, so that
the star's paths out of the tiles get the margin that coupling takes from
them later (run top-42). At 15% (J1) the final repair spent
31,417 cells and 17.4% SLVT, since its hold repair padded with a 0 ps margin
every endpoint that met hold only narrowly, about 1,400 buffers. With the
hold margin just under 0 ps (J2) it repaired only failing endpoints, and the
cells fell to 28,112, but setup stopped 26.7 ps short. At 20% with fix (b)
(M) the top closed with margin: +11.8 / +1.5 ps coupled, 29,670 cells, SLVT
4.1%, power 37.745 mW against A's 37.797 mW. A larger hold padding before
routing (N) saved cells but lost the bar.

Each SRAM's write mask was tied high by one tie cell per bit, 512 of the
top's 515 tie cells. Merged at floorplan (T), placement split them again (still 515) and
moved ``u_pilot_compare.offset`` away from the mean arrival (24.0 ps, over
the 22 ps goal). Merged after the final repair (U), 504 tie cells left and
only their nets were routed again:

.. code-block:: text

   [INFO FLW-0980] write-mask tie cells merged: 504 removed

The detailed router ended with 0 violations, the SLVT share was 4.2% and
the plain slack +58.1 / +9.1 ps. Trial U is the flow of release 2.0.

Goals
-----

The goals of ``cpr_top`` were fixed from trial U before the sign-off layout,
in ``signoff/cpr_top.toml`` and the project's checks:

=================================  =============  ============  ==============
figure                             1.5            trial U       goal of 2.0
=================================  =============  ============  ==============
top's own cells, spares included   30,895         29,166        at most 29,300
block power at TT                  176.35 mW      about 176.0   at most 176.351
clock skew over all flops, SS      58.3 ps        29.0 (M)      at most 45
port registers from the mean       28.9 ps        13.7 (M)      at most 22
clock slew                         26.7 ps        n.r.          at most 60
plain setup / hold at the top      +65.1 / +9.5   +58.1 / +9.1  +10 / +5
under the model at the top         +5.9 / +6.0    see both-44   0 / 0
=================================  =============  ============  ==============

The cell goal keeps a margin of 134 cells (0.5%) over the trial, within the
architecture's estimate of 29,500. The power figure is trial M's 37.745 mW
and the tiles' 138.24 mW; trial U differs from M by 504 tie cells, which
draw no switching power.

Not checked
-----------

- The trials' logs and databases were lost with the build folders, so this
  record holds no report excerpts of them.
- Trial U's skew, crosstalk and power were not read before the machine was
  restarted; run both-44 reads them on the same flow.
- No trial was repeated; the flow repeats exactly at a fixed thread count
  (a rebuild of trial T from main's commit gave trial T's cells exactly).
