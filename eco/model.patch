diff -ruN a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py	2026-12-25 14:49:53.910448338 +0000
+++ b/model/cpr_model.py	2026-12-25 14:49:53.919967819 +0000
@@ -193,6 +193,7 @@
     kp_acq: int
     ki_acq: int
     lock: int
+    votes: int = 0
 
     @classmethod
     def reset(cls, package):
@@ -208,13 +209,14 @@
             kp_acq=package.KP_ACQ_RESET,
             ki_acq=package.KI_ACQ_RESET,
             lock=package.LOCK_RESET,
+            votes=getattr(package, "VOTES_RESET", 0),
         )
 
 
 ADDRESS = {
     "THRESH_LO": 0x00, "THRESH_HI": 0x01,
     "KP": 0x14, "KI": 0x15, "COUNT_HI": 0x16, "VAR_LO_LO": 0x17, "VAR_LO_HI": 0x18,
-    "KP_ACQ": 0x19, "KI_ACQ": 0x1A, "LOCK_LO": 0x1B, "LOCK_HI": 0x1C, "COMMIT": 0x20,
+    "KP_ACQ": 0x19, "KI_ACQ": 0x1A, "LOCK_LO": 0x1B, "LOCK_HI": 0x1C, "VOTES": 0x1D, "COMMIT": 0x20,
 }
 
 
@@ -240,6 +242,7 @@
             0x17: settings.var_lo & 0xFF, 0x18: (settings.var_lo >> 8) & 0xFF,
             0x19: settings.kp_acq & 0xFF, 0x1A: settings.ki_acq & 0xFF,
             0x1B: settings.lock & 0xFF, 0x1C: (settings.lock >> 8) & 0x1F,
+            0x1D: settings.votes & 0x3F,
         }
         for b in range(self.package.TEST_PHASES):
             for field, value in (("TCOS", settings.test_cos[b]), ("TSIN", settings.test_sin[b])):
@@ -252,7 +255,7 @@
             return
         if address not in self.values:
             raise KeyError(f"unmapped or read-only address {address:#x}")
-        mask = {0x16: 0x3F, 0x1C: 0x1F}.get(address, 0xFF)
+        mask = {0x16: 0x3F, 0x1C: 0x1F, 0x1D: 0x3F}.get(address, 0xFF)
         if 0x04 <= address < 0x14 and address % 2 == 1:
             mask = 0x3
         self.values[address] = value & mask
@@ -277,6 +280,7 @@
             var_lo=v[0x17] | (v[0x18] << 8),
             kp_acq=v[0x19], ki_acq=v[0x1A],
             lock=v[0x1B] | (v[0x1C] << 8),
+            votes=v[0x1D],
         )
 
 
@@ -549,6 +553,7 @@
         self.f2_known = False
 
         self.received = Settings.reset(package)
+        self.held = None
         self.normalized = 0
         self.count7 = 0
         self.proportional = 0
@@ -594,7 +599,7 @@
             "distance_totals": (0,) * package.TEST_PHASES,
             "w_valid": 0, "w_pilot": 0, "w_mark": 0,
             "compare_valid": (0, 0, 0),
-            "decision": 0, "metric": 0, "slips": 0,
+            "decision": 0, "metric": 0, "slips": 0, "weak": 0,
             "acquire": 1 if self.force_acquire is None else self.force_acquire,
             "disagreements": 0,
             "write_address": 0,
@@ -611,6 +616,7 @@
             "SLIPS": self.slips & 0xFFFF,
             "MISSED": self.missed & 0xFFFF,
             "OFFSLOT": self.offslot & 0xFFFF,
+            "WEAK": self.weak & 0xFFFF,
         }
 
     def outputs(self):
@@ -667,6 +673,16 @@
         n["mark_delay"] = (self.f2_mark,) + self.mark_delay[:14]
 
         # configuration
+        # A commit that arrives in reset waits for the reset to end, since the acknowledge is
+        # held low and the ring keeps its request up.
+        n["held"] = self.held
+        if in_reset:
+            if commit is not None:
+                n["held"] = commit
+            commit = None
+        elif commit is None and self.held is not None:
+            commit = self.held
+            n["held"] = None
         busy = accept or self.f2_pilot or any(self.pilot_delay[0:5])
         load_pending = self.fresh and not busy
         n["pending"] = self.received if load_pending else self.pending
@@ -749,12 +765,15 @@
         n["compare17_known"] = ((self.compare16_known if self.compare_valid[0] else self.compare17_known)
                                 if self.core_known else False)
         n["compare_valid"] = (self.w_pilot,) + self.compare_valid[:2]
-        n["decision"], n["metric"], n["slips"] = self.decision, self.metric, self.slips
+        n["decision"], n["metric"], n["slips"], n["weak"] = self.decision, self.metric, self.slips, self.weak
         if self.compare_valid[1]:
             decision = max(range(4), key=lambda offset: (self.offset_counts[offset], -offset))
-            n["decision"] = decision
             n["metric"] = self.metric_partial
-            n["slips"] = self.slips + int(decision != self.decision)
+            if self.offset_counts[decision] >= self.loop_settings.votes:
+                n["decision"] = decision
+                n["slips"] = self.slips + int(decision != self.decision)
+            else:
+                n["weak"] = self.weak + 1
 
         # acquisition
         n["acquire"], n["disagreements"] = self.acquire, self.disagreements
diff -ruN a/model/cpr_stimulus.py b/model/cpr_stimulus.py
--- a/model/cpr_stimulus.py	2026-12-25 14:49:53.910561561 +0000
+++ b/model/cpr_stimulus.py	2026-12-25 14:51:57.527748582 +0000
@@ -15,6 +15,8 @@
 LATENCY = 100
 SAFE_OFFSET = 31
 SAFE_MARGIN = 15
+# core cycles of one ring frame (4 ring_clk cycles of 10 ns), rounded up
+RING_FRAME_CYCLES = 46
 
 
 def qam_symbols(rng, count):
@@ -109,23 +111,49 @@
             else:
                 self.random_beat()
 
-    def commit(self, offset=SAFE_OFFSET, margin=SAFE_MARGIN, **changes):
-        """Schedules a commit offset cycles after the pilot just sent, by default in the middle of the safe window."""
+    def commit(self, offset=SAFE_OFFSET, margin=SAFE_MARGIN, in_flight=None, **changes):
+        """Schedules a commit offset cycles after the pilot just sent, by default in the middle of the safe window.
+
+        in_flight gives settings written right behind the COMMIT, which change only the ring's pending copies."""
         cycle = self.cycle - 1 + offset
         assert self.pilot[self.cycle - 1], "a commit is placed after a pilot beat"
+        assert cycle - self.last_reset >= 400, "first commit too close to the reset"
+        return self._schedule(cycle, margin, changes, in_flight)
+
+    def _schedule(self, cycle, margin, changes, in_flight):
         settings = replace(self.ring.settings(), **changes)
         writes = self.ring.writes_for(settings)
         for address, value in writes:
             self.ring.write(address, value)
         writes.append((model.ADDRESS["COMMIT"], 1))
+        committed = self.ring.settings()
+        if in_flight:
+            trailing = self.ring.writes_for(replace(committed, **in_flight))
+            for address, value in trailing:
+                self.ring.write(address, value)
+            writes += trailing
         assert len(writes) <= 8, "a commit has at most 8 register writes"
-        assert cycle - self.last_reset >= 400, "first commit too close to the reset"
         if self.commits:
             assert cycle - self.commits[-1][0] >= 600, "commits too close together"
-        self.commits.append((cycle, writes, self.ring.settings()))
+        self.commits.append((cycle, writes, committed))
         self.margins.append(margin)
         return cycle
 
+    def held_reset(self, length, at, margin, in_flight=None, settle=3, **changes):
+        """A core reset of length cycles with a commit timed for cycle at of the reset, which the core takes
+        in the first cycle after the reset. The writes in flight must reach the holding register before then."""
+        start = self.cycle
+        for _ in range(length):
+            self._append(0, 0, 0, self.zero, self.zero, None)
+        cycle = self._schedule(start + at, margin, changes, in_flight)
+        writes = self.commits[-1][1]
+        trailing = len(writes) - writes.index((model.ADDRESS["COMMIT"], 1))
+        assert at - margin >= 16, "the COMMIT must arrive after the core has seen the reset"
+        assert at + margin + RING_FRAME_CYCLES * trailing <= length, "the writes in flight end after the reset"
+        self.last_reset = self.cycle
+        self.bubble(settle)
+        return cycle
+
     def arrays(self):
         return (np.array(self.rst_n), np.array(self.valid), np.array(self.pilot),
                 np.array(self.data_i), np.array(self.data_q))
@@ -629,6 +657,158 @@
     return stream
 
 
+def build_votes(package, seed=20):
+    stream = Stream(package, seed)
+    stream.reset(8)
+    stream.carrier = np.deg2rad(10.0)
+
+    # votes of each pilot period for offsets 0 to 3, a plain pilot where none is given
+    splits = {
+        9: (13, 19, 0, 0), 10: (12, 20, 0, 0), 12: (11, 21, 0, 0),
+        14: (16, 16, 0, 0), 15: (0, 16, 16, 0),
+        19: (0, 32, 0, 0),
+        30: (11, 12, 9, 0), 32: (0, 13, 12, 7),
+        40: (1, 31, 0, 0), 42: (0, 16, 16, 0), 49: (0, 16, 16, 0),
+    }
+    commits = {7: {"votes": 20}, 17: {"votes": 33}, 27: {"votes": 0}, 37: {"votes": 32}, 47: {"votes": 16}}
+    for frame in range(52):
+        if frame in splits:
+            stream.beat(*split_pilot(package, stream.rng, splits[frame]), pilot=1, check=False)
+        else:
+            stream.pilot_beat()
+        if frame in commits:
+            stream.commit(**commits[frame])
+        for slot in range(1, package.FRAME):
+            # the carrier turns by a quarter while every pilot is weak, and the correction
+            # follows only once VOTES is 0 again
+            if frame == 21 and slot == 1:
+                stream.carrier += np.pi / 2
+            stream.random_beat()
+    stream.bubble(400)
+    return stream
+
+
+def build_acquire_step(package, seed=23):
+    stream = Stream(package, seed)
+    reset = model.Settings.reset(package)
+    stream.reset(8)
+
+    # LOCK of 0 holds the loop in acquisition, where a carrier step of 30 degrees leaves an error at
+    # every pilot until the loop has followed it, so KI_ACQ builds the integrator
+    for frame in range(22):
+        stream.pilot_beat()
+        if frame == 6:
+            stream.commit(lock=0, ki_acq=64)
+        for slot in range(1, package.FRAME):
+            if frame == 10 and slot == 20:
+                stream.carrier = np.deg2rad(30.0)
+            stream.random_beat()
+
+    # The core takes this commit as its reset ends, and KP is written again while the commit is in
+    # flight. Acquisition from phase 0 hands the loop over to tracking with the integrator still
+    # charged, and a step of 6 degrees follows, so the tracking gain shapes every later beat.
+    stream.held_reset(160, 32, 12, in_flight={"kp": 24}, lock=reset.lock, kp=96)
+    for frame in range(20):
+        stream.pilot_beat()
+        for slot in range(1, package.FRAME):
+            if frame == 8 and slot == 20:
+                stream.carrier += np.deg2rad(6.0)
+            stream.random_beat()
+    stream.bubble(400)
+    return stream
+
+
+def handover_tie_beat(package, old, new, rng, limit=3000):
+    """A tie beat of the old test phases for the slot right before the pilot that applies the new ones.
+
+    Each tile holds one symbol whose distances, searched with the new sines and the old cosines or with
+    the reverse, let a candidate other than the preferred one win, and whose rotation by that candidate
+    differs from the preferred one's. The other symbols keep their distances under either mix, so the
+    beat ties as a whole and a search copy of any one tile that takes a new half one cycle early changes
+    the choice and the output."""
+    values = np.arange(-64, 65)
+    pool_i, pool_q = [a.ravel() for a in np.meshgrid(values, values)]
+    keep = pool_i * pool_i + pool_q * pool_q < min(limit, old.thresh)
+    pool_i, pool_q = pool_i[keep], pool_q[keep]
+    phases = package.TEST_PHASES
+    preferred = package.preference[0]
+    others = [b for b in range(phases) if b != preferred]
+
+    def distances(cosines, sines):
+        table = np.zeros((phases, pool_i.size), np.int64)
+        for b in range(phases):
+            zi, zq = model.rot(pool_i, pool_q, cosines[b], sines[b])
+            table[b] = (zi - model.slice_axis(zi)) ** 2 + (zq - model.slice_axis(zq)) ** 2
+        return table
+
+    rotations = [model.rot(pool_i, pool_q, old.test_cos[b], old.test_sin[b]) for b in range(phases)]
+    base = distances(old.test_cos, old.test_sin)
+    neutral = np.ones(pool_i.size, bool)
+    killer = np.ones(pool_i.size, bool)
+    for cosines, sines in ((old.test_cos, new.test_sin), (new.test_cos, old.test_sin)):
+        delta = distances(cosines, sines) - base
+        neutral &= (delta == 0).all(axis=0)
+        winner = np.array(others)[np.argmin(delta[others], axis=0)]
+        killer &= delta[others].min(axis=0) < delta[preferred]
+        for b in others:
+            moved = (rotations[b][0] != rotations[preferred][0]) | (rotations[b][1] != rotations[preferred][1])
+            killer &= (winner != b) | moved
+    killers = np.nonzero(killer)[0]
+    still = np.nonzero(neutral & (base == 0).all(axis=0))[0]
+    active = np.nonzero(neutral & (base != base[0]).any(axis=0))[0]
+
+    lanes = package.LANES
+    room = package.SYMBOLS - package.TILES
+    for _ in range(20000):
+        chosen = rng.choice(killers, package.TILES, replace=False)
+        offset = base[:, chosen].sum(axis=1)
+        picks = rng.choice(active, 3, replace=False)
+        vectors = base[:, picks]
+        for counts in np.ndindex(room + 1, room + 1, room + 1):
+            if sum(counts) > room:
+                continue
+            total = vectors @ np.array(counts) + offset
+            if np.all(total == total[0]):
+                rest = np.concatenate([np.repeat(picks, counts), rng.choice(still, room - sum(counts))])
+                rest = list(rng.permutation(rest))
+                order = []
+                for tile in range(package.TILES):
+                    group = [rest.pop() for _ in range(lanes - 1)]
+                    group.insert(int(rng.integers(0, lanes)), chosen[tile])
+                    order += group
+                return pool_i[order], pool_q[order]
+    raise RuntimeError("no handover tie beat found")
+
+
+def build_handover_tie(package, seed=24):
+    stream = Stream(package, seed)
+    reset = model.Settings.reset(package)
+    steps = replace(reset, **test_phase_settings(package, 3.0))
+    stream.reset(8)
+
+    # Two commits of test phases, to 3 degree steps and back. The last beat ahead of each applying
+    # pilot is a tie beat of the phases that pilot replaces, the only beat searched with the old copy
+    # while the pilot's entry copy already holds the new one.
+    handovers = {
+        6: (test_phase_settings(package, 3.0), handover_tie_beat(package, reset, steps, stream.rng)),
+        16: ({"test_cos": reset.test_cos, "test_sin": reset.test_sin},
+             handover_tie_beat(package, steps, reset, stream.rng)),
+    }
+    stream.tie_cycles = []
+    for frame in range(24):
+        stream.pilot_beat()
+        if frame in handovers:
+            stream.commit(**handovers[frame][0])
+        for slot in range(1, package.FRAME):
+            if frame in handovers and slot == package.FRAME - 1:
+                stream.tie_cycles.append(stream.cycle)
+                stream.raw_beat(*handovers[frame][1])
+            else:
+                stream.random_beat()
+    stream.bubble(400)
+    return stream
+
+
 TOP_CASES = {
     "workload": build_workload,
     "static_phase": build_static_phase,
@@ -639,6 +819,13 @@
     "quadrant": build_quadrant,
     "search_zero": build_search_zero,
     "acquire": build_acquire,
+    "votes": build_votes,
+}
+
+# cases of release 1.2 that the bench runs after a top case, kept under eco/
+ECO_CASES = {
+    "acquire_step": build_acquire_step,
+    "handover_tie": build_handover_tie,
 }
 
 
@@ -893,6 +1080,8 @@
         meta["kick_cycle"] = stream.kick_cycle
         meta["kick_latency"] = kick_latency(stream, out_i, out_q)
     widths = {"COMMITS": 2, "STATE": 1, "PHASE": 3, "SLIPS": 4, "MISSED": 4, "OFFSLOT": 4}
+    if any(settings.votes for _, _, settings in stream.commits):
+        widths["WEAK"] = 4
     for key, width in widths.items():
         meta[f"final_{key}"] = f"{final[key]:0{width}x}"
     meta["status_stable_from"] = stable
@@ -931,11 +1120,12 @@
     parser.add_argument("--no-window-check", action="store_true", help="skip the reruns with shifted commits")
     args = parser.parse_args(argv)
     package = model.Package(args.package)
-    names = args.case or list(TOP_CASES)
+    names = args.case or list(TOP_CASES) + list(ECO_CASES)
     for name in names:
-        stream = TOP_CASES[name](package)
-        meta = write_top_case(args.out / "top" / name, name, stream, not args.no_window_check)
-        print(f"top/{name}: {meta['cycles']} cycles")
+        folder = "eco" if name in ECO_CASES else "top"
+        stream = {**TOP_CASES, **ECO_CASES}[name](package)
+        meta = write_top_case(args.out / folder / name, name, stream, not args.no_window_check)
+        print(f"{folder}/{name}: {meta['cycles']} cycles")
     if not args.case:
         for name, build in TILE_CASES.items():
             write_tile_case(args.out / "tile" / name, package, build)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 14:49:53.910671116 +0000
+++ b/model/test_model.py	2026-12-25 14:49:53.921156297 +0000
@@ -1,5 +1,6 @@
 import math
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -264,3 +265,146 @@
     assert 50 not in kp
     assert kp[-1] == 60
     assert top.commits == 1
+
+
+# pilot vote threshold
+
+def votes_run(votes, splits=None, frames=14, commit_at=None, reset_frame=None, seed=5):
+    """Plain and split pilots at zero carrier phase, with VOTES committed so that pilot 9 applies it."""
+    splits = splits or {}
+    stream = stimulus.Stream(PACKAGE, seed)
+    stream.reset(8)
+    pilots = []
+    for frame in range(frames):
+        if frame == reset_frame:
+            stream.reset(4)
+        pilots.append(stream.cycle)
+        if frame in splits:
+            stream.beat(*stimulus.split_pilot(PACKAGE, stream.rng, splits[frame]), pilot=1, check=False)
+        else:
+            stream.pilot_beat()
+        for _ in range(1, PACKAGE.FRAME):
+            stream.random_beat()
+    stream.bubble(120)
+    settings = replace(model.Settings.reset(PACKAGE), votes=votes)
+    cycle = pilots[8] + 1 + stimulus.SAFE_OFFSET if commit_at is None else commit_at(pilots)
+    stream.commits = [(cycle, [], settings)]
+    history = []
+    top, flags, _, _ = stimulus.simulate(stream, probe=lambda cycle, top: history.append(
+        (top.decision, top.status())))
+    return pilots, top, flags, history
+
+
+@pytest.mark.parametrize("winning, weak", [(19, True), (20, False), (21, False)])
+def test_winning_count_against_votes(winning, weak):
+    pilots, top, flags, history = votes_run(20, {10: (32 - winning, winning, 0, 0)})
+    decided = pilots[10] + 3 + 18
+    assert history[decided - 1][1]["WEAK"] == 0
+    if weak:
+        assert history[decided][0] == 0
+        assert history[decided][1]["WEAK"] == 1
+        assert top.status()["SLIPS"] == 0 and top.status()["WEAK"] == 1
+        assert not flags[:, 4].any()
+    else:
+        assert history[decided][0] == 1
+        assert history[decided][1]["SLIPS"] == 1
+        assert top.status()["SLIPS"] == 2 and top.status()["WEAK"] == 0
+        slipped = np.nonzero(flags[:, 4])[0]
+        assert slipped.min() == pilots[9] + 1 + 100 and slipped.max() == pilots[11] + 100
+
+
+@pytest.mark.parametrize("votes, weak", [(32, 0), (33, 5), (63, 5)])
+def test_votes_above_32_makes_every_pilot_weak(votes, weak):
+    pilots, top, flags, history = votes_run(votes, {11: (0, 32, 0, 0)})
+    status = top.status()
+    assert status["WEAK"] == weak
+    assert status["SLIPS"] == (0 if weak else 2)
+    assert history[pilots[9] + 3 + 18][1]["WEAK"] == (1 if weak else 0)
+
+
+@pytest.mark.parametrize("votes, decision", [(16, 1), (17, None)])
+def test_tie_compares_the_lowest_offset_count(votes, decision):
+    pilots, top, flags, history = votes_run(votes, {10: (0, 16, 16, 0)})
+    after = history[pilots[10] + 3 + 18]
+    if decision is None:
+        assert after[0] == 0 and after[1]["WEAK"] == 1
+    else:
+        assert after[0] == decision and after[1]["WEAK"] == 0
+
+
+@pytest.mark.parametrize("offset, applying_pilot", [(-2, 1), (0, 2), (7, 2), (63, 3)])
+def test_votes_first_decides_the_applying_pilot(offset, applying_pilot):
+    pilots, top, flags, history = votes_run(33, frames=6, commit_at=lambda pilots: pilots[1] + 1 + offset)
+    weak = [status["WEAK"] for _, status in history]
+    assert weak.index(1) == pilots[applying_pilot] + 3 + 18
+    assert top.status()["WEAK"] == 6 - applying_pilot
+
+
+def test_weak_count_clears_with_the_core_reset():
+    pilots, top, flags, history = votes_run(33, {13: (0, 32, 0, 0)}, frames=16, reset_frame=12)
+    assert history[pilots[12] - 8][1]["WEAK"] == 3
+    assert history[pilots[12]][1]["WEAK"] == 0
+    assert top.loop_settings.votes == 0
+    assert top.status()["WEAK"] == 0
+    assert top.status()["SLIPS"] == 2
+
+
+@pytest.mark.parametrize("case", ["bubbles_slip", "config"])
+def test_votes_zero_leaves_the_committed_cases(case, tmp_path):
+    stream = stimulus.TOP_CASES[case](PACKAGE)
+    stimulus.write_top_case(tmp_path, case, stream)
+    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "top" / case
+    for name in ("stim.hex", "expect.hex", "commits.txt", "meta.txt"):
+        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
+
+
+# commits around a core reset, and the acquisition step case
+
+def test_commit_in_reset_waits_for_the_reset_to_end():
+    stream = stimulus.Stream(PACKAGE, 7)
+    stream.reset(8)
+    for _ in range(8):
+        stream.frame()
+    stream.held_reset(160, 32, 12, in_flight={"kp": 24}, kp=96)
+    pilots = []
+    for _ in range(3):
+        pilots.append(stream.cycle)
+        stream.frame()
+    stream.bubble(120)
+    history = []
+    top, _, _, _ = stimulus.simulate(stream, probe=lambda cycle, top: history.append((top.fresh, top.loop_settings.kp)))
+    # two cycles of the reset synchronizer, then the take
+    fresh = [fresh for fresh, _ in history]
+    assert fresh.index(1) == stream.last_reset + 3
+    assert history[pilots[0]][1] == 48 and history[pilots[1]][1] == 96
+    assert top.loop_settings.kp == 96 and stream.ring.settings().kp == 24
+    assert top.status()["COMMITS"] == 1
+
+
+def test_commit_in_reset_needs_room_for_the_writes_in_flight():
+    stream = stimulus.Stream(PACKAGE, 7)
+    stream.reset(8)
+    with pytest.raises(AssertionError):
+        stream.held_reset(80, 32, 12, in_flight={"kp": 24}, kp=96)
+
+
+def test_acquire_step_matches_its_committed_case(tmp_path):
+    stream = stimulus.ECO_CASES["acquire_step"](PACKAGE)
+    stimulus.write_top_case(tmp_path, "acquire_step", stream)
+    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco" / "acquire_step"
+    for name in ("stim.hex", "expect.hex", "commits.txt", "meta.txt"):
+        assert (tmp_path / name).read_text() == (committed / name).read_text(), name
+
+
+@pytest.mark.parametrize("change", ["ki_acq never applied", "kp written in flight"])
+def test_acquire_step_shows_each_gain(change):
+    stream = stimulus.ECO_CASES["acquire_step"](PACKAGE)
+    _, flags, out_i, out_q = stimulus.simulate(stream)
+    first, held = stream.commits
+    if change == "ki_acq never applied":
+        stream.commits = [(cycle, writes, replace(settings, ki_acq=0)) for cycle, writes, settings in stream.commits]
+    else:
+        stream.commits = [first, (held[0], held[1], replace(held[2], kp=stream.ring.settings().kp))]
+    _, other_flags, other_i, other_q = stimulus.simulate(stream)
+    differ = (out_i != other_i).any(axis=1) | (out_q != other_q).any(axis=1) | (flags != other_flags).any(axis=1)
+    assert differ.sum() > 1000
