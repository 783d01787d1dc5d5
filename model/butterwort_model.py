"""Bit-exact cycle model of the Butterwort-TR adc_clk datapath, from AFE pairs to FIFO words."""

import numpy as np

ONE = 1 << 16
TWO = 2 << 16
RING_WORDS = 2048
QUEUE_ENTRIES = 4

IDLE, ACQ, TRACK, HOLD, PASS1 = range(5)
STATE_NAMES = ("IDLE", "ACQ", "TRACK", "HOLD", "PASS1")


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Registers:
    """Configuration registers of stations 0 to 4 with their reset values."""

    WIDTHS = {
        (1, 0x00): 11, (1, 0x01): 11, (1, 0x02): 4, (1, 0x03): 8,
        (2, 0x00): 4, (2, 0x01): 4, (2, 0x02): 4, (2, 0x03): 4, (2, 0x04): 4,
        (2, 0x05): 5, (2, 0x06): 16, (2, 0x08): 8, (2, 0x09): 8,
        (2, 0x0D): 11, (2, 0x0E): 2,
        (3, 0x00): 1, (3, 0x01): 8, (3, 0x02): 4, (3, 0x03): 11,
        (4, 0x00): 1,
    }

    DEFAULTS = {
        (1, 0x00): 32, (1, 0x01): 160, (1, 0x02): 2, (1, 0x03): 16,
        (2, 0x00): 5, (2, 0x01): 4, (2, 0x02): 5, (2, 0x03): 2, (2, 0x04): 8,
        (2, 0x05): 14, (2, 0x06): 4502, (2, 0x08): 2, (2, 0x09): 12,
        (2, 0x0D): 1488, (2, 0x0E): 1,
        (3, 0x00): 1, (3, 0x01): 8, (3, 0x02): 1, (3, 0x03): 0,
        (4, 0x00): 1,
    }

    def __init__(self, taps=9):
        assert taps % 2 == 1 and 7 <= taps <= 13
        self.taps = taps
        self.values = dict(self.DEFAULTS)
        center = (taps - 1) // 2
        for k in range(center + 1):
            self.values[(0, k)] = 0
        self.values[(0, center)] = 320
        self.values[(0, center - 1)] = (-32) & 0x3FF

    def write(self, station, reg, value):
        if station == 0 and reg <= (self.taps - 1) // 2:
            self.values[(0, reg)] = value & 0x3FF
        elif (station, reg) in self.WIDTHS:
            self.values[(station, reg)] = value & ((1 << self.WIDTHS[(station, reg)]) - 1)

    def get(self, station, reg):
        return self.values[(station, reg)]

    def coefficients(self):
        center = (self.taps - 1) // 2
        return [to_signed(self.values[(0, k)], 10) for k in range(center + 1)]


class FifoRegisters:
    """Station 5 registers on adc_clk, one edge a call, with the write side's fill as an input."""

    FIFO_WORDS = 1024
    OVERFLOW_FLAG, OVERFLOW_COUNT, FLUSH_COUNT, LEVEL, PEAK_FILL = range(5)

    def __init__(self):
        self.reset()

    def reset(self):
        self.overflow_flag = 0
        self.overflow_count = 0
        self.flush_count = 0
        self.peak_fill = 0

    def edge(self, fill, packed=False, flushing=False, write=None, read=None):
        """Registers after one edge. write is (reg, value), read is reg, and the value read is returned.

        fill is the write side's words written less words read during the cycle before the edge, and
        flushing is the synchronized dec_rst_n flush, which makes the level read 0.
        """
        assert 0 <= fill <= self.FIFO_WORDS
        assert write is None or read is None
        level = 0 if flushing else fill

        # a read returns the value before the edge
        values = {self.OVERFLOW_FLAG: self.overflow_flag, self.OVERFLOW_COUNT: self.overflow_count,
                  self.FLUSH_COUNT: self.flush_count, self.LEVEL: level, self.PEAK_FILL: self.peak_fill}
        result = None if read is None else values.get(read, 0)

        # drops
        overflow_drop = packed and not flushing and fill == self.FIFO_WORDS
        flush_drop = packed and flushing

        # A ring write wins over the datapath at the same edge, so that edge's drop or level is lost.
        reg, value = write if write is not None else (None, 0)
        if reg == self.OVERFLOW_FLAG:
            self.overflow_flag = value & 1
        elif overflow_drop:
            self.overflow_flag = 1
        if reg == self.OVERFLOW_COUNT:
            self.overflow_count = value & 0xFFFF
        elif overflow_drop:
            self.overflow_count = min(self.overflow_count + 1, 0xFFFF)
        if reg == self.FLUSH_COUNT:
            self.flush_count = value & 0xFFFF
        elif flush_drop:
            self.flush_count = min(self.flush_count + 1, 0xFFFF)
        if reg == self.PEAK_FILL:
            self.peak_fill = value & 0x7FF
        else:
            self.peak_fill = max(self.peak_fill, level)
        return result


def equalize(samples, coefficients, taps):
    """Symmetric FIR with rounding and 8-bit saturation, samples before 0 taken as zero."""
    center = (taps - 1) // 2
    full = np.zeros(taps, dtype=np.int64)
    for k in range(center + 1):
        full[k] = coefficients[k]
        full[taps - 1 - k] = coefficients[k]
    x = np.asarray(samples, dtype=np.int64)
    acc = np.convolve(x, full)[:len(x)]
    return np.clip((acc + 128) >> 8, -128, 127)


def farrow(xm1, x0, x1, x2):
    c3 = -xm1 + 3 * x0 - 3 * x1 + x2
    c2 = 3 * xm1 - 6 * x0 + 3 * x1
    c1 = -2 * xm1 - 3 * x0 + 6 * x1 - x2
    c0 = 6 * x0
    return c3, c2, c1, c0


def horner(c3, c2, c1, c0, mu, offset):
    h1 = c2 + ((c3 * mu) >> 8)
    h2 = c1 + ((h1 * mu) >> 8)
    y = c0 + ((h2 * mu) >> 8) - offset
    assert -4096 <= h1 < 4096 and -4096 <= h2 < 4096 and -8192 <= y < 8192
    return y


def nco_step(p_in, v, w16):
    """Instants placed in one pair and the position carried to the next pair."""
    if p_in >= TWO:
        p1 = p_in + v
        used = True
    else:
        p1 = p_in
        used = False
    if p1 >= TWO:
        return [], p1 - TWO
    instants = [p1]
    step = max(w16 + (0 if used else v), ONE)
    q = p1 + step
    if q < TWO:
        instants.append(q)
        r = q + w16
    else:
        r = q
    return instants, r - TWO


class Pair:
    __slots__ = ("x0", "x1", "word", "half", "edge", "start", "resume", "load", "hold",
                 "deliver", "acq", "mark1", "mark2", "pass_start")

    def __init__(self, x0, x1, word, half, edge):
        self.x0 = x0
        self.x1 = x1
        self.word = word
        self.half = half
        self.edge = edge
        self.start = self.resume = self.load = self.hold = False
        self.deliver = self.acq = self.mark1 = self.mark2 = self.pass_start = False


class Entry:
    __slots__ = ("start", "end", "closed")

    def __init__(self, start):
        self.start = start
        self.end = None
        self.closed = False


class Result:
    """Words, counters and traces of one run."""


class Model:

    def __init__(self, registers):
        self.registers = registers
        get = registers.get
        self.d_min = max(get(1, 0x00), 4)
        self.d_max = min(get(1, 0x01), 1984)
        self.pass_length = 128 * clamp(get(1, 0x02), 2, 8)
        self.defect_level = get(1, 0x03)
        # Gains per symbol: below W = 2 they apply as written, and each octave of W_init above it
        # adds one to every shift (at most 15), so that a correction keeps its size in symbols.
        # octave of W_init, rounded: 0 below 1.5, 1 below 3.0, 2 below 6.0, 3 below 12.0, else 4
        self.octave = sum(get(2, 0x06) >= limit for limit in (6144, 12288, 24576, 49152))
        self.kp = tuple(min(get(2, reg) + self.octave, 15) for reg in (0x02, 0x00))
        self.ki = tuple(min(get(2, reg) + self.octave, 15) for reg in (0x03, 0x01))
        self.fd_shift = get(2, 0x04)
        self.run_max = get(2, 0x05)
        self.w_init = get(2, 0x06)
        self.lock_on = get(2, 0x08)
        self.lock_off = get(2, 0x09)
        self.frame_len = get(2, 0x0D)
        self.sync_runs = max(get(2, 0x0E), 1)
        self.asc_enable = get(3, 0x00)
        self.asc_threshold = get(3, 0x01)
        self.asc_step = get(3, 0x02)
        self.run_correction = get(4, 0x00)

        # counters
        self.defect_count = 0
        self.replay_count = 0
        self.not_replayed_count = 0
        self.lock_loss_count = 0
        self.corrected_count = 0

        # write side and queue
        self.wp = 0
        self.in_defect = False
        self.queue = []
        self.defect_start = 0
        self.defects = []
        self.defect_edges = []
        self.queue_edges = []

        # replay controller
        self.state = IDLE
        self.start_hold = False
        self.rp = 0
        self.acq_words = 0
        self.pass_words = 0
        self.pass_held = False
        self.replay_end = 0
        self.lock_loss_edges = set()
        self.distances = []
        self.decisions = []

        # read stream
        self.pairs = []
        self.samples = []
        self.processed = 0

        # NCO and loop filter
        self.p = 0
        self.w = 0
        self.error_sum = []
        self.freq_term = []
        self.acq_gain = []
        self.instant_count = 0
        self.mark = {}
        self.loads = []

        # error detector and frequency detector
        self.ted_valid = False
        self.ted_y = 0
        self.ted_d = 0
        self.fd_valid = False
        self.fd_d = 0
        self.run_length = 0

        # frame check
        self.frame_count = None
        self.long_runs_seen = 0
        self.frame_term = 0
        self.frame_good = False
        self.last_step = None
        self.marks = 0
        self.open_length = 0
        self.candidate = None
        self.opened_early = False
        self.frames = []

        # lock detector
        self.lock = False
        self.window_pairs = 0
        self.window_events = 0
        self.lock_edges = []
        self.restart_edges = []

        # asymmetry compensator
        self.offset = to_signed(get(3, 0x03), 11)
        self.offset_after = []
        self.asc_window = []
        self.polarity = 0

        # slicer and packer
        self.slicer_window = []
        self.last_b = 0
        self.last_segment = None
        self.symbol_serial = 0
        self.symbol_pairs = []
        self.corrections = []
        self.segment = 0
        self.bits = []
        self.bit_info = []
        self.words = []
        self.word_info = []
        self.word_edges = []

    # write side

    def write_word(self, word):
        e = self.equalized[4 * word:4 * word + 4]
        valid = self.valid[2 * word] and self.valid[2 * word + 1]
        defective = not valid or all(abs(int(s)) < self.defect_level for s in e)
        address = word % RING_WORDS
        edge = 2 * word + 6
        if defective and not self.in_defect:
            if not self.queue:
                self.queue_edges.append((edge, False))
            if len(self.queue) < QUEUE_ENTRIES:
                self.queue.append(Entry(address))
            else:
                self.queue[-1].closed = False
                self.queue[-1].end = None
            self.in_defect = True
            self.defect_edges.append((edge, True))
            self.defect_start = word
            self.defect_count = min(self.defect_count + 1, 0xFFFF)
        elif not defective and self.in_defect:
            self.queue[-1].end = address
            self.queue[-1].closed = True
            self.in_defect = False
            self.defect_edges.append((edge, False))
            self.defects.append((self.defect_start, word))
        self.wp = word + 1

    # replay controller

    def decide(self, end):
        distance = (self.wp - end) % RING_WORDS
        if distance + self.pass_length // 2 <= self.d_max:
            self.replay_end = end
            self.state = PASS1
            self.pass_words = 0
            self.pass_held = False
            self.replay_count = min(self.replay_count + 1, 0xFFFF)
            self.decisions.append(("replay", end, distance))
        else:
            self.state = ACQ
            self.acq_words = 0
            self.not_replayed_count = min(self.not_replayed_count + 1, 0xFFFF)
            self.decisions.append(("in place", end, distance))

    @staticmethod
    def inside(entry, address, wp):
        end = entry.end if entry.closed else wp
        return (address - entry.start) % RING_WORDS < (end - entry.start) % RING_WORDS

    def control(self, edge):
        wp = self.wp % RING_WORDS
        rp = self.rp
        lock_loss = edge in self.lock_loss_edges
        oldest = self.queue[0] if self.queue else None
        tags = {}
        half_pass = self.pass_length // 2

        if self.state == IDLE:
            if self.wp < self.d_min:
                return None
            address = 0
            tags["start"] = True
            if oldest is not None and oldest.start == 0:
                self.state = HOLD
                self.start_hold = True
            else:
                self.state = ACQ
                self.acq_words = 0

        elif self.state in (TRACK, ACQ) and oldest is not None and oldest.start == rp:
            self.state = HOLD
            address = rp

        elif self.state == TRACK and lock_loss:
            address = rp
            self.decide(address)
            tags["resume"] = True

        elif self.state == HOLD:
            address = rp
            if oldest.closed:
                if (wp - oldest.end) % RING_WORDS >= self.d_min:
                    target = oldest.end
                else:
                    target = (wp - self.d_min) % RING_WORDS
                if 0 < (target - rp) % RING_WORDS < (wp - rp) % RING_WORDS:
                    address = target
                if address == oldest.end:
                    self.queue.pop(0)
                    if not self.queue:
                        self.queue_edges.append((edge, True))
                    tags["resume"] = True

                    # no locked pass before a start hold, so nothing to replay or count
                    if self.start_hold:
                        self.start_hold = False
                        self.state = ACQ
                        self.acq_words = 0
                    else:
                        self.decide(address)

        elif self.state == PASS1:
            if self.pass_words == half_pass:
                address = self.replay_end
                tags["load"] = True
                self.state = TRACK
                self.pass_held = False
            else:
                address = rp
                held = any(self.inside(entry, rp, wp) for entry in self.queue)
                if self.pass_held and not held:
                    tags["resume"] = True
                self.pass_held = held

        elif self.state == ACQ:
            if self.acq_words == half_pass:
                self.state = TRACK
            address = rp

        else:
            address = rp

        state = self.state
        if state == ACQ:
            self.acq_words += 1
        if state == PASS1:
            position = (address - self.replay_end) % RING_WORDS
            tags["pass_start"] = self.pass_words == 0
            tags["mark1"] = position == self.pass_length // 4
            tags["mark2"] = position == half_pass - 32
            self.pass_words += 1
        tags["hold"] = state == HOLD or (state == PASS1 and self.pass_held)
        tags["acq"] = state in (ACQ, PASS1)
        tags["deliver"] = state in (ACQ, TRACK)
        self.rp = (address + 1) % RING_WORDS

        distance = (wp - address) % RING_WORDS
        self.distances.append((edge, distance, state))
        return self.wp - distance, tags

    def read_word(self, edge, word, tags):
        for half in range(2):
            sample = 4 * word + 2 * half
            pair = Pair(int(self.equalized[sample]), int(self.equalized[sample + 1]), word, half,
                        edge + 4 + half)
            pair.hold = tags["hold"]
            pair.deliver = tags["deliver"]
            pair.acq = tags["acq"]
            if half == 0:
                pair.start = tags.get("start", False)
                pair.resume = tags.get("resume", False)
                pair.load = tags.get("load", False)
                pair.mark1 = tags.get("mark1", False)
                pair.mark2 = tags.get("mark2", False)
                pair.pass_start = tags.get("pass_start", False)
            self.pairs.append(pair)
            self.samples.append(pair.x0)
            self.samples.append(pair.x1)

    # loop

    def error_counts(self, i):
        """Whether the error of pair i reaches the loop filter."""
        if i < 0 or self.pairs[i].hold:
            return False
        for k in range(i + 1, i + 8):
            pair = self.pairs[k]
            if pair.start or pair.resume or pair.load:
                return False
        return True

    def phase_estimate(self, w16):
        n1, p1 = self.mark.get(1, (0, 0))
        n2, p2 = self.mark.get(2, (0, 0))
        j1 = self.pass_length // 2
        j2 = self.pass_length - 64
        if n2 <= n1:
            return w16, 0
        w_est = (2 * (j2 - j1) * ONE + p2 - p1) // (n2 - n1)
        w_est = clamp(w_est, ONE, 16 * ONE - 1)
        t_e = 2 * j1 * ONE + p1 - n1 * w_est
        return w_est, t_e % w_est

    def process_pair(self, j):
        pair = self.pairs[j]
        restart = pair.start or pair.resume or pair.load

        # loop filter output for this pair
        i = j - 7
        counted = i >= 0 and self.error_counts(i)
        w = self.w
        if counted:
            ki = self.ki[self.acq_gain[i]]
            w = clamp(w + (self.error_sum[i] << ki) + self.freq_term[i], 1 << 24, (1 << 28) - 1)
        v = 0
        if counted and not restart and not pair.hold:
            kp = self.kp[self.acq_gain[i]]
            v = clamp(self.error_sum[i] << kp, -32768, 32767)

        # NCO
        p_in = self.p
        if pair.start:
            p_in = 0
            w = max(self.w_init << 12, 1 << 24)
        elif pair.load:
            w_est, p_e = self.phase_estimate(w >> 8)
            self.loads.append({"pair": j, "word": pair.word, "w_est": w_est, "p_e": p_e,
                               "marks": dict(self.mark)})
            p_in = p_e
            w = w_est << 8
        self.w = w
        if pair.pass_start:
            self.instant_count = 0
            self.mark = {}
        if pair.mark1:
            self.mark[1] = (self.instant_count, p_in)
        if pair.mark2:
            self.mark[2] = (self.instant_count, p_in)
        instants, self.p = nco_step(p_in, v, w >> 8)
        assert 0 <= self.p < (1 << 21)
        self.instant_count += len(instants)

        # interpolators
        offset = self.offset_after[j - 3] if j >= 3 else self.initial_offset
        s = self.samples
        base_index = 2 * j
        symbols = []
        for position in instants:
            m = base_index + (position >> 16)
            mu = (position >> 8) & 0xFF
            xm1 = s[m - 1] if m >= 1 else 0
            c3, c2, c1, c0 = farrow(xm1, s[m], s[m + 1], s[m + 2])
            y = horner(c3, c2, c1, c0, mu, offset)
            symbols.append((y, position))

        if restart:
            self.ted_valid = False
            self.fd_valid = False
            self.frame_count = None
            self.long_runs_seen = 0
            self.last_step = None
            self.marks = 0
            self.open_length = 0
            self.candidate = None
            self.opened_early = False
            if pair.start:
                self.frame_good = False
            self.asc_window = []
            self.segment += 1
            if not pair.load:
                self.lock = False
                self.window_pairs = 0
                self.window_events = 0
                self.restart_edges.append(pair.edge + 6)

        # error detector, frequency detector, asymmetry compensator, slicer
        error_sum = 0
        events = [0, 0]
        frame_error = None
        for y, position in symbols:
            y_t = sat(y >> 3, 8)
            d = 1 if y >= 0 else -1
            error_sum += self.detect_error(y_t, d)
            if not pair.hold:
                frame_error = self.detect_frame(d, frame_error)
                self.detect_run(d, events)
                self.compensate(y_t)
            self.slice_symbol(1 if y >= 0 else 0, pair, j, position)
        long_runs, short_runs = events

        # A frame measured in this pair moves W with the next pair.
        self.error_sum.append(error_sum)
        self.freq_term.append(((long_runs - short_runs) << self.fd_shift) + self.frame_term)
        self.frame_term = 0
        if frame_error is not None:
            self.frame_term = frame_error << (24 + self.octave - self.frame_len.bit_length())
        self.acq_gain.append(1 if pair.acq else 0)
        self.offset_after.append(self.offset)

        if not pair.hold:
            self.detect_lock(pair, j, long_runs + short_runs)

    def detect_error(self, y_t, d):
        error = 0
        if self.ted_valid:
            error = y_t * self.ted_d - self.ted_y * d
        self.ted_valid = True
        self.ted_y = y_t
        self.ted_d = d
        return error

    def detect_frame(self, d, frame_error):
        """Symbols from one frame mark to the next, the mark being the symbol that ends a sync.

        A mark's length is that of the long run that makes it, and the count keeps the length of the mark
        that opened it.
        """
        if not self.frame_len:
            return frame_error
        limit = self.frame_len >> 3
        if self.frame_count is not None:
            self.frame_count += 1

            # An early mark in the window ends the frame once no later mark can be nearer frame_len.
            if self.candidate is not None and self.frame_count - 1 - self.frame_len == -self.candidate[0]:
                error, count, length = self.candidate
                self.candidate = None
                self.frame_count -= count - 1
                self.open_length = length
                frame_error = self.take_frame(error, frame_error)
        if not self.fd_valid or d == self.fd_d:
            return frame_error
        if self.run_length >= max(self.run_max - 1, 2):
            self.long_runs_seen += 1
        else:
            self.long_runs_seen = 0
        if self.long_runs_seen < self.sync_runs:
            return frame_error
        length = self.run_length

        # The first frame after a restart is not taken: decisions just after a defect can form a
        # long run that passes for a sync.
        if self.marks < 2:
            self.opened_early = self.marks == 1 and self.frame_count - 1 - self.frame_len < -limit
            self.marks += 1
            self.frame_count = 1
            self.open_length = length
            return frame_error

        # In the window a mark two or more symbols longer than the one that opened the count shows that
        # the count began at no sync, and one two or more shorter is passed over. Of the rest the nearest
        # to frame_len ends the frame, a late one at once and an early one when the count passes its
        # mirror image.
        error = self.frame_count - 1 - self.frame_len
        if abs(error) <= limit:
            if length >= self.open_length + 2:
                self.open_untrusted(False, length)
            elif length + 1 >= self.open_length and error < 0:
                self.candidate = (error, self.frame_count, length)
            elif length + 1 >= self.open_length:
                self.candidate = None
                self.frame_count = 1
                self.open_length = length
                frame_error = self.take_frame(error, frame_error)

        # Before the window, a mark after a trusted one is no frame's end, and one after an untrusted
        # mark opens the next count if it is at least as long.
        elif error > limit or (self.last_step is None and length >= self.open_length):
            self.open_untrusted(error < -limit, length)
        return frame_error

    def open_untrusted(self, early, length):
        self.opened_early = early
        self.last_step = None
        self.candidate = None
        self.frame_count = 1
        self.open_length = length

    def take_frame(self, error, frame_error):
        """A frame in the window counts with the frame before it, or alone while the flag is clear.

        Two frames in a row count when both are 0 or both are off the same way. Two of the right length
        set the flag, two off the same way clear it, and W moves by the smaller error of the two. A false
        mark or a sync read a few symbols off gives one frame off, and the frame after it is 0 or off the
        other way, so it moves neither W nor the flag. While the flag is clear, a frame after an untrusted
        mark also moves W alone, because at a large error of W a sync is often missed.
        """
        self.frames.append(error)
        previous = self.last_step
        self.last_step = error
        if previous is not None:
            if (error > 0) == (previous > 0) and (error < 0) == (previous < 0):
                self.frame_good = error == 0
                frame_error = error if abs(error) <= abs(previous) else previous
        elif not self.frame_good and not self.opened_early:
            frame_error = error
        return frame_error

    def detect_run(self, d, events):
        if self.fd_valid and d == self.fd_d:
            if self.run_length < 31:
                self.run_length += 1
                if self.run_length == self.run_max + 1:
                    events[0] += 1
        else:
            if self.fd_valid and self.run_length < 3:
                events[1] += 1
            self.run_length = 1
        self.fd_valid = True
        self.fd_d = d

    def compensate(self, y_t):
        window = self.asc_window
        window.append(y_t)
        if len(window) > 4:
            window.pop(0)
        if len(window) < 4 or (window[1] >= 0) == (window[2] >= 0):
            return
        total = window[0] + window[3]
        if total > 0:
            self.polarity += 1
            if self.polarity >= self.asc_threshold:
                self.move_offset(self.asc_step)
        elif total < 0:
            self.polarity -= 1
            if self.polarity <= -self.asc_threshold:
                self.move_offset(-self.asc_step)

    def move_offset(self, step):
        self.polarity = 0
        if self.asc_enable:
            self.offset = clamp(self.offset + step, -512, 512)

    def detect_lock(self, pair, j, events):
        self.window_pairs += 1
        self.window_events += events
        if self.window_pairs < 256:
            return
        was_locked = self.lock
        framed = self.frame_good or not self.frame_len
        if self.window_events <= self.lock_on and framed:
            self.lock = True
        elif self.window_events >= self.lock_off or not framed:
            self.lock = False
        registered = pair.edge + 6
        if self.lock and not was_locked:
            self.lock_edges.append(("lock", registered, j))
        if was_locked and not self.lock:
            self.frame_good = False
            self.lock_edges.append(("loss", registered, j))
            self.lock_loss_count = min(self.lock_loss_count + 1, 0xFFFF)
            self.lock_loss_edges.add(registered + 1 if registered % 2 == 0 else registered + 2)
        self.window_pairs = 0
        self.window_events = 0

    def slice_symbol(self, b, pair, j, position):
        symbol = [b, pair.deliver, (4 * pair.word + 2 * pair.half) * ONE + position,
                  self.symbol_serial, self.segment, j]
        self.symbol_serial += 1
        self.symbol_pairs.append(j)
        window = self.slicer_window
        if len(window) == 4:
            self.emit(window.pop(0), pair)
        window.append(symbol)

        # run correction within one segment
        if len(window) < 4 or not self.run_correction or window[0][4] != window[3][4]:
            return
        w0, w1, w2, w3 = (entry[0] for entry in window)
        if w0 == w2 and w1 != w0:
            window[1][0] = w0
            self.corrections.append((window[0][3], 1))
            self.corrected_count = min(self.corrected_count + 1, 0xFFFF)
        elif w1 != w0 and w2 == w1 and w3 != w2:
            window[3][0] = w2
            self.corrections.append((window[0][3], 3))
            self.corrected_count = min(self.corrected_count + 1, 0xFFFF)

    def emit(self, symbol, pair):
        b, deliver, position, serial, segment, j = symbol
        c = b ^ self.last_b if segment == self.last_segment else 0
        self.last_b = b
        self.last_segment = segment
        if not deliver:
            return
        self.bits.append(c)
        self.bit_info.append((position, serial, segment, j))
        if len(self.bits) == 32:
            word = 0
            for bit in self.bits:
                word = (word << 1) | bit
            self.words.append(word)
            self.word_info.append(self.bit_info)
            self.word_edges.append(pair.edge)
            self.bits = []
            self.bit_info = []

    # top level

    def run(self, valid, data0, data1):
        cycles = len(valid)
        self.valid = [bool(v) for v in valid]
        samples = np.zeros(2 * cycles, dtype=np.int64)
        samples[0::2] = np.where(self.valid, data0, 0)
        samples[1::2] = np.where(self.valid, data1, 0)
        self.equalized = equalize(samples, self.registers.coefficients(), self.registers.taps)
        self.initial_offset = self.offset

        for edge in range(1, cycles, 2):
            word = (edge - 1 - 6) // 2
            if edge - 1 >= 6:
                self.write_word(word)
            read = self.control(edge)
            if read is None:
                continue
            self.read_word(edge, *read)
            while self.processed < len(self.pairs) - 1:
                self.process_pair(self.processed)
                self.processed += 1

        result = Result()
        result.cycles = cycles
        result.words = self.words
        result.word_info = self.word_info
        result.word_edges = self.word_edges
        result.defect_count = self.defect_count
        result.replay_count = self.replay_count
        result.not_replayed_count = self.not_replayed_count
        result.lock_loss_count = self.lock_loss_count
        result.corrected_count = self.corrected_count
        result.corrections = self.corrections
        result.symbol_pairs = self.symbol_pairs
        result.offset = self.offset
        result.lock_edges = self.lock_edges
        result.restart_edges = self.restart_edges
        result.defect_edges = self.defect_edges
        result.queue_edges = self.queue_edges
        result.final_lock = self.lock
        result.distances = self.distances
        result.decisions = self.decisions
        result.defects = self.defects
        result.loads = self.loads
        result.final_state = self.state
        result.pairs = self.pairs
        result.d_min = self.d_min
        result.d_max = self.d_max
        result.w_final = self.w
        result.frames = self.frames
        return result


class ServoOutputs:
    """servo_defect and servo_lock registers on adc_clk, one edge a call.

    From release 1.4 servo_lock is masked from the edge at which servo_defect rises until the lock detector
    takes a start or resume pair with the defect queue empty.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = False
        self.lock = False
        self.defect = False

    def edge(self, flag, in_defect, queue_empty, restart):
        """Outputs after one edge, from the registers as they stood before it and the restart taken at it."""
        self.lock = flag and not in_defect and not self.pending
        self.pending = in_defect or (self.pending and not self.mask_ends(flag, queue_empty, restart))
        self.defect = in_defect
        return self.defect, self.lock

    @staticmethod
    def mask_ends(flag, queue_empty, restart):
        return restart and queue_empty


def servo_outputs(result, edges, registers_class=ServoOutputs):
    """servo_defect and servo_lock after edges 0 to edges - 1, as (edge, defect, lock) at edge 0 and each change."""
    changes = {"flag": {}, "defect": dict(result.defect_edges), "empty": dict(result.queue_edges)}
    for kind, edge, pair in result.lock_edges:
        changes["flag"][edge] = kind == "lock"
    restarts = set(result.restart_edges)
    assert not restarts & set(changes["flag"]), "a window ends at a restart edge"

    registers = registers_class()
    flag = in_defect = False
    empty = True
    outputs = []
    for edge in range(edges):
        values = registers.edge(flag, in_defect, empty, edge in restarts)
        if not outputs or outputs[-1][1:] != values:
            outputs.append((edge,) + values)

        # registers after the edge
        if edge in restarts:
            flag = False
        flag = changes["flag"].get(edge, flag)
        in_defect = changes["defect"].get(edge, in_defect)
        empty = changes["empty"].get(edge, empty)
    return outputs


def simulate(valid, data0, data1, config_writes=(), taps=9):
    registers = Registers(taps)
    for station, reg, value in config_writes:
        registers.write(station, reg, value)
    return Model(registers).run(valid, data0, data1)
