Release bars of release 1.3
===========================

The release bars ran on the build of run both-28 (commit ``ca74749``), in
the same clone, with the record of both-28 in its ``runs/signoff.csv``:
``signoff run signoff/NAME.toml --release -j 8 --out <own folder>`` for the
tile, the base top and the ECO top in turn (70 minutes in all), each into a folder of its own so
that the project checks of both-28, which read the record run's folders,
kept their inputs. The project checks are those of both-28.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check found every main figure within 2% of both-28 at all three
configurations, nothing is open in ``signoff/pending``, and every goal of
release 1.3 passed.

DRC on further windows
----------------------

The sign-off's DRC check runs the deck on a sample of 221 of the released
top's 1,102 windows of about 10 um. Besides the default draw of both-28's
run, the check ran three times more on the ECO top of both-28 with ``--only
drc --seed N`` (N = 1, 2, 3), each into its own folder, at 2 threads each
beside the clean run; each took 73 to 74 minutes. All four passed.

=======  =======  =================  ==================  =====================
draw     windows  judged markers     stock markers       stock rules
=======  =======  =================  ==================  =====================
default  221      0                  145,949             14
seed 1   221      0                  147,791             14
seed 2   221      0                  149,041             14
seed 3   221      0                  146,654             14
=======  =======  =================  ==================  =====================

No marker fell in a rule that stock blocks don't break. The windows were
counted as for release 1.1 (run both-21, same script): each window's file
was placed on the 38 x 29 grid of the die by the median centre of its short
shapes, which put 218 to 220 of each draw's 221 files on distinct grid cells.
Pairs of draws shared 97 to 106 windows, and the four draws together covered
499 distinct windows of the 1,102 (up to 507 with the files that shared a
cell), 45% of the top. The other 595 to 603 windows were not checked by any
run.

Commands
--------

.. code-block:: text

   cd <clone of both-28>
   signoff run signoff/cpr_tile.toml --release -j 8 --out <folder>
   signoff run signoff/cpr_top.toml --release -j 8 --out <folder>
   signoff run signoff/cpr_top_eco.toml --release -j 8 --out <folder>
   signoff run signoff/cpr_top_eco.toml --only drc --seed N -j 2 --out <folder>   (N = 1, 2, 3)
