Sign-off of release 2.1 on the revised top testbench and limits
===============================================================

The locked top testbench and the locked limits of both levels were revised.
The testbench's own ring check now follows the interface's rule after a
ring reset: from the fourth ring cycle after the pin rises, a byte ahead of
the first frame behind a cycle with ``ring_in_valid`` low must not be
forwarded (a new check), and a byte of a replayed case in the uncertain
third cycle is no longer a schedule error. The limits plan 28,000 cells for
the tile and 16,000 of the top's own, which the size check allows 1.5 times.
The three files were copied unchanged (commit ``bbcffd5``, ``signoff lock``:
LOCK PASS). The run ``+test=bubbles_slip`` of the top's design became
``+test=bubbles_slip +metal=reset_in_stream``, and the ring replay
testbench, ``make check-replay``, the extra bench of the top's configuration,
the pending row of the old ring rule and ``size_ratio = 0.75`` left the
project. Nothing in the RTL, constraints, flow or layout changed.

Bench first
-----------

Before the whole run, ``signoff run signoff/cpr_top.toml --only
lock,design,bench`` in a folder of its own passed: lock 3 of 3, design 14 of
14, bench 16 of 16; the run ``bubbles_slip`` with the case gave 18,783 checks
and no mismatch.

The same run in the four-state simulator outside sign-off (the files of
``check-long-runs``, ``+test=bubbles_slip +metal=reset_in_stream``):

.. code-block:: text

   2.1 RTL                           summary: test bubbles_slip, 18783 checks, 0 mismatches     BENCH PASS
   2.1 RTL, ring node of 2.0         summary: test bubbles_slip, 18783 checks, 4436 mismatches  BENCH FAIL
     mismatch: ring cycle 84 of the case: ring_out_valid 1, ring_out_data ff, model 0, 00
     mismatch: ring byte forwarded after a ring reset before the first frame behind an idle cycle

The ring node of 2.0 is ``rtl/cpr_ring_node.sv`` of commit ``e484ccd``; 20 of
the mismatches are the new check's.

Clean sign-off
--------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran twice from a fresh
clone with an empty build folder.

The first run, at ``bbcffd5``, took 52 minutes on 15 cores. Both levels
signed off (``SIGNOFF PASS cpr_tile: 27 passed``, ``SIGNOFF PASS cpr_top: 29
passed``), and 17 of the 18 project checks passed. The crosstalk check of
both levels failed at once:

.. code-block:: text

   FAIL missing signoff/pending
   1 of 18 project checks failed

That commit had removed ``signoff/pending`` with its one row; the crosstalk
check reads the file for open items and fails where it is missing. The file
came back empty (commit ``3ec3b86``).

The second run, at ``3ec3b86``, took 46 minutes on 15 cores, beside the
seeded mutation draws below. Both levels signed off, and all 18 project
checks passed:

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  bench        16 of 16 items passed, 572 s
   PASS  coverage     3 of 3 items passed, 666 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 1610 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS scan shift cpr_top: 35 chains, 31008 flops, lengths 463 to 1853, 256 bits of each chain out as expected (2109 shifts)
   PASS clock skew across the levels: clk SS latency 396 ps, skew 41.0 ps over 30331 flops ..., port registers within 16.3 of 44.4 ps;
     ... clk FF latency 236 ps, skew 30.0 ps ..., port registers within 15.6 of 44.4 ps
   PASS flat timing: setup WNS 39.0 ps (func SS), hold WNS 8.8 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.28 mW each, own cells 13.31 mW, total 175.83 mW against a sum of 175.83 mW
   PASS bench cpr_top +test=votes: summary: test votes, 7788 checks, 0 mismatches
   PASS bench cpr_top +test=weak_wrap: summary: test weak_wrap, 4571437 checks, 0 mismatches
   PASS crosstalk cpr_tile: coupled setup and hold at least +0.0 ps, plain timing above its floors
   PASS crosstalk cpr_top: coupled setup and hold at least +0.0 ps, plain timing above its floors
   cpr_top: 119 passed, 0 failed          (floorplan rules on the routed top)
   PASS release compare cpr_top: outline, pins and obstructions equal, 6044 values over tolerance within the statements; ...
   PASS release compare tile: .../build/tile/final.def and .../build/tile/final.gds (dates aside) equal signoff/cpr_tile_2.0.reference

The size check read 23,858 synthesized cells of the tile and 18,216 of the
top (18,221 with buffers and ties), against 42,000 and 24,000. The top's
bench runs the case in ``bubbles_slip`` with 18,783 checks and no mismatch,
and gatesim ran it on the synthesized and the final netlist from four
starts each (seed1, seed2, seed3, ones), all eight with 18,783 checks and no
mismatch. Coverage read 99.17% of lines (716 of 722) and 98.95% of branches
(283 of 286). The draw without a seed caught 28 of 30 mutants and 19 of 20
in control logic; its survivors are the three of 2.0's draw (tile 3's valid
reset value, bit 5 of the status settle count held at 1, ``status_take``
without ``request_seen``), and the lost reset of the ring node's input
register (``cpr_ring_node.sv:50``), which only the ring replay testbench
caught before, is caught in ``bubbles_slip``.

The build is that of run both-47 at ``ba01324``: the top's DEF and
synthesized netlist are byte for byte those of both-47's second run, its GDS
equal with the dates aside, ``make check-top-digest
TOP_DIGEST=signoff/cpr_top_2.1.digest`` passed (32 categories), the tile's
DEF and GDS equal the 2.0 reference, and every figure printed above and
every recorded figure equals both-47's (``runs/signoff.csv`` came out
unchanged).

Seeded mutation draws
---------------------

``signoff run signoff/cpr_top.toml --only mutants --seed N -j 4`` in folders
of their own, at ``3ec3b86`` on the RTL, beside the second run:

======  ==========  ===========  ================================================================
seed    all         control      survivors
======  ==========  ===========  ================================================================
1       28 of 30    17 of 20     ``settled`` inverted and bit 8 of the loop filter's saturation
                                 constant (all); ``take`` held at 1 for ``cfg_ki_acq``, the
                                 status ``load`` held at 1, ``status_take`` inverted for
                                 ``view_missed`` (control)
2       30 of 30    18 of 20     ``take`` held at 1 for ``received_cos``, tile 3's reset of
                                 ``valid`` (control)
3       30 of 30    18 of 20     ``status_take`` inverted for ``view_slips``, ``take`` inverted
                                 for ``received_cos`` (control)
======  ==========  ===========  ================================================================

Each draw kept the survivors of the same seed's draw in run top-46, which
ran with the ring replay testbench as an extra bench, and no other; run
top-46 found them among the survivors of the same draws on 2.0 (run
top-40).

Release bars
------------

The release bars ran on the build of the second run in that checkout, one
configuration after the other, each in a folder of its own (38 minutes in
all):

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================  ===========  ===========
check              cpr_tile     cpr_top
=================  ===========  ===========
record             15 of 15     21 of 21
goals              3 of 3       9 of 9
levels             n.a.         1 of 1
DRC, LVS           pass, pass   pass, pass
mutants            pass         28 of 30, 19 of 20
=================  ===========  ===========

``signoff/pending`` is empty, so the release runs judged the case in the
bench, coverage, gatesim and mutants as the whole run did. The top's DRC ran
on the deck's default draw of 221 of the die's 1,102 windows (144,148
markers in 14 rules that stock blocks break too, not judged), the tile's on
36 of 72.

Commands
--------

.. code-block:: text

   signoff run signoff/cpr_top.toml --only lock,design,bench --out <folder of its own>
   tools/simulate.sh FILES.f cpr_top_tb +test=bubbles_slip +metal=reset_in_stream
   git clone /work/main <fresh folder>; ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12
   make check-top-digest TOP_DIGEST=signoff/cpr_top_2.1.digest
   signoff run signoff/cpr_top.toml --only mutants --seed N -j 4 --out <folder of its own>
   signoff run signoff/cpr_tile.toml --release -j 12 --out build/release/cpr_tile
   signoff run signoff/cpr_top.toml --release -j 12 --out build/release/cpr_top

Not run again: a second DRC draw of the top (seed 1 passed on the same
layout in run both-48).
