cpr_top first placement
=======================

The first placement of the top on the tile's abstract, with the floorplan of
``flow/top/floorplan.py``. The scan flops were swapped after the floorplan
and stitched into the top's three chains after the first global placement.
Timing is read at SS with the flow constraints, 5% OCV (10% on the SRAMs),
ideal clocks and estimated wires. The SRAM timing is an estimate, since it
rests on the kit's typical view.

Result
------

Before timing repair the star paths failed. The worst ran from a west tile's
distance sums to the search reduction in the hub, across about 220 um.

.. code-block:: text

   ss: setup WNS -162.0 ps, TNS -2137.3 ps, hold WNS 10.7 ps
     -162.0   220.1  u_tile_0/dist_sum[34]  u_search_select.distance[54]$_SDFF_PP0_/D
     -161.5   218.8  u_tile_0/dist_sum[34]  u_search_select.distance[53]$_SDFF_PP0_/D

One round of timing repair at placement, which buffers and sizes the long
star nets, closed every path. A global route of the repaired placement, with
no clock tree, ended without overflow. Its fullest spot was the central
channel's mouth at the east column.

.. code-block:: text

   [INFO GRT-9011] Tightest area (215.5, 137.9) (217.7, 140.2) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

==============================  ==============  ==============
figure                          before repair   after repair
==============================  ==============  ==============
setup WNS at SS                 -162.0 ps       +70.4 ps
setup TNS at SS                 -2,137 ps       0
cells, taps left out            29,805          29,607
utilization                     56.7%           56.7%
global-route overflow                           0
fullest global-route cell                       96%
==============================  ==============  ==============

Decision
--------

The repair of the star nets belongs to placement, so the top's placement
stage keeps one round of timing repair and hands its result on as
``3_place``. No fence or region is used (see ``top-02-hub-fence`` and
``top-03-strip-fences``).

Not checked
-----------

Hold, clock skew and the port budgets wait for the clock tree. The sign-off
command did not run on this stage.
