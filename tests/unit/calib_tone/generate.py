"""Stimulus and expected register values of the tone estimator unit test, from the model."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from wairoa_model.datapath import gain_correct  # noqa: E402
from wairoa_model.tone import Window, correlate_samples, nco, solve  # noqa: E402

BASE = 0x2000
FREQ, LENGTH, LEVEL, DELAY, START, STATUS = 0xB0, 0xB1, 0xB2, 0xB3, 0xB4, 0xB5
COUNT_A, COUNT_B, UPDATED, APPLY, E_I, E_Q, WINDOWS, PARTIAL = 0xB6, 0xB7, 0xB8, 0xB9, 0xBA, 0xBB, 0xBC, 0xBD
TONE_R = 0xC0
GAIN_APPLY, GAIN_APPLIED = 0x40, 0x42
WAIT, WRITE, READ, READ_ANY, TIMED, REPORT_OLD, REPORT_POLL, END = 1, 2, 3, 4, 5, 6, 7, 8
REPORTS = (COUNT_A, COUNT_B, UPDATED, APPLY, E_I, E_Q)
FS = 4.096e6
FIRST = 0xFFFFF000


def tone(count, rng, amplitude, gains, phases, offset_hz, noise=30.0):
    time = (FIRST + np.arange(count)).astype(np.float64)
    angle = 2 * np.pi * (25e3 + offset_hz) / FS * time
    z = amplitude * gains[np.newaxis] * np.exp(1j * (angle[:, np.newaxis] + phases[np.newaxis]))
    z += rng.normal(0, noise, z.shape) + 1j * rng.normal(0, noise, z.shape)
    return np.stack([np.clip(np.round(z.real), -2048, 2047), np.clip(np.round(z.imag), -2048, 2047)],
                    axis=-1).astype(np.int64)


def calibrated_phase_spread(raw, indices, gains, frequency):
    """Spread in degrees of the calibrated tone's phase over the 32 inputs."""
    x = gain_correct(raw, gains)
    c, d = nco(indices, frequency)
    re, im = correlate_samples(x, c, d)
    angle = np.angle(re.sum(axis=0) + 1j * im.sum(axis=0))
    return float(np.degrees(np.ptp(np.angle(np.exp(1j * (angle - angle[0]))))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--plant", default="none")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(11)

    count = 12600
    element_gains = 10 ** (rng.normal(0, 2.0, 32) / 20)
    phases = rng.uniform(-np.pi, np.pi, 32)
    raw = tone(count, rng, 700, element_gains, phases, 2.5)

    # the relay turns the tone by 30 degrees between the first and second windows
    turned = tone(count, np.random.default_rng(12), 700, element_gains, phases + np.pi / 6, 2.5)
    raw[1800:] = turned[1800:]
    clean = tone(count, rng, 700, element_gains, phases + np.pi / 6, 2.5, noise=0.0)
    raw[:, 9] = np.clip(raw[:, 9] * 3, -2048, 2047)
    delivered = np.ones((count, 2), dtype=bool)
    reset = np.zeros(count, dtype=bool)
    indices = (FIRST + np.arange(count)) & 0xFFFFFFFF
    frequency = int(round(25e3 / FS * (1 << 24)))

    # window plan: line, length bits, level, what is cut
    plan = [(300, 8, 4096, None), (2000, 9, 6000, ("b", 2100, 2160)), (4200, 8, 6000, ("a", 4250, 4250)),
            (6000, 10, 6000, None), (8600, 8, 6000, ("silent", 8500, 8900))]
    for _, _, _, cut in plan:
        if cut is None:
            continue
        side, first_line, last_line = cut
        lines = slice(first_line, last_line + 1)
        if side == "silent":
            raw[lines] = 0
        else:
            column = 0 if side == "a" else 1
            delivered[lines, column] = False
            raw[lines, 16 * column:16 * column + 16] = 0

    program = [(WRITE, FREQ, frequency, 0), (WRITE, DELAY, 1024, 0), (WRITE, LENGTH, 7, 1),
               (WRITE, LEVEL, 0, 1), (READ, LENGTH, 12, 0)]
    gains = np.tile([1 << 15, 0], (32, 1))
    applied = 0
    reports = None
    for number, (line, length_bits, level, _) in enumerate(plan):
        start = int(indices[line])
        program += [(WRITE, LENGTH, length_bits, 0), (WRITE, LEVEL, level, 0),
                    (WAIT, 0, (start - 200) & 0xFFFFFFFF, 0), (TIMED, START, start, 0),
                    (WRITE, GAIN_APPLY, (start + 4000) & 0xFFFFFFFF, 1), (WRITE, FREQ, frequency, 1),
                    (WRITE, 0x00, 1 << 15, 1),
                    (READ_ANY, TONE_R, 0, 1), (TIMED, START, start + 10, 1)]
        window = Window(start, length_bits, frequency)
        window.run(indices, raw, delivered)
        outcome = solve(window.re, window.im, window.counts, length_bits, gains, level)
        apply = (start + (1 << length_bits) + 1024) & 0xFFFFFFFF
        if number == 0:
            # status polled through the solve and its apply, each answer within 64 cycles
            program.append((WAIT, 0, (start + (1 << length_bits) + 1) & 0xFFFFFFFF, 0))
            program += [(READ_ANY, STATUS, 0, 0)] * 4000
        values = (window.counts[0], window.counts[1], outcome.updated, apply, outcome.e[0] & 0xFFFFFFFF,
                  outcome.e[1] & 0xFFFFFFFF)
        if number == 1:
            # reports polled between two status reads through the solve and its
            # apply: the first window's while BUSY is set, the second's after
            program.append((WAIT, 0, (start + (1 << length_bits) + 1) & 0xFFFFFFFF, 0))
            for _ in range(120):
                for address, old_value, new_value in zip(REPORTS, reports, values):
                    program += [(REPORT_OLD, address, old_value, 0), (REPORT_POLL, address, new_value, 0)]
        reports = values
        program.append((WAIT, 0, (apply + 4) & 0xFFFFFFFF, 0))
        status = (int(outcome.changed) << 1) | (int(not outcome.changed) << 4) | (outcome.members << 8)
        partial = sum(1 for earlier in plan[:number + 1]
                      if earlier[3] is not None and earlier[3][0] in "ab")
        applied += int(outcome.changed)
        program += [(READ, STATUS, status, 0), (READ, COUNT_A, window.counts[0], 0),
                    (READ, COUNT_B, window.counts[1], 0), (READ, UPDATED, outcome.updated, 0),
                    (READ, APPLY, apply, 0), (READ, E_I, outcome.e[0] & 0xFFFFFFFF, 0),
                    (READ, E_Q, outcome.e[1] & 0xFFFFFFFF, 0), (READ, WINDOWS, number + 1, 0),
                    (READ, PARTIAL, partial, 0), (READ, GAIN_APPLIED, applied, 0)]
        for s in range(32):
            for rail in range(2):
                program.append((READ, TONE_R + 2 * s + rail, outcome.r_bar[s][rail] & 0xFFFFFFFF, 0))
        staged = outcome.gains if outcome.changed else gains
        for s in range(32):
            for rail in range(2):
                program.append((READ, 2 * s + rail, int(staged[s, rail]) & 0xFFFFFFFF, 0))
        if outcome.changed:
            gains = outcome.gains.copy()
            spread = calibrated_phase_spread(clean[line:line + 1024], indices[line:line + 1024], gains, frequency)
            if spread > 2.0:
                sys.exit(f"window {number}: calibrated tone spread over {spread:.2f} degrees")
    # a clk_dp reset ends window 6, the next solve works from gains of 1.0
    windows = len(plan)
    start = int(indices[10300])
    reset[10400] = True
    program += [(WAIT, 0, (start - 200) & 0xFFFFFFFF, 0), (WRITE, LENGTH, 8, 0), (TIMED, START, start, 0),
                (WAIT, 0, (start + 400) & 0xFFFFFFFF, 0), (READ, STATUS, 1 << 3, 0),
                (READ, WINDOWS, windows, 0), (READ, COUNT_A, window.counts[0], 0)]
    start = int(indices[10900])
    window = Window(start, 8, frequency)
    window.run(indices, raw, delivered)
    unity = np.tile([1 << 15, 0], (32, 1))
    outcome = solve(window.re, window.im, window.counts, 8, unity, 6000)
    apply = (start + 256 + 1024) & 0xFFFFFFFF
    applied += int(outcome.changed)
    program += [(WAIT, 0, (start - 200) & 0xFFFFFFFF, 0), (TIMED, START, start, 0),
                (WAIT, 0, (apply + 4) & 0xFFFFFFFF, 0),
                (READ, STATUS, (int(outcome.changed) << 1) | (outcome.members << 8), 0),
                (READ, WINDOWS, windows + 1, 0), (READ, UPDATED, outcome.updated, 0),
                (READ, GAIN_APPLIED, applied, 0)]
    for s in range(32):
        for rail in range(2):
            program.append((READ, 2 * s + rail, int(outcome.gains[s, rail]) & 0xFFFFFFFF, 0))
    program.append((TIMED, START, int(indices[100]), 2))
    program.append((END, 0, 0, 0))

    def h(value, bits):
        return int(value) & ((1 << bits) - 1)

    with open(args.out / "raw.hex", "w") as f:
        for n in range(count):
            for i in range(16):
                a, b = raw[n, i], raw[n, i + 16]
                f.write(f"{h(a[0], 12) << 36 | h(a[1], 12) << 24 | h(b[0], 12) << 12 | h(b[1], 12):012x}\n")
    with open(args.out / "period.hex", "w") as f:
        for n in range(count):
            flags = int(reset[n]) << 2 | int(delivered[n, 0]) << 1 | int(delivered[n, 1])
            f.write(f"{flags << 32 | int(indices[n]):09x}\n")
    with open(args.out / "program.hex", "w") as f:
        for op, address, data, status in program:
            address = address if address >= 0x1000 else BASE + address
            f.write(f"{op:02x}{address:04x}{h(data, 32):08x}{status:x}\n")
    (args.out / "meta.hex").write_text(f"{count:08x}\n{len(program):08x}\n")
    print(f"tone stimulus: {count} periods, {len(program)} commands, {len(plan)} windows")


if __name__ == "__main__":
    main()
