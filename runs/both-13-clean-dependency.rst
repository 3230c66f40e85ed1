First clean sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a fresh clone of commit
``b2f27fa`` with an empty build folder. It synthesized and routed the tile,
then stopped at the top's first flow stage, before any sign-off:

.. code-block:: text

   [ERROR STA-1000] /work/clean/build/tile/views/cpr_tile_ff.lib can't be read: No such file or directory (os error 2)
   make: *** [flow/top/top.mk:64: build/top/orfs/results/asap7/cpr_top/base/1_synth.odb] Error 2

The top's flow loads the tile's fast Liberty view in every stage, but the
rule of its first stage named only the slow view, through synthesis. In a
build folder that already held the views, and in CI, where the early
sign-off writes the tile's views before the top is placed, the order never
showed. The rule now waits for the tile's slow and fast views and its LEF
(commit ``4d112cb``), and the next clean run (both-14) went through.

Nothing was signed off or recorded in this run.
