SRAM clock and the hold buffers at the SRAM inputs
==================================================

The top's routed layout of release 1.1 (the build of run both-20) holds 495
hold buffers classed as SRAM inputs by ``make buffer-classes-top``, against
225 in the layout of release 1.0 (run top-12). By run top-18's count, which
classes a buffer by the register it ends at, they rose from 29 to 340. Their
paths keep far more hold slack on the routed wires than the repair aims at.
This run found the cause in the SRAM clock of the clock tree stage, changed
the way that stage picks each SRAM's clock source, and rebuilt the top from
the clock tree on. The RTL, constraints, floorplan, placement and the tile are
those of 1.1.

Cause
-----

On the 1.1 layout, 469 hold buffers stand on chains that end at 295 of the
1,152 SRAM input pins (486 of the 495 classed ones are on ``wdata_in``).
The repair after the clock tree added 218 of them, the one at global route 100 and the one after
routing 151. They gather at four SRAMs, which are clocked after the
registers while the other four are clocked well ahead:

====  ==================  ============  ==========================
SRAM  wclk from the       hold buffers  input hold slack at FF
      flops' mean at SS   at the SRAM   without its hold buffers,
      (ps, midway)                      median of ``wdata_in`` (ps)
====  ==================  ============  ==========================
0     +15.8               85            +5.7
1     -29.6               13            +53.6
2     +23.5               121           -4.8
3     +26.0               138           -6.8
4     -34.7               35            +14.5
5     +1.4                103           -7.7
6     -43.2               14            +34.9
7     -35.8               12            +31.4
====  ==================  ============  ==========================

The clock tree stage hangs each SRAM's ``BUFx12f`` on the input net of the
tree buffer whose output arrives nearest 20 ps ahead of the registers' mean,
and it read that arrival before the new buffer was connected. The new buffer
and its wire of up to 83 um load the net that it joins. Where that net is
driven by a ``BUFx2`` or a ``BUFx4``, the load slows it and the whole branch
behind it. For SRAM 0 the stage logged a tree buffer 8.8 ps ahead of the
mean:

.. code-block:: text

   [INFO FLW-0953] u_delay_buffer.g_tile\[0\].u_sram.u_mem clocked beside the input of clkbuf_9_10__f_clk, 58.4 um away, whose output arrives at 358.8 ps against a mean of 367.6 ps

Its input net is driven by a ``BUFx4`` (``clkbuf_8_12_0_clk``). With the
SRAM's buffer on that net, the same placement estimate puts the output of
``clkbuf_9_10__f_clk`` at 388.3 ps and the SRAM's ``wclk`` 42.0 ps after the
mean. SRAM 5 is in the same position (a ``BUFx4``, 57.7 um of new wire, its
tree buffer 24.9 ps later), and SRAMs 2 and 3 share a net driven by a
``BUFx2``.

The estimate is not at fault. The late arrival of each SRAM's ``wclk`` less
the registers' mean at SS, on the clock tree's placement estimate and on the
routed and extracted layout, differs by at most 8 ps:

=========  ======  =====  ======  ======  ======  ======  ======  ======
SRAM       0       1      2       3       4       5       6       7
=========  ======  =====  ======  ======  ======  ======  ======  ======
estimate   +42.0   -11.1  +57.1   +61.4   -16.2   +27.3   -28.4   -18.9
extracted  +43.2   -5.6   +51.5   +54.3   -11.1   +26.8   -20.3   -12.5
=========  ======  =====  ======  ======  ======  ======  ======  ======

The hold repairs thus met a real need at SRAMs 0, 2, 3 and 5: the SRAM's
50 ps hold time on top of a late clock. The slack that these paths keep on
the routed wires comes from the size of the delay cells. One ``HB1xp67`` or
``HB2xp67`` adds 30 to 60 ps at FF, and the repair adds a whole cell where
a few ps are missing. ``wdata_in[10]`` of SRAM 0 lay at -21.5 ps at FF
before the clock tree's repair (11.5 ps short of its -10 ps aim), took one
cell of 59.8 ps, and ends at +46.7 ps at FF behind two cells on the
extracted layout.

Fix
---

The clock tree stage (``flow/top/cts_repair.tcl``) now times its
candidates with the load in place. For each SRAM it ranks the tree buffers
as before, then connects the SRAM's buffer to the input net of each of the
twelve best in turn, estimates the wires again and reads the arrival at the
SRAM's ``wclk`` and the registers' new mean. The candidate chosen has the
least sum of its miss of the target (20 ps ahead of the mean), the delay
that it adds to the tree buffer's own output and 0.2 ps for each um of new
wire. All eight SRAMs now hang on leaf buffers that the load slows by 1 to
6 ps:

.. code-block:: text

   [INFO FLW-0953] u_delay_buffer.g_tile\[0\].u_sram.u_mem clocked beside the input of clkbuf_leaf_37_clk, 22.2 um away, at 348.3 ps against a target of 347.7 ps, delaying that buffer by 2.3 ps
   [INFO FLW-0955] u_delay_buffer.g_tile\[0\].u_sram.u_mem clock pin at 353.8 ps, -15.5 ps from the registers' mean

On the extracted layout the SRAMs are clocked 30.6 to 50.0 ps ahead of the
flops' mean at SS (midway between early and late), and the SRAM hold
buffers fell from 495 to 132.

That change alone (trial 1 below) left 10.3% of the top's cells SLVT, over
1.1's 8.3%. The repair after the clock tree sizes every cell for slack and
area, and the SLVT share that results depends on the paths it takes on: 1.1
owes its 8.3% to a sizing pass at global route that took about 200 cells
back to LVT, which did not run in trial 1. Barring threshold swaps in the
clock tree's repair did not help, because the pass at global route swapped
instead. A power recovery ahead of the repair
(``repair_timing -recover_power 100 -setup_margin 60``) first returns the
cells of paths with slack to LVT, and is kept. The stage took 6 s of hook
time in 1.1 and takes 50 to 70 s now.

Trials
------

Each trial ran the flow from the clock tree to the final report on the
placement of 1.1. Slack is the flow's timing of the final database, SRAM
hold buffers as classed by ``make buffer-classes-top``.

====================================  =====  ======  =======  =======  =====
trial                                 SRAM   own     setup    hold     SLVT
                                      hold   cells   SS (ps)  FF (ps)
====================================  =====  ======  =======  =======  =====
1.1 (both-20)                         495    27,326  +59.5    +9.3     8.3%
1: timed choice                       144    27,501  +51.6    +9.2     10.3%
2: 1, no threshold swaps at the tree  142    27,588  +74.0    +9.8     10.0%
3: 1, recovery keeping 30 ps          122    27,308  +24.3    +10.4    6.7%
4: 1, recovery keeping 60 ps (kept)   132    27,188  +29.7    +10.1    7.9%
5: 4, lead of 40 ps                   132    27,314  +43.1    +10.3    7.6%
6: 1.1's choice, recovery 60 ps       512    27,421  +13.2    +10.0    6.8%
7: 1, recovery keeping 90 ps          136    27,365  +42.1    +10.1    7.9%
====================================  =====  ======  =======  =======  =====

Trial 6 shows that the recovery alone leaves the SRAM hold buffers as they
were. A lead of 40 ps (trial 5) did not clock the SRAMs earlier on the
extracted layout and removed none of the 132. These remaining buffers sit
where the write data's own path is short. The worst of them,
``wdata_in[13]`` of SRAM 0, would lack 5.9 ps at FF without its one cell,
although the SRAM is clocked 9.1 ps ahead of the launching register there:
the check takes the late SRAM clock against the early launch (21.5 ps apart)
and gives back 13.6 ps of common path, and the SRAM asks for 50 ps. Trial 7
failed the sign-off's slew limit at SS on the input of one hold buffer that
the repair after routing added (``hold24554/A``, 326.8 ps against 320 ps),
so trial 4 was kept.

Result
------

The sign-off checks slack, clocks, electrical and power ran on the kept
layout and on the 1.1 build, and both passed. The cell counts come
from ``make buffer-classes-top``.

==========================================  =================  =================
figure                                      1.1 (both-20)      top-23
==========================================  =================  =================
hold buffers at SRAM inputs (classes)       495                132
hold buffers on chains into SRAM pins       469                126
hold buffers of the top                     3,996              3,897
the top's own cells                         27,326             27,188
SLVT cells                                  2,276 (8.3%)       2,151 (7.9%)
cell area of the top's own                  3,614 um2          3,565 um2
setup WNS at SS (flow)                      +59.5 ps           +29.7 ps
hold WNS at SS / FF (flow)                  +20.9 / +9.3 ps    +21.5 / +10.1 ps
setup slack at SS (sign-off)                +68.1 ps           +35.2 ps
hold slack (sign-off)                       +9.3 ps            +9.7 ps
port registers from the mean, SS            13.2 ps            16.4 ps
clock slew at TT                            29.1 ps            27.0 ps
power of the top's own cells, TT            12.75 mW           12.57 mW
SRAM wclk from the flops' mean, SS          -43.2 to +26.0 ps  -50.0 to -30.6 ps
==========================================  =================  =================

The sign-off's electrical check passed on the kept layout, its clocks check
found none of the 1,030 port registers over the 44.4 ps bound, and its power
check gave 36.88 mW for the top without the tiles (37.06 mW on 1.1), of
which 24.31 mW are the SRAMs'. With the tiles unchanged, the block would draw
about 0.18 mW less than 1.1's 174.78 mW. Setup lost 33 ps at sign-off, most of it to the recovery (trial 1 kept
+51.6 ps in the flow's timing). The worst setup path runs from
``u_error_sum.reciprocal[0]`` to ``u_loop_filter.normalized[10]``.

The hold buffers behind ``eq_data`` rose from 1,425 to 1,741 in every trial
with the timed choice. The port budgets count from the register nearest the
registers' mean, which moved from ``u_delay_buffer.valid_line[20]`` to
``u_delay_buffer.g_tile[4].capture_group[20]``, and the feeder's first stage
shares less of the tree with it. This was not pursued.

Commands
--------

Each trial ran in a copy of the checkout with the tile's build of 1.1 linked
and a copy of the top's build, through the ORFS stage targets that
``top.mk`` calls (``do-cts``, ``do-5_1_grt``, ``do-5_2_route`` to
``do-6_report``), then ``make final-top buffer-classes-top`` with the
databases and views marked old (``-o``) so that nothing before the clock
tree was rebuilt. The sign-off checks ran as
``signoff run signoff/cpr_top.toml --only slack,clocks,electrical,power``
in the copy, with ``final.def`` taken from the new final database. The
arrivals and slacks before and after the clock tree's repair came from a
copy of the hook that wrote every SRAM input's hold path at both corners,
and from sessions on the 1.1 databases with the stage's wire estimates.

Not checked
-----------

Only the four sign-off checks above ran. DRC, LVS, drop, equivalence, the
netlist simulations and the project's own checks did not, and no GDS was
written. Each setting was laid out once. Setup slack after the recovery
varied from +13.2 to +43.1 ps between trials and SLVT from 6.7 to 7.9%, so
another placement may land elsewhere, and the repair after routing does not
repair slew on the cells that it adds (trial 7). The slack of an SRAM input
before the clock tree's repair was read ahead of the repair's setup
sizing, not at the moment the hold repair ran. The tile's power was not in
these sign-off runs, so the block total is estimated from 1.1's. The ECO
of release 1.2 runs on the base top's routed database, and its frozen table
and goals were derived on the layout of 1.1; they were not run against this
one.
