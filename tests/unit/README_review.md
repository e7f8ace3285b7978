# Unit tests of the second design review cases

These folders hold directed tests for the cases of the second review of the
plan (R10 to R13 of the design review table) and for the protocol model
counterexamples that can be run on a unit alone. The tests are written from
the design and interface specifications. Port names and the stand-ins'
handshake timing were taken from the RTL and from the neighbouring unit
tests. Every `run.sh` builds with Verilator into a folder of its own run
under `build/unit_review/`, prints `N passed, N failed` as its last line
and exits non-zero on any failed check, a missing tool, a build error, a
simulation that ends without its summary line, or a time-out. On one
core `relock` takes about 30 s, `rephase` 40 s and `protocol_cases` 90 s,
builds included.

| Folder | Unit | Case | Result on the committed RTL |
|---|---|---|---|
| `relock` | `timebase` with two `element_link_rx` | R11 | passes |
| `rephase` | `beam_output` at 12 and 13 beams | R12 | passes |
| `protocol_cases` | `weight_adaptation` with 12 beams, `eth_host_port` | protocol model counterexamples and cases | passes |

`PLANT=n` selects a deliberate fault in an expected value or in the
stimulus, never in the RTL. Each run with a plant must fail with the
messages listed under each folder. Plants and runs of the same folder side
by side write to separate build folders.

## Correlation sets (R10)

No new folder. Two existing checks show the case, and both pass on the
committed RTL and model:

- `tests/unit/engine`, probe windows. Every input gets 1 or 128 on one
  rail according to its position modulo 4, and the testbench decodes p and
  q into counts per residue. It requires 96 where sel(m) = m0 xor m1
  selects the input's set and 0 elsewhere, so a fixed even and odd split in
  the engine fails it. `PLANT=probe` gives
  `probe 4 input 20 correlated at 97 positions of residue 2, expected 96`.
- `tests/model/test_engine.py::test_correlation_set_pattern` and
  `test_every_input_correlated_192_times_at_both_chip_phases` check the
  model's set pattern and the 96 products of every input at each sample
  phase. `tests/model/test_convergence.py::test_chip_phase_alternation_beats_fixed_split`
  runs the pilot-only scenario of geometry 1 at the nominal SNR with both
  splits and requires the alternating sets to end at least 0.5 dB closer
  to the optimum in the median. With the model's set function changed to
  the fixed split (the planted fault "fixed even and odd split" of
  `tests/model/planted_faults.py`), all three fail, the comparison with
  `assert (2.601 + 0.5) < 2.601`.

The comparison is marked slow, so a run with `-m "not slow"` leaves it out.
It takes about 25 s.

## Relock at another delay (`relock`)

Both receivers are driven by one transmitter model per link,
frequency-locked to `clk_dp`, with the bit phase changed from run to run.
Both links are on from power-up, so the cold anchor waits for both and
anchors on B. B then goes silent for one or 60 sample periods, as after a
digitizer restart, and comes back at another delay. Frames that B sends
after the restart and before its new join index land in slots that its
receiver expects other indices in, so they must not be delivered.

| Run | B before | B after | Silent |
|---|---|---|---|
| 1 | 2 samples after A | 5 samples after A | 1 sample |
| 2 | 2 | 5 | 60 |
| 3 | 10 | 2 | 1 |
| 4 | 10 | 2 | 60 |

| Step | Checks |
|---|---|
| cold anchor | first index the later join index, status `JOINED_A`, `JOINED_B`, not provisional, epoch 0; playout 33.5 to 38.5 cycles after the first bit of B's frame; `SKEW` 24 × before ± 2 and known |
| B restarts | B dropped, and never joined again before its measured join index J; A alone keeps the first schedule's latency against B's old frames |
| B rejoins | the old schedule ends at J - 18 with epoch 0 and the new one starts at J with status 11001; B's data played from J; latency against B's new frames at J and J + 40 within 33.5 to 38.5 cycles and within 1.5 cycles of the first schedule; `ANCHOR_EPOCH` 1 from J on; one rephase toggle; B rejoined within 10 ms of its frames returning |
| registers | `REANCHORS` 1, `ANCHOR_STATE` epoch 1 and playing, `SKEW` 24 × after ± 2 and known, `ARRIVAL_MARGIN` 8 ± 2 for B and 24 × after + 8 ± 2 for A, `DROPS` 1 for B and 0 for A, `JOIN_INDEX` of B equal to J |
| every period | 16 pairs in cycles 3 to 18, consecutive indices except across the gap, each link's data correct when it is joined and can deliver, zero otherwise |

B rejoins 11.9 µs (60 samples silent) and 13.3 µs (one sample silent)
after its frames return, against the specification's figure of about
12 µs. The indices cross 0x8000_0000 during every run.

| `PLANT` | Fault | Reported |
|---|---|---|
| 1 | the old schedule expected to end at J - 17 | `re-anchor: 80000041 played before 80000053, expected 80000042`, one per run |
| 2 | latency expected against B's old delay | `B rejoins: playout of 80000053 starts 107.37 cycles after its frame on the later link` and the reference check, in every run |
| 3 | skew expected unchanged | `skew 120 known 1 after the restart, expected 48` (run 1) |
| 4 | stimulus: B comes back at its old delay | no re-anchor: `REANCHORS 0, expected 1`, `B sends no join request after its restart` (runs 1 and 3), 10 failures per run |

`MUTANT=tolerance` runs the test on a copy of the timebase, made by
`mutate.py` in the run's build folder, whose tolerance lets every relocked
link join the schedule it finds. This is the failing case of the review.
B, 2 then 5 samples late, joins with its data never delivered
(`B rejoins: playout of 80000053 starts -36.63 cycles after its frame on
the later link`, data of B zero), and B, 10 then 2 samples late, joins with
the latency 8 samples too long (`playout of 8000005e starts 226.99
cycles`, `arrival margin of B 200 valid 1, expected 8`). The run reports
50 failures.

Not covered: a link A restart, a restart while a re-anchor gap is pending,
moves beyond 16 samples, a skew written by the host before the restart,
a relock request that is refused.

## Rephasing at a re-anchor (`rephase`)

A stand-in for the timebase plays periods at a schedule, changes
`rephase_toggle` once after the last old period of a re-anchor, skips the
17 gap indices and starts the new schedule at J, 30 indices after the
decision. As the timebase does, it ends the old schedule earlier when the
next old period would not end before the new start. The playout of index k starts 36 cycles after the first bit of
frame k of the later link (R + M), so a beam frame must leave 6 sample
periods (144 `clk_dp` cycles) after that first bit. The engine outputs
arrive 60 cycles after each period starts. Units with 12 and 13 beams run
side by side.

The schedule starts provisionally on link A alone (status 10100), then
moves four times by odd numbers of half samples: B locks 4.5 samples
after A (+108 cycles), relocks 0.5 earlier (-12), 0.5 later (+12) and
4.5 earlier (-108). Ten more moves follow, each later one undone by the
next: 16, 15.5 and 8 samples (±384, ±372, ±192 cycles), where the earlier
moves leave 24, 36 and 216 cycles between the last old period and J, and
beyond the requirements 16.9 and 17.5 samples (±406, ±420), where the old
schedule ends 2 cycles before J and at J - 19. The 24-bit frame index
wraps before the first re-anchor, and the first gap lies across the
wrap. `clk_dp` runs at four
phases against `clk_out`, two with 60 ps and two with 1.1 ns of edge
jitter.

| Step | Checks |
|---|---|
| every frame | CRC, status byte as sent (`ALARM` clear), every beam word, zero idle words, index steps of one except J - 18 to J, no frame of a gap index |
| latency | first bit of frame k 6 sample periods ± 4 `clk_dp` cycles after the later link's frame k, and 1,096.5 to 1,104.8 ns after its playout starts (widened by twice the jitter) |
| each re-anchor | the last old frame (J - 18, or J - 19 at 17.5 samples) is sent and frame J follows it; afterwards `OUT_STATUS` phased, sending, no alarm, toggle phase 22 to 24; `OUT_ERRORS` zero; no frame counted missing in `OUT_FRAMES`; no frame with a bad CRC or cut short |
| each jump of the slot counter | the framer's index due was loaded from an event inside its hold window (read from the framer's signals), and 14 jumps in all |

Every frame leaves 5.988 to 6.025 sample periods after the later link's
frame in every run. The values below 6.000 come from the moves of 16.9
samples, whose 406 cycles move the schedule against `clk_out` by a
fraction of a cycle.

On the collector and framer of commit 5da2fab, which drained for 8 sample
periods and flushed the crossing, the test fails 64 checks in every run:
after 16 samples earlier `frame 000192 not sent next after 000180` (the
next frame is 00019a), after 15.5, 16.9 and 17.5 samples earlier the same
with `ALARM` raised in the last old frames and phase errors counted, and 4
frames counted missing at every re-anchor.

| `PLANT` | Fault | Reported |
|---|---|---|
| 1 | frames expected 5.5 periods after the later link | `A alone: 12 beams, frame ffffcf leaves 6.012 sample periods after the later link's frame (1101.6 ns after its playout)`, 30 failures per run |
| 2 | stimulus: no rephase toggle at the re-anchors | frames stop after the first gap: `frame 000008 not sent next after fffff6`, `OUT_STATUS 00000807`, `OUT_ERRORS 002e0000` (46 phase errors) |
| 3 | status byte expected with one more epoch | `frame ffffcf status a0, expected a8` |

`MUTANT=no_rephase` runs the test on a copy of the framer, made by
`mutate.py` in the run's build folder, whose slot counter never jumps to
the new phase, so the frames of the new schedule wait for the old phase's
slot 0. The run fails with 78 failures per phase, for example `B locks 4.5
samples late: 12 beams, frame 000008 leaves 6.513 sample periods after the
later link's frame (1223.8 ns after its playout)` and the status byte with
`ALARM` set. `MUTANT=short_hold` shortens the hold window before the jump
to 2 cycles, so the index due is never loaded from the event of J + 4. It
fails 230 or 232 checks per phase, among them `12 beams: slot counter
jumps without an index from the hold window` and frames 23 periods late.

Not covered: a rephase toggle later in the gap than right after the last
old period, a re-anchor during a `clk_out` reset, a second re-anchor
before the first frame of J has left, moves of more than 17.5 samples.

## Partial gain update (R13)

The rule is stated in the Calibration section of the design
specification, under Tone estimator and gain solve: the solve removes the
change of the tone's common phase measured on the updated elements,
e = ρ / |ρ|, before it sets g'<sub>s</sub> = C e / r<sub>s</sub>, and keeps
the gain of every other element. `calib_tone` and `tone_solve` test it on
the calibration unit, each with a window that updates one link only after
the tone has turned, and `tone_windows` at the top level.

## Protocol model cases (`protocol_cases`)

The protocol models' counterexamples and the test cases listed with them
were compared with `tests/unit/adapt` and `tests/unit/eth`. The case
`commit-while-owned` and the trace of `weight_commit-1` (a `COMMIT` while
an update swap is pending) have a step on beam 11 of `tests/unit/adapt`,
and `commit-late`, `hold-straddle`, `link-b-window` and `update-late` have
steps there too. `host-repeat`,
`host-old-copy` and `host-retry-reset` are in `tests/unit/eth`, which
passes. The folder adds the following.

### Weight adaptation

`tb_adapt_cases.sv` drives `weight_adaptation` with 12 beams, all with code
phase 0, from its register port, through a play bus and with engine and
power stand-ins. The stand-ins deliver a symbol-done with random handover
words for every window played in full and in order, answer swap requests
four cycles later (late when the index is not 1 to 4,194,304 samples
ahead) and give a power block complete only when it was played in full and
in order. Power blocks 2 and 5 are marked incomplete, so windows W3 and W6
are skipped by every beam and a bank that an update owned is free after
them. W j runs from 512 j + 128 to 512 j + 511 (samples from the start
index 0x1000_0000), and its update swap is at 512 j + 640. In sample 3650
the index jumps forward by 0x8000_1000, so every index seen before the jump
reads as later than every index after it under the signed compare.

| Beam | Case | Stimulus | Checks |
|---|---|---|---|
| 0 | `hold-long`, the stale hold index of `weight_commit-3` | commit at 200 and `HOLD_CLEAR` at 600, updates of W1 and W2, `HOLD_SET` at 2300 (in W4) with the bank free, the index jump, `HOLD_CLEAR` at 4900 (in W9) | no update from W4 to W9 on either side of the jump, `STATUS` in hold with nothing pending after the jump, `HOLD_SET` reads 2300, the update of W10 made |
| 1 | commit index and hold clear index kept past their proof (the other half of `weight_commit-3`) | commit at 300, `HOLD_CLEAR` at 350, adapting | updates W1, W2, W4, W5, W9 and W10, W7 and W8 skipped for want of a power block, `STATUS` 0 after the jump |
| 2 | `commit-in-window`, the counterexample "bank free is not rule 2" | adapting, then with the bank free after W3: `HOLD_SET` at 2700 (in W5) and `COMMIT` at 2400 (in W4) with a second seed set | W4 makes no update and counts `BEFORE_COMMIT` although its symbol-done proves 2400 has passed, master weights read the second seed set after W4, `STATUS` in hold, pending and with c defined after W4, then no update while in hold |
| all | | | every swap request of every beam in order, none late; the commit swaps carry sat18(round(seed, 14)), the staged code words, mask and phase; `APPLIED`, `HELD`, `BEFORE_COMMIT`, `SKIPPED` and `LATE` of beams 0 to 2 and `HELD` of an idle beam at the end; 13 symbol-done events; every access within 64 cycles and `COMMIT` within 60 |


### Ethernet host port

`tb_eth_cases.sv` plays a script from `eth_cases.py` on the RGMII receive
pins, logs every frame sent and every register bus transaction, and the
script checks the log.

| Case | Steps | Checks |
|---|---|---|
| `host-stray-stale` at the device (the trace of `host_protocol-2`) | request 1 executed; `clk_eth` reset; request 1 retried; request 2 executed; `clk_eth` reset; an old copy of request 1 and a retry of request 2 under their old epochs; request 3, its repeat, an old copy of request 2 under epoch 2, and request 2 under epoch 3 | every copy under an old epoch refused as `STALE_EPOCH` with the current epoch and nothing on the bus; request 2 runs once; `REPEAT` answered from the cache; `OUT_OF_SEQUENCE` for the old number in the new epoch; fields, checksums and results of every response |
| `host-first-cycle` | a one-write request whose preamble starts from 24 cycles before to 40 cycles after the end of a five-cycle `clk_eth` reset, once for every offset, carrying the epoch before the reset, then the same with the epoch after it | a request under the old epoch never reaches the bus and is either lost or refused as `STALE_EPOCH` with the new epoch; one under the new epoch runs exactly once with its `EXECUTED` response, or is lost with nothing on the bus; both sweeps must contain lost and answered requests |

Requests whose preamble starts 14 or more `clk_eth` cycles after the reset
ends are answered, earlier ones are lost. The receive path is reset with
`clk_eth`, so a request cannot reach the command layer in the first cycle
after a reset at all, and the sweep shows the port's side of the case only
as far as the pins allow. Lost requests are not counted in any receive
counter, which the test does not check.

| `PLANT` or `MUTANT` | Fault | Reported |
|---|---|---|
| `PLANT=1` | master weight of beam 2 expected as the first seed set; `REPEAT` expected on executed sweep requests | `commit in window: beam 2 register 00000085 reads fc96e327 status 0, expected f82830cd`, and `sweep new 14 (preamble 14.0 cycles after the reset): responses [...]` for all 27 answered points, so the new-epoch sweep no longer crosses the window |
| `PLANT=2` | stimulus: beam 2's `HOLD_SET` at 2550, inside W4 | `beam 2 HELD 10, expected 9`, `beam 2 BEFORE_COMMIT 0, expected 1` and the `STATUS` read |
| `MUTANT=hold` | a copy of the unit that keeps the hold index after its proof | 12 failures, among them `beam 2: unexpected swap request at 90002480 made at sample 5154` and the counters of beams 0 to 2 |
| `MUTANT=commit` | a copy that keeps the commit index | 10 failures, among them `beam 1 BEFORE_COMMIT 4, expected 0` and `beam 1: 5 swap requests, expected 7` |
| `MUTANT=rule2` | a copy that lets the bank freed by the symbol-done stand in for rule 2 | 7 failures, among them `beam 2: unexpected swap request at 10000a80 made at sample 2599` and `beam 2 BEFORE_COMMIT 0, expected 1` |

`MUTANT` makes the copy with `mutate.py` in the run's build folder, which
fails when the line to change is not found exactly once. The RTL itself
is not changed.

Not covered: `hold-long` with a real 2<sup>31</sup>-sample wait (the jump
stands for it), 13 beams, a jump of less than half the index range, resets
of either domain, a second host, snapshot block reads and the boot tag in
the stale sequence.
