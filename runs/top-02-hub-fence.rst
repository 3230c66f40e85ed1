cpr_top fence for the cross-tile sums
=====================================

A trial that fenced the error reduction, the search reduction and the minimum
select into an exclusive region at the middle of the hub, between the mouths
of the central channel, so that the eight tiles' sums would meet at one spot.

Result
------

The fence made the star paths worse. Before repair the star endpoints failed
by 99 to 218 ps. After repair the star paths still failed, and the delay
buffer's paths to the pilot comparator failed as well, because the capture
registers and the comparator were pushed apart around the region.

.. code-block:: text

   ss: setup WNS -118.1 ps, TNS -3089.6 ps, hold WNS 11.0 ps
     -118.1   328.2  u_delay_buffer.g_tile[0].capture_group[26]$_DFF_P_/QN  u_pilot_compare.spread[14]$_DFF_P_/D
      -88.6   192.8  u_tile_3/dist_sum[35]  u_search_select.distance[51]$_SDFF_PP0_/D

   failing endpoints at ss by units
       24  u_delay_buffer to u_pilot_compare
       11  u_tile_3 to u_search_select
        9  u_tile_4 to u_error_sum
       13  u_loop_filter to u_loop_filter
        8  u_tile_0 to u_error_sum
        9  u_tile_0 to u_search_select

=====================================  ===============  ===============
figure (after repair)                  no fence         hub fence
=====================================  ===============  ===============
setup WNS at SS                        +70.4 ps         -118.1 ps
setup TNS at SS                        0                -3,090 ps
endpoints from tiles failing           0                37
=====================================  ===============  ===============

Decision
--------

The fence was dropped. Each sum tree is placed by the pull of its own
inputs, which spreads its first adder levels towards the tiles that feed it.

Not checked
-----------

The fenced placement was not routed.
