# Timed command check

`element_calibration`, `weight_adaptation` with 12 beams and `hold_view`
share one raw pair bus, as at the top level, with no engines. The
testbench moves pair 0 of each sample so that pair 0 of the sample a
command names comes a chosen number of cycles after the command reaches
`clk_dp`, from 24 down to -2. The first command of each kind measures the
latency from the bus request to the arrival, and every later one is judged
from the arrival actually seen, so a changed latency shows as a missed
phase rather than a wrong result.

    tests/unit/timed_check/run.sh

| Command | Trials | Effect checked |
|---|---|---|
| `HOLD_CLEAR` | 36, each beam once between `clk_ctl` resets of the adaptation unit | the hold view of the beam and `HOLD_ANY` at pair 2 of n - 1, n and n + 1 |
| `TONE_START`, L = 256 | 28 | `TONE_COUNT_A` 1 and `TONE_COUNT_B` 0, with link A delivered only at n and link B only at n + L |
| `GAIN_APPLY` | 55 | `GAIN_EPOCH` at pair 2 and the corrected pair 15 of n - 1 and pair 0 of n, `GAIN_STATUS` 0 once sample n + 1 has started, `GAIN_APPLIED` |

Every answer must give `now` as the index of the last pair 0 on the raw
bus up to the cycle after the arrival, status 0 exactly when n - now lies
in 1 to 4,194,304 and status 2 otherwise, and `GAIN_APPLY` within 30
`clk_ctl` cycles. The run fails unless every one of the 24 arrival phases
of each kind has been met with n one sample ahead of the index in play.

On the RTL before the check counted a pair 0 that comes while it decides
(commit 5da2fab), the folder gave 7,764 passed and 276 failed, among them:

- `HOLD_CLEAR of beam 4 at ffffff90 phase 23 status 0: view 1 1 0 around n`
- `window at 000002c4 phase 1: TONE_COUNT_A 0, expected 1`
- `apply at 00001f4d phase 23: GAIN_EPOCH 1 1 0 around n`
- `apply at 00001f53 phase 22 status 0: GAIN_STATUS 1 after n + 1`, after
  which every `GAIN_APPLY` was refused with status 1

Not covered: `HOLD_SET` (the same check), an index jump while a command
is checked, and a reset of either domain while a command is in the check.
