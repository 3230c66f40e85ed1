Added cells of the top: repairs against crosstalk and inside placement
======================================================================

Release 1.0 left the top with 36,997 cells of its own against 17,993 at
synthesis, of which 9,207 were ``rebuffer`` and 4,102 ``load_slew``,
``max_length`` and ``wire`` cells (run top-11 classed them on the layout of
top-06). This run followed them through the stages of the flow and tried each
candidate cause in a layout of its own. Every trial started from the same
synthesis and floorplan as the 1.0 build and ran the top's flow from global
placement (or from the clock tree, where marked) to the final database on
the tile's 1.0 views. Cells are counted in the final database without taps,
fill and decaps, and sorted by the prefix that the repairs give their names.

Causes
------

The global router's repair of the 1.0 flow reported 4,707 nets "into or over
blocks that need sharper edges" and buffered 3,952 of them:

.. code-block:: text

   [INFO RSZ-9972] Found 4707 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 3987 buffers in 3952 nets.

These are the layout tool's repairs against crosstalk on nets that run over
or into hardened blocks. No sign-off check asks for them: sign-off times the
extracted wires without coupling, and its slew and capacitance limits are
those of Liberty. Most of the star's wires cross the tiles, so the same
repairs also drove the timing-driven placement, which had added 10,481
``rebuffer`` cells by the end of global placement (``GPL-0107: repair_design
delta area: 931 um^2 (+31.74%)``). They are now turned off ahead of global
placement, and the setting stays in the database for the later stages (the
hook and its command are described with the tools).

The timing-driven placer also buffers and sizes the rough placements of its
early passes. With that left to the repairs after placement (ORFS
``GPL_KEEP_OVERFLOW = 0``) and the crosstalk repairs off, the top took 346
fewer cells and 11 ps more setup slack than with the crosstalk repairs off
alone. Alone, without the crosstalk repairs off, it saved 578 cells, since
the repair after placement then added 5,355 ``load_slew`` cells for the same
nets.

The remaining 1,718 ``load_slew`` cells come from the repair after global
placement, which found 1,076 slew and 260 capacitance violations of the
Liberty limits on the long wires of the star. The repair after the clock
tree removed 181 buffers and added 226, so buffers that a later repair
makes useless are taken out by the repair itself.

Trials
------

Power is that of the top's own cells at TT on the sustained workload, from
sign-off's power check on each trial's layout (a scratch configuration with
the trial's files, ``--only power,slack,clocks,electrical``). Slack is the
flow's own timing of the final database.

===========================  ======  ========  =========  =====  =====  =======  =======  =====
trial                        own     rebuffer  load_slew  hold   clock  setup    hold     power
                             cells             and other         tree   SS (ps)  FF (ps)  (mW)
===========================  ======  ========  =========  =====  =====  =======  =======  =====
1.0 (both-14)                36,997  9,207     4,102      3,246  557    +31.7    +10.3    13.87
no placer repair             36,419  1,819     9,961      3,580  611    +37.1    +8.5
crosstalk repairs off        26,744  3,478     113        3,098  490    +35.8    +10.5
both (kept)                  26,398  1,040     1,718      3,356  486    +46.9    +10.2    12.48
both, M4 to M7 estimates     26,419  598       1,434      3,969  475    +28.1    +9.6
both, early port registers   25,927  1,033     1,705      2,847  510    +44.5    +10.6    13.24
both, clock-drawn registers  25,982  1,041     1,706      2,887  485    +44.1    +8.6     12.47
both, power in placement     26,414  1,050     1,671      3,284  576    +62.7    +9.0     12.61
both, power recovery         26,349  1,040     1,718      3,307  486    +39.4    +3.3     12.46
===========================  ======  ========  =========  =====  =====  =======  =======  =====

The kept layout passed sign-off's slack, clocks and electrical checks on its
scratch configuration: setup +54.1 ps at SS, hold +9.1 ps, port skew
12.9 ps, clock slew 27.7 ps.

The other trials were not kept:

- Estimates on M4 to M7. ``set_wire_rc -signal -layers {M4 M5 M6 M7}``
  (about 16 ohm/um, against the platform's 32) cut the setup repairs from
  1,040 to 598 buffers, but the short nets on M2 and M3 then read fast, so
  hold took 613 more buffers and setup lost 19 ps at the final database.
- Port registers early. The feeder's first and second stages and the delay
  buffer's capture registers were given a latency of -30 ps, which the tree
  builder built as skew. The hold buffers behind ``eq_data`` fell from 1,350
  to 865 and those behind the tiles' ``out_data`` from 817 to 483, and port
  skew rose to 29.8 ps (limit 44.4). The extra branches of the tree cost
  0.78 mW, twice what the hold buffers of the whole top draw (0.47 mW), so
  the power target rules it out. With the first stage alone early, the
  second stage took 906 more hold buffers, since its data then left 30 ps
  sooner.
- Registers drawn together for their clock and the power priced into
  placement (options of the layout tool) gave the same power within
  0.13 mW.
- Power recovery after global route (``repair_timing -recover_power 100``
  with a setup margin of 30 ps) resized 1,945 cells for 0.01 mW and left
  hold at +3.3 ps at FF, under the 5 ps floor. ORFS's own ``RECOVER_POWER``
  stops at its power report when two corners are loaded (``STA-0103``).

Hold buffers by class
---------------------

Classes follow each hold buffer to the pins it feeds, through other buffers,
and count it at the first of them by name. This counts by the endpoint's
register, so its figures differ from top-12's, which classed by path.

================================  =====  =====  ====================
class                             1.0    kept   port registers early
================================  =====  =====  ====================
feeder first stage (``eq_data``)  1,401  1,350  865
capture registers (``out_data``)  885    817    483
feeder second stage               154    218    274
scan inputs                       518    548    627
SRAM inputs                       29     340    475
the rest                          259    83     123
================================  =====  =====  ====================

The SRAM inputs took 311 more hold buffers than in 1.0. The repair after the
clock tree, on estimated wires, adds them for the SRAM's 50 ps hold time, and
on the routed wires the worst of these paths keeps far more than the 5 ps
margin (``wdata_in[10]`` of SRAM 0: +51.3 ps at FF with three buffers of
about 20 ps each). Why the estimate gave a miss there in this layout and not
in 1.0's was not examined.

The port registers' hold buffers stay. Their cause is the one top-12 gave:
the input's minimum delay of 0 ps counts from the reference register's early
clock, and the port register's late clock, with OCV, uncertainty and its hold
time, lies 15 to 20 ps after it at FF.

Commands
--------

Each trial copied the 1.0 build folder, deleted the stages from global
placement on and ran ``make final-top TOP_BUILD=<copy>`` with the trial's
settings on make's command line (``GPL_KEEP_OVERFLOW=0``, a
``PRE_GLOBAL_PLACE_TCL`` with the crosstalk setting and the layout tool's
options, ``LAYER_PARASITICS_FILE``, ``POST_GLOBAL_ROUTE_TCL``) or, for the
early port registers, a trial hook before the clock tree. Each flow run took
90 to 125 s with four threads. The trial hooks were not kept.

Not checked
-----------

Only the kept layout went through the sign-off's clocks and electrical
checks, and only the power, slack and clocks checks ran on the trials.
Crosstalk itself is not analysed by any check of the project or of sign-off.
