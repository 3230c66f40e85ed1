Clean sign-off run of release 1.5
=================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran from a fresh clone
of commit ``34eb443`` with an empty build folder. It rebuilt the tile, the
base top and the 1.2 ECO round of release 1.4, compared the rebuilt 1.4 top
with the committed digest of the released one, made the metal revision on it,
built the hand-off views, spare lists and chain table from the metal
revision, ran the whole sign-off of the tile, the base top, the 1.4 top
(``cpr_top_eco``) and the released top (``cpr_top_metal``), and then the
project's own checks on the released top. It took 84 minutes on 15 cores.
The figures it recorded in ``runs/signoff.csv`` are committed with this
record.

.. code-block:: text

   PASS layout digest: build/eco/final.def equals signoff/cpr_top_eco_1.4.digest in 32 categories
   PASS held-mask routing: 24 nets routed again and 14 branches
   PASS unchanged wiring: 33893 nets and 2 special nets equal at the start and after, 38 changed nets
     (14 of them branches on their old wiring), 180871 cells in place, 0 differences
   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The rebuilt 1.4 top's DEF is byte for byte the one of the 1.4 release build
(run both-32), and the metal revision's DEF the one of the trial round
top-36. All seventeen project checks passed:

.. code-block:: text

   PASS scan shift cpr_tile: 4 chains, 3355 flops, lengths 838 to 839, 256 bits of each chain out as expected (1095 shifts)
   PASS scan shift cpr_top: 35 chains, 31005 flops, lengths 461 to 1859, 256 bits of each chain out as expected (2115 shifts)
   PASS reset cpr_top RTL / cpr_tile RTL / cpr_tile netlist / cpr_top netlist (6 outputs known after reset)
   PASS vt mix cpr_tile: SLVT 2268 of 26617 cells (8.5%, limit 12%)
   PASS vt mix cpr_top: SLVT 1305 of 30895 cells (4.2%, limit 12%)
   PASS clock skew across the levels: clk SS latency 376 ps, skew 58.3 ps over 30331 flops (213 more held by the mode),
     port registers within 28.9 of 44.4 ps; ring_clk SS latency 152 ps, skew 13.5 ps over 461 flops, ...
   PASS flat timing: setup WNS 39.0 ps (func SS), hold WNS 9.5 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: ... 8 tiles at 17.28 mW each, own cells 13.84 mW, total 176.35 mW ...
   PASS views cpr_tile: worst model less flat ss -1.87 ps, tt -1.87 ps, ff -1.88 ps ...
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps ...
   PASS ECO bench +test=votes / +test=weak_wrap (0 mismatches)
   PASS crosstalk cpr_tile: coupled setup and hold at least +0.0 ps, plain timing above its floors
   PASS crosstalk cpr_top_metal: coupled setup and hold at least +0.0 ps, plain timing above its floors
   cpr_top: 167 passed, 0 failed          (floorplan rules on the routed base, ECO and released tops)
   PASS power groups cpr_tile: ... 294 spare cells drawing 9.506 uW
   PASS power groups cpr_top: own cells 14.021 mW ..., 631 spare cells drawing 20.645 uW, 13 taken ones counted as logic or registers

The crosstalk check read, on the flow's extraction of the released top:

.. code-block:: text

   SS      setup  +60.7      +60.7      +5.9       -54.8      +10.0   +0.0        14908  0.00 ps         23064/69871
   FF      hold   +10.0      +10.0      +6.0       -4.0       +5.0    +0.0        14902  0.00 ps         23064/69871

The metal configuration's frozen check passed its 13 items against the 1.4
top (base layers, ports, pins, pin order, outline, M6 to M9 and V5 to V8),
and all eleven goals passed: no cell added, removed, moved or resized, 38
nets rerouted (at most 42), block power 176.35 mW (at most 178), clock slew
26.7 ps (at most 36.7), and the locked bench figures. Equivalence of the
revised netlist with the release 1.5 RTL passed (6 of 6 items, and the RTL
check 7 of 7, 85 of 15,428 points on random cycles as at 1.4).

Before and after against release 1.4
------------------------------------

=================================  =====================  =====================
figure                             1.4 (both-32)          1.5 (both-38)
=================================  =====================  =====================
released top                       ``cpr_top_eco``        ``cpr_top_metal``
top's own cells, spares included   30,895                 30,895
spare cells left at the top        644                    631 (13 taken)
cells added / moved / resized      957 / 196 / 106 (ECO)  0 / 0 / 0
nets rerouted                      2,062 (ECO)            38
top setup / hold, plain            +65.1 / +9.5 ps        +65.1 / +9.5 ps
flat setup / hold                  +39.0 / +9.5 ps        +39.0 / +9.5 ps
top under the model (flow SPEF)    +8.0 / +6.0 ps         +5.9 / +6.0 ps
block power at TT                  176.35 mW              176.35 mW
own cells' power (power groups)    not split              14.021 mW
clock slew at TT (sign-off)        26.7 ps                26.7 ps
clock skew over all flops          58.4 ps                58.3 ps
chains 32 / 34                     1,860 / 460            1,859 / 461
DRC stock markers at the top       144,922                144,930
synthesized cells (reference)      18,218                 18,253
=================================  =====================  =====================

The tile and the base top are those of 1.4 (26,617 and 29,938 cells,
+24.4 / +9.6 ps and +65.3 / +9.5 ps, unchanged). The synthesized cells are
the patched RTL's, equivalence's reference only; no cell comes from that
netlist. The coupled setup margin of the top fell by 2.1 ps; the plain
figures of sign-off did not move at the reported precision.

DRC of the changed nets
-----------------------

The deck ran on its default draw of 221 of the 1,102 windows. By
``flow/metal/drc_cover.py`` on that draw, 2 of the 33 changed nets that have
wiring lie wholly in a drawn window (``spare_16_lo``, ``spare_16_hi``), 22
partly, and 9 in none: the nets inside cluster 11 and beside it
(``metal_commit_write``, ``metal_refused_clear``, ``metal_refused_next``,
``metal_refused_write_n``, ``metal_read_data1``, ``metal_read_data3``,
``spare_11_lo``, ``spare_11_qn``) and the chain link ``_04033_``, since the
window at x 147.3 to 157.1 um, y 59.4 to 69.3 um was not drawn. No other
draw was made in this run; run both-39 adds a draw (seed 1) that reaches
them. The deck's markers in the 14 rules that
stock blocks break too, which sign-off does not judge, rose by 8 over the 1.4
top, all M4.S.5 (1,696 of them at the 1.4 top), in four pairs on new M4
wires of the change (near
(152.7, 110.1), (153.0, 110.1), (157.5, 75.8) and (160.7, 103.7) um).

Not checked in this run: DRC beyond the default draw (the nine nets above
were in no drawn window; see run both-39), the 1.2 bench's long runs on the release 1.5 RTL,
coupling between the tiles' wires and the top's, the shift mode and TT
under the model.

Commands
--------

.. code-block:: text

   git clone <main at 34eb443> clean; cd clean; ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12
