Recorded sign-off of both levels
================================

The whole sign-off ran once more on each level, unchanged since tile-05 and
top-07 apart from the tile's two added bench runs (``reset`` and
``settings``), with ``--record``, so that ``runs/signoff.csv`` holds the
figures that later runs are compared with. The project's own checks ran
after both (``make signoff-checks``).

.. code-block:: text

   SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1419 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing: setup WNS 24.4 ps (func SS), hold WNS 8.2 ps (func FF), over 4 sessions
   FAIL power per SRAM and tile: u_delay_buffer.g_tile[0].u_sram.u_mem is charged 3.158 mW (0.000 internal), expected 3

The top bench caught 22 of 30 mutants against 20 in its first landing,
after its spec-based checks of the frame, counts and quadrant correction.
The per-SRAM power check fails by its 0.05 mW tolerance: the view's internal
power is 0 and the 3.0 mW of the specification is charged, and the report
books the switching of the SRAM's output nets (about 0.16 mW) to the
instance as well. Both stand on the pending list.

==============================  ===========  ===========
figure                          cpr_tile     cpr_top
==============================  ===========  ===========
setup slack, SS                 +21.4 ps     +42.4 ps
hold slack, FF                  +8.2 ps      +9.7 ps
power (workload, TT)            18.56 mW     189.94 mW
cells at synthesis              24,346       17,993
cell area                       3,950 um2    4,893 um2
==============================  ===========  ===========
