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
   * - top-01
     - cpr_top
     - placement
     - +70.4
     - 0
     - not timed (ideal clocks)
     - 0 (no tree)
     - not routed
     - not kept
     - ``top-01-first-placement.rst``
   * - top-02
     - cpr_top
     - placement, hub fence
     - -118.1
     - -3,090
     - not timed
     - not routed
     - not routed
     - not kept
     - ``top-02-hub-fence.rst``
   * - top-03
     - cpr_top
     - placement, row fences
     - -110.9
     - -2,598
     - not timed
     - not routed
     - not routed
     - not kept
     - ``top-03-strip-fences.rst``
   * - top-04
     - cpr_top
     - GDS
     - +23.7
     - 0
     - +5.7
     - 0
     - 0
     - 4,850
     - ``top-04-route.rst``
   * - top-05
     - cpr_top
     - sign-off, FAIL (drop, crossings)
     - +32.1
     - 0
     - +8.0
     - 0
     - 0
     - 4,850
     - ``top-05-signoff.rst``
   * - top-06
     - cpr_top
     - GDS, new mesh and bumps
     - +35.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,893
     - ``top-06-supply-mesh.rst``
   * - top-07
     - cpr_top
     - sign-off, all checks pass but record (mutants open)
     - +42.4
     - 0
     - +9.7
     - 0
     - 0
     - 4,893
     - ``top-07-signoff.rst``
   * - both-08
     - cpr_tile, cpr_top
     - sign-off, recorded (tile PASS, top OPEN)
     - +21.4 / +42.4
     - 0 / 0
     - +8.2 / +9.7
     - 0 / 0
     - 0 / 0
     - 3,950 / 4,893
     - ``both-08-recorded-signoff.rst``
   * - top-09
     - cpr_top
     - bench and mutants on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - ``top-09-mutant-tests.rst``
   * - top-10
     - cpr_top
     - sign-off, PASS
     - +42.4
     - 0
     - +9.7
     - 0
     - 0
     - 4,893
     - ``top-10-signoff-pass.rst``
   * - top-11
     - cpr_top
     - analysis of the layout of top-06 (added cells, SRAM clock)
     - +35.5
     - 0
     - +9.1
     - 0
     - 0
     - 4,893
     - ``top-11-buffer-classes.rst``
   * - top-12
     - cpr_top
     - GDS, SRAM clock drivers, delay cells, hold repair on routed wires
     - +31.7
     - 0
     - +10.3
     - 0
     - 0
     - 4,393
     - ``top-12-sram-clock-and-hold.rst``
   * - both-13
     - cpr_tile, cpr_top
     - clean ``make signoff``, FAIL (top flow ahead of the tile's views)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not kept
     - ``both-13-clean-dependency.rst``
   * - both-14
     - cpr_tile, cpr_top
     - clean ``make signoff`` at ``4d112cb``, PASS at both levels and every project check, recorded
     - +21.4 / +38.4
     - 0 / 0
     - +8.2 / +8.9
     - 0 / 0
     - 0 / 0
     - 3,950 / 4,393
     - ``both-14-clean-signoff.rst``
   * - both-15
     - cpr_tile, cpr_top
     - release bars on the build of both-14, at ``ac213e3``, PASS
     - +21.4 / +38.4
     - 0 / 0
     - +8.2 / +8.9
     - 0 / 0
     - 0 / 0
     - 3,950 / 4,393
     - ``both-15-release.rst``
   * - both-16
     - cpr_tile, cpr_top
     - analysis of the layouts of both-14 (power by group at TT, the tile's cells by kind)
     - +21.4 / +38.4
     - 0 / 0
     - +8.2 / +8.9
     - 0 / 0
     - 0 / 0
     - 3,950 / 4,393
     - ``both-16-baseline.rst``
   * - tile-17
     - cpr_tile
     - GDS and sign-off checks, power settings, density 0.73, delay cells
     - +24.2
     - 0
     - +5.4
     - 0
     - 0
     - 3,897
     - ``tile-17-power.rst``
   * - top-18
     - cpr_top
     - GDS, trials of the added cells (crosstalk repairs off kept)
     - +54.1
     - 0
     - +9.1
     - 0
     - 0
     - 3,504
     - ``top-18-added-cells.rst``
   * - both-19
     - cpr_tile
     - GDS and sign-off power, slack and clocks, synthesis that prices power
     - +31.5
     - 0
     - +9.6
     - 0
     - 0
     - 3,896
     - ``both-19-power-synthesis.rst``
   * - both-20
     - cpr_tile, cpr_top
     - clean ``make signoff``, PASS (release 1.1 candidate)
     - +31.5 / +68.1
     - 0 / 0
     - +9.6 / +9.3
     - 0 / 0
     - 0 / 0
     - 3,896 / 3,614
     - ``both-20-clean-signoff.rst``
   * - both-21
     - cpr_tile, cpr_top
     - release bars on the build of both-20, PASS (release 1.1); DRC on three further seeds
     - +31.5 / +68.1
     - 0 / 0
     - +9.6 / +9.3
     - 0 / 0
     - 0 / 0
     - 3,896 / 3,614
     - ``both-21-release.rst``
   * - top-22
     - cpr_tile, cpr_top
     - analysis of the layouts of both-20 under the layout tool's coupling model (report only); trials of repairs on copies
     - -22.6 / -79.2 (coupled; +27.5 / +59.5 without)
     - -395 / -2,205 (coupled)
     - -0.2 / -20.6 (coupled, FF; +9.7 / +9.3 without)
     - 0 / 0
     - 0 / 0
     - 3,896 / 3,614
     - ``top-22-crosstalk.rst``
   * - top-23
     - cpr_top
     - final database, SRAM clock sources timed with their load, power recovery at the clock tree
     - +35.2
     - 0
     - +9.7
     - 2 tracks at global route
     - 0
     - 3,565
     - ``top-23-sram-hold.rst``
   * - top-24
     - cpr_top
     - trial ECO round of release 1.2 on the top of both-20; sign-off of logic, timing and layout, PASS
     - +24.4
     - 0
     - +9.0
     - 0
     - 0
     - 3,671
     - ``top-24-eco-trial.rst``
   * - both-25
     - cpr_tile, cpr_top, cpr_top_eco
     - clean ``make signoff`` of base and ECO tops, PASS (release 1.2 candidate)
     - +31.5 / +35.2 / +32.7
     - 0 / 0 / 0
     - +9.6 / +9.7 / +9.8
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,896 / 3,565 / 3,623
     - ``both-25-clean-signoff.rst``
   * - both-26
     - cpr_tile, cpr_top, cpr_top_eco
     - release bars on the build of both-25, PASS (release 1.2)
     - +31.5 / +35.2 / +32.7
     - 0 / 0 / 0
     - +9.6 / +9.7 / +9.8
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,896 / 3,565 / 3,623
     - ``both-26-release.rst``
   * - top-27
     - cpr_tile, cpr_top, cpr_top_eco
     - release 1.3 flow: final repair under the coupling model, weak drivers, ECO round on the new base; trials (flow SPEF; under the model +6.7 / +9.1 / +7.4 setup, +9.0 / +1.4 / +1.4 hold)
     - +27.6 / +43.7 / +45.6
     - 0 / 0 / 0
     - +10.3 / +10.7 / +10.7
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,901 / 3,730 / 3,828
     - ``top-27-crosstalk-closure.rst``
   * - both-28
     - cpr_tile, cpr_top, cpr_top_eco
     - clean ``make signoff`` of base and ECO tops, PASS, crosstalk check passing (release 1.3 candidate)
     - +31.9 / +49.1 / +51.0
     - 0 / 0 / 0
     - +10.0 / +10.5 / +10.5
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,901 / 3,730 / 3,827
     - ``both-28-clean-signoff.rst``
   * - both-29
     - cpr_tile, cpr_top, cpr_top_eco
     - release bars on the build of both-28, PASS (release 1.3); three further DRC draws on the released top, PASS
     - +31.9 / +49.1 / +51.0
     - 0 / 0 / 0
     - +10.0 / +10.5 / +10.5
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,901 / 3,730 / 3,827
     - ``both-29-release.rst``
   * - both-30
     - cpr_tile, cpr_top, cpr_top_eco
     - mutation draws of seeds 1 to 3 on the RTL before and after new cases; bench and coverage on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - ``both-30-mutants.rst``
   * - both-31
     - cpr_tile, cpr_top, cpr_top_eco
     - trials of release 1.4: spares built to the checks' rules, the spare grid, the top's final repair (trials 0 to G1), the ECO round on the new base; partial sign-off runs
     - +35.1 / +33.0 / +61.5 (flow)
     - 0 / 0 / 0
     - +9.1 / +9.6 / +10.0 (flow)
     - 0 / 0 / 0
     - 0 / 0 / not run
     - 3,947 / 3,781 / 4,079
     - ``both-31-trials.rst``
   * - both-32
     - cpr_tile, cpr_top, cpr_top_eco
     - clean make signoff of release 1.4 (ed338fe), SIGNOFF PASS at all three; 15 of 16 project checks, all 16 after the clock skew check's fix (b0b9c06)
     - +24.4 / +65.3 / +65.1
     - 0 / 0 / 0
     - +9.6 / +9.5 / +9.5
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,940 / 3,973 / 4,079
     - ``both-32-clean-signoff.rst``
   * - both-33
     - cpr_tile, cpr_top, cpr_top_eco
     - release bars on the build of both-32 at b0b9c06, PASS (release 1.4)
     - +24.4 / +65.3 / +65.1
     - 0 / 0 / 0
     - +9.6 / +9.5 / +9.5
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 3,940 / 3,973 / 4,079
     - ``both-33-release.rst``
   * - both-34
     - cpr_top, cpr_top_eco
     - trace of the clock skew of the 1.4 base against a rebuild of 1.3; trial base with the delay-cell swaps kept off the clock tree, routed, with its ECO round; extraction only, no sign-off
     - +51.5 / +51.0 (flow, trial)
     - 0 / 0
     - +9.9 / +9.9 (flow, trial)
     - as both-32
     - 0 / 0 (router)
     - 3,929 / 4,020 (trial)
     - ``both-34-skew-trace.rst``
   * - both-35
     - cpr_tile, cpr_top_eco
     - mutation draws of tile seed 1 and ECO seed 3 on the RTL with the cases tile_resets and handover_tie; bench and coverage on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - ``both-35-survivor-cases.rst``
   * - top-36
     - cpr_top_metal
     - trial round of the release 1.5 metal revision on a development build of the 1.4 tops; goals fixed from it
     - +65.1 (top)
     - 0
     - +9.5 (top)
     - 0
     - 0
     - 4,079
     - ``top-36-metal-trial.rst``
   * - top-37
     - cpr_top_metal
     - bench, coverage and mutation draws (no seed, seeds 1 to 3) of release 1.5 on the RTL
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - ``top-37-metal-function.rst``
   * - both-38
     - cpr_tile, cpr_top, cpr_top_eco, cpr_top_metal
     - clean make signoff of release 1.5 (34eb443), SIGNOFF PASS at all four, all 17 project checks
     - +24.4 / +65.3 / +65.1 / +65.1
     - 0 / 0 / 0 / 0
     - +9.6 / +9.5 / +9.5 / +9.5
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 3,940 / 3,973 / 4,079 / 4,079
     - ``both-38-clean-signoff.rst``
   * - both-39
     - cpr_tile, cpr_top, cpr_top_eco, cpr_top_metal
     - release bars on the build of both-38 at 34eb443, PASS (release 1.5); a second DRC draw (seed 1) of the released top
     - +24.4 / +65.3 / +65.1 / +65.1
     - 0 / 0 / 0 / 0
     - +9.6 / +9.5 / +9.5 / +9.5
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 3,940 / 3,973 / 4,079 / 4,079
     - ``both-39-release.rst``

   * - top-40
     - cpr_top
     - roll-in of the 1.2 and 1.5 changes (``f829acb``): RTL compared with and proved equivalent to the 1.5 patched RTL, cases written again, bench, coverage and mutation draws (no seed, seeds 1 to 3) on the 2.0 RTL, long runs
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not changed
     - ``top-40-rollin.rst``
   * - top-41
     - cpr_top
     - causes (b) SRAM clock buffers and (e) hold buffers by class, traced on base A (``b2cde61``, roll-in and fix (a)) and shown at the 2.0 build; extraction, power and the clock skew check only
     - +16.8 (base A, flow SPEF)
     - 0
     - +10.3 (base A, flow SPEF)
     - 0
     - 0 (router)
     - 3,839 (base A)
     - ``top-41-causes-b-e.rst``
   * - top-42
     - cpr_top
     - causes (c) the final repair's step and (d) the margins under the coupling model, traced on base A and in the 2.0 build's logs; crosstalk check of base A
     - -53.8 coupled, +16.8 plain (base A)
     - not read
     - +2.0 coupled, +10.3 plain (base A)
     - 0
     - 0 (router)
     - 3,839 (base A)
     - ``top-42-causes-c-d.rst``
   * - both-43
     - cpr_top
     - trials A to U of the 2.0 top with the tile as released; goals of 2.0 fixed from trial U
     - +58.1 plain, +11.8 coupled (trial M)
     - 0
     - +9.1 plain (trial U)
     - 0
     - 0 (router, trial U)
     - not kept
     - ``both-43-trials.rst``
   * - both-44
     - cpr_tile, cpr_top
     - clean make signoff of release 2.0, first at 459c71c (release comparison failed), then at e484ccd: SIGNOFF PASS at both, all 18 project checks
     - +24.4 / +64.3
     - 0 / 0
     - +9.6 / +5.5
     - 0 / 0
     - 0 / 0
     - 3,940 / 3,953
     - ``both-44-clean-signoff.rst``
   * - both-45
     - cpr_tile, cpr_top
     - release bars on the build of both-44 at e484ccd (release 2.0); digest of the released top
     - +24.4 / +64.3
     - 0 / 0
     - +9.6 / +5.5
     - 0 / 0
     - 0 / 0
     - 3,940 / 3,953
     - ``both-45-release.rst``
   * - top-46
     - cpr_top
     - the ring node's frame alignment after a ring reset: case on the replay testbench, coverage and mutants, the 2.1 top laid out anew and signed off without the bench groups, differences from 2.0 stated
     - +66.5
     - 0
     - +10.0
     - 0
     - 0
     - 3,770
     - ``top-46-ring-reset.rst``
   * - both-47
     - cpr_tile, cpr_top
     - clean make signoff of release 2.1, first at 38d5769 (flat hold 3.4 ps failed its floor), then at ba01324: SIGNOFF PASS at both, all 19 project checks
     - +24.4 / +66.5
     - 0 / 0
     - +9.6 / +10.0
     - 0 / 0
     - 0 / 0
     - 3,940 / 3,772
     - ``both-47-clean-signoff.rst``
   * - both-48
     - cpr_tile, cpr_top
     - release bars on the build of both-47 at ba01324 (release 2.1); digest of the released top
     - +24.4 / +66.5
     - 0 / 0
     - +9.6 / +10.0
     - 0 / 0
     - 0 / 0
     - 3,940 / 3,772
     - ``both-48-release.rst``
   * - both-49
     - cpr_tile, cpr_top
     - revised locked top testbench and limits, reset_in_stream in bubbles_slip: clean make signoff at bbcffd5 (crosstalk check failed on the missing signoff/pending), then at 3ec3b86: SIGNOFF PASS at both, all 18 project checks, build equal to both-47's; seeded mutant draws; release bars
     - +24.4 / +66.5
     - 0 / 0
     - +9.6 / +10.0
     - 0 / 0
     - 0 / 0
     - 3,940 / 3,772
     - ``both-49-revised-bench.rst``
