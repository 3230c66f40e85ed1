Khadi-CPR release 1.2 ECO
=========================

Release 1.2 adds the pilot vote threshold VOTES and the WEAK count to the top
(see the specification, section Pilot comparator, and the interface, section
Register map). The tile does not change. The change is made as an ECO of the
routed top of release 1.1: the released RTL, testbench and layout scripts
stay as they are, ``make`` rebuilds the base top's routed database from them,
and a scripted round on that database brings in the patched logic.

Sources
-------

The functional change is carried as patches that ``make eco-src`` applies
to a copy of the released sources in ``build/eco/src``:

==================  =========================================================
patch               content
==================  =========================================================
``eco/rtl.patch``   VOTES in the ring registers, the commit crossing, the
                    pending set and the loop filter's copy; the comparator's
                    weak test; WEAK in the comparator, the status crossing and
                    the ring registers
``eco/model.patch`` VOTES and WEAK in the bit-exact model, with its tests
``eco/tb.patch``    the register map of the top's testbench, and the directed
                    cases of release 1.2
==================  =========================================================

The patch adds 50 registers in the ``clk`` domain and 36 in the ``ring_clk``
domain, and no port. The tile's RTL and ``cpr_pkg.sv`` are untouched, so
the tile's views and layout are those of the base build.

ECO round
---------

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

Goals
-----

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

Figures
-------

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
