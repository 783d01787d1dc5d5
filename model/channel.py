"""DVD and CD read-channel stimulus: RLL(2,10) data through a Gaussian optical transition response."""

import math

import numpy as np

SAMPLE_RATE = 230e6
DVD_8X = 209.28e6
DVD_1X = 26.16e6
CD_1X = 4.3218e6
SYNC_PERIOD = 1488
SHORTEST = 3
LONGEST = 11

_erf = np.frompyfunc(math.erf, 1, 1)


class Frame:
    """Frame length in channel bits and the runs of the sync that opens it.

    long_pairs lets the data hold two runs of 10T or 11T in a row, as EFM data can, except an 11T after
    an 11T (EFM's merging bits keep the sync pattern of two 11T runs out of the data), across the sync
    too. long_share, if given, is the share of the weight of 10T and 11T among the run lengths (some 4.5%
    by default). decay, if given, is the ratio of each run length's weight to the one below it (exp(-0.35),
    about 0.70, by default), and then 11T takes the weight of every length past 10T as well, as if longer
    runs were cut to the longest legal one. beside maps a sync's number, counted from the first sync the generator writes, to the
    lengths of the data runs just before and just after it (None leaves a side free).
    """

    def __init__(self, length, sync, long_pairs=False, long_share=None, beside=None, decay=None):
        self.length = length
        self.sync = list(sync)
        self.long_pairs = long_pairs
        self.long_share = long_share
        self.beside = dict(beside or {})
        self.decay = decay
        assert sum(self.sync) + SHORTEST <= length
        assert long_share is None or 0 < long_share < 1
        assert decay is None or (0 < decay < 1 and long_share is None)
        for before, after in self.beside.values():
            assert sum(self.sync) + sum(run or SHORTEST for run in (before, after)) + SHORTEST <= length


DVD = Frame(SYNC_PERIOD, (14, 4))
CD = Frame(588, (11, 11))
# CD frames whose data holds pairs of long runs, with 10T and 11T about one run in ten
CD_LONG_PAIRS = Frame(588, (11, 11), long_pairs=True, long_share=0.1)


class Channel:
    """Read-signal parameters: times in channel bit periods T, levels in LSB, noise_filter in samples."""

    def __init__(self, bit_rate=DVD_8X, pw50=3.4, amplitude=88.0, noise=3.5, noise_filter=0.0,
                 jitter=0.03, asymmetry=0.04, phase=0.37, frame=DVD):
        self.frame = frame
        self.period = SAMPLE_RATE / bit_rate
        self.pw50 = pw50
        self.amplitude = amplitude
        self.noise = noise
        self.noise_filter = noise_filter
        self.jitter = jitter
        self.asymmetry = asymmetry
        self.phase = phase


def run_lengths(symbols, rng, frame=DVD):
    """Run lengths of 3T to 11T, shortest most often, in frames that each open with the sync runs.

    The stream starts at a random run boundary of the first frame.
    """
    runs = []
    for index in range(-(-symbols // frame.length) + 1):
        runs += frame.sync + frame_data(frame, rng, index)
    ends = np.cumsum(runs)
    first = int(np.searchsorted(ends, rng.integers(frame.length), side="right"))
    return np.array(runs[first:])


def frame_data(frame, rng, index=0):
    """Data runs that fill frame index after its sync exactly, never leaving 1 or 2 bits to fill.

    Where the sync is made of runs that data can also have (CD), runs of 10T and 11T are kept apart
    from each other and from the sync, because two of them in a row read as a sync and move the mark,
    unless the frame has long_pairs. Then only an 11T after an 11T is left out, within the data and
    against the sync on either side. Runs that frame.beside places next to a sync are set as given, and
    the random runs keep the same rules against them as against the sync.
    """
    lengths = np.arange(SHORTEST, LONGEST + 1)
    weights = np.exp(-0.35 * (lengths - SHORTEST))
    if frame.decay is not None:
        weights = frame.decay ** (lengths - SHORTEST)
        weights[-1] /= 1 - frame.decay
    long_run = lengths >= LONGEST - 1
    if frame.long_share is not None:
        scale = frame.long_share / (1 - frame.long_share) * weights[~long_run].sum() / weights[long_run].sum()
        weights = np.where(long_run, weights * scale, weights)
    apart = max(frame.sync) <= LONGEST and not frame.long_pairs
    longest = lengths == LONGEST

    after = frame.beside.get(index, (None, None))[1]
    before = frame.beside.get(index + 1, (None, None))[0]
    runs = [after] if after else []
    left = frame.length - sum(frame.sync) - sum(runs) - (before or 0)
    previous = runs[-1] if runs else frame.sync[-1]
    previous_long = previous >= LONGEST - 1
    following = before or frame.sync[0]
    while left:
        closing = lengths == left
        allowed = closing | (lengths <= left - SHORTEST)
        if apart:
            allowed &= ~long_run if previous_long else ~(long_run & closing)
        elif frame.long_pairs:
            if previous == LONGEST:
                allowed &= ~longest
            if following == LONGEST:
                allowed &= ~(longest & closing)
        chance = np.where(allowed, weights, 0.0)
        run = int(rng.choice(lengths, p=chance / chance.sum()))
        runs.append(run)
        left -= run
        previous_long = run >= LONGEST - 1
        previous = run
    return runs + ([before] if before else [])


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

    runs = run_lengths(symbols, rng, channel.frame)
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
