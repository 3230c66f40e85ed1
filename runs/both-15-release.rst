Release 1.0
===========

The release bars ran on the build of the clean run both-14, after commit
``ac213e3`` had emptied ``signoff/pending`` and recorded both-14's figures in
``runs/signoff.csv``. ``make signoff SIGNOFF_ARGS=--release`` ran in the
checkout of that run at ``ac213e3``. Nothing was rebuilt, since no input of
the flow had changed since ``4d112cb``, so the sign-off read the layouts,
netlists and views of both-14. It took 41 minutes on 8 cores.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat timing: setup WNS 24.4 ps (func SS), hold WNS 8.2 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: 8 SRAMs at 3.000 to 3.000 mW of their own, charged 3.028 to 3.046 mW ...
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps at 20 ps input slew and 10 fF load; ...

With the release bars nothing may be open, and the record check now ran as
well: every main figure of both levels lay within 2% of both-14's record
(15 of 15 items at the tile, 21 of 21 at the top). All thirteen project
checks passed again. The figures are those of both-14.

Release 1.0 is this build at commit ``ac213e3``: both levels signed off, the
hand-off views of both levels from ``make handoff``, and the integration
notes in ``doc/integration.rst``. No ``[[fault]]`` is listed, so the faults
check had nothing to plant; the three surviving mutants of the top (run
top-09) and the known weaknesses in the README stand.
