Clean sign-off run of the release 1.2 candidate
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``70c003e`` with an empty build folder. It rebuilt the tile and the base top
from the committed 1.1 RTL with the flow of runs top-23 (SRAM clock sources),
made the ECO of the top on the base top's routed database (patches in
``eco/``, ``doc/eco.rst``), built the hand-off views from the ECO top, ran the
whole sign-off of the tile, the base top and the ECO top, and then the
project's own checks on the released (ECO) top. It took 76 minutes on 8
cores, the ECO round itself 11 seconds. Commit ``2e3fe5c`` records its
figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS scan shift cpr_top: 35 chains, 30791 flops, lengths 460 to 1836, 256 bits of each chain out as expected (2092 shifts)
   PASS vt mix cpr_top: SLVT 2152 of 27572 cells (7.8%, limit 25%), LVT 25420, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 350 ps, skew 177.0 ps over 30331 flops, port registers within 16.4 of 44.4 ps; ...
   PASS flat timing: setup WNS 23.2 ps (func SS), hold WNS 9.6 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.22 mW each, own cells 12.51 mW, total 174.53 mW against a sum of 174.53 mW
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps ...
   PASS ECO bench +test=votes: summary: test votes, 7788 checks, 0 mismatches
   PASS ECO bench +test=weak_wrap: summary: test weak_wrap, 4571433 checks, 0 mismatches

All fourteen project checks passed on the released top. The ECO
configuration's frozen check passed with its generated exceptions (86 new
registers, 52 replaced gates) and ``make eco-frozen-check`` found the
committed table equal to the build's. Every goal passed: block power 174.53
mW (at most 175), the top's own routed cells 27,572 (at most 28,000), 436
cells added (at most 465), 895 nets rerouted (at most 1,000), no start cell
moved or resized, and the tile's 26,292 cells. The base top passed its own
configuration with the 1.1 RTL and testbench (174.60 mW, 27,188 cells).

=============================  =====================  =====================
figure                         1.1 (both-20)          1.2 (both-25)
=============================  =====================  =====================
block power at TT, workload    174.78 mW              174.53 mW
tile power                     17.22 mW               17.22 mW
top's own cells power          12.75 mW               12.51 mW
tile cells                     26,292                 26,292
top's own cells                27,326                 27,572 (base 27,188)
cells placed in all            237,662                237,908
tile setup at SS               +31.5 ps               +31.5 ps
top setup at SS                +68.1 ps               +32.7 ps (base +35.2)
flat setup at SS               +35.8 ps               +23.2 ps
hold, tile / top / flat        +9.6 / +9.3 / +9.3 ps  +9.6 / +9.8 / +9.6 ps
SLVT share, tile / top         11.4% / 8.3%           11.4% / 7.8%
clock slew, top                29.1 ps                30.1 ps
port registers from the mean   15.1 of 44.4 ps        16.4 of 44.4 ps
static drop of the top         1.05%                  1.05%
scan flops of the top          30,705                 30,791
=============================  =====================  =====================

The tile is the same layout as in 1.1: its RTL and flow did not change, and
its DEF, netlist and SPEF came out identical. The top's setup slack fell with
the power recovery of run top-23 and the ECO's new path from the copy of
VOTES through the weak test to the SLIPS count. The skew of ``clk`` over all
flops at SS rose from 74.3 to 177.0 ps, within no limit, with the SRAMs'
earlier clocks of run top-23; the port registers stay within 16.4 ps of the
mean.

Crosstalk
---------

``make crosstalk`` timed this build afterwards under the layout tool's
coupling model, as in run top-22 (flow SPEF). The released top reads setup
-245.3 ps at SS and hold -6.0 ps at FF under coupling, against +18.0 and
+10.1 ps without; the tile reads -22.6 and -0.2 ps as in 1.1. The worst
setup delta is a net of the ECO (``eco_net26616``, +186 ps), and the reset
and star nets read up to +79.6 and +110.4 ps at SS. These are the tool's
forecasts; no check judges them, and the README lists them as a known
weakness.

Not done
--------

The release bars passed on this build afterwards (run both-26). DRC checks 221
of 1,102 windows at each top, as in every run.
