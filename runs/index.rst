Runs
====

Each run that decided something has a record of its own. Setup slack is the
worst at SS and hold slack the worst over SS and FF, both with 5% OCV. Up to
the final layout the figures come from the flow constraints, and at sign-off
from the two sign-off modes. The DRC count is the router's markers, and at
sign-off the deck's markers beyond those of a stock block.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
     - record
   * - tile-01
     - cpr_tile
     - placement
     - +3.3
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 3,783
     - ``tile-01-first-placement.rst``
   * - tile-02
     - cpr_tile
     - placement, fenced lanes
     - -170
     - -39,000
     - not timed
     - not routed
     - not routed
     - not kept
     - ``tile-02-lane-fences.rst``
   * - tile-03
     - cpr_tile
     - floorplan, grid estimate
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed
     - ``tile-03-strap-pitch.rst``
   * - tile-04
     - cpr_tile
     - GDS
     - +18.3
     - 0
     - +8.2
     - 0
     - 0
     - 3,950
     - ``tile-04-route.rst``
   * - tile-05
     - cpr_tile
     - sign-off, PASS
     - +21.4
     - 0
     - +8.2
     - 0
     - 0
     - 3,950
     - ``tile-05-signoff.rst``
