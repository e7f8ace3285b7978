"""Stimulus and expected beam frames of the top-level testbench from a case file.

    python3 -m wairoa_model.cases tests/cases/static_beams.json --out build/model/cases
"""
import argparse
import json
import math
import sys
import zlib
from pathlib import Path

import numpy as np

from .pilot_beam import code_bits_to_words
from .frames import element_frames
from .image import (BEAM_BASE, BEAM_STRIDE, CALIBRATION_BASE, CODE, COMMIT, GAIN_APPLY, HOLD_CLEAR, HOLD_SET, MASK,
                    PATTERN, PHASE, REFERENCE, SAMPLE_CYCLES, SEED, STEP, TONE_DELAY, TONE_FREQ, TONE_LENGTH,
                    TONE_LEVEL, TONE_R, TONE_START, TONE_STATUS, DROP_FRAMES, JOIN_OFFSET, LOCK_FRAMES,
                    ANCHOR_TOLERANCE, OUT_ERRORS, REANCHORS, Image, LinkStream, late_link_join, line_step)
from .datapath import UNITY_GAIN, gain_correct
from .scenario import Scenario
from .supervision import ALARM, ALARM_MASK, ALL_ALARMS, BEAM_HOLD, COUNTERS, CONDITION, EVENTS
from . import telemetry
from .tone import PHASE_BITS

sys.path.append(str(Path(__file__).resolve().parents[2] / "host"))
from wairoa_host.protocol import BLOCK_SAMPLES, SNAPSHOT_BLOCKS  # noqa: E402
from wairoa_host.seeding import seed_weights, seed_writes  # noqa: E402

SAMPLE_PS = 244140.625
LINK_SIDES = ("a", "b")
RESET_REGISTER = 0x0004
RESET_BITS = {"dp": 0, "ctl": 1, "out": 2, "la": 3, "lb": 4, "eth": 5}
ETH_RESET_TRANSACTIONS = 6
LATE_SAMPLES = 1000
HOST_PORT_BASE = 0x6000
TELEMETRY_CONTROL = 0x6020
TELEMETRY_DEFAULT_SHIFT = 10
TELEMETRY_END_MARGIN = 700
HOST_MAC = 0x020000000010
HOST_IP = 0xC0A80101
UNLOCK_LEAD = 8
OUTAGE_LEAD = 1
SAMPLE_RATE = 4.096e6
TONE_REPORTS = (0x20B5, 0x20B6, 0x20B7, 0x20B8, 0x20BA, 0x20BB)
BUSY_REPORTS = (0x20B5, 0x20B6, 0x20B7, 0x20B8, 0x20B9, 0x20BA, 0x20BB, 0x20B5)
BUSY_READ_DELAY = 16
SWEEP_KINDS = ("gain", "tone", "hold")
FLASH_BASE = 0x5000
FLASH_PAGE = FLASH_BASE + 0x40
FLASH_READ = FLASH_BASE + 0x80
UPDATE_START = 0x200000
REBOOT_KEY = 0x5245424F
SNAP_ARM = 0x3000
SNAP_STATUS = 0x3001
SNAP_DONE_COMPLETE = 0x13
SNAPSHOT_SAMPLES = SNAPSHOT_BLOCKS * BLOCK_SAMPLES
GAP = 17
BIT_CYCLES = 5


def parse_number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


def beam_settings(case):
    settings = {}
    for entry in case["beam_settings"]:
        numbers = range(case["beams"]) if entry["beam"] == "all" else [entry["beam"]]
        for number in numbers:
            settings[number] = {**settings.get(number, {}), **entry}
    return settings


def staging_writes(number, entry, scenario):
    base = BEAM_BASE + BEAM_STRIDE * number
    user = number % 12
    writes = []
    if entry.get("code"):
        writes += [(base + CODE + n, word) for n, word in enumerate(code_bits_to_words(scenario.code_bits[user]))]
        writes += [(base + PHASE, int(scenario.code_phase[user])), (base + PATTERN, int(scenario.patterns[user]))]
    if entry.get("reference"):
        writes.append((base + REFERENCE, scenario.reference_gain(user)))
    if "step" in entry:
        writes.append((base + STEP, parse_number(entry["step"])))
    if "mask" in entry:
        writes.append((base + MASK, parse_number(entry["mask"])))
    seed = entry.get("seed", "input")
    if seed == "input":
        value_i = (1 << 26) + 0x1234 * number
        value_q = -(1 << 25) + 0x0567 * number
        seeded = int(entry.get("seed_input", number))
        writes += [(base + SEED + 2 * seeded, value_i & 0xFFFFFFFF), (base + SEED + 2 * seeded + 1, value_q & 0xFFFFFFFF)]
    elif seed == "steered":
        for s, w in enumerate(scenario.steered_weights(user)):
            writes += [(base + SEED + 2 * s, int(round(w.real * 2 ** 31)) & 0xFFFFFFFF),
                       (base + SEED + 2 * s + 1, int(round(w.imag * 2 ** 31)) & 0xFFFFFFFF)]
    return writes


def tone_frequency_word(tone):
    """TONE_FREQ of the NCO, set ``nco_offset_hz`` below the relayed tone."""
    nominal = float(tone["frequency_hz"]) - float(tone.get("nco_offset_hz", 0))
    return int(round(nominal / SAMPLE_RATE * (1 << PHASE_BITS))) & ((1 << PHASE_BITS) - 1)


def add_tone(raw, indices, tone):
    """Raw elements with the calibration tone relayed through every element channel.

    Each element has its own gain error (normal in dB, ``gain_spread_db`` rms)
    and phase error (uniform), drawn from ``seed``. The sum is rounded and
    saturated to 12 bits.
    """
    rng = np.random.default_rng(int(tone.get("seed", 1)))
    elements = raw.shape[1]
    gain = 10 ** (rng.normal(0, float(tone.get("gain_spread_db", 1.0)), elements) / 20)
    phase = rng.uniform(-np.pi, np.pi, elements)
    time = np.asarray(indices, dtype=np.float64)
    angle = 2 * np.pi * float(tone["frequency_hz"]) / SAMPLE_RATE * time
    z = float(tone["amplitude"]) * gain[np.newaxis, :] * np.exp(1j * (angle[:, np.newaxis] + phase[np.newaxis, :]))
    total = raw[..., 0] + z.real, raw[..., 1] + z.imag
    return np.stack([np.clip(np.round(part), -2048, 2047) for part in total], axis=-1).astype(np.int64)


def flash_update_lines(entry, out):
    """Host lines that erase the update region, program an image, verify it by CRC,
    read it back page by page and reboot; the image goes to flash.hex."""
    size = int(entry["bytes"])
    image = np.random.default_rng(int(entry.get("seed", 1))).integers(0, 256, size, dtype=np.uint8).tobytes()
    (out / "flash.hex").write_text("".join(f"{value:02x}\n" for value in image))
    padded = image + b"\xff" * (-size % 256)
    words = [int.from_bytes(padded[4 * n:4 * n + 4], "big") for n in range(len(padded) // 4)]
    idle, verified = f"P {FLASH_BASE:04x} 00000000", f"P {FLASH_BASE:04x} 00000002"

    def command(code, address):
        return [f"W {FLASH_BASE + 1:04x} {address:08x}", f"W {FLASH_BASE + 2:04x} {code:08x}"]

    lines = []
    for sector in range(0, len(padded), 4096):
        lines += command(1, UPDATE_START + sector) + [idle]
    for page in range(len(padded) // 256):
        lines += [f"W {FLASH_PAGE + n:04x} {words[64 * page + n]:08x}" for n in range(64)]
        lines += command(3, UPDATE_START + 256 * page) + [idle]
    crc = zlib.crc32(image)
    lines += [f"W {FLASH_BASE + 3:04x} {size:08x}", f"W {FLASH_BASE + 4:04x} {crc:08x}"]
    lines += [f"W {FLASH_BASE + 2:04x} 00000004", verified, f"R {FLASH_BASE + 5:04x} {crc:08x}"]
    for page in range(len(padded) // 256):
        lines += command(5, UPDATE_START + 256 * page) + [verified]
        lines += [f"R {FLASH_READ + n:04x} {words[64 * page + n]:08x}" for n in range(64)]
    lines += [f"W {FLASH_BASE + 7:04x} {REBOOT_KEY:08x}", verified]
    return lines


def is_snapshot(address):
    return SNAP_ARM <= address < SNAP_ARM + 0x1000


def captured_elements(lines, first, start_line, arm):
    """Calibrated elements (1024, 32, 2) that a capture armed for ``arm`` records, all gains at 1.0."""
    indices = (arm + np.arange(SNAPSHOT_SAMPLES)) & 0xFFFFFFFF
    raw = np.zeros((SNAPSHOT_SAMPLES, 32, 2), dtype=np.int64)
    for side, link in enumerate(LINK_SIDES):
        stream = LinkStream.from_lines(lines[link], first)
        stream.joined_from = (first + start_line) & 0xFFFFFFFF
        played = (first + start_line + np.arange((arm - first - start_line) & 0xFFFFFFFF)) & 0xFFFFFFFF
        delivered, _ = Image._link_playout(stream, np.concatenate([played, indices]))
        for n, index in enumerate(indices):
            if delivered[len(played) + n]:
                raw[n, 16 * side:16 * side + 16] = stream.frames[int(index)][0]
    return gain_correct(raw, np.tile([UNITY_GAIN, 0], (32, 1)))


def index_steps(case):
    """(line, step) pairs of each link: from that line on its frames carry indices ``step`` higher."""
    steps = {link: sorted((int(line), int(step)) for line, step in case.get("index_steps", {}).get(link, []))
             for link in LINK_SIDES}
    for link in LINK_SIDES:
        if any(step <= 0 for _, step in steps[link]):
            raise ValueError("an index step makes the delay shorter, so it is positive")
    return steps


def delay_steps(case):
    """(line, bits) pairs of each link: from that line on its frames start ``bits`` bit times later."""
    delays = {link: sorted((int(line), int(bits)) for line, bits in case.get("delay_steps", {}).get(link, []))
              for link in LINK_SIDES}
    for link in LINK_SIDES:
        if any(bits <= 0 or bits % 2 for _, bits in delays[link]):
            raise ValueError("a delay step adds a positive, even number of bit times, so the link clock keeps "
                             "its phase")
    return delays


def step_rejoin(case, first, steps, delays):
    """Joins of the links whose delay changes after an absence, and the re-anchors they make.

    A link that steps on line L sends nothing on at least DROP_FRAMES lines
    before L, so it drops, relocks on lines L to L + 7 and joins at its index
    of line L + 47 (J). An index step makes the delay whole samples shorter,
    a delay step makes it a number of bit times (five a clk_dp cycle) longer.
    When both links step, on the same line, the link whose frames now arrive
    first is measured first and decides against the old schedule, with the
    stored skew standing in for the other link. The other link is decided
    against the schedule that this leaves: within ANCHOR_TOLERANCE it joins
    at J. Otherwise it moves the schedule, at J when the first link joined
    the old one, and when the first link re-anchored it is refused at the
    start of the new schedule, relocks from R = J and re-anchors at J + 47.
    """
    stepping = [link for link in LINK_SIDES if steps[link] or delays[link]]
    if not stepping:
        return None
    changes = {link: steps[link] + delays[link] for link in stepping}
    if any(len(steps[link]) > 1 or len(delays[link]) > 1 for link in stepping) \
            or len({line for link in stepping for line, _ in changes[link]}) > 1:
        raise ValueError("one step line per case, the same on both links when both step")
    if any(steps[link] for link in stepping) and len({tuple(steps[link]) for link in stepping}) > 1:
        raise ValueError("an index step is the same on both links when both step")
    if case.get("telemetry") or case.get("snapshot") or case.get("late_start") or case.get("resets") \
            or case.get("faults") or case.get("outages") or any(entry.get("adapt") for entry in case["beam_settings"]):
        raise ValueError("an index or delay step is modelled with every beam in hold and no other fault")
    if any(case["timing"]["drift_ps"][link] for link in LINK_SIDES):
        raise ValueError("an index or delay step is modelled without drift")
    line = changes[stepping[0]][0][0]
    for link in stepping:
        if not any(last == line - 1 and last - start + 1 >= DROP_FRAMES
                   for start, last in case.get("unsent", {}).get(link, [])):
            raise ValueError(f"link {link} must send nothing on the {DROP_FRAMES} lines before its index step")

    def shift(link):
        return sum(step for _, step in steps[link]), sum(bits for _, bits in delays[link]) / BIT_CYCLES

    def clear_of_tolerance(delta):
        if ANCHOR_TOLERANCE - 2 <= abs(delta) <= ANCHOR_TOLERANCE + 2:
            raise ValueError("the arrival moves within 2 cycles of ANCHOR_TOLERANCE")
        return abs(delta) > ANCHOR_TOLERANCE

    cycles = {link: case["timing"]["start_ps"][link] / SAMPLE_PS * SAMPLE_CYCLES for link in LINK_SIDES}
    moved = {link: cycles[link] - SAMPLE_CYCLES * shift(link)[0] + shift(link)[1] for link in LINK_SIDES}
    returned = {link: (first + line + shift(link)[0]) & 0xFFFFFFFF for link in stepping}
    join = (first + line + shift(stepping[0])[0] + LOCK_FRAMES - 1 + JOIN_OFFSET) & 0xFFFFFFFF
    result = {"join": join, "returned": returned, "reanchors": [], "refused": {}, "joins": {}, "anchored": None}
    anchor = max(cycles.values())
    if len(stepping) == 1 or moved["a"] == moved["b"]:
        if clear_of_tolerance(max(moved.values()) - anchor):
            result["reanchors"].append(join)
        result["joins"] = {link: join for link in stepping}
        return result
    if abs(moved["a"] - moved["b"]) < 2:
        raise ValueError("the links return within 2 cycles of each other, so either may be measured first")
    early, late = sorted(LINK_SIDES, key=lambda link: moved[link])
    skew = (cycles["b"] - cycles["a"]) * (1 if early == "a" else -1)
    if clear_of_tolerance(moved[early] + max(0.0, skew) - anchor):
        result["reanchors"].append(join)
        anchor = moved[early] + max(0.0, skew)
    result["joins"][early] = join
    if not clear_of_tolerance(moved[late] - anchor):
        result["joins"][late] = join
    elif not result["reanchors"]:
        result["reanchors"].append(join)
        result["joins"][late] = join
    else:
        if skew > 0:
            raise ValueError("the first link's schedule is anchored on the skew it predicts, which the "
                             "testbench does not time")
        rejoin = (join + LOCK_FRAMES - 1 + JOIN_OFFSET) & 0xFFFFFFFF
        result["refused"][late] = join
        result["joins"][late] = rejoin
        result["reanchors"].append(rejoin)
        result["anchored"] = early
    return result


def busy_reads(number, start, length_bits):
    """B lines read after window ``number`` has closed and before its solve ends.

    They must return the reports of the window before, with ``BUSY`` set.
    """
    if number == 0:
        raise ValueError("busy reads need an earlier window, whose reports they return")
    closed = (start + (1 << length_bits) + BUSY_READ_DELAY) & 0xFFFFFFFF
    return [("A", 0, closed)] + [("B", address, number - 1) for address in BUSY_REPORTS]


def write_sweep(case, sweep, first, path):
    """sweep.txt of the testbench probe: kind, start and end index, offsets, phases and tone settings.

    ``phases`` is the parity, odd or even, of the clk_dp cycles after pair 0
    in which the sweep puts its commands on the register bus. It follows from
    the links' start times, and the testbench fails a run that does not reach
    every phase of it.
    """
    if sweep["kind"] not in SWEEP_KINDS:
        raise ValueError(f"unknown sweep kind {sweep['kind']}")
    if sweep.get("phases") not in ("odd", "even"):
        raise ValueError("a sweep names its phases, odd or even")
    last_line = int(case["frames"]) - int(case.get("expected_end_margin", 16))
    if not int(sweep["line"]) < int(sweep["end_line"]) <= last_line:
        raise ValueError(f"the sweep must end after its start and by line {last_line}")
    offsets = sweep.get("offsets", list(range(13)))
    lines = [f"kind {sweep['kind']}", f"start {(first + int(sweep['line'])) & 0xFFFFFFFF:08x}",
             f"end {(first + int(sweep['end_line'])) & 0xFFFFFFFF:08x}",
             "offsets " + " ".join(str(int(offset)) for offset in offsets), f"phases {sweep['phases']}"]
    if sweep["kind"] == "tone":
        lines.append(f"tone {tone_frequency_word(case['tone']):06x} {int(sweep['length_bits'])} "
                     f"{int(sweep['level'])} {int(sweep['delay'])}")
    path.write_text("\n".join(lines) + "\n")


def generate(case, out):
    first = parse_number(case["first_index"])
    frames = int(case["frames"])
    signal = case["signal"]
    scenario = Scenario(signal["geometry"], signal["variant"], signal["snr_db"])
    steps = index_steps(case)
    delays = delay_steps(case)
    advance = max(line_step(steps[link], frames) for link in LINK_SIDES)
    raw = scenario.raw_samples(first, frames + advance)
    indices = (first + np.arange(frames + advance)) & 0xFFFFFFFF
    if "tone" in case:
        raw = add_tone(raw, indices, case["tone"])

    # link files
    lines = {}
    for side, link in enumerate(LINK_SIDES):
        rows = np.arange(frames) + np.array([line_step(steps[link], line) for line in range(frames)], dtype=np.int64)
        words = element_frames(indices[rows], raw[rows, 16 * side:16 * side + 16])
        corrupted = set(case.get("crc_errors", {}).get(link, []))
        for line in corrupted:
            words[line, 26] ^= 0x0001
        unsent = {line for first_line, last_line in case.get("unsent", {}).get(link, [])
                  for line in range(first_line, last_line + 1)}
        unsent |= set(range(case.get("late_start", {}).get(link, 0)))
        unsent |= {line for first_line, last_line in case.get("outages", {}).get(link, [])
                   for line in range(first_line, last_line + 1)}
        lines[link] = [[0 if number in unsent else 1] + list(row) for number, row in enumerate(words)]
        text = []
        for number, row in enumerate(lines[link]):
            comment = "  # crc corrupted" if number in corrupted else ""
            text.append(" ".join(f"{value:04x}" if n else f"{value:x}" for n, value in enumerate(row)) + comment)
        (out / f"link_{link}.hex").write_text("\n".join(text) + "\n")

    timing = case["timing"]
    outages = [(entry["fault"][-1], int(entry["line"]), int(entry["line"]) + int(entry["lines"]) - 1)
               for entry in case.get("faults", []) if entry["fault"].startswith("outage_")]
    outages += [(link, first_line, last_line) for link in LINK_SIDES
                for first_line, last_line in case.get("outages", {}).get(link, [])]
    (out / "timing.txt").write_text("".join(
        f"start {link} {timing['start_ps'][link]}\ndrift {link} {timing['drift_ps'][link]}\n" for link in LINK_SIDES)
        + "".join(f"outage {link} {first_line} {last_line}\n" for link, first_line, last_line in outages)
        + "".join(f"index {link} {line} {step}\n" for link in LINK_SIDES for line, step in steps[link])
        + "".join(f"delay {link} {line} {bits}\n" for link in LINK_SIDES for line, bits in delays[link]))

    # host transactions, commit and hold indices placed after the estimated arrival of their line
    host = case["host"]
    later_start = max(timing["start_ps"].values())
    settings = beam_settings(case)
    transactions = []

    # telemetry to the testbench host, switched on before everything else
    telemetry_case = case.get("telemetry")
    if telemetry_case:
        transactions += [("W", TELEMETRY_CONTROL + 1, HOST_MAC >> 32), ("W", TELEMETRY_CONTROL + 2, HOST_MAC & 0xFFFFFFFF),
                         ("W", TELEMETRY_CONTROL + 3, HOST_IP), ("W", TELEMETRY_CONTROL + 4, int(telemetry_case["port"])),
                         ("W", TELEMETRY_CONTROL, 1)]
    for number in sorted(settings):
        transactions += [("W", address, data) for address, data in staging_writes(number, settings[number], scenario)]

    eth_reset_beam = case.get("eth_reset_commit")

    def time_after(lines):
        """Latest time in ps at which the host has answered ``lines`` transactions."""
        time_ps = (host["start_us"] + host["setup_transactions"] * host["transaction_us"]) * 1e6
        previous = None
        for kind, _, value in lines:
            batched, previous = kind == "M" and previous == "M", kind
            if kind == "F" or batched:
                continue
            if kind == "D":
                time_ps += value * 1e3
            elif kind == "A":
                time_ps = max(time_ps, later_start + ((value - first) & 0xFFFFFFFF) * SAMPLE_PS)
            elif kind == "S":
                time_ps += host.get("block_us", 3 * host["transaction_us"]) * 1e6
            else:
                weight = ETH_RESET_TRANSACTIONS if kind in "EH" else 1
                time_ps += weight * host["transaction_us"] * 1e6
        return time_ps

    def index_at(time_ps):
        return (first + math.ceil((time_ps - later_start) / SAMPLE_PS)) & 0xFFFFFFFF

    def index_after(line, kind="T"):
        pending = transactions[:line] + [(kind, 0, 0)]
        return (index_at(time_after(pending)) + host["margin_samples"]) & 0xFFFFFFFF

    commits = {}
    for number in sorted(settings):
        kind = "E" if number == eth_reset_beam else "T"
        commits[number] = index_after(len(transactions), kind)
        transactions.append((kind, BEAM_BASE + BEAM_STRIDE * number + COMMIT, commits[number]))
        if kind == "E":
            transactions.append(("F", 0, "eth_unlock"))
    gain_entries = case.get("gain_update", [])
    if gain_entries:
        for element, gain_i, gain_q in gain_entries:
            for rail, value in enumerate((gain_i, gain_q)):
                code = max(min(int(round(value * 2 ** 15)), (1 << 17) - 1), -(1 << 17))
                transactions.append(("W", CALIBRATION_BASE + 2 * element + rail, code & 0x3FFFF))
        gain_index = index_after(len(transactions))
        transactions.append(("T", GAIN_APPLY, gain_index))
        transactions.append(("R", CALIBRATION_BASE + 2 * gain_entries[0][0] + 1, None))
    reads = [("R", BEAM_BASE + BEAM_STRIDE * number + 0x80 + 2 * number, None) for number in sorted(settings)[:2]]
    transactions += reads

    # snapshot armed after the commits, read back in blocks, then seeds fitted
    # to one beam's pilot over it and committed
    snapshot = case.get("snapshot")
    if snapshot:
        if gain_entries or case.get("resets") or case.get("late_start"):
            raise ValueError("a snapshot case has no gain update, reset or late link")
        snapshot_arm = index_after(len(transactions))
        transactions.append(("T", SNAP_ARM, snapshot_arm))
        transactions.append(("A", 0, (snapshot_arm + SNAPSHOT_SAMPLES + 2) & 0xFFFFFFFF))
        transactions.append(("R", SNAP_STATUS, SNAP_DONE_COMPLETE))
        transactions += [("S", 0, block) for block in range(SNAPSHOT_BLOCKS)]
        capture = captured_elements(lines, first, int(case.get("model_start", 64)), snapshot_arm)
        (out / "snapshot.hex").write_text("".join(
            " ".join(f"{sample[0] & 0xFFFF:04x}{sample[1] & 0xFFFF:04x}" for sample in row) + "\n"
            for row in capture))
        seeded = int(snapshot["seed_beam"])
        user = seeded % 12
        weights = seed_weights(capture, snapshot_arm, scenario.code_bits[user], scenario.code_phase[user],
                               scenario.patterns[user])
        transactions += [("W", address, data) for address, data in seed_writes(seeded, weights)]
        reseed_index = index_after(len(transactions))
        transactions.append(("T", BEAM_BASE + BEAM_STRIDE * seeded + COMMIT, reseed_index))
        if ((reseed_index - first) & 0xFFFFFFFF) + 200 > frames - int(case.get("expected_end_margin", 16)):
            raise ValueError("the seed commit leaves fewer than 200 expected frames after it")
    last_commit = max(commits.values(), key=lambda index: (index - first) & 0xFFFFFFFF)
    for number in sorted(settings):
        if settings[number].get("adapt"):
            clear = index_after(len(transactions))
            if case.get("hold_clear_with_gain_apply"):
                clear = gain_index
            if ((clear - last_commit) & 0xFFFFFFFF) >= 1 << 31:
                clear = (last_commit + 1) & 0xFFFFFFFF
            transactions.append(("T", BEAM_BASE + BEAM_STRIDE * number + HOLD_CLEAR, clear))

    # tone windows: settings, the timed start, a wait past the apply and the reports
    tone_settings = {}
    for number, entry in enumerate(case.get("tone_windows", [])):
        settings_now = {TONE_FREQ: tone_frequency_word(case["tone"]), TONE_LENGTH: int(entry["length_bits"]),
                        TONE_LEVEL: int(entry["level"]), TONE_DELAY: int(entry["delay"])}
        transactions += [("W", address, value) for address, value in settings_now.items()
                         if tone_settings.get(address) != value]
        tone_settings = settings_now
        start = (first + int(entry["line"])) & 0xFFFFFFFF
        if ((start - index_after(len(transactions))) & 0xFFFFFFFF) >= 1 << 31:
            raise ValueError(f"tone window at line {entry['line']} starts before the host can send it, "
                             f"at line {(index_after(len(transactions)) - first) & 0xFFFFFFFF} or later")
        transactions.append(("T", TONE_START, start))
        if entry.get("busy_reads"):
            transactions += busy_reads(number, start, int(entry["length_bits"]))
        apply = (start + (1 << int(entry["length_bits"])) + int(entry["delay"])) & 0xFFFFFFFF
        transactions.append(("A", 0, (apply + 8) & 0xFFFFFFFF))
        transactions += [("R", address, None) for address in TONE_REPORTS]
        for element in entry.get("read_inputs", [0, 16]):
            transactions += [("R", TONE_R + 2 * element, None), ("R", TONE_R + 2 * element + 1, None),
                             ("R", CALIBRATION_BASE + 2 * element, None),
                             ("R", CALIBRATION_BASE + 2 * element + 1, None)]

    # timed commands that must be refused as late, naming an index already played
    for entry in case.get("late_commands", []):
        address = parse_number(entry["address"])
        late_index = (index_at(time_after(transactions)) - LATE_SAMPLES) & 0xFFFFFFFF
        transactions.append(("L", address, late_index))

    # one register batch of writes that leave every register as it was,
    # after a read of the register whose value "=" writes back
    batch = case.get("write_batch")
    if batch:
        if case.get("gain_update") or "flash_update" in case:
            raise ValueError("a write batch rewrites reset values and unity gains, so the case has no gain "
                             "update or flash update")
        transactions.append(("Q", parse_number(batch["read"]), None))
        transactions += [("M", parse_number(address), None if data == "=" else parse_number(data))
                         for address, data in batch["writes"]]

    # reads once the frame of a line has started at the later link's pins;
    # a link that sends nothing for DROP_FRAMES periods or more before them
    # leaves LOCKED, one LINK_DROP
    counted = 0
    unchanged = set()
    for entry in case.get("reads", []):
        line = int(entry["line"])
        transactions += [("F", 0, f"unsent_{link}") for link in LINK_SIDES
                         for start, last in case.get("unsent", {}).get(link, [])
                         if counted <= start and last < line and last - start + 1 >= DROP_FRAMES]
        counted = line
        transactions.append(("A", 0, (first + line) & 0xFFFFFFFF))
        transactions += [("R", parse_number(address), None) for address in entry.get("addresses", [])]
        # registers the model does not give, read back to back: the first
        # read of each in the case is not checked, and every later one must
        # return its data
        for _ in range(int(entry.get("repeat", 1))):
            for address in map(parse_number, entry.get("unchanged", [])):
                transactions.append(("=" if address in unchanged else "Q", address, None))
                unchanged.add(address)

    # resets of one domain: the host waits for the index, writes RESET and
    # waits again until the window of optional frames has passed. A clk_eth
    # reset is made by stopping the Ethernet oscillator under a timed
    # HOLD_SET of the last beam (an E line), whose response is lost
    windows = []
    if case.get("faults") and any(entry.get("adapt") for entry in settings.values()):
        raise ValueError("a case with a supervision fault must keep every beam in hold")
    for entry in case.get("resets", []):
        reset_index = (first + int(entry["line"])) & 0xFFFFFFFF
        window = int(entry["window"])
        transactions.append(("A", 0, reset_index))
        if "delay_ns" in entry:
            transactions.append(("D", 0, int(entry["delay_ns"])))
        if entry["domain"] == "eth" and entry.get("register"):
            transactions.append(("H", RESET_REGISTER, 1 << RESET_BITS["eth"]))
        elif entry["domain"] == "eth":
            last_beam = case["beams"] - 1
            if settings.get(last_beam, {}).get("adapt"):
                raise ValueError("a clk_eth reset is made under a HOLD_SET of the last beam, which must be held")
            transactions.append(("E", BEAM_BASE + BEAM_STRIDE * last_beam + HOLD_SET,
                                 index_after(len(transactions), "E")))
        else:
            transactions.append(("W", RESET_REGISTER, 1 << RESET_BITS[entry["domain"]]))
            if entry["domain"] in ("dp", "la", "lb"):
                transactions.append(("F", 0, f"reset_{entry['domain']}"))
        transactions.append(("A", 0, (reset_index + window) & 0xFFFFFFFF))
        transactions += [("R", parse_number(address), None) for address in entry.get("reads", [])]
        windows.append((reset_index, int(entry.get("gap", window)), entry["domain"], window))

    # faults seen by supervision: a lock loss of the main PLL resets clk_dp,
    # clk_ctl and clk_out together; an outage stops a link clock
    # The fault acts at the element pins, so the gap begins earlier: a lock
    # loss cuts the frames still in the pipeline, about 6 sample periods, and
    # a stopped link clock strands the frame before it in the receiver.
    for entry in case.get("faults", []):
        fault_index = (first + int(entry["line"])) & 0xFFFFFFFF
        window = int(entry["window"])
        gap = int(entry.get("gap", window))
        transactions.append(("A", 0, fault_index))
        if entry["fault"] == "main_unlock":
            transactions.append(("U", 0, int(entry["length_ns"])))
            gap_start = (fault_index - UNLOCK_LEAD) & 0xFFFFFFFF
            windows += [(gap_start, gap + UNLOCK_LEAD, domain, gap + UNLOCK_LEAD) for domain in ("dp", "ctl")]
        elif entry["fault"].startswith("outage_"):
            windows.append(((fault_index - OUTAGE_LEAD) & 0xFFFFFFFF, gap + OUTAGE_LEAD, "l" + entry["fault"][-1],
                            gap + OUTAGE_LEAD))
        else:
            raise ValueError(f"unknown fault {entry['fault']}")
        transactions.append(("F", 0, entry["fault"]))
        transactions.append(("A", 0, (fault_index + window) & 0xFFFFFFFF))

    # alarms and counters read back, cleared and masked
    if case.get("supervision_check"):
        transactions.append(("R", ALARM, None))
        transactions += [("R", COUNTERS + n, None) for n in range(len(EVENTS))]
        transactions += [("R", CONDITION, None), ("R", BEAM_HOLD, None)]
        transactions += [("W", ALARM, ALL_ALARMS), ("R", ALARM, None)]
        late = COUNTERS + EVENTS.index("late_command")
        transactions += [("W", ALARM_MASK, 1 << EVENTS.index("late_command")), ("W", late, 0), ("R", late, None),
                         ("R", ALARM_MASK, None)]

    # timed command sweep of the testbench probe, with the host waiting
    sweep = case.get("timed_sweep")
    if sweep:
        sweep_start = (first + int(sweep["line"])) & 0xFFFFFFFF
        if ((sweep_start - index_after(len(transactions))) & 0xFFFFFFFF) >= 1 << 31:
            raise ValueError(f"the sweep at line {sweep['line']} starts before the host has finished")
        transactions.append(("A", 0, (first + int(sweep["end_line"])) & 0xFFFFFFFF))
        write_sweep(case, sweep, first, out / "sweep.txt")

    image = Image(case["beams"])
    start_line = int(case.get("model_start", 64))
    for late, early in (("a", "b"), ("b", "a")):
        if late in case.get("late_start", {}):
            cycles = {link: timing["start_ps"][link] / SAMPLE_PS * SAMPLE_CYCLES for link in LINK_SIDES}
            join_line, reanchor = late_link_join(case["late_start"][late], cycles[early], cycles[late])
            start_line = max(start_line, join_line)
            image.anchor_epoch += int(reanchor)
            if reanchor:
                image.supervision.event("reanchor")
    rejoin = step_rejoin(case, first, steps, delays)
    if rejoin:
        for index in rejoin["reanchors"]:
            image.reanchor_indices.append(index)
            image.supervision.event("reanchor")
        # a refused link's receiver leaves LOCKED for the restart, one more LINK_DROP
        for link in rejoin["refused"]:
            image.refusals[LINK_SIDES.index(link)] += 1
            image.supervision.event("link_" + link)
    if any(address == REANCHORS for kind, address, _ in transactions if kind == "R") and (
            any(entry["domain"] == "dp" for entry in case.get("resets", []))
            or any(entry["fault"] == "main_unlock" for entry in case.get("faults", []))):
        raise ValueError("REANCHORS is not modelled across a clk_dp reset")
    if any(address == OUT_ERRORS for kind, address, _ in transactions if kind == "R") and (
            any(entry["domain"] == "out" for entry in case.get("resets", []))
            or any(entry["fault"] == "main_unlock" for entry in case.get("faults", []))):
        raise ValueError("OUT_ERRORS is not modelled across a clk_out reset")
    read_values = iter(image.host([(kind, address, value or 0) for kind, address, value in transactions
                                   if kind in "WTRELF" and address != RESET_REGISTER
                                   and not is_snapshot(address)
                                   and not HOST_PORT_BASE <= address < HOST_PORT_BASE + 0x100]))
    for reset_index, gap, domain, window in windows:
        image.reset(domain, reset_index, gap, window)

    # a stopped link clock holds the link domain in reset until the clock
    # returns, and the relock after it is not fixed to the frame
    for link in LINK_SIDES:
        for _, last_line in case.get("outages", {}).get(link, []):
            rejoin_gap = int(case.get("outage_rejoin_gap", 100))
            image.reset("l" + link, (first + last_line + 1) & 0xFFFFFFFF, rejoin_gap)
            windows.append(((first + last_line + 1) & 0xFFFFFFFF, rejoin_gap, "l" + link, rejoin_gap))
    # expected beam frames from the last commit on
    # the frame before a clock stop is lost, because the receiver needs word
    # clocks after its last word to write its tag
    model_lines = {link: [row if not any(line + 1 == first_line for first_line, _ in case.get("outages", {}).get(link, []))
                          else [0] + row[1:] for line, row in enumerate(lines[link])] for link in LINK_SIDES}
    streams = {link: LinkStream.from_lines(model_lines[link], first, steps[link]) for link in LINK_SIDES}
    for stream in streams.values():
        stream.joined_from = (first + start_line) & 0xFFFFFFFF
    if rejoin:
        for link, index in rejoin["refused"].items():
            streams[link].refused.add(index)
    played = frames - start_line
    beam_words, known = image.play(streams["a"], streams["b"], (first + start_line) & 0xFFFFFFFF, played)
    begin = (last_commit - first - start_line) & 0xFFFFFFFF
    end = played - int(case.get("expected_end_margin", 16))
    if sweep:
        end = min(end, int(sweep["line"]) - start_line)
    if begin >= end or not known[begin:end].all():
        raise ValueError("the expected range holds frames of an unknown bank")
    # the old schedule plays frames of the returned link's new indices with
    # the latency of its old delay, which the testbench does not time, and
    # no frame is sent in the re-anchor gap
    # while a refused link waits for its second join, the schedule is
    # anchored on the other link alone, and its frames are timed against it
    skipped = np.zeros(played, dtype=bool)
    if rejoin and rejoin["reanchors"]:
        join = rejoin["join"]
        returned = min(rejoin["returned"].values(), key=lambda index: (index - first) & 0xFFFFFFFF)
        windows.append((returned, (join - GAP - returned) & 0xFFFFFFFF, "step", 0))
        for index in rejoin["reanchors"]:
            offset = (index - GAP - first - start_line) & 0xFFFFFFFF
            if not begin < offset < end - GAP:
                raise ValueError("the re-anchor gap lies outside the expected range")
            skipped[offset:offset + GAP] = True
        if rejoin["anchored"]:
            link = rejoin["anchored"]
            lines_from = (join - first - sum(step for _, step in steps[link])) & 0xFFFFFFFF
            lines_to = (rejoin["reanchors"][-1] - GAP - 1 - first - sum(step for _, step in steps[link])) & 0xFFFFFFFF
            with open(out / "timing.txt", "a") as timing_file:
                timing_file.write(f"anchor {link} {lines_from} {lines_to}\n")
    optional = np.zeros(played, dtype=bool)
    for reset_index, window, _, _ in windows:
        offset = (reset_index - first - start_line) & 0xFFFFFFFF
        if not begin < offset and offset + window < end:
            raise ValueError("a reset window lies outside the expected range")
        optional[offset:offset + window] = True
    rows = []
    for n in range(begin, end):
        if skipped[n]:
            continue
        if optional[n]:
            rows.append(f"- {(first + start_line + n) & 0xFFFFFFFF:08x}\n")
        else:
            rows.append(" ".join(f"{word:04x}" for word in beam_words[n]) + "\n")
    (out / "expected.hex").write_text("".join(rows))

    # telemetry records from the first telemetry index to near the end
    entries = []
    if telemetry_case:
        shift = int(telemetry_case.get("shift", TELEMETRY_DEFAULT_SHIFT))
        last = (first + frames - 1 - TELEMETRY_END_MARGIN) & 0xFFFFFFFF
        steady = not any(case.get(key) for key in ("crc_errors", "unsent", "late_start", "resets", "faults"))
        entries = telemetry.records(first, last, case["beams"], shift,
                                    [index for index, _ in image.gain_changes], image.anchor_epoch, steady,
                                    image.dp_resets, int(telemetry_case.get("idle_records", 0)),
                                    parse_number(telemetry_case["first_record_index"])
                                    if "first_record_index" in telemetry_case else None)
    (out / "telemetry.txt").write_text(telemetry.lines(entries))

    host_lines = []
    for kind, address, value in transactions:
        if kind == "R":
            data = value if is_snapshot(address) else next(read_values)
            host_lines.append(f"R {address:04x} {(data() if callable(data) else data) & 0xFFFFFFFF:08x}")
        elif kind == "A":
            host_lines.append(f"A {value:08x}")
        elif kind == "U":
            host_lines.append(f"U {value:08x}")
        elif kind == "S":
            host_lines.append(f"S {value:x}")
        elif kind == "D":
            host_lines.append(f"D {value:08x}")
        elif kind == "Q":
            host_lines.append(f"R {address:04x} -")
        elif kind == "=":
            host_lines.append(f"R {address:04x} =")
        elif kind == "M":
            host_lines.append(f"M {address:04x} " + ("=" if value is None else f"{value:08x}"))
        elif kind == "F":
            continue
        elif kind == "B":
            data = image.tone_report(value, address)() | (1 if address == TONE_STATUS else 0)
            host_lines.append(f"B {address:04x} {data & 0xFFFFFFFF:08x}")
        else:
            host_lines.append(f"{kind} {address:04x} {value:08x}")
    if "flash_update" in case:
        host_lines += flash_update_lines(case["flash_update"], out)
    (out / "host.txt").write_text("\n".join(host_lines) + "\n")

    # adaptation state after every handover, for comparison with the adaptation unit
    record_lines = []
    for number, beam in enumerate(image.beams):
        for record in beam.records:
            if record.outcome == "held":
                continue
            weights = " ".join(f"{value & 0xFFFFFFFF:08x}" for pair in record.master for value in pair)
            swap = f"{record.swap_index:08x}" if record.swap_index is not None else "-"
            record_lines.append(f"{number} {record.symbol:06x} {record.last_index:08x} {record.outcome} {swap} "
                                f"{record.power:x} {record.handover.z[0] & 0xFFFFFFFF:08x} "
                                f"{record.handover.z[1] & 0xFFFFFFFF:08x} {weights}")
    (out / "adaptation.txt").write_text("".join(line + "\n" for line in record_lines))

    summary = {
        "first_index": first, "frames": frames, "expected_first_index": int((first + start_line + begin) & 0xFFFFFFFF),
        "expected_frames": end - begin, "host_lines": len(host_lines),
        "commits": commits, "model_start_line": start_line, "anchor_epoch": image.anchor_epoch,
        "outcomes": {number: dict(image.beams[number].counts) for number in range(case["beams"])},
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/model/cases"))
    args = parser.parse_args(argv)
    for path in args.cases:
        case = json.loads(path.read_text())
        folder = args.out / path.stem
        folder.mkdir(parents=True, exist_ok=True)
        summary = generate(case, folder)
        print(f"{path.stem}: {summary['expected_frames']} expected frames from index "
              f"{summary['expected_first_index']:#010x}, {summary['host_lines']} host lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
