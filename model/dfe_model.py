"""Bit-exact, symbol-accurate reference model of the dfe block and of the case timeline."""

from collections import deque
from dataclasses import dataclass

import numpy as np

CURSOR_FIRST = -16
CURSOR_TAPS = 64
PRE_TAPS = 16
FEEDBACK_TAPS = 64
PRE_CLUSTERS = 2
LOOKAHEAD = 1024
ESTIMATE_FIRST = -1024
ESTIMATE_LAGS = 5120
CAPTURE_BEFORE = 1020
CAPTURE_AFTER = 4609
CAPTURE_MIN = 1024
COMMIT_DISTANCE = 16384
FLAG_QUEUE = 8
SPACING = 11
LATENCY = 22
UNITY = 16384

# x and the history are kept from index -PAD on, reading zero or empty there
PAD = 4608

ID = 0x000
CONTROL = 0x004
MU_FF = 0x008
MU_FB = 0x00C
ERASE = 0x010
MOVE_MIN = 0x014
STATUS = 0x018
DROPPED = 0x01C
SYNC_IGNORED = 0x020
MOVES = 0x024
PENDING = 0x028
FB_OFFSET = 0x040
PRE_OFFSET = 0x080
COEF_SELECT = 0x100
COEF_DATA = 0x104

PRE_TARGET = 16
CURSOR_TARGET = 18

MBIST_CONTROL = 0x200
MBIST_STATUS = 0x204
MBIST_FAILURE = 0x208
MBIST_ADDRESS = 0x240
MBIST_MEMORIES = 10

# busy cycles of the memory self-test, and clk edges from the edge that samples a start to done
MBIST_BUSY = 55299
MBIST_DONE = MBIST_BUSY + 1

FB_RANGE = (48, 4032)
PRE_RANGE = (-1024, -32)

SAMPLE = 0
WRITE = 1
READ = 2
READ_ANY = 3
RESET = 4
AXI_RESET = 5
END = 6
MBIST_START = 7

# cycles from a register write's event to the latest edge at which it can take effect
WRITE_REACH = 60


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return min(max(value, low), high)


def pn511():
    state = 0b0_0000_0010
    bits = []
    for _ in range(511):
        bits.append((state >> 8) & 1)
        feedback = (state >> 8) ^ (state >> 7) ^ (state >> 5) ^ (state >> 4) ^ (state >> 2) ^ (state >> 1)
        state = ((state << 1) | (feedback & 1)) & 0x1FF
    return np.array([1 if bit else -1 for bit in bits], dtype=np.int64)


PN511 = pn511()


def estimate(samples):
    """Magnitudes M(l), l = -1024 .. 4095, from x(k_f - 1020) .. x(k_f + 4609)."""
    correlation = np.correlate(np.asarray(samples, dtype=np.int64), PN511, mode="valid")
    return np.abs(correlation) >> 6


def slice_symbol(soft):
    index = min(max(soft >> 6, -4), 3) + 4
    level = 2 * index - 7
    reliability = min(31, min(abs(soft - threshold) for threshold in (-192, -128, -64, 0, 64, 128, 192)))
    return index, level, reliability


def place(magnitude, pre_first, feedback_first, move_min, extra=0):
    """Automatic move as (target, first lag), or None.

    extra widens each movable window by that many lags; 0 is the model's reading (tap lags only).
    """
    def window(first, taps):
        start = first - ESTIMATE_FIRST
        return start, min(start + taps + extra, ESTIMATE_LAGS)

    covered = np.zeros(ESTIMATE_LAGS, dtype=bool)
    covered[CURSOR_FIRST - ESTIMATE_FIRST:CURSOR_FIRST + CURSOR_TAPS - ESTIMATE_FIRST] = True
    for first in pre_first:
        start, stop = window(first, PRE_TAPS)
        covered[start:stop] = True
    for first in feedback_first:
        start, stop = window(first, FEEDBACK_TAPS)
        covered[start:stop] = True

    lags = np.arange(ESTIMATE_FIRST, ESTIMATE_FIRST + ESTIMATE_LAGS)
    candidate = ~covered & ((lags <= -17) | (lags >= 48))
    score = np.where(candidate, magnitude, -1)
    best = int(np.argmax(score))
    peak = int(magnitude[best])
    lag = best + ESTIMATE_FIRST
    if peak < move_min:
        return None

    if lag >= 48:
        strengths = []
        for first in feedback_first:
            start, stop = window(first, FEEDBACK_TAPS)
            strengths.append(int(magnitude[start:stop].max()))
        cluster = int(np.argmin(strengths))
        target = cluster
        new_first = clamp(lag - 8, *FB_RANGE)
    else:
        strengths = []
        for first in pre_first:
            start, stop = window(first, PRE_TAPS)
            strengths.append(int(magnitude[start:stop].max()))
        cluster = int(np.argmin(strengths))
        target = PRE_TARGET + cluster
        new_first = clamp(lag - 4, *PRE_RANGE)

    if strengths[cluster] >= peak:
        return None
    return target, new_first


class Equalizer:
    """State of the clk domain: datapath, estimator, placement and register file."""

    def __init__(self, clusters=8, capacity=1 << 16):
        if not 3 <= clusters <= 10:
            raise ValueError("CLUSTERS must be 3 to 10")
        self.clusters = clusters
        self.capacity = capacity
        self.reset()

    def reset(self):
        self.count = 0
        self.samples = np.zeros(PAD + self.capacity, dtype=np.int64)
        self.index = np.zeros(PAD + self.capacity, dtype=np.int64)
        self.reliability = np.zeros(PAD + self.capacity, dtype=np.int64)
        self.error = np.zeros(self.capacity, dtype=np.int64)
        # step sizes scale each error when its symbol is sliced
        self.error_mu_ff = np.zeros(self.capacity, dtype=np.int64)
        self.error_mu_fb = np.zeros(self.capacity, dtype=np.int64)

        self.cursor = np.zeros(CURSOR_TAPS, dtype=np.int64)
        self.cursor[-CURSOR_FIRST] = UNITY
        self.pre = np.zeros((PRE_CLUSTERS, PRE_TAPS), dtype=np.int64)
        self.feedback = np.zeros((self.clusters, FEEDBACK_TAPS), dtype=np.int64)
        self.pre_first = [-48, -32]
        self.feedback_first = [48 + 64 * f for f in range(self.clusters)]
        self.moved_at = {}

        self.control = 7
        self.mu_ff = 0x10
        # The feedback step shrinks with the number of adapting feedback taps
        self.mu_fb = 48 // self.clusters
        self.erase = 0
        self.move_min = 0x40
        self.coef_select = 0
        self.clamped = 0
        self.dropped = 0
        self.sync_ignored = 0
        self.moves = 0
        self.last_target = 0
        self.pending = {}

        self.capture_start = 0
        self.busy = False
        self.field_sample = None
        self.magnitude = None

        self.held = False
        self.mbist_done = False

        self.flags = deque()
        self.last_pop = -10
        self.flag_hazards = []
        self.sync_hazards = []
        self.held_clamps = []
        self.commits = []

    def _grow(self, needed):
        while needed >= self.capacity:
            extra = self.capacity
            self.samples = np.concatenate([self.samples, np.zeros(extra, dtype=np.int64)])
            self.index = np.concatenate([self.index, np.zeros(extra, dtype=np.int64)])
            self.reliability = np.concatenate([self.reliability, np.zeros(extra, dtype=np.int64)])
            self.error = np.concatenate([self.error, np.zeros(extra, dtype=np.int64)])
            self.error_mu_ff = np.concatenate([self.error_mu_ff, np.zeros(extra, dtype=np.int64)])
            self.error_mu_fb = np.concatenate([self.error_mu_fb, np.zeros(extra, dtype=np.int64)])
            self.capacity += extra

    def hold(self):
        """Memory self-test start: the datapath, estimator and placement restart as after rst_n, while the
        settings, counters and self-test state of the register file stay."""
        kept = {name: getattr(self, name) for name in (
            "control", "mu_ff", "mu_fb", "erase", "move_min", "coef_select", "clamped", "dropped",
            "sync_ignored", "moves", "last_target", "flag_hazards", "sync_hazards", "held_clamps", "commits")}
        self.reset()
        for name, value in kept.items():
            setattr(self, name, value)
        self.held = True

    def release(self):
        self.held = False
        self.mbist_done = True

    # registers

    def drop(self):
        self.dropped = min(self.dropped + 1, 0xFFFF)

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return 0xDFE00001 | (self.clusters << 8)
        if address == CONTROL:
            return self.control
        if address == MU_FF:
            return self.mu_ff
        if address == MU_FB:
            return self.mu_fb
        if address == ERASE:
            return self.erase
        if address == MOVE_MIN:
            return self.move_min
        if address == STATUS:
            value = int(self.busy) | (int(bool(self.pending)) << 1) | (self.clamped << 2)
            self.clamped = 0
            return value
        if address == DROPPED:
            value = self.dropped
            self.dropped = 0
            return value
        if address == SYNC_IGNORED:
            value = self.sync_ignored
            self.sync_ignored = 0
            return value
        if address == MOVES:
            value = self.moves | (self.last_target << 16)
            self.moves = 0
            self.last_target = 0
            return value
        if address == PENDING:
            return sum(1 << target for target in self.pending)
        if FB_OFFSET <= address < FB_OFFSET + 4 * self.clusters:
            return self.feedback_first[(address - FB_OFFSET) >> 2]
        if PRE_OFFSET <= address < PRE_OFFSET + 4 * PRE_CLUSTERS:
            return self.pre_first[(address - PRE_OFFSET) >> 2] & 0xFFFFFFFF
        if address == COEF_SELECT:
            return self.coef_select
        if address == COEF_DATA:
            if self.held:
                return 0
            return self.coefficient(self.coef_select & 0x1F, (self.coef_select >> 8) & 0x3F) & 0xFFFFFFFF
        if address == MBIST_STATUS:
            return int(self.held) | (int(self.mbist_done) << 1)
        # the memories are fault-free, so MBIST_FAILURE and MBIST_ADDRESS[m] stay zero like MBIST_CONTROL
        return 0

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & 0x7
        elif address == MU_FF:
            self.mu_ff = data & 0xFF
        elif address == MU_FB:
            self.mu_fb = data & 0xFF
        elif address == ERASE:
            self.erase = data & 0x1F
        elif address == MOVE_MIN:
            self.move_min = data & 0xFFF
        elif FB_OFFSET <= address < FB_OFFSET + 4 * self.clusters:
            self.request((address - FB_OFFSET) >> 2, data & 0xFFF, FB_RANGE)
        elif PRE_OFFSET <= address < PRE_OFFSET + 4 * PRE_CLUSTERS:
            self.request(PRE_TARGET + ((address - PRE_OFFSET) >> 2), signed(data, 32), PRE_RANGE)
        elif address == COEF_SELECT:
            self.coef_select = data & 0x3F1F

    def request(self, target, first, limits):
        if self.held:
            if clamp(first, *limits) != first:
                self.held_clamps.append(target)
            return
        kept = clamp(first, *limits)
        if kept != first:
            self.clamped = 1
        self.pending[target] = kept

    def coefficient(self, target, tap):
        if target < self.clusters:
            return int(self.feedback[target, tap])
        if target in (PRE_TARGET, PRE_TARGET + 1):
            return int(self.pre[target - PRE_TARGET, tap]) if tap < PRE_TAPS else 0
        if target == CURSOR_TARGET:
            return int(self.cursor[tap])
        return 0

    # samples and symbols

    def sample(self, data, user):
        """Accept one sample; returns (tuser, tdata, error, soft) of the symbol it triggers, or None."""
        k = self.count
        self.count += 1
        self._grow(k + 1)
        self.samples[PAD + k] = signed(data & 0x3FF, 10)

        self.estimator_step(k, user)

        if k < LOOKAHEAD:
            self.push_flags(k, user)
            return None
        n = k - LOOKAHEAD
        flags = 0
        if self.flags and self.flags[0][0] == n:
            flags = self.flags.popleft()[1]
            self.last_pop = k
        self.push_flags(k, user)
        return (flags,) + self.symbol(n)

    def push_flags(self, k, user):
        if not user & 3:
            return
        if len(self.flags) >= FLAG_QUEUE - 1 and k - self.last_pop <= 2:
            self.flag_hazards.append(k)
        if len(self.flags) < FLAG_QUEUE:
            self.flags.append((k, user & 3))

    def estimator_step(self, k, user):
        if self.busy and k == self.field_sample + CAPTURE_AFTER:
            start = PAD + self.field_sample - CAPTURE_BEFORE
            self.magnitude = estimate(self.samples[start:PAD + k + 1])

        if user & 2:
            captured = k - self.capture_start
            if self.capture_start > 0 and abs(captured - CAPTURE_MIN) <= 1:
                self.sync_hazards.append(k)
            if not self.busy and captured >= CAPTURE_MIN:
                self.busy = True
                self.field_sample = k
                self.magnitude = None
            else:
                self.sync_ignored = min(self.sync_ignored + 1, 0xFFFF)

        if self.busy and k == self.field_sample + COMMIT_DISTANCE:
            self.commit(k)
            self.busy = False
            self.capture_start = k + 1

    def commit(self, k):
        automatic = None
        if self.magnitude is not None:
            automatic = place(self.magnitude, self.pre_first, self.feedback_first, self.move_min)
        record = {
            "sample": k,
            "magnitude": self.magnitude,
            "pre_first": list(self.pre_first),
            "feedback_first": list(self.feedback_first),
            "move_min": self.move_min,
            "automatic": automatic,
            "requested": dict(self.pending),
        }

        move = None
        if self.pending:
            target = min(self.pending)
            move = (target, self.pending.pop(target))
        elif self.control & 4:
            move = automatic
        record["move"] = move
        self.commits.append(record)
        if move is None:
            return

        target, first = move
        n_commit = k - LOOKAHEAD
        if target < PRE_TARGET:
            self.feedback_first[target] = first
            self.feedback[target] = 0
        else:
            self.pre_first[target - PRE_TARGET] = first
            self.pre[target - PRE_TARGET] = 0
        self.moved_at[target] = n_commit
        self.moves = min(self.moves + 1, 0xFFFF)
        self.last_target = target

    def valid_entries(self, target, n, taps):
        """Window entries in use at symbol n: 0 while refilling, else how many are filled."""
        moved = self.moved_at.get(target)
        if moved is None or n >= moved + 5:
            return taps + 2
        if n < moved + 3:
            return 0
        return taps + (n - moved - 3)

    def symbol(self, n):
        control = self.control
        erase = self.erase
        error = int(self.error[n - 2]) if n >= 2 else 0
        mu_ff = int(self.error_mu_ff[n - 2]) if n >= 2 else 0
        mu_fb = int(self.error_mu_fb[n - 2]) if n >= 2 else 0
        total = 0

        forward = [(CURSOR_TARGET, self.cursor, CURSOR_FIRST)]
        for p in range(PRE_CLUSTERS):
            forward.append((PRE_TARGET + p, self.pre[p], self.pre_first[p]))
        for target, coefficients, first in forward:
            taps = coefficients.shape[0]
            valid = self.valid_entries(target, n, taps)
            if valid == 0:
                continue
            window = self.samples[PAD + n - first - taps - 1:PAD + n - first + 1][::-1].copy()
            window[valid:] = 0
            if control & 1 and error:
                step = (mu_ff * error * window[2:] + 8192) >> 14
                coefficients[:] = saturate(coefficients + step, 16)
            total += int(np.dot(coefficients, window[:taps]))

        first = np.array(self.feedback_first, dtype=np.int64)
        position = PAD + n - first[:, None] - np.arange(FEEDBACK_TAPS + 2)[None, :]
        index = self.index[position]
        reliability = self.reliability[position]
        datum = np.where(reliability > erase, 2 * index - 7, 0)
        active = np.ones(self.clusters, dtype=bool)
        for f in range(self.clusters):
            valid = self.valid_entries(f, n, FEEDBACK_TAPS)
            if valid == 0:
                active[f] = False
            datum[f, valid:] = 0
        if control & 2 and error:
            step = (mu_fb * error * datum[:, 2:] + 512) >> 10
            updated = saturate(self.feedback + step, 16)
            self.feedback[active] = updated[active]
        total += 32 * int(np.sum(self.feedback[active] * datum[active, :FEEDBACK_TAPS]))

        soft = int(saturate((total + 8192) >> 14, 10))
        index, level, reliability = slice_symbol(soft)
        error = 32 * level - soft
        self.error[n] = error
        self.error_mu_ff[n] = self.mu_ff
        self.error_mu_fb[n] = self.mu_fb
        self.index[PAD + n] = index
        self.reliability[PAD + n] = reliability
        word = (soft & 0x3FF) | (index << 10) | ((reliability >> 2) << 13)
        return word, error, soft


@dataclass
class Event:
    cycle: int
    kind: int
    address: int = 0
    data: int = 0
    truth: int = None


@dataclass
class Symbol:
    n: int
    offered: int
    accepted: int
    user: int
    word: int
    error: int
    soft: int
    truth: int
    epoch: int


class Run:
    """Replays a timeline under the cycle rules of the cases and collects what the bench compares."""

    def __init__(self, clusters=8):
        self.equalizer = Equalizer(clusters)
        self.symbols = []
        self.reads = {}
        self.last_accept = None
        self.blocked = None
        self.epoch = 0
        self.truths = {}
        self.accepted = []
        self.dropped_offers = []
        self.ignored_offers = []
        self.commit_cycles = []
        # memory self-test: the range of edges at which the running one started, and every one that ran
        self.test = None
        self.tests = []
        self.aborted = []

    def replay(self, events):
        for number, event in enumerate(events):
            self.finish_test(event.cycle)
            self.observe(number, event)
            if event.kind == SAMPLE:
                self.offer(event)
            elif event.kind == WRITE and event.address & 0xFFC == MBIST_CONTROL:
                if event.data & 1:
                    self.start_test(*self.reach(number, event))
            elif event.kind == WRITE:
                self.equalizer.write(event.address, event.data)
            elif event.kind in (READ, READ_ANY):
                self.reads[number] = self.equalizer.read(event.address)
            elif event.kind == RESET:
                self.reset(event.cycle, event.data)
            elif event.kind == MBIST_START:
                self.start_test(event.cycle + 1, event.cycle + 1)
        return self

    def reach(self, number, event):
        """Edges at which a register write can take effect."""
        return event.cycle + 1, event.cycle + WRITE_REACH

    def start_test(self, first, last):
        """A start sampled at an edge from first to last; ignored while a test runs."""
        if self.test is not None:
            return
        self.symbols = [s for s in self.symbols if s.accepted + LATENCY - 1 <= first]
        self.equalizer.hold()
        self.last_accept = None
        self.truths = {}
        self.epoch += 1
        self.test = (first, last)
        self.tests.append(self.test)
        self.blocked = (first + 1, last + MBIST_DONE)

    def finish_test(self, cycle):
        if self.test is not None and cycle + 1 > self.test[1] + MBIST_DONE:
            self.equalizer.release()
            self.test = None

    def observe(self, number, event):
        pass

    def offer(self, event):
        edge = event.cycle + 1
        if self.blocked is not None and self.blocked[0] <= edge <= self.blocked[1]:
            self.ignored_offers.append(event.cycle)
            return
        if self.last_accept is not None and edge - self.last_accept < SPACING:
            self.equalizer.drop()
            self.dropped_offers.append(event.cycle)
            return
        self.last_accept = edge
        k = self.equalizer.count
        self.truths[k] = event.truth
        self.accepted.append((event.cycle, k, self.epoch))
        commits = len(self.equalizer.commits)
        result = self.equalizer.sample(event.data & 0xFFFF, (event.data >> 16) & 3)
        if len(self.equalizer.commits) > commits:
            self.commit_cycles.append(event.cycle)
        if result is None:
            return
        user, word, error, soft = result
        n = k - LOOKAHEAD
        self.symbols.append(Symbol(n, event.cycle, edge, user, word, error, soft, self.truths.get(n), self.epoch))

    def reset(self, cycle, length):
        if self.test is not None:
            self.aborted.append(self.test)
        self.test = None
        self.symbols = [s for s in self.symbols if s.accepted + LATENCY - 1 < cycle]
        self.equalizer.reset()
        self.last_accept = None
        self.truths = {}
        self.epoch += 1
        release = cycle + length
        self.blocked = (cycle + 1, release + 2)
