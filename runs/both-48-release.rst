Release bars of release 2.1
===========================

The release bars ran on the build of the second clean run of both-47
(commit ``ba01324``), one configuration after the other, each in a folder of
its own, after the recorded figures of both-47 had been written to
``runs/signoff.csv`` in that checkout:

.. code-block:: text

   signoff run signoff/NAME.toml --release -j 12 --out <folder of its own>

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
=================  ===========  ===========

``signoff/pending`` holds one row of the project's own, the locked
testbench's ring rule (run top-46), under which no check of the sign-off
fails. A release run leaves the ring replay testbench, an extra bench, out
of coverage and mutants; by the locked bench alone the top's draw caught 28
of 30 mutants and 18 of 20 in control logic, both above their bars. The
lost reset of the ring node's input register (``cpr_ring_node.sv:50``)
survives there, since only the replay testbench catches it. The
project's checks were not run again; they passed on the same build in
both-47, ``check-replay`` among them. The top's DRC ran on the deck's
default draw of 221 of the die's 1,102 windows.

Digest of the released top
--------------------------

``make top-digest`` then wrote ``signoff/cpr_top_2.1.digest`` from the same
build, and ``make check-top-digest`` passed on it:

.. code-block:: text

   digest of build/top/final.def: 32 categories
   PASS layout digest: build/top/final.def equals signoff/cpr_top_2.1.digest in 32 categories

The digest is the start check of a metal-only fix of release 2.1 (the ECO
document, section Metal-only fix of release 2.1).

A second DRC draw of the top
----------------------------

A second draw of 221 windows (seed 1) ran on the same build, beside the CI
run of main:

.. code-block:: text

   signoff run signoff/cpr_top.toml --only drc --seed 1 -j 4 --out <folder of its own>
   PASS  drc          3 of 3 items passed, 2688 s
           note: the deck ran on 221 of the die's 1102 windows; --seed draws others
           note: 146240 markers lie in 14 rules that stock blocks break too, and are not judged

No class of marker beyond those of a stock block appeared in either draw.
The two draws were not compared window by window, so how many of the 1,102
windows they cover together was not counted.

Commands
--------

.. code-block:: text

   signoff run signoff/cpr_tile.toml --release -j 12 --out build/release/cpr_tile
   signoff run signoff/cpr_top.toml --release -j 12 --out build/release/cpr_top
   make top-digest TOP_DIGEST=signoff/cpr_top_2.1.digest TOP_DIGEST_LABEL="released top of release 2.1"
   make check-top-digest TOP_DIGEST=signoff/cpr_top_2.1.digest
   signoff run signoff/cpr_top.toml --only drc --seed 1 -j 4 --out build/drc-seed1
