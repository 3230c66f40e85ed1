Release bars of release 1.2
===========================

``make signoff SIGNOFF_ARGS=--release`` ran on the build of run both-25
(commit ``70c003e``), with the figures that both-25 recorded in
``runs/signoff.csv``. Nothing was rebuilt: the three sign-off runs and the
project's checks ran again under the release bars. It took 74 minutes on 8
cores.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every main figure of the three configurations lay within 2% of the recorded
run, every goal passed (at the ECO top: block power 174.53 mW, 27,572 own
cells, 436 cells added, 895 nets rerouted, no start cell moved), nothing was
open, and all fourteen project checks passed again with the figures of
both-25. This made release 1.2: the build of commit ``70c003e``.

The DRC deck again checked 221 of 1,102 windows at each top, the same draw as
in both-25; no further seeds were run on the 1.2 tops. The mutant draws left
the survivors that ``doc/verification.rst`` lists.
