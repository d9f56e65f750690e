import numpy as np

TURN = 65536
CORE_ANGLES = (None, 0.0, 2 * np.pi / 3, 4 * np.pi / 3)    # core 0 is central


def rayleigh(rng, count, rms):
    return (rng.standard_normal(count) + 1j * rng.standard_normal(count)) * rms / np.sqrt(2)


def bumps(count, centres, widths, heights):
    position = np.arange(count)
    profile = np.zeros(count)
    for centre, width, height in zip(centres, widths, heights):
        profile += height * np.exp(-0.5 * ((position - centre) / width) ** 2)
    return profile


def core_slopes(axial, curvature, direction):
    # Phase slope per bin (2^-16 turn) of the four cores of a bent, stretched fiber.
    slopes = np.zeros((4, len(axial)))
    for core, angle in enumerate(CORE_ANGLES):
        slopes[core] = axial
        if angle is not None:
            slopes[core] += curvature * np.cos(direction - angle)
    return slopes


def profile(count, sweep, peak=450.0):
    # Slopes of the four cores for one loading of the fiber.
    axial = bumps(count, [0.3 * count, 0.7 * count], [0.08 * count, 0.12 * count],
                  [0.4 * peak * (1 + sweep % 3), -0.3 * peak])
    curvature = bumps(count, [0.5 * count, 0.15 * count], [0.1 * count, 0.05 * count],
                      [peak, -0.6 * peak * (sweep % 2)])
    return core_slopes(axial, curvature, 0.4 + 0.3 * sweep)


def phase_from_slopes(slopes):
    return np.cumsum(slopes, axis=-1)


def rotate(signal, phase):
    return signal * np.exp(2j * np.pi * np.asarray(phase) / TURN)


def to_bins(signal):
    # Complex samples to 16-bit (I, Q) pairs, saturated.
    parts = np.stack([np.real(signal), np.imag(signal)], axis=-1)
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


class Fiber:
    def __init__(self, rng, count, rms=6000.0, loss=0.3):
        envelope = np.linspace(1.0, 1.0 - loss, count)
        self.count = count
        self.reflection = np.stack([rayleigh(rng, count, rms) * envelope
                                    for _ in range(4)])

    def capture(self, rng, noise):
        return self.reflection + np.stack([rayleigh(rng, self.count, noise)
                                           for _ in range(4)])

    def measure(self, rng, phase, noise, gain=None):
        signal = rotate(self.reflection, phase)
        if gain is not None:
            signal = signal * gain
        return signal + np.stack([rayleigh(rng, self.count, noise)
                                  for _ in range(4)])


def splice(count, position, jump, loss_bins=20, loss=0.01):
    # Phase offset and amplitude gain of a splice starting at position.
    phase = np.where(np.arange(count) >= position, jump, 0.0)
    gain = np.ones(count)
    gain[position:position + loss_bins] = loss
    return phase, gain
