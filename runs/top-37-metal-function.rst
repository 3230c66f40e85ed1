Function of release 1.5: bench, coverage and mutation draws
===========================================================

Release 1.5 changes two ring registers: ID reads 0xC8, and COMMIT bit 1
(REFUSED) records a refused commit. The RTL patch was in place before this
run. The model, the testbench and two cases were patched over the 1.2 sources
(``eco/metal/model.patch``, ``eco/metal/tb.patch``, ``tests/cases/metal``),
and the bench, coverage and mutants of ``cpr_top_metal`` were run on the
release 1.5 sources in ``build/metal/src``:

.. code-block:: text

   signoff run signoff/cpr_top_metal.toml --only lock,design,bench,coverage,mutants -j 8 --out build/so-metal-function
   signoff run signoff/cpr_top_metal.toml --only lock,design,mutants --seed N -j 8 --out build/so-metal-mutants-sN

The seeds ran one at a time after the first run, each on 8 threads.

Cause
-----

The 1.2 bench on the release 1.5 RTL failed its ``ring`` run, since its
register model had no REFUSED bit and waited for COMMIT to read 0 after the
refused commit:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 192 s
           fail run/test=ring: BENCH FAIL, after: mismatch: second commit: COMMIT still reads 02 after 40 polls

Fix
---

The bench's register model now expects ID as the literal 0xC8 and keeps
REFUSED: a refused COMMIT sets it, an accepted one and the ring reset clear
it, and every sweep and every wait for a commit compares both COMMIT bits.
``reset_ring`` makes a refusal before its ring reset in mid-traffic, and
``ring`` sweeps the registers after its refusal.

The cases ``commit_refused`` and ``refused_resets`` carry the ring port in
every ring cycle, and the bench replays them after ``config`` and
``reset_core`` (``+metal=NAME``), since the bench may not have more than
twelve runs. The test cases document lists their contents. A copy of
``commit_refused`` whose ID read was changed to 0xC7 failed the bench
(``ring cycle 13 of the case: ring_out_valid 1, ring_out_data c8, model 1,
c7``).

Results
-------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 694 s
   SIGNOFF PARTIAL cpr_top_metal (not signed off): 5 passed; not run: gatesim, size, equiv, ...

==============================  =====================  =====================
figure                          before (1.2 bench)     after
==============================  =====================  =====================
bench items                     15 of 16               16 of 16
unmutated runs together         14.1 s (ring failing)  19.4 s
coverage, lines and branches    not run                99.2%, 98.9%
==============================  =====================  =====================

The unmutated runs together stay within the bench's 40 s, so its budget in
the design file is unchanged.

=============  ==========  ===========  =====================================================
draw           all         control      survivors
=============  ==========  ===========  =====================================================
no seed        28 of 30    19 of 20     tile 3's valid reset value, status crossing (settle
                                        count bit 5 held at 1; ``status_take`` without
                                        ``request_seen``)
seed 1         27 of 30    17 of 20     status crossing (``settled``, load), ring node's
                                        ``ring_out_valid`` reset, loop filter saturation
                                        bit, commit crossing (``take`` for KI_ACQ), MISSED
                                        view's ``status_take``
seed 2         30 of 30    18 of 20     commit crossing (``take`` for the test phase
                                        cosines), tile 3's valid reset
seed 3         30 of 30    18 of 20     SLIPS view's ``status_take``, commit crossing
                                        (``take`` for the test phase cosines)
=============  ==========  ===========  =====================================================

Every draw passes both bars. No drawn mutant falls in the REFUSED register or
the ID read, so four changes were made by hand in a scratch copy of the RTL
and run with ``config``, ``reset_core`` (each with its case), ``ring`` and
``reset_ring``:

=========================================  ==========================================
change                                     runs that failed
=========================================  ==========================================
REFUSED without its ring reset             ``reset_core`` with ``refused_resets``,
                                           ``reset_ring``
REFUSED never set                          all four
REFUSED not cleared by an accepted COMMIT  ``config`` with ``commit_refused``, ``ring``
ID reading 0xC7                            all four
=========================================  ==========================================

Every survivor is one that the verification document lists for
release 1.4, for the same reason: a fresher status view, which the interface
allows, a reset value or a received copy that no port can show, or a
saturation value that no lane error reaches. Settle count bit 5 held at 1
loads the first snapshot after a core reset after 32 cycles instead of 64,
which is still after the ring has taken any snapshot that the reset left, so
the view is only fresher, as with ``settled`` inverted.

Not checked
-----------

- Gate simulation and the rest of the sign-off were not run.
- The cases read no status register while they run, since the model does not
  time the status handshake. The bench reads the status after each case.
- The 1.2 extra runs (``make check-eco-extra-runs``) were not run on the
  release 1.5 sources.
