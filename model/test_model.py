import math
import sys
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
