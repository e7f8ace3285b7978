# wairoa-dbf

The digital beamformer image of a data-relay ground terminal. It takes the
32 relayed element channels of two digitizer links, corrects every element
by one complex gain, and forms 12 adaptive user beams (13 in the third
release) that leave on one LVDS beam link, on an LFE5U-85F in the CABGA381
package. Each beam engine weights and sums its selected elements, despreads
its user's pilot and accumulates the gradient from which the weight
adaptation unit computes new weights once per pilot symbol. A calibration
tone estimator solves the element gains, and a gigabit Ethernet port
carries the register bus, snapshot read-out, telemetry and flash updates.

The design is described in two reference documents:

- `doc/specification.rst`: rates, link frames, clocks, pins, datapath
  formats, beam engine, adaptation, convergence scenario, timebase and
  latency, calibration, output link, host port, Ethernet, snapshot,
  telemetry, supervision, flash update, resets, clock crossings, I/O timing
  and resources.
- `doc/interface.rst`: ports, register bus, registers, host protocol and
  the outcome wherever two requests meet.

`doc/design_review.rst` keeps the review findings and their state, and
`doc/verification.rst` the verification plan.

## Test command

    bash .ci/run

It installs what it uses (Debian's `make` and `python3-venv`, and numpy,
pytest and docutils from PyPI into `build/venv`), checks that Yosys,
nextpnr-ecp5, ecppack, Verilator and Icarus are present, and runs `make ci`:
document check, lint of the whole image at 12 and 13 beams (Verilator and
Yosys's SystemVerilog reader), the model's unit tests, the unit tests of
every RTL unit, the host module's tests, the short top-level scenarios
under Verilator and one four-state run under Icarus, synthesis of the whole
image with `synth_ecp5`, packing for the LFE5U-85F CABGA381 with the full
pin file, and the planted-fault check. Independent stages run side by side
in four lanes.

The full-size work runs outside CI from a clean checkout:

    make release

which adds the Murphi protocol models (`make model`), the convergence
record (`make convergence`), the full-length top-level run (`make full-sim`),
place and route on eight seeds side by side (`make pnr`: the committed
seed and the next three are judged, the other four reported), the golden and update flash
images with their boot addresses (`make images`), the flash unit's long
cases (`make test-unit-long`) and the engine's equivalence check against
an earlier revision (`make engine-equivalence`).

`scripts/floorplan/clock_targets.py` sets the clock targets again on a
placement read back with `--no-pack --no-place`, for routing a placement
apart from its placement run. No make target uses it; it was last run at
commit 8c8969c (runs L1 and L2 of `runs/pnr_grade8`).

## Status

Figures name the commit and the run record they come from. The last RTL
change is commit 0b5f40c; the flow, tests and documents changed after it.

| Requirement | State | Figure and where it comes from |
|---|---|---|
| Whole function at full size: 32 elements, 12 beams, both element links, calibration with its tone estimator and gain solve, beam link, Ethernet register bus, snapshot, telemetry, supervision, flash update | built, with the adaptive loop of the previous revision | every unit in `rtl/top/wairoa_top.sv`. The engines and the adaptation unit carry the pilot-reference loop, not the decision-directed loop that the specification now gives (known issue 1); telemetry's element powers, calibration windows and beam records are sent as zero (known issue 5) |
| Bit-exact model defines every beam frame; RTL matches it at the pins | met for the short scenarios and one full-length run, with the RTL's pilot loop | 55 short scenarios, 1,058,853 checks, 0 failed and no known miss in CI on a clean clone of commit 0b5f40c (`doc/verification.rst`). Among them every clock domain reset alone while beams adapt, clock-stopping link outages, re-anchors up to 16 samples earlier, both links back from one outage at new delays and at unchanged delays, timed commands naming the next sample in every `clk_dp` arrival phase at the check, the tone windows and their reports during a solve, telemetry record by record, supervision with a PLL lock loss, the snapshot read-out with seeds committed from it, and a flash update with its reboot pulse; full-length convergence scenario (200 pilot symbols, 32 elements, 12 beams), 105,045 frames compared, 596,328 checks, 0 failed at 0b5f40c (`runs/full_sim/README.md`) |
| Latency from the later element link's pins to the beam pins at most 2 µs and constant | met in simulation | first bit to first bit 1,451 to 1,457 ns against the specification's 1,464.84 ± 40.7 ns in every scenario, so the last bit leaves about 1.70 µs after the first (`runs/bringup/README.md`); identical after resets of each domain, a relock with another skew and a re-anchor (`tests/unit/relock`, `tests/unit/rephase`, `reset_*` scenarios) |
| One link drops: other link and all beams continue, dropped link zeroed, weights held; rejoin within 10 ms, links up to 16 samples apart | met in simulation | `crc_drop`, `skew_16_errors`, `late_b_0` to `late_b_16`, `rejoin_adapt`, and `outage_adapt` and `outage_a_adapt` (either link's forwarded clock stopped while beams adapt) bit-exact; rejoin 11.9 to 13.3 µs after the frames return (`tests/unit/relock`) |
| Convergence: every beam within 1.5 dB of the optimum SINR after 200 pilot symbols | **met by the bit-exact model, not by the RTL** | decision-directed loop in the model: 144 of 144 verdict beams (worst 0.84 dB) and 144 of 144 beams of three held-out geometries (worst 1.11 dB) at commit 33073fa, floating-point copy within 0.081 dB (`runs/convergence/README.md`). The RTL's pilot loop gave 0 of 144 (`runs/convergence/attempts.md`) |
| Each unit alone about a third faster than its clock on grade 8 (131 MHz for `clk_dp` units) | met | beam engine 147.7 to 163.0 MHz (2705da4); adaptation unit 223.2 and 205.0 MHz `clk_dp`, 136.6 and 135.3 MHz `clk_ctl` (0cc95df); calibration with the tone estimator 133.2 to 143.5 MHz `clk_dp`, 135.9 to 153.8 MHz `clk_ctl` (5f30e22), and 142.6 and 133.7 MHz on seed 1 after the tone report fix (c8c6dd9); telemetry sampler 174.3 and 161.3 MHz (07132cc); link receiver 203.2 to 209.2 MHz (a217356); timebase 138.5 to 140.9 MHz on seeds 1 to 3 (0b5f40c, `scripts/ooc/timebase_ooc.sh`); output link 207.7 and 222.1 MHz `clk_dp`, 170.0 and 189.4 MHz `clk_out` at 12 and 13 beams (241a803); Ethernet port 171.0 to 181.3 MHz (6ab97c8); snapshot buffer 184.0 to 198.7 MHz `clk_eth` (figures in each unit's section of the specification) |
| Every clock met on grade 8 with real I/O | met for the fabric clocks at the last RTL commit; the I/O cells on assumed figures (next row) | run Z at ae92be5 (RTL of 0b5f40c, floorplan of 1fac388, `make pnr` on seeds 1 to 8): of the judged seeds, the committed seed 1 and seeds 2 and 3 meet every clock with no hold violation and seed 4 stalled in the placer's strict legalisation and was stopped (known issue 3); `scripts/pnr_summary.py` at 1e092cd, run again on the logs of run Z, judges seeds 1 to 4 and prints `result: PASS`; seed 1 `clk_dp` 106.30, `clk_ctl` 75.41, `clk_out` 146.76, `clk_la` 147.28, `clk_lb` 170.62, `clk_eth` 145.12, RGMII receive 157.65 MHz; smallest slack of seeds 1 to 3 +0.495 ns (`clk_dp`, seed 3); seeds 5 to 8, reported only: 5, 6 and 7 meet every clock, the smallest slack +0.009 ns (`clk_dp`, seed 5), and 8 stalled; routed delays between clocks all below their bounds, longest 6.32 ns `clk_dp` to `clk_ctl` (`scripts/crossing_delays.py`); nextpnr does not time the I/O cells (`runs/pnr_grade8/README.md`) |
| I/O timing | closed on assumed figures | specification section I/O timing: RGMII receive closes with the PHY's receive clock delay off on an assumed 2.0 ns receive clock insertion (margins 1.045 and 0.753 ns on grade 8); the element link inputs close by the trained input delay on an assumed 25 ps tap and an eye of 16 taps or more; both are to be measured at board bring-up (known issue 8) |
| Grade 7 closure, 13-beam release | not started | the RTL takes `NUM_BEAMS` 13, and lint, synthesis and two short scenarios run at 13 beams; the link receiver alone reaches 171.7 to 188.6 MHz on grade 7 (a217356) |
| Every port has its pin and I/O standard | met | 65 pins in `constraints/wairoa.lpf` from `scripts/pins/pinplan.py`, checked by `pinplan.py --check` and by packing without `--lpf-allow-unconstrained` |
| Golden-image fallback | built and packed, not checked on a device | flash update unit, `flash_update` scenario against a flash model at the pins up to the reboot pulse; `make images` routes the golden and the update image and packs them compressed with their boot addresses, 1,635,102 and 1,637,240 bytes in 2 MiB regions (`runs/images/README.md`) |
| Protocols model-checked before RTL | met | `make model`: host protocol 1,487,471 states; weight commit, updated for the preloaded shadow bank, 9,433,344 states in 118 s; no error, broken variants caught (`protocol/README.md`) |
| CI near twenty minutes | met | `bash .ci/run` on a clean clone of commit 75a1183: 8 stages passed in 859 s (top-level lane 839 s); 932 s at 75ef64e while four place-and-route runs shared the 15-core machine; four lanes side by side (`Makefile`, target `ci`) |

## Known issues

Every missed target, failing test and part not yet built, with its reason.

1. **The decision-directed loop is not in the RTL.** The specification
   (Weight adaptation, Beam engine) and the bit-exact model define the loop
   that meets the convergence target in the model, but the engines and the
   adaptation unit still carry the pilot-reference loop of the previous
   revision, which brings none of 144 beams within 1.5 dB. The image model
   and the top-level cases follow the RTL (`wairoa_model.pilot_beam`,
   `pilot_adaptation`). An engine with the loop was built and matches the
   model in its unit test (43,192 checks) and meets 131 MHz alone on grade 8
   (168.0 to 171.9 MHz) and grade 7 (143.7 to 145.6 MHz), but takes 4,496
   LUT4 and 7 block RAMs against 3,358 and 2 (commit 0460698, in the
   history of main; breakdown and sharing options in the engine section at
   commit e301eae). Twelve such engines would put the image near 84,700
   LUT4 and thirteen near 89,200, above the device's 83,640, so the engines
   must share logic before the loop can be integrated (design review A1).
   The adaptation unit's loop update is not built. The held-out geometries of
   the convergence verdict were seen by the loop's first two attempts, so
   they are no longer strictly unseen.
2. **Loop robustness (model).** Data 3 dB above or below its pilot misses
   (the data gain reaches 1.11 to 1.14 of 1.41, worst 13.8 dB at 30 dB
   element SNR, review A3); closing the decision gate on a converged beam
   costs 25 to 33 dB of SINR while it is closed at 30 dB (A4), so the host
   must hold such a beam instead; from a start one beamwidth away 17 of 24
   beams at 30 dB come within 1.5 dB (worst 2.47 dB); no beam settles on
   another user. After outages of 1 ms, 100 ms and 1 s with ±1 Hz offsets
   every beam is back within 1.5 dB of its SINR before the drop 0.33 to
   0.45 ms after the rejoin, against the specification's 1 ms. At 13 beams
   the last swap request leaves only 6.8 samples of margin to D. The slow
   model test `test_chip_phase_alternation_beats_fixed_split` fails and
   stays in (medians 0.26 and 0.39 dB against the 0.5 dB it asks). The
   rejoin restarts the schedule at its settling stage, not the accelerated
   stage that the plan gave, because the accelerated restart lost up to
   2.5 dB in the outage runs (design review A5). Record:
   `runs/convergence/README.md`.
3. **Grade 8: thin `clk_dp` margin and placement stalls.** Run Z signs
   off grade 8 at 0b5f40c on seeds 1 to 4, but on the seeds it reports
   beyond them `clk_dp` is left with +0.009 ns on seed 5 and +0.17 ns on
   seed 6. On seeds 1, 2 and 5 its worst path runs from
   the timebase's index register through a link's tag-table read and the
   27-bit tag compare to the deliver register in one cycle, with 2.4 to
   2.6 ns of route between the timebase and the tag table; the read and
   the compare are not yet split over two cycles. Two seeds of eight (4
   and 8) stood in the static placer's strict legalisation and were
   stopped by the flow after 40 minutes, as one of four did in run X: the
   legaliser rarely rips up a placed cell after its first pass, so a cell
   without a free legal site at 85.1 % of the LUTs searches without end
   (read from the placer's source; the cell was not identified). Router1
   takes 75 to 118 minutes a seed.
4. **Resource use above the requirements' estimates.** The image packs at
   71,197 LUT4 (85.1 %), 57,978 flip-flops, 105 block RAMs and 112
   multipliers at commit 0b5f40c against the requirements' 51,400 LUTs.
   The adaptation unit takes 7,866 LUT cells against 2,500 (its cause is
   recorded in its section), calibration with the tone estimator 4,251
   against 3,000 (the bit-serial solve's wide operands), control,
   supervision and flash update 2,237 against 1,800, and each engine about
   3,360 against 2,600. The estimates are neither a floor nor a ceiling.
5. **Not connected:** telemetry's element powers, calibration windows and
   beam records are written as zero, so `POWER_VALID` and `CAL_VALID` stay
   clear; they need the read ports of the adaptation and calibration units
   that the Telemetry section specifies. The output link's three counter
   words are zero too.
6. **Grade 7 and the 13-beam release not started.** The link receiver
   alone meets 163 MHz on grade 7 on three seeds of three (171.7 to
   188.6 MHz at a217356); the adaptation unit's `clk_ctl` reaches 118.9 and 115.0 MHz
   on grade 7, above its 49.152 MHz clock but below the script's 131 MHz.
7. **Link receiver:** its four-LUT-level check (`scripts/ooc/linkrx_ooc.sh`)
   fails with 4 endpoints at five levels at a217356 (the lock state, the
   tag's good bit and the slot count's Gray conversion); a
   retrain started by a burst of bad frames can find a narrowed window;
   after a sweep cut by a reset, `DELAY_STATE` shows the previous sweep's
   tap until the next sweep ends. The lock generation starts again at 1
   after a reset of the link's own domain, so the first lock after it can
   take a restart message sent for the lock before the reset and go back
   to `COUNT`; the link then joins from that restart (`reset_lb` shows it,
   and the model follows it) rather than from its first request.
8. **I/O timing on assumed figures:** RGMII receive closes only with the
   PHY's receive clock delay off (a board strap or management setting) and
   on an assumed 2.0 ns receive clock insertion, which nextpnr does not
   model beyond 0.25 ns; the element link inputs close on an assumed 25 ps
   delay tap and an eye of 16 taps or more. There is no per-lane trim. The
   DDR bit order is consistent across the RTL and the models, but the
   technical note's primitive figure was not read.
9. **Host port:** a request whose preamble starts within about 14
   `clk_eth` cycles after a `clk_eth` reset is still lost, now counted in
   `RX_OVERFLOWS`; two hosts at once are not tested.
10. **Top-level coverage gaps:** the first-cycle access check accepts
    status 0 or 1, so it does not prove the refusal rule; a `SKEW` write
    in the cycle of a measurement and the `ALARM` set-and-clear outcome
    (unstated in the interface) are not reached; the timed-command sweeps
    place `GAIN_APPLY`, `TONE_START`, `HOLD_SET` and `HOLD_CLEAR` in all 24
    `clk_dp` arrival phases at the check only across two scenarios each,
    one per `clk_ctl` parity, and some phases only through retries; in the
    tone sweeps the beam words around a solved apply are not compared with
    the model, only `GAIN_EPOCH` at the pins, `GAIN_STATUS`, `GAIN_APPLIED`
    and the tone reports; the testbench's PLL model puts about one
    `clk_ctl` edge in twenty 1 ps ahead of the `clk_dp` edge it should
    meet, so some crossings from `clk_ctl` to `clk_dp` land a cycle earlier
    in simulation than the same edges would on the device; the interface
    leaves open whether `TONE_STATUS` `BUSY` holds until the solve's apply
    has taken effect (the RTL clears it at the apply's answer) and whether
    `GAIN_APPLY` reads back the solve's own apply, and neither is checked;
    a receiver that loses its marker during the cold wait ends its own
    wait only with its next join request, which no case reaches;
    no simulation reaches a lost commit
    at the hold view's load, whose bound (section Clock-domain crossings,
    Hold state load) is derived only; telemetry's `EPOCH`, arrival
    margins, `SKEW` and receive counters are not compared, nor a dropped
    record or `clk_ctl` and `clk_eth` resets with telemetry on; supervision
    of a bus time-out and of stops of `clk_dp`, `clk_eth` and the RGMII
    receive clock is raised by no case, and supervision is blind to events
    inside a main PLL lock loss; no tone window meets a reset at the top
    level, and windows longer than 1,024 samples run in the model
    only; flash block erase, a reset during a flash operation and the update
    image build are not run at the top level, and the flash model stops at
    the reboot pulse; no 13-beam full-length run, no full-length Icarus
    run; line coverage and the smoke test on the synthesized netlist were
    not run.
11. **Dual boot not checked on a device:** loading a compressed image at a
    boot address and the fallback through the jump command follow what the
    Trellis tools write; the ECP5 sections of the dual boot technical note
    were not read. The board's flash must hold 128 Mbit. Snapshot seeds fitted
    to the pilot reach 11.0 to 14.0 dB SINR on geometry 3 against an optimum
    of 21.7 to 32.1 dB, a starting point for adaptation only.
12. **Crossings:** the routed delays between clocks are read from the
    reports (`runs/pnr_grade8`), but the link receiver's tag table is read
    asynchronously in `clk_dp` and is safe only by the slot-pointer order,
    the adaptation unit's window-state table read bound is reasoned, not
    measured, and the reset bridge's service bounds assume no metastable
    synchronizer stage. The engine's equivalence check against its earlier
    revision runs only in `make release` and will not build against it once
    the loop engine changes the ports.
13. **Calibration and telemetry limits:** the first tone window after
    power-up or after host gain writes must be complete, because later
    partial updates keep its phase reference; a window closes only when a
    sample is played; a `TONE_DELAY` below 1,024 samples makes the apply
    late, which is reported and leaves the solved gains staged. After a
    `clk_dp` reset the sample index that timed commands are checked
    against reads 0 until the first sample is played, so a command checked
    in that gap is judged against 0. After a
    `clk_ctl` reset alone the next unscheduled telemetry mark comes
    2 to the power `TELEMETRY_SHIFT` periods after the crossing leaves reset, not
    after the previous mark, which no test covers.
14. **Timebase and output link outside the 16-sample envelope:** with the
    links more than `MAX_LEAD` apart at a cold start, the schedule is
    anchored provisionally on the link measured first and the other link
    is refused at every relock, so a later link measured second never
    joins; a lone link that returns more than about 37 samples later while
    the other link is not joined is refused at every relock until a
    `clk_dp` reset; re-anchors that move the schedule more than 20 samples
    later shorten the 17-index gap and are not tested; when both links
    relock together and the skew has moved by more than `ANCHOR_TOLERANCE`,
    the second link waits for the new schedule and can be refused and join
    on its next lock; a re-anchor during a `clk_out` reset drops the
    framer's restart event, so the beam latency is wrong until the next
    reset of `clk_dp` or `clk_out`, and a second re-anchor before frame J
    has left loses the frames between the two schedules. The framer's hold
    window around the restart assumes `FRAME_PHASE` modulo 30 of at least
    5 (the fixed value is 127), which a testbench check shows at every
    jump, not an elaboration check.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the image, one folder per unit; `rtl/top/wairoa_top.sv` is the top level |
| `constraints/` | the pin file, generated by `scripts/pins/pinplan.py` |
| `model/` | bit-exact model, floating-point SINR reference, convergence run, case generator |
| `protocol/` | Murphi models of the host protocol and the weight-bank commit |
| `tb/` | top-level testbench and the project's simulation models of the ECP5 primitives |
| `tests/` | model tests, unit tests, top-level scenario lists and case definitions |
| `faults/` | the planted-fault table |
| `scripts/` | flow scripts |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, interface, design review, verification plan |
