# Supervision unit test

The testbench drives `supervision` with 13 beams from its ports alone: the
two PLL lock inputs, the six clock presence flags, the synchronized link
states, the rephase toggle, `dp_in_reset`, the register bus pulses and the
hold state. A reference model in the testbench keeps `ALARM`,
`ALARM_MASK` and the 13 counters by the rules of the Supervision section of
the design specification and of the control registers in the interface
specification. The RTL was read for its port list only.

    tests/unit/supervision/run.sh
    MUTANT=wrap tests/unit/supervision/run.sh

Stimulus changes on the falling edge of `clk_ctl`, and the combinational
read port is sampled 0.1 ns after it. Levels that reach the unit through
its own synchronizers (locks, toggle, link filter) are checked 100 cycles
after each change. `run.sh` prints the failing checks and `N passed, N
failed`, and exits non-zero on a failure, a missing tool, a build error or
a simulation without its summary line. `BEAMS` sets `NUM_BEAMS` (13 by
default).

## Checked

| Case | Checks |
|---|---|
| board reset | every register zero in the first cycle after the reset, and a mask written in that cycle read back |
| first locks | both PLLs locking, five clocks starting and both links locking after the board reset raise no alarm and count nothing |
| register map | `read_hit` for all 256 offsets (0x20 to 0x23 and 0x30 to 0x3C only), `BEAM_HOLD` against eight random hold states, writes to `CONDITION`, `BEAM_HOLD`, 0x24, 0x3D, 0x04 and 0x1F change nothing |
| register bus events | 9,000 cycles of late commands and bus time-outs, each source at least three cycles apart, with the late counter, the time-out counter, `ALARM` or `ALARM_MASK` read in every cycle and `alarm_pending` checked in every cycle, then again with random W1C writes, mask writes and counter clears |
| clear against event | `ALARM` written with 1 in the cycle of a late command leaves the bit set; a counter written in the cycle of a time-out reads 1 |
| mask | a masked event counts but does not latch; clearing the mask does not latch it later; masking does not clear a latched bit |
| clock stops | a stop of each present clock counts once; a restart is no event; a clock absent since the board reset does not stop; the receive clock starts, then stops |
| link drops | a stop of `clk_la` under a locked link counts the clock and the drop once, and the stale `LOCKED` does not hold the link up; link B hunting before its clock stops; a drop, a lock of 58 cycles that never comes up, a lock of 70 cycles that does, both links dropping in one cycle, and every relock without an event |
| re-anchor | a toggle change counts; a change 5 cycles into a `clk_dp` reset, 1, 2 and 3 cycles before it (the 2-cycle case with a reset of one cycle) is discarded; a change 12 cycles before and 8 cycles after a reset counts |
| Ethernet PLL | losses of 100 and 3,000 cycles and one of 2 ns between two edges each count once |
| main PLL | a loss of 210 cycles: frozen during the loss, then one `MAIN_LOCK`, one `clk_out` stop (still absent when the lock returns), one drop of each link, and no event for a `clk_eth` stop and a re-anchor that began and ended inside the loss |
| `clk_ctl` stopped | both PLLs losing lock for 50 ns and 20 ns while `clk_ctl` is stopped count once each after it restarts |
| saturation | 65,540 late commands and time-outs stop both counters at 0xFFFF, with exact reads in every cycle at the limit; a clear at the limit reads 0 |
| board reset in traffic | a board reset during register bus events with alarms, mask and counters set: zero in the first cycle after it, a masked link drop after it; a second board reset with every PLL, clock and link lost, then the first locks again without an event |

Every counter, `ALARM`, `ALARM_MASK`, `CONDITION`, `BEAM_HOLD` and
`alarm_pending` are compared after every case. At commit 4404572 the test
gives 19,842 passed, 0 failed in 55 s with the build.

## The unit in the control block

`tb_control.sv` drives `wairoa_control` with 12 beams, so the unit is
reached through the control block's register port and the link states
through its synchronizer. Six monitored clocks run, both PLLs are locked
and both links are `LOCKED` from the board reset on. `run.sh` builds it
after the supervision runs and adds its counts to the total.

| Case | Checks |
|---|---|
| board reset | no alarm, no count and no condition after the first locks, clock starts and link locks |
| bus time-out | the time-out count stepping from 0 to 1 counts once |
| `clk_ctl` reset alone, 4 and 40 cycles, both links locked | the decoder's time-out count returns to 0 with it; a read of `ALARM` waiting in the last cycle of the reset is answered in the first cycle after it; `ALARM`, `CONDITION` and every counter unchanged 200 cycles later; `STATUS` shows both links locked and every clock present |
| link B leaves `LOCKED` for 20 cycles | one `LINK_DROP` of B, as before the resets |

At commit 216a833 it gives 78 passed, 0 failed. With the link state
synchronizer reset by `rst_ctl`, as at commit 5da2fab, it gives 11 failures,
the first `clk_ctl reset of 4 cycles: first cycle after the reset: ready 1
status 0 ALARM 00001300`.

## Broken copies

`MUTANT` builds the test with a copy of `rtl/control/supervision.sv` made
by `mutate.py` in the run's build folder, which fails when the line to
change is not found exactly once. Every copy below was run on the RTL of
commit 829d1b4, and each run exited non-zero.

| `MUTANT` | Fault | Failures, first message |
|---|---|---|
| `wrap` | counters wrap instead of stopping at 0xFFFF | 159, `65,540 late commands and time-outs: read 3b gave 0000000c hit 1, expected 0000ffff` |
| `mask` | the mask is ignored | 792, `bus events with clears cycle 110: read 20 gave 00001800 hit 1, expected 00000800` |
| `clear_wins` | a W1C write wins over an event in the same cycle | 69, `bus events with clears cycle 316: alarm_pending` |
| `short_filter` | a link is up after 32 cycles of `LOCKED` | 21, `link A locked for 58 cycles only: read 38 gave 00000003 hit 1, expected 00000002` |
| `stale_read` | a cleared counter reads its old value until it is served | 474, `bus events with clears cycle 13: read 3c gave 00000362 hit 1, expected 00000001` |
| `reanchor_reset` | toggle changes around a `clk_dp` reset are kept | 13, `toggle cleared two cycles before a one-cycle clk_dp reset: read 3a gave 00000005 hit 1, expected 00000004` |
| `no_freeze` | nothing frozen during a main PLL loss | 12, `main pll lock loss of 210 cycles: read 36 gave 00000003 hit 1, expected 00000002` |
| `first_start` | clocks taken as present at the board reset | 1,121, `after the first locks: read 20 gave 000000fc hit 1, expected 00000000` |

The first run of `reanchor_reset` passed, because the unit also drops an
event seen while `dp_in_reset` is high, and every reset of the test lasted
40 cycles. The case of a one-cycle reset two cycles after the change was
added, and the copy then failed.

## Not covered

A lock loss of the main PLL shorter than 63 cycles (no `clk_out` stop), an
Ethernet PLL loss during a main PLL loss, a write in the same cycle as an
event of the same bit to `ALARM_MASK` (the order is not stated), single
cycles of a value other than `LOCKED` on an up link, and the exact cycle in
which a synchronized event is counted.
