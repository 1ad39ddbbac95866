import math

import numpy as np

from fwt_model import BRANCHES, CENTRE, W_SEQUENCE, pilot_carriers, sat


class Path:
    def __init__(self, delay, gains):
        self.delay = delay          # samples after the symbol's useful start
        self.gains = gains          # complex gain of each branch


class Channel:
    """Multipath channel of the eight branches and the FFT array behind it.

    start_of(l) gives P_l, the absolute sample at which the useful part of
    symbol l arrives on the first path.
    """

    def __init__(self, paths, start_of, gain=700.0, noise=0.0, seed=1, scale_of=None):
        self.paths = paths
        self.start_of = start_of
        self.gain = gain
        self.noise = noise
        self.rng = np.random.default_rng(seed)
        self.scale_of = scale_of or (lambda symbol: 1.0)

    def response(self, carriers, symbol, window_start, branch):
        offset = np.asarray(carriers, dtype=float) - CENTRE
        total = np.zeros(len(carriers), dtype=complex)
        for path in self.paths:
            delay = self.start_of(symbol) + path.delay - window_start
            total += path.gains[branch] * np.exp(-2j * math.pi * offset * delay / 2048)
        return total

    def pilots(self, symbol, phase, window_start):
        """12-bit I and Q of every scattered pilot of every branch."""
        carriers = pilot_carriers(phase)
        boost = np.array([4.0 / 3.0 * (1 - 2 * W_SEQUENCE[k]) for k in carriers])
        scale = self.gain * self.scale_of(symbol)
        values = []
        for branch in range(BRANCHES):
            y = scale * boost * self.response(carriers, symbol, window_start, branch)
            if self.noise:
                y = y + self.noise * (self.rng.standard_normal(len(y)) + 1j * self.rng.standard_normal(len(y)))
            values.append([(quantise(v.real), quantise(v.imag)) for v in y])
        return values


def quantise(value):
    return sat(math.floor(value + 0.5), 12)


def three_path_gains(seed):
    """Per-branch gains of a three-path channel, main path strongest."""
    rng = np.random.default_rng(seed)
    levels = (1.0, 0.5, 0.3)
    paths = []
    for level in levels:
        magnitude = level * (0.8 + 0.4 * rng.random(BRANCHES))
        phase = 2 * math.pi * rng.random(BRANCHES)
        paths.append(list(magnitude * np.exp(1j * phase)))
    return paths
