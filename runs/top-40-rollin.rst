Release 2.0 roll-in: sources, bench and mutation draws of cpr_top
==================================================================

Commit ``f829acb`` makes the release 1.2 and 1.5 patches of the RTL, the
model and the testbench the main sources, and removes the patches, the ECO
and metal rounds and their sign-off configurations. This run checks the
roll-in on a clean checkout of ``459c71c``, whose RTL, model, testbench,
design file and top, ECO, metal and tile cases are unchanged since
``f829acb``. The reference is release 1.5 at ``34eb443``, whose sources were
built there by ``make metal-src``: ``eco/*.patch`` on a copy of ``rtl/``,
``tb/``, ``model/`` and ``tests/cases`` (``build/eco/src``), then
``eco/metal/*.patch`` on a copy of that (``build/metal/src``). Both
checkouts were worktrees with build folders of their own outside the
checkout. Every run used at most 4 threads.

Sources
-------

The 25 files of ``rtl/`` equal the 25 files of the 1.5 ``build/metal/src/rtl``
byte for byte (``diff -r`` gives nothing, and no file is on one side only).
``cpr_top_tb.sv``, ``cpr_tile_tb.sv`` and the three model files equal the
1.5 copies too.

For the top's logic, the 1.5 RTL was synthesized as the top's synthesis does
it (``SYNTHESIZE``, tile as a box, the flow's SRAM view), and that netlist was
proved equal to a reference written from the 2.0 RTL by ``EQUIVALENCE`` of
``tools/tools.mk``, with ``clk`` and ``ring_clk`` listed and pulses on clocks
and resets not looked for. A scratch make file outside the repository set
the variables. The same was run the other way round (2.0 netlist against a
1.5 reference), and the two netlists are byte for byte equal (18,578 cells,
4,120 registers). A scratch copy of the 2.0 RTL whose ID reads 0xC7
(``RING_ID`` in ``cpr_pkg.sv``) was then the reference against the same 1.5
netlist:

=====================================  ===========  ==========================================
reference against netlist              verdict      compared
=====================================  ===========  ==========================================
2.0 RTL against 1.5 netlist            equal        3,241 points: 559 output bits, 138
                                                    register inputs, 2,544 pins of 16 boxes
1.5 RTL against 2.0 netlist            equal        3,241 points, as above
2.0 RTL with ID 0xC7 against 1.5       not equal    ``ring_out_data[0]`` differs after 12
netlist                                             cycles, 4 register input bits differ
=====================================  ===========  ==========================================

Each side has 4,166 state elements (the 4,120 registers and the 46 clock
gates), and every one has a partner of the same name on the other side. As in the project's flow, the proof leaves the
registers free and does not claim them one to one. A run of the same job
that asked for one-to-one registers gave no answer, because the top's clock
gates (46 in the reference) found no partner as registers, so one-to-one
pairing is not shown.

Cases
-----

.. code-block:: text

   python3 model/cpr_stimulus.py --out <scratch folder>

The model wrote 66 files in 64 s (top, eco, metal and tile cases, among them
``top/votes`` with 3,739 cycles). All 66 equal the files of ``tests/cases``
byte for byte, none differs, and the model wrote none that the checkout
lacks. The 53 other files under ``tests/cases`` (checks, floorplan,
metal_checks, release_compare, spares and the README) are not written by the
model and were not compared. Against 1.5, the committed top, eco, metal and
tile cases are equal, except that ``top/votes`` is new and the ECO round's
``eco/changes.txt`` and ``eco/spares.txt`` are gone.

Bench, coverage and mutants
---------------------------

.. code-block:: text

   signoff run signoff/cpr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out <own folder>/function
   signoff run signoff/cpr_top.toml --only lock,design,mutants --seed N -j 4 --out <own folder>/mutants-sN

The seeds ran one at a time after the first run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 643 s
   PASS  coverage     3 of 3 items passed, 647 s
   PASS  mutants      2 of 2 items passed, 1085 s
   figures: bench_symbols_per_cycle=32 bench_sustained_start_ns=1208.9 bench_sustained_end_ns=3370.4 bench_loop_latency_cycles=14 bench_cycles=4015 bench_symbol_errors=0
   SIGNOFF PARTIAL cpr_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

==============================  =====================  =====================
figure                          1.5 (cpr_top_metal)    2.0 (cpr_top)
==============================  =====================  =====================
bench items                     16 of 16               16 of 16
unmutated runs together         19.4 s                 19.1 s
coverage, lines                 99.2%                  99.16% (709 of 715)
coverage, branches              98.9%                  98.94% (280 of 283)
==============================  =====================  =====================

The three branches left uncovered are saturation arms of the loop filter
(``cpr_loop_filter.sv`` lines 102, 169 and 171). The report names four of
the six lines left uncovered, all in those arms (102, 103, 169 and 170).

=============  ============  ============  ============  ============
draw           all, 1.5      all, 2.0      control, 1.5  control, 2.0
=============  ============  ============  ============  ============
no seed        28 of 30      28 of 30      19 of 20      19 of 20
seed 1         27 of 30      27 of 30      17 of 20      17 of 20
seed 2         30 of 30      30 of 30      18 of 20      18 of 20
seed 3         30 of 30      30 of 30      18 of 20      18 of 20
=============  ============  ============  ============  ============

=============  =====================================================  ======
draw           survivors on 2.0                                       new
=============  =====================================================  ======
no seed        tile 3's valid reset value (``cpr_tile.sv:61``),       none
               settle count bit 5 held at 1, ``status_take`` without
               ``request_seen``
seed 1         ``settled`` inverted, ``load`` held at 1, ring node's  none
               ``ring_out_valid`` reset, loop filter saturation bit
               8, commit ``take`` held at 1 for ``cfg_ki_acq``,
               MISSED view's ``status_take`` inverted
seed 2         commit ``take`` held at 1 for ``received_cos``, tile   none
               3's valid reset (``rst_n_q`` held at 1)
seed 3         SLIPS view's ``status_take`` inverted, commit          none
               ``take`` inverted for ``received_cos``
=============  =====================================================  ======

Every draw passes both bars, with the same counts as release 1.5, and every
survivor is one that run top-37 lists for the same draw. No new survivor
appears.

Long runs
---------

.. code-block:: text

   make check-long-runs
   PASS bench cpr_top +test=votes: summary: test votes, 7788 checks, 0 mismatches
   PASS bench cpr_top +test=weak_wrap: summary: test weak_wrap, 4571437 checks, 0 mismatches

Both runs are on the 2.0 RTL of the checkout, and the target exits 0 after
49 s. The votes run takes 3,739 cycles. The WEAK run counts 65,551 weak
pilots in 4,198,289 cycles, so the 16-bit counter wraps. The votes case that
the target writes equals ``tests/cases/top/votes``.

Not checked
-----------

- Gate simulation, size, the netlist's equivalence and the rest of the
  sign-off were not run, nor ``make check`` or the other project checks.
- Registers were not proved one to one (see above), and the tiles were boxes
  in the proof. Their RTL is equal to 1.5 by text only.
- The 53 files of ``tests/cases`` that the model does not write were not
  compared.
- The four hand-made changes of run top-37 (REFUSED and ID) were not run on
  the 2.0 bench. The ID change was only put to the equivalence check.
