Top sign-off after the directed cases
=====================================

The whole sign-off of the top ran on the layout of top-06 with the bench of
top-09, with ``--record``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1533 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout and the other figures are those of both-08. The project's own
checks were not run again after this run, since the layout did not change.
