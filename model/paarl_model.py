#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field
from pathlib import Path

# The BLAS thread pool is never used here, and idle workers still spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

CORES = 4
BINS = 1536
WINDOW = 16

CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1)

KIND_PROCESSING = 0
KIND_CAPTURE = 1

FLAG_FILL = 1
FLAG_LOW = 2
FLAG_DISCONTINUITY = 4
FLAG_CLIPPED = 8


# ARITHMETIC HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap16(value):
    return wrap(value, 16)


def check_signed(name, value, bits):
    array = np.asarray(value)
    if array.size == 0:
        return
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if array.min() < low or array.max() > high:
        raise AssertionError(f"{name} leaves its {bits}-bit signed range")


def check_unsigned(name, value, bits):
    array = np.asarray(value)
    if array.size == 0:
        return
    if array.min() < 0 or array.max() >= (1 << bits):
        raise AssertionError(f"{name} leaves its {bits}-bit unsigned range")


def window_sum(values):
    # Sum over k = max(0, n-15) .. n along axis 0.
    total = np.cumsum(values, axis=0)
    result = total.copy()
    result[WINDOW:] -= total[:-WINDOW]
    return result


# SETTINGS

@dataclass(frozen=True)
class Settings:
    threshold: int = 0x2000
    floor: int = 0x100
    gauge: int = 7
    scale: int = 0x1000
    gain: int = 3
    kind: int = KIND_PROCESSING

    @classmethod
    def from_registers(cls, kind, threshold, floor, gauge, scale, gain):
        return cls(threshold=threshold & 0xFFFF, floor=floor & 0xFFFFFF,
                   gauge=gauge & 0xF, scale=scale & 0xFFFF, gain=gain & 0x7,
                   kind=kind)

    @property
    def gauge_length(self):
        return self.gauge + 1

    def registers(self):
        return [self.kind, self.threshold, self.floor, self.gauge,
                self.scale, self.gain]


# DATAPATH STAGES

def mixer(bins, baseline):
    xi, xq = bins[:, 0], bins[:, 1]
    bi, bq = baseline[:, 0], baseline[:, 1]
    check_signed("bin", bins, 16)
    check_signed("baseline", baseline, 16)

    product = np.stack([xi * bi + xq * bq, xq * bi - xi * bq], axis=1)
    check_signed("mixer product", product, 33)

    mixed = (product + (1 << 12)) >> 13
    check_signed("P", mixed, 20)
    return mixed


def lag_product(mixed):
    rounded = (mixed + 2) >> 2
    check_signed("R", rounded, 18)

    ri, rq = rounded[1:, 0], rounded[1:, 1]
    last_i, last_q = rounded[:-1, 0], rounded[:-1, 1]
    lag = np.stack([ri * last_i + rq * last_q, rq * last_i - ri * last_q], axis=1)
    check_signed("L", lag, 35)

    full = np.zeros_like(mixed)
    full[1:] = lag
    return rounded, full


def significant_bits(values):
    # Two's-complement width without redundant sign bits.
    values = np.asarray(values, dtype=np.int64)
    magnitude = np.where(values < 0, ~values, values)
    width = np.frexp(magnitude)[1].astype(np.int64)

    # Above 2^53 the conversion to float can round up to the next power of
    # two, so take one off where the top bit is not set.
    width -= (width > 0) & ((magnitude >> np.maximum(width - 1, 0)) == 0)
    return width + 1


def normalize(lag_window):
    # Common right shift that brings both parts into 23 bits.
    widest = np.maximum(significant_bits(lag_window[:, 0]),
                        significant_bits(lag_window[:, 1]))
    shift = np.maximum(widest - 23, 0)
    if shift.max(initial=0) > 16:
        raise AssertionError("LS shift exceeds 16")
    normalized = lag_window >> shift[:, None]
    check_signed("normalized LS", normalized, 23)
    return normalized, shift


def cordic(x_in, y_in):
    x_in = np.asarray(x_in, dtype=np.int64)
    y_in = np.asarray(y_in, dtype=np.int64)
    check_signed("CORDIC X", x_in, 24)
    check_signed("CORDIC Y", y_in, 24)

    x = x_in * 4
    y = y_in * 4
    z = np.zeros_like(x)

    # quadrant fold
    upper = (x < 0) & (y >= 0)
    lower = (x < 0) & (y < 0)
    x, y, z = (np.where(upper, y, np.where(lower, -y, x)),
               np.where(upper, -x, np.where(lower, x, y)),
               np.where(upper, 65536, np.where(lower, -65536, z)))

    # vectoring iterations
    for i, angle in enumerate(CORDIC_ANGLES):
        check_signed("CORDIC x", x, 28)
        check_signed("CORDIC y", y, 28)
        check_signed("CORDIC z", z, 20)
        up = y >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + angle, z - angle))
    check_signed("CORDIC x", x, 28)
    check_signed("CORDIC y", y, 28)
    check_signed("CORDIC z", z, 20)

    phase = wrap16((z + 2) >> 2)
    magnitude = x >> 2
    check_unsigned("CORDIC magnitude", magnitude, 24)
    return phase, magnitude


@dataclass
class TrackerTrace:
    error: np.ndarray
    over: np.ndarray
    discontinuity: np.ndarray
    slope: np.ndarray
    step: np.ndarray
    unwrapped: np.ndarray


def tracker(phase, shift, low, threshold, gain, holdoff=False):
    count = len(phase)
    error = np.zeros(count, dtype=np.int64)
    over = np.zeros(count, dtype=bool)
    discontinuity = np.zeros(count, dtype=bool)
    slope = np.zeros(count, dtype=np.int64)
    step = np.zeros(count, dtype=np.int64)
    unwrapped = np.zeros(count, dtype=np.int64)

    phase = [int(v) for v in phase]
    shift = [int(v) for v in shift]
    low = [bool(v) for v in low]

    slope_now = 0
    total = 0
    reseeded = False
    for n in range(1, count):
        measured = wrap16(phase[n] - phase[n - 1])
        e = wrap16(measured - slope_now)
        is_over = abs(e) > threshold

        # B0 hold-off ignores the threshold in the bin after a reseed
        if holdoff and reseeded:
            reseed = low[n]
        else:
            reseed = is_over or low[n]

        if reseed:
            slope_now = shift[n]
            step_now = shift[n]
        else:
            step_now = slope_now + e
            slope_now = wrap16(slope_now + (e >> gain))
        total = (total + step_now) & ((1 << 22) - 1)

        error[n] = e
        over[n] = is_over
        discontinuity[n] = reseed
        slope[n] = slope_now
        step[n] = step_now
        unwrapped[n] = total
        reseeded = reseed

    check_signed("step", step, 17)
    check_signed("V", slope, 16)
    return TrackerTrace(error, over, discontinuity, slope, step, unwrapped)


def gauge_strain(unwrapped, gauge_length, scale):
    count = len(unwrapped)
    earlier = np.zeros(count, dtype=np.int64)
    if count > gauge_length:
        earlier[gauge_length:] = unwrapped[:-gauge_length]
    difference = wrap(unwrapped - earlier, 22)

    product = difference * scale
    check_signed("G*K", product, 38)
    rounded = (product + (1 << 15)) >> 16
    strain = np.clip(rounded, -32768, 32767)
    return difference, rounded, strain, strain != rounded


# REGION OF ONE CORE

@dataclass
class CoreResult:
    strain: np.ndarray
    flags: np.ndarray
    mixed: np.ndarray = field(repr=False)
    window: np.ndarray = field(repr=False)
    lag_window: np.ndarray = field(repr=False)
    normalization: np.ndarray = field(repr=False)
    phase: np.ndarray = field(repr=False)
    amplitude: np.ndarray = field(repr=False)
    shift: np.ndarray = field(repr=False)
    low: np.ndarray = field(repr=False)
    track: TrackerTrace = field(repr=False)
    difference: np.ndarray = field(repr=False)
    rounded: np.ndarray = field(repr=False)


def process_core(bins, baseline, settings, holdoff=False, mixer_stage=None,
                 lag_stage=None):
    bins = np.asarray(bins, dtype=np.int64).reshape(-1, 2)
    baseline = np.asarray(baseline, dtype=np.int64).reshape(-1, 2)
    count = len(bins)
    gauge_length = settings.gauge_length

    mixed = (mixer_stage or mixer)(bins, baseline)
    window = window_sum(mixed)
    check_signed("S", window, 24)
    if np.abs(window).max(initial=0) > (1 << 22):
        raise AssertionError("|S| exceeds 2^22")

    _, lag = (lag_stage or lag_product)(mixed)
    lag_window = window_sum(lag)
    check_signed("LS", lag_window, 39)
    normalized, normalization = normalize(lag_window)

    phase, amplitude = cordic(window[:, 0], window[:, 1])
    shift, _ = cordic(normalized[:, 0], normalized[:, 1])
    low = amplitude < settings.floor

    track = tracker(phase, shift, low, settings.threshold, settings.gain,
                    holdoff)
    difference, rounded, strain, clipped = gauge_strain(
        track.unwrapped, gauge_length, settings.scale)

    # flags
    index = np.arange(count)
    fill = index < gauge_length + WINDOW - 1
    low_flag = low.copy()
    if count > gauge_length:
        low_flag[gauge_length:] |= low[:-gauge_length]
    discontinuity_flag = np.zeros(count, dtype=bool)
    for delay in range(min(gauge_length, count)):
        discontinuity_flag[delay:] |= track.discontinuity[:count - delay]

    flags = (fill * FLAG_FILL + low_flag * FLAG_LOW
             + discontinuity_flag * FLAG_DISCONTINUITY
             + clipped * FLAG_CLIPPED).astype(np.int64)
    return CoreResult(strain, flags, mixed, window, lag_window, normalization,
                      phase, amplitude, shift, low, track, difference, rounded)


# STREAM FRAMING

@dataclass(frozen=True)
class Beat:
    region: int
    first: int
    last: int
    data: int


@dataclass(frozen=True)
class OutBeat:
    region: int
    last: int
    user: int
    data: int


@dataclass
class RegionRecord:
    region: int
    kind: int
    length: int
    ended: str                  # tlast, full, interrupted or stream end
    cores: list = field(default_factory=list, repr=False)


@dataclass
class StreamResult:
    outputs: list
    records: list
    discarded: int
    baseline: np.ndarray = field(repr=False)
    captured: np.ndarray = field(repr=False)


def unpack_bins(data):
    bins = np.zeros((CORES, 2), dtype=np.int64)
    for core in range(CORES):
        word = (data >> (32 * core)) & 0xFFFFFFFF
        bins[core, 0] = wrap(word >> 16, 16)
        bins[core, 1] = wrap(word & 0xFFFF, 16)
    return bins


def pack_bins(bins):
    data = 0
    for core in range(CORES):
        i, q = int(bins[core][0]), int(bins[core][1])
        data |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * core)
    return data


def run_stream(beats, settings, holdoff=False, baseline=None, captured=None):
    if baseline is None:
        baseline = np.zeros((CORES, BINS, 2), dtype=np.int64)
    if captured is None:
        captured = np.zeros((CORES, BINS), dtype=bool)
    outputs = []
    records = []
    discarded = 0
    current = None              # [region id, list of bins]

    def close(ended):
        region, collected = current
        kind = settings[region].kind
        length = len(collected)
        record = RegionRecord(region, kind, length, ended)
        records.append(record)
        data = np.array(collected, dtype=np.int64).reshape(length, CORES, 2)

        if kind == KIND_CAPTURE:
            baseline[:, :length] = data.transpose(1, 0, 2)
            captured[:, :length] = True
            return

        if not captured[:, :length].all():
            raise AssertionError(f"region {region} reads an uncaptured baseline bin")
        strain = np.zeros((CORES, length), dtype=np.int64)
        flags = np.zeros((CORES, length), dtype=np.int64)
        for core in range(CORES):
            result = process_core(data[:, core], baseline[core, :length],
                                  settings[region], holdoff)
            record.cores.append(result)
            strain[core] = result.strain
            flags[core] = result.flags
        for n in range(length):
            word = 0
            user = 0
            for core in range(CORES):
                word |= (int(strain[core, n]) & 0xFFFF) << (16 * core)
                user |= int(flags[core, n]) << (4 * core)
            last = int(n == length - 1 and ended in ("tlast", "full"))
            outputs.append(OutBeat(region, last, user, word))

    for beat in beats:
        if beat.first:
            if current is not None:
                close("interrupted")
            current = [beat.region, []]
        elif current is None:
            discarded += 1
            continue

        current[1].append(unpack_bins(beat.data))
        if beat.last:
            close("tlast")
            current = None
        elif len(current[1]) == BINS:
            close("full")
            current = None

    if current is not None:
        close("stream end")
    return StreamResult(outputs, records, discarded, baseline, captured)


# CASE FILES

CONFIG_WORDS = 8


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_case(folder):
    folder = Path(folder)
    config = read_hex(folder / "cfg.hex")
    settings = []
    for start in range(0, len(config), CONFIG_WORDS):
        words = config[start:start + CONFIG_WORDS]
        settings.append(Settings.from_registers(*words[:6]))
    beats = []
    for word in read_hex(folder / "in.hex"):
        beats.append(Beat(region=(word >> 136) & 0xFF,
                          first=(word >> 128) & 1,
                          last=(word >> 129) & 1,
                          data=word & ((1 << 128) - 1)))
    expected = []
    for word in read_hex(folder / "out.hex"):
        expected.append(OutBeat(region=(word >> 88) & 0xFF,
                                last=(word >> 80) & 1,
                                user=(word >> 64) & 0xFFFF,
                                data=word & ((1 << 64) - 1)))
    return beats, settings, expected


def format_in(beat):
    word = (beat.region << 136) | (beat.last << 129) | (beat.first << 128) | beat.data
    return f"{word:036x}"


def format_out(beat):
    word = (beat.region << 88) | (beat.last << 80) | (beat.user << 64) | beat.data
    return f"{word:024x}"


def main():
    parser = argparse.ArgumentParser(
        description="Run case folders through the model and compare with out.hex.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--holdoff", action="store_true",
                        help="B0 reseed hold-off")
    arguments = parser.parse_args()

    failed = 0
    for folder in arguments.cases:
        beats, settings, expected = read_case(folder)
        result = run_stream(beats, settings, holdoff=arguments.holdoff)
        mismatches = sum(a != b for a, b in zip(result.outputs, expected))
        mismatches += abs(len(result.outputs) - len(expected))
        print(f"{folder.name}: {len(result.outputs)} beats, {mismatches} mismatches")
        failed += mismatches != 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
