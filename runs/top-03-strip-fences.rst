cpr_top fences per row in the east strip
========================================

A trial that fenced, for each tile row, the two SRAMs' capture and output
registers and the pilot comparator's first stage that only those capture
registers feed, into a region beside the row's SRAMs.

Result
------

Setup failed by 91 to 111 ps. The pilot comparator's later stages gather the
capture registers of all 32 lanes, so with the first stage held in four
separate rows its outputs crossed up to 215 um of the strip to reach them.

.. code-block:: text

   ss: setup WNS -110.9 ps, TNS -2597.7 ps, hold WNS 11.0 ps
     -110.9   214.7  u_delay_buffer.g_tile[4].capture_group[31]$_DFF_P_/QN  u_pilot_compare.spread[143]$_DFF_P_/D
      -85.0   215.8  u_delay_buffer.g_tile[4].capture_group[31]$_DFF_P_/QN  u_pilot_compare.spread[139]$_DFF_P_/D

=====================================  ===============  ===============
figure (after repair)                  no fence         row fences
=====================================  ===============  ===============
setup WNS at SS                        +70.4 ps         -110.9 ps
setup TNS at SS                        0                -2,598 ps
=====================================  ===============  ===============

Decision
--------

The fences were dropped. The SRAMs' pin order and the pins of ``fec_*``
beside each row keep the delay buffer's data near its row without them.

Not checked
-----------

The fenced placement was not routed.
