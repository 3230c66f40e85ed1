cpr_top first sign-off
======================

The whole sign-off ran on the routed top of ``top-04-route`` (the final DEF
and the GDS merged with the tile's GDS), in both modes at SS, TT and FF with
extracted parasitics. Each tile was timed by its Liberty views and counted
with the power of its own sign-off run. The tile's own run had passed on the
same GDS and RTL.

Result
------

Timing, the clock checks, routing, DRC and LVS passed. Three checks failed
and one stayed open.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed, 104 s
           fail unlisted/func: 531 crossings with no [[crossing]] entry: u_ring.u_commit.commit_acknowledge (clk) to u_ring.u_commit.u_acknowledge_sync.stage1 (ring_clk), ...
   FAIL  ir           0 of 2 items passed, 518 s
           fail drop/VDD: 3.018 % (at most 2), 21.1 mV at u_tile_1 (65.796, 110.817)
           fail drop/VSS: 4.1527 % (at most 2), 29.1 mV at u_delay_buffer.g_tile[0].u_sram.u_mem (352.588, 40.896)
   OPEN  mutants      1 of 2 items passed, 1490 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr_top: run once with --record, and commit it
   SIGNOFF FAIL cpr_top (not signed off): 26 passed; failed: crossings, ir, record; open: mutants

Diagnosis
---------

The crossings were those of the design, which the sign-off configuration did
not list yet: the request and acknowledge levels of the ring's commit and
status handshakes, the settings and status words that those handshakes
qualify, and the two low bits of every tile's ``err_sum``. Those bits are
constant zero, so the tile's timing view gives them no clock.

The drop came from the top's M9 mesh and the feed points. The bumps stood
43.2 um apart along each rail, each fed one M9 strap of 1.6 um (0.4 ohm a
square), and the straps of M8 and M9 stood at 21.6 um. A tile draws 26.5 mA
at 0.7 V, so each bump's current ran tens of microns along one thin strap.
There were 40 VSS bumps against 54 for VDD, and none beside the rear SRAMs
at the east edge, which is where VSS dropped most.

The mutant score belongs to the testbench and was already listed as pending.
The record needs a run with ``--record``, which is not part of this work.

==================================  ===========  ==============================
figure                              limit        measured
==================================  ===========  ==============================
setup slack, func at SS             0            +32.1 ps
hold slack, both modes at FF        0            +8.0 ps
setup slack, shift at SS            0            +4.44 ns
clock slew at TT                    60 ps        23.5 ps
port registers from the mean        44.4 ps      23.8 ps
clock latency at SS                              366 ps
clock skew at SS                                 56.7 ps
static drop, VDD and VSS            2%           3.02%, 4.15%
DRC markers beyond a stock block    0            0 (221 of 1,102 windows)
router markers                      0            0
LVS opens, shorts and ports         0            0
power (workload at TT)                           189.7 mW
cells (taps and fill aside)                      40,963
utilization                                      57.6%
==================================  ===========  ==============================

The whole run took 1,678 s with eight jobs and at most 11.8 GB in one
process. The fixes follow in ``top-06-supply-mesh``.

Not checked
-----------

The DRC deck ran on 221 of the die's 1,102 windows. LVS traced the metal
to the pins of the cells and the tiles, and the tiles' insides rest on their
own run. The SRAMs are black boxes in DRC and LVS, and their timing and power
are estimates. The top was timed by the tile's Liberty views, not flat. The
shift mode was not searched for crossings.
