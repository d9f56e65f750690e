#!/usr/bin/env python3
import argparse
import math
import os
import sys

# The BLAS thread pool is never used here, and idle workers still spin.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import fiber
from paarl_model import (CORDIC_ANGLES, CORES, WINDOW, Settings, check_signed,
                         lag_product, process_core, window_sum)

TURN = 65536
RADIAN = TURN / (2 * math.pi)
GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(len(CORDIC_ANGLES)))


# WORST-CASE ERROR TERMS

# Window sum error from rounding P, 16 terms of at most 0.5 in each part (S units).
MIXER_ERROR = 16 * 0.5 * math.sqrt(2)

# CORDIC truncation: every shift floors both parts, an error below sqrt(2) internal
# units, which the later iterations scale. Referred to the input in S units.
CORDIC_ERROR = sum(math.sqrt(2) * math.prod(math.sqrt(1 + 4.0 ** -j)
                                            for j in range(i + 1, len(CORDIC_ANGLES)))
                   for i in range(len(CORDIC_ANGLES))) / (4 * GAIN)

# Angle terms that do not depend on the amplitude (LSB): table rounding,
# residual after the last iteration, final rounding of z.
TABLE_ERROR = sum(abs(a - math.atan(2.0 ** -i) * 4 * RADIAN)
                  for i, a in enumerate(CORDIC_ANGLES)) / 4
ANGLE_FLOOR = TABLE_ERROR + math.atan(2.0 ** -(len(CORDIC_ANGLES) - 1)) * RADIAN + 0.5

# Amplitude (magnitude LSB): mixer and CORDIC errors through the gain, final shift.
AMPLITUDE_BOUND = GAIN * MIXER_ERROR + GAIN * CORDIC_ERROR + 1

# Predicted rms (LSB) of the CORDIC angle alone, and the variance across the angle
# of the window sum (uniform rounding of 16 P terms) and of the floored CORDIC
# shifts, referred to its input. The measured mean square may exceed the prediction
# by half at most.
CORDIC_RMS = 0.5
CORDIC_VARIANCE = 0.11
SUM_RMS = math.sqrt(16 / 12 + CORDIC_VARIANCE)
AMPLITUDE_VARIANCE = (GAIN * SUM_RMS) ** 2 + 1.0
RMS_RATIO = 1.5

# Error of one part of R against P/4: rounding P to an integer (0.125 after the
# division) and R at quarter steps (-1/4, 0, 1/4 or 1/2). Worst case and mean square.
R_ERROR = 0.5 + 0.125
R_SQUARE = 3 / 32 + 1 / 192


def wrap_float(value, span=TURN):
    return (np.asarray(value) + span / 2) % span - span / 2


# FLOATING-POINT REFERENCE

def complex_bins(bins):
    return bins[..., 0] + 1j * bins[..., 1]


def float_core(x, b, settings, discontinuity):
    mixed = x * np.conj(b) / 2 ** 13
    window = window_sum(mixed)

    rounded = mixed / 4
    lag = np.zeros_like(mixed)
    lag[1:] = rounded[1:] * np.conj(rounded[:-1])
    lag_window = window_sum(lag)

    phase = np.angle(window) * RADIAN
    shift = np.angle(lag_window) * RADIAN

    # replay the fixed-point reseed decisions so both unwrap the same bins
    count = len(x)
    unwrapped = np.zeros(count)
    slope = 0.0
    for n in range(1, count):
        if discontinuity[n]:
            slope = shift[n]
            step = shift[n]
        else:
            error = wrap_float(wrap_float(phase[n] - phase[n - 1]) - slope)
            step = slope + error
            slope = wrap_float(slope + error / 2 ** settings.gain)
        unwrapped[n] = unwrapped[n - 1] + step

    g = settings.gauge_length
    earlier = np.zeros(count)
    earlier[g:] = unwrapped[:-g]
    difference = unwrapped - earlier
    return dict(mixed=mixed, window=window, rounded=rounded, lag=lag,
                lag_window=lag_window, phase=phase,
                shift=shift, amplitude=np.abs(window) * GAIN,
                difference=difference, strain=difference * settings.scale / 2 ** 16)


def lag_error(rounded, lag_window):
    # Error of LS (LS units) from the rounding of P and R: the bound of its size,
    # and the bound and variance of its part across the angle of LS. Every R(m)
    # enters two products of the window, L(m) through conj R(m-1) and L(m+1)
    # through R(m+1). Along a smooth phase their parts across the angle largely
    # cancel, so that part is taken term by term.
    count = len(rounded)
    newest = np.arange(count)[:, None]
    index = newest - WINDOW + np.arange(WINDOW + 1)[None, :]
    own = (index >= 1) & (index >= newest - WINDOW + 1)
    following = (index >= 0) & (index < newest)
    own_factor = np.where(own, np.conj(rounded[np.clip(index - 1, 0, None)]), 0)
    following_factor = np.where(following, rounded[np.clip(index + 1, 0, count - 1)], 0)

    direction = lag_window / np.maximum(np.abs(lag_window), 1e-9)
    across = np.conj(direction)[:, None] * own_factor - direction[:, None] * np.conj(
        following_factor)
    products = own.sum(axis=1)

    # second-order term e(m) conj e(m-1) once per product
    worst = R_ERROR * math.sqrt(2)
    full = worst * (np.abs(own_factor) + np.abs(following_factor)).sum(axis=1) + (
        worst ** 2 * products)
    bound = worst * np.abs(across).sum(axis=1) + worst ** 2 * products
    variance = R_SQUARE * (np.abs(across) ** 2).sum(axis=1) + 2 * R_SQUARE ** 2 * products
    return full, bound, variance


# FIBERS

# Input level at or above which quantization must stay below a quarter of the
# fiber's own noise (dBFS, rms of the complex bin against 32768).
OPERATING_LEVEL = -28.0
NOISE_RATIO = 0.25

# The spectral shift is judged against the noise where the window amplitude
# reaches this level. Below it |R| is under about 10, and the rounding of R rather
# than the noise sets the shift, as it sets the phase there.
SHIFT_AMPLITUDE = 2 ** 10

FIBERS = [
    # seed, rms, noise, loading, splice, settings
    (11, 6000.0, 60.0, 0, None, dict(floor=0x400, gauge=7, scale=0xFFFF)),
    (12, 6000.0, 600.0, 1, 900, dict(floor=0x400, gauge=15, scale=0xFFFF)),
    (13, 1500.0, 30.0, 2, None, dict(floor=0x100, gauge=0, scale=0xFFFF)),
    (14, 1500.0, 150.0, 1, 400, dict(floor=0x100, gauge=7, scale=0x4000)),
    (15, 16000.0, 160.0, 2, None, dict(floor=0x1000, gauge=3, scale=0xFFFF)),
    (16, 400.0, 8.0, 0, 1200, dict(floor=0x40, gauge=7, scale=0xFFFF)),
]


def level(rms):
    return 20 * math.log10(rms / 32768)


def fiber_runs(drop_bits):
    def mixer_dropped(bins, baseline):
        xi, xq = bins[:, 0], bins[:, 1]
        bi, bq = baseline[:, 0], baseline[:, 1]
        product = np.stack([xi * bi + xq * bq, xq * bi - xi * bq], axis=1)
        shift = 13 + drop_bits
        mixed = ((product + (1 << (shift - 1))) >> shift) << drop_bits
        check_signed("P", mixed, 20)
        return mixed

    def lag_dropped(mixed):
        # P rounded to a multiple of 2^(2 + drop_bits) gives an R whose low
        # drop_bits bits are zero.
        shift = 2 + drop_bits
        return lag_product(((mixed + (1 << (shift - 1))) >> shift) << shift)

    count = 1536
    for seed, rms, noise, loading, splice_at, register in FIBERS:
        rng = np.random.default_rng(seed)
        line = fiber.Fiber(rng, count, rms=rms)
        baseline = fiber.to_bins(line.capture(rng, noise / 2))
        phase = fiber.phase_from_slopes(fiber.profile(count, loading))
        gain = np.ones(count)
        if splice_at is not None:
            jump, gain = fiber.splice(count, splice_at, 21000.0)
            phase = phase + jump
        bins = fiber.to_bins(line.measure(rng, phase, noise, gain))
        clean = fiber.rotate(line.reflection, phase) * gain
        settings = Settings(**register)
        for core in range(CORES):
            fixed = process_core(bins[core], baseline[core], settings,
                                 mixer_stage=mixer_dropped if drop_bits else None,
                                 lag_stage=lag_dropped if drop_bits else None)
            decisions = fixed.track.discontinuity
            reference = float_core(complex_bins(bins[core]), complex_bins(baseline[core]),
                                   settings, decisions)
            ideal = float_core(clean[core], line.reflection[core], settings, decisions)
            yield seed, settings, fixed, reference, ideal


# COMPARISON

STAGES = ("phase", "spectral shift", "amplitude", "gauge difference", "strain")
BANDS = (2 ** 6, 2 ** 8, 2 ** 10, 2 ** 12, 2 ** 14, 2 ** 16, 2 ** 18, 2 ** 24)


class Tally:
    def __init__(self):
        self.error = []
        self.ratio = []
        self.square = 0.0
        self.variance = 0.0
        self.noise = 0.0

    def add(self, error, bound, variance, noise):
        self.error.append(error)
        self.ratio.append(np.abs(error) / bound)
        self.square += float(np.sum(error ** 2))
        self.variance += float(np.sum(variance))
        self.noise += float(np.sum(noise ** 2))

    def summary(self):
        error = np.concatenate(self.error) if self.error else np.zeros(0)
        if not error.size:
            return dict(count=0, max=math.nan, rms=math.nan, bound=math.nan,
                        predicted=math.nan, noise=math.nan, share=math.nan)
        rms = math.sqrt(self.square / error.size)
        noise = math.sqrt(self.noise / error.size)
        return dict(count=error.size, max=float(np.abs(error).max()), rms=rms,
                    bound=float(np.concatenate(self.ratio).max()),
                    predicted=self.square / self.variance, noise=noise,
                    share=rms / noise if noise else math.inf)


def stage_errors(settings, fixed, reference, ideal):
    # Per stage: error, worst-case bound, predicted variance, and the float
    # model's own error against the noise-free fiber.
    count = len(fixed.strain)
    g = settings.gauge_length
    scale = settings.scale / 2 ** 16
    size = np.maximum(np.abs(reference["window"]), 1e-9)
    lag_size = np.abs(reference["lag_window"])
    lag_full, lag_bound, lag_variance = lag_error(reference["rounded"],
                                                  reference["lag_window"])

    # The shift to 23 bits floors both parts, an error below one LSB of the CORDIC
    # input, and scales the CORDIC error back to LS units.
    step = 2.0 ** fixed.normalization
    floored = fixed.normalization > 0
    lag_cordic = step * (math.sqrt(2) * floored + CORDIC_ERROR)
    lag_cordic_variance = step ** 2 * (floored / 3 + CORDIC_VARIANCE)

    def earlier(values):
        shifted = np.zeros(count)
        shifted[g:] = values[:-g]
        return shifted

    phase_bound = ANGLE_FLOOR + RADIAN * (MIXER_ERROR + CORDIC_ERROR) / np.maximum(
        size - MIXER_ERROR, 1e-9)
    phase_variance = CORDIC_RMS ** 2 + (RADIAN * SUM_RMS / size) ** 2
    difference_bound = phase_bound + earlier(phase_bound)
    difference_variance = phase_variance + earlier(phase_variance)
    shift_bound = ANGLE_FLOOR + RADIAN * (lag_bound + lag_cordic) / np.maximum(
        lag_size - lag_full - lag_cordic, 1e-9)
    shift_variance = CORDIC_RMS ** 2 + RADIAN ** 2 * (lag_variance + lag_cordic_variance) / (
        np.maximum(lag_size, 1e-9) ** 2)

    return {
        "phase": (wrap_float(fixed.phase - reference["phase"]), phase_bound, phase_variance,
                  wrap_float(reference["phase"] - ideal["phase"])),
        "spectral shift": (wrap_float(fixed.shift - reference["shift"]), shift_bound,
                           shift_variance, wrap_float(reference["shift"] - ideal["shift"])),
        "amplitude": (fixed.amplitude - reference["amplitude"],
                      np.full(count, AMPLITUDE_BOUND), np.full(count, AMPLITUDE_VARIANCE),
                      reference["amplitude"] - ideal["amplitude"]),
        "gauge difference": (fixed.difference - reference["difference"], difference_bound,
                             difference_variance,
                             reference["difference"] - ideal["difference"]),
        "strain": (fixed.strain - reference["strain"], scale * difference_bound + 0.5,
                   scale ** 2 * difference_variance + 1 / 12,
                   reference["strain"] - ideal["strain"]),
    }


def compare(drop_bits):
    tallies = {stage: Tally() for stage in STAGES}
    banded = ("phase", "spectral shift", "strain")
    bands = {(stage, low): Tally() for stage in banded for low in BANDS[:-1]}
    fibers = {(seed, stage): Tally() for seed, *_ in FIBERS for stage in STAGES}
    for seed, settings, fixed, reference, ideal in fiber_runs(drop_bits):
        stages = stage_errors(settings, fixed, reference, ideal)
        accepted = fixed.flags == 0
        for stage, values in stages.items():
            tallies[stage].add(*(value[accepted] for value in values))
            fibers[seed, stage].add(*(value[accepted] for value in values))

        # strain is banded by the weaker of its two windows
        amplitude = reference["amplitude"]
        g = settings.gauge_length
        weaker = amplitude.copy()
        weaker[g:] = np.minimum(amplitude[g:], amplitude[:-g])
        for low, high in zip(BANDS, BANDS[1:]):
            for stage in banded:
                key = weaker if stage == "strain" else amplitude
                pick = accepted & (key >= low) & (key < high)
                bands[stage, low].add(*(value[pick] for value in stages[stage]))
    return tallies, bands, fibers


# REPORT

def main():
    parser = argparse.ArgumentParser(
        description="Compare the fixed-point model with full-precision arithmetic.")
    parser.add_argument("--drop-bits", type=int, default=0,
                        help="drop this many more low bits of P and of R "
                             "(to see the check fail)")
    arguments = parser.parse_args()

    tallies, bands, fibers = compare(arguments.drop_bits)
    failures = []

    # errors per stage
    print(f"{'stage':<18}{'bins':>7}{'max':>10}{'rms':>9}{'max/bound':>11}{'ms/pred':>9}")
    for stage in STAGES:
        row = tallies[stage].summary()
        print(f"{stage:<18}{row['count']:7d}{row['max']:10.2f}{row['rms']:9.2f}"
              f"{row['bound']:11.2f}{row['predicted']:9.2f}")
        if not row["count"]:
            failures.append(f"{stage}: no unflagged bins")
        if not row["bound"] <= 1:
            failures.append(f"{stage}: a bin exceeds its worst-case bound")
        if not row["predicted"] <= RMS_RATIO:
            failures.append(f"{stage}: mean square {row['predicted']:.2f} times the prediction")

    # errors per amplitude band
    print()
    print(f"{'A from':<18}{'bins':>7}{'max':>10}{'rms':>9}{'noise':>9}{'rms/noise':>11}")
    for (stage, low), tally in bands.items():
        row = tally.summary()
        print(f"{stage + ' ' + str(low):<18}{row['count']:7d}{row['max']:10.2f}"
              f"{row['rms']:9.2f}{row['noise']:9.2f}{row['share']:11.3f}")
        if stage == "spectral shift" and low >= SHIFT_AMPLITUDE and row["count"]:
            if not row["share"] <= NOISE_RATIO:
                failures.append(f"spectral shift above A = {low}: {row['share']:.3f} of the noise")

    # quantization against the fiber's own noise
    print()
    print(f"{'fiber':<18}{'dBFS':>7}{'SNR':>6}{'bins':>7}"
          + "".join(f"{name:>12}" for name in ("phase", "amplitude", "gauge", "strain",
                                                "shift")))
    for seed, rms, noise, *_ in FIBERS:
        rows = [fibers[seed, stage].summary()
                for stage in ("phase", "amplitude", "gauge difference", "strain")]
        shift = fibers[seed, "spectral shift"].summary()
        print(f"{seed:<18}{level(rms):7.1f}{20 * math.log10(rms / noise):6.1f}"
              f"{rows[0]['count']:7d}" + "".join(f"{row['share']:12.3f}"
                                                  for row in rows + [shift]))
        if level(rms) >= OPERATING_LEVEL:
            for name, row in zip(("phase", "amplitude", "gauge", "strain"), rows):
                if not row["share"] <= NOISE_RATIO:
                    failures.append(f"fiber {seed} {name}: {row['share']:.3f} of the noise")

    print()
    print(f"phase bound {ANGLE_FLOOR:.2f} + {RADIAN * (MIXER_ERROR + CORDIC_ERROR):.0f}"
          f"/(|S| - {MIXER_ERROR:.1f}) LSB, amplitude bound {AMPLITUDE_BOUND:.1f} LSB")
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
