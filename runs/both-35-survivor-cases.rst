Cases for the tile's lane flag survivor and the ECO's search copy survivor
==========================================================================

Two survivors of the release 1.4 draws could be shown at a port but had no
case. The tile's seed 1 left lane 1's outer-ring flags without their reset
(``cpr_lane.sv:83``), since the short resets that caught it in release 1.3
were taken out of ``tile_random``, the tile's synthesis workload. The ECO's
seed 3 left tile 4's search copy of the test phase sines loading in every
cycle (``cpr_tile_config.sv:47``), which gives the beat right before an
applying pilot the new sines one cycle early, and no case held a tie beat of
the old test phases in that slot.

Cause and fix
-------------

The tile's bench only loaded ``tile_random`` from the model, and its own
``reset`` run sends no outer-ring beats ahead of its one-cycle reset. The new
case ``tile_resets`` holds ten resets of one and two cycles in mid-traffic,
with outer-ring symbols in the six beats ahead of each and acquisition off
around eight of them, and the bench runs it by name as a fourth run (design
file only, the bench is unchanged). The generator's tile loop was split so
that both tile cases share the model run, and ``tile_random`` comes out
byte-identical.

The ECO's case ``handover_tie``, written by the patched model
(``eco/model.patch``), commits the test phases to 3 degree steps and back.
The last beat ahead of each applying pilot is a tie beat of the old set, with
one symbol in each tile whose distances under either mix of old and new
halves let another candidate win. The ECO's bench runs it after
``search_zero`` with ``+then=handover_tie``, so it keeps twelve runs and no
bench patch was needed. ``make cases`` and the patched generator wrote every
earlier case byte-identically (``git diff`` empty, ``acquire_step`` compared
with ``diff -r``).

Runs
----

Each run used the sign-off command on the RTL with its own folder:

.. code-block:: text

   signoff run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --seed 1 -j 3 --out build/surv/tile-s1-before
   signoff run signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --seed 1 -j 3 --out build/surv/tile-s1
   signoff run signoff/cpr_top_eco.toml --only lock,design,bench,coverage,mutants --seed 3 -j 3 --out build/surv/eco-s3

The first ran on the release's cases, the other two with the new ones (after
``make eco-src`` for the ECO).

.. code-block:: text

   cpr_tile, before:
   PASS  mutants      2 of 2 items passed, 104 s
           note: survivor 100 (control): rtl/cpr_lane.sv:83: rst_n_q stuck at 1 as the condition
           of 'if (reset) begin', in the logic of g_lane[1].u_lane.outer
   cpr_tile, after:
   PASS  bench        7 of 7 items passed, 28 s
   PASS  mutants      2 of 2 items passed, 97 s
   100,control,caught,test=tile_resets,...
   cpr_top_eco, after:
   PASS  bench        16 of 16 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 1098 s
   106,control,caught,"test=search_zero,then=handover_tie",...cpr_tile_config.sv:47:
       u_tile_4.u_config.load_search stuck at 1 ... in the logic of u_tile_4.u_config.search_sin
   mismatch: cycle 558 fec_data: 13 symbols differ, first symbol 3 is (36, -18), expected (37, -17)
   mismatch: cycle 1198 fec_data: 31 symbols differ, first symbol 0 is (7, -20), expected (8, -20)

All three ended in SIGNOFF PARTIAL, as ``--only`` leaves the other checks
out. The two mismatches are the outputs of the two tie beats (cycles 458 and
1098 of ``handover_tie`` plus the latency of 100 cycles).

=====================================  =========================  ===============
figure                                 before                     after
=====================================  =========================  ===============
tile seed 1, all / control caught      30 / 19 of 20              30 / 20 of 20
ECO seed 3, all / control caught       30 / 17 of 20 (both-30)    30 / 18 of 20
tile bench, runs and simulator time    3, 0.40 s                  4, 0.38 s
ECO bench, runs and simulator time     12, 15.7 s (both-30)       12, 17.7 s
tile coverage, lines / branches        100 / 100%                 100 / 100%
ECO coverage, lines / branches         99.2 / 98.9% (both-30)     99.2 / 98.9%
=====================================  =========================  ===============

The ECO draw of this run also held tile 3's search copy of the cosines
loaded in every cycle, which ``handover_tie`` caught as well. Its two
survivors are those of both-30 that no port shows (the SLIPS view's take
and the commit crossing's take for the cosines).

Not checked
-----------

- The ECO's draw of seed 3 was not run on the release's cases here, so its
  before figures are those of both-30. The base top's bench is locked and
  cannot chain a case, so ``handover_tie`` does not run at ``cpr_top``.
- No gate simulation or other sign-off check was run, since no RTL changed.
  The new cases run on netlists at the next whole sign-off.
- Other seeds were not drawn.
- ``make eco-src`` does not rebuild its copy when only ``tests/cases``
  changes, so the copy was renewed by hand (``rm build/eco/src/applied``)
  before the ECO run.
