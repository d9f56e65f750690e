import filecmp
import os
import subprocess
import sys
from pathlib import Path

# The BLAS thread pool is never used here, and idle workers still spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import paarl_model as model
from paarl_model import (Beat, Settings, cordic, gauge_strain, lag_product, mixer,
                         normalize, pack_bins, process_core, run_stream,
                         significant_bits, tracker)

HERE = Path(__file__).resolve().parent
CASES = HERE.parent / "tests" / "cases"


def scalar_cordic(x_in, y_in):
    x, y, z = 4 * x_in, 4 * y_in, 0
    if x < 0 and y >= 0:
        x, y, z = y, -x, 65536
    elif x < 0:
        x, y, z = -y, x, -65536
    for i, angle in enumerate(model.CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return ((((z + 2) >> 2) + 32768) & 0xFFFF) - 32768, x >> 2


# CORDIC

@pytest.mark.parametrize("vector, expected", [
    ((0, 0), (18183, 0)),
    ((1000, 0), (-2, 1648)),
    ((1 << 20, 1 << 20), (8192, 2441998)),
    ((-(1 << 22), 0), (-32768, 6907012)),
    ((0, -1000), (-16386, 1648)),
])
def test_cordic_values(vector, expected):
    phase, magnitude = cordic([vector[0]], [vector[1]])
    assert (int(phase[0]), int(magnitude[0])) == expected
    assert scalar_cordic(*vector) == expected


def test_cordic_matches_scalar_steps():
    rng = np.random.default_rng(5)
    x = rng.integers(-(1 << 22), 1 << 22, 500)
    y = rng.integers(-(1 << 22), 1 << 22, 500)
    phase, magnitude = cordic(x, y)
    for i in range(len(x)):
        assert scalar_cordic(int(x[i]), int(y[i])) == (phase[i], magnitude[i])


def test_cordic_angle_table():
    assert sum(model.CORDIC_ANGLES) == 72730
    assert (sum(model.CORDIC_ANGLES) + 2) >> 2 == 18183


# ROUNDING AT HALVES

def test_mixer_rounds_halves_up():
    bins = np.array([[1, 0], [-1, 0], [3, 0], [-3, 0], [0, 1]])
    baseline = np.array([[4096, 0], [4096, 0], [4096, 0], [4096, 0], [0, 4096]])
    mixed = mixer(bins, baseline)
    assert mixed[:, 0].tolist() == [1, 0, 2, -1, 1]
    assert mixed[4, 1] == 0


def test_lag_rounding():
    mixed = np.array([[512, 0], [512, 0], [-512, 0], [2, 0], [-2, 0], [-6, 0]])
    rounded, _ = lag_product(mixed)
    assert rounded[:, 0].tolist() == [128, 128, -128, 1, 0, -1]


def test_lag_product_full_width():
    mixed = np.array([[512, 0], [0, 512], [-512, 0], [2, 0], [-2, 0], [-6, 0], [4, 8],
                      [1 << 18, 0], [1 << 18, 0], [0, -(1 << 18)]])
    _, lag = lag_product(mixed)
    assert lag.tolist() == [[0, 0], [0, 16384], [0, 16384], [-128, 0], [0, 0], [0, 0],
                            [-1, -2], [65536, -131072], [1 << 32, 0], [0, -(1 << 32)]]


def test_first_lag_product_is_zero():
    mixed = np.array([[100000, 50000], [100000, 50000]])
    _, lag = lag_product(mixed)
    assert lag[0].tolist() == [0, 0]
    assert lag[1, 0] == 25000 ** 2 + 12500 ** 2


# LAG WINDOW NORMALIZATION

@pytest.mark.parametrize("value, width", [
    (0, 1), (-1, 1), (1, 2), (-2, 2), ((1 << 22) - 1, 23), (-(1 << 22), 23),
    (1 << 22, 24), (-(1 << 22) - 1, 24), ((1 << 38) - 1, 39), (-(1 << 38), 39),
    (1 << 38, 40), ((1 << 62) - 1, 63), (-(1 << 63), 64),
])
def test_significant_bits(value, width):
    assert significant_bits([value]).tolist() == [width]


def test_significant_bits_against_integers():
    values = [0, -1]
    for bit in range(63):
        values += [(1 << bit) - 1, 1 << bit, -(1 << bit), -(1 << bit) - 1]
    rng = np.random.default_rng(7)
    values += rng.integers(-(1 << 62), 1 << 62, 2000).tolist()
    values += rng.integers(-(1 << 39), 1 << 39, 2000).tolist()
    expected = [(v if v >= 0 else -v - 1).bit_length() + 1 for v in values]
    assert significant_bits(values).tolist() == expected


@pytest.mark.parametrize("parts, shift, result", [
    ((0, 0), 0, (0, 0)),
    ((-1, -1), 0, (-1, -1)),
    (((1 << 22) - 1, -(1 << 22)), 0, ((1 << 22) - 1, -(1 << 22))),
    ((1 << 22, 0), 1, (1 << 21, 0)),
    ((0, -(1 << 22) - 1), 1, (0, -(1 << 21) - 1)),
    ((1 << 23, -1), 2, (1 << 21, -1)),
    (((1 << 38) - 1, -(1 << 38)), 16, ((1 << 22) - 1, -(1 << 22))),
    ((-(1 << 38), 3), 16, (-(1 << 22), 0)),
    (((1 << 30) + 5, -3 * (1 << 25) - 1), 9, (1 << 21, -3 * (1 << 16) - 1)),
    ((-3 * (1 << 25) - 1, (1 << 30) + 5), 9, (-3 * (1 << 16) - 1, 1 << 21)),
])
def test_normalize(parts, shift, result):
    normalized, shifts = normalize(np.array([parts], dtype=np.int64))
    assert shifts.tolist() == [shift]
    assert normalized.tolist() == [list(result)]


def test_normalize_keeps_most_bits():
    rng = np.random.default_rng(8)
    widths = rng.integers(1, 40, (4000, 1))
    lag_window = rng.integers(-(1 << 38), 1 << 38, (4000, 2)) >> (39 - widths)
    normalized, shifts = normalize(lag_window)
    assert shifts.min() == 0 and shifts.max() == 16
    assert (normalized >= -(1 << 22)).all() and (normalized < (1 << 22)).all()
    widest = significant_bits(normalized).max(axis=1)
    assert (widest[shifts > 0] == 23).all()


def test_normalize_refuses_40_bits():
    with pytest.raises(AssertionError):
        normalize(np.array([[1 << 38, 0]]))


@pytest.mark.parametrize("amplitude, tolerance", [(200, 16), (30000, 2)])
def test_spectral_shift_follows_ramp(amplitude, tolerance):
    for slope in (1000, -7000, 20000):
        signal = amplitude * np.exp(2j * np.pi * np.arange(64) * slope / 65536)
        bins = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1)
        result = process_core(bins, np.tile([8192, 0], (64, 1)), Settings())
        error = model.wrap16(result.shift[16:] - slope)
        assert np.abs(error).max() <= tolerance


def test_strain_rounding_and_clamp():
    def strain(difference, scale):
        _, rounded, value, clipped = gauge_strain(
            np.array([0, difference % (1 << 22)]), 1, scale)
        return int(rounded[1]), int(value[1]), bool(clipped[1])

    assert strain(1, 1 << 15) == (1, 1, False)
    assert strain(-1, 1 << 15) == (0, 0, False)
    assert strain(3, 1 << 15) == (2, 2, False)
    assert strain(-3, 1 << 15) == (-1, -1, False)
    assert strain(65534, 1 << 15) == (32767, 32767, False)
    assert strain(65535, 1 << 15) == (32768, 32767, True)
    assert strain(-65537, 1 << 15) == (-32768, -32768, False)
    assert strain(-65538, 1 << 15) == (-32769, -32768, True)


def test_gauge_difference_wraps():
    difference, _, _, _ = gauge_strain(np.array([(1 << 22) - 1, 1]), 1, 1)
    assert difference.tolist() == [-1, 2]


# TRACKER THRESHOLD

@pytest.mark.parametrize("step, threshold, over", [
    (-32768, 32767, True),
    (-32768, 32768, False),
    (-32768, 65535, False),
    (-32768, 0, True),
    (32767, 32767, False),
    (32767, 32766, True),
    (0, 0, False),
    (1, 0, True),
    (8192, 8192, False),
    (-8193, 8192, True),
])
def test_threshold_edge(step, threshold, over):
    track = tracker([0, step], [0, 1234], [False, False], threshold, 3)
    assert track.error[1] == step
    assert bool(track.over[1]) == over
    assert bool(track.discontinuity[1]) == over
    assert track.slope[1] == (1234 if over else (step >> 3))
    assert track.step[1] == (1234 if over else step)


def test_holdoff_skips_threshold_after_reseed():
    phase = [0, 20000, 0, 20000]
    args = ([0, 0, 0, 0], [False] * 4, 8192, 3)
    assert tracker(phase, *args).discontinuity.tolist() == [False, True, True, True]
    assert tracker(phase, *args, holdoff=True).discontinuity.tolist() == [
        False, True, False, True]
    low = [False, True, True, False]
    assert tracker(phase, args[0], low, 8192, 3, holdoff=True).discontinuity.tolist() == [
        False, True, True, False]


# FRAMING

def test_framing():
    flat = pack_bins([[8192, 0]] * 4)
    signal = pack_bins([[1000, 0]] * 4)
    beats = [Beat(0, 0, 0, flat)]
    beats += [Beat(0, 1, 0, flat)] + [Beat(0, 0, 0, flat)] * 1535 + [Beat(0, 0, 1, flat)]
    beats += [Beat(1, 1, 0, signal), Beat(1, 0, 1, signal), Beat(1, 0, 0, signal)]
    beats += [Beat(2, 1, 0, signal), Beat(2, 0, 0, signal), Beat(3, 1, 1, signal)]
    beats += [Beat(4, 1, 0, signal)] + [Beat(4, 0, 0, signal)] * 1537
    settings = [Settings(kind=model.KIND_CAPTURE)] + [Settings()] * 4
    result = run_stream(beats, settings)

    assert result.discarded == 1 + 1 + 1 + 2
    assert [(beat.region, beat.last) for beat in result.outputs[:5]] == [
        (1, 0), (1, 1), (2, 0), (2, 0), (3, 1)]
    assert len(result.outputs) == 5 + 1536
    assert result.outputs[-1].last == 1
    assert sum(beat.last for beat in result.outputs) == 3
    assert [record.ended for record in result.records] == [
        "full", "tlast", "interrupted", "tlast", "full"]


def test_uncaptured_baseline_is_refused():
    beats = [Beat(0, 1, 1, pack_bins([[1, 1]] * 4))]
    with pytest.raises(AssertionError):
        run_stream(beats, [Settings()])


# CASE FILES

def test_cases_regenerate_identically(tmp_path):
    subprocess.run([sys.executable, str(HERE / "gen_cases.py"), "--output", str(tmp_path),
                    "--quiet"], check=True)
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated == sorted(path.name for path in CASES.iterdir() if path.is_dir())
    for name in generated:
        files = sorted(path.name for path in (tmp_path / name).iterdir())
        assert files == sorted(path.name for path in (CASES / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, CASES / name, files,
                                                   shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


@pytest.mark.parametrize("name", ["basic", "regions", "tracker", "gauge", "short"])
def test_case_files_reproduce(name):
    beats, settings, expected = model.read_case(CASES / name)
    counts = model.read_hex(CASES / name / "count.hex")
    config = model.read_hex(CASES / name / "cfg.hex")
    assert counts == [len(beats), len(expected), len(settings)]
    assert sum(config[6::8]) == len(beats)
    assert run_stream(beats, settings).outputs == expected


# WIDTH CHECK

@pytest.mark.parametrize("drop_bits, status", [(0, 0), (1, 1)])
def test_width_check(drop_bits, status):
    result = subprocess.run([sys.executable, str(HERE / "check_widths.py"),
                             "--drop-bits", str(drop_bits)], capture_output=True, text=True)
    assert result.returncode == status, result.stdout
