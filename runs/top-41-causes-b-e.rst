SRAM clock joins and hold buffers of the 2.0 top, traced
========================================================

Release 2.0 rebuilds the top from the rolled-in RTL. Two of the causes that
it fixes or counts concern the clock tree of ``clk`` at the top: the late
output groups behind the SRAM clock buffers (cause b), and the hold buffers
behind ``eq_data`` and the tiles' ``out_data`` (cause e). This record traces
both on base A, the rolled-in top with fix (a) only (commit ``b2cde61``,
trial A of run both-43), and reads them again on U, the 2.0 flow (commit
``459c71c``, clean build of run both-44). The tile of both builds is the
released macro, and its final DEF, netlist and SPEF are byte for byte equal
in the two builds.

Base A got the sign-off's extraction and power with ``signoff run --only
parasitics,power`` in a folder of its own. Its build holds no TT view of the
tile, so that run read the one of build U.
The power run repeated trial A's 37.797 mW for the top's cells and SRAMs.
U's sign-off run gave its extraction and workload activity. The clock skew
check then ran on both with the 2.0 goals, a copy of its flat session wrote
every flop's arrival, and the routed databases gave the clock tree's
connectivity. Power is read at TT on the sustained workload by the power
groups session, on the flow's extraction with the sign-off's activity.

.. code-block:: text

   A  PASS clock skew across the levels: clk SS latency 369 ps, skew 35.4 ps over 30331 flops (214 more held by the mode),
        port registers within 21.1 of 44.4 ps; ... clk FF latency 227 ps, skew 26.0 ps ..., port registers within 14.6 of 44.4 ps
   U  PASS clock skew across the levels: clk SS latency 369 ps, skew 29.0 ps over 30331 flops (214 more held by the mode),
        port registers within 13.7 of 44.4 ps; ... clk FF latency 227 ps, skew 24.9 ps ..., port registers within 11.0 of 44.4 ps
   A  PASS power groups cpr_top: own cells 13.691 mW in groups that add up with the macros to 14.307 mW against 14.307 mW of report_power, ...
   U  PASS power groups cpr_top: own cells 13.635 mW in groups that add up with the macros to 14.226 mW against 14.226 mW of report_power, ...

SRAM clock buffers
------------------

Each SRAM is clocked by a ``BUFx12f`` beside its clock pins, so that the
SRAM leads the registers' mean by 20 ps at SS. At ``b2cde61``,
``flow/top/cts_repair.tcl`` hangs that buffer directly on the input net of a
tree buffer, 4.6 to 57.3 um away. The net then carries the wire to the SRAM
and the strong buffer's input, which slow its driver, and every flop behind
that net arrives later with it. The tree step reported the chosen tap
buffers 3.7 to 20.3 ps later:

.. code-block:: text

   [INFO FLW-0953] u_delay_buffer.g_tile\[0\].u_sram.u_mem clocked beside the input of clkbuf_9_12__f_clk, 22.6 um away,
                   at 405.0 ps against a target of 378.4 ps, delaying that buffer by 20.3 ps
   [INFO FLW-0953] u_delay_buffer.g_tile\[4\].u_sram.u_mem clocked beside the input of clkbuf_8_11_0_clk, 11.9 um away,
                   at 365.9 ps against a target of 379.7 ps, delaying that buffer by 6.1 ps

On the routed base A the eight buffers load six tree nets. SRAMs 2 and 6
share one net, as do SRAMs 3 and 7, and the nets of SRAMs 0 and 1 lie behind
those of SRAMs 4 and 5, so two buffers act in series there. Arrival is the
mean of the early and late arrival at the flop's clock pin, from the flat
session of the clock skew check, against the mean over all 30,331 flops of
both levels (369.3 ps at SS, 227.3 ps at FF).

=================================  =====  =====  =========  ==============  ==============
tree net at A                      SRAMs  flops  port       SS from         FF from
                                                 registers  the mean (ps)   the mean (ps)
=================================  =====  =====  =========  ==============  ==============
``clknet_7_17__f_clk``             2, 6     160          0  +5.9 to +14.3   +4.6 to +11.7
``clknet_7_19__f_clk``             3, 7     128        128  +16.1 to +18.1  +5.5 to +7.7
``clknet_leaf_15_clk``             4         66          0  +4.9 to +21.2   -1.3 to +6.4
``clknet_8_11_0_clk``, behind it   0          2          0  +14.6 to +21.2  +2.1 to +6.4
``clknet_leaf_17_clk``             5        221          3  +1.1 to +22.8   +1.7 to +15.3
``clknet_8_13_0_clk``, behind it   1         89          3  +17.7 to +22.8  +10.6 to +15.3
all                                8        575        131  +1.1 to +22.8   -1.3 to +15.3
=================================  =====  =====  =========  ==============  ==============

Seven spare flops behind these nets are held by the mode and not counted.
The 131 port registers are the output groups of tiles 3 and 7
(``u_delay_buffer.g_tile[3].output_group``, ``g_tile[7]``), 16.1 to 18.1 ps
late at SS, and the three FEC flags ``u_delay_buffer.fec_pilot``,
``fec_valid`` and ``fec_slip``, which lie behind the buffers of SRAMs 5 and
1 in series. The flags set the port registers' figure, 21.1 ps at SS and
14.6 ps at FF. The worst port register elsewhere is an input register of
``eq_data`` (``u_feeder.g_group[3].first_group[27]``), 12.2 ps early at SS,
and a register of tile 1 at 10.8 ps at FF. The loaded nets therefore make
8.9 ps of the port figure at SS and 3.8 ps at FF. They also hold the latest
flops: without them the skew over all flops would be 23.5 ps instead of
35.4 ps at SS.

The tree step's database shows the load itself. With placement estimates,
taking the eight buffers off their nets moves only the flops behind them,
2.9 to 21.3 ps earlier at SS (mean 11.6 ps) and 1.7 to 10.5 ps at FF. The
spread of the top's own 3,659 flops falls from 29.7 to 14.5 ps at SS, and
the worst of the 131 port registers from 21.3 to 2.2 ps off the top's mean.

Fix
---

At ``459c71c`` a ``BUFx4`` feed buffer at the tap joins the tree net and
drives the wire to the SRAM's buffer, so the tree net carries one small
input instead of the strong buffer and its wire. The taps are ranked with
the lag through both buffers, read once on the nearest tap, and the twelve
best are timed with both buffers in place. The tree step reported the taps
0.6 to 2.5 ps later:

.. code-block:: text

   [INFO FLW-0953] u_delay_buffer.g_tile\[0\].u_sram.u_mem clocked from beside the input of clkbuf_leaf_15_clk, 18.6 um away,
                   at 374.1 ps against a target of 378.4 ps, delaying that buffer by 2.5 ps
   [INFO FLW-0953] u_delay_buffer.g_tile\[1\].u_sram.u_mem clocked from beside the input of clkbuf_leaf_17_clk, 40.9 um away,
                   at 383.1 ps against a target of 378.4 ps, delaying that buffer by 0.9 ps

At U the eight feed buffers load five tree nets, none behind another (mean
368.7 ps at SS, 227.2 ps at FF). Ten spare flops behind them are held by the
mode.

========================  =====  =====  ==========  ==============  ==============
tree net at U             SRAMs  flops  port        SS from         FF from
                                        registers   the mean (ps)   the mean (ps)
========================  =====  =====  ==========  ==============  ==============
``clknet_5_8_0_clk``      3, 7     192         128  +1.5 to +6.7    +0.1 to +3.2
``clknet_6_17__f_clk``    0         66           0  -1.3 to +12.2   -6.3 to +2.6
``clknet_6_18__f_clk``    4        354         128  -2.7 to +7.1    -3.8 to +2.1
``clknet_6_19__f_clk``    1, 5     221           3  +2.6 to +9.8    +3.0 to +10.5
``clknet_6_20_0_clk``     2, 6     288         128  +1.2 to +9.8    +2.4 to +10.4
all                       8      1,121         387  -2.7 to +12.2   -6.3 to +10.5
========================  =====  =====  ==========  ==============  ==============

The worst port register behind these nets is ``fec_pilot`` again, now
8.1 ps late at SS and 10.1 ps at FF. The port figure, 13.7 ps at SS and
11.0 ps at FF, is set by the earliest input registers of ``eq_data``
(``u_feeder.g_group[3].first_group[27]`` at SS), which no SRAM join
reaches. On the tree step's database the feed buffers move the flops behind
them by 0.3 to 3.2 ps at SS (mean 1.4 ps) and 0.2 to 1.8 ps at FF, and the
spread of the top's flops stays at 14.2 ps at SS with and without them.

The SRAMs' own clock changed with the fix. At SS their clock pins lead the
top's flops by 37.7 to 49.2 ps at U, against 14.4 to 54.3 ps at A, where
SRAMs 0 and 1 led least and 151 and 165 hold buffers reached them. The
hold buffers on SRAM inputs fell from 637 to 167.

Hold buffers by class
---------------------

Each hold buffer is classed by the loads at the end of its chain and by the
driver of the chain, as in the census of ``flow/top/buffer_classes.py``:
``eq_data`` and ``out_data`` are the chains to register data pins that one
of these drives alone, scan inputs are chains that reach scan pins only, and
SRAM inputs are chains that reach an SRAM. Power is each buffer's internal
and switching power and its leakage.

===============  =========  ============  =========  ============
class            A, cells   A, mW at TT   U, cells   U, mW at TT
===============  =========  ============  =========  ============
``eq_data``          2,064         0.353      1,502         0.223
``out_data``           792         0.143        634         0.099
scan inputs            573         0.080        408         0.043
SRAM inputs            637         0.264        167         0.081
the rest               430         0.090        241         0.044
all                  4,496         0.931      2,952         0.491
===============  =========  ============  =========  ============

The rest holds, at A, 2 buffers on tile inputs and 428 on data pins behind
other drivers (``u_feeder`` 361 of them). At U it holds 1 on a tile input,
64 on the ``fec_data`` outputs, which A did not pad, and 176 others. The
hold repairs of U insert fewer buffers. At the route stage they inserted
1,671 for 178 failing endpoints, against 1,799 for 395 at A. The final
repair under the coupling model inserted 168 at U and 1,740 at A, where 184
of them padded 384 endpoints that met hold narrowly (run top-42).

Usable advance of the port registers
------------------------------------

The 512 input registers of ``eq_data`` (``u_feeder`` first groups) hang on
54 clock leaves, and the 512 registers that capture ``out_data``
(``u_delay_buffer`` capture groups) on 81. An earlier clock at them costs
setup on the paths into them, moves them from the mean arrival towards the
22 ps goal of the port registers, and takes hold from the paths that they
launch. Each limit was read per register, flat with the sign-off's
extraction (plain, floors +10 / +5 ps), and at FF also at the top under the
coupling model (bar 0 ps). The table gives the least room over each group.

=============================================  =========  =========  ==========  ==========
room for an earlier clock (ps)                 eq_data U  eq_data A  out_data U  out_data A
=============================================  =========  =========  ==========  ==========
arrival from the mean, SS                      -13.7 to   -12.2 to   -10.0 to    -10.5 to
                                               +5.3       +4.0       +12.2       +12.6
arrival from the mean, FF                      -11.0 to   -10.1 to   -7.2 to     -9.3 to
                                               +4.3       +3.3       +9.8        +7.9
setup into them, SS                            197.6      168.0      464.0       449.5
setup into them, FF                            331.5      320.4      632.5       623.7
to the 22 ps goal, SS                          8.3        9.8        12.0        11.5
to the 22 ps goal, FF                          11.0       11.9       14.8        12.7
hold of the paths they launch, over +5, SS     28.5       28.6       27.6        27.9
hold of the paths they launch, over +5, FF     6.1        6.9        0.5         4.3
the same under the model, over 0, FF           2.1        7.4        1.5         2.0
=============================================  =========  =========  ==========  ==========

Setup never limits. The goal limits ``eq_data`` at SS, where the earliest
input register leaves 8.3 ps at U (9.8 ps at A). A change of the tree gives
at FF about 0.62 times its delay at SS (227.2 over 368.7 ps of mean
arrival), so 8.3 ps at SS is about 5.1 ps at FF, which is more than the
2.1 ps that the launched paths keep under the model. For ``out_data`` the
launched paths leave nothing: those of
``u_delay_buffer.g_tile[5].capture_group[32]`` keep +5.5 ps at FF, which is
the flat hold WNS of U in the project's flat timing check. The usable advance is
therefore about 8 ps at SS and 5 ps at FF for the input registers of
``eq_data``, and none for ``out_data`` without new hold buffers after it.

The saving was estimated per path from the same timing. A buffer of a
chain counts as freed when the path keeps +5 ps plain at SS and FF and 0 ps
under the model at FF without it, taking the smallest buffers first.

=============================================  =========  =========  ==========  ==========
advance of 8.3 ps at SS and 5.1 ps at FF       eq_data U  eq_data A  out_data U  out_data A
(A: 9.8 and 6.0 ps)
=============================================  =========  =========  ==========  ==========
hold buffers that the advance frees                  135        152          23          49
their power, mW                                    0.020      0.026       0.003       0.006
registers whose launched paths then miss hold         43          0          13          13
hold buffers free without any advance                397        930         573         740
their power, mW                                    0.071      0.198       0.091       0.137
=============================================  =========  =========  ==========  ==========

At U an advance frees at most 158 cells and 0.023 mW, before the hold
buffers that 56 launching registers would then need and before the cost of
the tree. To drop every buffer of its path, an ``eq_data`` path needs a
median advance of 38.0 ps at FF at U (40.0 ps at A), and 451 of the 512
``out_data`` paths need none. The tree of U draws 3.799 mW in 697 cells,
5.5 uW a cell on average, so the whole saving equals about four tree
buffers, while the registers sit on 135 leaves. An advance is therefore not
worth a trial. The hold cells that could go lie instead in chains that are
longer than the final layout's own timing needs.

Cells by class
--------------

Release 1.5 keeps the cells of the 1.4 released top, which run both-32
counted from the instance names of its DEF. Its logic, ties and the ECO
round's gates stand as one figure there. A and U are counted by ``buffer_classes.py`` on
the final databases, and their power comes from the power groups session
above.

============================  ======  ======  ======  ==========  ==========
kind                          1.5     A       U       A, mW       U, mW
============================  ======  ======  ======  ==========  ==========
logic from synthesis          19,311  17,969  17,994       6.775       6.792
logic rebuilt by the repair           728     721          0.100       0.090
tie cells                             515     11           0.000       0.000
port buffers                  1,117   1,112   1,112        0.686       0.686
repair buffers                5,049   2,739   5,035        1.410       1.756
hold buffers                  4,137   4,496   2,952        0.931       0.491
clock tree                    637     689     697          3.768       3.799
spare cells                   644     644     644          0.021       0.021
all of the top's own          30,895  28,892  29,166      13.691      13.635
============================  ======  ======  ======  ==========  ==========

The clock tree of U holds the eight feed buffers more than A's. The tie
cells fell with the merged write-mask ties of U. The repair buffers rose by
2,296 with the buffering step that U's final repair took on the star (run
top-42), and the hold buffers fell by 1,544. Sign-off gives the top's own
cells 13.516 mW at A and 13.463 mW at U (13.84 mW at 1.5, run both-38).

Before and after
----------------

Clock figures are those of the clock skew check at SS unless stated.

==========================================  ============  ============  ============
figure                                      1.5           A             U
==========================================  ============  ============  ============
clock skew over all flops (ps)              58.3          35.4          29.0
port registers from the mean (ps)           28.9          21.1          13.7
skew at FF (ps)                                           26.0          24.9
port registers at FF (ps)                                 14.6          11.0
tree nets that the SRAM clocks load                       6             5
flops behind them                                         575           1,121
port registers behind them                                131           387
worst of those from the mean, SS / FF                     21.1 / 14.6   8.1 / 10.1
worst port register elsewhere, SS / FF                    12.2 / 10.8   13.7 / 11.0
delay that the joins add, tree step, SS                   2.9 to 21.3   0.3 to 3.2
SRAM clock pins ahead of the flops, SS                    14.4 to 54.3  37.7 to 49.2
hold buffers                                4,137         4,496         2,952
their power at TT (mW)                                    0.931         0.491
``eq_data`` / ``out_data`` hold buffers                   2,064 / 792   1,502 / 634
usable advance of ``eq_data``, SS (ps)                    9.8           8.3
top's own cells                             30,895        28,892        29,166
==========================================  ============  ============  ============

Not checked
-----------

- No advance and no removal of hold buffers was tried. The freed counts are
  estimates from the final layouts' static timing, flat with the sign-off's
  extraction and at the top under the coupling model with the flow's, and
  take no rerouting into account. Hold under the model was read at FF only,
  and the shift mode was not timed for an advance.
- The FF figure of an advance is scaled from SS by the ratio of the mean
  arrivals, not read on a built tree.
- Why the repairs leave chains longer than the final timing needs was not
  traced.
- The SRAM clock pins at U lead the top's flops by 37.7 to 49.2 ps at SS,
  where the tree step aims at 20 ps (14.6 to 27.4 ps at the tree step). The
  SRAM inputs keep 192.8 ps of setup or more at SS, and the cause of the
  difference was not traced.
- Base A ran no sign-off beyond extraction and power. Its tile's TT view is
  build U's, whose tile equals A's.
- Release 1.5's layout was not at hand, so its cells by kind are those of
  run both-32, and its hold buffers have no classes or power here.
- The tree step's figures rest on placement estimates.

Commands
--------

.. code-block:: text

   git archive b2cde61 | tar -x -C <A tree>; ln -s <own folder> build          (base A's top and tile linked in, tile TT view of U)
   signoff run signoff/cpr_top.toml --only parasitics,power -j 2 --out <own folder>/so-A
   python3 flow/checks/flat_sessions.py --label "clock skew across the levels" --check skew --layout "$(LAYOUT)" \
     --top cpr_top --level <so-A or U's sign-off> --block <U's cpr_tile sign-off> --blocks 8 \
     --ss-libs $(SS_LIBS) $(TOP_SRAM_VIEW) --ff-libs $(FF_LIBS) $(TOP_SRAM_VIEW) --skew-goal 45 --port-goal 22 \
     --sdc func=constraints/cpr_top.func.sdc --work <own folder>
   FLAT_* as the check sets them, $(LAYOUT) <copy of clock_skew.tcl writing each flop's arrival>     (A and U, SS and FF)
   LAYOUT_DB=<4_cts.odb> $(LAYOUT) <session: arrivals with and without the SRAM joins, estimate_parasitics -placement>
   LAYOUT_DB=<U's databases> ... $(LAYOUT) flow/top/buffer_classes.tcl; python3 flow/top/buffer_classes.py --data <own folder> ...
   LAYOUT_DB=<6_final.odb> LAYOUT_SPEF=<6_final.spef> ACTIVITY_FILE=<sign-off activity.tcl> $(LAYOUT) flow/checks/power_groups.tcl
   python3 flow/checks/power_groups.py --data <prefix> --signoff-report <so-A>/report.json
   FLAT_* as above, $(LAYOUT) <session: slack into and out of the eq_data and out_data registers, hold chains>
   $(LAYOUT) <session: the same at FF at the top under the coupling model, tools/crosstalk_hook.tcl>
