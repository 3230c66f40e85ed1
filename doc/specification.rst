Khadi-CPR specification
=======================

Khadi-CPR is the carrier-phase recovery block of one polarization of a
36 GBd PDM-256QAM coherent receiver. It takes 32 equalized symbols in every
cycle of the 1.125 GHz core clock, removes the laser phase noise with a
decision-directed phase loop followed by a blind phase search, corrects
quadrant slips at pilot beats and hands 32 symbols per cycle to the demapper
and FEC. Frequency offset is removed upstream.

The block is built in ASAP7 as two levels. The tile ``cpr_tile`` holds four
lanes and is hardened once and placed eight times (``u_tile_0`` to
``u_tile_7``). The top ``cpr_top`` holds the tiles, the shared phase loop,
the search reduction, the pilot comparator, the delay buffer with its eight
SRAMs and the register ring.

This document describes release 2.1 (commit ``ba01324``), a full-mask
revision of the top. Its register map and ports are those of releases 1.5
and 2.0, ID 0xC8 included, and the ring node takes frames after a ring reset
as the interface gives (section The register ring). The earlier revisions
are listed under Revisions.

The Python model in ``model/cpr_model.py`` is the reference for every width,
table and rounding point. This document and the model agree; where they
differ, that is a fault to be fixed in one of them.

Data format
-----------

A beat is the 32 symbols that arrive in one cycle. Symbol k (0 to 31) sits in
``eq_data[16k+15:16k]`` with I in the upper byte and Q in the lower byte,
both signed 8-bit two's complement. Symbol 0 is the earliest. Tile t
processes symbols 4t to 4t+3, and lane j of tile t is symbol 4t+j.

The 256QAM points lie at odd multiples of 4 on each axis (plus or minus 4 to
60). The corner radius is 85, which leaves 42 LSB of headroom at any carrier
phase.

Phase is an unsigned 12-bit fraction of a turn (one LSB is 2 pi / 4096).
Sine and cosine are signed 10-bit with an amplitude of 511.

Arithmetic
----------

The operators below are used by every unit.

=====================  =========================================================
operator               definition
=====================  =========================================================
``rnd(p, k)``          ``sign(p) * floor((abs(p) + 2^(k-1)) / 2^k)``, round to
                       nearest with ties away from zero
``sat(v, w)``          clamp to ``-2^(w-1)`` .. ``2^(w-1) - 1``
``rot(x, c, s)``       ``(sat(rnd(xi*c - xq*s, 9), 8), sat(rnd(xi*s + xq*c, 9), 8))``,
                       the symbol times ``(c + js) / 512``
``derot(x, c, s)``     ``(sat(rnd(xi*c + xq*s, 9), 8), sat(rnd(xq*c - xi*s, 9), 8))``,
                       the symbol times ``(c - js) / 512``
``slice(v)``           ``clamp(8 * floor(v / 8) + 4, -60, 60)`` for one axis
``neg(v)``             ``sat(-v, 8)``, so that ``neg(-128) = 127``
``quad(x)``            0 for (I >= 0, Q >= 0), 1 for (I < 0, Q >= 0),
                       2 for (I < 0, Q < 0), 3 for (I >= 0, Q < 0)
=====================  =========================================================

``rot`` with (511, 0) returns its input unchanged for every 8-bit input.

Pipeline
--------

Cycle 0 is the cycle in which a beat stands in the tile's input register.
Cycle k is the cycle in which the register named in the table holds the
beat's result, so logic that works on the cycle-k registers is held in the
cycle-(k+1) registers. A register that feeds on a stage's valid data is loaded only
when that stage's valid flag is set; its clock is gated on that flag. The
valid, pilot and outer-ring flags, the sums and every register with a reset
run on the free-running clock.

The beat enters the top's first feeder register in cycle -2, so ``eq_*`` is
sampled at the end of cycle -3. The output registers drive ``fec_*`` in
cycle 97, so the block's latency is exactly 100 cycles from ``eq_*`` to
``fec_*``. Bubbles (``eq_valid`` low) pass through in place.

Phase loop
~~~~~~~~~~

=======  ==========================================  ===========
cycle    register contents                           place
=======  ==========================================  ===========
-2       first feeder stage: valid, pilot, data       top, west
-1       second feeder stage: valid, accepted pilot   top (hub for east tiles)
0        input register x, valid, pilot               tile
1        products of derotation, outer flag           tile
2        derotated symbol y = derot(x, C, S)          tile
3        y, decision d = (slice(yi), slice(yq))       tile
4        phase error e of each lane                   tile
5        ``err_sum``, ``err_count``                   tile port
6        cross-tile sum E and count N                 hub
7        normalized error                             hub
8        gains, proportional and integral products    hub
9        integral and filter output                   hub
10       phase accumulator                            hub
11       table index and quarter-wave look-up         hub
12       signed cosine and sine                       hub
13       broadcast register                           hub
14       tile phase register (C, S)                   tile
=======  ==========================================  ===========

The products of cycle 1 are taken from the input register and the tile phase
register in cycle 0. A beat whose error reaches the tile phase register in
cycle 14 therefore changes the derotation of the beat that stands in the
input register in cycle 14, so the loop latency is 14 cycles against a bound
of 16.

The loop delay of 14 beats, or 448 symbols, bounds the laser linewidth that
the block can track. The phase wanders by ``sqrt(2 pi dv T 448)`` over the
delay, 5.1 degrees rms at a combined linewidth dv of 100 kHz and 1.6 degrees at
10 kHz, against a decision margin of about 2.7 degrees at the corners. The
blind phase search covers one step either side. In the model, the workload
case (10 kHz, 30 dB) leaves 6.8% of the symbols of its sustained part in
error, and 100 kHz leaves over 40%.

Search and output
~~~~~~~~~~~~~~~~~

=======  ==========================================  ===========
cycle    register contents                           place
=======  ==========================================  ===========
3        products of each test rotation of y         tile
4        z_b = rot(y, tc_b, ts_b) for each b          tile
5        axis errors z_b - slice(z_b)                 tile
6        squared distance of each lane and b          tile
7        ``dist_sum`` for each b                      tile port
8        cross-tile distance sums D_b                 hub
9        choice, the index of the minimum             hub
10       choice broadcast register                    hub
11       tile choice register, residual y delayed     tile
12       products of the final rotation               tile
13       unrounded sums of the final rotation         tile
14       output register, rot(y, tc_c, ts_c)          tile
15       capture register W                           top, east
95       SRAM read address presented                  top, east
96       SRAM read data and delayed flags             top, east
97       output register after quadrant correction    top, east
=======  ==========================================  ===========

The final rotation gives exactly the candidate z_c that the search scored,
because it applies the same operator to the same residual with the same
constants.

Tile
----

Ring classification
~~~~~~~~~~~~~~~~~~~

A lane's symbol is outer-ring when the beat is valid and
``xi*xi + xq*xq >= THRESH`` (16-bit unsigned). The flag is computed from the
input register and held in cycle 1, then delayed with the beat.

Derotation
~~~~~~~~~~

``y = derot(x, C, S)``, where (C, S) is the tile phase register. Cycle 1
holds the four 18-bit products, cycle 2 the rounded and saturated result.

Phase detector
~~~~~~~~~~~~~~

The tile's pilot flag is ``in_valid`` and ``in_pilot``, so a pilot marker
on a bubble is ignored. In tracking, the decision is ``d = (slice(yi), slice(yq))`` and the lane's
error in cycle 4 is ``e = yq*dI - yi*dQ`` for an outer-ring symbol of a valid
beat, else 0. In acquisition (``cfg_acquire`` set, see the loop filter), the
decision is ``d = (60 * sgn(yi), 60 * sgn(yq))`` with ``sgn(0) = +1``, every
symbol of an accepted pilot beat counts, and every other beat gives 0. e fits
16 bits signed (at most 15360 in magnitude).

The tile's ``err_sum`` in cycle 5 is the sum of its four errors (17 bits
signed) and ``err_count`` the number of lanes that contributed (0 to 4). The
acquisition flag is the tile's own register of ``cfg_acquire``, loaded every
cycle, as it stands in cycle 3.

Blind phase search
~~~~~~~~~~~~~~~~~~

Test phase b (0 to ``TEST_PHASES`` - 1) stands for the angle
``(b - floor(TEST_PHASES / 2)) * step``, so zero is always a candidate. Its
cosine and sine ``(tc_b, ts_b)`` are settings. For each b and lane,
``z_b = rot(y, tc_b, ts_b)``, ``u = zI - slice(zI)``, ``v = zQ - slice(zQ)``
(each within -68 .. 67) and the distance is ``u*u + v*v`` (at most 9248). The
tile's ``dist_sum[b]`` in cycle 7 is the sum over the lanes of a valid beat,
16 bits unsigned, and 0 for a bubble.

Final rotation
~~~~~~~~~~~~~~

The residual y is delayed from cycle 2 to cycle 11 and rotated by the test
phase of the choice that the top returns for the same beat, with the final
rotation's own copy of the constants. The result enters the output register
in cycle 14 with the beat's valid and pilot flags.

Top
---

Feeders
~~~~~~~

Two register stages carry the beat from the west pins to every tile's input,
equal for all 32 lanes. The first stage sits at the west edge. The second
stage of the west tiles sits beside them; that of the east tiles sits in the
hub column. The frame logic works on the first stage and gives the second
stage the accepted-pilot flag that the tiles see as ``in_pilot``.

Pilot frame
~~~~~~~~~~~

The pilot period is 64 cycles. A pilot beat is valid, and all its 32 symbols
are pilots. Bubbles take slots of the frame and never stretch it. Only
``eq_pilot`` with ``eq_valid`` counts.

The frame logic has a slot counter and a lock flag, both cleared by reset.

- Unlocked, the first pilot beat locks the frame. It is accepted, and its
  cycle is slot 0.
- Locked, the slot counter counts every cycle modulo 64. A pilot beat in slot
  0 is accepted. A slot 0 without a pilot beat is a missing pilot: the MISSED
  count goes up by one and no decision is made for that period. After four
  missing pilots in a row the frame unlocks.
- Locked, a pilot beat in any other slot is off its slot. It is not
  accepted, leaves as an ordinary beat with ``fec_pilot`` low and counts in
  OFFSLOT.
- Every slot 0 of a locked frame carries a frame mark, which travels with the
  beat to the read side of the delay buffer. The pilot that locks the frame
  carries one too.

The frame logic works on the first feeder register. At the fourth missing
pilot in a row the slot counter and the miss count return to 0 with the lock
flag. The second feeder register carries the valid flag, the accepted-pilot
flag and the frame mark.

The known pilot symbol k (0 to 31) is ``(60 * a_k, 60 * b_k)`` with
``a_k = +1`` when bit 2k of the pilot pattern is 0 and -1 otherwise, and
``b_k`` likewise from bit 2k+1. The pilot pattern is the 64-bit constant
``0x4F1B_C3A5_96E2_0D48``. Every pilot beat carries the same 32 symbols.

Error reduction
~~~~~~~~~~~~~~~

In cycle 6 the hub holds ``E``, the sum of the eight ``err_sum`` (20 bits
signed), and ``N``, the sum of the eight ``err_count`` (0 to 32), in one
cycle from the tiles' port registers.

Loop filter
~~~~~~~~~~~

The filter updates only when N is not zero. Each step below gives the
register and its cycle.

=======  =========================================================================
cycle    step
=======  =========================================================================
7        ``en = sat(rnd(E * R[N], 11), 16)`` with ``R[N] = round(2048 / N)``
         (``R[0] = 0``), and the update flag ``N != 0``
8        ``g = (N >= COUNT_HI) + (V[19:4] < VAR_LO)`` in tracking, and 2 in
         acquisition; ``kp = KP >> (2 - g)``, ``ki = KI >> (2 * (2 - g))``, with
         ``KP_ACQ`` and ``KI_ACQ`` in acquisition; ``p = en * kp``,
         ``i = en * ki`` (24 bits signed each); ``sq = (en * en) >> 8``
9        on update: ``I = sat(I + i, 30)``, ``V = V + floor((sq - V) / 16)``;
         ``L = p + floor(I / 64)`` with the new I, and 0 without update
10       on update: ``P = (P + L) mod 2^24``
=======  =========================================================================

V is 20 bits unsigned and I 30 bits signed, both cleared by reset. The gain g
is formed from N of the same beat and the V register as it stands in cycle
7. The phase is ``P[23:12]``.

The filter's settings, LOCK among them, are the copy that is loaded as the
error sum of an accepted pilot beat enters the cycle-6 register. The gains of
a beat are formed from the copy while that beat is in cycle 7, so the beat
before that pilot is the first whose gains use the new settings, and the
pilot is the first to use the new LOCK. ``R[N]`` is computed as
``floor((4096 + N) / (2N))``. The filter's intermediate registers, the
table stages and the choice stages load every cycle and have no reset. P adds
L only when the cycle-9 update flag is set.

Acquisition
~~~~~~~~~~~

After reset the loop is in acquisition. There it updates on pilot beats only,
deciding each axis as 60 with the sample's sign, so it settles at a multiple
of 90 degrees from the carrier phase and the pilot comparator resolves the
quadrant. A decision-directed loop alone can hold a false lock near 41
degrees off when only corners pass the threshold (the corner (60, 60) turned
to (85, 6) is sliced to (60, 4), and the error changes sign there).

The pilot comparator measures each accepted pilot beat by
``M = sum over k of abs(abs(rI_k) - abs(rQ_k))`` (13 bits), which is small
when the pilots stand at their corner angles. The loop leaves acquisition
after two accepted pilots in a row with ``M < LOCK``, and returns to it after
two accepted pilots in a row with ``M >= LOCK``. A pilot that agrees with the
present state clears the count, and missing pilots leave it alone.

The comparator's registers in cycles 16 to 18 load only for an accepted
pilot. Cycle 16 holds the offset of each symbol and
``abs(abs(rI) - abs(rQ))``, cycle 17 the count of each offset and partial
sums of M, and cycle 18 the decision and M. The decision register of a weak
pilot keeps its value (see the pilot comparator), while its M loads as for
any other pilot. A weak pilot counts toward the acquisition state like every
accepted pilot. The acquisition state and its count of disagreeing pilots
update at the end of cycle 18. The hub's
acquisition register (set by reset) drives ``cfg_acquire`` of every tile, and
the loop filter reads it as it forms the gains in cycle 7.

Phase accumulator and table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The quarter-wave table holds ``Q[i] = round(511 * sin(2 pi i / 4096))`` for i
from 0 to 1024. For the phase ``a`` (12 bits) with quadrant ``a[11:10]`` and
index ``i = a[9:0]``, ``sin(a)`` is ``Q[i]``, ``Q[1024 - i]``, ``-Q[i]`` and
``-Q[1024 - i]`` for quadrants 0 to 3, and ``cos(a) = sin(a + 1024)``. Cycle
11 holds the two table magnitudes and their signs, cycle 12 the signed
values, cycle 13 the broadcast register that drives ``phase_cos`` and
``phase_sin`` of all tiles.

The table is built at elaboration with integer arithmetic only, so that the
RTL and the model compute the same entries. The angle
``x = floor(3373259426 * i / 2^11)`` is ``pi * i / 2048`` in units of 2^-30
(3373259426 is ``round(pi * 2^30)``), and ``s = floor(x * x / 2^30)``. The
Taylor terms start at ``t_0 = x`` and continue as
``t_k = floor(floor(t_(k-1) * s / 2^30) / ((2k)(2k+1)))`` for k from 1 to 6.
The sum ``T`` takes ``t_0``, subtracts the terms of odd k and adds those of
even k, and ``Q[i] = floor((511 * T + 2^29) / 2^30)``. Every intermediate
value is below 2^62, so 64-bit signed arithmetic is enough. The result equals
``round(511 * sin(2 pi i / 4096))`` for every i, because the fixed-point error
stays below 1.1e-6 while the nearest rounding boundary is 1.2e-5 away (i = 318).

Search reduction
~~~~~~~~~~~~~~~~

In cycle 8 the hub holds ``D_b``, the sum of the eight ``dist_sum[b]``
(19 bits). In cycle 9 it holds the index of the least ``D_b``. On a tie the
candidate nearest zero wins, and then the lower index. For three test phases
the order of preference is 1, 0, 2; for four it is 2, 1, 3, 0; for two it is
1, 0.

Pilot comparator
~~~~~~~~~~~~~~~~

For every accepted pilot beat the comparator takes the 32 finally rotated
symbols r_k in the capture register (cycle 15) and forms the offset
``(quad(r_k) - quad(p_k)) mod 4`` against the known pilot p_k. Each symbol is
one vote for its offset. The winning offset is the one with the most votes.
On a tie the lowest offset wins, and its vote count is the one compared with
VOTES. When the winning offset has at least VOTES votes, it becomes the
decision, which the decision register holds from cycle 18 of that pilot beat.
A change of the decision counts in SLIPS. A missing pilot makes no decision.

A pilot whose winning offset has fewer than VOTES votes is weak. It makes no
decision, as a missing pilot does. The decision register keeps its value, so
the active correction A stays, S is not set and SLIPS does not count. WEAK
counts one instead and holds the new count from cycle 18 of that pilot beat.
A weak pilot keeps its frame mark and is accepted in every other respect. VOTES = 0 decides every pilot, and any value above 32 makes every
pilot weak. WEAK is 16 bits, wraps and is cleared by the core reset, like
SLIPS.

VOTES is read from its own copy, which loads with the loop filter's settings
as the error sum of the pilot beat that applies the set (the one that COMMITS
counts) enters the hub's cycle-6 register (see Configuration). The decision
register of that pilot loads at the end of its cycle 17, twelve cycles after
the copy, while the pilot before it was decided 52 cycles before the copy
changed. So the applying pilot is the first whose decision uses a new VOTES,
as it is for LOCK.

The recommended VOTES is 28, and the reset value stays 0 so that a block
that is not configured decides as release 1.1 does. The value comes from the
false-slip study (``model/false_slips.py``, written to
``model/false_slips.txt`` by ``make false-slips``), which runs the model
over 3,000 pilot periods of random 256QAM for each setting. In tracking
(Es/N0 of 14 dB at 10 kHz and 100 kHz of combined linewidth, and 8 dB at 10
kHz) no slip is counted at any VOTES and no winner has fewer than 31 votes,
so 28 leaves every such pilot decided. At 300 kHz, beyond the loop's
tracking range, the loop itself slips by quarter turns and split pilots are
common. There the study gives:

================  =====  ===========  ===========  =============
setting           VOTES  false slips  weak pilots  wrong periods
                         per pilot    per pilot    per pilot
================  =====  ===========  ===========  =============
14 dB, 300 kHz    0      0.0208       0            0.0195
14 dB, 300 kHz    28     0.0111       0.0161       0.0141
8 dB, 300 kHz     0      0.0188       0            0.0171
8 dB, 300 kHz     28     0.0057       0.0409       0.0104
================  =====  ===========  ===========  =============

A false slip is a counted slip that does not follow a change of the quarter
turn that most beats of its pilot period need without noise, and a wrong
period is one whose decision differs from that quarter turn. Above 28 the
weak pilots delay true corrections, and at 8 dB the wrong periods rise again
to 0.0114 at 30 and 0.0168 at 32.

Delay buffer and quadrant correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture register in cycle 15 writes every cycle into the tile's SRAM,
stale data on a bubble included. A 7-bit write address counts every cycle
from 0 after reset, and the read address is the write address minus 80,
modulo 128, so each word is read 80 cycles after it was written and a read
never meets a write on one address. Both enables are high whenever the core
is out of reset. SRAM contents are unknown until written. Data, valid, accepted pilot and
frame mark travel together. The valid, pilot and frame-mark flags take a
register delay line to cycle 96.

The read side holds the active correction A and the slip flag S, both
cleared by reset. The output register in cycle 97 loads the read data of a
valid beat corrected by A, and holds on a bubble: A = 0 passes (I, Q), 1 gives (Q, neg(I)), 2 gives
(neg(I), neg(Q)) and 3 gives (neg(Q), I). At the end of the cycle in which a
beat with a frame mark is on the read side, A takes the comparator's
decision and S is set when that changes A. So the decision of pilot p covers
exactly the beats after pilot p-1 up to pilot p. ``fec_slip`` is S for every
valid beat and low on bubbles.

Register ring
~~~~~~~~~~~~~

The ring node, the register file and the ring side of the two handshakes run
on ``ring_clk``. The frames, the register map and the commit handshake are
given in the interface (sections The register ring and Commit handshake).
Two registers of the ring domain changed at release 1.5:

=======  ======  ==========================  ===================================
address  name    releases 1.0 to 1.4         releases 1.5 and 2.0
=======  ======  ==========================  ===================================
0x7F     ID      0xC7                        0xC8
0x20     COMMIT  bit 0 BUSY, bits 7:1 read   bit 0 BUSY, bit 1 REFUSED, bits 7:2
                 as 0                        read as 0
=======  ======  ==========================  ===================================

A write to COMMIT is refused when BUSY reads 1 in its data byte cycle and
accepted otherwise, in every release. REFUSED is one flop that takes this
outcome at the end of the data byte cycle, so a refused write sets it and an
accepted write clears it. The ring reset clears it, and COMMIT reads 0 from
the first cycle after a ring reset. The core reset leaves REFUSED as it
stands. Software that sends several frames in a row can therefore read COMMIT
once at the end to learn whether its last commit was refused, instead of
checking the status byte of every write.

Configuration
-------------

Settings reach the core only through a commit (see the interface). The core
holds the received set, and copies it into the pending set that drives
``cfg_*`` and the loop filter only at the end of a cycle in which no accepted
pilot stands anywhere from the first feeder register to tile cycle 4. Each
stage then loads its own copy as the next accepted pilot beat passes it, so
every unit changes at the same pilot beat, except that the loop filter's
gains change one beat earlier (see Loop filter):

=============================  ===========================================
copy                           loaded as the pilot beat enters
=============================  ===========================================
outer threshold                tile cycle 0 (from ``cfg_*``)
search constants               tile cycle 2 (from the cycle-0 copy)
final rotation constants       tile cycle 11 (from the search copy)
loop filter settings           hub cycle 6 (from the pending set)
vote threshold (VOTES)         hub cycle 6 (from the pending set)
=============================  ===========================================

The core takes a commit into its received set at the end of a cycle and
marks it fresh; a later commit overwrites a fresh set. The pending set loads
a fresh received set at the end of a cycle in which no accepted pilot stands
in the first feeder register (accepted in that cycle), in the second, or in
tile cycles 0 to 4, and is then armed. At the end of a cycle in which an
accepted pilot stands in the second feeder register while the pending set is
armed, COMMITS goes up by one. So COMMITS counts the pilot beats that applied
a new set, two commits before one pilot count once, and the later set wins.
After a core reset every copy holds its reset value.

Clocks, resets and modes
------------------------

=============  ===========  ==============================================
clock          period       reaches
=============  ===========  ==============================================
``clk``        888.8 ps     every tile, every core register, the SRAMs
``ring_clk``   10 ns        the ring node and the ring register file
=============  ===========  ==============================================

The two clocks are asynchronous and meet only in the ring's handshakes,
through two-flop synchronizers behind ``cpr_sync``. Each reset pin is
synchronized to its own clock at the top, and every register uses a
synchronous reset or none, so every flop has a scan twin. The core reset
reaches each tile through one more register in the top, and the tile
registers its ``rst_n`` port again, so the tile's registers leave reset two
cycles after the top's.

Data registers have no reset and load only when the valid flag of the stage
that feeds them is set, in the tiles and in the top alike. The flags, the
sums, the counters, the state and the copies of the settings have a
synchronous reset and run on the free-running clock. The tile's
``err_sum``, ``err_count`` and ``dist_sum`` are 0 for a bubble.

Clock gates are the ASAP7 ICG behind ``cpr_clock_gate``, with the test
enable on ``scan_en``. Scan is full: four chains in each tile, two for the
top's core registers and one for the ring domain, one clock domain to a
chain. Mode ``func`` holds ``scan_en`` low. Mode ``shift`` runs both clocks
at 10 ns with ``scan_en`` high.

RTL freeze
----------

The RTL is frozen, and with it the top's outline of 373.032 x 286.956 um. A
later change to the RTL needs a reason from a sign-off report, a review or a
failing test. The changes of releases 1.2 and 1.5 entered the RTL at release
2.0, and the ring node's frame alignment after a ring reset at release 2.1,
for a failing test of a ring reset inside a stream of frames. The outline
stayed.

Sizing
------

``TEST_PHASES`` in ``cpr_pkg`` sets the number of test phases (planned 3,
accepted 2 to 4). It moves the tile's size and leaves throughput unchanged.
The hardened tile is instantiated with no parameter override.

Synthesis trials of the tile at SS gave 21,428 cells at two test phases,
26,415 at three and 31,969 at four. The flow's synthesis at three gave
24,346 cells and the routed tile 26,879 in release 1.0 (run tile-04), so
three comes nearest the tile's planned 28,000 and the 240,000 cells placed in
all, and ``TEST_PHASES`` is 3. Release 1.1 synthesizes the tile with
switching power priced on the sustained workload, which gives 23,858 cells,
and the routed tile holds 26,292 (run both-20).

The top was planned at about 16,000 cells of its own. Synthesis of the 1.1
RTL gives 18,117, and the routed base top of release 1.2 holds 27,188 (run
both-25; 27,326 in release 1.1). The ECO of release 1.2 added 436 cells and
removed 52, so its released top held 27,572 and the block placed 237,908
cells with its eight tiles. The released top of releases 1.4 and 1.5, with
the spare cells and the ECO round of 1.4, held 30,895 of its own (644 spares
among them). The 2.0 top, built from the RTL with both changes, held
29,166 of its own (run both-44). The 2.1 top holds 27,571 of its own, 644
spares among them, and the block 240,507 (run both-47). Release 1.0 held
36,997 of its own (run top-12), 252,029 in all; most of the difference was
buffering against crosstalk on the nets over and into the tiles, which the
later flow no longer inserts (run top-18). The rest of the difference to
synthesis is buffering that the floorplan and the constraints call for, not
logic. The table counts the cells of the base top of run both-25, with
release 1.1's (run both-20) in brackets:

==============================  ================  ==================================================
kind                            cells (1.1)       cause
==============================  ================  ==================================================
logic from synthesis            18,410 (18,428)   the top's units, 603 of them rebuilt by the repairs
tie cells                       515 (515)         512 hold the SRAMs' write masks high
port buffers                    1,109 (1,108)     input and output buffers at the ports
clock tree                      481 (481)         the tree of ``clk`` and ``ring_clk``, SRAM drivers
repair buffers                  2,776 (2,798)     long wires on the feeds across a column, the sums
                                                  and broadcast of the phase loop, the ring,
                                                  settings and scan enable
hold buffers                    3,897 (3,996)     2,708 behind ``eq_data`` and the tiles'
                                                  ``out_data``, 578 on scan inputs, 132 on SRAM
                                                  inputs, 479 others
==============================  ================  ==================================================

The long-wire buffers follow from the star at the center and the two
512-bit streams that cross the columns. The hold buffers behind ``eq_data``
and ``out_data`` follow from the minimum input delay of 0 ps, which the
constraints take against the registers' mean clock arrival, so OCV counts
on nearly the whole insertion delay of the capturing register.

Power and static drop
---------------------

The static drop limit of 3% of the supply on each rail is shared between the
levels, because their drops add: 1% for the tile, from its M6 supply pins
down, and 2% for the top, from its M9 supply pins to the tiles' M6 pins and
its own cells. The drop is analysed at the power of the sustained workload.

Each SRAM is charged 3 mW of its own power. The kit's SRAM view charges
internal power on every clock edge (about 6.6 mW at 1.125 GHz) and a leakage
of 0.129 mW, so the analysis reads a run-time copy of that view with the
kit's timing and neither internal nor leakage power. The switching of the
nets that an SRAM drives belongs to the top's wiring. The power report books
it to the SRAM that drives the net, so the drop analysis draws it at the
SRAM's supply pins with the 3 mW (0.03 to 0.05 mW for each SRAM). Figures
that rest on the SRAM view, which is typical-only, are estimates.

The top's analysis charges each of the eight tiles the power of the tile's
own sign-off run, drawn at the tile's supply pins. The top's power report
must show a load for every ``u_tile_*`` instance, and the analysed total must
not be below the sum of the eight tiles, the eight SRAMs and the top's own
cells.

Revisions
---------

Each release is one commit of the repository, and make rebuilds it from that
commit. The function changed at releases 1.2, 1.5 and 2.1. Releases 1.2 and
1.5 made their changes on a routed top built from the earlier RTL, as an ECO
and as a metal-only revision, and release 2.0 takes both into the RTL and
rebuilds the top from it. Release 2.1 changes the RTL and lays the top out
anew. The tile is the same macro in every release
from 1.4 on.

=======  ========================  ============================================================
release  commit                    change in function, as seen at the ports and registers
=======  ========================  ============================================================
1.0      ``ac213e3``               first release, ID 0xC7
1.1      ``0342cec``               none (power and buffering of the layout)
1.2      ``70c003e``               vote threshold VOTES (0x1D) and the WEAK count (0x4A,
                                   0x4B), made as an ECO of the routed 1.1 top
1.3      ``ca74749``               none (crosstalk closed in the layout)
1.4      ``b0b9c06``               none (spare cells, the monitor's corridor)
1.5      ``34eb443``               ID 0xC8 and COMMIT bit 1 REFUSED, made in the metal layers of
                                   the 1.4 top with its spare cells
2.0      ``e484ccd``               none against 1.5: a full-mask revision of the top, built
                                   from the RTL with the changes of 1.2 and 1.5
2.1      ``ba01324``               after a ring reset the ring node takes a byte only as the
                                   first byte of a frame that follows an idle cycle; a
                                   full-mask revision of the top
=======  ========================  ============================================================

ID reads 0xC8 in releases 1.5, 2.0 and 2.1. Software sees no difference
between 1.5 and 2.0, and between 2.0 and 2.1 only after a ring reset inside
a stream of frames (see the interface, section Revisions). The chip's own
revision identifier tells the steppings apart.
Releases 1.0 and 1.1 have neither VOTES nor WEAK, leave their addresses
unmapped (see the interface, section Revisions) and decide every pilot as
VOTES = 0 does.
