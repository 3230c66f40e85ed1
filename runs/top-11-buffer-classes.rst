Added buffers and SRAM clock timing of the routed top
=====================================================

The routed top holds 41,673 cells of its own, against 17,993 cells and 16
macros in its synthesized netlist. This run sorts the cells that the layout
added by kind and by the paths they serve, and measures the clock at the
eight SRAMs against the top's registers and the tiles. It was made on the
routed top of run top-06 (its final database and SPEF) with the flow
constraints, the SS and FF libraries, the tile's Liberty views and the SRAM's
typical view. No layout or script of the flow changed.

Hold buffers are classed by the pins at the end of their chains, followed
through buffers and inverters. Repair buffers are classed by the real driver
and the real loads of the net they buffer. A gate without a unit in its name
is given the units of the registers, ports and macro pins in its cone.

Cells by kind
-------------

===============================  ======  ==========
kind                             cells   area (um2)
===============================  ======  ==========
logic from synthesis             17,569  2,805.9
logic rebuilt by the repair      1,063   128.1
tie cells                        515     22.5
port buffers                     1,085   97.8
repair buffers                   12,858  1,106.9
hold buffers                     8,091   653.4
clock tree                       492     78.0
all of the top's own             41,673  4,892.7
===============================  ======  ==========

Taps, end caps and fill (154,045 cells) are not counted. The repair buffers
are 8,999 ``rebuffer``, 3,643 ``load_slew``, 204 ``max_length`` and 12
``wire`` cells. The long-wire repair at global route added only 3,420 of
them net (4,152 inserted, 770 removed). Most came from the timing-driven
global placement:

================  =========  =======  =======  =======  =====
stage             synthesis  port     repair   hold     clock
                  logic      buffers  buffers  buffers  tree
================  =========  =======  =======  =======  =====
synthesis         17,991     0        0        0        0
global placement  17,988     1,090    10,261   0        0
placement         17,569     1,086    9,438    219      0
clock tree        17,569     1,086    9,438    5,210    492
global route      17,569     1,085    12,858   8,091    492
final             17,569     1,085    12,858   8,091    492
================  =========  =======  =======  =======  =====

Of the 515 tie cells, 512 hold the SRAMs' write masks high.

Hold buffers
------------

=============  =======  =========  =============  ==============
class          buffers  endpoints  hold slack     hold slack
                                   worst (ps)     median (ps)
=============  =======  =========  =============  ==============
SRAM inputs    2,798    581        26.4           63.5
tile ports     0        0
top outputs    94       94         32.9           34.3
the rest       4,448    1,151      12.9           45.0
scan shift     751      442        14.1           23.4
=============  =======  =========  =============  ==============

No hold buffer feeds a tile input. The SRAM inputs take 2,748 on
``wdata_in``, 36 on ``raddr_in``, 33 on ``waddr_in`` and 2 each on
``wen_in`` and ``ren_in``. The rest are the feeder's input registers behind
``eq_data`` (2,908 buffers, at the equalizer stream's minimum input delay of
0 ps) and the capture registers behind the tiles' ``out_data`` (1,184). All
751 scan buffers end at SI pins and the 94 outputs are ``fec_data``. A buffer
whose loads fall in several classes (261 of them) counts in the first of
SRAM, tile, output and the rest, and as scan only when every load is a scan
pin. Placed, 3,254 hold buffers stand in the west margin and 3,938 in the east
strip.

The median hold slack at these endpoints, worst over SS and FF, lies well
above the repair's 10 ps margin, so many chains are longer than the
extracted layout needs.

Repair buffers
--------------

=======================  =======  ======  ======  =====  ======  ======
class                    buffers  west    west    hub    east    east
                                  margin  column         column  strip
=======================  =======  ======  ======  =====  ======  ======
feeds across a column    5,607    235     928     1,357  1,148   1,939
phase loop               3,475    0       424     1,719  1,212   120
output side              17       0       0       0      0       17
ring, scan and the rest  3,759    295     695     1,129  974     666
=======================  =======  ======  ======  =====  ======  ======

Across the columns, the feeder's second stage to the tiles' ``in_data``
takes 1,252 buffers, the capture registers to the SRAM write data and the
pilot comparator 2,390, and the tiles' ``out_data`` to the capture registers
799. In the phase loop, the tiles' ``dist_sum`` into the search select takes
1,617, ``err_sum`` and ``err_count`` into the error sum 633, and the
broadcast of ``phase_cos`` and ``phase_sin`` 348. The settings from
``u_config`` to the tiles take 1,231 of the rest and ``scan_en`` 559. Nets
whose only loads are scan pins count as scan.

SRAM clock
----------

Arrivals are midway between early and late, in ps. The tiles' registers add
the clock tree delay of the tile's Liberty view at the pin's slew, without
derate.

==========================  ===================  ===================
pins                        SS mean (range)      FF mean (range)
==========================  ===================  ===================
top's own flops (3,609)     381.8 (358.8-407.4)  232.5 (216.3-250.1)
tile ``clk`` pins (8)       205.9 (196.8-211.9)  128.3 (122.0-131.8)
tile registers (8)          376.2 (366.3-384.0)  229.2 (222.6-233.4)
SRAM ``wclk`` (8)           441.9 (427.6-450.0)  267.2 (260.3-274.2)
==========================  ===================  ===================

``rclk`` is within 0.6 ps of ``wclk`` at every SRAM. The SRAMs are clocked 46
to 68 ps after the flops' mean at SS and 28 to 42 ps after it at FF, with the
same number of cells from the clock port. The delay sits in the last stage.
Each SRAM's copy of a leaf buffer stands beside the SRAM, on the input net of
one of three tree buffers: a BUFx2 for row 0, a BUFx12f for row 1 and a
BUFx6f for the four SRAMs of rows 2 and 3, up to 113 um from the copy. The
slew at the SRAM clock pins is 84 to 87 ps at SS. From the read path of
SRAM 0 at SS:

.. code-block:: text

   42.81  397.95 ^ clkbuf_11_13__f_clk/Y (BUFx2_ASAP7_75t_L)
   72.43  470.38 ^ u_delay_buffer_g_tile_0_u_sram_u_mem_clkbuf/Y (BUFx6f_ASAP7_75t_L)
    8.46  478.84 ^ u_delay_buffer.g_tile[0].u_sram.u_mem/rclk (fakeregfile_128x64)

Slack per SRAM in ps, with the SRAM's hold buffers (a buffer on the shared
address nets counts at each SRAM it reaches). Input setup is at SS and input
hold at FF. The last three columns follow the worst input hold path at FF:
how much later the SRAM is clocked than its launching register (midway
between early and late), the path's slack less the delay of its hold
buffers, and that slack with the SRAM clocked together with the register.

====  ======  ======  ======  =====  =======  ========  ========  =======
SRAM  input   input   read    read   hold     SRAM      without   aligned
      setup   hold    setup   hold   buffers  after     hold
      (SS)    (FF)    (SS)    (FF)            launch    buffers
====  ======  ======  ======  =====  =======  ========  ========  =======
0     331.9   33.7    147.7   222.6  176      +34.2     +5.4      +39.6
1     319.6   31.0    162.2   216.7  88       +22.2     +14.3     +36.5
2     261.5   27.9    174.0   226.4  369      +28.8     +11.6     +40.4
3     118.3   58.7    142.6   223.2  410      +35.2     +47.6     +82.8
4     332.9   26.7    114.2   227.0  377      +29.0     -30.4     -1.4
5     394.8   27.1    172.4   226.7  386      +20.7     -26.8     -6.2
6     287.4   26.4    121.1   220.1  529      +27.9     -18.5     +9.4
7     164.1   51.8    138.3   225.6  582      +38.8     -57.8     -19.0
====  ======  ======  ======  =====  =======  ========  ========  =======

The late SRAM clock is one of two causes of the SRAM inputs' hold buffers.
The other is the SRAM view's hold time of 50 ps. The hold check itself sees
the SRAM clocked 53 to 72 ps after the launching register, since it takes
the late SRAM clock against the early launch and gives back only 11 to 29 ps
of common path. With the SRAM clocked together with its launching register,
five of the eight worst paths would meet hold without their hold buffers,
and SRAMs 4, 5 and 7 would still lack 1.4, 6.2 and 19.0 ps.

An earlier SRAM clock helps input hold and read setup and costs input setup
and read hold. Input setup at SS leaves 118.3 ps at SRAM 3 (``wen_in`` and
``ren_in`` from the reset synchronizer) and 164.1 ps at SRAM 7, and read
hold at FF leaves at least 216.7 ps. Moving every SRAM clock to the flops'
mean (46 to 68 ps earlier at SS) therefore keeps at least 50 ps of input setup.
A later SRAM clock has only 26.4 ps of room, set by input hold at FF.

Commands
--------

The build folder is older than the checkout's sources, so make was told to
take the routed database and the views as they are rather than rebuild the
flow.

.. code-block:: text

   make buffer-classes-top FLOW_THREADS=4 \
     -o build/top/orfs/results/asap7/cpr_top/base/6_final.odb \
     -o $PWD/build/tile/views/cpr_tile_ss.lib -o $PWD/build/tile/views/cpr_tile_ff.lib \
     -o build/top/lib/fakeregfile_128x64.lib

The target writes ``build/top/buffer_classes.txt`` in 12 s. The session on
the routed database took 3.5 s and 780 MB, and five short sessions count the
cells of the earlier stages. The SRAM clock path above came from
``report_checks -format full_clock_expanded`` in a session set up as the
target's.

Not checked
-----------

The SRAM figures rest on the kit's typical view with the constraints' 10%
derate, so they are estimates. A slack without hold buffers subtracts their
delay from the path and is not a new timing run, and the room for moving a
clock assumes that the rest of the tree stays put. The tiles' register
arrivals use the view's clock tree tables without derate. Why the hold
repairs left a median of 63.5 ps at the SRAM inputs was not examined. The
slew at the SRAM clock pins was not compared with the sign-off's clock slew
check.
