diff -ruN a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py	2026-12-24 17:30:07.654218553 +0000
+++ b/model/cpr_model.py	2026-12-24 17:38:05.271229194 +0000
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
 
 
@@ -594,7 +598,7 @@
             "distance_totals": (0,) * package.TEST_PHASES,
             "w_valid": 0, "w_pilot": 0, "w_mark": 0,
             "compare_valid": (0, 0, 0),
-            "decision": 0, "metric": 0, "slips": 0,
+            "decision": 0, "metric": 0, "slips": 0, "weak": 0,
             "acquire": 1 if self.force_acquire is None else self.force_acquire,
             "disagreements": 0,
             "write_address": 0,
@@ -611,6 +615,7 @@
             "SLIPS": self.slips & 0xFFFF,
             "MISSED": self.missed & 0xFFFF,
             "OFFSLOT": self.offslot & 0xFFFF,
+            "WEAK": self.weak & 0xFFFF,
         }
 
     def outputs(self):
@@ -749,12 +754,15 @@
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
--- a/model/cpr_stimulus.py	2026-12-24 17:30:07.655528770 +0000
+++ b/model/cpr_stimulus.py	2026-12-24 17:40:29.907501109 +0000
@@ -522,6 +522,53 @@
     return stream
 
 
+def split_pilot(package, rng, votes):
+    """Pilot symbols of which votes[o] are turned by o quarter turns, so that they vote for offset o.
+
+    A corner turned by quarter turns is still a corner, so the beat leaves the phase error and M as
+    a plain pilot does."""
+    assert sum(votes) == package.SYMBOLS
+    pilot_i, pilot_q = model.pilot_symbols(package)
+    data_i, data_q = pilot_i.copy(), pilot_q.copy()
+    turns = rng.permutation(np.repeat(np.arange(4), votes))
+    for _ in range(3):
+        turned = turns > 0
+        data_i, data_q = np.where(turned, -data_q, data_i), np.where(turned, data_i, data_q)
+        turns = np.maximum(turns - 1, 0)
+    return data_i, data_q
+
+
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
 TOP_CASES = {
     "workload": build_workload,
     "static_phase": build_static_phase,
@@ -532,6 +579,7 @@
     "quadrant": build_quadrant,
     "search_zero": build_search_zero,
     "acquire": build_acquire,
+    "votes": build_votes,
 }
 
 
@@ -707,6 +755,8 @@
         meta["kick_cycle"] = stream.kick_cycle
         meta["kick_latency"] = kick_latency(stream, out_i, out_q)
     widths = {"COMMITS": 2, "STATE": 1, "PHASE": 3, "SLIPS": 4, "MISSED": 4, "OFFSLOT": 4}
+    if any(settings.votes for _, _, settings in stream.commits):
+        widths["WEAK"] = 4
     for key, width in widths.items():
         meta[f"final_{key}"] = f"{final[key]:0{width}x}"
     meta["status_stable_from"] = stable
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 17:30:07.655528770 +0000
+++ b/model/test_model.py	2026-12-24 17:40:29.907011070 +0000
@@ -1,5 +1,6 @@
 import math
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import numpy as np
@@ -264,3 +265,94 @@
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
