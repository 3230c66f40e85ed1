Clock skew of the 1.4 base, traced
==================================

From release 1.3 to 1.4 the clock skew across the levels rose from 39.9 to
58.4 ps over all flops, and the worst port register moved from 16.3 to
28.9 ps off the mean clock arrival, at SS against a window of 44.4 ps. The
rise lies in the base top (29.3 to 53.8 ps), and the ECO round adds less
to it in 1.4 than in 1.3. This record traces it to the tree of ``clk`` at
the top and gives the script change for the next rebuild of the base.

The 1.4 layouts are those of the release build of run both-32 (commit
``ed338fe``). A rebuild of the tile and the base top from the same sources
was byte for byte equal to it. The 1.3 tile, base top and ECO top were
rebuilt from commit ``ca74749`` in a worktree. All layouts ran at four
threads, the tile too, whose flow uses five. The rebuilt 1.3 still gave the
figures of run both-28 exactly. Each level got the sign-off's extraction
with ``signoff run --only parasitics`` into a folder of its own. The clock
skew check then ran on the base and the released top of both releases.
Every flop's early and late clock arrival was read in the same flat session
as the check reads them, and the top's tree was read from the tree step's
database (placement estimates) and from the routed one.

.. code-block:: text

   1.3 released  PASS clock skew across the levels: clk SS latency 364 ps, skew 39.9 ps over 30331 flops, port registers within 16.3 of 44.4 ps
   1.3 base      PASS clock skew across the levels: clk SS latency 364 ps, skew 29.3 ps over 30281 flops, port registers within 15.4 of 44.4 ps
   1.4 released  PASS clock skew across the levels: clk SS latency 376 ps, skew 58.4 ps over 30331 flops (214 more held by the mode), port registers within 28.9 of 44.4 ps
   1.4 base      PASS clock skew across the levels: clk SS latency 376 ps, skew 53.8 ps over 30281 flops (214 more held by the mode), port registers within 29.0 of 44.4 ps

Cause
-----

The 1.4 tree of ``clk`` holds four delay cells (``HB2xp67``), which the tree
builder used as balancing delay: ``clkbuf_4_2__f_clk``,
``clkbuf_8_11_0_clk``, ``clkbuf_leaf_0__05624_`` and
``clkbuf_leaf_5__05624_``. Three of them lie on the branch to the two clock
gates of feeder group 4, in the south-west corner. The 1.3 tree holds none.
Its tree step reported that the tree keeps to the families of ``BUFx10``
and ``INVx11``, and the 1.4 step reported nothing of the kind.

.. code-block:: text

   1.3  [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of BUFx10_ASAP7_75t_L and INVx11_ASAP7_75t_L.
   1.3  [INFO CTS-0018]     Created 456 clock buffers.        [INFO CTS-0102]  Path depth 6 - 12
   1.4  [INFO CTS-0018]     Created 605 clock buffers.        [INFO CTS-0102]  Path depth 5 - 13

The hook after global routing (``flow/top/global_route_hold.tcl``) turns
every delay cell that is not a hold cell (``hold<N>``) back into ``BUFx4``.
The swap is meant for port buffers and repeaters, and it took the four tree
cells as well (551 cells swapped, 547 when clock nets are skipped). The
same swap stands in ``flow/top/route_hold.tcl`` and
``flow/common/route_crosstalk.tcl``. That last one took the four cells
when only the first hook skipped them (trial B below). On the tree step's
database, the swap alone moves the 128 flops behind the two gates 22.7 to
30.8 ps earlier. It widens the spread of the top's registers there from
25.4 to 48.2 ps. After routing these flops arrive at 343.9 to 351.8 ps,
against 365.3 to 397.7 ps for the other 3,481 flops of the top, and they
are the earliest flops of both levels. The 64 flops behind the first gate
are reached from the ports of the input stream, so the check counts them
as port registers. One of them sets the port figure:
``u_feeder.g_group[4].first_group[57]`` arrives at 346.8 ps, against a mean
of 375.7 ps.

.. code-block:: text

   path to u_feeder.g_group[4].second_group[14], late arrival at the cell's output (ps)
                             tree step, estimate        routed, extracted
   clkbuf_3_1__f_clk         BUFx16f   197.8            BUFx16f   175.9
   clkbuf_4_2__f_clk         HB2xp67   261.7            BUFx4     216.7
   clkbuf_leaf_6_clk         BUFx12f   289.4            BUFx12f   237.1
   gate u_second_gate.u_icg  ICGx1     308.4            ICGx1     255.6
   clock pin of the flop               431.1                      366.7

The delay cells do not come from the spare cells. On the 1.4 placement with
every spare cell deleted, the tree step still chose four of them. It chose
five on the 1.3 placement read with the 1.4 tile views, and none on the
1.3 placement with its own views. Which cells the tree builder takes
therefore turns on small changes of its inputs. The swap hooks took none
from 1.3's tree only because that tree held none.

The spare gates do make the tree larger. Each of the 46 spare clock gates
is a sink of ``clk`` at register level. The tree has 149 more buffers, one
level more, a mean arrival 12 ps later and the tiles' clock pins 19.8 ps
apart instead of 5.4 ps. The tiles' mean flop arrivals lay between 359.2
and 366.3 ps in 1.3 and between 367.1 and 382.0 ps in 1.4. On the same 1.4
placement with the spare gates off the clock net, the tree step built 449
buffers and 2,036 um less clock wire, with 16 ps less latency and the
tiles' pins 8.0 ps apart instead of 11.8 ps (placement estimates). The
groups whose tree net took an SRAM's clock buffer after the tree step (run
top-23) lie later than the mean in both releases. In 1.4 they are 18 to 22 ps late (``u_pilot_compare.offset``,
``u_delay_buffer.g_tile[5].output_group``), against up to 15.4 ps in 1.3.

The monitor's corridor moved no cell of the tree: no tree buffer of the
1.3 top stood in the corridor or its row margin. The ECO round is not
behind the rise. Its new registers hang on leaf buffers of their own and
arrive up to 402.3 ps (``eco_clock_leaf_3``), 4.6 ps after the base's
latest flop. In 1.3 they arrived 10.8 ps after it.

Fix
---

For the next rebuild of the base, the three swaps of delay cells back to
``BUFx4`` must leave the clock tree alone. In ``global_route_hold.tcl``,
``route_hold.tcl`` and ``route_crosstalk.tcl`` a cell is swapped only if
no output of it drives a net whose signal type is ``CLOCK``. The tree then
keeps the cells that it was balanced with.

.. code-block:: tcl

   proc drives_clock {inst} {
     foreach iterm [$inst getITerms] {
       if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
           && [[$iterm getNet] getSigType] eq "CLOCK"} {
         return 1
       }
     }
     return 0
   }

   if {[string match HB* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+$} [$inst getName]]
       && ![drives_clock $inst]} {

Trial B2 ran this change on
copies of the three hooks in the build folder, from the tree step on. The
flows themselves are unchanged, and the ECO round ran on that base as it
stands. Only the four tree cells swapped differently (547 cells after
global routing, none in the final repair). The feeder group's flops arrive
at 367.9 to 381.3 ps, inside the rest of the top.

Release 1.5 keeps the 1.4 base as it was built, because the metal revision
must start from it, so the change waits for a new base. Three other trials
were rejected:

================================  ==========================================
trial                             result
================================  ==========================================
A: tree builder without           737 tree buffers; skew 54.0 ps, port
``HB2/3/4xp67``                   registers 39.9 ps (``g_tile[7]``
                                  output group at 404.1 ps); SLVT 18.0%,
                                  over the limit of 12%
B: first two hooks skip clock     the final repair swapped the four cells;
nets                              55.4 ps, 30.0 ps
C: B2, with the spare gates off   leaves took three or four far spare
the tree and each joined to the   gates on 137 to 227 um of wire, and
nearest register leaf after it    their flops came up to 558.7 ps; the
                                  check failed with a port register
                                  54.2 ps off the mean
================================  ==========================================

With the fix, the released top stays 3.9 ps above 1.3 in skew and 4.7 ps in
port registers, from the larger tree and its tile branches. Keeping the
spare gates out of the register tree would need leaf buffers of their own,
which was not tried.

Before and after
----------------

Flat timing of both levels with the sign-off's extraction, SS unless
stated. The trial is B2.

================================  ========  =========  =========  =========  ========  =========
figure                            1.3 base  1.3        1.4 base   1.4        trial     trial
                                            released              released   base      released
================================  ========  =========  =========  =========  ========  =========
skew over all flops (ps)          29.3      39.9       53.8       58.4       39.6      43.8
port registers from the mean      15.4      16.3       29.0       28.9       21.6      21.0
skew at FF (ps)                   25.6      32.0       36.7       38.2       27.2      28.2
port registers at FF              12.6      13.2       17.1       17.1       13.0      12.5
mean flop arrival (ps)            363.6     363.8      375.8      375.7      376.4     376.8
earliest flop (ps)                349.7     349.9      343.9      343.9      359.9     360.2
latest flop (ps)                  379.0     389.8      397.7      402.3      399.5     404.0
feeder group 4, 128 flops (ps)    353.5 to  353.5 to   343.9 to   343.9 to   367.9 to  368.2 to
                                  366.1     366.2      351.8      351.8      381.3     381.6
other flops of the top (ps)       349.8 to             365.3 to              365.6 to
                                  379.0                397.7                 399.5
flops of the tiles (ps)           349.7 to             359.6 to              359.9 to
                                  372.7                389.1                 389.9
tiles' clock pins (ps)            204.9 to             205.8 to              206.1 to
                                  210.2                225.6                 226.4
tree buffers of ``clk``           456                  605                   605
delay cells in the tree, routed   0                    0                     4
setup WNS at SS, flow (ps)                             +61.1      +61.5      +51.5     +51.0
hold WNS at FF, flow (ps)                              +9.9       +5.2       +9.9      +9.9
cells of the top                                       29,938     30,895     29,951    30,732
SLVT share of the top                                  3.4%       4.2%       4.6%      4.7%
================================  ========  =========  =========  =========  ========  =========

Arrival is the mean of the early and late arrival at the flop's clock
pin. Spare flops, which the functional mode holds, are left out, as the
check leaves them out. Flop groups are read on the base tops. Timing and
cell counts are the flow's final reports.

Not checked
-----------

The trial ran no sign-off beyond the extraction: slack, clocks,
electrical, the ECO round's frozen table and goals, DRC and the other
project checks are open for the rebuilt base. The tree keeps four
``HB2xp67`` cells under the change. The one at ``clkbuf_4_2__f_clk`` drives
one leaf buffer with a slew of 48.0 ps, below the 51.7 ps at the slowest
register clock pin (an SRAM's ``rclk``, the same with and without the
change). Sign-off's clock checks were not run on it. Why the tree step
keeps to buffer and inverter families on the 1.3 inputs and not on the 1.4
ones was not found; the layout tool's notes do not give the rule. The
wires of the tree that cross the corridor on M6 and M7, and the tile's
own tree beyond the flop arrivals per tile, were not examined. The 1.3
tile was rebuilt at four threads, not at its flow's five. Its flops gave
the same arrivals as the release record.

Commands
--------

.. code-block:: text

   git worktree add <1.3 worktree> ca74749; ln -s <own folder> build
   make final-tile final-top final-eco FLOW_THREADS=4                      (1.3 worktree)
   signoff run signoff/NAME.toml --only parasitics -j 4 --out build/signoff/NAME
   make check-clock-skew FLOW_THREADS=1 SIGNOFF_OUT=<build>/signoff TOP_BUILD=<build>/top \
     [CHECK_TOP_SIGNOFF=cpr_top] CHECKS_BUILD=<own folder>
   make final-top FLOW_THREADS=4 POST_GLOBAL_ROUTE_TCL=<copy> POST_DETAIL_ROUTE_TCL=<copy> \
     FLOW_COMMON=<folder with the changed route_crosstalk.tcl>                   (trial B2)
   make final-eco FLOW_THREADS=4                                                 (on the trial base)
