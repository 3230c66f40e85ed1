Khadi-CPR ECO
=============

The top of release 2.1 is built from the main RTL and layout scripts. A fix
to it after tape-out is made in the metal layers alone: the new logic goes
onto spare cells of the top, every cell keeps its master, place and
orientation, and only wires and vias change. The fix is a scripted round on the routed database of the released
top, which make rebuilds from the release commit. Release 1.2 was made as
an ECO round and release 1.5 as a metal-only round on the routed tops before
them, and their records follow the method as history.

Metal-only fix of release 2.1
-----------------------------

Start
~~~~~

The round starts from the released top as make rebuilds it from the release
commit (``make final-top``, which gives ``build/top/final.def`` and the
routed database). The tile, the top's flow and the thread counts stay as
released. ``make check-top-digest`` compares the rebuilt top with
``signoff/cpr_top_2.1.digest``, which ``make top-digest`` wrote with
``signoff/layout_digest.py`` from the release build (run both-48). The
digest of the 2.0 top (``signoff/cpr_top_2.0.digest``) stays as that
release's.
The digest holds each cell's master, place and orientation, fill included,
the pins, the die, the via definitions and the wires and vias of each layer,
regular and special. The round must stop on any difference, because a
rebuild at another thread count or after an edit of a shared script gives a
top that was never released, and a fix made on it would not fit the masks.
The comparison is seen to fail on a wire moved by one unit, a renamed via, a
changed via definition and a moved or flipped cell (``tests/test_metal.py``).

Spare cells
~~~~~~~~~~~

The top's spare cells stand in clusters of fourteen on a regular grid, and
none is taken at release 2.1. The floorplan document (section Spare cells)
gives the kinds, the grid, the reach of a cluster and the delay of a spare
over it. The hand-off lists every spare with its master, location,
orientation and cluster (``build/top/handoff/cpr_top.spares.tsv``). A fix
takes the spares of the cluster nearest to the logic that it changes.

A spare gate is taken by moving its inputs from the cluster's tie net
(``spare_<NN>_lo`` or ``spare_<NN>_hi``) to the nets of the fix and joining
its open output to the loads. The x4 buffer serves a load farther away than
the reach of an x1 gate. Unused inputs of a taken AOI or OAI stay on the
tie that makes them neutral (low on an AOI's OR input, high on an OAI's AND
input). The old drivers that the fix replaces keep their places and lose
their loads.

A spare flop is taken out of its chain first. The net on its SI (the
previous flop's scan output) is joined to the SI of the next flop, which
``spare_<NN>_so`` drives, and the AND that drives ``spare_<NN>_so`` loses
its load. The flop's CLK leaves the cluster's gate and joins, as a new
branch, the leaf net of the functional clock that clocks the logic it
serves. The gate stays as built, with both enables on ``scan_en`` and its
output open, because the layout tool's timer passes no edge through a clock
gate whose enable is tied high and would leave the flop untimed. The flop
then joins the chain of that clock, between two registers of that chain on
the same leaf, so that no chain mixes clocks. Both chains change in length
and, since every scan flop inverts, in polarity.

Chain table
~~~~~~~~~~~

The top's chain table is traced in its routed database, from each scan
output back to its scan input in the order of the stitch record
(``flow/metal/chains.tcl`` with ``flow/metal/chain_table.py``, target
``build/top/scan_chains_traced.json``). It gives each chain's order, length,
inverting cells and output inversion. The hand-off carries it as
``cpr_top.scan_chains.json``, and the scan shift check reads it. A fix that
takes a spare flop traces the chains again in its own database, and its
hand-off carries the new table.

Routing
~~~~~~~

The nets whose pins changed are routed in the held-mask method
(``flow/metal/held_route.py``). In a scratch session from the patched DEF,
every other net is special wiring, with its wires and vias, so the router
can neither move nor reroute it (``flow/metal/held_mask.py scratch``,
``flow/metal/route.tcl``). The nets that lost a pin are routed first, bare.
Each net that only gained pins is then routed alone as a branch: its old
wiring is held under another name, and the router joins the new pins to the
old pin nearest to them, or to the next nearest where it finds that pin
walled in. The routed wiring is spliced into the DEF, a branch after the
old wiring of its net (``flow/metal/held_mask.py splice``). A violation of
the router that touches a changed net fails the pass
(``flow/metal/route_violations.py``). The fix names the layers that it
routes on, and the layers above them keep the released wiring.

``signoff/layout_digest.py nets`` then compares the result with the start.
Every net outside the changed ones must keep its wiring exactly, every
branch net all its old wiring, and the cells, pins, die and via definitions
must be the start's.

Taken spares
~~~~~~~~~~~~

Taken spares keep their names. ``flow/metal/taken.py`` records each spare
that the fix took (instance, master, function, cluster and the routed wire
length of the net that it drives) from the roles that the edits script
writes and the final DEF. The spare lister reads that record
(``TOP_TAKEN_SPARES``) and leaves the taken cells off the hand-off's list,
and the power groups (``POWER_TOP_TAKEN_SPARES``) count them as logic, a
taken flop as a register. A cluster is then complete over the kinds that
were not taken from it.

What a fix writes
~~~~~~~~~~~~~~~~~

The scripts above and their tests (``make metal-test``, part of ``make
check``) stay in the tree. Each fix writes these anew, and release 1.5
(commit ``34eb443``) holds an example of each:

=================================  ==============================================================
item                               release 1.5
=================================  ==============================================================
the change of RTL, model and       patches in ``eco/metal/`` that make applied to a copy of the
testbench                          sources, so that the released sources stay as they are
the edits script on the routed     ``flow/metal/metal.tcl``: spares by cluster, the nets of the
database                           terms, the taken flop's branch and chains, the patched DEF, the
                                   changed nets and the roles of the taken spares
the nets that compute the terms    ``flow/metal/find_terms.py`` and ``flow/metal/terms.py``
the round's make rules             ``flow/metal/metal.mk``: start check, synthesis of the patched
                                   RTL as the reference of equivalence, edits, held-mask routing,
                                   the comparison of unchanged nets, the final report, GDS and
                                   views in a flow variant of their own, timing at the changed
                                   pins, the DRC windows that reach the changed nets
the sign-off configuration         ``signoff/cpr_top_metal.toml`` with
                                   ``designs/cpr_top_metal.json``, which hold the locked limits
                                   of the top, a frozen table against the released top (ports,
                                   pins and their order, outline, base layers, the layers above
                                   the routed ones) and the fix's own goals, no cell added,
                                   removed, moved or resized among them
=================================  ==============================================================

The goals of a fix come from a trial round and are fixed before its sign-off
layout. ``make signoff`` then runs the fix's configuration after those of
``cpr_tile`` and ``cpr_top``. The fix's make rules point the hand-off views,
the spare list and the chain table at its own database, as release 1.5 did.
Timing, the scan shift of the changed chains and the
equivalence of the fixed netlist with the patched RTL are checked as for any
release.

History
-------

The ECO round of release 1.2 and the metal round of release 1.5 left the
tree and make at release 2.0, which holds both changes in its RTL. Their
commits still build them: ``b0b9c06`` holds the 1.2 round as of release 1.4
(``make final-eco``), and ``34eb443`` holds it with the 1.5 round (``make
final-metal``). The sections below describe the rounds as those commits
hold them, and the files and targets that they name are those of the
commits.

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 added the pilot vote threshold VOTES and the WEAK count to the top
(see the specification, section Pilot comparator, and the interface, section
Register map). The tile did not change. The change is made as an ECO of the
routed top of release 1.1: the released RTL, testbench and layout scripts
stay as they are, ``make`` rebuilds the base top's routed database from them,
and a scripted round on that database brings in the patched logic.

Sources
^^^^^^^

The functional change is carried as patches that ``make eco-src`` applies
to a copy of the released sources in ``build/eco/src``:

====================  =========================================================
patch                 content
====================  =========================================================
``eco/rtl.patch``     VOTES in the ring registers, the commit crossing, the
                      pending set and the loop filter's copy; the comparator's
                      weak test; WEAK in the comparator, the status crossing and
                      the ring registers
``eco/model.patch``   VOTES and WEAK in the bit-exact model, with its tests
``eco/tb.patch``      the register map of the top's testbench, and the directed
                      cases of release 1.2
====================  =========================================================

The patch adds 50 registers in the ``clk`` domain and 36 in the ``ring_clk``
domain, and no port. The tile's RTL and ``cpr_pkg.sv`` are untouched, so
the tile's views and layout are those of the base build.

ECO round
^^^^^^^^^

``make final-eco`` runs these steps on the base top's final database
(``6_final.odb``):

1. The patched top is synthesized with the base top's settings
   (``build/eco/synth``).
2. Its registers are given the base layout's scan structure: each register
   that the base holds gets the master it has there and its place in the base
   chains, and each new register becomes a scan flop whose scan input waits on
   a tie cell. Synthesis numbers its gates afresh, so the patched gates are
   renamed and can never take the name of a base gate.
3. The layout tool brings the routed base to that netlist. Registers, the
   tiles, the SRAMs and the ports get the patched netlist's signals, cells
   that still serve stay, and the cells of the changed cones that no longer
   serve are removed.
4. Each new scan flop joins the chain of its own clock, ahead of the
   successor of the nearest register of that chain, and takes over the
   successor's scan input net with its hold buffers. The chain ends do not
   change. The new chain order is written to ``build/eco/scan_chains.json``.
5. Start cells are locked and marked don't-touch, and so are the nets whose
   pins did not change. New cells are legalized into free sites, the changed
   nets are routed, and limits, setup (10 ps margin) and hold (5 ps margin)
   are repaired on the extracted wires, where only the new cells, new buffers
   and the nets of the patched logic can change. Fillers go back into the
   free sites.

The final report, GDS merge and views then follow as for the base top, in
the flow variant ``eco``. The hand-off views of the top come from this
database.

The ECO's sign-off configuration (``signoff/cpr_top_eco.toml``) holds the
locked limits of the top unchanged. Its frozen check compares the ECO layout
with the base top's final DEF, and keeps the ports, the pin shapes, the pin
order, the outline, the placement of every start cell and the clock tree.
``signoff/cpr_top_eco.frozen.toml`` names the exceptions, generated from the
round's record of changes (``make eco-frozen``, checked by ``make
eco-frozen-check`` before each sign-off): the new registers, which are new
sinks of the clock tree, and the start gates of the changed cones that the
patch replaces.

Release 1.3 round
^^^^^^^^^^^^^^^^^

Release 1.3 rebuilds the base top with the final repair against crosstalk
(the floorplan document, section Crosstalk), so the ECO is made again on the
new base.
The patches and the scan handling are those of 1.2. The round adds these
steps:

1. New registers that the netlist update joined to a clock net other than a
   leaf of the register tree (the leaf of a tile or an SRAM, or a net of the
   tree's upper levels) take the leaf of their nearest base flop. On the 1.3
   base nine of them moved (``u_loop_filter.votes[5:0]`` from an upper net,
   ``u_ring.u_commit.cfg_votes[2:0]`` from a tile's leaf).
2. New cells start at the middle of the pins that they join, and the start
   gates around them may shift by up to 20 sites while they are legalized;
   registers, clock cells and the tiles stay locked. Without this the rows
   beside the slip logic were full, the new gates landed 15 um away, and x1
   gates of the base drove 12 to 16 fF to them (plain setup -52.7 ps).
3. Start gates that drive the patch's nets, and those on paths through the
   patch that still miss the setup margin, may be resized.
4. After the first repair and routing, the repairs may buffer base nets too.
   Start gates on paths that the patch's routes push under the crosstalk bar
   may be resized. The round then repairs under the coupling model as the
   base does, and repairs plain limits, setup and hold once more.
5. Repairs other than hold leave the delay cells out.

Every start gate that moved is an exception of the frozen table, generated
from the round's record with its reason. Gates that only take another master
in place stay out of it, since placement allows them.

Removed start gates. The record is right: the netlist update of the 1.3
round removed no cell, by its own count as well. Six base registers get
another signal from the patch, the ring's read data
(``u_ring.u_node.ring_out_data[2]`` to ``[6]``) and
``u_ring.u_node.frame_error``. On the 1.3 base the update mended each of
them with a new gate that combines the output of the old cone with the
patch's terms (``_22309_``, the old cone of ``ring_out_data[2]``, now feeds
the two new gates in front of that register), so every gate of the old
cones keeps a load and stays. On the 1.2 base it replaced the same cones
instead, and 52 gates went, ``_22309_``, ``_22362_`` and ``_22379_`` among
them. The update chooses between the two from the nets that it proves equal
in the base and the patched synthesis, so the choice follows small
differences of the base: two builds of the 1.4 base, with the same patch,
lost 56 and 1 start cells. The frozen table names whatever the record lists.

Release 1.4 round
^^^^^^^^^^^^^^^^^

Release 1.4 rebuilds the base top with spare cells and the monitor's
corridor (the floorplan document). The patches and the steps of the 1.3
round stay, with two changes.

Clock leaves of the new registers. The clock slew of the released 1.3 top
rose from 26.9 ps at the base to 53.4 ps (sign-off, TT). The slew at every
clock pin of both layouts puts the worst pin at
``u_config.pending_votes[1]`` on the leaf ``clknet_leaf_123_clk``. Its
buffer, an x3 that the tree sized for twelve flops of the delay buffer
within 7 um, took four new registers from the netlist update. Three stand
beside those flops and one stands 52 um away, at the middle of its logic,
because the update picks the clock net before the round places the new
cells. The wire grew from 10.8 to 74.9 um:

=====================  =============  ==============
``clknet_leaf_123``    base (1.3)     released top
=====================  =============  ==============
sinks                  12             16
wire                   10.8 um        74.9 um
load                   7.4 fF         17.4 fF
worst slew at TT       22.8 ps        53.4 ps
=====================  =============  ==============

The register leaf ``clknet_leaf_31_clk`` (x12, 24 new registers 20 um from
its flops) rose from 13.8 to 42.9 ps in the same way. The new registers now
get leaf buffers of their own once they are placed. Registers of one clock
within 10 um of the first of a group, eight at most, share a copy of the
nearest register leaf's buffer, which is fed from that leaf's upper net and
stands at the group's middle (``ECO_CLOCK_LEAF_REACH``,
``ECO_CLOCK_LEAF_LOAD`` in ``flow/eco/eco.mk``). A group behind a leaf that
a clock gate drives directly hangs on that leaf. The base leaves keep their
loads, so their slew stays the base's. The new buffers are exceptions of
the frozen table, with the new registers.

``make final-eco`` reads the slew at every clock pin of the base and the
ECO top at TT on a fresh extraction with the functional constraints
(``build/eco/clock_slew.txt``): the worst pin of each kind (registers,
clock gates, tree cells, macros), the worst pins and the worst nets with
their drivers, sinks, wire and load. The registers' figure is the one that
sign-off reports; it reads about 0.6 ps above sign-off's on the same
layout.

Spare cells. The patched netlist has no spares, and the update would
remove every spare gate, since none serves logic. The round therefore takes
a record of the base's spares (``build/eco/base/spares.txt``): each spare's
master, place, orientation and placement status, the net of each pin, every
pin of each spare net, the pins of the design that a spare net reaches past
buffers and hold cells, and for a spare pin on a net of the design (a clock
leaf, ``scan_en``) the port or cell output behind it. The patched netlist
gets the spares from that record, with their tie nets, gated clocks and
chain links, before the update. The round holds the spares and their own
nets under don't-touch through the update, and after it the nets of the
design on their pins too, since a repair that buffers one (a hold buffer on
a spare flop's scan input) moves the spare's pin. New scan flops never go
in at a spare flop or just ahead of one. At the end the round records the
spares again (``build/eco/spares_result.txt``) and fails unless every
spare has the same master, place, orientation and connections as at the
start and every spare net the same pins, which also shows that no spare
was used. The frozen table lists each spare with its master, place and
pins as comments, since its keys hold them already (placement and clock
tree).

Goals
^^^^^

The goals of the ECO were derived from the trial round top-24 on the base
top of release 1.1 and fixed before the sign-off layout was built.

Cells added. The patched netlist brought 294 cells that the base layout
lacked (208 gates and 86 registers). The whole-design difference of the two
syntheses (18,282 against 18,133 cells) is smaller, because synthesis of the
unchanged logic moves by a few dozen cells between runs, and the layout keeps
the base's cells there. Release 1.1 holds 1.51 routed cells for each
synthesized one (27,326 against 18,133), which gives 444 cells for the
patch. Its 975 buffers on the scan input paths of 4,033 scan flops are 0.24
a flop, which allows 21 more for the 86 new scan flops. The goal is 465
cells added.

Nets rerouted. The trial round rerouted 892 nets. The goal is 1,000, which
leaves about 10% for the differences between the trial and the sign-off
layout.

Goals of release 1.3. The goals were derived again from the trial round on
a clean build of the 1.3 base (run top-27, round g) and fixed before the
sign-off layout. The patch still brings 444 cells at 1.51 a synthesized cell
and 21 scan-hold buffers (465). The repairs under the coupling model, on the
patch's nets and on base nets that its routes push under the bar, added
367 more in the trial, which gave 832 cells added. The round's record lists
no removed start gate (52 on the 1.2 base) and 59 start gates that took
another master in place. The goal is 900 cells added, 8% over the trial.
The trial moved 78 start gates (75 with another master, counting those moved)
and rerouted 2,315 nets; the goals are 90, 90 and 2,500. The released top's
own routed cells may reach 31,500: the base's goal
is 30,500 (27,984 in the trial), and the ECO's share is its goal of cells
added. Block power may reach 178 mW.

Goals of release 1.4. A first trial round ran on a development build of the
1.4 base (spares on a quarter-pitch grid, the 1.3 settings of the final
repair). That base missed the crosstalk bar under the coupling model
(-45.2 ps at SS) and the round took the released top to -55.0 ps, the worst
endpoint ``u_error_sum.error_total[19]`` behind the star's sum from
``u_tile_5``. The base's final repair changed after it (run both-31), and
the goals come from the round on the base of trial G1 of that run, a build
of the commit before the goals (``make final-tile final-top final-eco`` in
an empty build folder), with the crosstalk check and sign-off's frozen
check after it.

==================================  ===============  ===============  ==============
figure                              1.4 base (G1)    trial round      goal
==================================  ===============  ===============  ==============
cells added / removed               none             957 / 0          1,030 / none
start gates moved / resized         none             196 / 106        215 / 115
nets rerouted                       none             2,062            2,250
top's own cells, spares included    29,938           30,895           31,300
new registers / their leaf buffers  none             86 / 24          none
clock slew at TT (registers)        28.0 ps          28.1 ps          37 ps
setup at SS, plain / coupled        +61.1 / not run  +61.5 / +8.0     +10 / +0 ps
hold at FF, plain / coupled         not run          +10.0 / +6.0     +5 / +0 ps
spare cells kept                    644              644              all
==================================  ===============  ===============  ==============

Cells added, moved, resized and nets rerouted are sign-off's frozen
figures; the clock slew is the round's own reading, and the coupled figures
come from the crosstalk check. Sign-off's frozen check passed on the trial
with the table that ``make eco-frozen`` generated from it (the new
registers, their leaf buffers and the moved start gates as exceptions).
The goals leave about 8% over the trial for differences between the trial
and the sign-off layout; the flow repeats a build exactly at its thread
counts, so they differ only where the flow changed. The released top's own
cells may reach 31,300. The clock slew may reach
37 ps, the base's 28.0 ps plus 10 ps, rounded up. Block power was not
charged in the trial. The round moves more start gates than in 1.3 (196
against 78); why was not traced.

On a copy of the 1.3 base of run both-28 the same round gave a register
clock slew of 27.5 ps at both the base and the released top (54.3 ps by
the round of 1.3, on the same reading), with 23 leaf buffers, 804 cells
added, 124 start gates moved and 74 resized, setup +43.6 ps at SS and hold
+10.7 ps at FF plain, and +6.5 and +1.5 ps under the coupling model (+7.4
and +1.4 ps by the round of 1.3), so the crosstalk check passes there.

Figures
^^^^^^^

The trial round top-24 ran on the 1.1 top; the sign-off layout is the ECO of
the release 1.2 base top (clock sources of run top-23), from the clean run
both-25.

========================  ================  ================  =================  ==============
figure                    base (1.1)        trial top-24      1.2, both-25       goal or floor
========================  ================  ================  =================  ==============
cells added / removed     none              432 / 50          436 / 52           465 / none
cells moved or resized    none              0 / 0             0 / 0              none
nets rerouted             none              892               895                1,000
top's own cells           27,326            27,708            27,572             28,000
block power at TT         174.78 mW         not charged       174.53 mW          175 mW
setup at SS               +68.1 ps          +24.4 ps          +32.7 ps           +10 ps
hold at FF                +9.3 ps           +9.0 ps           +9.8 ps            +5 ps
SLVT share of the top     8.3%              8.2%              7.8%               8.3%
========================  ================  ================  =================  ==============

In the trial the tiles' power was not charged, so it gives no block power.
The base of release 1.2 itself reads 174.60 mW, 27,188 cells and +35.2 ps of
setup. The worst setup path of the ECO top is new: from the loop filter's
copy of VOTES through the weak test to the SLIPS count.

Release 1.5 metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 (commit ``34eb443``, runs both-38 and both-39) changes two ring
registers of the released 1.4 top in the metal layers alone. ID reads 0xC8,
and COMMIT bit 1 (REFUSED) records a refused commit (the interface, section
Commit handshake). The change is carried as a second set of patches in ``eco/metal/`` (``rtl.patch``, ``model.patch``,
``tb.patch``) that ``make metal-src`` applies over the 1.2 patches to a copy
in ``build/metal/src``. The patched RTL is synthesized only as the
reference of equivalence (``make synth-metal``); no cell comes from that
netlist. The tile, the base top and the 1.2 round are those of 1.4, with
their flows and thread counts, and rebuild the 1.4 tops.

Start. ``make final-metal`` first compares the 1.4 released top that make
rebuilds (``build/eco/final.def``) with a digest of the top that was
released (``signoff/cpr_top_eco_1.4.digest``): each cell's master, place
and orientation, fill included, the pins, the die, the via definitions and
the wires and vias of each layer, regular and special. The digest was
written by ``signoff/layout_digest.py write`` from the 1.4 release build
(clean run both-32), and the round stops on any difference. The comparison
is seen to fail on a wire moved by one unit, a renamed via, a moved or
flipped cell and the other one-fault copies of ``tests/test_metal.py``.

Logic. The round needs ten terms of the ring node and the commit
handshake. ``flow/metal/find_terms.py`` evaluates every gate that only the
registers of those terms feed, over all 2^15 states of the registers
(``flow/metal/terms.py``), and lists each net whose function equals a term
or its complement. The round takes, of each term, the net with a pin
nearest to the REFUSED flop:

=====================================  ==============  ===========================
term                                   net             driver
=====================================  ==============  ===========================
write access (data byte, write), low   ``_07406_``     ``_22776_`` INVx1
address 0x20 (COMMIT)                  ``_06891_``     ``_22261_`` AND4x1
address 0x20, low                      ``_06892_``     ``_22262_`` INVx1
address 0x7F (ID), low                 ``_06870_``     ``_22240_`` OR4x1
read access                            ``_06823_``     ``_22193_`` AND2x2
read access, low                       ``_06922_``     ``_22292_`` INVx1
commit busy                            ``_11588_``     ``_26553_`` INVx1
accepted COMMIT write, low             ``net21045``    ``load_slew21048`` BUFx5
ring reset, low                        ``_07083_``     ``_22453_`` INVx2
=====================================  ==============  ===========================

Read data bits 0 to 3 enter the ring node's output registers
``ring_out_data[3:0]``. Bit 1's old value comes from an inverter
(``_22324_``), whose input is its complement, and bit 2's from a NAND2
(``eco30757``), whose inputs are the complement's two factors, so an OAI
and an AOI take those bits in one gate each. The gates map onto the spares
of the two clusters nearest to the ring node's registers, 11 and 16, by
script, in the order of the table below. The REFUSED register is the spare
flop of cluster 11. Its synchronous reset is gate logic: the clear term
holds the ring reset with the accepted write.

==============================  =====================  ========  ========  ========  =========  ========
function                        spare                  cluster   wire um   load fF   delay ps   wire ps
==============================  =====================  ========  ========  ========  =========  ========
COMMIT write                    ``nor2_0`` NOR2x1      11        1.0       1.2       25.3       15.2
refused COMMIT write, low       ``nand2_0`` NAND2x1    11        1.2       1.3       15.2       16.3
REFUSED clear                   ``nand2_1`` NAND2x1    11        0.8       1.3       39.4       17.8
REFUSED next state              ``aoi`` AOI21x1        11        1.3       0.8       17.8       0.1
ID read                         ``nor2_1`` NOR2x1      11        45.7      12.7      101.7      91.5
COMMIT read, low                ``nand2_0`` NAND2x1    16        45.3      8.9       59.1       36.3
read data 0, inverted           ``inv_0`` INVx1        11        44.5      6.2       41.7       57.8
read data 0                     ``nor2_0`` NOR2x1      16        49.9      7.1       57.8       4.5
read data 1                     ``oai`` OAI22x1        11        5.3       1.4       20.6       0.2
read data 2                     ``aoi`` AOI21x1        16        40.8      7.1       63.5       3.8
read data 3, inverted           ``nor2_1`` NOR2x1      16        45.1      8.5       76.8       41.5
read data 3                     ``inv_1`` INVx1        11        8.2       1.9       41.5       0.3
REFUSED register                ``flop`` SDFHx1        11        6.7       4.3       83.4       31.8
==============================  =====================  ========  ========  ========  =========  ========

Wire is the routed length of the net that the spare drives; load, the
arc's delay and the wire delay to the next pin are those of its worst path
at SS on the final extraction (``build/metal/spares_taken.tsv`` and
``build/metal/spare_delay.txt``, trial round top-36). The gates of cluster
11 that drive loads inside the cluster add little. The four gates of
cluster 16, 38 um from cluster 11, and the ID read, which feeds both
clusters, drive 40 to 50 um of wire, 6 to 13 fF. The floorplan document
derives 18 to 19 ps for an x1 gate over the table's reach of the top (21.7
um, 3.7 fF) and about 1.4 times that over the built grid's 30.9 um. These
nets are longer than the reach, because one cluster lacked the gates for
the whole change and the ID read fans out to both, and their delay is 2 to
5 times the derivation's. Every path through them is in the ring clock's
domain, with 8.8 ns of slack at SS.

Two cells of the old logic now drive no load, the inverter ``_22324_`` and
the NAND2 ``eco30757``, since the OAI and AOI take their inputs. They keep
their places, as every cell must, and their outputs lose their wires.

The REFUSED flop. Its CLK leaves ``spare_11_gclk`` and joins the ring
clock's leaf net ``clknet_leaf_6_ring_clk`` as a branch from the clock pin
of ``u_ring.u_node.ring_out_valid``. The spare gate keeps its enables on
``scan_en`` and its clock on its core leaf, and its output is open, so no
core clock net changes. The flop leaves chain 32, whose predecessor net
``net19905`` now drives ``u_config.pending_test_cos[22]``, and joins chain
34 between ``ring_out_valid`` and ``ring_out_data[6]``, the two registers
of that chain on one leaf nearest to it. The round traces the chains in its
database (``build/metal/scan_chains.json``, carried by the hand-off):

=========  ===========  ===========  ===============  ================
chain      1.4 length   1.5 length   inverting cells  output inverted
=========  ===========  ===========  ===============  ================
32 (clk)   1,860        1,859        1,923            yes (no in 1.4)
33 (clk)   1,845        1,845        1,927            yes (as in 1.4)
34 (ring)  460          461          461              yes (no in 1.4)
=========  ===========  ===========  ===============  ================

Inverting cells count the scan flops and the inverters on the links; the
1.4 table counted the flops only, with the same parity.

Routing. Every net whose pins changed is routed in the held-mask method
(``flow/metal/held_route.py``). In a scratch session from the patched DEF,
every other net is special wiring, with its wires and vias, so the router
can neither move nor reroute it. The nets that lost a pin (24, among them
the tie nets of the taken spares and the two chain links) are routed first,
bare. Each net that only gained pins (14, among them the nine term nets,
the flop's QN and the ring leaf) is then routed alone as a branch: its old
wiring is held under another name, without its shapes on M1 and M2 at the
old pin nearest to the new pins, and the router joins the new pins to that
old pin. Where the router finds that pin walled in, the next nearest takes
its place (``_11588_`` started from its second pin). The routed wiring is
spliced into the DEF, a branch after the old wiring of its net, leaving out
a via that the old wiring already has on the same point. Routing stays on
M2 to M5. No route of the change needed M6 to M9, so those layers and
their vias hold only the wiring of 1.4, including the M6 and M7 wires of
the two branch nets that had them (the ring leaf and ``_07083_``).

``signoff/layout_digest.py nets`` then compares the result with the start:
every net outside the 38 changed ones keeps its wiring exactly (33,893
nets and both supplies), every branch net keeps all its old wiring, and the
cells, pins, die and via definitions are the start's. The final report,
GDS merge and hand-off views follow as for the ECO, in the flow variant
``metal``.

Timing at the changed pins. ``build/metal/pin_timing.txt`` reads the slack
at the flop's D and SI, the SI of both chain neighbours and the D of
``ring_out_data[3:0]`` in both modes, hold at FF and setup at SS, on the
final extraction, and the round fails below +5 ps of hold or +10 ps of
setup:

====================================  ==================  ==================
pin                                   hold at FF          setup at SS, func
====================================  ==================  ==================
REFUSED flop D                        +33.5 ps            +9,338 ps
REFUSED flop SI                       +17.3 ps            +9,879 ps
``ring_out_data[6]`` SI               +24.7 ps            +9,859 ps
``pending_test_cos[22]`` SI           +73.1 ps            +560 ps (clk)
``ring_out_data[3:0]`` D              +32.9 to +125.1 ps  +8,795 to +9,041 ps
====================================  ==================  ==================

Hold is the same in both modes; no hold fix was needed. The clock slew at
TT is 28.1 ps at the 1.4 released top and at the revision by the round's
reading, and 26.7 ps by sign-off's.

Goals of release 1.5. The goals come from the trial round top-36 on a
development build of the 1.4 tops, fixed before the sign-off layout:
no cell added, removed, moved or resized (0 in the trial), nets rerouted at
most 42 (38 in the trial, of which 14 branches), block power within 178 mW
(176.35 mW), clock slew at most 36.7 ps (26.7 ps), and the plain floors
+10 / +5 ps at the top and flat with at least 0 ps under the coupling
model.
