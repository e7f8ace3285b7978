# Snapshot buffer unit test

The testbench drives `snapshot_buffer` with a played schedule on the
crossbar bus (pairs in cycles 8 to 23 of every 24-cycle period, random
words, noise on every field outside them), the register bus in `clk_ctl`
and the word read port in `clk_eth`. Every expectation comes from the
Snapshot buffer section of the design specification and the Register bus
section of the interface specification, never from the RTL.

    tests/unit/snapshot/run.sh
    SEEDS="5 6" tests/unit/snapshot/run.sh
    SNAPSHOT_RTL=build/snapshot_test/broken tests/unit/snapshot/run.sh

Eight seeds run by default. Each seed gives the three clocks their own
random phase, a frequency offset of up to 200 ppm for `clk_ctl` and
`clk_eth`, and 50 ps of jitter on every edge. Seed 1 keeps `clk_ctl` at exactly half the datapath rate, as the main
PLL gives it. `SNAPSHOT_RTL` names another folder of unit sources, so that a
deliberately broken copy can be shown to fail. `run.sh` prints the failing
checks, one line per seed and a closing line `N passed, N failed`, and
exits non-zero on any failed check, a missing tool or source, a build
error, a simulation that ends without its summary line, or a time-out.

## Expected capture

The testbench keeps its own copy of the memory. Every pair that the unit
should write under the specification's rule (offset 0 to 1,023 from the
arm's index, word 16o + i) goes into that copy, and a full read-out of all
16,384 words is compared with it after every capture that reaches done.
Offsets that a capture leaves unwritten keep the words of earlier captures,
so the read-outs also show that nothing else is written and that no reset
changes the memory. Writes whose time is uncertain are accepted with
either value: those between an abort request and its answer, and those in
the last four `clk_dp` cycles before a `clk_dp` reset.

An arm is judged by the `now` it reports, which must lie between the
indices in play at the request and at the answer. An arm accepted before
its answer arrives (one index ahead) is applied from the period it was
checked in.

## Checked

| Case | Checks |
|---|---|
| start-up | an access in the first `clk_ctl` cycle after the resets is answered with status 1; state idle, counters zero |
| addresses | offsets 0x007, 0x008, 0x00F, 0x010, 0x0FF, 0x100, 0x800 and 0xFFF answer status 3 for reads and writes; writes to read-only registers answer status 0 with data 0 and change nothing, also while a capture is done and every register holds a value |
| late arms | the index in play, 1 and 256 behind, 2^31 away, the horizon plus 8 and 2^31 - 1 ahead answer status 2 with `now`, and `SNAP_LATE` counts them; the horizon plus 1 is judged by the reported `now` |
| refused arms | status 1 and read data 0 with no schedule playing, while armed, while capturing and in a re-anchor gap; the capture goes on unchanged |
| capture A | armed one index ahead, across the index wrap, with 60 samples of `JOINED_A` and 30 of `JOINED_B` clear (inputs of an unjoined link played as zeros); a `clk_eth` and a `clk_ctl` reset in the middle; `SNAP_WRITTEN` during the capture lies between the offsets finished at the request and started at the answer; done, `COMPLETE`, 1,024 written, `SNAP_UNJOINED`, `SNAP_CAPTURES`; every word read back |
| while done | a late arm and a write of 0 to `SNAP_ABORT` leave the capture done and `read_ready` high |
| capture B | re-armed while done: `read_ready` low 4 `clk_eth` cycles after the answer; a gap of 17 unplayed indices at offsets 400 to 416; done, not complete, 1,007 written, the gap words still those of capture A; a read-out cut by a `clk_eth` reset and repeated |
| capture C | armed at the horizon, a write of 0 to `SNAP_ABORT` changes nothing, `SNAP_ABORT` while armed gives idle with `ABORTED`; a second arm 60 ahead stays armed with nothing written before its start |
| capture D | `SNAP_ABORT` while capturing at offset 800: idle, `ABORTED`, not complete, no word written afterwards |
| capture E | the index jumps from offset 699 to offset 4,999: done at the jump, 700 written, not complete; `SNAP_ABORT` while done withdraws it and `read_ready` drops |
| capture F | a `clk_dp` reset during the pairs of offset 210: a read and an arm during the reset and an access in the first `clk_ctl` cycle after it answer status 1, then state idle (the refused arm does not run later) and every counter, `SNAP_WRITTEN` and `SNAP_UNJOINED` zero |
| arm and `clk_ctl` reset | an arm presented only in the first cycle of a `clk_ctl` reset leaves the unit idle; six arms with a `clk_ctl` reset 0 to 12 cycles after the request: the access in the first cycle after the reset answers status 1, and the arm has either run (armed, `SNAP_ARM` gives its index) or left the unit idle, and an arm answered as accepted before the reset has run |
| capture G | complete after the resets; a `clk_eth` reset and a `clk_ctl` reset while done (`read_ready` stays high through the `clk_ctl` reset) and a read-out afterwards; `SNAP_ABORT` of the complete capture gives idle with `ABORTED` set and `COMPLETE` clear, and `read_ready` drops (with the buffer of commit c4428fc, which kept `COMPLETE`, seeds 1 and 2 fail 2 checks each: `capture G withdrawn: read 3001 gave 00000030, expected 00000020`); a read-out carried on through a `clk_dp` reset still returns every word from the memory, and the unit is idle with zero counters afterwards |
| captures H | two complete captures armed one index ahead at a random cycle of the period (one with random unjoined stretches), a gap of 17 indices from offset -5 to 11 (state stays armed through the gap, then 1,012 written) and one from offset 1,015 to 1,031 (done at pair 0 of offset 1,032, 1,015 written); every word read back after each |
| capture I | the index jumps from offset -5 to offset 2,000 while armed: done with nothing written, not complete, `SNAP_CAPTURES` counts it, and the memory is unchanged |
| arm and `clk_dp` reset | eight arms (100 ahead, while idle) issued 0 to 12 `clk_dp` cycles before a `clk_dp` reset of 3 to 8 cycles at a random cycle of the period: each is answered with status 0 or 1, and the unit is idle afterwards with `SNAP_LATE` zero, so no arm runs after the reset |
| `read_ready` | never high before two `clk_eth` edges have followed the moment done may rise (one `clk_dp` cycle after the last write); low within 60 ns of a `clk_dp` reset and within 4 `clk_eth` cycles of an accepted arm or an abort; low from the second cycle of a `clk_eth` reset to the first cycle after it |
| read port | `read_data` is the addressed word exactly 2 `clk_eth` cycles after `read_enable`, with back-to-back reads of the last sample's words as soon as `read_ready` is seen, then of scrambled addresses with random idle cycles |

Every access must be answered within 64 `clk_ctl` cycles.

## Bounds of the testbench

The specification gives no bound for these, so the testbench sets its own:
`read_ready` must rise within 2 µs of done and again after a `clk_eth`
reset, and an access must stop being refused within 40 accesses after a
reset. Reserved bits of `SNAP_STATUS` are not checked, nor `COMPLETE` and
`ABORTED` after a `clk_dp` reset, and `SNAP_ARM` after a `clk_dp` reset.

`SNAP_UNJOINED` is checked as a count of the capture since its arm, as
`SNAP_WRITTEN` is.

## Not covered

A `clk_la` or `clk_lb` reset (seen here only as unjoined samples), a gain
apply inside the window, a played index that moves backwards inside a
window, and the wrap of the 32-bit counters.

The earliest time for `read_ready` is taken from the cycle in which the last
pair is on the crossbar bus, as the specification's rule states it. A unit
that writes its memory a few cycles after the bus and raises done before
that write is not caught by this check. Every full read-out therefore
begins with the 16 words of offset 1,023, back to back from the first
`clk_eth` cycle after `read_ready` is seen, which catches such a unit only
when its write comes later than those reads.

## Faults shown

Each broken copy below was made from the unit's sources under
`build/snapshot_test/` and run with `SNAPSHOT_RTL` and one seed. Each run
failed with the lines shown.

| Fault in the copy | Failing checks |
|---|---|
| write address with the pair number's bit 0 inverted | `capture A: word 16383 (offset 1023 pair 15) read 9dd926350a84fc8d, expected 8dc0d90377250d5c`, and most words of every read-out |
| capture ended at pair 14 of offset 1,023 | `capture A done, SNAP_WRITTEN: read 3002 gave 000003ff, expected 00000400`, and word 16,383 (offset 1,023 pair 15) in every read-out |
| one more register on `read_data` | `capture A: word 16382 (offset 1023 pair 14) read 8dc0d90377250d5c, expected 9dd926350a84fc8d`, every word one read late |
| an arm for the index in play accepted | `SNAP_ARM fffffec5 at now fffffec5 status 0, expected 2 (late)` |
| `read_ready` and its synchronizer not held by the read crossing reset | `read_ready high during a clk_eth reset` |
| register port open in the first cycle of a `clk_ctl` reset (the unit before commit ee636fb) | `arm presented in the first cycle of a clk_ctl reset: state 1, expected idle` |
| done raised in the same `clk_dp` edge as the last write (a stand-in unit, not the RTL) | `read_ready high while no capture is done or done is withdrawn` |
| a syntax error, a missing source folder, no Verilator, a simulation that stops early | `snapshot: build failed`, `snapshot: no sources in ...`, `snapshot: verilator not found`, `snapshot seed 1: simulation did not finish`, each with a non-zero exit |
