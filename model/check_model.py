"""Sanity checks of the reference model; exits non-zero when one fails."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model as model
from make_cases import COVERED_ECHOES, SEGMENT, Stream

failures = []

# ATSC A/53 Part 2, RF/Transmission System Characteristics, data field sync (PN511)
STANDARD_PN511_START = "0000 0001 0111 1111 1100 1010 1010 1110"


def check(condition, label):
    print(f"{'ok  ' if condition else 'FAIL'} {label}")
    if not condition:
        failures.append(label)


def pn_sequence():
    register = [0, 0, 0, 0, 0, 0, 0, 1, 0]
    values = []
    for _ in range(1022):
        values.append(1 if register[0] else -1)
        entering = register[0] ^ register[1] ^ register[3] ^ register[4] ^ register[6] ^ register[7]
        register = register[1:] + [entering]
    return np.array(values)


def pn_checks():
    typed = np.array([1 if bit == "1" else -1 for bit in STANDARD_PN511_START.replace(" ", "")])
    check(np.array_equal(model.PN511[:32], typed), "PN511 begins with the standard's 32 values")
    reference = pn_sequence()
    check(np.array_equal(model.PN511, reference[:511]), "PN511 matches the shift register of the specification")
    check(np.array_equal(reference[:511], reference[511:]), "PN511 repeats after 511 steps")
    check(int(np.sum(model.PN511 > 0)) == 256, "PN511 has 256 ones")
    cyclic = [int(np.dot(model.PN511, np.roll(model.PN511, shift))) for shift in range(1, 511)]
    check(all(value == -1 for value in cyclic), "PN511 cyclic autocorrelation is -1 off peak")


def field_samples(echoes, noise=0.0, seed=5):
    phase = (-1040) % SEGMENT
    stream = Stream(seed, echoes, 6000, phase, field_segments=(2,), noise=noise)
    return stream.samples


def estimator_checks():
    samples = field_samples({})
    magnitude = model.estimate(samples[1040 - 1020:1040 + 4610])
    check(magnitude.size == model.ESTIMATE_LAGS, "estimate has 5,120 lags")
    peak = int(np.argmax(magnitude)) + model.ESTIMATE_FIRST
    check(peak == 0, f"clean PN511 field peaks at lag {peak}")
    check(int(magnitude[-model.ESTIMATE_FIRST]) == (511 * 160) >> 6, f"peak magnitude {magnitude[1024]} is 1,277")

    samples = field_samples({150: 0.25, 1500: 0.3, -300: 0.25}, noise=2.0)
    magnitude = model.estimate(samples[1040 - 1020:1040 + 4610])
    for lag in (150, 1500, -300):
        window = magnitude[lag - 3 - model.ESTIMATE_FIRST:lag + 4 - model.ESTIMATE_FIRST]
        check(int(np.argmax(window)) == 3, f"echo at lag {lag} gives a local peak ({window.max()})")

    feedback = [48 + 64 * f for f in range(8)]
    move = model.place(magnitude, [-48, -32], feedback, 64)
    check(move is not None and move[0] < 8 and move[1] == 1492, f"placement covers the echo at 1,500 ({move})")
    covered = list(feedback)
    covered[move[0]] = move[1]
    move = model.place(magnitude, [-48, -32], covered, 64)
    check(move is not None and move[0] >= 16 and move[1] == -304, f"next placement covers the pre-echo ({move})")
    check(model.place(magnitude, [-48, -32], feedback, 4095) is None, "no move below MOVE_MIN")


def slicer_checks():
    table = {0: (4, 0), -1: (3, 1), 63: (4, 1), 64: (5, 0), 100: (5, 28), 511: (7, 31), -512: (0, 31),
             -193: (0, 1), 192: (7, 0), 160: (6, 31), -96: (2, 31)}
    right = all(model.slice_symbol(soft)[0::2] == expected for soft, expected in table.items())
    check(right, "slice and reliability on hand-worked values")
    levels = [model.slice_symbol(soft)[1] * 32 - soft for soft in range(-512, 512)]
    check(min(levels) == -287 and max(levels) == 288, f"error range {min(levels)} to {max(levels)}")


def convergence_checks():
    stream = Stream(7, COVERED_ECHOES, 6000, 0, noise=2.0)
    equalizer = model.Equalizer(8)
    # The step of three clusters, so that the expected taps are reached within the run
    equalizer.write(model.MU_FB, 0x10)
    errors = []
    wrong = []
    for m in range(6000):
        data, truth = stream.next()
        result = equalizer.sample(data & 0xFFFF, data >> 16)
        if result is None:
            continue
        errors.append(result[2] ** 2)
        wrong.append(((result[1] >> 10) & 7) != stream.truth[m - model.LOOKAHEAD])
    errors = np.array(errors, dtype=float)
    wrong = np.array(wrong)
    first = errors[:500].mean()
    last = errors[-1000:].mean()
    rate = wrong[-1000:].mean()
    check(last < first / 4, f"error power falls from {first:.0f} to {last:.0f}")
    check(rate < 0.005, f"decision errors after convergence {rate:.4f} (first 500: {wrong[:500].mean():.3f})")
    tap = int(equalizer.feedback[1, 150 - 112])
    check(-1300 < tap < -900, f"feedback tap at lag 150 near -0.07 x 16384 ({tap})")
    tap = int(equalizer.pre[0, -40 + 48])
    check(-1300 < tap < -600, f"pre-echo tap at lag -40 near -0.06 x 16384 ({tap})")


def timeline_checks():
    events = [model.Event(cycle, model.SAMPLE, 0, 0x100 + cycle) for cycle in (0, 5, 11, 21, 33, 44)]
    run = model.Run(8).replay(events)
    check([cycle for cycle, _, _ in run.accepted] == [0, 11, 33, 44], "samples closer than 11 cycles are dropped")
    check(run.equalizer.read(model.DROPPED) == 2 and run.equalizer.read(model.DROPPED) == 0,
          "DROPPED counts and clears on read")

    events = [model.Event(0, model.SAMPLE), model.Event(20, model.RESET, 0, 8)]
    events += [model.Event(cycle, model.SAMPLE) for cycle in (25, 29, 30, 41)]
    run = model.Run(8).replay(events)
    accepted = [(cycle, k) for cycle, k, _ in run.accepted]
    check(accepted == [(0, 0), (30, 0), (41, 1)], f"first sample after rst_n offered in cycle r + 2 ({accepted})")
    check(run.equalizer.read(model.DROPPED) == 0, "samples in reset are not counted as dropped")


def move_checks():
    stream = Stream(9, COVERED_ECHOES, 17600, (-1024) % SEGMENT, field_segments=(2,), noise=2.0)
    equalizer = model.Equalizer(8)
    equalizer.write(model.FB_OFFSET + 12, 1000)
    equalizer.write(model.PRE_OFFSET + 4, 0)
    check(equalizer.read(model.PENDING) == (1 << 3) | (1 << 17), "PENDING holds both requests")
    check(equalizer.read(model.STATUS) == 0b110 and equalizer.read(model.STATUS) == 0b010,
          "clamped request sets STATUS[2] until read")
    commit = 1024 + model.COMMIT_DISTANCE
    outputs = {}
    for k in range(17600):
        data, _ = stream.next()
        if k == 1024:
            check(data >> 17 == 1, "field sync flag on sample 1,024")
        result = equalizer.sample(data & 0xFFFF, data >> 16)
        if k == 1500:
            check(equalizer.read(model.STATUS) & 1 == 1, "estimator busy after the field sync")
        if k == commit - 1:
            before = equalizer.feedback[3].copy()
        if k == commit:
            check(np.all(equalizer.feedback[3] == 0) and np.any(before != 0), "moved cluster cleared at the commit")
        if k == commit + 2:
            check(np.all(equalizer.feedback[3] == 0), "moved cluster takes no update while refilling")
        if k == commit + 3:
            check(np.all(equalizer.feedback[3, 62:] == 0), "empty extra entries give the last two taps no update")
        if result is not None:
            outputs[k] = result
    check(equalizer.read(model.MOVES) == 1 | (3 << 16), "MOVES counts the move to feedback cluster 3")
    check(equalizer.read(model.FB_OFFSET + 12) == 1000, "live offset follows the request")
    check(equalizer.read(model.PENDING) == 1 << 17, "the pre-echo request waits for the next commit")
    check(equalizer.read(model.STATUS) & 1 == 0, "estimator idle after the commit")
    check(np.any(equalizer.feedback[3] != 0), "moved cluster adapts after the refill")


def main():
    pn_checks()
    estimator_checks()
    slicer_checks()
    timeline_checks()
    convergence_checks()
    move_checks()
    if failures:
        print(f"{len(failures)} check(s) failed")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
