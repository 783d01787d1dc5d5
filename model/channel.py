"""DVD read-channel stimulus: RLL(2,10) data through a Gaussian optical transition response."""

import math

import numpy as np

SAMPLE_RATE = 230e6
DVD_8X = 209.28e6
DVD_1X = 26.16e6
SYNC_PERIOD = 1488

_erf = np.frompyfunc(math.erf, 1, 1)


class Channel:
    """Read-signal parameters: times in channel bit periods T, levels in LSB, noise_filter in samples."""

    def __init__(self, bit_rate=DVD_8X, pw50=3.4, amplitude=88.0, noise=3.5, noise_filter=0.0,
                 jitter=0.03, asymmetry=0.04, phase=0.37):
        self.period = SAMPLE_RATE / bit_rate
        self.pw50 = pw50
        self.amplitude = amplitude
        self.noise = noise
        self.noise_filter = noise_filter
        self.jitter = jitter
        self.asymmetry = asymmetry
        self.phase = phase


def run_lengths(symbols, rng):
    """Run lengths of 3T to 11T, shortest most often, with a 14T + 4T sync every frame."""
    lengths = np.arange(3, 12)
    weights = np.exp(-0.35 * (lengths - 3))
    weights /= weights.sum()
    runs = []
    total = 0
    next_sync = SYNC_PERIOD // 2
    while total < symbols:
        if total >= next_sync:
            runs += [14, 4]
            total += 18
            next_sync += SYNC_PERIOD
            continue
        run = int(rng.choice(lengths, p=weights))
        runs.append(run)
        total += run
    return np.array(runs)


class Truth:
    """Transmitted symbols, with the time of symbol 0 in samples."""

    def __init__(self, levels, origin, period):
        self.levels = levels
        self.origin = origin
        self.period = period
        self.channel_bits = np.concatenate(([0], (levels[1:] != levels[:-1]).astype(np.int64)))

    def symbol_at(self, time):
        return int(math.floor((time - self.origin) / self.period))


def read_signal(samples, channel, rng):
    """Noise-free analog read signal at the sample instants, and the transmitted symbols."""
    period = channel.period
    sigma = channel.pw50 / 2.3548 * period
    reach = int(math.ceil(8 * sigma)) + 2
    origin = -(2 * reach + channel.phase * period)
    symbols = int(math.ceil((samples - origin) / period)) + 2

    runs = run_lengths(symbols, rng)
    levels = np.repeat(np.arange(len(runs)) % 2, runs)[:symbols]
    if rng.random() < 0.5:
        levels = 1 - levels
    edges = np.nonzero(levels[1:] != levels[:-1])[0] + 1
    rising = levels[edges] == 1

    # transition instants
    times = origin + edges * period
    times += rng.normal(0.0, channel.jitter * period, len(edges))
    times += np.where(rising, -0.5, 0.5) * channel.asymmetry * period
    steps = np.where(rising, 2.0, -2.0)

    # ideal steps, then the smooth part near each transition
    first = np.ceil(times).astype(np.int64)
    signal = _cumulative_steps(samples, levels[0], first, steps)

    offsets = np.arange(-reach, reach + 1)
    index = first[:, None] + offsets[None, :]
    distance = (index - times[:, None]) / (sigma * math.sqrt(2.0))
    smooth = 0.5 * (1.0 + _erf(distance).astype(np.float64))
    correction = steps[:, None] * (smooth - (index >= times[:, None]))
    keep = (index >= 0) & (index < samples)
    np.add.at(signal, index[keep], correction[keep])

    return signal * channel.amplitude, Truth(levels, origin, period)


def _cumulative_steps(samples, first_level, first, steps):
    delta = np.zeros(samples + 1)
    np.add.at(delta, np.clip(first, 0, samples), steps)
    return (2.0 * first_level - 1.0) + np.cumsum(delta)[:samples]


def noise_samples(samples, channel, rng):
    noise = rng.normal(0.0, 1.0, samples)
    if channel.noise_filter > 0:
        width = int(math.ceil(4 * channel.noise_filter))
        kernel = np.exp(-0.5 * (np.arange(-width, width + 1) / channel.noise_filter) ** 2)
        noise = np.convolve(noise, kernel, mode="same")
        noise /= noise.std()
    return channel.noise * noise


def quantize(signal):
    return np.clip(np.round(signal), -128, 127).astype(np.int64)


class Stream:
    """AFE pairs of one case, with the truth behind them."""

    def __init__(self, cycles, channel, seed):
        self.rng = np.random.default_rng(seed)
        self.channel = channel
        self.cycles = cycles
        self.analog, self.truth = read_signal(2 * cycles, channel, self.rng)
        self.noise = noise_samples(2 * cycles, channel, self.rng)
        self.valid = np.ones(cycles, dtype=bool)
        self.gain = np.ones(2 * cycles)
        self.burst_noise = np.zeros(2 * cycles)

    def blank(self, first_cycle, length):
        self.valid[first_cycle:first_cycle + length] = False

    def dropout(self, first_cycle, length, level=0.02):
        self.gain[2 * first_cycle:2 * (first_cycle + length)] = level

    def burst(self, first_cycle, length, level=40.0):
        span = slice(2 * first_cycle, 2 * (first_cycle + length))
        self.gain[span] = 0.0
        self.burst_noise[span] = self.rng.normal(0.0, level, 2 * length)

    def pairs(self):
        samples = quantize(self.analog * self.gain + self.burst_noise + self.noise)
        samples[np.repeat(~self.valid, 2)] = 0
        return self.valid.astype(np.int64), samples[0::2], samples[1::2]
