Release 1.1
===========

The release bars ran on the build of the clean run both-20 (commit
``0342cec``), in the checkout of that run at ``44335d4``, whose later commits
change only run records, the README and the layout pictures.
``make signoff SIGNOFF_ARGS=--release`` rebuilt nothing, so the sign-off read
the layouts, netlists and views of both-20. It took 37 minutes on 8 cores.

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed (cpr_tile)
   PASS  record       15 of 15 items passed (cpr_tile)
   PASS  goals        6 of 6 items passed (cpr_top)
   PASS  record       21 of 21 items passed (cpr_top)
   PASS flat timing: setup WNS 35.8 ps (func SS), hold WNS 9.3 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.22 mW each, own cells 12.75 mW, total 174.78 mW against a sum of 174.78 mW
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps ...

With the release bars nothing may be open, and the record check compared
every main figure of both levels with both-20's record in
``runs/signoff.csv``: all lay within 2% (15 of 15 items at the tile, 21 of 21
at the top). The goals of release 1.1 passed again and all thirteen project
checks passed. The figures are those of both-20.

Release 1.1 is that build at commit ``0342cec``: both levels signed off, the
hand-off views of both levels from ``make handoff``, and the integration
notes in ``doc/integration.rst``. No ``[[fault]]`` is listed, so the faults
check had nothing to plant; the three surviving mutants of the top and the
known weaknesses in the README stand.

Against release 1.0
-------------------

Sign-off figures of both-14 (release 1.0, commit ``ac213e3``) and both-20
(release 1.1); both were confirmed under the release bars (both-15, both-21).

============================================  =====================  =====================
figure                                        1.0 (both-14)          1.1 (both-20)
============================================  =====================  =====================
block power at TT, workload                   186.68 mW              174.78 mW
tile power                                    18.56 mW               17.22 mW
top's own cells power                         13.87 mW               12.75 mW
tile cells                                    26,879                 26,292
top's own cells                               36,997                 27,326
cells placed in all                           252,029                237,662
tile setup at SS                              +21.4 ps               +31.5 ps
top setup at SS                               +38.4 ps               +68.1 ps
flat setup at SS                              +24.4 ps               +35.8 ps
hold, tile / top / flat                       +8.2 / +8.9 / +8.2 ps  +9.6 / +9.3 / +9.3 ps
SLVT share, tile / top                        16.8% / 9.9%           11.4% / 8.3%
clock skew of ``clk`` at SS, all flops        44.9 ps                74.3 ps
port registers from the mean (limit 44.4 ps)  19.1 ps                15.1 ps
static drop of the top, VDD / VSS             1.25% / 1.25%          1.05% / 0.98%
static drop of the tile, VDD / VSS            0.16% / 0.14%          0.12% / 0.14%
clock slew at TT, tile / top                  29.5 / 23.1 ps         29.1 / 29.1 ps
cell area, tile / top's own                   3,950 / 4,393 um2      3,896 / 3,614 um2
============================================  =====================  =====================

Power by group
--------------

``make power-groups-top`` (which runs ``power-groups-tile`` first) on the
build of both-20 with the workload activity of both-21's sign-off, against
the same report on the build of both-14 (run both-16). Power at TT in mW;
each level's groups add up to the layout tool's total, and every pin carries
the workload's activity or, on the tree ahead of the clock gates, the
clock's own (0 of 109,783 pins of the tile and 0 of 97,208 of the top
without activity).

=====================  ======  ======  =========  ======  ======  =========
\                       tile                       top's own cells
---------------------  -------------------------  -------------------------
group                  1.0     1.1     change     1.0     1.1     change
=====================  ======  ======  =========  ======  ======  =========
clock tree             2.207   2.030   -0.177     3.272   3.275   +0.003
registers' clock pins  3.570   3.549   -0.021     3.301   3.370   +0.069
register internal      3.233   3.153   -0.080     1.347   1.675   +0.328
combinational          9.697   8.606   -1.091     6.093   4.537   -1.556
leakage                0.054   0.044   -0.010     0.071   0.055   -0.016
all                    18.760  17.383  -1.377     14.084  12.912  -1.172
=====================  ======  ======  =========  ======  ======  =========

These groups read the flow's extraction, which lies about 1% above the
sign-off's (run both-16); against the sign-off's groups the report gives
+0.97% at the tile and +1.27% in the top's own cells, and a block total of
176.64 mW against the sign-off's 174.78 mW (188.67 against 186.68 in 1.0).
Most of the tile's saving is combinational power from the synthesis that
prices switching on the workload (run both-19); most of the top's is the
switching of the crosstalk repair buffers that the 1.1 flow no longer adds
(run top-18). The top's register group rose by 0.33 mW, all of it the
switching of the nets that the registers drive (0.291 to 0.616 mW; their
internal power stayed at 1.06 mW). With fewer repair buffers the registers
drive more of the wire themselves, which would explain it, but it was not
examined net by net.

Cells by kind
-------------

The tile's cells by kind from ``make cell-classes-tile`` and the top's from
the flow's own count (``build/top/buffer_classes.txt``), on the final
databases of both-14 and both-20.

===========================  ======  ======  ======  ======
\                             tile            top's own
---------------------------  --------------  --------------
kind                         1.0     1.1     1.0     1.1
===========================  ======  ======  ======  ======
logic from synthesis         20,615  20,168  17,609  17,713
flops                        3,334   3,334
clock gates                  60      60
logic rebuilt by the repair  232     251     948     715
tie cells                    6       6       515     515
port buffers                 307     307     805     1,108
repair buffers               1,077   1,058   13,309  2,798
hold buffers                 1,038   898     3,246   3,996
clock tree                   210     210     565     481
all                          26,879  26,292  36,997  27,326
===========================  ======  ======  ======  ======

The top's count holds its flops and clock gates with its logic. The hold
buffers of the top rose by 750; the classes and their causes are in run
top-18.

DRC on further windows
----------------------

The sign-off's DRC check runs the deck on a sample of windows of about
10 um, 221 of the top's 1,102. Besides the default draw of both-21's whole
run, the check ran three times more on the 1.1 top with ``--only drc --seed
N`` (N = 1, 2, 3), each into its own folder, at 2 threads each beside the
release run; each took 77 minutes. All four passed.

=======  =======  =================  ==================  =====================
draw     windows  judged markers     stock markers       stock rules
=======  =======  =================  ==================  =====================
default  221      0                  147,453             14
seed 1   221      0                  147,517             14
seed 2   221      0                  150,979             14
seed 3   221      0                  147,264             14
=======  =======  =================  ==================  =====================

No marker fell in a rule that stock blocks don't break. The stock markers
lie in the same 14 rules in every draw (most of them via rules between M2
and M8: ``V7.M8.AUX.2``, ``V4.M5.AUX.2``, ``V2.M3.AUX.2``,
``V5.M6.AUX.2``), and the sign-off does not judge them. Windows that two
draws share count their markers in each.

The draws overlap. Each window's file was placed on the 38 x 29 grid of the
die by the median center of its short shapes (both sides under 3 um); this
put 219 or 220 of each draw's 221 files on distinct grid cells, so a few
files share a cell where the median missed. Pairs of draws shared 95 to 105
windows, more than the 44 that independent uniform draws would share, and
the four draws together covered 497 distinct windows of the 1,102 (between
497 and 504 with the files that shared a cell), 45% of the top. The other
598 to 605 windows were not checked by any run.

.. code-block:: python

   # window counts of the four DRC folders (run with the Python that has KLayout's module)
   import sys, glob, itertools, statistics, klayout.db as db
   W, H = 373.032 / 38, 286.956 / 29
   def window(path):
       ly = db.Layout(); ly.read(path); t = ly.top_cell(); xs, ys = [], []
       for li in ly.layer_indexes():
           for s in t.shapes(li).each():
               b = s.dbbox()
               if b.width() < 3 and b.height() < 3:
                   xs.append(b.center().x); ys.append(b.center().y)
       return (int(statistics.median(xs) // W), int(statistics.median(ys) // H)) if len(xs) >= 20 else None
   sets = {f: {window(g) for g in glob.glob(f + '/window*.gds')} - {None} for f in sys.argv[1:]}
   for f in sets: print(f, len(sets[f]))
   for a, b in itertools.combinations(sets, 2): print(a, b, len(sets[a] & sets[b]))
   print('union', len(set().union(*sets.values())))

A first count by the overlap of each layer's bounding box was wrong: boxes of
layers that did not meet came out empty, and each empty box counted as a
window of its own. It is not used.

Commands
--------

.. code-block:: text

   cd <checkout of both-20, build/ linked to its build folder>
   make signoff SIGNOFF_ARGS=--release
   make power-groups-top
   make cell-classes-tile
   signoff run signoff/cpr_top.toml --only drc --seed N -j 2 --out <own folder>   (N = 1, 2, 3)
