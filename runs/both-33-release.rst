Release bars of release 1.4
===========================

The release bars ran on the build of run both-32 in the same clone, at
commit ``b0b9c06`` (the build's commit ``ed338fe`` with the clock skew
check mended), with the record of both-32 in its ``runs/signoff.csv``:
``signoff run signoff/NAME.toml --release -j 8 --out <own folder>`` for the
tile, the base top and the ECO top in turn (80 minutes in all), each into
a folder of its own so that the project checks of both-32, which read the
record run's folders, kept their inputs. The project checks are those of
both-32.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check found every main figure within 2% of both-32 at all three
configurations (15, 21 and 21 items), nothing is open in ``signoff/pending``,
and every goal of release 1.4 passed (3, 6 and 11 goals).

No further DRC draws were made on the 1.4 tops: each sign-off run checked
its default sample of windows. The CI script (``.ci/run``) passed on a fresh
clone of commit ``e463b1c`` with an empty home folder in 22 minutes; later
commits change only documents and run records.
