# Unit tests of the datapath units

Each folder holds a stimulus generator, a SystemVerilog testbench and a
`run.sh`. The generator imports the bit-exact model from `model/` and writes
stimulus and expected values as hex files under `build/unit/<unit>/`. The
testbench reads them with `$readmemh`, drives the unit and compares. Every
expectation comes from the design specification or from the model, never
from the RTL. Builds use Verilator (`--binary --timing`, one job).

    tests/unit/engine/run.sh
    PLANT=handover tests/unit/engine/run.sh

`run.sh` prints the failing checks, then one line `N passed, N failed`, and
exits non-zero on any failed check, a missing tool, a build error, a
simulation that ends without its summary line, or a time-out.
`scripts/run_unit_tests.sh` runs every folder in turn.

`PLANT` names a deliberate fault in the expected values or the stimulus.
It exists to show that each testbench catches a wrong value, and CI leaves
it unset.

## Other folders

`README_io.md` describes `common`, `linkrx`, `timebase`, `outlink` and
`eth`, and `README_review.md` describes `relock`, `rephase` and
`protocol_cases`. Seven folders carry their own README.

| Folder | Unit | Content |
|---|---|---|
| `snapshot` | `snapshot_buffer` | capture by timed arm, registers, resets of each domain alone and the read port against the Snapshot buffer section, at eight clock-phase seeds |
| `calib_tone` | `element_calibration` | tone windows, counts, the gain solve and its apply against the Tone estimator and gain solve section, with the registers and refusals |
| `supervision` | `supervision` | alarms, mask, W1C, counters read exactly in every cycle and stopping at 0xFFFF, every event source, the main PLL freeze and board resets, against the Supervision section |
| `telemetry` | `telemetry` | marks dated to the cycle, skipped and unscheduled marks, every record word, `RECORD` and half order, a drop, and resets of each domain during a collection, against the Telemetry section |
| `tone_solve` | `element_calibration` | window rules, counts, R, the solve from the section's integer steps, its length against the cycle table, the apply index on every crossbar pair, late applies and resets of either domain |
| `flash` | `flash_update` | the register bus against a behavioural single-bit SPI flash that fails on any breach of the command, timing, write-enable, busy, page or region rules, in both image regions |
| `timed_check` | `element_calibration`, `weight_adaptation`, `hold_view` | `GAIN_APPLY`, `TONE_START` and `HOLD_CLEAR` one sample ahead with pair 0 of the named sample at every cycle around the arrival: `now`, status, the sample that takes the effect and the end of `GAIN_STATUS` |

## Beam engine

The testbench drives `beam_engine` with 6,600 samples on the crossbar bus
and noise on the idle cycles, and runs the shadow-bank port, the swap
handshake and the handover reads from `clk_ctl` at half the datapath rate
with an offset phase. It is built with `OUTPUT_DELAY` 8 and 16 (g at its
limit). The model's `Engine` gives y and the handover words.

Checked:

- y[k] of every sample once the first swap has taken effect, with its
  index, and `y_valid` exactly 15 + g cycles after pair 0 of the sample
- all 66 handover words of every complete window, `symbol_number`, a
  one-cycle `symbol_done`, and its arrival 103 ± 2 `clk_dp` cycles after
  pair 0 of the next sample
- swaps at stated indices, with the phase at 0, then 511 (changed inside a
  window, so that window is dropped), then 300, masks changed inside a
  window, a swap at position D, an index jump inside a window and the index
  wrap inside a window (so j wraps too)
- scenario element signals with steered weights, Gaussian inputs, and one
  window of full-scale inputs on extreme weights (y saturates on 838 rails,
  q >> 4 reaches 33 bits)
- refused requests: an index already played and one beyond 4,194,304 are
  late with `swap_now` between the indices seen at request and response, a
  request while a swap is pending is refused with `swap_now` 0 and does not
  disturb the pending swap, and a request just inside the horizon is
  accepted
- `sh_ready` and `swap_pending` after each answer, `swap_count` and
  `late_count` at the end
- the correlation sets directly, without the model: two probe windows give
  every input the value 1 or 128 on one rail according to its position
  modulo 4, with one input held at 2.0 and weighted so that y = 16 + j0. The
  testbench decodes p and q of every input into counts per position modulo
  4 and checks 96 where sel(m) selects the input's set and 0 elsewhere, the
  192 samples of the constant input, and z

Not covered: resets of either domain, the sample that is partly on the bus
at a reset, `sh_ready` low during `rst_ctl`, a write while `sh_ready` is
low, a swap index reached by a jump of the index, g = 7 (run with
`DELAYS="7"`), and q near its 40-bit limit.

## Crossbar

`element_crossbar` is driven for 20,000 cycles with the sample schedule,
with random valid patterns and with reset pulses, in three shapes (12 beams
with 2 trunks and 4 branches, 13 beams with the same, 13 beams with 3 and 6).
Every leaf must show the input word of three cycles before, and a valid
bit that is clear when reset was asserted in any of those three cycles.
The word is checked where the valid bit is expected set. The register names
used by the floorplan are not checked.

## Element calibration

`element_calibration` gets 4,246 sample periods on the raw pair bus,
including idle and reset periods. The model's `gain_correct` and
`block_power` give the expected values.

Checked:

- every corrected pair exactly 5 cycles after its raw pair, with the same
  pair number and index, and no output without an input
- gains of 1.0 after reset, gains near unity, extreme gains on full-scale
  inputs (5,754 saturated rails), and odd multiples of 1/8, which make
  8,140 positive and 8,595 negative rounding ties
- `GAIN_APPLY` at a stated index changing every pair of that sample and
  none before, a second apply refused with status 1 and read data 0 while
  one is pending, applies refused as late for an index already played and
  one beyond the horizon, read data `now` within the indices seen around
  the access, `GAIN_STATUS`, `GAIN_APPLY` readback, `GAIN_APPLIED` and
  `GAIN_LATE`
- a `clk_dp` reset with an apply pending: the apply is cancelled and the
  live gains return to 1.0
- a `clk_ctl` reset with an apply pending: the apply is cancelled, the
  staged gains read 1.0 in the first access, the counters clear and the
  live gains stay
- element power of every finished block through `power_address` and the
  tags (complete flag and block number), and through `POWER_s` and
  `POWER_BLOCK` for every other complete block: the first block (entered
  mid-block) and the blocks broken by the reset and by an index jump are
  incomplete, and one complete block has link A absent

Not covered: a reset during traffic on the bus (the bus is idle around each
reset) and register reads of a status-3 address. The tone estimator and
gain solve are tested in `calib_tone`.

## Weight adaptation

`weight_adaptation` with 12 beams is connected to twelve engine stand-ins
and a stand-in for the calibration power port. Each engine stand-in keeps a
shadow bank, loads handover words given by the generator and pulses
`symbol_done` five samples after each window, and answers a swap request
six `clk_ctl` cycles later, late when the index is not 1 to 4,194,304
samples ahead of the index in play. From a request until its swap or its
late answer, and never across a `clk_dp` reset, the stand-in counts a
shadow write as a failure, as the engine's `sh_ready` would drop it. The power stand-in fills bank B mod 2
two samples after block B ends. The handover words are random within the
handover formats, zero outside the mask. The model's `Beam` gives the
expected master weights, swaps and counts.

Checked:

- at every swap request, the index and all 50 shadow words (engine weights,
  code, mask and phase); no request may be late for the engine, and the
  least margin is printed
- after reset, accesses answered with status 1 during the clearing, then
  hold set, no commit index, a free bank and zero master and staging
- seeding in the stated order for every beam, staging readback, `COMMIT`
  readback and master readback of the seeds before the commit index
- every pilot symbol code, MU = 0, P = 0 (dark inputs), P = 1, P near
  2^34, master weights saturated on both rails, one incomplete power block
- all beams but one ending their symbols in the same cycle for the whole
  run
- a late `HOLD_SET`, a hold command refused while one is pending, a hold
  change inside a window, `HOLD_SET` while in hold, `COMMIT` outside hold,
  `COMMIT` while an update swap is pending, a late `COMMIT` followed by an
  accepted one and a third refused before the second takes effect, `COMMIT`
  at n with `HOLD_CLEAR` before n, a code phase changed by a commit, an
  update swap refused as late by the engine and carried by the next swap,
  and a link B drop in the handovers
- staging writes to beam 3 (`STEP`, `MASK`, `PATTERN`, `REFERENCE` and
  `CODE_0`) while it adapts: its later update swaps keep the working code
  and mask, among them the update of symbol 4106, which follows the reload
  of the written words after the skipped update of symbol 4105, and its
  `COMMIT` in the burst below carries the written words
- the master words that each update of beam 4 changes, read 150 times from
  the symbol-done of its updates of symbols 4103 and 4104: every read gives
  the word before or after the update, and both must be seen (the
  generator stops when no update in that window changes a word)
- a `COMMIT` that moves the code phase by one sample, one sample after a
  symbol end, with a `HOLD_SET` that the old-phase handover proves
- a `clk_dp` reset of the unit and the engine stand-ins between an accepted
  phase-changing `COMMIT` and its index: the commit is lost, `STATUS` reads
  hold, bank free and bit 3, and the next `COMMIT` is accepted; a second
  reset after that commit's swap, before any handover proves it, and before
  the index of the nine commits of the burst: all ten are lost (a copy of
  the unit that never loses a commit fails both cases, 18,466 passed, 14
  failed)
- nine held beams committed and twenty late `COMMIT` requests while beam 0
  and the beams not held end their symbols together, and one beam staged
  while the shadow banks of the nine are reloaded
- beam 2 (P = 0) staged while its decision holds the bank for an update
  that the power then skips, and committed later: the commit must carry
  every staged word
- every master weight and the `APPLIED`, `HELD`, `BEFORE_COMMIT`,
  `SKIPPED`, `LATE`, `SYMBOL`, `Z_I` and `Z_Q` registers of every beam at
  the end, and the answer times (16 cycles for `COMMIT`, 64 otherwise); the
  longest answers and the least swap margin are printed

On the RTL before the `COMMIT` took its words from a preloaded shadow bank,
the last four cases failed as follows (16,056 passed, 54 failed): every
`COMMIT` answered after 62 cycles; the `HOLD_CLEAR` of beam 1 refused with
status 1 because the one-sample phase step fitted both phases; `STATUS` of
beam 1 read 0xb5 after the reset (bank engine-owned, commit index kept) and
its next `COMMIT` was refused; beam 0's update swap for sample 0x1e80
(relative) requested at 0x1eab, 43 samples late. The beam 2 case failed on
the first preloaded version (commit ad75659 and before, 18,097 passed, 441
failed): its commit carried the old seeds, because the bank kept its
loaded flag through the skipped update.

The collision checks above were written against the unit before the
shadow reload, and met the reworked unit at commit 7a7f2d2 with 19,103
passed and 3 failed. Both causes lay in the generator, and the RTL was not
changed.

- `beam 3 swap 9 shadow word 32 000000000, expected 08521ea99` and the same
  for word 48 (mask `0f0000000`). Swap 9 is beam 3's `COMMIT` in the burst.
  The unit carried `CODE_0` and `MASK` as written to the staging table at
  sample 2200, as the registers page requires, but the generator had put
  those writes on the bus only and kept the first commit's values in its
  expected staging table. The writes now enter that table as well. A
  one-off copy of the testbench that printed beam 3's shadow writes of
  words 32 and 48 showed the reloads after the skipped updates of symbols
  4105 and 4107 writing the new words (samples 5131 and 6159), and the
  update of symbol 4106 replacing them with the working words (5677).
- `no master read met an update in progress`. The reads covered beam 4
  from sample 4700 to 7000, where the incomplete power block, link A's
  missed indices, the first `clk_dp` reset and the hold before the burst
  left one update made (symbol 4106), and that update left both saturated
  words unchanged, so no read was planned. Reads there would also have held
  up the staging of beam 2 at sample 5637, which has to meet one decision.
  The window is now samples 4000 to 4700, where the update of symbol 4104
  changes both words. The commands that wait behind its reads (beam 1's
  `HOLD_SET` and `COMMIT`) still reach the unit well before their indices.

With both changes the folder gives 19,706 passed and 0 failed at commit
a0874f6, with 79 reads before an update and 221 after it. The least swap
margin falls from 41 to 34 samples, because the reads now take the store's
read port during the burst at sample 4612 (a copy of the generator with no
reads gives 41 samples and fails the check that both were seen).

Not covered: a `clk_ctl` reset during traffic, a register read of a
counter in the cycle its increment is written (the block RAM's undefined
read that the bypass replaces does not occur in simulation), the commit
window of n + 16 on its own, 13 beams, the real engines and calibration
unit (the top-level testbench connects them), and handover words taken
from a real engine.

## Planted faults

Each test was run once with every fault below, and each run failed with
the lines shown (adapt at commit 0cc95df).

| Unit | `PLANT` | Fault | Failing checks |
|---|---|---|---|
| engine | `y` | one bit of one expected y | `sample 3040 index fffff664 y 00000005, expected 00000004` |
| engine | `handover` | one bit of one expected handover word | `handover 1 (sample 1403) word 17 fffffab20fffffc36a, expected fffffab30fffffc36a` |
| engine | `stimulus` | one bit of one input after the model ran | `sample 1000 index ffffee6c y 021d004d, expected 0221005c` |
| engine | `swap` | a late request expected accepted | `command 268 swap at fffff22d late 1 refused 0, expected accepted` |
| engine | `probe` | one probe input raised by one LSB | two model words and `probe 4 input 20 correlated at 97 positions of residue 2, expected 96` |
| crossbar | `data` | one bit of one expected word | the word of cycle 5000 at every leaf |
| crossbar | `latency` | expected values one cycle late | valid and word from cycle 2 onwards |
| calib | `x` | one bit of one expected pair | `index fffffe31 pair 7 x f39207380717f05b, expected f39207390717f05b` |
| calib | `stimulus` | one bit of one raw input after the model ran | the pair of that input |
| calib | `power` | one expected Pw plus one | the port read and `POWER_5` of block 7ffffe |
| calib | `apply` | a late apply expected accepted | `GAIN_APPLY at fffffdf5 status 2, expected 0` |
| calib | `latency` | latency expected as 6 | every output |
| adapt | `weight` | one expected master weight plus one | `read 8094 gave d70d204b, expected d70d204c` |
| adapt | `swap_index` | one expected swap index a symbol later | `beam 0 swap 3 index 00200a80, expected 00200c80` |
| adapt | `counter` | one expected `SKIPPED` count minus one | `read 8124 gave 00000008, expected 00000007` |
| adapt | `handover` | one bit of one handover word given to the unit | the shadow words of the next update of that beam |
| adapt | `power` | one element power raised after the model ran | the shadow words of every beam that used that block |
| adapt | `joined` | link B's outage left out of the expected link states | `beam 3 swap 9 index 00201880, expected 00201f40` and the updates around the outage |

The adapt faults were run again at commit a0874f6, and each failed with the
same first line (1, 1, 1, 6, 701 and 11 failed checks in the order of the
table).

## Known failures

These checks fail on the current RTL and stay in.

| Unit | Check | Smallest failing case |
|---|---|---|
| calib | `GAIN_APPLIED` counts applies that have taken effect | three applies take effect, a fourth is accepted, then `clk_dp` is reset before its index. The apply is cancelled and the gains stay at 1.0, but `GAIN_APPLIED` goes from 3 to 4. |
