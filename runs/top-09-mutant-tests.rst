Directed cases for the top's surviving mutants
==============================================

The mutation check of the top's bench caught 22 of 30 mutants over all
modules (bar 26) in run both-08. The survivors sat in logic that no case
exercised: the acquisition decision of a lane, the loop filter's copies of
KP_ACQ, KI_ACQ and VAR_LO, the lock metric's partial sums, the variance
square, a test-phase sine bit of the commit holding register and the tile's
search copy.

The cases were extended from the specification, without a new run and
without a change to the RTL or the draw. ``static_phase`` gained a start at
200 degrees, which flips both signs of the acquisition decisions, and a pilot
built so that M equals LOCK while its errors cancel. ``config`` sets VAR_LO
to the running variance of its channel, so the tracking gain switches.
``acquire`` commits new acquisition gains three cycles after a pilot enters,
which that pilot must not use. ``search_zero`` commits 3-degree test phases
with an odd sine and adds ties on rounding steps.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed

==========================  ==========  ==========
figure                      before      after
==========================  ==========  ==========
mutants caught, all         22 of 30    28 of 30
mutants caught, control     17 of 20    19 of 20
bench simulation time       about 8 s   about 9 s
==========================  ==========  ==========

Three survivors remain, none of them visible at the ports under the
specification: a phantom beat of tile 3 after a core reset, which tile 0's
valid line keeps from the output; the status handshake's settle count, which
only makes the status view fresher; and a repeated load of the status view
while its snapshot cannot change. One commit of ``acquire`` has a margin of
three cycles only, and rests on the bench's ring timing.
