Ring node out of step after a ring reset, and the top of release 2.1
====================================================================

A ring reset released inside a stream of back-to-back frames made the ring
node read the stream out of step. The node cleared its input register and
byte position in reset, and its position restarted at 0 on the first valid
byte after any cycle with ``ring_in_valid`` low, the reset's cycles
included. The first byte taken after the release, wherever it fell in a
frame, was therefore read as a hop count. When it was a command byte 0x00
of a read for another node, the node took itself as addressed, the read
command 0xA0 as a write to COMMIT and the next frame's hop byte as the
status, so every following frame committed the ring's reset values. At the
other offsets it decremented, replaced or marked bytes of frames for other
nodes, and a node further on took the forwarded tail of the cut frame as a
new frame.

Mend
----

The node now takes a byte after a ring reset only as the first byte of a
frame that follows a cycle with ``ring_in_valid`` low, in the reset or after
it (commit ``c27d608``). A register samples ``ring_in_valid`` in every
cycle, the reset's included, and a second one holds from the first such
frame until the next ring reset. Bytes ahead of it are neither acted on nor
forwarded, so frames that follow a cut frame without a gap are lost up to
the next idle cycle, as the cut frame is. The interface states the rule in
The register ring, in the ``ring_rst_n`` row of Resets and for the first
byte certain to be taken. The model follows it with 28 new tests (94 pass).

Test
----

The model writes the case ``metal/reset_in_stream`` (seed 33, 7,323 core
cycles, 621 ring cycles). THRESH = 5000 and KP = 70 are committed, and a ring
reset of 4 cycles then cuts back-to-back reads for the node two places on
(0x02, 0x00, 0xA0, 0x00) after byte 0, 1, 2 and 3 in turn, with about 20
frames behind each release. Three more resets cover a read of ID in the
uncertain third cycle, a write of KP behind an idle fourth cycle, and a
stream that starts in the last reset cycle. The case checks COMMITS, the
output beats, which KP and THRESH change, and every ring byte.

The case was first attached to the top's testbench (``+test=bubbles_slip
+metal=reset_in_stream``). There it fails on the mended RTL too, 337
mismatches in 18,792 checks and none of them against the model: the locked
testbench checks every ring byte from the fourth cycle after a ring reset as
forwarded two cycles on, counted from that byte, and takes any byte in the
third cycle as a schedule error. That is the rule before 2.1, and no case
that tells the two nodes apart can pass under it. The case therefore runs on
the ring replay testbench, which ``tb/replay_bench.py`` writes from the
top's testbench with one change, leaving replayed bytes to the case's
expected ring output (commit ``38d5769``). ``make check-replay``:

.. code-block:: text

   node of 2.0:  mismatch: ring cycle 84 of the case: ring_out_valid 1, ring_out_data ff, model 0, 00
                 summary: test bubbles_slip, 18158 checks, 4110 mismatches
                 FAIL replay bench cpr_top +test=bubbles_slip +metal=reset_in_stream
   node of 2.1:  PASS replay bench cpr_top +test=bubbles_slip +metal=reset_in_stream: summary: test bubbles_slip, 18158 checks, 0 mismatches

A probe with a testbench that printed every mismatch read the final COMMITS
as 0x0E against the model's 0x01 on the node of 2.0, with output beats
wrong from core cycle 3,453, where the cut after byte 2 committed the reset
values. The locked testbench's twelve runs pass on the mended RTL. The
locked file's rule is listed in ``signoff/pending``, since only its owner
can change it.

Coverage and mutants of the top (``signoff run --only
lock,design,bench,coverage,mutants`` in a folder of its own, with the replay
testbench as an extra bench) passed: 99.17% of lines (716 of 722) and
98.95% of branches (283 of 286), and the draw without a seed caught 28 of 30
mutants and 19 of 20 in control logic, with the three survivors of 2.0's
draw and none new (tile 3's valid reset value, bit 5 of the status settle
count held at 1, ``status_take`` without ``request_seen``). In an earlier
probe with six resets in the case and a seeded draw, the lost reset of
``in_valid`` (``cpr_ring_node.sv:50``) survived. A seventh reset, whose
stream starts in the last reset cycle behind an idle cycle as the pin rises,
was added to the case, and a run of that mutant on the final case fails at
ring cycle 586. The draws of seeds 1 to 3 on the final case caught 28, 30
and 30 of 30, and 17, 18 and 18 of 20 in control logic, each with survivors
of the same draw on 2.0 (run top-40) and none new. The four draws took
thirteen mutants of the ring node, the new alignment terms among them
(``line_idle`` inverted, ``in_step || line_idle`` held at 0): twelve were
caught and one was proved equivalent. The lost reset of the input register
in the draw without a seed is caught only by the replay testbench, so by the locked bench alone control reads 18 of 20 (90%).
Seed 1's survivor of 2.0 in the reset of ``ring_out_valid`` is not in this
draw, since the node's text changed.

Layout
------

The top was laid out anew from the mended RTL with the flow of 2.0, and the
tile is the released macro (DEF and GDS byte for byte those of 2.0 and 1.5).
A metal-only fix of the 2.0 top was traced on its netlist and not taken: two
spare flops on ``ring_clk`` leaves, a NOR2, two inverters and two NAND2, and
five input pins of the ``in_valid`` and ``in_position`` cones moved from
``ring_in_valid`` and its inverse to the new term. It would have kept the
masks below the metal, but it brings back a patched copy of the sources and
a third sign-off configuration, whose scripts left the tree with 2.0, while
the new layout met every goal of 2.0 in its first run. The cost is that the
chip takes the top's views anew.

The layout's census counts 114 fewer cells of logic from synthesis, and the
layout differs from 2.0's throughout. Its final repair under the coupling model did not take the step
of about 2,000 repeaters that 2.0's took, and the top still met the coupled
bar:

.. code-block:: text

   cells of 6_final by kind      2.0 (both-44)   2.1 (this run)
   logic from synthesis             17,994          17,880
   logic rebuilt by the repair         721             836
   tie cells                            11              11
   port buffers                      1,112           1,115
   repair buffers                    5,035           3,022
   hold buffers                      2,952           3,457
   clock tree                          697             572
   spare cells                         644             644
   all of the top's own             29,166          27,537

   crosstalk cpr_top (flow SPEF)   SS setup plain +59.1 coupled +2.5   FF hold plain +10.2 coupled +2.0
   boundary through the tiles' pins  SS setup plain +82.3 coupled +2.5  FF hold plain +18.9 coupled +4.9

A sign-off run of the top without the bench groups passed every check it
ran (``--only`` in two parts, each in a folder of its own): setup +66.5 ps
(func SS), hold +10.0 ps (func FF), clock skew 28.4 ps, port skew 12.2 ps,
clock slew 26.3 ps, the top's cells and SRAMs 37.60 mW at TT, DRC and LVS
clean. The mean arrival of ``clk`` is 402.8 ps at SS and 241.0 ps at FF,
36.2 and 15.6 ps later than in 2.0.

Comparison with 2.0
-------------------

The references of 2.0 were written from a rebuild at ``e484ccd``, whose top
equals ``signoff/cpr_top_2.0.digest`` in all 32 categories. Against them the
2.1 top keeps its outline, 1,124 pins and obstructions over the keep-out and
corridor, and 6,068 values lie beyond the tolerances:

.. code-block:: text

   clock arrival clk (mean)              +36.2 ps SS, +15.6 ps FF
   clock insertion clk / ring_clk        up to +45.0 / -26.0 ps
   eq_* setup and hold                   up to -141.5 / +148.2 ps (1,297 and 1,326 values)
   fec_* clock-to-output                 up to +82.8 ps (1,623 values)
   scan_in, scan_out                     up to +101.4 ps
   scan_en setup and hold                up to -309.6 ps (ring_clk), -234.8 ps (clk)
   ring ports                            up to +28.6 ps in, -36.3 ps out
   rst_n setup                           -34.5 ps

Each group was written as a statement of the release with its largest value
rounded up (``signoff/cpr_top_2.1_against_2.0.toml``, commit ``8fafd1c``),
after the result was seen. Every arc stays within its port budget, which
sign-off times.

Not checked
-----------

The locked testbench cannot run the new case, so sign-off judges it only
through the ring replay testbench, and not in a release run. The
synchronizer's resolution in the third cycle after the pin rises is
simulated as two plain flops only. Coupling between the tiles' wires and the
top's wires over them is not analysed.
