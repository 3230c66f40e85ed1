Release bars of release 1.5
===========================

The release bars ran on the build of the clean run both-38 (commit
``34eb443``), one configuration after the other, each in a folder of its
own, after the recorded figures of both-38 had been written to
``runs/signoff.csv`` in that checkout:

.. code-block:: text

   signoff run signoff/NAME.toml --release -j 12 --out <folder of its own>

.. code-block:: text

   SIGNOFF PASS cpr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cpr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

=================  ===========  ===========  ===========  ===========
check              cpr_tile     cpr_top      cpr_top_eco  cpr_top_metal
=================  ===========  ===========  ===========  ===========
record             15 of 15     21 of 21     21 of 21     21 of 21
goals              3 of 3       6 of 6       11 of 11     11 of 11
frozen             none         none         7 of 7       13 of 13
DRC, LVS           pass, pass   pass, pass   pass, pass   pass, pass
=================  ===========  ===========  ===========  ===========

Nothing is open in ``signoff/pending``. The project's checks were not run
again; they passed on the same build in both-38.

A second DRC draw of the released top
-------------------------------------

The default draw of both-38 left nine of the changed nets in no drawn window
(the ECO's document, Release 1.5 metal revision, names the nets). A second
draw ran on the same build:

.. code-block:: text

   signoff run signoff/cpr_top_metal.toml --only drc --seed 1 -j 3 --out <folder of its own>
   PASS  drc          3 of 3 items passed, 2670 s
           note: the deck ran on 221 of the die's 1102 windows; --seed draws others
           note: 147808 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL cpr_top_metal (not signed off): 1 passed; not run: ...

By ``flow/metal/drc_cover.py`` this draw holds 8 of the 33 changed nets with
wiring wholly in a window and the other 25 partly, so every changed net, the
nine of cluster 11 among them (window at x 147.3 to 157.1 um, y 59.4 to
69.3 um), has wiring in a checked window. Together the two draws checked
at most 442 of the 1,102 windows (their overlap was not counted), so parts
of the changed nets that lie in windows of neither draw stay unchecked.
