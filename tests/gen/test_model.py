#!/usr/bin/env python3
"""Self-test of the reference model: interpolator, NCO, start, pass 1, segments, defect level, workload, frame
rules, servo outputs and station 5, and of the channel generator's frames."""

import copy
import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "model"))

import butterwort_model as model  # noqa: E402
import channel  # noqa: E402
import make_cases  # noqa: E402
from channel import Channel, Stream  # noqa: E402

ONE = model.ONE
TWO = model.TWO


def lagrange6(xm1, x0, x1, x2, mu):
    """Six times the cubic Lagrange value through x at -1, 0, 1, 2, exactly."""
    t = Fraction(mu, 256)
    value = (-xm1 * t * (t - 1) * (t - 2) / 6 + x0 * (t + 1) * (t - 1) * (t - 2) / 2
             - x1 * (t + 1) * t * (t - 2) / 2 + x2 * (t + 1) * t * (t - 1) / 6)
    return 6 * value


def worst_interpolation_error(horner, trials=4000, seed=1):
    rng = random.Random(seed)
    worst = Fraction(0)
    for _ in range(trials):
        xs = [rng.randint(-128, 127) for _ in range(4)]
        mu = rng.randint(0, 255)
        y = horner(*model.farrow(*xs), mu, 0)
        worst = max(worst, abs(y - lagrange6(*xs, mu)))
    return worst


def stale_mu_horner(c3, c2, c1, c0, mu, offset):
    """Horner steps 2 and 3 with the mu of a later symbol, as in the fault of R1."""
    later = min(mu + 50, 255)
    h1 = c2 + ((c3 * mu) >> 8)
    h2 = c1 + ((h1 * later) >> 8)
    return c0 + ((h2 * later) >> 8) - offset


def correction_violations(nco, w16, pairs, v_limit, seed=2):
    """Pairs at which the instants disagree with the period and the sum of corrections."""
    rng = random.Random(seed)
    p = rng.randrange(0, w16)
    start = p
    instants = 0
    v_total = 0
    violations = 0
    for j in range(pairs):
        v = rng.randint(-v_limit, v_limit)
        placed, p = nco(p, v, w16)
        instants += len(placed)
        v_total += v
        if 2 * (j + 1) * ONE + p != start + instants * w16 + v_total:
            violations += 1
            start = 2 * (j + 1) * ONE + p - instants * w16 - v_total
        if p < 0 or len(placed) > 2 or any(not 0 <= position < TWO for position in placed):
            violations += 1
    return violations


def late_correction_nco(p_in, v, w16):
    """NCO that adds the correction after placing the instants, as in the fault of R2."""
    placed = []
    position = p_in
    while position < TWO and len(placed) < 2:
        placed.append(position)
        position += w16
    return placed, position - TWO + v


def bit_errors(words, reference, first, last):
    return sum(bin(words[i] ^ reference[i]).count("1") for i in range(first, last + 1))


def run_with(model_class, case):
    valid, data0, data1 = case.stream.pairs()
    registers = model.Registers(make_cases.TAPS)
    for station, reg, value in case.config:
        registers.write(station, reg, value)
    return model_class(registers).run(valid, data0, data1)


class StartIgnoresQueue(model.Model):
    """Start read that ignores the queue and always goes to ACQ."""

    def control(self, edge):
        if self.state != model.IDLE:
            return super().control(edge)
        queue, self.queue = self.queue, []
        read = super().control(edge)
        self.queue = queue
        return read


class StartHoldDecides(model.Model):
    """Start hold that ends with a replay decision like any later hold."""

    start_hold = property(lambda self: False, lambda self, value: None)


class PassOneWatchesOldest(model.Model):
    """Pass 1 that holds only inside the oldest queue entry."""

    def control(self, edge):
        if self.state != model.PASS1:
            return super().control(edge)
        queue, self.queue = self.queue, self.queue[:1]
        read = super().control(edge)
        self.queue = queue
        return read


class JoinedSegments(model.Model):
    """Slicer that never starts a segment."""

    segment = property(lambda self: 0, lambda self, value: None)


def start_case(blank_pair):
    """Short DVD 8x case with the level test off, so that only a blank makes word 0 a defect."""
    stream = Stream(3000, Channel(), seed=31)
    if blank_pair is not None:
        stream.blank(blank_pair, 1)
    return make_cases.Case("start", make_cases.finish(stream, 3000 - 700), [(1, 0x03, 0)])


def start_state(result):
    edge, distance, state = result.distances[0]
    first = result.pairs[0]
    return state, first.start and first.hold


def start_hold_end(result):
    """State and tags of the first word after the start hold, and the decisions up to it."""
    index = next(j for j, pair in enumerate(result.pairs) if pair.resume)
    pair = result.pairs[index]
    edge, distance, state = result.distances[index // 2]
    taken = [decision for decision in result.decisions if decision[1] <= pair.word]
    return state, pair.word, pair.acq, pair.deliver, pair.hold, taken


def pass_one_reads(result):
    """First pairs of the pass-1 reads, one list per pass."""
    passes = []
    for pair in result.pairs:
        if pair.half:
            continue
        if pair.pass_start:
            passes.append([])
        if pair.acq and not pair.deliver and not pair.load and passes:
            passes[-1].append(pair)
    return passes


def pass_one_violations(result):
    """Defect words read unheld in pass 1, wrong resume tags, and the most defects met in one pass."""
    defect_words = {}
    for number, (start, end) in enumerate(result.defects):
        for word in range(start, end):
            defect_words[word] = number

    unheld = 0
    resumes = 0
    most = 0
    for reads in pass_one_reads(result):
        met = set()
        held = False
        for pair in reads[1:] if reads else []:
            if pair.word in defect_words:
                met.add(defect_words[pair.word])
                unheld += not pair.hold
            resumes += pair.resume != (held and not pair.hold)
            held = pair.hold
        most = max(most, len(met))
    return unheld, resumes, most


def segment_starts(result):
    """Serials of the first symbol at or after each start, resume or load pair."""
    symbol_pairs = result.symbol_pairs
    starts = set()
    serial = 0
    for j, pair in enumerate(result.pairs):
        if not (pair.start or pair.resume or pair.load):
            continue
        while serial < len(symbol_pairs) and symbol_pairs[serial] < j:
            serial += 1
        if serial < len(symbol_pairs):
            starts.add(serial)
    return starts


def segment_violations(result):
    """Delivered segment starts, those delivered as 1, and corrections across a segment start."""
    starts = segment_starts(result)
    delivered = 0
    ones = 0
    for word, info in zip(result.words, result.word_info):
        for bit, (position, serial, segment, pair) in enumerate(info):
            if serial in starts:
                delivered += 1
                ones += (word >> (31 - bit)) & 1
    spanning = sum(1 for serial, changed in result.corrections
                   if any(serial + k in starts for k in (1, 2, 3)))
    return delivered, ones, spanning


# channel frames

def sync_spacing(runs, frame):
    """Channel bits from each sync to the next, and the shortest run."""
    runs = list(runs)
    size = len(frame.sync)
    starts = np.concatenate(([0], np.cumsum(runs)))
    syncs = [starts[k] for k in range(len(runs) - size + 1) if runs[k:k + size] == frame.sync]
    return set(np.diff(syncs).tolist()), min(runs)


def long_neighbours(runs, frame):
    """Pairs of adjacent runs of 10T or more outside a sync."""
    runs = list(runs)
    size = len(frame.sync)
    inside = set()
    for k in range(len(runs) - size + 1):
        if runs[k:k + size] == frame.sync:
            inside.update(range(k, k + size - 1))
    return sum(1 for k in range(len(runs) - 1) if runs[k] >= 10 and runs[k + 1] >= 10 and k not in inside)


def first_sync(runs, frame):
    """Channel bit at which the first sync starts."""
    runs = list(runs)
    return int(sum(runs[:next(k for k in range(len(runs)) if runs[k:k + len(frame.sync)] == frame.sync)]))


def frame_starts(runs, frame, first=None):
    """Indices of the runs that open a frame: a multiple of the frame length after the first sync."""
    runs = list(runs)
    first = first_sync(runs, frame) if first is None else first
    starts = np.concatenate(([0], np.cumsum(runs)))
    return [k for k in range(len(runs)) if (starts[k] - first) % frame.length == 0]


def long_pairs(runs, frame, first=None):
    """Pairs of adjacent runs of 10T or more outside the syncs, by their lengths.

    A sync is the sync's runs at a frame start, so that an 11T pair of the data, or one that a data run
    makes with a sync's run, counts as a pair.
    """
    runs = list(runs)
    sync = {k + i for k in frame_starts(runs, frame, first) for i in range(len(frame.sync))}
    pairs = {}
    for k in range(len(runs) - 1):
        if runs[k] >= 10 and runs[k + 1] >= 10 and not {k, k + 1} <= sync:
            pairs[(runs[k], runs[k + 1])] = pairs.get((runs[k], runs[k + 1]), 0) + 1
    return pairs


def sync_sides(runs, frame):
    """Lengths of the runs before and after each sync."""
    runs = list(runs)
    return [(runs[k - 1], runs[k + len(frame.sync)]) for k in frame_starts(runs, frame)
            if 0 < k < len(runs) - len(frame.sync)]


def eleven_beside(runs, frame):
    """Syncs with an 11T run just before or after them."""
    return sum(1 for before, after in sync_sides(runs, frame) if 11 in (before, after))


def sync_when_passed(symbols, rng, frame=channel.DVD):
    """Sync inserted once the running total passes the next frame start, as the generator once did."""
    lengths = np.arange(3, 12)
    weights = np.exp(-0.35 * (lengths - 3))
    runs = []
    total = 0
    next_sync = frame.length // 2
    while total < symbols:
        if total >= next_sync:
            runs += frame.sync
            total += sum(frame.sync)
            next_sync += frame.length
            continue
        run = int(rng.choice(lengths, p=weights / weights.sum()))
        runs.append(run)
        total += run
    return runs


# frame rules

def filler_runs(symbols):
    """Runs of 4 to 7 symbols, too short to make a mark, that fill a gap."""
    count, rest = divmod(symbols, 4)
    assert count
    return [4] * (count - 1) + [4 + rest]


def frames_over(marks):
    """Frames ended and W steps of the frame detector at DVD settings, from symbol 0 after a restart.

    marks are (symbol, length): a long run of that length whose end is decided at that symbol, which is
    the mark. Every other run is filler.
    """
    detector = model.Model(model.Registers(make_cases.TAPS))
    runs = []
    end = 0
    for symbol, length in marks:
        runs += filler_runs(symbol - length - end) + [length]
        end = symbol
    runs += filler_runs(8)

    steps = []
    d = 1
    for run in runs:
        for _ in range(run):
            step = detector.detect_frame(d, None)
            detector.detect_run(d, [0, 0])
            if step is not None:
                steps.append(step)
        d = -d
    return detector.frames, steps


# servo outputs

class MaskFromRegister(model.ServoOutputs):
    """servo_lock masked by servo_defect's register instead of its next state."""

    def edge(self, flag, in_defect, queue_empty, restart):
        self.lock = flag and not self.defect and not self.pending
        self.pending = self.defect or (self.pending and not self.mask_ends(flag, queue_empty, restart))
        self.defect = in_defect
        return self.defect, self.lock


class MaskEndsAtPop(model.ServoOutputs):
    """Mask that ends when the queue empties."""

    @staticmethod
    def mask_ends(flag, queue_empty, restart):
        return queue_empty


class MaskEndsWithFlagLow(model.ServoOutputs):
    """Mask that ends once the queue is empty and the flag reads 0."""

    @staticmethod
    def mask_ends(flag, queue_empty, restart):
        return queue_empty and not flag


def servo_violations(result, cycles, registers_class=model.ServoOutputs):
    """Edges where servo_lock is 1 with servo_defect, rises of servo_lock that no window end explains, and
    edges from a pop that empties the queue to the next restart where servo_lock is 1."""
    changes = model.servo_outputs(result, cycles, registers_class)
    locks = {edge for kind, edge, pair in result.lock_edges if kind == "lock"}
    restarts = sorted(result.restart_edges)
    both = unexplained = unmasked = 0
    previous = (False, False)
    spans = []
    for (edge, defect, lock), following in zip(changes, changes[1:] + [(cycles, None, None)]):
        both += (following[0] - edge) if defect and lock else 0
        unexplained += lock and not previous[1] and edge - 1 not in locks
        if lock:
            spans.append((edge, following[0]))
        previous = (defect, lock)
    for pop, empty in result.queue_edges:
        if not empty:
            continue
        restart = next((edge for edge in restarts if edge > pop), cycles)
        unmasked += sum(max(0, min(end, restart + 1) - max(start, pop)) for start, end in spans)
    return both, unexplained, unmasked


# station 5

FIFO = model.FifoRegisters
FULL = FIFO.FIFO_WORDS


class PeakOverWrite(model.FifoRegisters):
    """Peak fill that compares the level even at an edge with a ring write."""

    def edge(self, fill, packed=False, flushing=False, write=None, read=None):
        result = super().edge(fill, packed, flushing, write, read)
        if not flushing:
            self.peak_fill = max(self.peak_fill, fill)
        return result


def write_meets_peak(registers_class):
    """Peak fill read at the two edges after a write of 7 that meets a new peak of 100."""
    registers = registers_class()
    registers.edge(5)
    registers.edge(100, write=(FIFO.PEAK_FILL, 7))
    return registers.edge(100, read=FIFO.PEAK_FILL), registers.edge(100, read=FIFO.PEAK_FILL)


def peak_below_level_reads(registers_class, edges=20000, seed=3):
    """Reads of the peak fill below an earlier read of the level with no peak fill write between."""
    rng = random.Random(seed)
    registers = registers_class()
    fill = 0
    highest = 0
    violations = 0
    for _ in range(edges):
        fill = clamp_fill(fill + rng.choice((-3, -1, 0, 1, 1, 2)))
        flushing = rng.random() < 0.02
        choice = rng.random()
        if choice < 0.05:
            highest = max(highest, registers.edge(fill, True, flushing, read=FIFO.LEVEL))
        elif choice < 0.10:
            violations += registers.edge(fill, True, flushing, read=FIFO.PEAK_FILL) < highest
        elif choice < 0.11:
            registers.edge(fill, True, flushing, write=(FIFO.PEAK_FILL, rng.choice((0, 300, 0x7FF))))
            highest = 0
        else:
            registers.edge(fill, rng.random() < 0.5, flushing)
    return violations


def clamp_fill(fill):
    return min(max(fill, 0), FULL)


class FarrowTest(unittest.TestCase):

    def test_matches_lagrange(self):
        self.assertLess(worst_interpolation_error(model.horner), 3)

    def test_base_sample_exact(self):
        for xs in ((-128, 127, -1, 0), (5, -77, 90, 12)):
            self.assertEqual(model.horner(*model.farrow(*xs), 0, 0), 6 * xs[1])

    def test_symmetric_midpoint(self):
        self.assertLess(abs(model.horner(*model.farrow(-100, -50, 50, 100), 128, 0)), 3)

    def test_stale_mu_is_caught(self):
        self.assertGreater(worst_interpolation_error(stale_mu_horner), 3)


class NcoTest(unittest.TestCase):

    def test_dvd_1x_keeps_every_correction(self):
        w16 = round(230 / 26.16 * ONE)
        self.assertEqual(correction_violations(model.nco_step, w16, 20000, 32767), 0)

    def test_dvd_8x_keeps_every_correction(self):
        w16 = round(230 / 209.28 * ONE)
        self.assertEqual(correction_violations(model.nco_step, w16, 20000, w16 - ONE - 1), 0)

    def test_negative_correction_near_zero(self):
        w16 = round(1.099 * ONE)
        for p_in in range(0, 656, 7):
            for v in (-32768, -400, -1):
                placed, p = model.nco_step(p_in, v, w16)
                self.assertGreaterEqual(p, 0)
                self.assertLessEqual(len(placed), 2)
                self.assertTrue(all(position < TWO for position in placed))

    def test_step_never_below_one_sample(self):
        placed, _ = model.nco_step(0, -32768, ONE + 100)
        self.assertEqual(len(placed), 2)
        self.assertGreaterEqual(placed[1] - placed[0], ONE)

    def test_late_correction_is_caught(self):
        w16 = round(1.099 * ONE)
        self.assertGreater(correction_violations(late_correction_nco, w16, 2000, 400), 0)


class StartTest(unittest.TestCase):

    def test_blank_pair_1_starts_in_hold(self):
        result = run_with(model.Model, start_case(1))
        self.assertEqual(start_state(result), (model.HOLD, True))
        self.assertEqual(result.final_state, model.HOLD)

    def test_start_hold_ends_in_acq(self):
        result = run_with(model.Model, start_case(1))
        self.assertEqual(start_hold_end(result), (model.ACQ, 1, True, True, False, []))
        self.assertEqual((result.replay_count, result.not_replayed_count), (0, 0))

    def test_start_hold_decision_is_caught(self):
        result = run_with(StartHoldDecides, start_case(1))
        self.assertNotEqual(start_hold_end(result)[-1], [])

    def test_good_word_0_starts_in_acq(self):
        result = run_with(model.Model, start_case(None))
        self.assertEqual(start_state(result), (model.ACQ, False))

    def test_equalizer_fill_starts_in_hold(self):
        result = run_with(model.Model, make_cases.reset_a()[0])
        self.assertEqual(start_state(result), (model.HOLD, True))
        self.assertEqual(start_hold_end(result)[0], model.ACQ)
        self.assertEqual((result.replay_count, result.not_replayed_count), (0, 0))

    def test_start_ignoring_queue_is_caught(self):
        result = run_with(StartIgnoresQueue, start_case(1))
        self.assertEqual(start_state(result), (model.ACQ, False))


class PassOneTest(unittest.TestCase):

    def test_every_entry_held(self):
        unheld, resumes, most = pass_one_violations(run_with(model.Model, make_cases.queue()))
        self.assertEqual((unheld, resumes), (0, 0))
        self.assertGreaterEqual(most, 2)

    def test_oldest_entry_only_is_caught(self):
        unheld, resumes, most = pass_one_violations(run_with(PassOneWatchesOldest, make_cases.queue()))
        self.assertGreater(unheld, 0)


class SegmentTest(unittest.TestCase):

    def check_case(self, case):
        delivered, ones, spanning = segment_violations(run_with(model.Model, case))
        self.assertGreater(delivered, 2)
        self.assertEqual(ones, 0)
        self.assertEqual(spanning, 0)

    def test_replay(self):
        self.check_case(make_cases.replay("d", make_cases.SAMPLE_RATE / 1.2, 24))

    def test_drops(self):
        self.check_case(make_cases.drops())

    def test_joined_segments_are_caught(self):
        delivered, ones, spanning = segment_violations(run_with(JoinedSegments, make_cases.drops()))
        self.assertGreater(ones, 0)
        self.assertGreater(spanning, 0)


class DefectLevelTest(unittest.TestCase):

    def test_flat_words_flagged(self):
        case = make_cases.dropout()
        result, _ = make_cases.run_case(case)
        self.assertEqual(make_cases.unflagged_flat_words(case, result), [])

    def test_level_at_the_magnitude_is_caught(self):
        case = make_cases.dropout()
        case.config.append((1, 0x03, 15))
        result, _ = make_cases.run_case(case)
        self.assertNotEqual(make_cases.unflagged_flat_words(case, result), [])


class WorkloadTest(unittest.TestCase):

    def test_no_bit_errors_after_lock(self):
        case = make_cases.workload()
        result, evaluation = make_cases.run_case(case)
        first, last = evaluation["first"], evaluation["last"]
        self.assertIsNotNone(evaluation["lock_edge"])
        # Lock needs the first mark, the frame after it (not taken) and two frames of the right length,
        # about 3.5 frames of 818 edges.
        self.assertLess(evaluation["lock_edge"], 4000)
        self.assertEqual(bit_errors(result.words, evaluation["reference"], first, last), 0)
        self.assertEqual(evaluation["sent"], 32 * (last - first + 1))

        flipped = list(result.words)
        flipped[last] ^= 1 << 7
        self.assertEqual(bit_errors(flipped, evaluation["reference"], first, last), 1)


class ChannelTest(unittest.TestCase):

    def check_frames(self, frame, seed):
        runs = channel.run_lengths(100000, np.random.default_rng(seed), frame)
        self.assertGreaterEqual(runs.sum(), 100000)
        spacing, shortest = sync_spacing(runs, frame)
        self.assertEqual(spacing, {frame.length})
        self.assertGreaterEqual(shortest, 3)
        return runs

    def test_dvd_frames(self):
        for seed in range(3):
            self.check_frames(channel.DVD, seed)

    def test_cd_frames_keep_long_runs_apart(self):
        for seed in range(3):
            self.assertEqual(long_neighbours(self.check_frames(channel.CD, seed), channel.CD), 0)

    def test_cd_long_pairs(self):
        # Data with pairs of long runs holds 10T-10T, 10T-11T and 11T-10T, about one long run in ten, and
        # never 11T-11T, the sync's pattern.
        frame = channel.CD_LONG_PAIRS
        for seed in range(3):
            runs = self.check_frames(frame, seed)
            pairs = long_pairs(runs, frame)
            for pair in ((10, 10), (10, 11), (11, 10)):
                self.assertGreater(pairs.get(pair, 0), 10, pair)
            self.assertNotIn((11, 11), pairs)
            self.assertLessEqual(max(runs), 11)
            share = sum(1 for run in runs if run >= 10) / len(runs)
            self.assertTrue(0.07 < share < 0.13, share)

    def test_eleven_pair_is_caught(self):
        # One 10T made an 11T, with its neighbour a bit shorter so that the frames stay in place: after
        # the sync, before it, and after an 11T of the data.
        frame = channel.CD_LONG_PAIRS
        runs = list(channel.run_lengths(100000, np.random.default_rng(0), frame))
        first = first_sync(runs, frame)
        syncs = set(frame_starts(runs, frame))
        after = next(k + 2 for k in sorted(syncs) if runs[k + 2] == 10 and runs[k + 3] >= 4)
        before = next(k - 1 for k in sorted(syncs) if k > 1 and runs[k - 1] == 10 and runs[k - 2] >= 4)
        inside = next(k + 1 for k in range(len(runs) - 2) if runs[k:k + 2] == [11, 10] and runs[k + 2] >= 4
                      and not syncs & set(range(k - 1, k + 3)))
        for k, neighbour in ((after, after + 1), (before, before - 1), (inside, inside + 1)):
            bad = list(runs)
            bad[k] = 11
            bad[neighbour] -= 1
            self.assertEqual(frame_starts(bad, frame, first), sorted(syncs))
            self.assertEqual(long_pairs(bad, frame, first).get((11, 11)), 1, k)

    def test_runs_beside_syncs(self):
        # The generator numbers syncs from one that the stream's random start may cut, so the three set
        # sides are found as the only long runs next to a sync, in a row and in order.
        frame = channel.Frame(588, (11, 11), beside={5: (10, None), 6: (None, 10), 7: (10, 10)})
        for seed in range(3):
            runs = self.check_frames(frame, seed)
            sides = sync_sides(runs, frame)
            long_sides = [(before >= 10, after >= 10) for before, after in sides]
            first = long_sides.index((True, False))
            self.assertIn(first, (3, 4))
            self.assertEqual(long_sides[first:first + 3], [(True, False), (False, True), (True, True)])
            self.assertEqual(long_sides.count((False, False)), len(sides) - 3)
            self.assertEqual(eleven_beside(runs, frame), 0)
            self.assertEqual(long_neighbours(runs, frame), 4)

    def test_eleven_beside_sync_is_caught(self):
        # The 10T after a sync made an 11T, with its neighbour a bit shorter so that the frames stay in place
        frame = channel.Frame(588, (11, 11), beside={5: (None, 10)})
        runs = list(channel.run_lengths(20000, np.random.default_rng(0), frame))
        syncs = frame_starts(runs, frame)
        k = next(k for k in syncs if runs[k + 2] == 10) + 2
        self.assertGreaterEqual(runs[k + 1], 4)
        runs[k] = 11
        runs[k + 1] -= 1
        self.assertEqual(frame_starts(runs, frame), syncs)
        self.assertEqual(eleven_beside(runs, frame), 1)

    def test_first_frame_starts_anywhere(self):
        starts = set()
        for seed in range(8):
            runs = list(channel.run_lengths(5000, np.random.default_rng(seed)))
            starts.add(next(k for k in range(len(runs)) if runs[k:k + 2] == channel.DVD.sync))
        self.assertGreater(len(starts), 4)

    def test_uneven_frames_are_caught(self):
        spacing, _ = sync_spacing(sync_when_passed(100000, np.random.default_rng(0)), channel.DVD)
        self.assertNotEqual(spacing, {channel.DVD.length})

    def test_cd_channel_locks(self):
        case = make_cases.pull_cd("cd", 1.0, 51)
        result, evaluation = make_cases.run_case(case)
        self.assertIsNotNone(evaluation["lock_edge"])
        self.assertEqual(set(result.frames), {0})
        self.assertEqual(evaluation["errors"], 0)


class FrameRuleTest(unittest.TestCase):

    # Frames of 1,488 symbols. A mark's length is that of its long run (13 or more), and each case
    # opens with the first two marks after the restart, at symbols 100 and 1,588 unless said otherwise.

    def test_second_mark_keeps_its_length(self):
        # A 13 opens, a 16 before the window opens the next count, and its window holds a 13 at -5 and a
        # 16 at +15. The 13 is three shorter than the 16, so the frame ends at +15.
        frames, steps = frames_over([(100, 13), (800, 16), (800 + 1483, 13), (800 + 1503, 16)])
        self.assertEqual(frames, [15])
        self.assertEqual(steps, [])

    def test_shorter_mark_in_window_passed_over(self):
        # After two 16s a 14 at -5 is two shorter and passed over, and the 16 at +15 ends the frame. In
        # the next window a 15 at -5 is only one shorter, so it ends the frame ahead of the 16 at +15.
        sync = 3076 + 15
        frames, steps = frames_over([(100, 16), (1588, 16), (3076 - 5, 14), (sync, 16),
                                     (sync + 1483, 15), (sync + 1503, 16)])
        self.assertEqual(frames, [15, -5])
        self.assertEqual(steps, [15])

    def test_longer_mark_in_window_opens_untrusted(self):
        # After two 14s a 14 at -15 waits, and a 16 at +8 is two longer. It drops the waiting mark and
        # opens the next count untrusted and not early, so the frame it opens, +20 to the next 16, moves
        # W alone. Had the waiting mark stayed, it would end that count at -15.
        late = 3076 + 8
        frames, steps = frames_over([(100, 14), (1588, 14), (3076 - 15, 14), (late, 16), (late + 1508, 16)])
        self.assertEqual(frames, [20])
        self.assertEqual(steps, [20])

    def test_early_mark_keeps_its_length(self):
        # After two 14s a 13 at -3 ends the frame once the count passes +3, and the count it opens keeps
        # 13. A 15 at +1 from it is then two longer, no frame's end.
        early = 3076 - 3
        frames, steps = frames_over([(100, 14), (1588, 14), (early, 13), (early + 1489, 15)])
        self.assertEqual(frames, [-3])
        self.assertEqual(steps, [-3])

    def test_mark_before_window_after_untrusted(self):
        # A 16 opens and a 16 before the window opens the next count untrusted and early. A 15 before
        # its window is shorter and passed over, so the 16 at +2 ends the frame, and a 15 before the next
        # window is passed over as after any trusted mark. A 16 after that window opens an untrusted
        # count, a 16 before its window is as long and opens the next, and the 16 a frame later ends it.
        sync = 500 + 1490
        missed = sync + 1788
        frames, steps = frames_over([(100, 16), (500, 16), (1700, 15), (sync, 16), (sync + 1000, 15),
                                     (missed, 16), (missed + 500, 16), (missed + 1988, 16)])
        self.assertEqual(frames, [2, 0])
        self.assertEqual(steps, [])


class ServoTest(unittest.TestCase):

    def check_case(self, case):
        result, _ = make_cases.run_case(case)
        cycles = case.stream.cycles
        changes = model.servo_outputs(result, cycles)
        rises = sum(1 for (edge, defect, lock), (_, before, _) in zip(changes[1:], changes) if defect and not before)
        self.assertEqual(rises, result.defect_count)
        self.assertEqual(servo_violations(result, cycles), (0, 0, 0))
        self.assertEqual(changes[-1][1:], (True, False))
        return result

    def test_queue(self):
        self.check_case(make_cases.queue())

    def test_drops(self):
        self.check_case(make_cases.drops())

    def test_replay(self):
        result = self.check_case(make_cases.replay("a", make_cases.SAMPLE_RATE / 1.099, 21))
        self.assertGreater(result.replay_count, 0)

    def test_burst_with_lock_loss(self):
        # The dropout case's noise burst, moved after the first lock so that it costs the lock. In the
        # dropout case itself it comes before the first lock.
        stream = Stream(20000, Channel(noise=2.5), seed=17)
        stream.burst(8000, 600)
        result = self.check_case(make_cases.Case("burst", make_cases.finish(stream, 20000 - 700)))
        self.assertGreater(result.lock_loss_count, 0)

    def test_mask_from_register_is_caught(self):
        case = make_cases.drops()
        result, _ = make_cases.run_case(case)
        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskFromRegister)
        self.assertGreater(both, 0)

    def test_mask_ending_at_pop_is_caught(self):
        # In the drops case the flag first rises after the last drop, so the long blank serves.
        case = make_cases.blank()
        result, _ = make_cases.run_case(case)
        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskEndsAtPop)
        self.assertGreater(unmasked, 0)
        self.assertGreater(unexplained, 0)

    def test_short_hold(self):
        case = make_cases.reset_a()[1]
        self.assertEqual(case.name, "reset_a_b")
        result = self.check_case(case)

        # first window end, with the pop before it and the restart after it
        window_end = min(edge for kind, edge, _ in result.lock_edges if kind == "lock")
        pop = max(edge for edge, empty in result.queue_edges if empty and edge < window_end)
        restart = min(edge for edge in result.restart_edges if edge > pop)
        self.assertLess(pop, window_end)
        self.assertLess(window_end, restart)

        both, unexplained, unmasked = servo_violations(result, case.stream.cycles, MaskEndsWithFlagLow)
        self.assertGreater(unmasked, 0)

    def test_hold_before_the_frame_check_is_caught(self):
        # Before the frame check, this drop popped just ahead of the first lock window's end at edge 336.
        stream = make_cases.finish(Stream(10000, Channel(phase=0.8), seed=20), 10000 - 700)
        stream.blank(260, 1)
        result, _ = make_cases.run_case(make_cases.Case("reset_a_b", stream))
        self.assertIsNone(make_cases.short_hold(result))

    def test_servo_registers_reset(self):
        registers = model.ServoOutputs()
        registers.edge(True, True, False, False)
        self.assertEqual(registers.edge(True, False, True, False), (False, False))
        registers.reset()
        self.assertEqual(registers.edge(True, False, True, False), (False, True))


class FifoRegistersTest(unittest.TestCase):

    def read_all(self, registers, fill=0, flushing=False):
        """What a read of each address would return at the next edge, without taking that edge."""
        return [copy.copy(registers).edge(fill, flushing=flushing, read=reg) for reg in range(6)]

    def test_reset_values(self):
        registers = FIFO()
        self.assertEqual(self.read_all(registers), [0] * 6)
        registers.edge(FULL, packed=True)
        registers.edge(FULL, packed=True, flushing=True)
        self.assertEqual(self.read_all(registers, FULL), [1, 1, 1, FULL, FULL, 0])
        registers.reset()
        self.assertEqual(self.read_all(registers), [0] * 6)

    def test_write_wins_over_new_peak(self):
        self.assertEqual(write_meets_peak(FIFO), (7, 100))

    def test_peak_over_write_is_caught(self):
        self.assertNotEqual(write_meets_peak(PeakOverWrite), (7, 100))

    def test_read_returns_value_before_edge(self):
        registers = FIFO()
        registers.edge(20)
        self.assertEqual(registers.edge(60, read=FIFO.PEAK_FILL), 20)
        self.assertEqual(registers.edge(10, read=FIFO.PEAK_FILL), 60)
        self.assertEqual(registers.edge(10, read=FIFO.LEVEL), 10)

    def test_write_zero_restarts_from_level(self):
        registers = FIFO()
        registers.edge(300)
        registers.edge(40, write=(FIFO.PEAK_FILL, 0))
        self.assertEqual(registers.edge(40, read=FIFO.PEAK_FILL), 0)
        self.assertEqual(registers.edge(40, read=FIFO.PEAK_FILL), 40)

    def test_written_value_kept_above_full(self):
        registers = FIFO()
        registers.edge(0, write=(FIFO.PEAK_FILL, 0xFFFF))
        for _ in range(3):
            registers.edge(FULL, packed=True)
        self.assertEqual(registers.edge(FULL, read=FIFO.PEAK_FILL), 0x7FF)

    def test_full_fifo(self):
        registers = FIFO()
        registers.edge(FULL - 1, packed=True)
        self.assertEqual(self.read_all(registers, FULL)[:5], [0, 0, 0, FULL, FULL - 1])
        for _ in range(5):
            registers.edge(FULL, packed=True)
        self.assertEqual(self.read_all(registers, 12)[:5], [1, 5, 0, 12, FULL])
        with self.assertRaises(AssertionError):
            registers.edge(FULL + 1)

    def test_flush_keeps_peak(self):
        registers = FIFO()
        registers.edge(500)
        for _ in range(4):
            registers.edge(FULL, packed=True, flushing=True)
        self.assertEqual(self.read_all(registers, 700, flushing=True)[:5], [0, 0, 4, 0, 500])
        registers.edge(700)
        self.assertEqual(registers.edge(700, read=FIFO.PEAK_FILL), 700)

    def test_counters_saturate(self):
        registers = FIFO()
        registers.edge(0, write=(FIFO.OVERFLOW_COUNT, 0xFFFE))
        registers.edge(0, write=(FIFO.FLUSH_COUNT, 0xFFFE))
        for _ in range(3):
            registers.edge(FULL, packed=True)
            registers.edge(FULL, packed=True, flushing=True)
        self.assertEqual(self.read_all(registers)[1:3], [0xFFFF, 0xFFFF])
        registers.edge(FULL, packed=True, write=(FIFO.OVERFLOW_COUNT, 0))
        registers.edge(FULL, packed=True, flushing=True, write=(FIFO.FLUSH_COUNT, 0))
        self.assertEqual(self.read_all(registers)[1:3], [0, 0])

    def test_flag_write_wins_over_drop(self):
        registers = FIFO()
        registers.edge(FULL, packed=True)
        registers.edge(FULL, packed=True, write=(FIFO.OVERFLOW_FLAG, 0))
        self.assertEqual(registers.edge(FULL, read=FIFO.OVERFLOW_FLAG), 0)
        self.assertEqual(registers.edge(FULL, read=FIFO.OVERFLOW_COUNT), 2)

    def test_level_read_only_and_unlisted_addresses(self):
        registers = FIFO()
        registers.edge(9, write=(FIFO.LEVEL, 77))
        registers.edge(9, write=(0x05, 77))
        self.assertEqual(self.read_all(registers, 9), [0, 0, 0, 9, 9, 0])

    def test_peak_never_below_a_level_read(self):
        self.assertEqual(peak_below_level_reads(FIFO), 0)


if __name__ == "__main__":
    unittest.main()
