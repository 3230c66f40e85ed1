Trial ECO round of release 1.2 on the 1.1 top
==============================================

The first ECO round ran on a copy of the routed top of run both-20 (release
1.1), with the VOTES patch of ``eco/rtl.patch`` and no testbench or model
patch yet. Its purpose was to show that the scripted round can bring the
patch into the routed layout with every start cell in place, and to fix the
ECO's goals before the sign-off layout is built (``doc/eco.rst``, section
Goals).

How the round was made to work
------------------------------

The first try handed the layout tool the patched synthesis as it comes. The
tool then gave every register the patched netlist's plain flop, dropped the
scan inputs with 850 buffers on them, and took the synthesized drives in
place of the repaired ones (4,033 registers changed their kind). The round
now hands it a netlist in which each register that the base holds has its
base master and its place in the base chains (``flow/eco/target.tcl``).
With that, 135 cells came and 3 went for a small trial patch.

The second try stopped at ``check_placement`` on two cells that were not on
the site grid. Synthesis numbers its gates afresh, and the tool had given two
patched gates the names of base gates, which the round then took for start
cells and held in place. The patched gates are now renamed (``eco`` and the
number) before the tool sees them.

A repair of setup before routing, on estimated wires, found 32 failing
endpoints among start paths that meet on the extracted layout, and put 149
buffers on them. Setup and hold are now repaired only after the new nets are
routed and extracted, with the start cells and the nets whose pins stayed
held.

Result
------

``make final-eco`` with the VOTES patch, then ``signoff run
signoff/cpr_top_eco.toml --only logic,timing,layout`` (20 checks, all
passing, 8.4 minutes on 6 cores):

==============================  =============  ==============
figure                          base (1.1)     ECO trial
==============================  =============  ==============
new registers (clk / ring_clk)  none           50 / 36
cells added / removed           none           432 / 50
cells moved / resized           none           0 / 0
nets rerouted                   none           892
top's own cells                 27,326         27,708
setup at SS                     +68.1 ps       +24.4 ps
hold at FF                      +9.3 ps        +9.0 ps
clock slew                      29.1 ps        30.8 ps
port skew                       13.2 ps        13.4 ps
run time, synthesis included   none           25 s
==============================  =============  ==============

The worst setup path is new: ``u_pilot_compare.count`` to the SLIPS count
through the weak test, 22 cells (+13.1 ps on the flow's extraction). The new
scan flops went into their chains 0.0 to 1.8 um from their neighbours, and
the chains grew to 1,836, 1,823 and 460 flops. The frozen check passed with
its exceptions (the 86 new registers and the 50 replaced gates), and
equivalence with the patched RTL was proved with ``scan_en`` held at 0.

Not checked in this trial: the bench, gate simulation, coverage and mutants
(no testbench patch yet), DRC and LVS, and the block's power and drop, since
the tiles' power was not charged in a run without the tile's sign-off.
