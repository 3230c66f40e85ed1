Clean sign-off run of the release 1.1 candidate
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``0342cec`` with an empty build folder. It rebuilt both levels from the
committed files, with the top's flow of run top-18, the tile's layout flow of
run tile-17 and the tile's priced synthesis of run both-19, built the
hand-off views, ran the whole sign-off of each level and the project's own
checks. It took 40 minutes on 8 cores. Commit ``03bc669`` records its figures
in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS vt mix cpr_tile: SLVT 2994 of 26292 cells (11.4%, limit 25%), LVT 23298, RVT 0, macros 0
   PASS vt mix cpr_top: SLVT 2276 of 27326 cells (8.3%, limit 25%), LVT 25050, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 350 ps, skew 74.3 ps over 30281 flops, port registers within 15.1 of 44.4 ps; ...
   PASS flat timing: setup WNS 35.8 ps (func SS), hold WNS 9.3 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.22 mW each, own cells 12.75 mW, total 174.78 mW against a sum of 174.78 mW
   PASS views cpr_tile: worst model less flat ss -1.47 ps, tt -1.48 ps, ff -1.48 ps ...
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps ...

All thirteen project checks passed, and the release 1.1 goals in the
configurations passed: block power 174.78 mW (at most 175), the top's own
routed cells 27,326 (at most 28,000) and the tile's 26,292 (at most 26,879).

===========================  =====================  =====================
figure                       1.0 (both-14)          1.1 (both-20)
===========================  =====================  =====================
block power at TT, workload  186.68 mW              174.78 mW
tile power                   18.56 mW               17.22 mW
top's own cells power        13.87 mW               12.75 mW
tile cells                   26,879                 26,292
top's own cells              36,997                 27,326
cells placed in all          252,029                237,662
tile setup at SS             +21.4 ps               +31.5 ps
top setup at SS              +38.4 ps               +68.1 ps
flat setup at SS             +24.4 ps               +35.8 ps
hold, tile / top / flat      +8.2 / +8.9 / +8.2 ps  +9.6 / +9.3 / +9.3 ps
SLVT share, tile / top       16.8% / 9.9%           11.4% / 8.3%
===========================  =====================  =====================

The skew of ``clk`` over all flops at SS rose from 44.9 to 74.3 ps, within no
limit; the port registers lie within 15.1 ps of the mean (limit 44.4 ps).

Not done
--------

The release bars (``--release``) and the DRC runs with three further seeds
were started on this build and stopped unfinished when the session ran out,
so release 1.1 is not yet made. The integration notes still give the figures
of both-14.

Both were done afterwards on this build, in run both-21, which made release
1.1.
