Clean sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``4d112cb`` with an empty build folder (``build/`` linked to an empty folder
outside the checkout). It synthesized, placed, routed and streamed out both
levels from the committed files, built the hand-off views of both, ran the
whole sign-off of each level and then the project's own checks. It took
51 minutes on 8 cores. This is the run that the README's target table
quotes.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan shift cpr_tile: 4 chains, 3334 flops, lengths 833 to 834, 256 bits of each chain out as expected (1090 shifts)
   PASS scan shift cpr_top: 35 chains, 30705 flops, lengths 424 to 1805, 256 bits of each chain out as expected (2061 shifts)
   PASS reset cpr_top netlist: 6 outputs known in all 1927 samples after reset (300 cycles of fec_valid high, 8 cycles of ring_out_valid high)
   PASS vt mix cpr_top: SLVT 3662 of 36997 cells (9.9%, limit 25%), LVT 33335, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 404 ps, skew 44.9 ps over 30281 flops, port registers within 19.1 of 44.4 ps; ...
   PASS flat timing: setup WNS 24.4 ps (func SS), hold WNS 8.2 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: 8 SRAMs at 3.000 to 3.000 mW of their own, charged 3.028 to 3.046 mW with 0.028 to 0.046 mW on their output nets, ...
   PASS views cpr_tile: worst model less flat ss -1.19 ps, tt -1.21 ps, ff -1.25 ps at 20 ps input slew and 10 fF load; ...
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps at 20 ps input slew and 10 fF load; ...

All thirteen project checks passed, so the design is signed off on this
commit. The tile came out with the cell count and slacks of run both-08, and
the top with those of the layout of run top-12. Its ``--record`` renewed
``runs/signoff.csv``, where only the top's figures moved.

SRAM power
----------

The project's power check per SRAM had failed since run both-08, reading
3.158 to 3.179 mW against 3.0 mW. The top's drop analysis draws, at each
instance, that instance's row of the power report plus the configuration's
``power.macro_mw``. In both-08 the SRAM row was 0.129 mW of the kit's leakage
plus 0.029 to 0.050 mW of switching on the SRAM's output nets, so the
analysis charged each SRAM 3.158 to 3.179 mW, and the check read that same
figure. The specification's 3 mW is the SRAM's whole own power, so the
leakage was counted twice. The run-time SRAM view now carries neither the
kit's internal power nor its leakage, and the check compares the SRAM's own
power (internal, leakage and ``power.macro_mw``) with 3.0 mW within the
report's rounding of 0.001 mW. The switching of the output nets belongs to
the top's wiring; the analysis still draws it at the SRAM's pins, which is
where its current flows. The check was seen to fail on a view with the
kit's leakage and on configurations that add 2 or 4 mW (its tests in
``make checks-test``), and on the report of both-08 before the view changed.
No tolerance was widened: it went from 0.05 mW to 0.001 mW.

==================================  ==============  ==============
figure                              both-08         both-14
==================================  ==============  ==============
SRAM own power (check)              3.129 mW        3.000 mW
SRAM charge in the drop analysis    3.158-3.179 mW  3.028-3.046 mW
top power at TT, workload           189.94 mW       186.68 mW
top drop, VDD / VSS                 1.14 / 1.06 %   1.25 / 1.25 %
==================================  ==============  ==============

The drop rose with the new SRAM clock drivers of top-12, whose worst point
is now the ``BUFx12f`` that clocks the SRAM of tile 4 (8.76 mV).

Figures before and after
------------------------

====================================  ===========  ===========
figure                                both-08      both-14
====================================  ===========  ===========
cpr_tile setup slack, SS              +21.4 ps     +21.4 ps
cpr_tile hold slack, FF               +8.2 ps      +8.2 ps
cpr_top setup slack, SS               +42.4 ps     +38.4 ps
cpr_top hold slack, FF                +9.7 ps      +8.9 ps
cpr_top cells of its own              41,673       36,997
cpr_top cell area of its own          4,893 um2    4,393 um2
cpr_top wire length                   485,349 um   457,387 um
clock skew across the levels, SS      54.2 ps      44.9 ps
flat timing, setup / hold             +24.4/+8.2   +24.4/+8.2
====================================  ===========  ===========

The flat timing's worst paths lie inside the tiles, which did not change.

Not checked
-----------

The DRC deck ran on 221 of the top's 1,102 windows, as on every run. The
kit has no antenna rules and no LVS deck beyond tracing metal to the pins.
Three mutants of the top survive (run top-09). Figures that rest on the SRAM
view are estimates.
