import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

SEED = 41
SETTLE_PILOTS = 20
COMMIT_PILOT = 8
SETTINGS = {
    "tracking-14": {"snr_db": 14.0, "linewidth_hz": 10e3},
    "tracking-8": {"snr_db": 8.0, "linewidth_hz": 10e3},
    "wide-14": {"snr_db": 14.0, "linewidth_hz": 100e3},
    "stressed-14": {"snr_db": 14.0, "linewidth_hz": 300e3},
    "stressed-8": {"snr_db": 8.0, "linewidth_hz": 300e3},
}
VOTES = (0, 17, 20, 24, 28, 30, 32)


def load_model(folder):
    sys.path.insert(0, str(Path(folder).resolve()))
    import cpr_model
    import cpr_stimulus
    if "votes" not in cpr_model.Settings.__dataclass_fields__:
        raise SystemExit(f"{folder}: this model has no VOTES setting; give the patched model folder")
    return cpr_model, cpr_stimulus


def make_stream(stimulus, package, setting):
    """Random 256QAM in pilot frames, with the mean carrier phase of every beat recorded."""

    class Stream(stimulus.Stream):
        def channel(self, sent_i, sent_q):
            start = self.carrier
            data = super().channel(sent_i, sent_q)
            self.beat_carrier.append((start + self.carrier) / 2)
            return data

        def pilot_beat(self):
            self.pilot_beats.append(len(self.beat_carrier))
            super().pilot_beat()

    stream = Stream(package, SEED)
    stream.beat_carrier = []
    stream.pilot_beats = []
    stream.reset(8)
    energy = np.mean(stimulus.GRID.astype(float) ** 2) * 2
    stream.noise = np.sqrt(energy / 10 ** (setting["snr_db"] / 10) / 2)
    stream.linewidth = setting["linewidth_hz"]
    return stream


def run(model_folder, name, votes, pilots):
    model, stimulus = load_model(model_folder)
    package = model.Package()
    stream = make_stream(stimulus, package, SETTINGS[name])
    for frame in range(pilots):
        stream.frame(commit={"votes": votes} if frame == COMMIT_PILOT and votes else None)
    stream.bubble(120)

    loop_angle = []
    test_angle = []
    decided = []
    winning = []

    def probe(cycle, top):
        tiles = top.tiles
        if tiles.valid[0]:
            loop_angle.append(np.arctan2(tiles.phase[1], tiles.phase[0]))
        if tiles.valid[11]:
            cosines, sines = tiles.final_constants
            test_angle.append(np.arctan2(sines[tiles.choice], cosines[tiles.choice]))
        if top.compare_valid[1]:
            winning.append(max(top.offset_counts))
        if top.compare_valid[2]:
            decided.append((top.decision, top.slips, top.weak, top.acquire))

    top, flags, out_i, out_q = stimulus.simulate(stream, probe=probe)
    beats = len(stream.beat_carrier)
    assert len(loop_angle) == len(test_angle) == beats, f"{name}, VOTES {votes}: beats not traced"
    assert len(decided) == len(winning) == pilots, f"{name}, VOTES {votes}: pilots not traced"
    assert top.loop_settings.votes == votes

    # quarter turn of every beat without noise, and the one that most beats of each pilot period
    # (the beats after the previous pilot up to this one) need
    residual = np.array(stream.beat_carrier) - np.array(loop_angle) + np.array(test_angle)
    turns = np.floor(np.rad2deg(residual) / 90.0 + 0.5).astype(int) % 4
    bounds = [-1] + stream.pilot_beats
    truth = np.array([np.bincount(turns[bounds[p] + 1:bounds[p + 1] + 1], minlength=4).argmax()
                      for p in range(pilots)])

    # output beats that stand a quarter turn or more off the sent symbols
    off_beats = 0
    first_beat = stream.pilot_beats[SETTLE_PILOTS - 1] + 1
    data_cycles = [cycle for cycle, sent in enumerate(stream.sent) if sent is not None]
    for cycle in data_cycles[first_beat:]:
        out = flags[cycle + stimulus.LATENCY], out_i[cycle + stimulus.LATENCY], out_q[cycle + stimulus.LATENCY]
        assert out[0][2], "a data beat did not reach the output"
        offsets = (model.quad(out[1], out[2]) - model.quad(*stream.sent[cycle])) % 4
        off_beats += int(np.bincount(offsets, minlength=4).argmax() != 0)

    decision, slips, weak, acquire = (np.array(column) for column in zip(*decided))
    return {"name": name, "votes": votes, "truth": truth, "decision": decision, "slips": slips,
            "weak": weak, "acquire": acquire, "winning": np.array(winning), "off_beats": off_beats,
            "loop_angle": np.array(loop_angle)}


def tally(result):
    """Counts over the pilots after the settling ones."""
    truth, decision = result["truth"], result["decision"]
    slips, weak = result["slips"], result["weak"]
    first = SETTLE_PILOTS
    false_slips = 0
    true_slips = 0
    reference = truth[first - 1]
    for p in range(first, len(truth)):
        counted = int(slips[p] - slips[p - 1])
        if counted and decision[p] == truth[p] and truth[p] != reference:
            true_slips += counted
        else:
            false_slips += counted
        if weak[p] == weak[p - 1]:
            reference = truth[p]
    return {
        "pilots": len(truth) - first,
        "turns": int(np.count_nonzero(truth[first:] != truth[first - 1:-1])),
        "acquire": int(np.count_nonzero(result["acquire"][first:])),
        "split": int(np.count_nonzero(result["winning"][first:] < 32)),
        "least": int(result["winning"][first:].min()),
        "true_slips": true_slips,
        "false_slips": false_slips,
        "weak": int(weak[-1] - weak[first - 1]),
        "wrong": int(np.count_nonzero(decision[first:] != truth[first:])),
        "off_beats": result["off_beats"],
    }


def main(argv=None):
    parser = argparse.ArgumentParser(description="False quadrant slips per pilot against VOTES.")
    parser.add_argument("--model", type=Path, default=Path(__file__).resolve().parent.parent / "model")
    parser.add_argument("--pilots", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args(argv)
    load_model(args.model)

    print("written by: python3 " + " ".join(sys.argv))
    print()
    print(f"Random 256QAM in pilot periods of 64 cycles without bubbles, seed {SEED}, {args.pilots} pilot periods")
    print(f"in each run. VOTES is committed after pilot {COMMIT_PILOT}, and the first {SETTLE_PILOTS} pilots are "
          "not counted.")
    print("Noise is complex white Gaussian at the stated Es/N0, and the carrier phase is a Wiener process")
    print("with the stated combined laser linewidth at 36 GBd.")
    print()
    print("The true quarter turn of a pilot period is the one that most of its beats (after the previous")
    print("pilot up to this one) would show without noise, from the carrier phase, the loop phase and the")
    print("chosen test phase of each beat. A counted slip is true when its decision equals the true quarter")
    print("turn and that differs from the one at the last decided pilot. Every other counted slip is false.")
    print("A wrong period is one whose decision differs from its true quarter turn. An off beat is an")
    print("output beat whose symbols mostly stand a quarter turn or more off the sent ones.")

    jobs = [(args.model, name, votes, args.pilots) for name in SETTINGS for votes in VOTES]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, *zip(*jobs)))

    for name, setting in SETTINGS.items():
        runs = [result for result in results if result["name"] == name]

        # VOTES acts only on the decision, so every run of a setting sees the same loop
        for result in runs[1:]:
            assert np.array_equal(result["loop_angle"], runs[0]["loop_angle"]), "the loop depends on VOTES"
        counts = [tally(result) for result in runs]
        first = counts[0]
        pilots = first["pilots"]
        print()
        print(f"{name}: Es/N0 {setting['snr_db']:.0f} dB, linewidth {setting['linewidth_hz'] / 1e3:.0f} kHz, "
              f"{pilots} pilots counted")
        print(f"  {first['turns']} changes of the true quarter turn, {first['acquire']} pilots in acquisition, "
              f"{first['split']} pilots with fewer than 32 votes for the winner (least {first['least']})")
        print(f"{'VOTES':>6} {'true slips':>11} {'false slips':>12} {'false/pilot':>12} {'weak/pilot':>11} "
              f"{'wrong/pilot':>12} {'off beats':>10}")
        for votes, count in zip(VOTES, counts):
            print(f"{votes:>6} {count['true_slips']:>11} {count['false_slips']:>12} "
                  f"{count['false_slips'] / pilots:>12.5f} {count['weak'] / pilots:>11.5f} "
                  f"{count['wrong'] / pilots:>12.5f} {count['off_beats']:>10}")


if __name__ == "__main__":
    main()
