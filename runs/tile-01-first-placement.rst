cpr_tile first placement
========================

The first complete placement of the tile, on the outline that the first
synthesis fixed (115.56 x 57.78 um, 58% of the core with the scan flops
swapped in). The scan flops were swapped after the floorplan and stitched into
four chains after the first global placement. Timing is read at SS with the
flow constraints, ideal clocks and estimated wires.

Result
------

The placement meets setup with a small margin. The worst paths are the
derotation products of lane 3, which cross the most logic levels, and the
setting copies loaded from ``in_valid``.

.. code-block:: text

   wns 3.3 ps
   tns 0.0 ps
   cells 25575, flops 3334, SLVT 18.7%
   utilization 60.0%

   slack/ps  levels  startpoint                                         endpoint
        3.3      24  g_lane[3].u_lane.u_derotate.i_cos[0]$_DFF_P_/QN    g_lane[3].u_lane.u_derotate.out_i[1]$_DFF_P_/D
       17.2       6  in_valid                                           u_config.entry_sin[8]$_DFFE_PP_/D

=============================  ==========
figure                         placement
=============================  ==========
WNS at SS                      +3.3 ps
TNS at SS                      0
cells (taps and fill aside)    25,575
utilization                    60.0%
SLVT share                     18.7%
=============================  ==========

Not checked
-----------

Hold, clock skew and port timing wait for the clock tree. The sign-off
command did not run on this stage.
