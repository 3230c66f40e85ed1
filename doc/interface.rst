Khadi-CPR interface
===================

This document gives what is seen at the ports and in the registers of
``cpr_top`` and ``cpr_tile``. The data path itself is in the specification.
It describes release 2.1 (commit ``ba01324``), whose ports and
registers are those of releases 1.5 and 2.0. Earlier releases differ in the
register map and in the ring node's frame alignment after a ring reset (see
Revisions).

Top ports
---------

==================  =====  =====  =====  ============  ===========================================
port                width  dir    edge   clock         function
==================  =====  =====  =====  ============  ===========================================
``eq_valid``        1      in     west   ``clk``       beat valid
``eq_pilot``        1      in     west   ``clk``       pilot beat marker, read with ``eq_valid``
``eq_data``         512    in     west   ``clk``       32 symbols, symbol k in bits 16k+15:16k
``fec_valid``       1      out    east   ``clk``       beat valid, 100 cycles after ``eq_valid``
``fec_pilot``       1      out    east   ``clk``       accepted pilot beat
``fec_slip``        1      out    east   ``clk``       beat in a pilot period whose correction changed
``fec_data``        512    out    east   ``clk``       32 corrected symbols
``ring_in_valid``   1      in     south  ``ring_clk``    ring byte valid
``ring_in_data``    8      in     south  ``ring_clk``    ring byte
``ring_out_valid``  1      out    south  ``ring_clk``    forwarded byte valid
``ring_out_data``   8      out    south  ``ring_clk``    forwarded byte
``clk``             1      in     south                core clock, 888.8 ps
``rst_n``           1      in     south                core reset, active low, asynchronous
``ring_clk``        1      in     south                ring clock, 10 ns
``ring_rst_n``      1      in     south                ring reset, active low, asynchronous
``scan_en``         1      in     south                scan shift enable, also the clock gates' test enable
``scan_in``         35     in     south                chains 0 to 31 are the tiles' (4t to 4t+3 for tile t),
                                                       32 and 33 the top's core registers, 34 the ring domain
``scan_out``        35     out    south                chain outputs, numbered as ``scan_in``
==================  =====  =====  =====  ============  ===========================================

``fec_*`` in cycle n carries the beat that stood on ``eq_*`` in cycle
n - 100. While ``fec_valid`` is low, ``fec_data`` repeats the data of the last
valid beat that passed the same registers and must be ignored, and
``fec_pilot`` and ``fec_slip`` are low.

Tile ports
----------

``TP`` is ``TEST_PHASES`` and ``CW`` is ``$clog2(TP)``. Every input goes
straight into a register and every output comes straight from one.

==================  ==========  =====  ======  ===================================================
port                width       dir    edge    function
==================  ==========  =====  ======  ===================================================
``in_valid``        1           in     west    beat valid (cycle -1 of the beat)
``in_pilot``        1           in     west    accepted pilot beat
``in_data``         64          in     west    four symbols, lane j in bits 16j+15:16j
``out_valid``       1           out    east    beat valid (cycle 14)
``out_pilot``       1           out    east    accepted pilot beat
``out_data``        64          out    east    four finally rotated symbols
``phase_cos``       10          in     north   loop phase cosine, signed
``phase_sin``       10          in     north   loop phase sine, signed
``choice_index``    CW          in     north   the top's choice for the beat in tile cycle 10
``cfg_threshold``   16          in     north   outer-ring threshold
``cfg_test_cos``    10 TP       in     north   cosine of test phase b in bits 10b+9:10b
``cfg_test_sin``    10 TP       in     north   sine of test phase b in bits 10b+9:10b
``cfg_acquire``     1           in     north   acquisition: pilot-only, sign-decided phase detector
``err_sum``         17          out    north   sum of the lanes' phase errors (cycle 5)
``err_count``       3           out    north   lanes that contributed (cycle 5)
``dist_sum``        16 TP       out    north   distance sum of test phase b in bits 16b+15:16b (cycle 7)
``clk``             1           in     north   core clock
``rst_n``           1           in     north   synchronous reset from the top's register, active low
``scan_en``         1           in     north   scan shift enable
``scan_in``         4           in     north   chain inputs
``scan_out``        4           out    north   chain outputs
==================  ==========  =====  ======  ===================================================

The register ring
-----------------

The ring is a byte-wide, valid-qualified daisy chain in the ``ring_clk``
domain with positional addressing. The block is one node. It forwards every
byte two ``ring_clk`` cycles after it arrives, whether or not the frame is
for this node, and answers reads in place.

A byte on ``ring_in`` in cycle n leaves on ``ring_out`` in cycle n+2, and
``ring_out_data`` holds its last value while ``ring_out_valid`` is low,
except that it can change once as a ring reset starts. A frame is four bytes
on consecutive cycles with ``ring_in_valid`` high.
Frames may follow each other without a gap. The node counts valid bytes
modulo four, and a cycle with ``ring_in_valid`` low returns the count to
zero, which ends a partial frame. After a ring reset the node takes a byte
only as the first byte of a frame that follows a cycle with ``ring_in_valid``
low, in the reset or after it. It neither acts on nor forwards any byte
before that, so frames that follow a frame cut by the reset without a gap are
lost up to the next idle cycle, as the cut frame is.

====  ===============  ========================================================
byte  field            handling
====  ===============  ========================================================
0     hop count        the node is addressed when it reads 0; it forwards the
                       count minus one, modulo 256
1     command          bit 7 set for a write, bits 6:0 the register address
2     data             write data; for a read the addressed node replaces it with
                       the register's value
3     status           the addressed node sets bit 0 (acknowledge), and bit 1
                       (error) for an unmapped address, a write to a read-only
                       register or a refused commit; other bits pass unchanged
====  ===============  ========================================================

An access is made while the data byte stands in the node's input register,
one cycle after it was on ``ring_in``. A read returns the register's value in
that cycle. A write, and the latch of the other bytes by a read of the low
byte of a multi-byte status register, take effect at the end of that cycle. A
later read of those bytes returns the latched value (0 after a ring reset),
so a count that carries between two byte reads is never torn. An unmapped
read returns 0 with the error bit, a write to a read-only register changes
nothing, and unused bits of a register read as 0. Every node forwards the
hop count minus one, so the addressed node sends 0xFF on.

Register map
~~~~~~~~~~~~

Settings are pending copies in the ring domain. They reach the core only when
COMMIT is written. Reset values are those after ``ring_rst_n``; the core's
own copies take the same values after ``rst_n``.

=========  ==============  ====  =======  ========================================================
address    name            rw    reset    function
=========  ==============  ====  =======  ========================================================
0x00       THRESH_LO       rw    0x44     outer-ring threshold, bits 7:0
0x01       THRESH_HI       rw    0x1A     outer-ring threshold, bits 15:8 (reset 6724)
0x04+4b    TCOS_LO(b)      rw    table    test phase b cosine, bits 7:0
0x05+4b    TCOS_HI(b)      rw    table    test phase b cosine, bits 9:8 in bits 1:0
0x06+4b    TSIN_LO(b)      rw    table    test phase b sine, bits 7:0
0x07+4b    TSIN_HI(b)      rw    table    test phase b sine, bits 9:8 in bits 1:0
0x14       KP              rw    48       proportional gain in tracking
0x15       KI              rw    16       integral gain in tracking
0x16       COUNT_HI        rw    1        outer-ring count for the higher gain, bits 5:0
0x17       VAR_LO_LO       rw    0x00     variance threshold, bits 7:0
0x18       VAR_LO_HI       rw    0x01     variance threshold, bits 15:8 (reset 256)
0x19       KP_ACQ          rw    160      proportional gain in acquisition
0x1A       KI_ACQ          rw    0        integral gain in acquisition
0x1B       LOCK_LO         rw    0x00     lock threshold on M, bits 7:0
0x1C       LOCK_HI         rw    0x04     lock threshold on M, bits 12:8 (reset 1024)
0x1D       VOTES           rw    0        least votes of the winning offset for a pilot decision,
                                          bits 5:0
0x20       COMMIT          rw    0        a write of any data sends the settings to the core.
                                          Read: bit 0 BUSY, bit 1 REFUSED, see Commit
                                          handshake
0x40       COMMITS         r     0        pilot beats that applied a new set, modulo 256
0x41       STATE           r     0x02     bit 0 frame locked, bit 1 acquisition, bits 3:2 active
                                          correction A
0x42       PHASE_LO        r     0        loop phase, bits 7:0; latches PHASE_HI
0x43       PHASE_HI        r     0        loop phase, bits 11:8
0x44       SLIPS_LO        r     0        decision changes, bits 7:0; latches SLIPS_HI
0x45       SLIPS_HI        r     0        decision changes, bits 15:8
0x46       MISSED_LO       r     0        missing pilots, bits 7:0; latches MISSED_HI
0x47       MISSED_HI       r     0        missing pilots, bits 15:8
0x48       OFFSLOT_LO      r     0        pilots off their slot, bits 7:0; latches OFFSLOT_HI
0x49       OFFSLOT_HI      r     0        pilots off their slot, bits 15:8
0x4A       WEAK_LO         r     0        weak pilots, bits 7:0; latches WEAK_HI
0x4B       WEAK_HI         r     0        weak pilots, bits 15:8
0x7F       ID              r     0xC8     block identifier
=========  ==============  ====  =======  ========================================================

Test phase registers exist for b below ``TEST_PHASES``; the others are
unmapped. Their reset values are ``round(511 cos a)`` and ``round(511 sin a)``
for ``a = (b - floor(TEST_PHASES / 2))`` times 2 degrees, which gives
(510, -36), (511, -18), (511, 0) and (511, 18) for the offsets -2 to 1. The
status registers show the core's values as last carried across, at most
70 ns old, except that from the start of a core reset until 100 ns after
``rst_n`` rises they can keep the values carried before it. The 70 ns bound
holds from the first read after a ring reset. Counts wrap.

Commit handshake
~~~~~~~~~~~~~~~~

A write to COMMIT copies the settings into a holding register and raises a
request level. The core synchronizes the request, takes the holding register
in one cycle, and raises an acknowledge level. The ring side then drops the
request and the core drops the acknowledge. The holding register has no reset
and changes only at a commit, so the core never takes a mixed set. The core
takes the set about 2.3 to 3.1 ns after the request rises.

A write to COMMIT is judged in its data byte cycle, the cycle in which its
data byte stands in the node's input register. It is accepted when BUSY reads
0 in that cycle and refused when BUSY reads 1. A refused write answers with
the error bit, starts no commit and leaves the commit in flight, its holding
register and the pending settings as they are. The settings then stay pending
until a later COMMIT is accepted, which carries every setting written before
it.

========  ========  =====  =================================================  =========================
bit       name      reset  releases 1.5 and 2.0                               releases 1.0 to 1.4
========  ========  =====  =================================================  =========================
0         BUSY      0      1 from the cycle after an accepted write's data    the same
                           byte cycle until the acknowledge has fallen again
1         REFUSED   0      the outcome of the last write to COMMIT since the  reads 0
                           ring reset: 1 refused, 0 accepted
7:2                 0      read as 0                                          read as 0
========  ========  =====  =================================================  =========================

REFUSED takes the value of BUSY at the end of the data byte cycle of every
write to COMMIT, so a refused write sets it and an accepted write clears it.
The error bit of the same frame is decided from the same BUSY level, so the
two always agree. Reads, and writes to other addresses, leave REFUSED
unchanged. After a series of frames with several commits, REFUSED reads 1
exactly when the last COMMIT was refused, and the settings written after the
last accepted COMMIT have then not been sent to the core. When it reads 0,
the last COMMIT was accepted and carried the latest value of every setting,
although a set written between two commits may never have applied on its
own.

The table gives the timing of a write to COMMIT whose data byte is on
``ring_in`` in ring cycle n, with the core out of reset. The rows on BUSY
apply when that write is accepted.

=========  ===================================================================
cycle      event
=========  ===================================================================
n          data byte on ``ring_in``
n+1        data byte cycle. The write is judged on BUSY. An accepted write
           loads the holding register and raises the request at the end of
           the cycle. REFUSED takes BUSY at the end of the cycle.
n+2        BUSY reads 1. REFUSED reads its new value.
n+3        the status byte leaves on ``ring_out`` with the acknowledge bit,
           and with the error bit for a refused write
n+5        earliest data byte cycle of the next frame (no gap between the
           frames). BUSY reads 1, so a COMMIT in this frame is refused. A read
           of COMMIT returns the REFUSED of the write in cycle n+1.
n+6        last cycle in which BUSY reads 1. A COMMIT with its data byte cycle
           here (one idle cycle between the frames) is refused, although the
           handshake completes at the end of the same cycle.
n+7        BUSY reads 0. A COMMIT from here on is accepted.
=========  ===================================================================

REFUSED is therefore set one cycle before the error bit leaves the block, and
a read of COMMIT in any later frame sees it. The acknowledge is held low in
the core reset. A COMMIT accepted during the core reset, or one that the core
has not taken when the reset starts, therefore keeps BUSY at 1 until the core
takes it after the reset, and every COMMIT in that time is refused.

Status travels the other way with the same four-phase handshake, repeated
without pause.

Ordering where requests meet
----------------------------

================================================  =================================================
case                                              outcome
================================================  =================================================
SRAM read and write in one cycle                  never on one address: the read trails by 80
ring write to a setting while a commit is in      the holding register keeps the committed set; the
flight                                            write changes only the pending copy
COMMIT while a commit is in flight                refused, error bit set, REFUSED set
COMMIT in the last cycle of BUSY, the handshake   refused on the BUSY level of its data byte cycle,
completing at the end of that cycle               error bit and REFUSED set; a COMMIT in the next
                                                  cycle is accepted
COMMIT with its data byte cycle in the first      the reset wins: no commit starts and REFUSED is
ring reset cycle                                  cleared
commit received while an accepted pilot is        the core holds it in the received set until that
between the feeders and tile cycle 4              pilot has passed, then applies it at the next pilot
commit received in the cycle of a pilot beat      the same rule: that pilot does not apply it
two commits before one pilot                      the later set applies, COMMITS counts one
status read against a count update                the read returns the last carried value; the low
                                                  byte's read latches the rest
ring read of COMMIT                               returns BUSY and REFUSED with no side effect, and
                                                  never clears REFUSED
================================================  =================================================

Resets
------

Both resets are active low and asynchronous at the pins. Each is taken
through a two-flop synchronizer into its own domain, and the logic sees it as
a synchronous reset.

==============  ==================  =============================================================
reset           minimum length      effect of this reset alone
==============  ==================  =============================================================
``rst_n``       4 ``clk`` cycles    the core, the tiles and the delay buffer return to their reset
                                    state: frame unlocked, acquisition, phase 0, integrator and
                                    variance 0, correction 0, counts 0, settings at reset values,
                                    every valid flag clear. ``fec_valid`` is low until 100 cycles
                                    after the first valid beat that follows the reset. The ring keeps
                                    its pending settings and forwards frames. A commit that the core
                                    has not taken yet is taken in the first cycle after the reset
                                    ends. A commit that the core took less than about 23 ns before
                                    the reset may be taken again after it, or is lost with the other
                                    settings; the core never holds a mixed set. The reset does
                                    not change REFUSED, so a read of COMMIT in the first ``ring_clk``
                                    cycle after it returns REFUSED as the last COMMIT left it. BUSY
                                    reads 1 there until the handshake of a commit that waited in the
                                    reset completes.
``ring_rst_n``  4 ``ring_clk``      the ring node and register file return to their reset values,
                cycles              drop any partial frame and forward nothing while in reset (a
                                    byte can still leave in the first reset cycle). After the
                                    reset the node waits for a frame that follows an idle cycle
                                    (see The register ring). The core keeps its applied settings
                                    and keeps running. A commit in flight is applied whole once,
                                    or not at all, as the request was seen. COMMIT reads 0 from
                                    the first cycle after the reset, BUSY and REFUSED alike, and
                                    REFUSED stays 0 until a COMMIT is refused.
==============  ==================  =============================================================

At power-up both resets must be applied, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for its minimum length with ``ring_clk``
running. The ring's commit request comes out of power-up undefined; a core
that left reset first could take it as a commit of the holding register,
whose content is undefined too.

No port accepts a transfer while the logic behind it is in reset. In reset
``eq_*`` is ignored and ``fec_valid`` is low. In ring reset ``ring_in_*`` is
ignored and ``ring_out_valid`` is low. Counting the cycle in which the reset pin rises as the first, the first
``eq_*`` beat that is certain to be taken is the one in the fourth ``clk``
cycle, and the first ring byte certain to be taken is the one in the fourth
``ring_clk`` cycle, when ``ring_in_valid`` was low in the cycle before it.
The beat or byte one cycle earlier is taken or ignored, as the synchronizer
resolves.

Scan
----

In mode ``shift`` (``scan_en`` high, both clocks at 10 ns) each chain shifts
one bit per cycle from ``scan_in[c]`` to ``scan_out[c]``. The ASAP7 scan flop
has only an inverted output, so a chain may invert. The chain lengths and
inversions are written by the flow to the build folder and read by the scan
simulation.

Revisions
---------

The ports and the frames of the ring are the same in every release, and the
register map differs as below.

=======  ========================  ====  ================================  ============
release  commit                    ID    VOTES (0x1D), WEAK (0x4A, 0x4B)   COMMIT bit 1
=======  ========================  ====  ================================  ============
1.0      ``ac213e3``               0xC7  unmapped, error bit               reads 0
1.1      ``0342cec``               0xC7  unmapped, error bit               reads 0
1.2      ``70c003e``               0xC7  as in the register map            reads 0
1.3      ``ca74749``               0xC7  as in the register map            reads 0
1.4      ``b0b9c06``               0xC7  as in the register map            reads 0
1.5      ``34eb443``               0xC8  as in the register map            REFUSED
2.0      ``e484ccd``               0xC8  as in the register map            REFUSED
2.1      ``ba01324``               0xC8  as in the register map            REFUSED
=======  ========================  ====  ================================  ============

Up to release 2.0 the node took the first byte after a ring reset as the
start of a frame, wherever it fell in the stream. From release 2.1 on it
waits for a frame that follows an idle cycle (see The register ring). A ring
master whose first frame after a ring reset starts in the fourth
``ring_clk`` cycle after the pin rises or later, after a cycle with
``ring_in_valid`` low, sees the same behaviour from every release.
Software cannot tell releases 1.5, 2.0 and 2.1 apart at the block. The
chip's own revision identifier tells the steppings apart.
