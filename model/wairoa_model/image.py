from dataclasses import dataclass, field

import numpy as np

from .pilot_beam import Beam, Table, at_or_after, code_words_to_bits
from .datapath import (INPUTS, LINK_INPUTS, SWAP_OFFSET, SYMBOL_SAMPLES, UNITY_GAIN, LinkStates, block_powers,
                       gain_correct)
from .fixed import wrap
from .frames import beam_frames, parse_element_frames
from .supervision import Supervision
from .tone import Window, solve

INDEX_MASK = 0xFFFFFFFF
BEAM_BASE = 0x8000
BEAM_STRIDE = 0x100
DROP_FRAMES = 8
SAMPLE_CYCLES = 24
ANCHOR_TOLERANCE = 4
LOCK_FRAMES = 8
JOIN_OFFSET = 40

CODE = 0x00
PHASE = 0x10
PATTERN = 0x11
REFERENCE = 0x12
STEP = 0x13
MASK = 0x14
HOLD_SET = 0x18
HOLD_CLEAR = 0x19
COMMIT = 0x1A
SEED = 0x40
WEIGHT = 0x80

CALIBRATION_BASE = 0x2000
GAIN_APPLY = 0x2040
TONE_FREQ = 0x20B0
TONE_LENGTH = 0x20B1
TONE_LEVEL = 0x20B2
TONE_DELAY = 0x20B3
TONE_START = 0x20B4
TONE_STATUS = 0x20B5
TONE_COUNT_A = 0x20B6
TONE_COUNT_B = 0x20B7
TONE_UPDATED = 0x20B8
TONE_APPLY = 0x20B9
TONE_E_I = 0x20BA
TONE_E_Q = 0x20BB
TONE_WINDOWS = 0x20BC
TONE_PARTIAL = 0x20BD
TONE_R = 0x20C0

LINK_SIDES = ("a", "b")
LINK_BASE = 0x1000
LINK_STRIDE = 0x100
REFUSALS = 0x05
REANCHORS = 0x1202
OUT_ERRORS = 0x4002
# the swap of an update is seen in clk_ctl a few cycles after its index
SWAP_SETTLE = 8


def late_link_join(first_line, delay_early_cycles, delay_late_cycles):
    """Join line of a link that first sends on ``first_line`` after the other anchored alone.

    The other link has anchored the schedule provisionally, so the later
    link's arrival is compared with it. Returns the join line and whether the
    schedule re-anchors there (and ANCHOR_EPOCH steps).
    """
    join_line = first_line + LOCK_FRAMES - 1 + JOIN_OFFSET
    step = max(0, delay_late_cycles - delay_early_cycles)
    return join_line, step > ANCHOR_TOLERANCE


def line_step(steps, line):
    """Index advance of a link file line from the (line, step) pairs at or before it."""
    return sum(step for first_line, step in steps if first_line <= line)


class RefusedCommand(ValueError):
    pass


@dataclass
class LinkStream:
    """Frames of one link by sample index, and the indices from which it is joined."""
    frames: dict = field(default_factory=dict)
    joined_from: int = None
    refused: set = field(default_factory=set)

    @classmethod
    def from_lines(cls, lines, first_index, steps=()):
        """Link file lines (control, 30 words) from the line of ``first_index`` on.

        Each (line, step) of ``steps`` advances the index of that line and of
        every later one by ``step``, as a link whose delay became shorter.
        """
        stream = cls()
        sent = [(j, line[1:]) for j, line in enumerate(lines) if line[0] & 1]
        if sent:
            index, raw, good = parse_element_frames(np.array([words for _, words in sent]))
            for (j, _), frame_index, samples, ok in zip(sent, index, raw, good):
                expected = (first_index + j + line_step(steps, j)) & INDEX_MASK
                stream.frames[expected] = (samples, bool(ok) and int(frame_index) == expected)
        return stream


class Image:
    """Beam frames of the image from element frames and host transactions, by sample index."""

    def __init__(self, beams=12):
        self.beams = [Beam(hold=True) for _ in range(beams)]
        for beam in self.beams:
            beam.in_hold = True
        self.staged_gains = np.tile([UNITY_GAIN, 0], (INPUTS, 1))
        self.gain_changes = []
        self.dp_resets = []
        self.reset_gaps = []
        self.anchor_epoch = 0
        self.reanchor_indices = []
        self.refusals = [0, 0]
        self.cut_frames = 0
        self.supervision = Supervision()
        self.tone = {TONE_FREQ: 0, TONE_LENGTH: 12, TONE_LEVEL: 8192, TONE_DELAY: 2048}
        self.tone_windows = []
        self.tone_results = []
        self.staged_from_window = None

    # register bus
    def _beam(self, address):
        number = (address - BEAM_BASE) // BEAM_STRIDE
        if not 0 <= number < len(self.beams):
            raise RefusedCommand(f"no beam at {address:#06x}")
        return self.beams[number], (address - BEAM_BASE) % BEAM_STRIDE

    def write(self, address, data):
        if Supervision.owns(address):
            self.supervision.write(address, data)
            return
        if CALIBRATION_BASE <= address < CALIBRATION_BASE + 2 * INPUTS:
            offset = address - CALIBRATION_BASE
            self.staged_gains[offset // 2, offset % 2] = wrap(data, 18)
            self.staged_from_window = None
            return
        if address in self.tone:
            self.tone[address] = data & {TONE_FREQ: 0xFFFFFF, TONE_LENGTH: 0x1F,
                                         TONE_LEVEL: 0x7FFF, TONE_DELAY: 0xFFFF}[address]
            return
        beam, offset = self._beam(address)
        staging = beam.staging
        if CODE <= offset < CODE + 16:
            words = self._code_words(beam)
            words[offset - CODE] = data & 0xFFFFFFFF
            staging.code_bits = code_words_to_bits(words)
        elif offset == PHASE:
            staging.phase = data & 0x1FF
        elif offset == PATTERN:
            staging.pattern = data & 0xFFFFFFFF
        elif offset == REFERENCE:
            staging.gain = data & 0xFFFF
        elif offset == STEP:
            staging.mu = data & 0xFFFF
        elif offset == MASK:
            staging.mask = data & 0xFFFFFFFF
        elif SEED <= offset < SEED + 64:
            beam.seeds[(offset - SEED) // 2][(offset - SEED) % 2] = wrap(data, 32)
        else:
            raise RefusedCommand(f"no writable register at {address:#06x}")

    @staticmethod
    def _code_words(beam):
        from .pilot_beam import code_bits_to_words
        return code_bits_to_words(beam.staging.code_bits)

    def read(self, address):
        if Supervision.owns(address):
            return self.supervision.read(address, [beam.in_hold for beam in self.beams])
        if CALIBRATION_BASE <= address < CALIBRATION_BASE + 2 * INPUTS:
            offset = address - CALIBRATION_BASE
            if self.staged_from_window is not None:
                return self._tone_read(self.staged_from_window, address)
            return int(self.staged_gains[offset // 2, offset % 2]) & 0xFFFFFFFF
        if address in self.tone:
            return self.tone[address]
        if TONE_START <= address < TONE_R + 2 * INPUTS:
            if not self.tone_windows:
                raise RefusedCommand("tone report read before any window")
            return self._tone_read(len(self.tone_windows) - 1, address)
        if address in (LINK_BASE + REFUSALS, LINK_BASE + LINK_STRIDE + REFUSALS):
            return self.refusals[(address - LINK_BASE) // LINK_STRIDE]
        # every modelled re-anchor is also a supervision event, and no case
        # that reads the count resets clk_dp
        if address == REANCHORS:
            return self.supervision.counters[self.supervision.index("reanchor")]
        # each clk_dp reset completes the frame in progress with an inverted CRC
        if address == OUT_ERRORS:
            return self.cut_frames & 0xFFFF
        beam, offset = self._beam(address)
        staging = beam.staging
        if CODE <= offset < CODE + 16:
            return self._code_words(beam)[offset - CODE]
        simple = {PHASE: staging.phase, PATTERN: staging.pattern, REFERENCE: staging.gain,
                  STEP: staging.mu, MASK: staging.mask}
        if offset in simple:
            return simple[offset]
        if SEED <= offset < SEED + 64:
            return beam.seeds[(offset - SEED) // 2][(offset - SEED) % 2] & 0xFFFFFFFF
        if WEIGHT <= offset < WEIGHT + 64:
            return beam.master[(offset - WEIGHT) // 2][(offset - WEIGHT) % 2] & 0xFFFFFFFF
        raise RefusedCommand(f"register {address:#06x} is not modelled")

    def timed(self, address, index):
        if address == TONE_START:
            self.tone_windows.append({"start": index & INDEX_MASK, "length_bits": self.tone[TONE_LENGTH],
                                      "frequency": self.tone[TONE_FREQ], "level": self.tone[TONE_LEVEL],
                                      "delay": self.tone[TONE_DELAY], "staged": self.staged_gains.copy()})
            self.staged_from_window = len(self.tone_windows) - 1
            return
        if address == GAIN_APPLY:
            self.gain_changes.append((index & INDEX_MASK, self.staged_gains.copy()))
            return
        beam, offset = self._beam(address)
        if offset == HOLD_SET:
            beam.in_hold = True
            beam.set_hold(index, True)
        elif offset == HOLD_CLEAR:
            beam.in_hold = False
            beam.set_hold(index, False)
        elif offset == COMMIT:
            if not beam.in_hold:
                raise RefusedCommand("COMMIT while the beam is not in hold")
            beam.commit(index)
        else:
            raise RefusedCommand(f"no timed register at {address:#06x}")

    def reset(self, domain, index, gap=0, span=None):
        """A reset of one clock domain alone, seen in the beam frames from ``index`` on.

        The reset itself falls in ``span`` indices from ``index`` (``gap`` if
        not given), and its effects on the beam frames end within ``gap``.
        A ``clk_dp`` reset returns the live gains to 1.0 and GAIN_EPOCH to 0,
        plays nothing over the gap, drops the window in progress and every
        power block that did not start after the gap, and both links rejoin.
        A ``clk_ctl`` reset puts every beam in hold. A link reset leaves its
        link not joined over the gap. The other domains leave the beam frames
        after the gap unchanged. Play checks that no adapting beam has a
        handover or swap in the span or gap, where the exact reset index
        would decide the outcome.
        """
        index &= INDEX_MASK
        span = gap if span is None else span
        if domain == "dp":
            self.dp_resets.append(index)
            self.reset_gaps.append((index, gap, span, domain, (0, 1)))
        elif domain == "ctl":
            for beam in self.beams:
                beam.in_hold = True
                beam.set_hold(index, True)
                beam.staging = Table()
            self.staged_gains = np.tile([UNITY_GAIN, 0], (INPUTS, 1))
            self.reset_gaps.append((index, 0, span, domain, ()))
        elif domain in ("la", "lb"):
            self.reset_gaps.append((index, gap, span, domain, (LINK_SIDES.index(domain[1]),)))
        elif domain not in ("out", "eth"):
            raise ValueError(f"unknown clock domain {domain}")

    def tone_report(self, number, address):
        """Report register of window ``number`` after its solve, as a callable for after the play."""
        return self._tone_read(number, address)

    def _tone_read(self, number, address):
        """Register value after window ``number`` has been solved, known once the stream is played."""
        window = self.tone_windows[number]

        def value():
            result = self.tone_results[number]
            outcome = result["solve"]
            if CALIBRATION_BASE <= address < CALIBRATION_BASE + 2 * INPUTS:
                offset = address - CALIBRATION_BASE
                gains = outcome.gains if outcome.changed else window["staged"]
                return int(gains[offset // 2, offset % 2]) & 0xFFFFFFFF
            if address == TONE_START:
                return window["start"]
            if address == TONE_STATUS:
                return ((int(outcome.changed) << 1) | (int(not outcome.changed) << 4)
                        | (outcome.members << 8))
            if address in (TONE_COUNT_A, TONE_COUNT_B):
                return result["counts"][address - TONE_COUNT_A]
            if address == TONE_UPDATED:
                return outcome.updated
            if address == TONE_APPLY:
                return result["apply"]
            if address in (TONE_E_I, TONE_E_Q):
                return outcome.e[address - TONE_E_I] & 0xFFFFFFFF
            if address == TONE_WINDOWS:
                return number + 1
            if address == TONE_PARTIAL:
                return sum(1 for earlier in self.tone_results[:number + 1] if earlier["partial"])
            if TONE_R <= address < TONE_R + 2 * INPUTS:
                offset = address - TONE_R
                return outcome.r_bar[offset // 2][offset % 2] & 0xFFFFFFFF
            raise RefusedCommand(f"register {address:#06x} is not modelled")
        return value

    def gains_at(self, index, first_index):
        """Live gains at a played index from the applies and clk_dp resets before it."""
        unity = np.tile([UNITY_GAIN, 0], (INPUTS, 1))
        events = [(change, values, False) for change, values in self.gain_changes]
        events += [(reset, unity, True) for reset in self.dp_resets]
        gains = unity
        for change, values, _ in sorted(events, key=lambda e: ((e[0] - first_index + (1 << 31)) & INDEX_MASK, e[2])):
            if ((index - change) & INDEX_MASK) < 1 << 31:
                gains = values
        return gains

    def solve_tone_windows(self, raw, delivered, indices):
        """Close and solve every tone window in turn, adding the applies of their gains."""
        first_index = int(indices[0])
        self.tone_results = []
        for spec in self.tone_windows:
            window = Window(spec["start"], spec["length_bits"], spec["frequency"])
            closing = window.run(indices, raw, delivered)
            if closing is None or window.samples == 0:
                raise ValueError(f"tone window at {spec['start']:#010x} does not close inside the played stream")
            last = int(indices[closing - 1])
            gains = self.gains_at(last, first_index)
            outcome = solve(window.re, window.im, window.counts, spec["length_bits"], gains, spec["level"])
            apply = (spec["start"] + (1 << spec["length_bits"]) + spec["delay"]) & INDEX_MASK
            if outcome.changed:
                self.gain_changes.append((apply, outcome.gains.copy()))
            self.tone_results.append({"solve": outcome, "counts": list(window.counts), "apply": apply,
                                      "partial": min(window.counts) < (1 << spec["length_bits"])})

    def _check_reset_placement(self):
        """Refuse a reset whose outcome for an adapting beam depends on its exact index."""
        for index, gap, span, domain, sides in self.reset_gaps:
            reach = max(gap, span)
            for number, beam in enumerate(self.beams):
                if beam.hold_at((index - 1) & INDEX_MASK):
                    continue
                if sides and not any((beam.working.mask >> (LINK_INPUTS * side)) & 0xFFFF for side in sides):
                    continue
                position = (index - beam.working.phase) % SYMBOL_SAMPLES
                if position < SWAP_OFFSET + SWAP_SETTLE or position + reach > SYMBOL_SAMPLES:
                    raise ValueError(f"{domain} reset at {index:#010x} reaches a swap or handover of adapting "
                                     f"beam {number} (positions {position} to {position + reach - 1})")
                if sides and (index >> 9) != ((index + reach - 1) & INDEX_MASK) >> 9:
                    raise ValueError(f"{domain} reset at {index:#010x} spans two power blocks")

    def host(self, transactions):
        """Apply (kind, address, value) in order and return the read data of each R.

        An L line is a timed command refused as late, and an F line names a
        fault seen by the supervision logic (``value``), with no transaction.
        """
        reads = []
        for kind, address, value in transactions:
            if kind == "W":
                self.write(address, value)
            elif kind in ("T", "E"):
                self.timed(address, value)
            elif kind == "R":
                reads.append(self.read(address))
            elif kind == "L":
                self.supervision.event("late_command")
            elif kind == "F":
                self.supervision.fault(value)
                self.cut_frames += value == "reset_dp"
        return reads

    # datapath
    def play(self, link_a, link_b, first_index, count):
        """Beam frames for ``count`` played indices from ``first_index``.

        Returns (frames (count, 30), known (count,)). A frame is known when every
        beam's active bank is known.
        """
        indices = (first_index + np.arange(count)) & INDEX_MASK
        raw = np.zeros((count, INPUTS, 2), dtype=np.int64)
        joined = np.zeros((count, 2), dtype=bool)
        self._check_reset_placement()
        gaps = []
        for index, gap, _, domain, sides in self.reset_gaps:
            offset = (index - first_index) & INDEX_MASK
            if gap and offset < count:
                gaps.append((offset, min(offset + gap, count), domain, sides))
        delivered_both = np.zeros((count, 2), dtype=bool)
        for side, link in enumerate((link_a, link_b)):
            delivered, joined[:, side] = self._link_playout(link, indices)
            for start, end, _, sides in gaps:
                if side in sides:
                    delivered[start:end] = False
                    joined[start:end, side] = False
            delivered_both[:, side] = delivered
            for n, index in enumerate(indices):
                if delivered[n]:
                    raw[n, 16 * side:16 * side + 16] = link.frames[int(index)][0]

        self.solve_tone_windows(raw, delivered_both, indices)

        # gain applies toggle GAIN_EPOCH, a clk_dp reset returns to unity and epoch 0
        x = np.zeros_like(raw)
        gain_epoch = np.zeros(count, dtype=np.int64)
        unity = np.tile([UNITY_GAIN, 0], (INPUTS, 1))
        events = [(change, values, False) for change, values in self.gain_changes]
        events += [(index, unity, True) for index in self.dp_resets]
        start = 0
        gains = unity
        epoch = 0
        for change, values, reset in sorted(events, key=lambda e: ((e[0] - first_index + (1 << 31)) & INDEX_MASK, e[2])):
            offset = min(max((change - first_index + (1 << 31)) & INDEX_MASK, 1 << 31) - (1 << 31), count)
            x[start:offset] = gain_correct(raw[start:offset], gains)
            gain_epoch[start:offset] = epoch
            epoch = 0 if reset else epoch + 1
            start, gains = offset, values
        x[start:] = gain_correct(raw[start:], gains)
        gain_epoch[start:] = epoch
        powers = block_powers(x, first_index)
        links = LinkStates(joined, first_index)
        y = np.zeros((count, len(self.beams), 2), dtype=np.int64)
        known = np.ones(count, dtype=bool)
        # a clk_dp reset plays nothing over its gap, drops the window in
        # progress and the power blocks that did not start after the gap
        segments = [(0, count, None)]
        for start, end, domain, _ in sorted(gaps):
            if domain == "dp":
                segments[-1] = (segments[-1][0], start, segments[-1][2])
                segments.append((end, count, (first_index + end) & INDEX_MASK))
        for number, beam in enumerate(self.beams):
            beam.link_states = links
            for start, end, restart in segments:
                if restart is not None:
                    if beam.engine.pending is not None:
                        raise ValueError(f"beam {number} has a swap pending at a dp reset")
                    beam.engine.reset()
                beam.power_lookup = powers.get if restart is None else (
                    lambda block, restart=restart: powers.get(block) if at_or_after(block << 9, restart) else None)
                if end > start:
                    y[start:end, number], beam_known = beam.engine.run(x[start:end],
                                                                      (first_index + start) & INDEX_MASK,
                                                                      beam.on_handover)
                    known[start:end] &= beam_known

        hold_any = np.array([any(beam.hold_at(int(k)) for beam in self.beams) for k in indices])
        # a clk_dp reset clears the re-anchor count, so ANCHOR_EPOCH is 0 after it
        anchor_epoch = np.full(count, self.anchor_epoch & 3, dtype=np.int64)
        epoch_events = [((index - first_index) & INDEX_MASK, False) for index in self.dp_resets]
        epoch_events += [((index - first_index) & INDEX_MASK, True) for index in self.reanchor_indices]
        for offset, reanchor in sorted(epoch_events):
            if offset < count:
                anchor_epoch[offset:] = (anchor_epoch[offset] + 1) & 3 if reanchor else 0
        status = ((joined[:, 0].astype(np.int64) << 7) | (joined[:, 1].astype(np.int64) << 6)
                  | (anchor_epoch << 3) | ((gain_epoch & 1) << 2)
                  | (hold_any.astype(np.int64) << 1))
        return beam_frames(indices, status, y), known

    @staticmethod
    def _link_playout(link, indices):
        """Delivery and JOINED per index for a link joined from ``joined_from``.

        The receiver leaves LOCKED after eight bad frames in a row, as the
        timebase drops the link after eight indices without delivery, so a
        dropped link always relocks from HUNT. It counts from the next frame
        with a frame lane marker, locks on eight good frames in a row (the
        last is k_L) and joins at k_L + 40. A lock whose join index is in
        ``refused`` gets a restart message with R at that index before frame R
        arrives, so the receiver counts again from R. Frames that reach the
        buffer late or with a wrong slot tag while the receiver stays LOCKED,
        and the restart index that such a drop sends, are not modelled.
        """
        count = len(indices)
        delivered = np.zeros(count, dtype=bool)
        joined = np.zeros(count, dtype=bool)
        if link.joined_from is None:
            return delivered, joined
        receiver = "locked"
        receiver_bad = 0
        good_run = 0
        state_joined = False
        join_at = link.joined_from
        restart = None
        missed = 0
        for n, index in enumerate(indices):
            index = int(index)
            frame = link.frames.get(index)
            present = frame is not None
            good = present and frame[1]
            written = False

            if receiver == "hunt" and present:
                receiver, good_run, receiver_bad = "count", 0, 0
            if receiver == "locked":
                written = True
                receiver_bad = 0 if good else receiver_bad + 1
                if receiver_bad == DROP_FRAMES:
                    receiver = "hunt"
            elif receiver == "count":
                if good and (restart is None or at_or_after(index, restart)):
                    receiver_bad = 0
                    good_run += 1
                    if good_run == LOCK_FRAMES:
                        receiver = "locked"
                        join_at = (index + JOIN_OFFSET) & INDEX_MASK
                        if join_at in link.refused:
                            receiver, good_run, restart, join_at = "count", 0, join_at, None
                elif good:
                    receiver_bad = 0
                else:
                    good_run = 0
                    receiver_bad += 1
                    if receiver_bad == DROP_FRAMES:
                        receiver = "hunt"

            if not state_joined and join_at is not None and at_or_after(index, join_at):
                state_joined, join_at, missed = True, None, 0
            if state_joined:
                joined[n] = True
                delivered[n] = good and written
                missed = 0 if delivered[n] else missed + 1
                if missed == DROP_FRAMES:
                    state_joined = False
        return delivered, joined
