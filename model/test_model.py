import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cpr_model as model  # noqa: E402
import cpr_stimulus as stimulus  # noqa: E402

PACKAGE = model.Package()
ALL_I, ALL_Q = [a.ravel() for a in np.meshgrid(np.arange(-128, 128), np.arange(-128, 128))]


def run_frames(package, degrees, frames, force_acquire=None, seed=3):
    stream = stimulus.Stream(package, seed)
    stream.reset(8)
    stream.carrier = np.deg2rad(degrees)
    for _ in range(frames):
        stream.frame()
    stream.bubble(120)
    top, flags, out_i, out_q = stimulus.simulate(stream, force_acquire=force_acquire)
    return stream, top, flags, out_i, out_q


def frame_errors(stream, flags, out_i, out_q, frames):
    start = stream.last_reset + 3
    return [stimulus.symbol_errors(stream, flags, out_i, out_q, start + 64 * f, start + 64 * (f + 1))[0]
            for f in range(frames)]


def phase_degrees(top):
    return top.accumulator / (1 << top.package.ACC_W) * 360.0


# arithmetic

@pytest.mark.parametrize("value, expected", [
    (256, 1), (-256, -1), (255, 0), (-255, 0), (768, 2), (-768, -2), (767, 1), (-767, -1), (0, 0),
])
def test_rnd_rounds_ties_away_from_zero(value, expected):
    assert model.rnd(value, 9) == expected
    assert model.rnd(np.array([value]), 9)[0] == expected


def test_sat_and_neg_limits():
    assert model.sat(200, 8) == 127
    assert model.sat(-200, 8) == -128
    assert model.neg(-128) == 127
    assert model.neg(127) == -127
    assert model.neg(0) == 0
    assert list(model.neg(np.array([-128, -1, 1]))) == [127, 1, -1]


def test_slice_maps_to_the_grid():
    assert [model.slice_axis(v) for v in (-128, -61, -57, -5, -1, 0, 7, 8, 59, 127)] == \
        [-60, -60, -60, -4, -4, 4, 4, 12, 60, 60]
    assert all(model.slice_axis(v) == v for v in stimulus.GRID)


def test_rotation_by_zero_is_identity_for_every_input():
    for operator in (model.rot, model.derot):
        out_i, out_q = operator(ALL_I, ALL_Q, 511, 0)
        assert np.array_equal(out_i, ALL_I)
        assert np.array_equal(out_q, ALL_Q)


def test_quadrant_correction_saturates():
    for correction in range(4):
        out_i, out_q = model.quadrant_correct(ALL_I, ALL_Q, correction)
        assert out_i.min() >= -128 and out_q.max() <= 127
    out_i, out_q = model.quadrant_correct(np.array([-128]), np.array([5]), 2)
    assert (out_i[0], out_q[0]) == (127, -5)


# quarter-wave table

def test_integer_table_matches_rounded_sine():
    expected = [round(511 * math.sin(2 * math.pi * i / 4096)) for i in range(1025)]
    assert list(model.QUARTER_TABLE) == expected


def test_table_gives_sine_and_cosine_in_every_quadrant():
    for angle in range(4096):
        assert model.table_sine(angle) == round(511 * math.sin(2 * math.pi * angle / 4096))
        assert model.table_cosine(angle) == round(511 * math.cos(2 * math.pi * angle / 4096))


def test_systemverilog_form_uses_the_same_constants():
    text = (Path(model.__file__).parent / "quarter_sine.svh.txt").read_text()
    assert str(model.PI_Q30) in text
    assert "k <= 6" in text


# search tie order

@pytest.mark.parametrize("phases, order", [(2, [1, 0]), (3, [1, 0, 2]), (4, [2, 1, 3, 0])])
def test_tie_order_prefers_the_zero_candidate(phases, order):
    package = model.Package(TEST_PHASES=phases)
    assert package.preference == order
    settings = model.Settings.reset(package)
    assert settings.test_cos[package.ZERO_PHASE] == 511 and settings.test_sin[package.ZERO_PHASE] == 0

    stream = stimulus.Stream(package, 7)
    stream.reset(8)
    tie_i, tie_q = stimulus.tie_beat(package, settings, stream.rng)
    tie_cycle = stream.cycle + 1
    stream.frame(fill=lambda slot: stream.raw_beat(tie_i, tie_q))
    stream.bubble(120)
    choices = []
    top, flags, out_i, out_q = stimulus.simulate(stream, probe=lambda cycle, top: choices.append(
        (top.distance_totals, top.choice9)))

    totals = choices[tie_cycle + 3 + 8][0]
    assert len(set(totals)) == 1
    assert choices[tie_cycle + 3 + 9][1] == package.ZERO_PHASE
    assert np.array_equal(out_i[tie_cycle + 100], tie_i)
    assert np.array_equal(out_q[tie_cycle + 100], tie_q)


# outer-ring count over carrier phase

def test_outer_ring_count_never_stays_zero():
    tiles = model.Tile(PACKAGE, PACKAGE.TILES)
    port = model.TilePort(PACKAGE, PACKAGE.TILES)
    port.cfg_threshold = PACKAGE.THRESH_RESET
    port.phase_cos, port.phase_sin = 511, 0
    port.cfg_test_cos = model.Settings.reset(PACKAGE).test_cos
    port.cfg_test_sin = model.Settings.reset(PACKAGE).test_sin
    port.choice_index = PACKAGE.ZERO_PHASE
    for _ in range(4):
        tiles.step(port)
    port.rst_n = 1
    means = []
    for degrees in range(0, 91):
        rotation = np.exp(1j * np.deg2rad(degrees))
        rng = np.random.default_rng(4)
        counts = []
        for beat in range(PACKAGE.FRAME + 6):
            sent_i, sent_q = stimulus.qam_symbols(rng, PACKAGE.SYMBOLS)
            received = (sent_i + 1j * sent_q) * rotation
            port.in_valid = int(beat < PACKAGE.FRAME)
            port.in_i = np.clip(np.round(received.real), -128, 127).astype(np.int64).reshape(PACKAGE.TILES, -1)
            port.in_q = np.clip(np.round(received.imag), -128, 127).astype(np.int64).reshape(PACKAGE.TILES, -1)
            tiles.step(port)
            counts.append(int(tiles.err_count.sum()))
        assert sum(counts) > 0, f"no outer-ring symbol in a pilot period at {degrees} degrees"
        means.append(sum(counts) / PACKAGE.FRAME)
    assert min(means) >= 0.8 * max(means)


# lock

@pytest.mark.parametrize("degrees", [0.0, 20.0, 45.0])
def test_static_phase_locks_without_errors(degrees):
    frames = 20
    stream, top, flags, out_i, out_q = run_frames(PACKAGE, degrees, frames)
    errors = frame_errors(stream, flags, out_i, out_q, frames)
    assert sum(errors[frames // 2:]) == 0, f"errors per frame {errors}"
    assert top.acquire == 0


def test_false_lock_at_41_degrees_in_tracking_alone():
    package = model.Package(THRESH_RESET=6724)
    frames = 24
    stream, top, flags, out_i, out_q = run_frames(package, 41.0, frames, force_acquire=0)
    errors = frame_errors(stream, flags, out_i, out_q, frames)
    symbols = 63 * package.SYMBOLS
    assert min(errors[frames // 2:]) > symbols // 2
    assert abs(((phase_degrees(top) + 180) % 360) - 180) < 5


def test_acquisition_locks_right_at_41_degrees():
    package = model.Package(THRESH_RESET=6724)
    frames = 24
    stream, top, flags, out_i, out_q = run_frames(package, 41.0, frames)
    errors = frame_errors(stream, flags, out_i, out_q, frames)
    assert sum(errors[frames // 2:]) == 0, f"errors per frame {errors}"
    assert abs(phase_degrees(top) - 41.0) < 1.0
    assert top.acquire == 0


# timing rules

def test_latency_and_first_beat_after_reset():
    stream = stimulus.Stream(PACKAGE, 8)
    stream.reset(8)
    first = stream.cycle
    for _ in range(3):
        stream.random_beat()
    stream.frame()
    stream.bubble(120)
    top, flags, out_i, out_q = stimulus.simulate(stream)
    assert flags[first + 99, 2] == 0
    assert flags[first + 100, 2] == 1
    assert flags[first + 100 + 3, 3] == 1
    assert int(flags[:, 2].sum()) == 3 + PACKAGE.FRAME

    for taken in (0, 1, 2):
        stream = stimulus.Stream(PACKAGE, 8)
        stream.reset(4, settle=taken)
        stream.random_beat()
        stream.bubble(120)
        _, flags, _, _ = stimulus.simulate(stream)
        assert int(flags[:, 2].sum()) == int(taken == 2)


def test_kick_reaches_the_output_after_fourteen_beats():
    package = model.Package(KP_RESET=0xFF)
    stream = stimulus.Stream(package, 9)
    steady_i, steady_q = stimulus.corner_beat(stream.rng, package)
    stream.reset(8)
    for _ in range(3):
        stream.frame(fill=lambda slot: stream.beat(steady_i, steady_q))
    stream.pilot_beat()
    for _ in range(9):
        stream.beat(steady_i, steady_q)
    stream.kick_cycle = stream.cycle
    stream.carrier = np.deg2rad(10.0)
    stream.beat(steady_i, steady_q, check=False)
    stream.carrier = 0.0
    for _ in range(20):
        stream.beat(steady_i, steady_q)
    stream.bubble(120)
    _, _, out_i, out_q = stimulus.simulate(stream)
    assert stimulus.kick_latency(stream, out_i, out_q) == 14


@pytest.mark.parametrize("offset, applying_pilot", [(-2, 1), (-1, 2), (0, 2), (6, 2), (7, 2), (62, 2), (63, 3)])
def test_commit_applies_at_the_pilot_the_window_gives(offset, applying_pilot):
    stream = stimulus.Stream(PACKAGE, 10)
    stream.reset(8)
    pilots = []
    for _ in range(5):
        pilots.append(stream.cycle)
        stream.frame()
    stream.bubble(120)
    new = model.Settings.reset(PACKAGE)
    new = model.Settings(**{**new.__dict__, "kp": 77})
    changes = []
    stream.commits = [(pilots[1] + 1 + offset, [], new)]
    stimulus.simulate(stream, probe=lambda cycle, top: changes.append(top.loop_settings.kp))
    first = changes.index(77)
    assert first == pilots[applying_pilot] + 3 + 6
    assert changes[-1] == 77


def test_two_commits_before_one_pilot_count_once():
    stream = stimulus.Stream(PACKAGE, 10)
    stream.reset(8)
    pilots = []
    for _ in range(4):
        pilots.append(stream.cycle)
        stream.frame()
    stream.bubble(120)
    reset = model.Settings.reset(PACKAGE)
    first = model.Settings(**{**reset.__dict__, "kp": 50})
    second = model.Settings(**{**reset.__dict__, "kp": 60})
    stream.commits = [(pilots[1] + 20, [], first), (pilots[1] + 40, [], second)]
    kp = []
    top, _, _, _ = stimulus.simulate(stream, probe=lambda cycle, top: kp.append(top.loop_settings.kp))
    assert 50 not in kp
    assert kp[-1] == 60
    assert top.commits == 1


# pilot vote threshold

def votes_run(votes, splits=None, frames=14, commit_at=None, reset_frame=None, seed=5):
    """Plain and split pilots at zero carrier phase, with VOTES committed so that pilot 9 applies it."""
    splits = splits or {}
    stream = stimulus.Stream(PACKAGE, seed)
    stream.reset(8)
    pilots = []
    for frame in range(frames):
        if frame == reset_frame:
            stream.reset(4)
        pilots.append(stream.cycle)
        if frame in splits:
            stream.beat(*stimulus.split_pilot(PACKAGE, stream.rng, splits[frame]), pilot=1, check=False)
        else:
            stream.pilot_beat()
        for _ in range(1, PACKAGE.FRAME):
            stream.random_beat()
    stream.bubble(120)
    settings = replace(model.Settings.reset(PACKAGE), votes=votes)
    cycle = pilots[8] + 1 + stimulus.SAFE_OFFSET if commit_at is None else commit_at(pilots)
    stream.commits = [(cycle, [], settings)]
    history = []
    top, flags, _, _ = stimulus.simulate(stream, probe=lambda cycle, top: history.append(
        (top.decision, top.status())))
    return pilots, top, flags, history


@pytest.mark.parametrize("winning, weak", [(19, True), (20, False), (21, False)])
def test_winning_count_against_votes(winning, weak):
    pilots, top, flags, history = votes_run(20, {10: (32 - winning, winning, 0, 0)})
    decided = pilots[10] + 3 + 18
    assert history[decided - 1][1]["WEAK"] == 0
    if weak:
        assert history[decided][0] == 0
        assert history[decided][1]["WEAK"] == 1
        assert top.status()["SLIPS"] == 0 and top.status()["WEAK"] == 1
        assert not flags[:, 4].any()
    else:
        assert history[decided][0] == 1
        assert history[decided][1]["SLIPS"] == 1
        assert top.status()["SLIPS"] == 2 and top.status()["WEAK"] == 0
        slipped = np.nonzero(flags[:, 4])[0]
        assert slipped.min() == pilots[9] + 1 + 100 and slipped.max() == pilots[11] + 100


@pytest.mark.parametrize("votes, weak", [(32, 0), (33, 5), (63, 5)])
def test_votes_above_32_makes_every_pilot_weak(votes, weak):
    pilots, top, flags, history = votes_run(votes, {11: (0, 32, 0, 0)})
    status = top.status()
    assert status["WEAK"] == weak
    assert status["SLIPS"] == (0 if weak else 2)
    assert history[pilots[9] + 3 + 18][1]["WEAK"] == (1 if weak else 0)


@pytest.mark.parametrize("votes, decision", [(16, 1), (17, None)])
def test_tie_compares_the_lowest_offset_count(votes, decision):
    pilots, top, flags, history = votes_run(votes, {10: (0, 16, 16, 0)})
    after = history[pilots[10] + 3 + 18]
    if decision is None:
        assert after[0] == 0 and after[1]["WEAK"] == 1
    else:
        assert after[0] == decision and after[1]["WEAK"] == 0


@pytest.mark.parametrize("offset, applying_pilot", [(-2, 1), (0, 2), (7, 2), (63, 3)])
def test_votes_first_decides_the_applying_pilot(offset, applying_pilot):
    pilots, top, flags, history = votes_run(33, frames=6, commit_at=lambda pilots: pilots[1] + 1 + offset)
    weak = [status["WEAK"] for _, status in history]
    assert weak.index(1) == pilots[applying_pilot] + 3 + 18
    assert top.status()["WEAK"] == 6 - applying_pilot


def test_weak_count_clears_with_the_core_reset():
    pilots, top, flags, history = votes_run(33, {13: (0, 32, 0, 0)}, frames=16, reset_frame=12)
    assert history[pilots[12] - 8][1]["WEAK"] == 3
    assert history[pilots[12]][1]["WEAK"] == 0
    assert top.loop_settings.votes == 0
    assert top.status()["WEAK"] == 0
    assert top.status()["SLIPS"] == 2


@pytest.mark.parametrize("case", ["bubbles_slip", "config"])
def test_votes_zero_leaves_the_committed_cases(case, tmp_path):
    stream = stimulus.TOP_CASES[case](PACKAGE)
    stimulus.write_top_case(tmp_path, case, stream)
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "top" / case
    for name in ("stim.hex", "expect.hex", "commits.txt", "meta.txt"):
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


# commits around a core reset, and the acquisition step case

def test_commit_in_reset_waits_for_the_reset_to_end():
    stream = stimulus.Stream(PACKAGE, 7)
    stream.reset(8)
    for _ in range(8):
        stream.frame()
    stream.held_reset(160, 32, 12, in_flight={"kp": 24}, kp=96)
    pilots = []
    for _ in range(3):
        pilots.append(stream.cycle)
        stream.frame()
    stream.bubble(120)
    history = []
    top, _, _, _ = stimulus.simulate(stream, probe=lambda cycle, top: history.append((top.fresh, top.loop_settings.kp)))
    # two cycles of the reset synchronizer, then the take
    fresh = [fresh for fresh, _ in history]
    assert fresh.index(1) == stream.last_reset + 3
    assert history[pilots[0]][1] == 48 and history[pilots[1]][1] == 96
    assert top.loop_settings.kp == 96 and stream.ring.settings().kp == 24
    assert top.status()["COMMITS"] == 1


def test_commit_in_reset_needs_room_for_the_writes_in_flight():
    stream = stimulus.Stream(PACKAGE, 7)
    stream.reset(8)
    with pytest.raises(AssertionError):
        stream.held_reset(80, 32, 12, in_flight={"kp": 24}, kp=96)


def test_acquire_step_matches_its_committed_case(tmp_path):
    stream = stimulus.ECO_CASES["acquire_step"](PACKAGE)
    stimulus.write_top_case(tmp_path, "acquire_step", stream)
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "eco" / "acquire_step"
    for name in ("stim.hex", "expect.hex", "commits.txt", "meta.txt"):
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


@pytest.mark.parametrize("change", ["ki_acq never applied", "kp written in flight"])
def test_acquire_step_shows_each_gain(change):
    stream = stimulus.ECO_CASES["acquire_step"](PACKAGE)
    _, flags, out_i, out_q = stimulus.simulate(stream)
    first, held = stream.commits
    if change == "ki_acq never applied":
        stream.commits = [(cycle, writes, replace(settings, ki_acq=0)) for cycle, writes, settings in stream.commits]
    else:
        stream.commits = [first, (held[0], held[1], replace(held[2], kp=stream.ring.settings().kp))]
    _, other_flags, other_i, other_q = stimulus.simulate(stream)
    differ = (out_i != other_i).any(axis=1) | (out_q != other_q).any(axis=1) | (flags != other_flags).any(axis=1)
    assert differ.sum() > 1000


# ring register view of release 1.5

def ring_run(build, rst_n=None, core_cycles=1200):
    """Runs a ring script after the ring reset against a core that leaves reset at cycle 8."""
    script = stimulus.RingScript()
    script.pull_reset(0, 6)
    build(script)
    script.pad(script.cycle + 8)
    rst_n = rst_n or [0] * 8 + [1] * (core_cycles - 8)
    return script, model.run_ring(PACKAGE, script.inputs, rst_n, stimulus.RING_START)


def answers(script, accesses):
    return {cycle: accesses[cycle][0] for cycle in script.answers}


def test_id_reads_c8_and_matches_the_package():
    assert model.RING_ID == 0xC8
    assert PACKAGE.RING_ID == model.RING_ID

    script, (outputs, accesses, _) = ring_run(lambda script: script.read(model.ID_ADDRESS, None))
    cycle = min(script.answers)
    access = accesses[cycle][0]
    assert access[3] == 0xC8 and access[4] == 0
    assert outputs[cycle + 1][1:] == (1, 0xC8)


@pytest.mark.parametrize("gap, refused", [(0, True), (1, True), (2, False), (3, False)])
def test_commit_in_flight_for_five_ring_cycles(gap, refused):
    def build(script):
        script.until(20)
        first = script.write(stimulus.COMMIT, 1)
        script.idle(gap)
        second = script.write(stimulus.COMMIT, 1)
        assert second - first == 4 + gap
        script.read(stimulus.COMMIT, None)

    script, (_, accesses, takes) = ring_run(build)
    first, second, read = sorted(script.answers)
    assert accesses[first][0][4] == 0
    assert accesses[second][0][4] == int(refused)
    assert accesses[read][0][3] == (model.REFUSED if refused else 0x01)
    assert len(takes) == (1 if refused else 2)


def test_refused_is_cleared_by_an_accepted_commit_and_the_ring_reset():
    def build(script):
        script.until(20)
        script.write(stimulus.COMMIT, 1)
        script.write(stimulus.COMMIT, 1, error=1)
        script.read(stimulus.COMMIT, model.REFUSED)
        script.write(stimulus.COMMIT, 1)
        script.read(stimulus.COMMIT, 0x01)
        script.read(stimulus.COMMIT, 0x00)
        script.write(stimulus.COMMIT, 1)
        script.write(stimulus.COMMIT, 1, error=1)
        script.idle(4)
        script.read(stimulus.COMMIT, model.REFUSED)
        script.pull_reset(script.cycle, 4)
        script.read(stimulus.COMMIT, 0x00)

    script, (_, accesses, takes) = ring_run(build)
    stimulus.check_ring_script("refused", script, accesses)
    assert len(takes) == 3


def test_core_reset_keeps_refused_and_holds_the_commit_in_flight():
    rst_n = [0] * 8 + [1] * 200 + [0] * 160 + [1] * 300

    def build(script):
        script.until(stimulus.ring_cycle_after(60))
        script.write(stimulus.COMMIT, 1)
        script.write(stimulus.COMMIT, 1, error=1)
        script.until(stimulus.ring_cycle_after(220))
        script.write(stimulus.COMMIT, 1)
        script.write(stimulus.COMMIT, 1, error=1)
        script.read(stimulus.COMMIT, 0x01 | model.REFUSED)
        script.until(stimulus.ring_cycle_after(420))
        script.read(stimulus.COMMIT, model.REFUSED)

    script, (_, accesses, takes) = ring_run(build, rst_n)
    stimulus.check_ring_script("core reset", script, accesses)
    held = sorted(takes)[1]
    assert held == 208 + 160 + 2


def test_take_cycle_matches_the_handshake():
    def build(script):
        script.until(30)
        for _ in range(8):
            script.write(stimulus.COMMIT, 1)
            script.idle(3)

    script, (_, _, takes) = ring_run(build)
    accepted = sorted(script.answers)
    assert sorted(takes) == [stimulus.take_cycle(cycle) for cycle in accepted]


def test_ring_script_check_fails_on_a_wrong_answer():
    def build(script):
        script.read(stimulus.COMMIT, model.REFUSED)

    script, (_, accesses, _) = ring_run(build)
    with pytest.raises(AssertionError):
        stimulus.check_ring_script("wrong", script, accesses)


@pytest.mark.parametrize("name", sorted(stimulus.METAL_CASES))
def test_metal_case_matches_its_committed_case(name, tmp_path):
    stream = stimulus.METAL_CASES[name](PACKAGE)
    stimulus.write_metal_case(tmp_path, name, stream)
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "metal" / name
    for file in ("stim.hex", "expect.hex", "commits.txt", "meta.txt", "ring.hex", "ring_expect.hex"):
        assert (tmp_path / file).read_text() == (committed / file).read_text(), file


# frame alignment after a ring reset

@pytest.mark.parametrize("length", [4, 5, 6, 7])
@pytest.mark.parametrize("position", [0, 1, 2, 3])
def test_stream_through_a_ring_reset_is_dropped_until_an_idle_cycle(position, length):
    frames = 12

    def build(script):
        script.until(20)
        script.start = script.cycle
        script.passing(4 * frames)
        script.fall = script.start + 9 + position
        script.pull_reset(script.fall, length, through=True)
        script.end = script.cycle
        script.idle()
        script.read(model.ID_ADDRESS, model.RING_ID)

    script, (outputs, accesses, _) = ring_run(build)
    stimulus.check_ring_script("stream", script, accesses)

    # forwarded as frames for the node one place on until the reset
    for cycle in range(script.start, script.fall - 2):
        byte = script.inputs[cycle][2]
        wanted = (byte - 1) & 0xFF if (cycle - script.start) % 4 == 0 else byte
        assert outputs[cycle + 2][1:] == (1, wanted), f"ring cycle {cycle + 2}"

    # neither acted on nor forwarded from the fall to the idle cycle behind the stream
    assert all(accesses[cycle][0] is None for cycle in range(script.fall, script.end + 2))
    assert not any(outputs[cycle][1] for cycle in range(script.fall + 3, script.end + 2))
    read = min(script.answers)
    assert outputs[read + 1][1:] == (1, model.RING_ID)


@pytest.mark.parametrize("idle, taken", [(-4, False), (-3, False), (-2, False), (-1, False), (0, False),
                                         (1, True), (2, True), (3, True)])
def test_frame_after_an_idle_cycle_in_or_after_the_reset(idle, taken):
    """idle counts ring cycles from the one in which the pin rises; the node is in reset up to idle = 1."""

    def build(script):
        script.until(20)
        start = script.cycle
        fall = start + 10
        rise = fall + 4
        script.passing(rise + idle - start)
        script.idle()
        script.id_access = script.frame(model.ID_ADDRESS)
        script.passing(8)
        script.end = script.cycle
        script.pull_reset(fall, 4, through=True)
        script.idle()
        script.read(stimulus.COMMIT, 0x00)

    script, (outputs, accesses, _) = ring_run(build)
    stimulus.check_ring_script("idle", script, accesses)
    access = accesses[script.id_access][0]
    if taken:
        assert access is not None and access[3] == model.RING_ID
        assert outputs[script.id_access + 1][1:] == (1, model.RING_ID)
        assert all(outputs[cycle][1] for cycle in range(script.id_access - 1, script.end + 2))
    else:
        assert all(accesses[cycle][0] is None for cycle in range(script.id_access - 4, script.end + 2))
        assert not any(outputs[cycle][1] for cycle in range(script.id_access - 1, script.end + 2))


def test_aligned_node_counts_bytes_and_an_idle_cycle_ends_a_partial_frame():
    def build(script):
        script.until(20)
        script.inputs += [(1, 1, 0x00), (1, 1, 0x7F)]
        script.idle()
        script.read(model.ID_ADDRESS, model.RING_ID)
        script.passing(8)
        script.read(model.ADDRESS["KP"], PACKAGE.KP_RESET)

    script, (outputs, accesses, _) = ring_run(build)
    stimulus.check_ring_script("aligned", script, accesses)
    assert len([access for access, _ in accesses if access is not None]) == 2


@pytest.mark.parametrize("change", ["kp", "thresh"])
def test_reset_in_stream_shows_a_take_of_either_reset_value(change, tmp_path):
    stream = stimulus.build_reset_in_stream(PACKAGE)
    stimulus.write_metal_case(tmp_path, "reset_in_stream", stream, check_window=False)
    _, flags, out_i, out_q = stimulus.simulate(stream)

    # a take of the value that the ring holds after its first reset in the stream, at the pilot after it
    fall = min(stream.ring_script.through)
    core = (stimulus.RING_START + fall * model.RING_PERIOD) // model.CORE_PERIOD
    pilot = min(p for p in stream.pilots if p > core)
    settings = stream.commits[-1][2]
    reset = model.Settings.reset(PACKAGE)
    stream.commits.append((pilot + stimulus.SAFE_OFFSET, [], replace(settings, **{change: getattr(reset, change)})))
    stream.margins.append(0)
    _, other_flags, other_i, other_q = stimulus.simulate(stream)
    differ = (out_i != other_i).any(axis=1) | (out_q != other_q).any(axis=1) | (flags != other_flags).any(axis=1)
    assert differ.sum() > 1000
