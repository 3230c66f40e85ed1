Khadi-CPR verification
======================

Each level is signed off by the installed sign-off command, configured in
``signoff/cpr_tile.toml`` and ``signoff/cpr_top.toml``. In release 2.1 the
top is built from the main RTL and its testbench is the locked one, and the
project's checks of the top run on that top. The configurations of the ECO
top (``cpr_top_eco``, releases 1.2 to 1.4) and of the metal revision
(``cpr_top_metal``, release 1.5) left make at 2.0 (see History). The
project's own scripts in ``flow/checks`` cover what the command does not
check: the scan chains, unknown values after reset, the Vt mix, the clock
arrival across the two levels, timing of the whole block with the tiles
linked in, the power charged to each SRAM and tile, the hand-off views, the
power groups, crosstalk under the coupling model, the floorplan rules on the
routed top and the long runs of the top's bench (see Top testbench). The
comparison with the
last release (``flow/top/release_compare.py``) checks what must stay as
released. ``make signoff-checks`` runs all of them after the sign-off of both
levels. ``flow/checks.mk`` holds a target for each, and
``flow/top/compare.mk`` the comparison's.

Every check prints one line that starts with ``PASS`` or ``FAIL`` and gives
its figure, and exits non-zero when it fails. A missing input, an output line
that it cannot parse, a crash or a time-out of a tool is a failure. Work files
and logs are written to ``build/checks/NAME``.

Checks of the sign-off command
------------------------------

The command runs every check below at each level, on the final layout and
netlist. The project writes no copy of them.

=============================  ===============================================================
group                          checks
=============================  ===============================================================
function                       testbench on the RTL, coverage, mutants, testbench on the
                               synthesized and final netlists from random starts
logic                          cell count, equivalence of the final netlist with the
                               synthesized one and with the RTL, structure, clock-domain
                               crossings
timing                         setup, hold and pulse width in both modes at SS and FF with
                               extracted parasitics and 5% OCV, clock tree, slew and skew at
                               the level's port registers, slew, capacitance and fanout, SDC
                               limits, exceptions
layout                         placement, macros, supply grid, routing, antennas, power on the
                               workload, static IR drop
decks                          DRC and LVS of the GDS
=============================  ===============================================================

The command does not trace scan chains, and its netlist runs start from
random two-state values. At the top it times each tile by the tile's Liberty
view, so the paths inside the tiles are left out, and its clock skew and
latency count only the top's own registers. Its power report charges the
SRAMs and the tiles with figures added to the netlist's own, which no bar
holds to the specification.

Project checks
--------------

=================================  ===============================  ===========================================
target                             inputs                           passes when
=================================  ===============================  ===========================================
``check-scan-tile``                tile netlist, tile chain file    every chain shifts a pattern through with
                                                                    its length and inversion
``check-scan-top``                 top and tile netlists, both      every one of the 35 chains does so
                                   chain files, top DEF
``check-reset-top-rtl``,           RTL, reset testbench             no control output is unknown after reset,
``check-reset-tile-rtl``                                            and data only where the interface allows
``check-reset-tile-netlist``,      final netlists, reset            the same, on the cell models
``check-reset-top-netlist``        testbench
``check-vt-tile``,                 final netlist of the level       SLVT at most 12% of the cells
``check-vt-top``
``check-clock-skew``               sign-off netlists and SPEF of    port registers of both levels within the
                                   both levels                      window around the flat mean arrival
``check-flat-timing``              the same, both modes             no negative setup or hold slack
``check-sram-power``               the top's power report           3.0 mW on each SRAM, a load on each tile, a
                                                                    total no lower than its parts
``check-views-tile``,              hand-off views, final netlist,   each Liberty's boundary arcs within 5 ps of
``check-views-top``                SPEF and DEF of the level        the level's timing, each LEF's size and
                                                                    pins equal to its DEF
``check-crosstalk``                routed databases and flow SPEF   setup at SS and hold at FF at least 0 ps
                                   of the tile and the top, the     under the coupling model, plain setup and
                                   tile's views under the model     hold at least +10 and +5 ps, at both
                                                                    levels
``check-floorplan-top-routed``     routed DEF of the top            no cell, row, supply shape or signal wire
                                                                    below M6 in the keep-out or the corridor
``check-long-runs``                RTL and the top's testbench      the model's ``votes`` case and WEAK
                                                                    through its wrap pass
``check-power-groups``             final layouts, extraction and    the power groups of both levels add up
                                   sign-off activity of both        (below), every untaken spare flop's clock
                                   levels, the record of taken      holds still, taken spares count as logic
                                   spares where a fix took any
``check-release-compare``          the top's LEF, Liberty at SS     the top as the last release left it at its
                                   and FF and clock means, the      boundary, the tile equal to the released
                                   tile's DEF and GDS, the          one (below)
                                   references of the last release
=================================  ===============================  ===========================================

The tile netlist is ``build/tile/views/cpr_tile.v`` from ``make
handoff-tile``, and the top netlist is the final netlist of the top's flow
(``CHECK_TOP_NETLIST``), which the top's check accepts only where
``build/top/final.def`` exists. Clock skew and flat timing read
``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` of each level's
sign-off run in ``build/signoff``, so they run after both whole runs.

Scan shift simulation
---------------------

The scan shift runs the final netlist in the simulator in mode ``shift``:
``scan_en`` is held high, the clocks of the chains run together at 10 ns and
every other input is unknown. The kit models only its RVT cells, so every LVT
and SLVT cell is simulated by a shell around its RVT twin, which has the same
function and pins (``flow/checks/cell_models.py``). The kit's ICG model
serves for the clock gates, whose test enable is ``scan_en``.

Each chain is fed its own pseudo-random sequence, seeded by the chain's
number. In every cycle the testbench samples each ``scan_out`` bit and then
drives the next bit on ``scan_in``, both in the middle of the cycle. A bit
driven in cycle n must appear in cycle n + L, where L is the chain's length,
inverted where the chain file marks the output as inverted. The run lasts the
longest chain plus 256 cycles, so at least 256 bits of every chain are
compared. Since the flops start unknown and the sequences differ, a broken
link, a chain that reads another chain or a function input, and a wrong
length all show as unknown or wrong bits.

The top has 35 chains. Chains 32 to 34 are the top's own and come from the
chain table traced in the top's routed database
(``build/top/scan_chains_traced.json``, which the hand-off carries). Chain 4t + c runs through chain c of tile t,
as the interface numbers the scan ports, and takes its length and inversion
from the tile's chain file. The check fails unless the chains cover every bit
of ``scan_in`` and ``scan_out`` once and each chain file agrees with itself
(length, listed cells, inverting cells and output inversion).

Four-state reset simulation
---------------------------

The testbenches ``tb/cpr_top_reset_tb.sv`` and ``tb/cpr_tile_reset_tb.sv``
start with every register unknown and every input unknown except the clocks.
They apply each reset for its minimum length from the interface (4 ``clk``
cycles of ``rst_n``, 4 ``ring_clk`` cycles of ``ring_rst_n``) and then send
traffic. Each runs on the RTL and on the final netlist with the cell models
of the scan shift.

At the top, ``ring_rst_n`` is low for its 4 cycles from the start and
``rst_n`` for the last 4 ``clk`` cycles of that time, so both end together.
``eq_valid``, ``eq_pilot`` and ``ring_in_valid`` stay unknown while their
reset is low and in the two cycles after it, in which the interface has them
ignored. They are low in the third cycle, and traffic starts in the fourth:
400 cycles with three beats in four valid, random data and a pilot beat every
64 cycles, and on the ring a read of ID and a read of STATE. Data inputs are
unknown whenever their valid flag is low. The tile testbench holds the
settings at their reset values, the loop phase at (511, 0) and random choices
below ``TEST_PHASES`` from its reset on, and sends 200 cycles of such beats.

The outputs are sampled in the middle of every cycle from the rise of the
reset pin to the end of the run.

==========  ============================================  =========================================
level       never unknown                                 unknown allowed
==========  ============================================  =========================================
top         ``fec_valid``, ``fec_pilot``, ``fec_slip``,   ``fec_data`` while ``fec_valid`` is low,
            ``ring_out_valid``                            ``ring_out_data`` while
                                                          ``ring_out_valid`` is low, ``scan_out``
tile        ``out_valid``, ``out_pilot``, ``err_count``,  ``out_data`` while ``out_valid`` is low,
            ``err_sum``, ``dist_sum``                     ``scan_out``
==========  ============================================  =========================================

``err_sum`` and ``dist_sum`` are data, but the specification makes them 0 for
a bubble, so they must be known in every cycle. ``scan_out`` is defined only
in mode ``shift``. The check also fails when no valid output beat or no ring
byte was seen, since the data rules would then have judged nothing.

The RTL runs take an unknown condition of an ``if`` as false, so they can miss
an unknown that the netlist runs show. The order of the resets matters at
power-up: when ``rst_n`` ends while the ring's commit request is still
unknown, the top's netlist takes an unknown setting and ``fec_data`` is
unknown on every valid beat, while the RTL passes. The check therefore ends
both resets together, and the interface does not yet state that order.

Vt mix
------

``flow/checks/vt_mix.py`` counts the kit cells of one level's final netlist
by threshold voltage, taps, fill and decap cells aside, and fails when SLVT
cells exceed 12% of the rest (25% up to release 1.2). Macros (the SRAMs and
the tiles at the top) are counted apart, and any other master or a statement
that the script cannot read fails the check. Each level is held to the limit on its own, so the
whole block keeps to it too.

Clock skew across the levels
----------------------------

The tile's port budgets count from the tile's own mean clock arrival and the
top's from the top's, and the sign-off command judges each level alone. This
check links both levels flat and judges them together. It reads the top's
netlist and SPEF and the tile's netlist, reads the tile's SPEF once for each
copy with ``read_spef -path u_tile_N``, reads the functional constraints of
the top with the tree built and propagates the clocks, at SS and at FF.

The clock arrival of each flop is taken midway between its early and late
arrival, and the mean over every flop of a clock, in the top and in all eight
tiles, is the flat mean. A port register is a flop that a top input or a tile
input pin reaches, or that reaches a top output or a tile output pin, through
logic alone (clock pins and ``scan_en`` aside). Every port register must lie
within 5% of the clock period of the flat mean, and at least 30 ps, as the
sign-off command's window for ASAP7: 44.4 ps for ``clk`` and 500 ps for
``ring_clk``. The figure gives the mean latency, the skew over all flops and
the worst port register.

Flat timing
-----------

The same flat session, in mode ``func`` and in mode ``shift`` at SS and at
FF, reports the worst setup and hold slack over every path of the block,
those inside the tiles and across their pins included. The check fails on a
negative slack, on a mode and corner without a constrained path, on a loaded
net without parasitics, and when the number of SPEF files read is not one for
the top and one for each tile. The ten worst endpoints of each path group are
in the session's log.

Power per SRAM and tile
-----------------------

The check reads ``power/instances.tsv`` and ``report.json`` of the top's
whole sign-off run, the tile run's ``report.json`` and the top's sign-off
configuration.

- Each of the eight SRAMs must have 3.0 mW of its own power, within the
  report's rounding of 0.001 mW: the internal and leakage power of its row
  plus the configuration's ``power.macro_mw``. A view that still carries the
  kit's internal power (about 6.6 mW) or leakage (0.129 mW), or a
  configuration that adds 2 or 4 mW, fails. The switching of the SRAM's
  output nets is the top's wiring and is reported apart, although the drop
  analysis charges it at the SRAM's pins with the rest of the row. The
  internal, switching and leakage power of each row must add up to its
  total.
- Each of the eight ``u_tile_*`` instances is charged its row plus the power
  of the tile's own sign-off run, and must carry a load.
- The top's total must not be below the sum of the tiles, the SRAMs and the
  top's own cells, so a tile whose run's power was left out fails.

The SRAM view is typical only, so these figures are estimates.

Hand-off views
--------------

The check times each level twice at each of SS, TT and FF, with an input
slew of 20 ps, a load of 10 fF, input and output delays of 0, no uncertainty
and no derate. One session holds the level's Liberty model in a wrapper, the
other the level's final netlist with its SPEF and propagated clocks. For
every port it compares the setup and hold requirements at the inputs and the
longest and shortest clock-to-output delay at the outputs, rise and fall, and
fails where the two differ by more than 5 ps or a port is timed on one side
only. The top's model is written with the tiles as their Liberty view, so
its other side holds them the same way. The clocks are timed apart, and of
the view SDC's exceptions only the false paths are read, so a port whose
only paths cross clocks, or that the SDC bounds by a maximum delay, is
compared against the clock period alone. The clock pin's own arcs, the
output slews and the pin capacitances are not compared. The LEF's size and
every pin shape must equal the final DEF's, to the database unit.

Power by group
--------------

``make power-groups-tile`` and ``make power-groups-top`` write the groups of
each level, and ``make check-power-groups`` (part of ``make signoff-checks``
from release 1.5) runs both. Each reads the level's final layout and
extraction at TT with the switching activity of the level's sign-off run,
and splits the power of the level's own cells into the clock tree, the
registers' clock pins, the registers' other internal power, combinational
cells and leakage, with the tiles (at the top, from the tile's own report)
and the SRAMs apart. The registers' clock-pin share is the flops' internal
power in a second pass with their data pins held steady. The report fails
where the groups and the macros miss the layout tool's total by more than
0.5%, where a register's clock-pin share comes out negative, or where more
than 1% of the pins carry no annotated activity. It lists its groups beside
the sign-off report's clock, sequential and combinational power, and the
block total beside the sign-off's, without judging the difference. Its
figures describe the layout; the sign-off's own power figure is the one that
counts.

Crosstalk
---------

``make check-crosstalk`` times the tile's and the top's routed databases with the flow's final SPEF under the layout tool's coupling model,
in three states in one session per corner: plain, the model without its
crosstalk terms (quiet) and with them (coupled). Both states of the model
aim at sign-off with coupling as sign-off reads it and leave the fitted
terms out, so quiet equals plain at every endpoint (the check fails where
they differ by over 0.5 ps). Setup is timed at SS and hold at FF in the
functional mode with the sign-off constraints. The top reads the tile's
views made under the model, so that paths through the tile pins carry the
tile's crosstalk (the floorplan document, section Crosstalk). The check fails when
coupled setup or hold is below 0 ps or plain timing below its floors, and
prints the worst slack through the boundary (the tile's ports, the tiles'
pins at the top), the worst nets by delta, the net classes and the nets on
paths under the bar by cause. A miss listed in ``signoff/pending`` under
``crosstalk-DESIGN`` is printed as open and passes; a listed item that no
longer fails fails the check. Sign-off itself has no crosstalk analysis, so the
model's figures are the layout tool's forecast, not a measurement.

Release comparison
------------------

Release 2.1 keeps the boundary of the top and the whole tile of release 2.0.
``make check-release-compare`` compares the build with two references that
``make release-compare-reference`` wrote from a rebuild of the 2.0 release
(commit ``e484ccd``), whose top equals the digest of the released top in all
32 categories: ``signoff/cpr_top_2.0.reference`` and
``signoff/cpr_tile_2.0.reference``. The first line of each names its
generator and inputs. The references of 1.5 and the statements of 2.0
against them stay in ``signoff`` as the record of release 2.0.

For the top, the check reads the hand-off LEF, the Liberty views at SS and
FF and the mean clock arrival of each clock at SS and FF. It fails on any
difference of the outline, the pins with their shapes, layers and order, or
the obstructions over the keep-out and the corridor. Each timing value is
read at an input and clock slew of 20 ps and a load of 10 fF, and fails
where it moves by more than its tolerance, unless a statement of the release
covers it:

====================================  ==========  ========================================================
value                                 tolerance   reason
====================================  ==========  ========================================================
mean clock arrival, clock insertion   8 ps        a shift that the chip's tree does not follow is skew
                                                  against the neighbours, which the hold uncertainty
                                                  of 8 ps covers
setup, hold and clock-to-output at    22 ps       an arc moves with the clock of its port register,
each port                                         which the skew goal of 2.0 keeps within 22 ps of the
                                                  mean arrival
minimum period of ``clk``             76 ps       the margin that 2.0 left at SS, 785.5 ps against
                                                  888.8 - 27 ps
minimum period of ``ring_clk``        9,000 ps    929.6 ps against 10,000 - 27 ps
====================================  ==========  ========================================================

Every difference is kept in ``build/checks/release_compare.txt`` with its
size. A full-mask revision moves the tree, the port buffering and the ring
domain, so release 2.1 states its differences beyond the tolerances in
``signoff/cpr_top_2.1_against_2.0.toml``. Each statement names the corners,
the classes of value, the clock and the ports that it covers, the largest
difference in ps and the reason, and the integration notes give the same
for the chip. A difference beyond its tolerance passes only under the one
statement that covers it and within its largest value, and a statement that
no difference needs fails the check, so the statements stay those of the
build. The statements of 2.1 were written from the first sign-off build of
the 2.1 top, where the check found 6,068 values over tolerance (run top-46),
as those of 2.0 were from the first clean run of 2.0 (1,526 values, run
both-44). A missing or extra arc, a
missing clock, a missing input and a line of an input or a reference that
the script cannot read fail the check. The tile's final DEF must equal its
reference byte for byte, and so must its GDS, the library and structure
dates aside.

``make release-compare-test`` (``tests/test_release_compare.py``, part of
``make check``) writes a reference from the small top in
``tests/cases/release_compare`` and compares copies with one change each.
Equal inputs pass, and so do an obstruction away from the keep-out and an
arc within its tolerance. A moved pin, a pin on another layer or with
another direction, a missing or extra pin, a changed outline and an
obstruction added over the keep-out or the corridor or removed fail, and so
do an arc or a clock arrival beyond its tolerance, a missing or extra arc, a
missing rise or fall table, a missing clock, an unparsed line of an input or
a reference, a missing input, a tile DEF or GDS with one byte changed, and a
tile GDS cut short or with a broken record.

Top testbench
-------------

The top's testbench (``tb/cpr_top_tb.sv``) is the locked bench of release
2.1, which the sign-off's lock check compares. Its register model follows the
interface, with ID as the literal 0xC8, and with REFUSED set by a refused
COMMIT and cleared by an accepted one and by the ring reset. The bench's
reference takes each pilot's decision from its votes by the specification's
rules. Its own ring check follows the interface's rule after a ring reset:
from the fourth ring cycle after the pin rises, a byte that comes before the
first frame behind a cycle with ``ring_in_valid`` low must not be forwarded
(``ring_out_valid`` low two cycles later, a check of its own), and the later
bytes are checked as forwarded. A byte in the uncertain third cycle right
behind an idle cycle leaves the bytes up to the next idle cycle to the
case's expected ring output, since the synchronizer decides whether that
frame is taken; a replayed case may put a byte there, the bench's own
traffic may not (a schedule error). The sign-off runs the twelve runs of
``designs/cpr_top.json`` within the bench's limit of 40 s, on the RTL and on
the synthesized and final netlists. Five cases of the model run after the
top case of a run, after both resets, so the number of runs stays at
twelve:

================  ====================  =====================================================
run               case after it         how
================  ====================  =====================================================
``config``        ``commit_refused``    ``+metal=commit_refused``, the ring port replayed
                                        cycle by cycle from the case's ring files
``reset_core``    ``refused_resets``    ``+metal=refused_resets``, as above
``bubbles_slip``  ``reset_in_stream``   ``+metal=reset_in_stream``, as above
``search_zero``   ``handover_tie``      ``+then=handover_tie``
``acquire``       ``acquire_step``      ``+then=acquire_step``
================  ====================  =====================================================

The test cases document describes every case. Directed cases of VOTES and
WEAK run at the ends of three runs. They send pilots whose symbols are
turned by whole quarter turns, so they pass the block unchanged and every
expected decision, A, slip flag, SLIPS and WEAK follows from the
specification:

=================  =============================================================================
run                directed cases
=================  =============================================================================
``ring``           winning counts of 19, 20 and 21 against VOTES = 20; ties of 8/8/8/8 against
                   8 and 9 and of 12/12 against 12 and 13; 32 and 31 votes against 32; every
                   pilot weak at 33 and 63; a weak pilot that keeps A and leaves the slip flag
                   low; weak pilots in acquisition, which count toward leaving and re-entering
                   it; commits of VOTES 10 cycles before a pilot, 1 and 4 cycles after it
                   enters (applied one pilot later), two commits before one pilot, and a VOTES
                   write while a commit is in flight
``reset_ring``     WEAK and MISSED across their carries, read byte by byte with another read
                   between; a refused COMMIT, then a ring reset alone in the middle of
                   back-to-back frames with VOTES = 40 in the core, and a read in the first
                   ring cycle certain to be taken after it
``reset_both``     a core reset alone in mid-traffic with VOTES = 40 and a committed quarter
                   turn, a first pilot of 20 votes that locks the frame and is decided under
                   VOTES = 0, a weak pilot that relocks the frame, SLIPS across its carry
=================  =============================================================================

``make check-long-runs`` (one of the project checks) runs two more cases of
the bench on the RTL, which the twelve runs leave no room for: ``votes``,
written by the model with split pilots and commits of VOTES, and
``weak_wrap``, which takes WEAK through its wrap with 65,536 weak pilots in
4.2 million cycles. Neither runs on a netlist. ``make bench`` runs the
benches of both levels with coverage and mutants in CI.

The case ``reset_in_stream`` takes a stream of back-to-back frames through
seven ring resets. In the run ``bubbles_slip`` it gives 18,783 checks on the
2.1 RTL with no mismatch; with the ring node of release 2.0 in its place the
same run fails with 4,436 mismatches, the first where that node forwards a
byte that the rule of 2.1 drops, among them 20 of the check that no byte
before the first frame behind an idle cycle is forwarded (run both-49, in
the simulator outside sign-off).

On the 2.1 RTL coverage was 99.2% of lines and 98.95% of branches, and the
mutation draw without a seed caught 28 of 30 mutants, 19 of 20 in control
logic, among them the lost reset of the ring node's input register, which
the case catches in ``bubbles_slip`` and the twelve runs without it missed
(run top-46). The draws of seeds 1 to 3 caught
28, 30 and 30 of 30, and 17, 18 and 18 of 20 in control logic, with
survivors of the same draws on 2.0 (run top-40) and no new one (run
both-49).
The bars are 26 caught of 30 mutants drawn over all modules and 14 of 20
drawn in control logic. A survivor stays only where no port can show it
under the specification or where it needs more cycles than the runs may
take, as in release 1.4 (see History).

Checks of a metal-only fix
--------------------------

The scripts that a metal-only fix of the top uses (the layout digest, the
held-mask scratch and splice, the routing passes, the comparison of
unchanged nets, the router's violations and the record of taken spares)
have tests of their own in ``tests/test_metal.py`` (``make metal-test``, 82
tests, part of ``make check``). Each passes on a small hand-made layout and
fails on copies with one fault each, among them a wire moved by one unit, a
renamed via, a changed via definition, a moved or flipped cell, a branch
that lost an old wire, a route over a held net and a router report cut
short. The chain tracing that gives the hand-off's chain table has tests of
its own in ``tests/test_chains.py`` (``make chains-test``, 8 tests, part of
``make check``): a small chain is traced with its order, length and
inversion, and a broken link, another start port, a flop on another clock
and a logic gate on a link each fail. ``make check-top-digest`` compares the rebuilt top with the digest of
the released 2.0 top at the start of a fix (the ECO's document, section
Metal-only fix of release 2.0). It is not a project check, because the
release build writes the digest.

Tests of the checks
-------------------

``make checks-test`` runs ``tests/test_signoff_checks.py``, which gives each
check a small good input from ``tests/cases/checks`` and bad copies of it.

==================  ==========================================================================
check               bad inputs that must fail
==================  ==========================================================================
scan shift          a broken link, one chain fed from another, a wrong length, a missing netlist
reset               a tile whose ``out_pilot`` has no reset, a netlist that does not compile
Vt mix              half the cells SLVT, an unknown master
flat timing         a period too short for the paths, a missing SPEF of one corner
clock skew          a tile whose clock buffer drives 30 fF more than its SPEF states
power               a missing SRAM, an SRAM with the kit's internal power or leakage, an
                    adder of 2 or 4 mW, a row whose parts do not add up, a total below its
                    parts, an unreadable row
views               a model arc 6.1 ps off the timing, a missing hold arc, a moved LEF pin, a
                    missing SPEF
power groups        a cell missing from the per-cell table, a register whose clock-pin share
                    exceeds its internal power, activity missing on more than 1% of the pins
crosstalk           setup or hold below the bar, an unparsed summary line, an open item that
                    no longer fails (and a listed miss, which passes as open)
==================  ==========================================================================

The flat cases link two copies of a block of two flops under a small top,
with a SPEF for each. The release comparison and the scripts of a
metal-only fix have tests of their own (see Release comparison and Checks of
a metal-only fix).

Results
-------

The results of release 2.1 come from the clean sign-off run both-49 on the
top built from the 2.1 RTL and the tile as released.

=============================  ==================================================================
check                          figure
=============================  ==================================================================
scan shift, tile               4 chains, 3,355 flops, lengths 838 to 839, 256 bits of each chain
scan shift, top                35 chains, 31,008 flops, lengths 463 to 1,853, 256 bits of each chain
reset, top RTL and netlist     6 outputs known in all 1,927 samples (300 cycles of ``fec_valid``
                               high, 8 of ``ring_out_valid``)
reset, tile RTL and netlist    6 outputs known in all 1,314 samples (154 cycles of ``out_valid``)
Vt mix, tile                   SLVT 2,268 of 26,617 cells (8.5%)
Vt mix, top                    SLVT 1,810 of 27,571 cells (6.6%)
clock skew                     ``clk`` 396 ps at SS, skew 41.0 ps over 30,331 flops, port registers
                               within 16.3 ps; at FF 30.0 and 15.6 ps (goals 45 and 22 ps)
flat timing                    setup +39.0 ps (func SS), hold +8.8 ps (func FF), floors 10 / 5 ps
power per SRAM and tile        8 SRAMs at 3.000 mW of their own, 8 tiles at 17.28 mW, own cells
                               13.31 mW, 175.83 mW in all
views, tile                    worst model less flat -1.88 ps, LEF equal to the DEF
views, top                     worst model less flat -1.89 ps, LEF equal to the DEF
long runs                      ``votes`` 7,788 checks, ``weak_wrap`` 4,571,437 checks, no mismatch
crosstalk, tile                coupled +5.3 / +8.2 ps, plain +19.2 / +9.8 ps (setup SS / hold FF)
crosstalk, top                 coupled +2.5 / +1.9 ps, plain +59.1 / +10.2 ps
floorplan, routed top          119 rules passed
power groups                   tile 17.441 mW, top's own cells 13.469 mW, spares 9.5 and 23.0 uW
release comparison             top: abstract equal, 6,044 values over tolerance, all within the
                               statements (clock arrival +36.2 ps at SS); tile DEF and GDS equal
=============================  ==================================================================

The first clean run of 2.1, at ``38d5769``, passed every check but flat
timing, whose hold read +3.4 ps (shift FF) on paths from ``eq_data`` to
feeder group 7 against the floor of 5 ps, while the top alone read +10.0 ps
at sign-off. The chip counts the inputs' budget from the mean arrival over
both levels' registers, which lies about 5 ps below the top's own at FF. A
last hold repair of the stream inputs in the top's flow mended it (commit
``ba01324``, the floorplan document, section Clock tree).

History
-------

Release commits before 2.0 still build, and their sign-off stands except
the lock check, which compares their 1.1 bench with the locked bench, now
that of 2.0, and fails. The sections below describe the benches and results of those
releases, whose files and targets are those of their commits.

Release 1.2 testbench
~~~~~~~~~~~~~~~~~~~~~

The base top was signed off with the unchanged 1.1 testbench, on the 1.1
RTL. The ECO's configuration ran a patched copy of it (``eco/tb.patch``) on
the patched RTL and on the ECO netlist. Its only change to the 1.1 cases was
the register map: 0x1D reads back bits 5:0, 0x4A and 0x4B answer as status
registers, and the final status check includes WEAK. Every 1.1 case ran with
VOTES = 0, and the directed cases of VOTES and WEAK (see Top testbench) ran
at the ends of three runs.

``make check-eco-extra-runs`` ran the long runs ``votes`` and ``weak_wrap``
on the patched RTL, as ``check-long-runs`` now does on the RTL. ``make
bench`` ran the ECO's bench, coverage and mutants in CI beside the 1.1
benches, and ``make eco-model-test`` the patched model's tests.

Ten hand-made faults in copies of the patched RTL were run against the bench;
nine failed it. The tenth, a wrong reset value of the loop filter's copy of
VOTES, cannot be seen at the ports, because the copy reloads at every accepted
pilot before a decision reads it. A WEAK count that saturates instead of
wrapping fails ``weak_wrap``.

Mutants in the new VOTES and WEAK logic are all killed in the draws of seeds 1
to 3. Survivors in the patched modules are in 1.1 logic:

- In the commit crossing, a mutant that never applies a new KI_ACQ and one
  that lets a KP written while a commit is in flight reach the core. Both
  gains show only in the loop's answer to a phase error, which the bench's
  own traffic at zero phase never has. They need a case generated by the
  model with a phase step during acquisition, which this release does not
  have. Three more change only the cycle in which a held set is taken.
- In the status crossing, two mutants that only make the status view fresher,
  and one that updates it about 32 cycles earlier after a core reset. The
  interface lets the status keep the values from before a core reset until
  100 ns after ``rst_n`` rises, and the earlier update stays inside that, so
  no test from the specification can tell it apart.

Release 1.3 testbench change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``acquire`` run of the ECO's testbench runs a second case,
``acquire_step``, written by the patched model, after both resets
(``+then=acquire_step``), so the bench keeps its twelve runs. A commit of
LOCK = 0 and KI_ACQ = 64 holds the loop in acquisition while the carrier
steps by 30 degrees. A second commit arrives during a core reset of 160
cycles and is taken as the reset ends, with KP = 96 committed and KP = 24
written while it is in flight. The loop acquires again, leaves acquisition
with its integrator charged and tracks a further step of 6 degrees. The run
lasts 7,001 cycles. A KP written in flight can reach the core only while a
reset holds the commit, because a running core takes the set about 3 ns
after the COMMIT, so the case holds one there. The patched model now
delivers a commit that arrives during a core reset in the first cycle after
it, as the interface states.

With this case the mutation check of seed 2 catches 18 of 20 mutants in
control logic (16 before), the KI_ACQ that never reaches the core and the KP
written in flight among them. Seeds 32 and 42, which draw one of the two
each, catch them as well. Each mutation run went into a folder of its own
(``signoff run signoff/cpr_top_eco.toml --only mutants``). The mutants of
the commit crossing that still survive change only the cycle in which a held
set is taken, which is not seen at the ports, and a mutant that holds the
copy of THRESH at its reset value survives seed 32, because no case commits
another THRESH. Seed 1 fails its bar on survivors in the rotator, the tile's
settings, the status crossing, the ring node, the ring registers and the loop
filter, unrelated to this change. Coverage and gate simulation of the new
run were not run apart from the sign-off.

Release 1.4 mutation draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check of each configuration was drawn with seeds 1, 2 and 3
(``signoff run signoff/NAME.toml --only lock,design,mutants --seed N -j 3``,
each run in a folder of its own), first on the cases of release 1.3 and then
on the cases below (run both-30), against the bars given under Top
testbench. A mutant that a proof shows to change no output is redrawn and
not counted.

Caught mutants of each draw, over all modules and in control logic:

=================  ====  ===============  ===============  ===============  ===============
configuration      seed  all, 1.3 cases   all, 1.4 cases   control, 1.3     control, 1.4
=================  ====  ===============  ===============  ===============  ===============
``cpr_tile``       1     30 of 30         30 of 30         19 of 20         20 of 20
``cpr_tile``       2     30 of 30         30 of 30         20 of 20         20 of 20
``cpr_tile``       3     30 of 30         30 of 30         20 of 20         20 of 20
``cpr_top``        1     23 of 30         26 of 30         17 of 20         17 of 20
``cpr_top``        2     30 of 30         30 of 30         15 of 20         17 of 20
``cpr_top``        3     27 of 30         29 of 30         15 of 20         15 of 20
``cpr_top_eco``    1     24 of 30         27 of 30         17 of 20         17 of 20
``cpr_top_eco``    2     30 of 30         30 of 30         18 of 20         18 of 20
``cpr_top_eco``    3     28 of 30         30 of 30         17 of 20         17 of 20
=================  ====  ===============  ===============  ===============  ===============

Seed 1 failed its bar of 26 at both tops on the 1.3 cases and passes on the
new ones. Every draw of the second round passes both bars. The draws at the
two tops pick mostly the same places, since the patched RTL keeps the text of
the 1.1 logic.

Cases added
^^^^^^^^^^^

Every case below is written by the model, so the expected outputs are the
model's. The top cases are shared by the base top's testbench and the ECO's,
and the number of runs stays at twelve in both.

===================  ===========================================================  ==============================
case                 change                                                       mutants it catches
===================  ===========================================================  ==============================
``config``           the commit of the lock and variance thresholds also sets     a tile's threshold copy that
                     THRESH to 5400, so the symbols at 5408 to 6304 join the      is never loaded, a wrong
                     outer ring. No case had committed a THRESH other than its    reciprocal of one error count
                     reset value of 6724.
``reset_core``       60 beats ahead of the first pilot, 16 at the angle that      a wrong reset value of a
                     each reset test phase matches, then 12 tie beats at zero     tile's search or final copy
                     phase. Until a pilot passes the tiles search and rotate
                     with the reset copies of the test phases, and every other
                     case starts its traffic with a pilot.
``quadrant``         20 split pilots, each followed by a plain one, whose         a wrong offset count of the
                     offset counts tie or lie two apart (16/16, 15/17,            pilot comparator
                     8/8/8/8, 9/8/8/7 and others, on every pair of offsets)
``search_zero``      a second commit moves the test phases to -1, +1.5 and +4     a wrong product bit of a
                     degrees, and 128 tie beats each hold in one lane a symbol    search rotation whose sine
                     on a rounding step of the preferred candidate, for I and     is 0 in every other case
                     Q and both directions of the step
``acquire``          a second carrier jump of 41 degrees after the pilot of       KI_ACQ never taken into the
                     period 36 sends the loop back to acquisition under the       received set
                     committed KP_ACQ and KI_ACQ. The case lasts 96 periods, so
                     the count of symbol errors over its second half starts
                     after the loop has locked again.
``tile_random``      tile resets of one cycle (cycles 700, 1900 and 2700) and     a flag register of a lane
                     of two (1100 and 2300), too short for the flags of earlier   without its reset; left out
                     beats to drain                                               of release 1.4 (below)
ECO ``reset_ring``   MISSED taken across its carry, 257 missing pilots, with a    bit 8 of the MISSED view held
                     read of ID between its two bytes (testbench patch)           at 0
===================  ===========================================================  ==============================

The resets in ``tile_random`` were taken out again before the release: the
case is also the workload whose activity the tile's synthesis prices, and
with them the synthesized tile grew by 329 cells (23,858 to 24,187), which
would have moved every layout of the release's trials. Release 1.4 keeps the
1.3 case, so the lane's flag register without its reset survives the tile's
draw of seed 1 again (19 of 20 in control logic, still over the bar). The
short resets now have a case of their own (below).

The ``search_zero`` symbols are chosen among those whose products have the
most set bits in their low ten, so that a bit held at 0 or 1 moves the sum
across the step. A case can only reach the bits that its symbols and sines
set, so the draw of another seed may still pick a product bit that none of
these symbols uses.

Cases for two survivors
^^^^^^^^^^^^^^^^^^^^^^^

Two survivors that a port can show had no case in release 1.4. Both cases
below are written by the model, and every earlier case is written again
byte-identically.

===================  ===========================================================  ==============================
case                 contents                                                     mutant it catches
===================  ===========================================================  ==============================
``tile_resets``      1,500 cycles of random traffic with tile resets of one       a lane's outer-ring flags
                     cycle (five) and of two (five). Each has a valid beat in     without their reset
                     every cycle from 8 before it to 8 after it, outer-ring
                     symbols in the 6 beats ahead of it, and acquisition off
                     except around two of them. The tile's bench runs it as
                     its fourth run (``+test=tile_resets``), so the synthesis
                     workload ``tile_random`` stays as it was.
``handover_tie``     commits of the test phases to 3 degree steps and back,       a tile's search copy of the
                     with a tie beat of the old phases as the last beat ahead     test phase sines or cosines
                     of each applying pilot. In every tile one symbol of that     loaded in every cycle
                     beat lets another candidate win when the tile searches
                     with either half of the new set, so any tile's early
                     copy changes the beat's output. Written by the patched
                     model, it runs in the ECO's bench after ``search_zero``
                     (``+test=search_zero +then=handover_tie``), and the bench
                     keeps its twelve runs.
===================  ===========================================================  ==============================

Run both-35 drew the two seeds that had picked these mutants, with the
sign-off command on the RTL (``--only lock,design,bench,coverage,mutants
--seed N -j 3``, each in a folder of its own under ``build/``):

=================  ====  ===================  ===================  ================================================
configuration      seed  all, before to       control, before to   mutant
                         after                after
=================  ====  ===================  ===================  ================================================
``cpr_tile``       1     30 to 30             19 to 20             caught by ``test=tile_resets``
``cpr_top_eco``    3     30 (both-30) to 30   17 (both-30) to 18   caught by ``test=search_zero,then=handover_tie``
=================  ====  ===================  ===================  ================================================

The tile's row before is the release's cases, run again in both-35. The
ECO's row before is the second round of both-30, which was not run again.
The draw of both-35 also holds tile 3's search copy of the cosines loaded in
every cycle, and ``handover_tie`` catches it too. The base top's locked
bench cannot run a case after another, so ``handover_tie`` does not run
there.

Survivors
^^^^^^^^^

Every survivor of the second round, and the tile's survivor of the
release's cases, is listed below with the draws that picked it. "Tile" is
``cpr_tile``, "base" is ``cpr_top``, "ECO" is ``cpr_top_eco``, and (c) marks
a mutant drawn in control logic. Line numbers are those of ``rtl/`` at
commit ``b0b9c06``; in the ECO's patched copies they lie a few lines lower.

==================================  ==============================================  ===================  ===============================================
place                               change                                          draws                reason
==================================  ==============================================  ===================  ===============================================
``cpr_status_cdc.sv:34``            ``settled`` inverted: the snapshot loads        base 1, ECO 1        The status view is only fresher. The interface
                                    right after a core reset                                             bounds its age from above (70 ns), and in
                                                                                                         simulation the ring takes a whole snapshot
                                                                                                         either way, so no port can show it.
``cpr_status_cdc.sv:44``            load held at 1 while the request waits for its  base 1 (c),          the same: a fresher snapshot
                                    acknowledge                                     ECO 1 (c)
``cpr_ring_regs.sv:146``            ``status_take`` inverted for the MISSED or      base 1 (c), 3 (c),   the same: the view follows the snapshot in every
                                    SLIPS view                                      ECO 1 (c), 3 (c)     ring cycle
``cpr_ring_node.sv:92``             ``ring_out_valid`` loses its reset              base 1, ECO 1        A byte that entered in the second cycle of a
                                                                                                         ring reset still leaves, as it does when the
                                                                                                         reset synchronizer resolves one cycle later. The
                                                                                                         interface leaves bytes at a reset's edge free, so
                                                                                                         no port can show it.
``cpr_loop_filter.sv:99``           bit 8 of the saturation value 0x7FFF of the     base 1, ECO 1        Never reached: every lane error is within
                                    normalized error                                                     3,840 times 4, so E / N times R[N] / 2048 stays
                                                                                                         within 15,500.
``cpr_commit_cdc.sv:130``           ``take`` held at 1 or inverted for one field    base 1 (c), 2 (c),   The received set follows the holding register
                                    of the received set (KI_ACQ, KP or the test     3 (c), ECO 1 (c),    outside the take, so only the cycle in which a
                                    phase cosines)                                  2 (c), 3 (c)         held set is taken changes. The pending set reads
                                                                                                         it only after a take, when both agree, and keeps
                                                                                                         its own reset values after a core reset.
``cpr_tile.sv:61``                  tile 3's valid flags lose their reset           base 2 (c),          A phantom beat in tile 3 after a core reset.
                                                                                    ECO 2 (c)            ``fec_valid`` follows tile 0's flags, and after a
                                                                                                         core reset the loop is in acquisition, where
                                                                                                         only pilots count, so no port can show it.
``cpr_commit_cdc.sv:68``            the holding register's load inverted for KP     base 2 (c)           A KP written while a commit is in flight reaches
                                                                                                         the core. It can be seen only while a core reset
                                                                                                         holds the commit, as ``acquire_step`` does in the
                                                                                                         ECO's bench. The locked 1.1 bench cannot write a
                                                                                                         setting behind a COMMIT, so it needs a change of
                                                                                                         a locked bench file.
``cpr_ring_regs.sv:139``            bit 8 of the MISSED view held at 0              base 1               Seen from 256 missing pilots on. A case of the
                                                                                                         1.1 bench holds at most 8,192 cycles, about 127
                                                                                                         missing pilots, so it needs a change of a locked
                                                                                                         bench file. The ECO's bench now reads MISSED
                                                                                                         across its carry and catches it (ECO 1).
``cpr_ring_regs.sv:164``            bit 5 of the latched MISSED high byte held      base 3               Seen from 8,192 missing pilots on, about 530,000
                                    at 0                                                                 cycles, far beyond the 40 s that all runs
                                                                                                         together may take.
``cpr_ring_regs.sv:166``,           the high byte of SLIPS or OFFSLOT latched at    base 3 (c)           Seen only when another register is read between
``cpr_ring_regs.sv:168``            every read other than that of its low byte                           the two bytes after a carry. The 1.1 bench reads
                                                                                                         OFFSLOT across its carry without one, and no case
                                                                                                         reaches 256 SLIPS, so both need a change of a
                                                                                                         locked bench file. The ECO's bench has both reads.
``cpr_tile_config.sv:47``           tile 4's search copy of the test phase sines    ECO 3 (c)            The beat right before the pilot that applies
                                    loaded in every cycle                                                new test phases takes the new sines one cycle
                                                                                                         early. Caught by ``handover_tie``, whose tie
                                                                                                         beat of the old test phases sits in that slot
                                                                                                         (run both-35, ECO seed 3).
``cpr_lane.sv:83``                  lane 1's outer-ring flags lose their reset      tile 1 (c)           A reset of one or two cycles leaves flags of
                                                                                                         the beats ahead of it set, and the lane then
                                                                                                         adds to ``err_count``. Caught by
                                                                                                         ``tile_resets`` (run both-35, tile seed 1).
==================================  ==============================================  ===================  ===============================================

With the new cases every run of the three benches passes (``--only
lock,design,bench,coverage``, run both-30). Coverage is 100% of lines and
branches at the tile, 99.1% of lines and 98.9% of branches at the base top,
and 99.2% of lines and 98.9% of branches at the ECO top. The unmutated runs
of each bench take 0.4 s (tile), 7.8 s (base top) and 15.7 s (ECO top)
together in the simulator, against the limit of 40 s. The ``acquire`` run of
the ECO's bench now lasts 9,817 cycles with ``acquire_step``.

With ``tile_resets`` and ``handover_tie`` (run both-35) the tile's bench
passes its 4 runs in 0.38 s together, against its own limit of 20 s, and the
ECO's bench its 12 runs in 17.7 s, against 40 s. The ``search_zero`` run of
the ECO's bench lasts 4,790 cycles with ``handover_tie``. Coverage stays at
100% of lines and branches at the tile and at 99.2% of lines and 98.9% of
branches at the ECO top.

Release 1.5 testbench
~~~~~~~~~~~~~~~~~~~~~

The release 1.5 bench was a patch over the 1.2 bench (``eco/metal/tb.patch``)
and is the locked bench that release 2.0 runs (see Top testbench). In run
top-37 it passed 16 of 16 items on the release 1.5 RTL with 99.2% of lines
and 98.9% of branches covered, and the mutation draws met their bars: 28 of
30 and 19 of 20 without a seed, 27/17, 30/18 and 30/18 with seeds 1 to 3.
Every survivor is one that the survivors of release 1.4 list, for the same
reason. No draw picked the REFUSED register or the ID read. Four mutants of
those made by hand in a scratch copy (no reset, never set, never cleared, ID
0xC7) were each caught by at least one run.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The results below are those of run both-32, on the released (ECO) top and
the tile (the clock skew check rerun at commit ``b0b9c06`` on the same
build, after it stopped on the spare flops at ``ed338fe``).

=============================  ========================================================  ==================
check                          figure                                                    run
=============================  ========================================================  ==================
scan shift, tile               4 chains, 3,355 flops (21 spare), lengths 838 to 839,     both-32
                               every bit as expected
scan shift, top                35 chains, 31,005 flops (214 spare), lengths 460 to       both-32
                               1,860, every bit as expected
reset, top RTL and netlist     every output known in 1,927 samples, 300 valid beats,     both-32
                               8 ring bytes (patched RTL, ECO netlist)
reset, tile RTL and netlist    every output known in 1,314 samples, 154 valid beats      both-32
Vt mix, tile                   SLVT 2,268 of 26,617 cells (8.5%, limit 12%)              both-32
Vt mix, top                    SLVT 1,305 of 30,895 cells (4.2%, limit 12%)              both-32
clock skew                     clk at SS: 376 ps latency, 58.4 ps skew over 30,331       both-32
                               flops (214 spare flops held by the mode), port
                               registers within 28.9 of 44.4 ps
flat timing                    setup +39.0 ps (func, SS), hold +9.5 ps (func, FF)        both-32
power per SRAM and tile        each SRAM 3.000 mW of its own, charged 3.026 to 3.046     both-32
                               mW with its output nets; each tile 17.28 mW, total
                               176.35 mW equal to the sum
views, tile                    worst arc 1.88 ps from the tile's timing, LEF equal to    both-32
                               the DEF
views, top                     worst arc 1.89 ps from the ECO top's timing, LEF equal    both-32
                               to the DEF
ECO bench, long runs           ``votes`` 7,788 checks and ``weak_wrap`` 4,571,433        both-32
                               checks on the patched RTL, no mismatch
crosstalk, tile                setup +5.3 ps (SS), hold +8.2 ps (FF) under the model;    both-32
                               plain +19.2 / +9.8 ps
crosstalk, released top        setup +8.0 ps (SS), hold +6.0 ps (FF) under the model;    both-32
                               plain +61.5 / +10.0 ps
floorplan, routed tops         keep-out and corridor hold no cell, row, supply shape     both-32
                               or signal wire below M6 (143 rules passed)
spares through the ECO         644 spare cells and 230 spare nets equal at the base      both-32
                               and the released top
=============================  ========================================================  ==================

Release 1.3 (run both-28) read setup +34.4 ps and hold +10.0 ps flat, a skew
of 39.9 ps over 30,331 flops, 175.14 mW, and under the model +6.7 / +9.0 ps
at the tile and +7.4 / +1.4 ps at the released top.
Release 1.2 (run both-25) read setup +23.2 ps and hold +9.6 ps flat, a skew
of 177.0 ps over 30,331 flops, 174.53 mW, and under the model -22.6 / -0.2 ps
at the tile and -245.3 / -6.0 ps at the top.
Release 1.1 (run both-20) read setup +35.8 ps and hold +9.3 ps flat, a skew
of 74.3 ps over 30,281 flops and 174.78 mW; its scan chains held 30,705
flops.

On the tile alone the clock skew script reads the same 308 port registers as
the sign-off command, with the worst 11.0 ps from a mean of 180.5 ps at SS,
and the flat timing script reads a setup slack of +22.5 ps at SS and a hold
slack of +8.2 ps at FF (tile-05). Run on the first routed top with the flow's
own extraction in place of the sign-off parasitics, the flat session gave a
setup slack of +23.7 ps at SS, a hold slack of +5.7 ps at FF and, for
``clk`` at SS, a mean latency of 364 ps, a skew of 51.2 ps over 30,281 flops
and the worst of 3,494 port registers 19.0 ps from the mean. These figures
stand in for none of the three checks.
