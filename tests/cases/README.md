# Test cases of the top-level testbench

Each case is a JSON file in this folder. The generator of the bit-exact
model turns it into the five files that the testbench reads, and for some
cases `snapshot.hex`, `flash.hex` or `sweep.txt`, in a folder of the same
name:

    PYTHONPATH=model python3 -m wairoa_model.cases tests/cases/*.json --out build/model/cases

The generated files are not committed. A `summary.json` beside them gives
the first expected index, the commit indices and the update outcomes of
every beam. `adaptation.txt` has one line for every handover that was not
held: beam, symbol number, index of position 511, outcome, swap index (or
`-`), P, z I and z Q, then the 64 master weights after the update, I and Q
of input 0 first, all in hexadecimal. Neither file is read by the
testbench.

## File formats

Every number is hexadecimal without a prefix unless this section says
otherwise. Blank lines are allowed, and `#` starts a comment that runs to
the end of the line.

### link_a.hex, link_b.hex

One line per sample period of that link, in transmission order, with 31
fields separated by single spaces:

| Field | Content |
|---|---|
| 1 | control word, bit 0 set when the frame is sent; 0 means the link sends nothing in that period |
| 2 to 31 | the 30 words of the element frame, 16 bits each, word 0 first |

Line `j` (counted from 0) carries the frame of sample index `K + j`, where
`K` is the index in the first sent line, plus the step of every `index`
line of `timing.txt` for that link at or before `j`. A frame whose CRC word was
corrupted on purpose has it corrupted in the data already and carries the
comment `# crc corrupted`. The link sends nothing after its last line.

### timing.txt

Decimal numbers, one statement a line:

| Line | Meaning |
|---|---|
| `start a PS`, `start b PS` | start of the first bit of line 0 of that link, in picoseconds from time zero of the run |
| `drift a PS`, `drift b PS` | change of the frame period of that link in picoseconds per frame (may be negative or fractional) |
| `outage a FIRST LAST`, `outage b FIRST LAST` | lines `FIRST` to `LAST` of that link (inclusive, counted from 0) are not sent, and the link clock stops with every lane low |
| `index a LINE STEP`, `index b LINE STEP` | from line `LINE` on the link's frames carry indices `STEP` higher, as a link whose delay became `STEP` sample periods shorter |
| `delay a LINE BITS`, `delay b LINE BITS` | from line `LINE` on the link's lines start `BITS` bit times (Ts / 120, five to a `clk_dp` cycle) later, as a link whose delay became that much longer; `BITS` is even, and the clock runs on through the added bits |
| `anchor a FIRST LAST`, `anchor b FIRST LAST` | the beam frames of the indices that the link sends on lines `FIRST` to `LAST` are timed against that link alone, for a schedule anchored on it while the other link is not joined |

Line `j` of a link starts at `start + j (Ts + drift)` with
Ts = 244,140.625 ps, plus the bits of every `delay` line at or before `j`.
Both links must have a `start` line.

### host.txt

One register-bus transaction a line, executed in order, each after the
previous one has been answered:

| Line | Meaning |
|---|---|
| `W ADDRESS DATA` | write of a staged register |
| `T ADDRESS INDEX` | timed command: a write to the apply register at `ADDRESS` with the effective sample index as data |
| `R ADDRESS DATA` | read, whose data must equal `DATA` |
| `R ADDRESS -` | read whose data is not checked |
| `R ADDRESS =` | read whose data must equal that of the last read of `ADDRESS` |
| `P ADDRESS DATA` | reads repeated until the data equal `DATA`, at most 2,000 times |
| `L ADDRESS INDEX` | timed command that must be refused as late (bus status 2) |
| `E ADDRESS INDEX` | timed command whose response is lost while the host port resets: the testbench discards the first response, stops the Ethernet oscillator so that `clk_eth` resets, sends the request again unchanged, expects `STALE_EPOCH`, learns the new epoch and reads `ADDRESS` back, which must return `INDEX` |
| `H ADDRESS DATA` | write that resets the host port (`RESET` bit 5): its response, with request and bus status 0, or after the reset the `STALE_EPOCH` of a retry is taken, and the host then learns the new epoch, which must differ from the old |
| `M ADDRESS DATA`, `M ADDRESS =` | consecutive `M` lines are one register batch of writes; every result must have status 0 and data 0, as an ordinary write's result does; `=` writes the data of the last `R` line |
| `A INDEX` | no transaction; the host waits until frame `INDEX` starts at the pins of the later link |
| `D NS` | no transaction; the host waits `NS` nanoseconds (hexadecimal) |
| `U NS` | no transaction; the main PLL's `LOCK` is held low for `NS` nanoseconds with its outputs running |
| `S BLOCK` | snapshot block read of block `BLOCK` (0 to 7f); the response must have request status 0 and 1,024 bytes of data equal to lines 8 `BLOCK` to 8 `BLOCK` + 7 of `snapshot.hex` |
| `B ADDRESS DATA` | read of a tone report after a window has closed and before its solve has ended, whose data must equal `DATA`, the report of the window before; a `TONE_STATUS` read with `BUSY` clear fails as a read made too late |

`ADDRESS` has 16 bits and `DATA` and `INDEX` have 32. Every other
transaction must be answered with request status 0 and bus status 0, so a
timed command that is refused as late fails the case.

### snapshot.hex

Written only for a case with `snapshot`. One line per captured sample, 1,024
lines from the arm index on, each with 32 words of 32 bits separated by
single spaces: I of input `s` in bits 31 to 16 and Q in bits 15 to 0, input
0 first. These are the calibrated inputs that the model plays at those
indices.

### sweep.txt

Written only for a case with `timed_sweep`, and read by a probe of the
Verilator build. One statement a line:

| Line | Meaning |
|---|---|
| `kind KIND` | `gain`, `tone` or `hold` |
| `start INDEX`, `end INDEX` | the probe starts once `INDEX` is in play and must have finished before `end` is |
| `offsets N ...` | the `clk_ctl` offsets (decimal, 0 to 12) at which commands are put on the register bus |
| `tone F W V D` | `TONE_FREQ` in hexadecimal, then `TONE_LENGTH`, `TONE_LEVEL` and `TONE_DELAY` in decimal, for `kind tone` |

### expected.hex

One line per beam frame that the image must send, in order, 30 words of
16 bits separated by single spaces, word 0 first. The first line is the
first frame that the testbench compares. Frames the image sends before the
index of that line are not compared, and from it on every frame sent must
match the next line.

A line `- INDEX` stands for a frame of that index in the gap around a
reset. The image may send it or not, and it is not compared. Such a frame,
and a frame cut off next to it, are exempt from the CRC, frame lane and
spacing checks. The first line is never of this kind.

### telemetry.txt

One line per telemetry record that the image must send, in record order:
the record number, then the 65 + 8 `beams` words of the UDP payload, 32
bits each in hexadecimal, word 0 first (bytes 0 to 3 of the payload, byte 0
in the high bits). A word given as `-` is not compared. The file is empty
for a case without `telemetry`.

## Case definitions

| Field | Meaning |
|---|---|
| `beams` | number of beams of the image (12, or 13 in the third release) |
| `first_index` | sample index of line 0 of both link files |
| `frames` | number of lines of each link file |
| `signal` | geometry, variant and element SNR of the convergence scenario that gives the 32 element signals (elements 0 to 15 on link A, 16 to 31 on link B) |
| `timing` | `start_ps` and `drift_ps` of each link, written to `timing.txt` |
| `host` | when the host transactions are assumed to happen, see below |
| `beam_settings` | a list of entries for `"all"` beams or for one beam number; later entries add to or override earlier ones |
| `crc_errors` | lines of each link whose CRC word has bit 0 inverted |
| `unsent` | inclusive ranges of lines of each link that are not sent (control bit 0), with the link clock running |
| `gain_update` | list of `[input, I, Q]` gains (values, -4 to 4) staged after the commits and applied by one `GAIN_APPLY`, followed by a read of the first one's Q |
| `late_start` | first sent line of a link that starts after the other has anchored the schedule alone; the lines before it are not sent |
| `resets` | list of `{"domain", "line", "window", "gap"}`: at the start of line `line` the host writes the domain's bit of `RESET` (`dp`, `ctl`, `out`, `la` or `lb`) and then waits `window` lines; the `gap` lines from `line` on (default `window`) are written as `- INDEX`. With `delay_ns` the host waits that long (a `D` line) before the write, and `reads` lists addresses read after the window, checked against the model. For `eth` the host sends a `HOLD_SET` of the last beam, which must be held, as an `E` line instead, or with `"register": true` writes bit 5 as an `H` line |
| `outages` | inclusive ranges of lines of each link during which the link clock stops (`outage` lines of `timing.txt`); the lines are not sent |
| `index_steps` | `{"a" or "b": [[line, step]]}`: from that line on the link sends indices `step` higher (`index` lines of `timing.txt`); one step a case, on one link or the same on both, after an `unsent` range of at least 8 lines that ends just before it, with every beam in hold, no drift and no other fault |
| `delay_steps` | `{"a" or "b": [[line, bits]]}`: from that line on the link's frames start `bits` bit times later (`delay` lines of `timing.txt`), `bits` even; placed as an index step, and when both links step, on the same line |
| `reads` | list of `{"line", "addresses"}`: an `A` line to the index of `line`, then a read of each address, checked against the model. The addresses of `unchanged`, which the model does not give, are read next, `repeat` times (default 1) back to back, the first read of each in the case with `-` and every later one with `=` |
| `write_batch` | `{"read", "writes"}`: a read of `read` that is not checked, then one batch of `M` lines with the `[address, data]` pairs of `writes`, data `"="` writing back the value read. The writes must leave every register as it was, because the model does not see them |
| `outage_rejoin_gap` | lines after an outage written as `- INDEX`, during which the link is taken as not joined (100) |
| `hold_clear_with_gain_apply` | every `HOLD_CLEAR` names the index of the `GAIN_APPLY` |
| `late_commands` | list of `{"address"}`: a timed command to that register naming an index 1,000 samples before the host's estimate of the index in play, which must be refused as late |
| `faults` | list of `{"fault", "line", "window", "gap"}` placed like `resets`: `main_unlock` writes a `U` line of `length_ns`, which resets `clk_dp`, `clk_ctl` and `clk_out`, and `outage_a` or `outage_b` stops that link's clock for `lines` lines (an `outage` line of `timing.txt`); the optional lines begin 8 lines before a lock loss, for the frames in the pipeline, and 1 line before an outage, for the frame left in the stopped receiver |
| `telemetry` | `{"shift", "port"}`, and optionally `idle_records` (unscheduled records made before the first index is played) with `first_record_index` (the telemetry index of the first scheduled record); the host writes the telemetry destination (its own MAC and IPv4 address and `port`) and `TELEMETRY_CONTROL` before every other transaction, and `telemetry.txt` lists every record from the first telemetry index after `first_index` to 700 lines before the end; `shift` must equal the testbench's `TELEMETRY_SHIFT` |
| `supervision_check` | after everything else, reads `ALARM`, every event counter, `CONDITION` and `BEAM_HOLD`, clears every alarm and reads `ALARM` again, masks `LATE_COMMAND`, clears its counter and reads it and the mask back |
| `eth_reset_commit` | beam whose `COMMIT` is an `E` line, counted as six transactions |
| `tone` | calibration tone added to every element before the link frames are made: `frequency_hz`, `nco_offset_hz` (the NCO is set this far below the tone), `amplitude` (raw units), `gain_spread_db` (rms of the per-element gain error) and `seed` (of the gain and phase errors); the sum is rounded and saturated to 12 bits |
| `tone_windows` | list of `{"line", "length_bits", "level", "delay", "read_inputs"}`: the tone settings that changed, a `TONE_START` at the index of `line` (the case fails if the host cannot send it in time), an `A` line to 8 samples after the window's apply index, then reads of `TONE_STATUS`, both counts, `TONE_UPDATED`, `TONE_E_I`, `TONE_E_Q` and of `TONE_R` and the staged gain of each input of `read_inputs`. With `"busy_reads": true` an `A` line to 16 samples after the window has closed comes first, then `B` lines of `TONE_STATUS`, both counts, `TONE_UPDATED`, `TONE_APPLY`, `TONE_E_I`, `TONE_E_Q` and `TONE_STATUS` again, which must give the window before, with `BUSY` set |
| `timed_sweep` | `{"kind", "line", "end_line"}`, for `tone` also `"length_bits"`, `"level"` and `"delay"`, and optionally `"offsets"` (default 0 to 12): a sweep of timed commands by the testbench probe, written to `sweep.txt`, from the index of `line` to that of `end_line`. The host ends with an `A` line to `end_line` and sends nothing meanwhile, and `expected.hex` ends before `line`, because the frames of the sweep depend on which commands the image accepts and are checked by the probe |
| `flash_update` | `{"bytes", "seed"}`: an update image of that many random bytes, written to `flash.hex`, and the host lines that program, check and boot it (see below) |
| `snapshot` | `{"seed_beam"}`: after the reads, the host arms a snapshot (`T 3000`), waits until the capture has ended, reads `SNAP_STATUS` (done and complete, 0x13) and all 128 blocks (`S` lines), then writes the 64 `SEED` words of `seed_beam` that `host/wairoa_host` fits to its user's pilot over the model's snapshot, and commits them at an index placed as for the other commits. No gain update, reset or late link goes with it |
| `model_start`, `expected_end_margin` | lines of the link files before the model starts playing (64) and left out of `expected.hex` at the end (16) |

A beam entry can hold the following. Every beam is committed once, because
the banks of an engine are not reset and their content before the first
commit is not known.

| Key | Effect |
|---|---|
| `seed` | `"input"` writes seed I = 2^26 + 0x1234 b and Q = -2^25 + 0x0567 b of input `b` for beam `b` and leaves the other seeds zero; `"steered"` writes all 64 seed words steered at the beam's user; `"none"` writes no seed |
| `seed_input` | the input that `"input"` seeds, instead of `b` |
| `code` | writes the 16 code words, the code phase and the pilot pattern of the beam's user |
| `reference` | writes G for the beam's user (its rms amplitude at one element) |
| `step`, `mask` | values of `STEP` and `MASK` |
| `adapt` | ends the hold with `HOLD_CLEAR` after every commit, so the beam adapts |

The host lines are written in this order: the staging writes of every beam,
one `COMMIT` per beam, the gain writes with their `GAIN_APPLY` and read,
reads of the master weights of the two lowest beams (which return the
seeds), and one `HOLD_CLEAR` per adapting beam. The index
of a timed command on host line `L` (counted from 0) is taken as the index
at the later link's pins at time `start_us + (setup_transactions + L + 1)
transaction_us`, plus `margin_samples`. The testbench host sends ARP, the
epoch request and the boot tag first (`setup_transactions` = 3) and waits
10 µs between its polls for a response, so `transaction_us` = 12 is an
upper estimate. A snapshot block read counts `block_us` (default three
transactions), because the response is read twice from the buffer and is
about 17 µs long at the port. A case whose commits arrive late fails with
bus status 2.

The flash update lines come last, after the late commands and resets, and
the model does not see them. They erase every 4 KiB sector that the image
touches from 0x200000 on, fill the page buffer and program each page
(the last one padded with 0xFF), write `FLASH_LENGTH` and the image's
`zlib.crc32` to `FLASH_CRC_EXPECTED`, verify, read `FLASH_CRC_RESULT`,
read every page back through the read buffer and compare each word, and
write the reboot key. After each operation a `P` line waits for
`FLASH_STATUS` to read 0 (after an erase or program) or 2 (`VERIFIED`,
after the verify, a page read and the reboot pulse), which holds in the
golden image build (`IMAGE` 0) that the testbench runs.
`test_flash_update_lines` of `tests/model/test_cases.py` checks these lines
against `flash.hex`, and fails when the page words are packed little-endian.

## What the model assumes of the run

- Without `late_start`, both links start within 24 frames of each other,
  so the schedule is anchored on the later link with both joined and
  `PROVISIONAL` clear, and `ANCHOR_EPOCH` stays 0.
- With `late_start` (line `r`, 400 in the cases), the other link has
  anchored provisionally long before, and the late link locks on lines `r`
  to `r + 7` and joins at line `r + 47`. When it arrives more than 4
  `clk_dp` cycles after the anchored link (its `start` is later by more
  than 40.7 ns), the schedule re-anchors there and `ANCHOR_EPOCH` is 1
  from that line on. Either way `PROVISIONAL` is clear from there. The
  model plays from that line, and the re-anchor gap lies before every
  expected frame.
- Both links are joined from well before the first expected frame. The
  model plays from line `model_start` with both links joined. The join
  itself is not predicted.
- The status byte is the one of the beam frame section of the design
  specification, including `GAIN_EPOCH` and `HOLD_ANY`.
- Every gain is 1.0 until the `GAIN_APPLY` of the case, and `GAIN_EPOCH`
  is 1 from its index on. Each tone window that updates a gain adds one
  apply at its apply index, and the image model solves the windows in
  order, each with the gains in use at its last sample. The solved gains
  are assumed to reach `clk_dp` in time, which holds for `delay` of 1,024
  or more.
- A joined link drops after 8 consecutive indices without a good frame
  (k_d is the last of them). Its receiver leaves lock on the same 8 frames,
  counts from the next frame that is sent, locks on 8 good frames in a row
  (the last is k_L) and joins again at k_L + 40. With frames good again from
  k_d + 1 this is k_d + 48.
- A link whose clock stops is dropped as if its lines were not sent. Its
  domain is held in reset until the clock returns, and the receiver's
  relock after that is not fixed to the frame, so the model takes the link
  as not joined over `outage_rejoin_gap` lines from the first line after
  the outage, and those frames are not compared.
- A reset of one domain is placed by an `A` line, so it starts within
  `window` lines of `line`. The frames of its gap are not predicted. A
  `clk_dp` reset plays nothing over the gap, returns the live gains to 1.0
  and `GAIN_EPOCH` to 0, drops the window in progress of every beam and
  every power block that does not start after the gap, and both links are
  taken as not joined over the gap. A `clk_ctl` reset puts every beam in
  hold from `line`. A `clk_la` or `clk_lb` reset leaves its link not joined
  over the gap, so every window and block that spans it is mixed. The
  other domains leave the beam frames outside the gap unchanged.
- An adapting beam keeps its weights at a reset only in the ways above, so
  the generator refuses a case in which the window or gap of a reset
  reaches a swap, a handover or (for a `clk_dp`, `clk_la` or `clk_lb`
  reset) a power block boundary of a beam that adapts on the inputs
  concerned, because the exact reset index would then decide the outcome.
  The first window position after the swap (D) is kept 8 samples clear.
- The master copy of zero that a `clk_ctl` reset leaves is not modelled,
  because every beam stays in hold after it.
- Outage windows of `faults`, which stop the link clock, leave every frame
  from the outage to the rejoin as an optional line.
- The telemetry model (`telemetry.py`) takes the first telemetry index
  after `first_index`, at least 512 lines into the case, as record 0,
  because the schedule starts playing before it and no unscheduled mark
  comes first. It gives the header, `INDEX`, `POWER_BLOCK`,
  `ANCHOR_STATE`, `REANCHORS`, `GAIN_UPDATES` and the fields that the
  image writes as zero, and the link words except the arrival margins
  when the case has no CRC errors, unsent lines, late start, reset or
  fault. `EPOCH`, the arrival margins, `SKEW` and the `RX_*` words are not
  compared. A `clk_dp` reset of `resets` placed at a telemetry index `t`
  is taken to land within 64 samples of `t`, inside the collection of the
  record of `t`, which is then sent with `DATAPATH_LOST` and its datapath
  words zero, and later records count gain updates and re-anchors from the
  reset on.
- A link with an index step drops after its `unsent` lines, relocks on the
  first 8 lines from the step and joins at its index of the step line plus
  47 (J). When the later link's arrival moves by more than 4 `clk_dp`
  cycles the schedule re-anchors at J: the old schedule plays to J - 18,
  no frame is sent for J - 17 to J - 1 (they have no line), and
  `ANCHOR_EPOCH` steps from J. A delay step is placed in the same way.
  When both links step, the link whose frames now arrive first is measured
  first and is decided against the old schedule with the stored skew. The
  other link joins at the same J when it is within 4 cycles of the
  schedule that this leaves. Otherwise, when the first link has
  re-anchored, the other is refused once the new schedule has started
  (one `REFUSALS` and one more `LINK_DROP`), relocks on J to J + 7 and
  re-anchors at J + 47 with its own gap, and the frames from J to
  J + 29 are timed against the first link alone (an `anchor` line). The
  frames from the first stepped index to J - 18 are optional lines,
  because the testbench times them against the new delay while the old
  schedule plays them. Every beam is in hold, so skipping the gap's
  indices changes no output.
- No other join of a modelled case is refused, so `REFUSALS` reads 0
  otherwise. `REANCHORS` counts the modelled re-anchors and is not
  modelled across a `clk_dp` reset. `OUT_ERRORS` counts one frame with an inverted CRC for every `clk_dp`
  reset, which holds when each reset comes while a frame is on the pins
  (the testbench's `+dp_cut_frames`), and it is not modelled across a
  `clk_out` reset or a lock loss.
- The supervision model (`supervision.py`) takes every fault of the case
  as its events, in host order, and every condition as settled at a read:
  a lock loss of the main PLL counts `MAIN_LOCK`, a `clk_out` stop and a
  drop of each link, an outage a stop of the link's clock and a drop, a
  `RESET` of `clk_dp` a drop of each link, a `RESET` of `clk_la` or
  `clk_lb` a drop of that link, and an `L` line a `LATE_COMMAND`. Before
  the reads of a `reads` entry, every `unsent` range of 8 lines or more
  since the previous entry counts a drop of its link, and each re-anchor of
  an index or delay step counts a `REANCHOR`.
