cpr_tile lane fences
====================

A trial that fenced each of the four lanes into its own horizontal strip with
exclusive regions, so that every lane's logic would stay beside its own pins.

Result
------

Setup failed by far (WNS -170 ps, TNS -39 ns at SS). The registers that all
four lanes share do not belong to any strip: the per-stage copies of the
settings and the phase broadcast registers feed every lane, and with hard
fences they were pushed between the strips, so their fan-out crossed whole
strips.

====================  ==================  ===================
figure                unfenced placement  fenced strips
====================  ==================  ===================
WNS at SS             +3.3 ps             -170 ps
TNS at SS             0                   -39 ns
====================  ==================  ===================

Decision
--------

The fences were dropped. The pin order on the west and east edges alone keeps
each lane's data near its strip, and the placer is left free to put the shared
registers at the center of their loads.

Not checked
-----------

The fenced run did not go past placement. No figures other than the slack were
kept.
