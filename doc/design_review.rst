Khadi-CPR design review
=======================

The plan was reviewed before any design work against the requirements, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the design's own hazards. Every fault below has a failing
case, and the plan was fixed before the RTL was written. A second reading of
the plan gave the cases S1 to S3. No requirement was eased.

The release 1.2 change (the pilot vote threshold VOTES and the WEAK count,
made as an ECO of the 1.1 layout) had the same review against the
requirements, the released specification, interface and RTL, which gave E1
and E2. That review also worked through a weak pilot on the read side,
relock included, the VOTES copy at hub cycle 6, the new bits in the commit
and status crossings, and the new flops in the existing scan chains, and
found them sound.

The release 1.5 change (ID 0xC8 and COMMIT bit 1 REFUSED, made as a
metal-only revision of the 1.4 top with its spare cells) was reviewed
against the requirements, the plan, the sign-off command's notes and the
released interface, ECO and floorplan documents, which gave M1 to M5. The
1.2 patches, the ring node's RTL, the spare lister's and power groups'
scripts and the timer's handling of a tie cell on a gate's enable were not
part of that review.

The release 2.0 change (a full-mask revision of the top that takes the 1.2
and 1.5 changes into its RTL, rebuilds the top from it and traces the
weaknesses of the 1.4 base to their causes) was reviewed against the
requirements, the plan, the locked limits and bench, the sign-off command's
notes and the released documents and run records, which gave N1 to N6. The
coupled setup of ``eq_data`` under a small port advance, the effect of the
tree's delay cells under the coupling model and the model's cases after the
roll-in were not part of that review.

The last column names the bench run (``+test=NAME`` of the top-level
testbench), model test or flow run that covers the case. A run that is named
here but is not yet built or not yet passing is listed as open in the
README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Points at odd multiples of 8 up to 120 clip at the 8-bit input. The
       corner (120, 120) at a carrier phase of 20 degrees arrives as
       (72, 127) and is sliced to (104, 88) without noise, the outer-ring
       count drops to 0 from 21 to 69 degrees, and the loop stops. A
       bit-exact check misses it, because the model clips alike.
     - critical
     - Points at odd multiples of 4 up to 60, corner radius 85, slicer
       8 floor(x/8) + 4 clamped to 60, threshold and pilots on that grid.
     - ``static_phase`` (0, 20 and 45 degrees, no noise, zero symbol
       errors after lock); model test of the outer-ring count over the
       carrier phase.
   * - R2
     - A delay of 80 counted cycles while pilots counted valid beats. With
       20 bubbles before pilot p, beats written just after pilot p-1 are
       read before p's decision exists. A missing pilot was undefined.
     - major
     - The pilot period is 64 cycles and bubbles take slots. The read side
       switches to pilot p's decision when pilot p-1's frame mark is read.
       Missing and off-slot pilots are specified.
     - ``bubbles_slip`` (bubbles in every frame, a 90 degree slip one beat
       after a pilot), ``pilots`` (missing, off-slot, unlock and relock).
   * - R3
     - One register of test-phase constants served the search (cycles 3 to
       4) and the final rotation (cycles 12 to 13). After a change of step,
       nine beats are scored with the old set and rotated with the new one.
     - major
     - A copy of every setting for each stage that uses it, loaded as the
       applying pilot beat passes that stage.
     - ``config`` (test step and loop settings changed in mid-traffic,
       bit-exact from the applying pilot on).
   * - R4
     - A step change rewrites at least four 10-bit registers, eight bytes or
       80 ns on the ring, against a pilot period of 56.9 ns, so a pilot
       applies a mixed set. A 16-bit status count read byte by byte can
       tear (0x00FF to 0x0100 reads 0x01FF).
     - major
     - A commit register sends the settings in one handshake, applied at
       the next pilot. COMMITS counts applied commits. A multi-byte status
       register is latched when its low byte is read.
     - ``config`` (a multi-register set across several pilots), ``ring``
       (a count read across a carry).
   * - R5
     - With an even number of test phases there was no zero candidate, so
       at zero residual every beat was turned by one step. A 2-bit choice
       port left a bit unread at two test phases.
     - major
     - Test phase b is (b - floor(TEST_PHASES/2)) steps, so zero is always
       a candidate. Ties go to the candidate nearest zero, then the lower
       index. ``choice_index`` is clog2(TEST_PHASES) wide.
     - Model test of the tie order for 2, 3 and 4 test phases;
       ``search_zero``.
   * - R6
     - The quadrant correction negates a component, and -(-128) does not fit
       8 bits. Input (-128, 5) under a 180 degree correction leaves as
       (-128, -5).
     - major
     - The correction saturates, so the negation of -128 is 127.
     - ``quadrant`` (-128 on each axis under every correction).
   * - R7
     - Gating each lane's pipeline on its valid also froze the valid flags,
       so a bubble after a valid beat was counted again, and gated
       registers with a synchronous reset saw no edge during reset.
     - major
     - Only data registers are gated. Flags and every register with a
       reset run on the free-running clock.
     - ``bubbles_slip`` (a single bubble after a valid beat), the
       four-state reset simulation and the gate-level runs from all ones.
   * - R8
     - At three test phases a lane holds five complex rotations, and with
       scan flops and clock gates the tile needs about 3,500 um2 of cells,
       61% of 108 x 54 um.
     - major
     - First estimate 112 x 56 um and a top of 364 x 280 um with the
       keep-out at (182, 196). The first synthesis fixes the size.
     - The floorplan check of the tile's starting utilization on the first
       placement.
   * - R9
     - The kit's SRAM view charges 1.345 pJ on every clock edge, about
       6.6 mW at 1.125 GHz, and the sign-off adds the specified 3 mW.
     - major
     - A run-time copy of the SRAM view with the kit's timing and neither
       internal nor leakage power. SRAM power and drop figures are estimates.
     - The project's power check: 3.0 mW of each SRAM's own.
   * - S1
     - After reset the laser phase is random. With a corners-only threshold
       (6724) and a start that turns (60, 60) to about (85, 6), the slicer
       gives (60, 4) and the error changes sign there, so a
       decision-directed loop holds a lock about 41 degrees off. The small
       test phases cannot reach it, the pilot comparator sees the right
       quadrant, and the output is wrong with no slip flag.
     - critical
     - An acquisition state after reset updates the loop on pilot beats
       only, deciding each axis as 60 with the sample's sign. A lock metric
       on the pilots' corner angles moves the loop to tracking and back.
     - ``acquire`` (41 degrees off, corners-only threshold); model test
       that shows the false lock in tracking alone.
   * - S2
     - A commit that reaches the core while a pilot beat is in the tile
       splits the settings: the search loaded the old constants, the final
       rotation loads the new ones, and until the next pilot the chosen
       candidate is turned by the wrong angle (3 of the 4 LSB of margin for
       a step change from 1 to 3 degrees).
     - major
     - The core changes the set that drives ``cfg_*`` only while no
       accepted pilot is between the first feeder register and tile cycle
       4, and the tile passes its own copies down the pipeline with the
       pilot, so every stage changes at the same pilot beat.
     - ``config`` (commits placed next to pilot beats); the bench's ring
       commits land in a window of 15 cycles either side.
   * - S3
     - The top's drop analysis had no source for the current of the eight
       tiles. If only the top's own cells and the SRAMs were charged, both
       levels could pass while the real total drop exceeds 3%.
     - major
     - The top's analysis charges each tile the power of its own sign-off
       run at its supply pins (the sign-off's default for a hardened block),
       and the drop limit is split 1% for the tile and 2% for the top.
     - The top's power report with a load for each ``u_tile_*``; not run
       yet.
   * - E1
     - The request said that VOTES = 0 gives exactly the behaviour of
       release 1.1. That holds for the data path but not for the ring. The
       1.1 testbench's ring sweep expects the error bit from every unmapped
       address, and 0x1D, 0x4A and 0x4B now answer without it, so the
       unchanged testbench fails three reads on the patched RTL and
       netlist.
     - major
     - The claim is limited to the data path. The unchanged 1.1 testbench
       stays with the 1.1 build. The ECO has its own copy of the testbench,
       patched so that its only change to the 1.1 cases is the register
       map, which runs every 1.1 case with VOTES = 0 and adds the directed
       cases of the change.
     - The ECO testbench on the patched RTL and on the ECO netlist, and the
       unchanged 1.1 testbench on the 1.1 build.
   * - E2
     - Goals for the cells added and the nets rerouted, taken from the
       patch's synthesis alone, miss by design. The routed 1.1 top holds
       1.51 times its synthesized cells (hold and long-wire buffers), the
       new nets run 150 to 300 um from the hub to the east strip and the
       ring, and synthesis gives no figure for rerouted nets.
     - minor
     - The cells added are bounded by the patch's synthesis times 1.51 plus
       the scan and hold allowance, and the nets rerouted by a trial ECO
       route. Both are derived in the ECO's document and fixed before the
       sign-off layout.
     - The goals of the ECO's sign-off configuration and the record of its
       run.
   * - M1
     - A taken spare flop behind its clock gate with the gate's enable moved
       to the high tie is untimed in the layout tool's timer, which passes
       no edge through a gate whose enable is held at 1; the REFUSED flop's
       hold at FF (its SI from chain 34 included) would be seen only at
       sign-off, after the round.
     - high
     - The flop's CLK joins the ring leaf net of its two chain-34 neighbours
       as a new branch; the spare gate stays as built with its output open,
       and no core clock net changes.
     - The round's pin timing of the flop's D and SI and its neighbours' SI
       in both modes (``build/metal/pin_timing.txt``); sign-off's slack at
       ``cpr_top_metal`` (runs top-36 and both-38).
   * - M2
     - Ripping up and rerouting the changed nets in the layout tool also
       moves neighbours and clock trunks, which FIXED wires and dont_touch
       do not stop, so M6 wires or the clock trunk near the ring could move
       and the held layers fail, or the core clock's arrival shift against
       the small coupled margins.
     - high
     - Held-mask routing: every other net special wiring in scratch sessions
       from the DEF, only the changed nets routed and spliced back, a net
       that only gains pins routed as a branch on its old wiring; every
       unchanged net's wiring compared with the start.
     - The frozen check's held layers at ``cpr_top_metal`` and the round's
       comparison of unchanged nets (``build/metal/unchanged.txt``), runs
       top-36 and both-38.
   * - M3
     - The frozen table compares with the 1.4 top as make rebuilds it; a
       rebuild at another thread count or after an edit of a shared ECO
       script gives another 1.4 top, and the revision would then fit base
       layers that were never released.
     - high
     - A digest of the released 1.4 top (cells with master, place,
       orientation and fill, each layer's wires and vias) from the 1.4
       release build, committed with its generator; the round stops unless
       the rebuild matches; the 1.4 flows and thread counts are kept.
     - The round's start check (``build/metal/start_check.txt``), seen to
       fail on a wire moved by one unit (run top-36,
       ``tests/test_metal.py``); both-38, whose rebuilt 1.4 DEF equals the
       release build's byte for byte.
   * - M4
     - Taken spares keep their names; the spare lister writes no list when a
       cluster lacks a kind, and the power groups fail when a spare flop's
       clock toggles, which REFUSED's does.
     - medium
     - The round writes a record of the spares it takes; the lister and the
       power groups read it, a taken cell counts as logic and a cluster is
       complete over its untaken kinds.
     - ``make handoff``'s spare list and ``check-power-groups`` at the
       released top (run both-38).
   * - M5
     - Every scan flop inverts, so chain 34 and the core chain that loses
       the flop change in polarity as well as length; a shift pattern built
       from the 1.4 chain table fails on both.
     - medium
     - The round writes the revised chain table from its database (order,
       length, inversion); the scan shift check reads it and the hand-off
       carries it.
     - ``check-scan-top`` through all 35 chains (run both-38).
   * - N1
     - The lock holds the release 1.5 bench while the project still runs the
       1.1 bench, so every landing fails the lock check until the bench is
       rolled in. A bench rolled in alone breaks ``make check``, whose ECO
       target patches a bench that already holds the patch. Release commits
       before 2.0 then fail their lock check against the new bench.
     - high
     - The roll-in lands at once: RTL, model, cases and bench, with
       the patches, the ECO and metal targets and ``cpr_top_eco`` and
       ``cpr_top_metal`` out of the tree and make, and every 1.2 and 1.5
       case within the twelve runs of ``cpr_top``. The rolled-in RTL is
       proved equivalent to the 1.5 patched RTL before any layout. Older
       release commits still build, and their lock check against the 2.0
       bench is stated as failing, the rest of their sign-off standing.
     - Roll-in commit ``f829acb`` (landed with the tool layer's commit
       ``05356e3``), whose bench equals the locked one (the sign-off's lock
       check in CI); equivalence of the rolled-in RTL with
       the 1.5 patched RTL and the model's cases written again byte for
       byte equal by ``make cases`` (run top-40).
   * - N2
     - Advancing the clock of the port registers, the cure proposed for
       their hold buffers, has about 12 ps at SS and 7 ps at FF inside the
       22 ps port window once the tree's swap is fixed, against 15 to 20 ps
       of need at FF. Its one trial (30 ps early) took the port registers to
       29.8 ps, cost 0.78 mW of tree against the 0.47 mW that all hold
       buffers draw, and saved 509 cells net.
     - high
     - The late output groups behind the SRAM clock buffers become a cause
       to fix, which frees the window. The hold buffers are traced by class
       with the usable advance stated, and an advance is taken only where a
       trial shows a net gain in cells and power within the goals.
     - The class count and power of the 2.0 trial against 1.5
       (runs top-41 and both-43); ``check-clock-skew``
       (run both-44).
   * - N3
     - A goal of 28,000 cells of the top's own misses by design. The records
       credit at most about 2,600 cells to the listed causes (the swap 163,
       the port advance about 500 outside its window, the repair's step at
       most about 2,000), so the top lands near 28,300 or above, and the one
       leaner layout (trial G3) missed the coupling bar by 8.3 ps.
     - high
     - The goal is the architecture's estimate of 29,500 (the 1.3 released
       top with the spares), tightened to the 2.0 trial's class count with a
       small margin.
     - The goals of ``cpr_top`` and the before-and-after class table
       against 1.5 (runs both-43 and both-44, README).
   * - N4
     - The hold buffers behind the tiles' ``out_data`` come from the tile's
       own clock insertion (84 to 103 ps at FF) inside the unchanged macro's
       launch arc, which shares no path with the top's capture branch, so
       OCV on it stays whatever the top's tree does.
     - medium
     - ``out_data`` is traced as a class of its own, and its buffers count
       as remaining unless a trial shows a cure within the goals.
     - The class count of base A and of the 2.0 top (run top-41).
   * - N5
     - A power goal of at most 176.35 mW fails release 1.5 itself
       (176.351 mW), and the one tried form of the port advance costs about
       0.76 mW net against at most about 0.29 mW that removing the repair's
       step returns.
     - medium
     - Power not above the 176.351 mW of release 1.5. An advance is taken
       only where its trial shows a net power gain.
     - The power goal of ``cpr_top`` and ``check-power-groups``
       (run both-44).
   * - N6
     - The hand-off budgets at the pins follow the mean clock arrival. A
       tree 40 ps shorter at SS moves the maximum of every ``eq_*`` input at
       the pin by 40 ps and the ``fec_*`` outputs about 24 ps earlier at FF,
       while a comparison of outline, pins and obstructions alone still
       passes the block as a drop-in.
     - medium
     - The comparison with release 1.5 adds the mean clock arrival at SS and
       FF and the port arcs of the hand-off Liberty. The integration notes
       state each difference for the chip's tree and budgets.
     - ``check-release-compare`` against the references of the 1.5 release
       build, with ``tests/test_release_compare.py``, which fails on each
       changed input (run both-44).
