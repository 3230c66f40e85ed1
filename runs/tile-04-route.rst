cpr_tile clock tree, routing and GDS
====================================

The placed tile was taken through the clock tree, global and detailed
routing, fill cells and the GDS merge. The tree was built with clock wires
estimated on M5 and a skew bound of 30 ps. The constraints were read again
once the tree stood, so that the port budgets count from the mean clock
arrival, and timing was then repaired at SS and FF together with a hold margin
of 10 ps. The flow's own timing reports use the flow constraints, in which
``scan_en`` is free.

Result
------

Setup and hold are met at every stage, and global routing ended without
overflow. The tree holds 210 buffers under 60 clock gates and 3,334 flops,
and the repair after it added 744 hold buffers on 586 endpoints. Global routing used 29% of the
tracks on M2 to M6 and 34% on M4, the fullest layer. Detailed routing ended
with no violation.

.. code-block:: text

   ss wns 18.3 ps
   ss tns 0.0 ps
   ss hold wns 22.2 ps
   ss cells 26879, flops 3334, SLVT 16.8%
   ss utilization 62.6%, cell area 3950 um2
   ff hold wns 8.2 ps

===================  =========  ==========  ============  ===================
stage                WNS at SS  hold at FF  cells         parasitics
===================  =========  ==========  ============  ===================
placement            +3.3 ps    (ideal)     25,575        placement estimate
clock tree           +4.6 ps    +9.5 ps     26,521        placement estimate
global route         +13.2 ps   +10.1 ps    26,879        global routes
final                +18.3 ps   +8.2 ps     26,879        extracted
===================  =========  ==========  ============  ===================

The excerpts of the layout tool's logs for these stages (tree, congestion,
violations) are kept in the tools folder.

Run time and memory
-------------------

Each stage ran with five threads.

=====================  ==========  ============
stage                  wall time   peak memory
=====================  ==========  ============
synthesis              3.7 s       317 MB
floorplan and grid     4.0 s       475 MB
placement              13.0 s      610 MB
clock tree and repair  9.6 s       757 MB
global route           5.9 s       738 MB
detailed route         4.9 s       741 MB
fill cells, final      4.1 s       617 MB
GDS merge              5.8 s       512 MB
LEF                    0.2 s       161 MB
Liberty at SS, FF      2.0, 1.8 s  334 MB
=====================  ==========  ============

Not checked
-----------

The flow's reports do not time the sign-off modes. Those, with DRC, LVS, the
drop and the power, are judged by the sign-off run (``tile-05-signoff``).
