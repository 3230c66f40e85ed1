Mutation draws of seeds 1 to 3 and cases for their survivors
============================================================

The sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic, and ``--seed N`` draws others. Release 1.3 had run seed 2 and
two further seeds on the released top only, and seed 1 failed its bar there.
This run drew seeds 1, 2 and 3 at the tile, the base top and the released
(ECO) top, on the RTL, each into a folder of its own:

.. code-block:: text

   signoff run signoff/NAME.toml --only lock,design,mutants --seed N -j 3 --out <folder>/NAME-sN

The first round ran on the cases and testbenches of release 1.3 (commit
``286c4b7``), the second on those of this run (commit ``5d9426e``; the
commits after it change only comments and documents). One run went at a
time, each on 3 threads.

Seed 1 failed at both tops, with 23 and 24 of 30 caught against a bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 659 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
   FAIL  mutants      1 of 2 items passed, 749 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Cause
-----

Most survivors sat in logic that no case drove into a visible state. No case
committed a THRESH other than its reset value, so a tile's threshold copy that
never loads survived (base seed 2), and the corner threshold left too few
outer-ring symbols per beat to reach a reciprocal of the error count made
wrong for one count (seed 3). Every case starts its traffic with a
pilot after a reset, so the tiles' reset copies of the test phases were never
used (seed 1, tile 5's search sine). The test phase of candidate 1 always had
a sine of 0, so no product bit of its search rotation was seen (seeds 1 and 3).
No pilot split its votes closely enough for a count wrong by two to change a
decision (base seed 1). The committed KI_ACQ arrived after the last
acquisition of ``acquire`` (base seed 2). At the tile, only the bench's own
``reset`` run had a reset too short to flush the pipeline (one cycle), and
it did not show a lane's outer-ring flags without their reset (tile seed 1).
The ECO's bench never took MISSED past 255 (ECO seed 1).

Fix
---

The cases were extended from the specification and written again by the
model (``make cases``), with no change to the RTL, the draws or the locked
benches: THRESH 5400 in ``config``, 60 beats ahead of the first pilot in
``reset_core``, 20 split pilots in ``quadrant``, a second commit of test
phases away from zero and 128 tie beats on rounding steps in ``search_zero``,
a second jump of 41 degrees in ``acquire``, and resets of one and two cycles in
``tile_random``. The ECO's bench reads MISSED across its carry at the end of
``reset_ring`` (``eco/tb.patch``). The verification document lists each case.

The resets of ``tile_random`` were taken out again before the release
(commit a274625): the case is the workload whose activity the tile's
synthesis prices, and they grew the synthesized tile by 329 cells. The
tile's row of seed 1 below is therefore that of the draws, not of the
release, which keeps the 1.3 case (19 of 20 in control logic, the lane's
flag register without its reset surviving). The generator's comment and
the ECO model patch that was written again against it (line numbers only)
are not in the release either.

Seed 1 then passed at the base top (26 of 30, 17 of 20) and the ECO top (27
of 30, 17 of 20):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 621 s
   PASS  mutants      2 of 2 items passed, 795 s

=================  ====  ===============  ===============  ========================================
configuration      seed  all, before to   control, before  survivors after
                         after            to after
=================  ====  ===============  ===============  ========================================
``cpr_tile``       1     30 to 30         19 to 20         none
``cpr_tile``       2     30 to 30         20 to 20         none
``cpr_tile``       3     30 to 30         20 to 20         none
``cpr_top``        1     23 to 26         17 to 17         status crossing (2), ring node, MISSED
                                                           view (2), loop filter, commit crossing
``cpr_top``        2     30 to 30         15 to 17         commit crossing (2), tile 3's valid
``cpr_top``        3     27 to 29         15 to 15         MISSED high byte, commit crossing (2),
                                                           SLIPS and OFFSLOT latches, SLIPS view
``cpr_top_eco``    1     24 to 27         17 to 17         status crossing (2), ring node, MISSED
                                                           view, loop filter, commit crossing
``cpr_top_eco``    2     30 to 30         18 to 18         commit crossing, tile 3's valid
``cpr_top_eco``    3     28 to 30         17 to 17         SLIPS view, commit crossing, tile 4's
                                                           search copy
=================  ====  ===============  ===============  ========================================

Counts are of 30 mutants over all modules and 20 in control logic. The
verification document gives each survivor's place, change and reason.

The benches and coverage ran on the new cases with ``--only
lock,design,bench,coverage -j 3``:

=================  ============  ==================  ===========================
configuration      bench items   coverage            bench runs together,
                                 (lines, branches)   before to after
=================  ============  ==================  ===========================
``cpr_tile``       6 of 6        100%, 100%          0.29 to 0.37 s
``cpr_top``        16 of 16      99.1%, 98.9%        7.2 to 7.8 s
``cpr_top_eco``    16 of 16      99.2%, 98.9%        11.5 to 15.7 s
=================  ============  ==================  ===========================

The time of the runs together is the sum of the simulator's wall times of the
unmutated runs that the mutation check of seed 1 makes, under the load of its
other two threads, against the limit of 40 s.

Not checked or still open
-------------------------

- Gate simulation and the rest of the sign-off were not run, since no RTL
  changed. The new cases run on netlists only at the next whole sign-off.
- The ECO's second-round seed 3 left a mutant that a case could show: tile 4's
  search copy of the test phase sines loaded in every cycle, which gives the
  beat right before an applying pilot the new sines one cycle early. No case
  holds a tie beat of the old test phases in that slot. It was found too late
  for another round of all nine draws.
- Four survivors at the base top need a change of a locked bench file (KP
  written in flight, the MISSED view from 256 on, the SLIPS and OFFSLOT latches
  read with another read between). The ECO's bench covers all four.
- The model tests (``make model-test``, 35 passed, and ``make
  eco-model-test``, 55 passed) ran once on the final model. ``make
  check-eco-extra-runs`` (``votes`` and ``weak_wrap``) was not run again.
- A product bit of a search rotation is caught only where the symbols of
  ``search_zero`` set it, so another seed may still draw one that survives.
