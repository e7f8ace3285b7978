# Tone estimator and gain solve

`element_calibration` gets 12,600 sample periods on the raw pair bus with a
calibration tone 2.5 Hz off the NCO, per-input gain errors of 2 dB rms,
random phases, noise and one input near full scale. The relay turns the
tone by 30 degrees after period 1,800. The model's `Window` and `solve`
give every expected register value.

    tests/unit/calib_tone/run.sh
    CALIB_RTL=build/mutant tests/unit/calib_tone/run.sh

`CALIB_RTL` names a copy of `rtl/calib` to build instead, which is how the
broken copies below were run.

Seven windows are opened by `TONE_START`:

| Window | Length | Content | Outcome |
|---|---|---|---|
| 1 | 2^8 | complete, gains 1.0 | every input updated |
| 2 | 2^9 | link B not delivered for 61 periods, after the 30 degree turn | link A updated, link B kept |
| 3 | 2^8 | one period of link A not delivered | link B updated, link A kept |
| 4 | 2^10 | complete | every input updated |
| 5 | 2^8 | no tone on any input | `NO_TONE`, nothing staged |
| 6 | 2^8 | `clk_dp` reset for one period inside the window | `ABORTED`, no result, counts and `TONE_WINDOWS` unchanged |
| 7 | 2^8 | complete, after the reset left gains of 1.0 live | every input updated from gains of 1.0 |

Checked after the apply index of windows 1 to 5: `TONE_STATUS`, both counts,
`TONE_UPDATED`, `TONE_APPLY`, `TONE_E_I`, `TONE_E_Q`, `TONE_WINDOWS`,
`TONE_PARTIAL`, `GAIN_APPLIED`, all 64 `TONE_R` registers and all 64 staged
gains. While each window is busy, `GAIN_APPLY`, a `TONE_FREQ` write, a
staged gain write, a `TONE_R` read and a second `TONE_START` must be
refused with status 1. Out-of-range `TONE_LENGTH` and `TONE_LEVEL` writes
are refused, the reset value of `TONE_LENGTH` is read, and a start at an
index already played is refused as late. Two assertions check that the
accumulators are written only while a window is open and read by
`clk_ctl` only while none is. Every access must be answered within 64
`clk_ctl` cycles. After the first window `TONE_STATUS` is polled 4,000
times through the solve and the apply of its gains, and at least one
access must meet that apply. After the second window each of
`TONE_COUNT_A`, `TONE_COUNT_B`, `TONE_UPDATED`, `TONE_APPLY`, `TONE_E_I`
and `TONE_E_Q` is read 120 times between two `TONE_STATUS` reads, through
the solve and the apply. A read with `BUSY` set before and after it must
give the first window's value, one with `BUSY` clear before it the second
window's, and both kinds must occur. Every solve must end within the
11,354 cycles of the specification, and the longest is printed.

The generator also checks the model: after every update, the tone
corrected by the new gains must have one phase over all 32 inputs to
within 2 degrees (noise of the window included), which is the shared
phase reference of a partial update.

## Broken copies

`python3 tests/unit/calib_tone/mutate.py` builds one copy of `rtl/calib`
for each change below, runs the test on it and fails unless every copy
fails. Run at commit 2333061:

| Change | Result |
|---|---|
| link B counted from link A's delivered bit | 14,295 passed, 142 failed |
| ρ I rail adds g_q R_q instead of subtracting it | 14,207 passed, 230 failed |
| k2 formed with c - d | 13,917 passed, 520 failed |
| incomplete inputs updated | 14,177 passed, 260 failed |
| E forced to (V, 0), no common phase | 14,045 passed, 392 failed |
| window closed 18 cycles early, before the last run drained | 13,885 passed, 612 failed, 60 of them the write assertion |

Taking the internal apply of solved gains before a waiting bus request
was also tried at commit c53f0db and is not caught (14,214 passed, all
the checks of that version), because either order
answers every access within the 64 cycles of the register bus. It is not
in the list.

After window 7, `TONE_STATUS`, `TONE_WINDOWS`, `TONE_UPDATED`,
`GAIN_APPLIED` and the 64 staged gains are checked.

Before the window reports were copied as `BUSY` clears (commit 5da2fab)
the folder gave 18,851 passed and 626 failed: every one of the 626 reads
made while `BUSY` was set gave the second window's value, for example
`read 20b7 while BUSY gave 000001c3, expected 00000100 of the last
window` (the count of link B with its 61 missing periods). With the
copies it gives 19,477 passed, 626 of them reads while `BUSY` was set and
93 after it cleared.

Not covered here: a `clk_ctl` reset during a window or a solve, a
`clk_dp` reset during a solve, a late apply of solved gains, and the
index jump rules of the window table other than the late start. At
commit 2333061 the test gives 14,437 passed, 0 failed, and its longest
solve is 10,744 `clk_ctl` cycles.
