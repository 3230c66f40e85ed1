cpr_tile sign-off
=================

The whole sign-off ran on the routed tile of ``tile-04-route`` (the final DEF
and the merged GDS), in both modes at SS, TT and FF with extracted
parasitics.

First run
---------

Every check on timing, layout and the decks passed. Two checks failed.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 31 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": err_sum[0], err_sum[1]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cpr_tile: run once with --record, and commit it
   SIGNOFF FAIL cpr_tile (not signed off): 25 passed; failed: structure, record

The two low bits of ``err_sum`` are constant by design. Every decision is an
odd multiple of 4 (60 in acquisition), so each lane error ``yq*dI - yi*dQ``
is a multiple of 4, and the tile sums drive those bits with zeros to keep the
port width of the interface. They were listed under ``[[allow]]`` with that
reason, and the structure check passed alone
(``--only structure``, 7 of 7 items). The record had no row yet, because
this was the tile's first whole run.

Second run
----------

The whole sign-off ran again with ``--record``, which wrote the tile's rows to
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS cpr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

====================================  ==============  ==========================
figure                                limit           measured
====================================  ==============  ==========================
setup slack, func at SS               0               +21.4 ps
hold slack, both modes at FF          0               +8.2 ps
setup slack, shift at SS              0               +6.73 ns
clock slew at TT                      60 ps           29.5 ps
port registers from the mean arrival  44.4 ps         11.0 ps (SS), 308 registers
clock skew at SS                                      17.7 ps
clock latency at SS                                   180 ps
static drop, VDD and VSS              1%              0.16%, 0.14%
DRC markers beyond a stock block      0               0
LVS opens, shorts and ports           0               0
signal wires above M6                 0               0
cells (taps and fill aside)                           26,879
cell area                                             3,950 um2
SLVT share                            25%             16.8%
power (tile_random at TT)                             18.6 mW
====================================  ==============  ==========================

The worst setup path runs from ``in_valid`` through six cells to the pilot
load enable of a setting copy (``u_config.entry_cos``). It carries two hold
buffers, since the same input has a minimum delay of 0 against registers whose
clock arrives after the mean. The worst hold path is an internal one
(``u_derotate.out_q`` to ``g_delay``), with 8.2 ps at FF, which leaves a few
picoseconds for what flat timing across the two levels may take away.

The whole run took 545 s and at most 4.4 GB in one process, with eight jobs.
A third whole run, without ``--record``, compared its figures with the record
and passed as well (27 checks passed, 434 s).

Not checked
-----------

The DRC deck ran on 36 of the die's 72 windows. A second draw of
36 windows (``--only drc --seed 1``) also passed. The two draws may overlap,
so some windows can be unchecked. The SLVT share comes from the flow's own report, since the
sign-off does not count Vt. ASAP7 has no antenna rules, and the kit's LVS
compares metal and pins only. Part of the RTL comparison (1,293 of 10,136
points) rests on random cycles instead of a proof. The shift mode was not
searched for crossings.
