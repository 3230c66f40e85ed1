Trial round of the release 1.5 metal revision
=============================================

The round of release 1.5 (``make final-metal``) ran on a development build of
the 1.4 tops, a copy of the release build of run both-32 whose 1.4 released
top equals the committed digest, before the goals of ``cpr_top_metal`` were
fixed. Sign-off ran on it in two partial runs, each in a folder of its own
(logic, timing and layout; then the same with the decks), without the
function group, whose release 1.5 bench was not yet merged. The crosstalk
check ran as ``make crosstalk-top``. The builds were made from the working
tree of the commits named below; the trial is not repeated in a clean
checkout.

First version and its faults
----------------------------

The first version (commit 3611e75) routed all changed nets in one scratch
session. A net that only gained pins kept its old wiring as a special net of
another name, without its shapes on M1 and M2 at the old pin from which the
branch started, so that the router could reach that pin. The final report's
extraction then stopped:

.. code-block:: text

   [WARNING RCX-0572] Net spare_11_lo touches metal of another net.
   [WARNING RCX-0572] Net spare_11_qn touches metal of another net.
   [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The tie net ``spare_11_lo``, routed in the same session, had been laid over
the shapes of ``spare_11_qn`` that the scratch session left out for its
branch. Held wiring under the net's own name does not serve either: the
router takes such a net as special and routes none of its pins (DRT-9828).
The round now routes in passes (``flow/metal/held_route.py``, commit 5cf74a6): the nets
that lost a pin first, with every branch net held whole, then each branch
alone, so that only the branch itself can lie over the shapes left out at
its pin.

The next run passed the extraction, and sign-off's routing check then
failed:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Cut_Short/V1: 3 in .../routing/violations.txt: _06922_ at 158.085 75.717 um,
           _07406_ at 161.973 84.591 um, _11588_ at 161.757 85.239 um

At each point the branch had set a VIA12 on its old pin where the old
wiring already had the same via. The splice now leaves out a branch via
that the net's old wiring has on the same point.

Result
------

The round of commit 81377ad, on the same build:

.. code-block:: text

   PASS layout digest: build/eco/final.def equals signoff/cpr_top_eco_1.4.digest in 32 categories
   [INFO FLW-1002] logic centre at (160.324, 75.321) um, nearest clusters 11 16 12 10
   [INFO FLW-1005] spare_11_flop joins scan_in[34] between u_ring.u_node.ring_out_valid$_SDFF_PP0_ and
     u_ring.u_node.ring_out_data\[6\]$_DFFE_PP_ on clknet_leaf_6_ring_clk
   [INFO FLW-1011] 38 changed nets
   PASS held-mask routing: 24 nets routed again and 14 branches
   PASS unchanged wiring: 33893 nets and 2 special nets equal at the start and after, 38 changed nets
     (14 of them branches on their old wiring), 180871 cells in place, 0 differences
   clock slew at TT: 1.4 released top 28.1 ps, metal revision 28.1 ps, rise 0.0 ps
   PASS crosstalk cpr_top_metal: coupled setup and hold at least +0.0 ps, plain timing above its floors

The start's comparison was seen to fail on a copy of the 1.4 top's DEF with
one M4 wire moved by one database unit:

.. code-block:: text

   FAIL layout digest: /tmp/bad.def is not the layout of signoff/cpr_top_eco_1.4.digest
     regular_M4: 38622 items in the digest, 38622 in the layout, or their content differs

Thirteen spares of clusters 11 and 16 were taken (the ECO's document,
Release 1.5 metal revision, lists them with wire, load and delay). No pin
of the change missed the round's floors: hold at FF +17.3 ps at the
worst (the REFUSED flop's SI), the same in both modes.

==================================  ======================  ======================
figure                              1.4 released top        trial round
==================================  ======================  ======================
cells added / removed               none                    0 / 0
cells moved / resized               none                    0 / 0
nets rerouted (sign-off)            none                    38 (14 branches)
frozen check (base layers, held     none                    13 of 13 items pass
layers, pins, order, outline)
setup at SS, plain / coupled        +65.1 / +8.0 ps         +65.1 / +5.9 ps
hold at FF, plain / coupled         +9.5 / +6.0 ps          +9.5 / +6.0 ps
block power at TT                   176.35 mW               176.35 mW
clock slew at TT (sign-off)         26.7 ps                 26.7 ps
equivalence with the patched RTL    not run                 6 of 6 items pass
==================================  ======================  ======================

Plain slack, power and clock slew are sign-off's (the 1.4 figures from run
both-32), the coupled figures the crosstalk check's on the flow SPEF. The
coupled setup fell by 2.1 ps and the flow's plain SS slack by 0.8 ps
(+61.5 to +60.7 ps) although no core path was changed: the new wires of
the ring logic run beside core nets near the ring node and add coupling to
them. That was not traced path by path.

Goals fixed from the trial (``signoff/cpr_top_metal.toml``): no cell
added, removed, moved or resized; nets rerouted at most 42, 10% over the
trial; block power at most 178 mW; clock slew at most 36.7 ps, the 1.4
released top's 26.7 ps plus 10 ps.

Not run in the trial: the function group of ``cpr_top_metal`` (bench,
gate simulation, coverage and mutants of the release 1.5 bench), the
project's checks other than crosstalk, and DRC beyond one draw of windows.
