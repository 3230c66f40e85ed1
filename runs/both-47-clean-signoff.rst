Clean sign-off run of release 2.1
=================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran twice from a fresh
clone with an empty build folder. Each run built the tile and the top from
the 2.1 RTL, the hand-off views, spare lists and the top's traced chain
table, ran the whole sign-off of ``cpr_tile`` and ``cpr_top``, and then the
project's own checks, now nineteen with the ring replay testbench.

The first run, at commit ``38d5769``, took 46 minutes on 15 cores, beside a
mutation draw of the top in a folder of its own. Both levels signed off, and
every project check passed except flat timing:

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL flat timing: setup WNS 39.0 ps (func SS), hold WNS 3.4 ps (shift FF), floors 10.0 / 5.0 ps
   PATH hold       3.4 eq_data[472] -> u_feeder.g_group[7].first_group[24]$_DFF_P_/D
   PATH hold       3.5 eq_data[494] -> u_feeder.g_group[7].first_group[46]$_DFF_P_/D
   1 of 19 project checks failed

Sign-off read the top's hold at +10.0 ps alone. The input budgets count from
the mean clock arrival at the registers, and flat timing takes that mean over
both levels: 236 ps at FF against the top's own 241.0 ps, since the tiles'
registers arrive earlier than the top's new tree. The paths from ``eq_data``
therefore read 6.6 ps less flat. The floor of 5 ps is a goal of 2.0, kept.

A first mend raised the stream inputs' aim in the routed hold repair. That
repair comes before the final repair under the coupling model, which then
took its step of about 2,000 repeaters, and the top grew to 29,465 cells,
over its goal of 29,300; that build was dropped. The mend kept (commit
``ba01324``) adds a last hold repair of the stream inputs alone, after the
final repair and the write-mask ties, timed as if their data came 14 ps
earlier and aimed at -1 ps, so that no endpoint that meets it is padded. On
the build of the first run from global routing it added 34 hold buffers
behind feeder group 7, and a sign-off of the top's timing groups in a folder
of its own gave flat hold +8.8 ps.

The second run, at commit ``ba01324`` (the release commit), took 48 minutes
on 15 cores. The tile's DEF and GDS are those of the first run and of 2.0,
and the top's layout from global routing is that of the first run with the
34 hold buffers. Both levels signed off, and all nineteen project checks
passed:

.. code-block:: text

   SIGNOFF PASS cpr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS scan shift cpr_top: 35 chains, 31008 flops, lengths 463 to 1853, 256 bits of each chain out as expected (2109 shifts)
   PASS reset cpr_top RTL / cpr_tile RTL / cpr_tile netlist / cpr_top netlist (6 outputs known after reset)
   PASS vt mix cpr_top: SLVT 1810 of 27571 cells (6.6%, limit 12%), LVT 25761, RVT 0, macros 16
   PASS clock skew across the levels: clk SS latency 396 ps, skew 41.0 ps over 30331 flops (214 more held by the mode),
     port registers within 16.3 of 44.4 ps; ... clk FF latency 236 ps, skew 30.0 ps ..., port registers within 15.6 of 44.4 ps
   PASS flat timing: setup WNS 39.0 ps (func SS), hold WNS 8.8 ps (func FF), over 4 sessions
   PASS power per SRAM and tile: 8 SRAMs at 3.000 to 3.000 mW of their own, ..., 8 tiles at 17.28 mW each,
     own cells 13.31 mW, total 175.83 mW against a sum of 175.83 mW
   PASS views cpr_top: worst model less flat ss -1.89 ps, tt -1.89 ps, ff -1.89 ps ...
   PASS bench cpr_top +test=votes: summary: test votes, 7788 checks, 0 mismatches
   PASS bench cpr_top +test=weak_wrap: summary: test weak_wrap, 4571437 checks, 0 mismatches
   PASS crosstalk cpr_tile: coupled setup and hold at least +0.0 ps, plain timing above its floors
   PASS crosstalk cpr_top: coupled setup and hold at least +0.0 ps, plain timing above its floors
   cpr_top: 119 passed, 0 failed          (floorplan rules on the routed top)
   PASS power groups cpr_top: own cells 13.469 mW ..., 644 spare cells drawing 23.019 uW
   PASS release compare cpr_top: outline, pins and obstructions equal, 6044 values over tolerance within the statements;
     1124 pins with 1190 shapes, 4 obstructions over the keep-out and corridor; 4500 arcs, largest difference 309.57 ps;
     clock arrivals, largest difference 36.20 ps
   PASS release compare tile: build/tile/final.def and build/tile/final.gds (dates aside) equal signoff/cpr_tile_2.0.reference
   PASS replay bench cpr_top +test=bubbles_slip +metal=reset_in_stream: summary: test bubbles_slip, 18158 checks, 0 mismatches

The crosstalk check read, on the flow's extraction:

.. code-block:: text

   cpr_top   SS setup  plain +59.1  quiet +59.1  coupled +2.5   crosstalk -56.6  floor +10.0  bar +0.0
   cpr_top   FF hold   plain +10.2  quiet +10.2  coupled +1.9   crosstalk -8.3   floor +5.0   bar +0.0
   cpr_tile  SS setup  plain +19.2  quiet +19.2  coupled +5.3   crosstalk -13.9
   cpr_tile  FF hold   plain +9.8   quiet +9.8   coupled +8.2   crosstalk -1.6

Every goal of 2.0, kept for 2.1, passed: ``cpr_top`` 27,571 cells (at most
29,300), 175.83 mW (at most 176.351), a clock slew of 26.4 ps (at most 60),
setup +66.5 ps (at least +10) and hold +10.0 ps (at least +5) at sign-off;
the skew goals in the clock skew check and the floors in flat timing and the
crosstalk check. The release comparison found 6,044 values beyond the
tolerances against 2.0, 24 fewer than the first build, all within the
statements written from that build (run top-46). The figures recorded in
``runs/signoff.csv`` are committed with this record; its rows of
``cpr_top_eco`` and ``cpr_top_metal`` stay those of release 1.5.

Before and after against release 2.0
------------------------------------

=================================  ======================  ======================
figure                             2.0 (both-44)           2.1
=================================  ======================  ======================
top's own cells, spares included   29,166                  27,571
  logic, registers and ties        18,726                  18,727
  port buffers                     1,112                   1,115
  repeaters                        5,035                   3,022
  hold buffers                     2,952                   3,491
  clock tree                       697                     572
  spare cells                      644                     644
cells placed in all                242,102                 240,507
block power at TT                  175.97 mW               175.83 mW
own cells' power (power groups)    13.635 mW               13.469 mW
clock power (sign-off group)       3.81 mW                 3.79 mW
clock skew over both levels, SS    29.0 ps                 41.0 ps
port registers from the mean, SS   13.7 ps                 16.3 ps
mean clock arrival, SS / FF        366.6 / 225.4 ps        402.8 / 241.0 ps
clock slew at TT                   23.8 ps                 26.4 ps
top setup / hold, plain            +64.3 / +5.5 ps         +66.5 / +10.0 ps
flat setup / hold                  +39.0 / +5.5 ps         +39.0 / +8.8 ps
top under the model (flow SPEF)    +11.8 / +1.5 ps         +2.5 / +1.9 ps
static drop, top                   1.07%                   1.08%
SLVT share, top                    4.2%                    6.6%
scan flops, chains 32 / 33 / 34    31,006; 1,852 / 1,853   31,008; 1,852 / 1,853
                                   / 461                   / 463
=================================  ======================  ======================

Commands
--------

.. code-block:: text

   git clone /work/main <fresh folder>; ln -s <empty folder> build
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12

Not run again: the seeded mutation draws (run top-46) and a second DRC draw.
