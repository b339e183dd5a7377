"""Writes the bench cases under tests/cases/ from the reference model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as model
from dfe_model import (
    COEF_DATA, COEF_SELECT, CONTROL, DROPPED, ERASE, FB_OFFSET, ID, MBIST_ADDRESS, MBIST_CONTROL, MBIST_DONE,
    MBIST_FAILURE, MBIST_MEMORIES, MBIST_STATUS, MOVE_MIN, MOVES, MU_FB, MU_FF, PENDING, PRE_OFFSET, STATUS,
    SYNC_IGNORED, AXI_RESET, END, MBIST_START, READ, READ_ANY, RESET, SAMPLE, WRITE, Event, Run,
)

SEGMENT = 832
SEGMENT_SYNC = (5, -5, -5, 5)
PN_START = 4
AXI_OP = 60
GAP_LIMIT = 0xFFFF

COVERED_ECHOES = {1: 0.08, 3: -0.03, -40: 0.06, 150: 0.07, 400: -0.04}
MOVE_ECHOES = {1: 0.03, -300: 0.03, 150: 0.03, 1500: 0.12}
PLACEMENT_ECHOES = {-190: 0.04, 50: 0.08, 100: 0.14, 180: 0.146, 188: 0.12, 300: 0.06}
ECHO_ECHOES = {-700: 0.35, 2600: 0.45, 2630: 0.3}
DROP_ECHOES = {1000: 0.3}
CONVERGENCE_ECHOES = {700: 80 / 1024, -300: 50 / 1024, 2: 20 / 1024}

# PN511 symbol of the pn_drop case that comes too soon
DROP_INDEX = 200

DATAPATH_REGISTERS = (CONTROL, MU_FF, MU_FB, ERASE)


class Stream:
    """8-VSB segments through a multipath channel, rounded to 10-bit samples."""

    def __init__(self, seed, echoes, length, phase=0, field_segments=(), noise=2.0, junk=False, pn_level=5,
                 flag_lead=0, onset=0, field_samples=(), uniform=0):
        rng = np.random.default_rng(seed)
        before = max([lag for lag in echoes if lag > 0], default=0)
        after = max([-lag for lag in echoes if lag < 0], default=0)
        positions = np.arange(-before, length + after)
        levels = 2 * rng.integers(0, 8, positions.size) - 7

        place = positions + phase
        offset = place % SEGMENT
        segment = place // SEGMENT
        for i, level in enumerate(SEGMENT_SYNC):
            levels[offset == i] = level
        if pn_level != int(pn_level):
            levels = levels.astype(float)
        pn = np.where(model.PN511 > 0, pn_level, -pn_level)
        for field in field_segments:
            start = field * SEGMENT - phase + before + PN_START
            for i in range(511):
                if 0 <= start + i < levels.size:
                    levels[start + i] = pn[i]
        # field syncs may also sit at any sample, off the segment grid
        for m in field_samples:
            start = m + before + PN_START
            levels[start:start + 511] = pn[:levels.size - start]

        signal = levels.astype(float)
        # echoes may build up linearly over the first onset samples, so that the equalizer can track them
        growth = np.clip(positions / onset, 0.0, 1.0) if onset else 1.0
        for lag, gain in echoes.items():
            signal = signal + gain * growth * np.roll(levels, lag)
        if uniform:
            signal = 32.0 * signal + rng.uniform(-uniform, uniform, signal.size)
        else:
            signal = 32.0 * signal + rng.normal(0.0, noise, signal.size)
        signal = np.clip(np.rint(signal), -512, 511).astype(np.int64)

        keep = slice(before, before + length)
        self.samples = signal[keep]
        self.truth = ((levels[keep] + 7) // 2).astype(np.int64)
        self.user = np.where(offset[keep] == 0, 1, 0)
        for field in field_segments:
            m = field * SEGMENT - phase - flag_lead
            if 0 <= m < length:
                self.user[m] |= 2
        for m in field_samples:
            self.user[m] |= 2
        self.junk = rng.integers(0, 64, length) if junk else np.zeros(length, dtype=np.int64)
        self.position = 0

    def flag(self, position, user):
        self.user[position] |= user

    def next(self):
        m = self.position
        self.position += 1
        data = (int(self.samples[m]) & 0x3FF) | (int(self.junk[m]) << 10) | (int(self.user[m]) << 16)
        return data, int(self.truth[m])


class Timeline:
    def __init__(self, stream):
        self.stream = stream
        self.events = []
        self.used = set()
        self.now = 0
        self.axi_free = 0
        self.axi_windows = {}
        self.test_end = None
        self.lags = []
        self.truth = False

    def add(self, cycle, kind, address=0, data=0, truth=None):
        assert cycle not in self.used, cycle
        self.used.add(cycle)
        event = Event(cycle, kind, address, data, truth)
        self.events.append(event)
        return event

    def samples(self, count, spacing=11):
        spacings = spacing if callable(spacing) else (lambda: spacing)
        for _ in range(count):
            data, truth = self.stream.next()
            self.add(self.now, SAMPLE, 0, data, truth)
            self.now += spacings()

    def extra(self, offset, data):
        self.add(self.now - offset, SAMPLE, 0, data)

    def free(self, cycle):
        while cycle in self.used:
            cycle += 1
        return cycle

    def op(self, kind, address, data=0, at=None):
        cycle = self.free(self.now if at is None else at)
        event = self.add(cycle, kind, address, data)
        start = max(cycle, self.axi_free)
        self.axi_free = start + AXI_OP
        self.axi_windows[id(event)] = (start, self.axi_free)
        if at is None:
            self.now = cycle + 1
        return event

    def write(self, address, data, at=None):
        return self.op(WRITE, address, data, at)

    def read(self, address, at=None):
        return self.op(READ, address, 0, at)

    def coefficient(self, target, tap, at=None):
        self.write(COEF_SELECT, (tap << 8) | target, at)
        return self.read(COEF_DATA, None if at is None else at + 2)

    # memory self-test starts; test_end is the edge at which the latest test to start raises done
    def pin_start(self, at=None, length=2):
        cycle = self.free(self.now if at is None else at)
        self.add(cycle, MBIST_START, 0, length)
        self.test_begins(cycle + 1, cycle + 1)
        if at is None:
            self.now = cycle + 1
        return cycle

    def register_start(self, at=None):
        event = self.write(MBIST_CONTROL, 1, at)
        window = self.axi_windows[id(event)]
        self.test_begins(window[0] + 1, window[1])
        return event.cycle

    def test_begins(self, first, last):
        if self.test_end is None or first > self.test_end:
            self.test_end = last + MBIST_DONE

    def after_test(self, margin=20):
        self.now = max(self.now, self.test_end + margin)

    def settle(self, margin=40):
        self.now = max(self.now, self.axi_free + margin)

    def idle(self, cycles):
        self.now += cycles

    def reset(self, kind, length):
        self.settle(100)
        self.add(self.now, kind, 0, length)
        self.now += length

    def end(self, wait=600):
        self.settle(40)
        self.add(self.now, END, 0, wait)

    def ordered(self):
        return sorted(self.events, key=lambda event: event.cycle)


class CheckedRun(Run):
    """Replay that also records what each compared read depends on, for the margin checks."""

    def __init__(self, clusters, windows):
        super().__init__(clusters)
        self.windows = windows

    def reach(self, number, event):
        start, end = self.windows[id(event)]
        return start + 1, end

    def observe(self, number, event):
        if not hasattr(self, "context"):
            self.context = {}
        if event.kind in (READ, READ_ANY):
            self.context[number] = (self.equalizer.control, self.equalizer.coef_select)


def check_margins(name, events, run, windows):
    problems = []
    accepted = [cycle for cycle, _, _ in run.accepted]
    offers = [event.cycle for event in events if event.kind == SAMPLE]
    flagged = [event.cycle for event in events if event.kind == SAMPLE and (event.data >> 17) & 1]
    commits = run.commit_cycles
    dropped = run.dropped_offers

    def near(cycles, low, high):
        return any(low <= cycle <= high for cycle in cycles)

    # A start takes effect at one edge of its window, done rises MBIST_DONE edges later and the block restarts a
    # few edges after that, so nothing that the model times may come close to either end of a test.
    ends = [cycle + model.LATENCY for cycle in accepted]
    edges = [cycle + 1 for cycle in offers]
    finished = [test for test in run.tests if test not in run.aborted]
    held = [(last + 3, first + model.MBIST_DONE - 3) for first, last in finished]
    for first, last in run.tests:
        if near(edges, first - 2, last + 3):
            problems.append(f"sample at the self-test start in {first}")
        if near(ends, first - 3, last + 3):
            problems.append(f"a symbol leaves at the self-test start in {first}")
        for window in windows.values():
            if first == last and window[0] <= last + 2 and window[1] >= first - 2:
                problems.append(f"AXI transfer at the self-test start in {first}")
        if any(event.kind == AXI_RESET and first - 5 <= event.cycle <= last + 5 for event in events):
            problems.append(f"aresetn at the self-test start in {first}")
    for first, last in finished:
        low, high = first + model.MBIST_DONE, last + model.MBIST_DONE
        if near(edges, low - 3, high + 10):
            problems.append(f"sample at the self-test end in {low}")
        if any(window[0] <= high + 3 and window[1] >= low - 3 for window in windows.values()):
            problems.append(f"AXI transfer at the self-test end in {low}")
        if any(event.kind in (RESET, AXI_RESET, MBIST_START) and low - 5 <= event.cycle <= high + 5 for event in events):
            problems.append(f"reset or start at the self-test end in {low}")
    for start in [event for event in events if event.kind == MBIST_START]:
        for reset in [event for event in events if event.kind == RESET]:
            if reset.cycle + 1 <= start.cycle + 1 <= reset.cycle + reset.data + 5:
                problems.append(f"self-test start in {start.cycle} sampled in or just after a reset")
    if run.equalizer.held_clamps:
        problems.append("clamped offset write during a self-test")

    for number, event in enumerate(events):
        window = windows.get(id(event), (event.cycle, event.cycle))
        low, high = window[0] - 30, window[1] + 30
        during_test = any(begin <= window[0] and window[1] <= finish for begin, finish in held)
        if event.kind == WRITE and event.address in DATAPATH_REGISTERS and not during_test:
            if near(offers, window[0] - 30, window[1] + 60):
                problems.append(f"datapath write at {event.cycle} too close to samples")
        if event.kind == WRITE and FB_OFFSET <= event.address < COEF_SELECT:
            if near(commits, window[0] - 11, window[1] + 120):
                problems.append(f"offset write at {event.cycle} too close to a commit")
        if event.kind in (RESET, AXI_RESET):
            busy = [w for w in windows.values() if w[0] <= event.cycle + 2 and w[1] + 40 >= event.cycle]
            if busy:
                problems.append(f"AXI transfer in flight at the reset in {event.cycle}")
        if event.kind == RESET:
            release = event.cycle + event.data
            if near(offers, event.cycle - 3, event.cycle + 3) or near(offers, release - 2, release + 5):
                problems.append(f"samples at the reset edges of {event.cycle}")
            if near(ends, event.cycle - 3, event.cycle + 3):
                problems.append(f"a symbol leaves at the reset of {event.cycle}")
        if event.kind != READ:
            continue
        address = event.address
        control, select = run.context[number]
        if address == DROPPED and near(dropped, low, high):
            problems.append(f"DROPPED read at {event.cycle} near a drop")
        if address in (SYNC_IGNORED, STATUS) and near(flagged, low, high):
            problems.append(f"read of {address:#x} at {event.cycle} near a field sync")
        if address in (STATUS, MOVES, PENDING, COEF_DATA) or FB_OFFSET <= address < COEF_SELECT:
            if near(commits, low - 300, high + 300):
                problems.append(f"read of {address:#x} at {event.cycle} near a commit")
        if address == COEF_DATA:
            target = select & 0x1F
            adapting = control & (2 if target < 16 else 1)
            if adapting and near(accepted, low, high):
                problems.append(f"COEF_DATA read at {event.cycle} while its cluster adapts")
    if run.equalizer.flag_hazards:
        problems.append(f"flag queue full next to a pop at samples {run.equalizer.flag_hazards}")
    if run.equalizer.sync_hazards:
        problems.append(f"field sync at the capture limit at samples {run.equalizer.sync_hazards}")
    for record in run.equalizer.commits:
        if record["magnitude"] is None:
            continue
        wide = model.place(record["magnitude"], record["pre_first"], record["feedback_first"],
                           record["move_min"], extra=2)
        if wide != record["automatic"]:
            problems.append(f"placement at sample {record['sample']} depends on the window width")
    for problem in problems:
        print(f"{name}: {problem}", file=sys.stderr)
    return not problems


def case_workload(clusters):
    phase = (-1040) % SEGMENT
    stream = Stream(11, COVERED_ECHOES, 4200, phase, field_segments=(2,))
    timeline = Timeline(stream)
    timeline.samples(4100)
    timeline.idle(200)

    reads = [(0, tap) for tap in (0, 1, 2, 31, 63)]
    reads += [(1, tap) for tap in (37, 38, 39)]
    reads += [(model.CURSOR_TARGET, tap) for tap in (0, 15, 16, 17, 18, 19, 63)]
    reads += [(model.PRE_TARGET, tap) for tap in (7, 8, 9, 15)]
    reads += [(model.PRE_TARGET + 1, 0)]
    for target, tap in reads:
        timeline.coefficient(target, tap)
    timeline.end()
    return timeline


def case_move(clusters):
    phase = (-1040) % SEGMENT
    first_field = 2
    second_field = first_field + 21
    commit_one = 1040 + model.COMMIT_DISTANCE
    commit_two = 1040 + 21 * SEGMENT + model.COMMIT_DISTANCE
    length = commit_two + 230
    # seed chosen so that the first estimate's strongest uncovered lag is the echo at 1,500
    stream = Stream(46, MOVE_ECHOES, length, phase, field_segments=(first_field, second_field))
    timeline = Timeline(stream)

    # small steps while the echo at 1,500 is uncovered, since its ISI would make the adaptation drift
    timeline.write(MU_FF, 2)
    timeline.write(MU_FB, 1)
    timeline.settle(100)
    timeline.samples(commit_one + 40)
    timeline.read(MOVES)
    timeline.read(PENDING)
    timeline.read(STATUS)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)
    timeline.read(PRE_OFFSET)
    timeline.read(PRE_OFFSET + 4)

    timeline.samples(400)
    timeline.idle(40)
    timeline.write(MU_FF, 0x10)
    timeline.write(MU_FB, 0x10)
    timeline.settle(100)
    timeline.samples(100)
    timeline.write(PRE_OFFSET, -306 & 0xFFFFFFFF)
    timeline.write(PRE_OFFSET + 4, -2000 & 0xFFFFFFFF)
    timeline.read(PENDING)
    timeline.read(STATUS)
    timeline.read(PRE_OFFSET)

    timeline.samples(6000)
    last = timeline.now - 11
    axi_reset = last + 5
    timeline.add(axi_reset, AXI_RESET, 0, 8)
    release = axi_reset + 8
    timeline.read(PENDING, at=release)
    timeline.read(PRE_OFFSET, at=release + 1)

    remaining = commit_two + 40 - stream.position
    timeline.samples(remaining)
    timeline.read(MOVES)
    timeline.read(PENDING)
    timeline.read(STATUS)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)
    timeline.read(PRE_OFFSET)
    timeline.read(PRE_OFFSET + 4)
    timeline.samples(length - stream.position)
    timeline.end()
    return timeline


def case_placement(clusters):
    # The field sync flag leads its segment by 100 samples, so the main path's PN511 shows in the
    # estimate at lag 100, inside feedback cluster 0, with a magnitude above 2,047.
    lead = 100
    phase = (-1040 - lead) % SEGMENT
    first_field = 8
    second_field = first_field + 21
    first_flag = 1040 + (first_field - 2) * SEGMENT
    second_flag = first_flag + 21 * SEGMENT
    commit_one = first_flag + model.COMMIT_DISTANCE
    commit_two = second_flag + model.COMMIT_DISTANCE
    length = commit_two + 400
    stream = Stream(66, PLACEMENT_ECHOES, length, phase, field_segments=(first_field, second_field),
                    pn_level=8.3, flag_lead=lead, onset=4000)
    timeline = Timeline(stream)

    # The echoes at 180 and 188 show at lags 280 and 288 with equal magnitudes, and the lower lag must win.
    # Lag 288 is the first lag of a correlator pass.
    estimate = model.estimate(stream.samples[first_flag - model.CAPTURE_BEFORE:first_flag + model.CAPTURE_AFTER + 1])
    lags = np.arange(model.ESTIMATE_FIRST, model.ESTIMATE_FIRST + model.ESTIMATE_LAGS)
    assert estimate[lags == 280] == estimate[lags == 288] and estimate[lags == 100] >= 2048

    # adaptation stops while the PN511 above the outer levels is sliced
    def field_sync_pause(flag):
        timeline.samples(flag + lead + 800 - stream.position)
        timeline.idle(40)
        timeline.write(CONTROL, 4)
        timeline.settle(100)
        timeline.samples(flag + lead + 1780 - stream.position)
        timeline.idle(40)
        timeline.write(CONTROL, 7)
        timeline.settle(100)

    field_sync_pause(first_flag)
    timeline.samples(commit_one + 40 - stream.position)
    timeline.read(MOVES)
    timeline.read(PENDING)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)

    timeline.samples(400)
    timeline.idle(40)
    timeline.write(PRE_OFFSET + 4, -194 & 0xFFFFFFFF)
    timeline.read(PENDING)
    timeline.settle(100)

    field_sync_pause(second_flag)
    timeline.samples(commit_two + 40 - stream.position)
    timeline.read(MOVES)
    timeline.read(PENDING)
    timeline.read(PRE_OFFSET)
    timeline.read(PRE_OFFSET + 4)
    timeline.samples(length - stream.position)
    timeline.idle(100)
    for tap in (0, 4, 5, 15):
        timeline.coefficient(model.PRE_TARGET + 1, tap)
    for tap in (0, 10, 50):
        timeline.coefficient(1, tap)
    timeline.end()
    return timeline


def case_move_reset(clusters):
    phase = (-1040) % SEGMENT
    commit = 1040 + model.COMMIT_DISTANCE
    stream = Stream(77, COVERED_ECHOES, commit + 1100, phase, field_segments=(2,))
    timeline = Timeline(stream)

    timeline.write(FB_OFFSET + 8, 1000)
    timeline.read(PENDING)
    timeline.settle(100)

    # The move is fixed when sample k_c - 1 is accepted, and the history refills the window of feedback
    # cluster 2 in the next 40 cycles. rst_n falls in that refill, before sample k_c arrives.
    timeline.samples(commit)
    last = timeline.now - 11
    reset = last + 30
    timeline.add(reset, RESET, 0, 8)
    release = reset + 8
    timeline.read(PENDING, at=release)
    timeline.read(FB_OFFSET + 8, at=release + 1)
    timeline.now = release + 6
    timeline.samples(1100)
    timeline.read(MOVES)
    timeline.read(PENDING)
    timeline.read(STATUS)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)
    timeline.end()
    return timeline


def case_spacing(clusters):
    rng = np.random.default_rng(33)
    phase = (-1024) % SEGMENT
    stream = Stream(33, COVERED_ECHOES, 2400, phase, field_segments=(1, 2, 3), junk=True)
    stream.flag(1023, 2)
    for m in range(1100, 1110):
        stream.flag(m, 1)
    timeline = Timeline(stream)
    pauses = (20, 21, 25, 33, 47, 100, 257)

    def run(count):
        for _ in range(count):
            spacing = int(rng.choice((11, 12, 13), p=(0.5, 0.3, 0.2)))
            if stream.position in range(1095, 1115):
                spacing = 11
            elif rng.random() < 0.03:
                spacing = int(rng.choice(pauses))
            timeline.samples(1, spacing)
            if stream.position not in range(1095, 1115) and rng.random() < 0.05:
                gap = int(rng.integers(1, 11))
                if gap < spacing:
                    user = int(rng.choice((0, 1, 2, 3)))
                    junk = int(rng.integers(0, 1 << 16))
                    timeline.add(timeline.now - spacing + gap, SAMPLE, 0, junk | (user << 16))

    run(700)
    timeline.idle(100)
    timeline.read(DROPPED)
    timeline.read(SYNC_IGNORED)
    timeline.read(STATUS)
    timeline.settle(40)
    timeline.write(ERASE, 3)
    timeline.write(MU_FB, 0x14)
    timeline.settle(100)

    run(1300)
    timeline.idle(100)
    timeline.read(DROPPED)
    timeline.read(SYNC_IGNORED)
    timeline.read(STATUS)
    timeline.read(DROPPED)
    timeline.settle(100)

    run(2400 - stream.position)
    timeline.end()
    return timeline


def case_registers(clusters):
    phase = (-1040) % SEGMENT
    stream = Stream(44, COVERED_ECHOES, 3000, phase, field_segments=(2,))
    timeline = Timeline(stream)

    reset_reads = [ID, CONTROL, MU_FF, MU_FB, ERASE, MOVE_MIN, STATUS, DROPPED, SYNC_IGNORED, MOVES,
                   PENDING, PRE_OFFSET, PRE_OFFSET + 4, COEF_SELECT, COEF_DATA]
    reset_reads += [FB_OFFSET + 4 * f for f in range(10)]
    reset_reads += [0x02C, 0x03C, 0x088, 0x0FC, 0x108, 0x200, 0xFFC]
    for address in reset_reads:
        timeline.read(address)

    checks = [(MU_FF, 0x18), (MU_FB, 0x0C), (ERASE, 0x02), (MOVE_MIN, 0x123), (CONTROL, 0x3),
              (CONTROL, 0x7), (COEF_SELECT, 0x0A12), (COEF_SELECT, 0x3F1F), (COEF_SELECT, 0x1012)]
    for address, data in checks:
        timeline.write(address, data)
        timeline.read(address)
    timeline.read(COEF_DATA)
    timeline.coefficient(model.CURSOR_TARGET, 15)
    timeline.coefficient(model.PRE_TARGET, 20)
    timeline.coefficient(12, 3)

    timeline.write(FB_OFFSET + 8, 1000)
    timeline.read(FB_OFFSET + 8)
    timeline.read(PENDING)
    timeline.read(STATUS)
    timeline.write(FB_OFFSET + 4, 4095)
    timeline.read(STATUS)
    timeline.read(STATUS)
    timeline.write(FB_OFFSET, 10)
    timeline.write(PRE_OFFSET + 4, 0)
    timeline.write(PRE_OFFSET, -5000 & 0xFFFFFFFF)
    timeline.read(PRE_OFFSET)
    timeline.read(PENDING)
    timeline.read(STATUS)
    timeline.write(FB_OFFSET, 700)
    timeline.read(PENDING)
    timeline.read(STATUS)
    timeline.write(ID, 0x12345678)
    timeline.write(STATUS, 0xFFFFFFFF)
    timeline.write(0x060 if clusters < 9 else 0x0C0, 0xFFFFFFFF)
    timeline.read(ID)
    timeline.read(STATUS)
    timeline.read(0x060 if clusters < 9 else 0x0C0)
    timeline.settle(100)

    timeline.samples(1600)
    timeline.idle(100)
    for tap in range(64):
        timeline.coefficient(1, tap)
    timeline.read(STATUS)
    timeline.read(DROPPED)
    timeline.settle(40)
    timeline.write(CONTROL, 4)
    timeline.settle(100)

    start = timeline.now
    taps = [(1, tap) for tap in range(64)] + [(model.CURSOR_TARGET, tap) for tap in (15, 16, 17)]
    for number, (target, tap) in enumerate(taps):
        timeline.coefficient(target, tap, at=start + 5 + 120 * number)
    count = (120 * len(taps) + 200) // 12
    timeline.samples(count, 12)
    timeline.read(CONTROL)
    timeline.end()
    return timeline


def case_resets(clusters):
    phase = (-1040) % SEGMENT
    stream = Stream(55, COVERED_ECHOES, 6000, phase, field_segments=(2,))
    timeline = Timeline(stream)

    timeline.samples(500)
    timeline.idle(100)
    timeline.write(MU_FF, 0x20)
    timeline.write(MOVE_MIN, 0x0AB)
    timeline.settle(100)
    timeline.samples(600)

    # the last sample's symbol is still in flight at the reset, the one before has left
    last = timeline.now - 11
    reset = last + 16
    timeline.add(reset, RESET, 0, 8)
    release = reset + 8
    timeline.now = reset + 4
    timeline.samples(1)
    timeline.read(MU_FF, at=release)
    timeline.read(MOVE_MIN, at=release + 1)
    timeline.read(CONTROL, at=release + 2)
    timeline.write(MOVE_MIN, 0x0CD, at=release + 3)
    timeline.now = release + 6
    timeline.samples(1150)

    last = timeline.now - 11
    axi_reset = last + 5
    timeline.add(axi_reset, AXI_RESET, 0, 8)
    release = axi_reset + 8
    timeline.read(MOVE_MIN, at=release)
    timeline.write(MOVE_MIN, 0x055, at=release + 1)
    timeline.read(MOVE_MIN, at=release + 2)
    timeline.read(ID, at=release + 3)
    timeline.samples(300)

    last = timeline.now - 11
    both = last + 15
    timeline.add(both, AXI_RESET, 0, 8)
    timeline.add(both + 1, RESET, 0, 8)
    release = both + 9
    timeline.read(ID, at=release)
    timeline.read(MOVE_MIN, at=release + 1)
    timeline.now = release + 6
    timeline.samples(200)
    timeline.end()
    return timeline


def case_mbist(clusters):
    phase = (-1040) % SEGMENT
    stream = Stream(88, COVERED_ECHOES, 9000, phase, field_segments=(2,), junk=True)
    stream.flag(100, 2)
    timeline = Timeline(stream)

    for address in (MBIST_CONTROL, MBIST_STATUS, MBIST_FAILURE, MBIST_ADDRESS, MBIST_ADDRESS + 36):
        timeline.read(address)
    timeline.write(MU_FF, 0x18)
    timeline.write(ERASE, 2)
    timeline.write(MOVE_MIN, 0x090)
    timeline.write(COEF_SELECT, 0x1012)
    timeline.write(FB_OFFSET + 4, 700)
    timeline.read(PENDING)
    timeline.settle(100)

    # first test by the pin in mid-stream, with two symbols in flight
    timeline.samples(600)
    timeline.extra(5, 0x0155)
    timeline.samples(590)
    timeline.extra(3, 0x02AA)
    timeline.samples(10)
    last = timeline.now - 11
    start = timeline.pin_start(at=last + 5, length=3)
    end = timeline.test_end

    # The stream runs on through the test, with drops and a field sync, none of which may count.
    count = (end - 30 - timeline.now) // 11
    stream.flag(stream.position + 100, 2)
    for block in range(count // 400):
        timeline.samples(400)
        timeline.extra(4, 0x0100)
    timeline.samples(count % 400)

    # The first failures so far read zero in every memory while the test runs through it.
    during = [MBIST_STATUS, MBIST_FAILURE] + [MBIST_ADDRESS + 4 * m for m in range(MBIST_MEMORIES)]
    during += [COEF_DATA, STATUS, PENDING, FB_OFFSET + 4]
    for address in during:
        timeline.read(address, at=start + 2000)
    timeline.write(MU_FB, 0x0C, at=start + 2000)
    timeline.write(FB_OFFSET, 900, at=start + 2000)
    timeline.read(MU_FB, at=start + 2000)
    timeline.read(PENDING, at=start + 2000)
    timeline.pin_start(at=start + 12000, length=20)
    timeline.register_start(at=start + 20000)
    timeline.read(MBIST_STATUS, at=start + 20000)

    channel_reset = timeline.free(start + 30000)
    timeline.add(channel_reset, AXI_RESET, 0, 8)
    for address in [MBIST_STATUS, MBIST_FAILURE, COEF_DATA] + [MBIST_ADDRESS + 4 * m for m in range(MBIST_MEMORIES)]:
        timeline.read(address, at=channel_reset + 8)

    # results and settings after the test, then the stream from a fresh start
    timeline.now = end + 10
    after = [MBIST_STATUS, MBIST_FAILURE] + [MBIST_ADDRESS + 4 * m for m in range(MBIST_MEMORIES)]
    after += [MBIST_CONTROL, MU_FF, MU_FB, ERASE, MOVE_MIN, COEF_SELECT, PENDING, STATUS, DROPPED, SYNC_IGNORED,
              FB_OFFSET, FB_OFFSET + 4]
    for address in after:
        timeline.read(address)
    timeline.settle(100)
    timeline.samples(1100)
    timeline.idle(200)
    timeline.read(COEF_DATA)
    timeline.coefficient(1, 38)

    # rst_n clears done
    timeline.settle(100)
    timeline.reset(RESET, 8)
    timeline.read(MBIST_STATUS)
    timeline.read(MU_FB)
    timeline.end()
    return timeline


def case_mbist_move(clusters):
    phase = (-1040) % SEGMENT
    first_flag = 1040
    second_flag = 9 * SEGMENT - phase
    stream = Stream(66, COVERED_ECHOES, 24400, phase, field_segments=(2, 9))
    timeline = Timeline(stream)

    timeline.write(FB_OFFSET + 8, 1000)
    timeline.read(PENDING)
    timeline.settle(100)

    # The capture froze after sample k_f + 4609, so the estimate is running when the test starts.
    timeline.samples(first_flag + 4610)
    timeline.idle(100)
    timeline.read(STATUS)
    timeline.read(PENDING)
    start = timeline.register_start()
    for address in (MBIST_STATUS, STATUS, PENDING, FB_OFFSET + 8):
        timeline.read(address)
    timeline.after_test(10)
    for address in (MBIST_STATUS, STATUS, PENDING, FB_OFFSET + 8):
        timeline.read(address)

    # After the test the next field sync starts a new capture. Its commit point would move feedback
    # cluster 1, and the test starts while the history refills that window, with cluster 2 still pending.
    timeline.write(FB_OFFSET + 4, 1500)
    timeline.write(FB_OFFSET + 8, 700)
    timeline.read(PENDING)
    timeline.settle(100)
    epoch = stream.position
    timeline.samples(second_flag + 300 - stream.position)
    timeline.idle(40)
    timeline.read(STATUS)
    timeline.settle(100)
    commit = second_flag - epoch + model.COMMIT_DISTANCE
    timeline.samples(epoch + commit - stream.position)
    last = timeline.now - 11
    timeline.pin_start(at=last + 30)
    timeline.now = last + 200
    for address in (MBIST_STATUS, PENDING, STATUS, FB_OFFSET + 4, FB_OFFSET + 8):
        timeline.read(address)
    timeline.after_test(10)
    for address in (MBIST_STATUS, MBIST_FAILURE, MBIST_ADDRESS + 16, MBIST_ADDRESS + 32, MOVES, PENDING, STATUS):
        timeline.read(address)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)
    timeline.settle(100)
    timeline.samples(1100)
    timeline.end()
    return timeline


def case_echo(clusters):
    # A commit moves one cluster, so both post-echoes lie within the taps of one feedback cluster and the pre-echo
    # takes the second commit. Adaptation is off, so the symbols do not depend on the placement and a wrong move
    # shows only in the offsets that the bench reads after the end.
    phase = (-1040) % SEGMENT
    flags = (1040, 1040 + 21 * SEGMENT)
    commit_two = flags[1] + model.COMMIT_DISTANCE
    stream = Stream(12, ECHO_ECHOES, commit_two + 5, phase, field_segments=(2, 23))
    timeline = Timeline(stream)
    timeline.lags = sorted(ECHO_ECHOES)

    # MOVE_MIN goes one below the weaker of the two peaks that the commits move for (the strongest post-echo in the
    # first estimate, the pre-echo in the second), so an estimate that comes out scaled down leaves an echo uncovered.
    lags = np.arange(model.ESTIMATE_FIRST, model.ESTIMATE_FIRST + model.ESTIMATE_LAGS)
    peaks = []
    for flag, lag in zip(flags, (max(ECHO_ECHOES, key=ECHO_ECHOES.get), min(ECHO_ECHOES))):
        estimate = model.estimate(stream.samples[flag - model.CAPTURE_BEFORE:flag + model.CAPTURE_AFTER + 1])
        peaks.append(int(estimate[lags == lag][0]))
    move_min = min(peaks) - 1

    timeline.write(CONTROL, 4)
    timeline.write(MOVE_MIN, move_min)
    timeline.settle(40)
    timeline.samples(commit_two + 5)
    timeline.end()
    return timeline


def case_pn_drop(clusters):
    # One PN511 symbol of the field sync comes 5 cycles after the sample before it and is dropped, so every later
    # sample is numbered one lower. The main peak splits between lags 0 and -1, and the echo at 1,000 shows
    # at lag 999, so the placement moves a feedback cluster to 991.
    phase = (-1040) % SEGMENT
    flag = 1040
    commit = flag + model.COMMIT_DISTANCE
    length = commit + 1 + 240
    stream = Stream(13, DROP_ECHOES, length, phase, field_segments=(2,))
    timeline = Timeline(stream)

    kept = np.delete(stream.samples, flag + PN_START + DROP_INDEX)
    estimate = model.estimate(kept[flag - model.CAPTURE_BEFORE:flag + model.CAPTURE_AFTER + 1])
    lags = np.arange(model.ESTIMATE_FIRST, model.ESTIMATE_FIRST + model.ESTIMATE_LAGS)
    assert estimate[lags == -1] > estimate[lags == 0] > estimate[lags == 1]
    assert estimate[lags == 999] > 2 * estimate[lags == 1000]

    timeline.samples(flag + PN_START + DROP_INDEX)
    timeline.now -= model.SPACING - 5
    timeline.samples(1, model.SPACING - 5)
    timeline.samples(commit + 41 - stream.position)
    timeline.read(MOVES)
    timeline.read(PENDING)
    for f in range(clusters):
        timeline.read(FB_OFFSET + 4 * f)
    timeline.samples(length - stream.position)
    timeline.idle(100)
    timeline.read(DROPPED)
    timeline.read(SYNC_IGNORED)
    timeline.end()
    return timeline


def case_convergence(clusters):
    # Every setting keeps its reset value. The requests cover the echoes at +700 and -300 at the first two commit
    # points, and the bench counts the decisions that differ from the symbols sent, which does not depend on the
    # number of clusters.
    flags = (1100, 18600)
    commit_two = flags[1] + model.COMMIT_DISTANCE
    length = commit_two + 1024 + 5000
    stream = Stream(21, CONVERGENCE_ECHOES, length, field_samples=flags, uniform=3)
    timeline = Timeline(stream)
    timeline.truth = True

    timeline.samples(1500)
    timeline.write(FB_OFFSET, 692, at=timeline.now + 1)
    timeline.write(PRE_OFFSET, -304 & 0xFFFFFFFF, at=timeline.now + 2)
    timeline.samples(commit_two + 1000 - stream.position)
    for address in (MOVES, PENDING, FB_OFFSET, PRE_OFFSET):
        timeline.read(address, at=timeline.now + 1)
    timeline.samples(length - stream.position)
    timeline.end()
    return timeline


# rst_n falls once in every cycle from the one after the start is sampled to the one after the first element
ABORT_OFFSETS = range(1, 259)


def case_mbist_abort(clusters):
    phase = (-1040) % SEGMENT
    stream = Stream(99, COVERED_ECHOES, 1900, phase)
    timeline = Timeline(stream)

    timeline.write(MU_FF, 0x20)
    timeline.write(MOVE_MIN, 0x123)
    timeline.settle(100)
    timeline.samples(200)
    timeline.idle(40)

    # A pin still high at the release starts nothing. Two samples 5 cycles apart show that the datapath
    # runs, since the second is counted as dropped only outside a test.
    for offset in ABORT_OFFSETS:
        start = timeline.pin_start(length=2 if offset % 2 else offset + 30)
        reset = start + offset
        timeline.add(reset, RESET, 0, 8)
        release = reset + 8
        timeline.read(MBIST_STATUS, at=release + 5)
        timeline.now = release + 10
        timeline.samples(2, 5)
        timeline.read(DROPPED)
        timeline.settle(60)

    for address in (MBIST_STATUS, MU_FF, MOVE_MIN):
        timeline.read(address)
    timeline.settle(100)
    timeline.samples(1100)
    timeline.end()
    return timeline


CASES = [
    ("workload", case_workload),
    ("move", case_move),
    ("placement", case_placement),
    ("move_reset", case_move_reset),
    ("spacing", case_spacing),
    ("registers", case_registers),
    ("resets", case_resets),
    ("mbist", case_mbist),
    ("mbist_move", case_mbist_move),
    ("mbist_abort", case_mbist_abort),
    ("echo", case_echo),
    ("pn_drop", case_pn_drop),
    ("convergence", case_convergence),
]


def statistics(symbols, first=0):
    wanted = [s for s in symbols if s.n >= first and s.truth is not None]
    if not wanted:
        return None
    errors = sum(1 for s in wanted if (s.word >> 10) & 7 != s.truth)
    power = float(np.mean([s.error * s.error for s in wanted]))
    return errors / len(wanted), power, len(wanted)


def covering(lag, pre_first, feedback_first):
    spans = [(first, model.PRE_TAPS) for first in pre_first]
    spans += [(first, model.FEEDBACK_TAPS) for first in feedback_first]
    return any(first <= lag < first + taps for first, taps in spans)


def check_lags(name, lags, run, clusters):
    """Every echo lag for the bench must be uncovered after reset and covered at the end of the case."""
    problems = []
    start = model.Equalizer(clusters)
    equalizer = run.equalizer
    for lag in lags:
        if model.CURSOR_FIRST <= lag < model.CURSOR_FIRST + model.CURSOR_TAPS:
            problems.append(f"echo lag {lag} lies in the cursor cluster")
        if covering(lag, start.pre_first, start.feedback_first):
            problems.append(f"echo lag {lag} is covered after reset")
        if not covering(lag, equalizer.pre_first, equalizer.feedback_first):
            problems.append(f"echo lag {lag} is not covered at the end")
    for problem in problems:
        print(f"{name}: {problem}", file=sys.stderr)
    return not problems


def build(name, maker, clusters):
    timeline = maker(clusters)
    events = timeline.ordered()
    windows = {}
    for event in events:
        if id(event) in timeline.axi_windows:
            windows[id(event)] = timeline.axi_windows[id(event)]
    run = CheckedRun(clusters, windows).replay(events)
    good = check_margins(name, events, run, windows)
    good = check_lags(name, timeline.lags, run, clusters) and good
    for number, event in enumerate(events):
        if event.kind == READ:
            event.data = run.reads[number]
    return events, run, good, timeline


def write_case(folder, events, run, lags, truth):
    os.makedirs(folder, exist_ok=True)
    lines = []
    previous = 0
    for event in events:
        gap = event.cycle - previous
        assert 0 < gap <= GAP_LIMIT or (gap == 0 and not lines), (event.cycle, gap)
        previous = event.cycle
        word = (gap << 48) | (event.kind << 44) | ((event.address & 0xFFF) << 32) | (event.data & 0xFFFFFFFF)
        lines.append(f"{word:016x}")
    with open(os.path.join(folder, "timeline.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lines = []
    for symbol in run.symbols:
        word = (symbol.offered << 32) | (symbol.user << 16) | symbol.word
        lines.append(f"{word:016x}")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(lines) + ("\n" if lines else ""))

    with open(os.path.join(folder, "count.hex"), "w") as handle:
        handle.write(f"{len(events):08x}\n{len(run.symbols):08x}\n")

    # echo lags that the bench checks against the offsets at the end
    path = os.path.join(folder, "lags.hex")
    if lags:
        with open(path, "w") as handle:
            handle.write("".join(f"{lag & 0xFFFFFFFF:08x}\n" for lag in lags))
    elif os.path.exists(path):
        os.remove(path)

    # decision index of each symbol as sent, for a case whose decisions the bench counts
    path = os.path.join(folder, "truth.hex")
    if truth:
        with open(path, "w") as handle:
            handle.write("".join(f"{symbol.truth:x}\n" for symbol in run.symbols))
    elif os.path.exists(path):
        os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clusters", type=int, default=8)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    good = True
    total = 0
    for name, maker in CASES:
        if arguments.only and name not in arguments.only:
            continue
        events, run, fine, timeline = build(name, maker, arguments.clusters)
        good = good and fine
        write_case(os.path.join(arguments.out, name), events, run, timeline.lags, timeline.truth)
        cycles = events[-1].cycle + events[-1].data
        total += cycles
        if arguments.quiet:
            continue
        samples = sum(1 for event in events if event.kind == SAMPLE)
        print(f"{name}: {len(events)} events, {samples} samples offered, {len(run.accepted)} accepted, "
              f"{len(run.symbols)} symbols, {cycles} cycles")
        for record in run.equalizer.commits:
            print(f"  commit at sample {record['sample']}: move {record['move']}, automatic "
                  f"{record['automatic']}, requests {record['requested']}")
        numbers = [s.n for s in run.symbols]
        if numbers:
            last = max(numbers)
            for label, start in (("all", 0), ("last 1000", last - 999)):
                result = statistics(run.symbols, start)
                if result:
                    print(f"  {label}: decision errors {result[0]:.4f}, error power {result[1]:.1f} "
                          f"over {result[2]} symbols")
    if not arguments.quiet:
        print(f"total: {total} cycles")
    if not good:
        sys.exit(1)


if __name__ == "__main__":
    main()
