===============================
wairoa-dbf verification plan
===============================

A bit-exact Python model (``model/wairoa_model``) defines every beam
frame, register and telemetry value of the image. The RTL is compared with
it at two levels: each unit in its own testbench, and the whole image at
its pins in the top-level testbench. The protocols whose ordering is the
main job of their block are model-checked in Murphi. Every check must be
seen to fail once on a deliberately bad input, and CI plants faults in
copies of the design to show that the checks still catch them. Place and
route closes the flow with timing, utilization and pin checks.

Levels
======

The state column gives what was run at the commit named, or the record
that holds the result. ``make ci`` runs the documents check, lint, the
model and unit tests, the short top-level list, synthesis, pack and the
planted faults. The levels marked "outside CI" belong to ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Level
     - Covers
     - Run
     - State
   * - model unit tests
     - arithmetic, rounding and saturation, link and beam frames, CRC,
       correlation sets, windows, handover, swap index, hold and commit
       rules, power blocks, the engine's decisions, reference, error and
       sums against a sample-by-sample reading of the specification, the
       loop update, gate, schedule, restart, outage save and rejoin, case
       generation, SINR reference, the floating-point copy
     - ``make test-model``
     - 114 pass in 26 s at commit d0b27c1, and 25 slow tests are
       deselected
   * - convergence run (outside CI)
     - the requirement of 1.5 dB from the optimum SINR after 200 pilot
       symbols on the specification's scenario (verdict set and three
       held-out geometries), checked by a floating-point copy
     - ``make convergence``
     - passes at commit 33073fa on the third attempt: 144 of 144 verdict
       beams (worst 0.84 dB) and 144 of 144 held-out beams (worst
       1.11 dB), the copy within 0.081 dB (``runs/convergence``)
   * - unit testbenches
     - each unit against the model or the specification (section Unit
       testbenches)
     - ``make test-unit``
     - all eighteen folders pass in CI on a clean clone of commit
       7c25acc (``supervision``, ``telemetry`` and ``tone_solve`` among
       them), and no folder is listed as a known miss. ``telemetry`` and
       ``tone_solve`` failed on four RTL defects until commit 7934c9a, and
       ``tone_solve`` on a stale expected report of its generator until
       commit 7c25acc
   * - unit smoke checks
     - engine against a model of its section, calibration and adaptation
       against the model, Ethernet host port at its pins
     - ``rtl/engine/smoke/run.py``, ``scripts/ooc/calib_smoke.sh``,
       ``scripts/ooc/adapt_smoke.sh``, ``rtl/eth/sim/run_smoke.sh``
     - engine: the swap sweeps, ``--ahead 0`` among them, pass on the
       clean tree in the planted-fault run at commit 847a683, and a run
       with a ``clk_dp`` reset passes at commit 60a1a95.
       Host port: 34 steps pass under Verilator and Icarus (section
       Ethernet host port). Calibration and adaptation: not recorded.
   * - engine equivalence (outside CI)
     - the beam engine against an earlier revision of itself, every output
       port in every cycle (section Engine equivalence)
     - ``make engine-equivalence``, part of ``make release``
     - see section Engine equivalence
   * - top-level testbench, short list
     - the image at its pins against the model, 37 scenarios (section
       Top-level testbench)
     - ``make test-top``
     - all 37 pass in CI on a clean clone of commit 7c25acc, 760,979
       checks, with no known miss
   * - top-level testbench, full list (outside CI)
     - 200 pilot symbols of every element and beam at full rate
     - ``make full-sim``
     - bit-exact at the RTL of commit c37eead, 596,328 checks in 865 s
       (``runs/full_sim``)
   * - protocol models (outside CI)
     - host protocol and weight-bank commit at the smallest colliding size
     - ``make model``
     - both pass at commit 7af98e6 (1,487,471 and 7,213,440 states, 44 s
       and 97 s on two threads), and each of the six broken variants is
       reported with its own message
   * - planted faults in CI
     - faults drawn into copies of the RTL, constraints or flow, each
       caught by its row's check
     - ``make faults``
     - see section Planted faults in CI
   * - lint and synthesis
     - Verilator ``-Wall`` and Yosys ``read_slang`` at 12 and 13 beams,
       ``synth_ecp5`` and a pack of the whole image with the full pin file
     - ``make lint synth pack``
     - lint passes at commit 60a1a95, with one ``read_slang`` warning
       that the Z driven on ``flash_dq`` is treated as X, which the script
       does not fail on. Synthesis and pack ran at commit 8495798 (section
       Resources).
   * - place and route (outside CI)
     - every clock and hold on the committed seed and on at least one of
       three others, all four reported; routed delays between clocks,
       utilization, pins
     - ``make pnr``, ``scripts/crossing_delays.py``,
       ``scripts/pins/pinplan.py``
     - signed off on speed grade 8 at commit 0b5f40c by run Z of
       ``runs/pnr_grade8``: the committed seed 1 and seeds 2 and 3 meet
       every clock, seed 4 stopped in placement; seeds 5 to 8 were run
       and reported, not judged. The pin check passes on the clean tree
       in the planted-fault run.
   * - golden and update images (outside CI)
     - both image builds routed on the committed seed, packed with their
       next boot addresses, and the flash contents with the jump command
     - ``make images``
     - both images meet every clock on seed 1 at commit 03dc6ff. The
       uncompressed images overflowed their regions, and the compressed
       repack fits (``runs/images``). The whole target has not been run
       again from its start with compression
   * - flash unit long cases (outside CI)
     - the 1 s and 4 s erase limits and a verify of the whole 2 MiB region
     - ``make test-unit-long``
     - 672 pass in 1,563 s at commit 0651eaf
   * - out-of-context timing
     - each unit alone at the 131 MHz aim of ``clk_dp``
     - ``scripts/ooc/*.sh``
     - figures in the sections of the units

Model unit tests
----------------

``tests/model`` holds the model's own tests, written from the
specification. ``tests/model/planted_faults.py`` copies the model, plants
one of eighteen faults at a time and requires the tests to fail. At commit
1276cc5 the conjugated rejoin turn was not caught, because the outage test
lets the present half turn by almost nothing, and a test of the rejoin with
a present half turned by 0.5 rad was added. At commit d0b27c1 every fault
was caught:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First failing test
   * - CRC initial value 0x0000
     - ``test_link_format.py::test_crc_check_value``
   * - rounding without the half
     - ``test_arithmetic.py::test_round_ties_up[3-1-2]``
   * - fixed even and odd split
     - ``test_engine.py::test_correlation_set_pattern``
   * - power block one later
     - ``test_engine.py::test_power_block_of_symbol[5631-9]``
   * - swap one symbol late
     - ``test_cases.py::test_adapting_beams_update``
   * - momentum shift one too far
     - ``test_arithmetic.py::test_velocity_momentum_and_weight_by_hand``
   * - pilot symbol j taken as its conjugate in the engine
     - ``test_convergence.py::test_short_run_improves_on_steered_start``
   * - payload bit offset
     - ``test_link_format.py::test_element_frame_round_trip``
   * - beam sum conjugate
     - ``test_arithmetic.py::test_beam_sum_conjugates_weight``
   * - drop count 9
     - ``test_cases.py::test_crc_errors_zero_their_link_and_drop_after_eight``
   * - window continuity ignored
     - ``test_engine.py::test_first_window_needs_the_sample_before_position_d``
   * - reciprocal numerator 2\ :sup:`32`
     - ``test_arithmetic.py::test_step_factor_by_hand``
   * - joined state of block and window not compared
     - ``test_cases.py::test_rejoin_case_skips_the_block_of_the_outage``
   * - joined state over the window one sample short
     - ``test_links.py::test_link_states_of_window_and_block``
   * - sign of a pilot cancellation term
     - ``test_engine.py::test_engine_matches_a_sample_by_sample_reading_of_the_specification``
   * - error delay one sample short
     - ``test_engine.py::test_handover_waits_for_the_error_delay``
   * - centre taps not held to their sum
     - ``test_arithmetic.py::test_taps_keep_the_centre_sum``
   * - rejoin turn conjugated
     - ``test_arithmetic.py::test_rejoin_turns_the_saved_vector_by_the_phase_of_the_present_half``

``tests/model/test_supervision.py`` checks the supervision model (alarm,
mask, clear, saturation, the image's ``L`` and ``F`` lines) and the
telemetry records (numbering and ``POWER_BLOCK`` across the index wrap,
``GAIN_UPDATES`` at and after a gain index). It is not yet one of the
planted-fault runs. With the mask ignored in a copy of the model it
reports ``FAILED test_supervision.py::test_mask_stops_latching_not_counting``.

The slow test ``test_every_beam_within_limit_after_200_symbols`` passes for
all 24 scenarios (the verdict set and the three held-out geometries) at
commit d0b27c1. The slow test ``test_chip_phase_alternation_beats_fixed_split``
fails and stays in. It runs users without a data channel, with decisions
off and a data gain of zero, and requires the median gap with the
chip-phase alternation to be 0.5 dB below that of a fixed even and odd
split. With the learned pulse taps of each phase the medians are 0.26 and
0.39 dB, so the alternation still wins but by less than the test asks, and
the taps take up most of the bias that the split gave the rectangular
pilot reference.

Unit testbenches
----------------

Every folder of ``tests/unit`` has a ``run.sh`` that builds with
Verilator, prints ``N passed, N failed`` as its last line and exits
non-zero on a failure, a missing tool, a build error or a time-out.
``scripts/run_unit_tests.sh`` runs them all and fails on any failing or
missing folder. A folder listed in ``tests/unit/known_misses.txt`` is run
all the same and reported apart, and it fails the run once it passes. A
planted fault is chosen with ``PLANT`` and changes an expected value or
the stimulus, never the RTL. ``MUTANT`` runs a test on a copy of one RTL
file with a known fault, made in the run's own build folder.
``tests/unit/README.md``, ``tests/unit/README_io.md`` and
``tests/unit/README_review.md`` describe each testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Folder
     - Checks
     - Known failures
   * - ``common``
     - CRC, ``cdc_toggle_rx``, ``cdc_bus`` and ``async_fifo`` behind
       ``cdc_reset_bridge``, and the bridge against its rule and service
       bound (section Clock-domain crossings), under drifting clocks with
       either end the slower by up to 3.3:1 and resets of either end
     - none
   * - ``crossbar``
     - every leaf against the input three cycles earlier, valid cleared by
       reset, three tree shapes
     - none
   * - ``engine``
     - every y and handover word against the model at g = 8 and 16, swaps
       at stated indices, late and refused requests, the correlation sets
       by probe windows, the index wrap
     - none
   * - ``calib``
     - every corrected pair at the stated latency, ties and saturation,
       timed apply with late, pending and reset-cancelled cases, element
       power per block through the port and the registers
     - none
   * - ``calib_tone``
     - seven tone windows against the model (complete, link B cut after a
       30 degree turn of the tone, one link A period lost, 2\ :sup:`10`
       samples, no tone, one ended by a ``clk_dp`` reset, one solved from
       the gains of 1.0 that the reset left), every report, the six window
       reports read while ``BUSY`` is set and after it clears, all R
       registers and staged gains, refusals while busy, a late start, the
       solve length, answers within 64 cycles, and assertions on the
       accumulator read port
     - a ``clk_ctl`` reset during a window or a solve, a late apply of
       solved gains
   * - ``timed_check``
     - ``GAIN_APPLY``, ``TONE_START`` and ``HOLD_CLEAR`` one sample ahead,
       with pair 0 of the named sample moved over every cycle from 24
       cycles after the command reaches ``clk_dp`` to 2 cycles before it:
       ``now``, the status, the sample that takes the effect (gain epoch
       and corrected pairs, the window's counts, the hold view and
       ``HOLD_ANY``), the end of ``GAIN_STATUS`` and ``GAIN_APPLIED``
     - ``HOLD_SET``, index jumps, resets during a check
   * - ``tone_solve``
     - nine windows against the section's own integer steps, the model's
       solve compared with them: complete, link B cut after a 40 degree
       turn, an index jump inside, a late apply, 2\ :sup:`16` samples at a
       negative frequency, a ``clk_dp`` reset in the window, a ``clk_ctl``
       reset in the solve, a window jumped over; every report, staged gain
       and crossbar pair, reports held while ``BUSY``, the solve length
       against the cycle table
     - none in the RTL at commit c8c6dd9; the generator expects a stale
       ``TONE_STATUS`` report after the ``clk_ctl`` reset of window 7
   * - ``adapt``
     - every shadow write and swap request of twelve beams against the
       model with emulated engines and power banks, P and step corners,
       hold and commit collisions (a second ``COMMIT`` before the first
       takes effect, staging writes while a beam adapts, master reads
       while an update is written), all beams ending together
     - none
   * - ``linkrx``
     - serial frames at every bit offset with a wandering phase, lock,
       tags and data of every slot, CRC, drop and relock, restart
       messages, among them one for the new generation in the cycle of
       the lock verdict, a ``clk_dp`` reset, and the input delay training
       against eyes made by edge clock insertion and jitter (tap chosen,
       steps in the idle words, retraining, no-window retry)
     - none
   * - ``timebase``
     - both receivers with late links, a provisional anchor and one
       flagged re-anchor, a ``clk_dp`` reset during an outage, drops,
       relocks with a changed skew, latency at every schedule, TRAIN and
       ``DELAY_STATE`` of both links, both links relocking together after
       a ``clk_dp`` reset and after one outage, a request measured while a
       provisional start is pending, and the answer to every register
       write
     - none
   * - ``outlink``
     - frame format, status and CRC at the pins at 12 and 13 beams, the
       30-word frame counter with the frame-start event in the capture
       window, latency, re-anchor gap and rephasing, a ``clk_out`` reset,
       frames cut by ``clk_dp`` resets with the inverted CRC of their words
       and ``OUT_ERRORS``
     - none
   * - ``eth``
     - the host port at the RGMII pins: ARP, IPv4 and UDP checks, FCS and
       port drops, the sequence and epoch rules with ``clk_eth`` and
       ``clk_ctl`` resets, the boot tag, requests just after a ``clk_eth``
       reset, refused block reads; the reset gate of the bus master and the
       port's registers and refused answers under Icarus
     - none
   * - ``relock``
     - design review R11: link B restarts and returns 3 samples later or 8
       earlier, after 1 or 60 silent samples, with the re-anchor, gap,
       flag, skew, margins and latency against the later link
     - none
   * - ``rephase``
     - design review R12: four re-anchors by half samples from a
       provisional start on link A, then moves of 16, 15.5 and 8 samples
       both ways and of 16.9 and 17.5 samples, at 12 and 13 beams, with
       frames from J and every frame 6 sample periods after the later
       link's frame
     - none
   * - ``protocol_cases``
     - protocol model counterexamples on the adaptation unit (hold kept
       across half the index range, commit index forgotten, commit inside
       a window) and on the host port (stale refusals across two
       ``clk_eth`` resets, a request swept across the end of a reset)
     - none
   * - ``snapshot``
     - capture by timed arm against a testbench copy of the memory, late
       and refused arms, gaps, jumps and aborts in each state, resets of
       each domain alone with a first-cycle access, ``read_ready`` timing
       and the two-cycle read port, at eight clock-phase seeds
     - none
   * - ``flash``
     - the flash update unit's register bus against a behavioural
       single-bit SPI flash that fails on any breach of the command,
       timing, write-enable, busy, page or region rules, address rules,
       erase, program, read, CRC-32 verify, collisions, time limits,
       resets and the reboot pulse, in both image regions
     - none
   * - ``supervision``
     - alarms, mask, W1C and counter clears against events in one cycle,
       counters read exactly in every cycle and stopping at 0xFFFF, clock
       stops, the link filter, re-anchors around ``clk_dp`` resets, PLL
       captures with ``clk_ctl`` stopped, the main PLL freeze, board resets
       in traffic, and ``clk_ctl`` resets alone through the control block
       with both links locked
     - none
   * - ``telemetry``
     - marks dated to the cycle, skipped and unscheduled marks, every
       record word, ``RECORD`` and half order, a drop behind a held half,
       resets of ``clk_ctl``, ``clk_eth`` and ``clk_dp`` during a
       collection, at 12 and 13 beams
     - none at commit 5ba8125

The reset bridge checker of ``common`` was rewritten at commit 2dc0892,
because its two failures were its own. It read each crossing reset one
cycle late and so charged a fall that came one edge before a request to
that request. Its stimulus also drove end a's reset on the clock edge,
which the bridge took one cycle after the checker, through the port
expression of ``PLANT=5``. It now orders the edges of both clocks in time,
changes the resets 1 ps after an edge, and holds the bridge to the service
bound of the section Clock-domain crossings, computed from the clock
periods of each seed, in place of 64 cycles that no document stated. The
clocks of the bridge harness now make either end the slower, and a
second request is swept over every edge up to and onto the fall of the
first request's crossing reset. Checks made at the end of the run are
now counted in the summary, and the final FIFO drain no longer counts the
words that the last flush removed as lost.

At commit 202b794 each folder's ``run.sh``, two at a time in a clone of
that commit, gave the following. ``flash`` was run at commit 41582ae. The times include the build and were taken while
the machine carried other work.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 48

   * - Folder
     - Passed
     - Failed
     - Time
     - Failing checks
   * - ``adapt``
     - 9,138
     - 0
     - 40 s
     -
   * - ``calib``
     - 135,660
     - 0
     - 22 s
     -
   * - ``calib_tone``
     - 14,437
     - 0
     - 30 s
     - at commit 2333061, with ``calib`` at 135,660 passed at 5f30e22,
       the last change to the unit
   * - ``common``
     - 547,476
     - 0
     - 49 s
     -
   * - ``crossbar``
     - 1,235,228
     - 0
     - 50 s
     -
   * - ``engine``
     - 43,056
     - 0
     - 69 s
     -
   * - ``eth``
     - 336
     - 0
     - 23 s
     -
   * - ``flash``
     - 635
     - 0
     - 86 s
     - none at commit 41582ae. At commit 24c51f0 it failed five checks,
       ``flash: chip select high for 3 cycles between commands``, the
       same for 2, 2 and 1 cycles, and ``flash: 4 protocol errors``, which
       commit 7abd162 removed. At commit 0651eaf 637 passed, and with
       ``LONG=1`` (``make test-unit-long``, outside CI) 672 passed, 0
       failed in 1,563 s, with the 1 s and 4 s erase limits and a verify
       of the whole 2 MiB region
   * - ``linkrx``
     - 81,301
     - 0
     -
     - at commit 75b9b72 (CI on a clean clone). At 107947a, before the
       sweep step was decoded from word 23 (c45c21e), three checks failed
       with ``sweep 4: 2 steps outside the idle words``. On the receiver
       of c4428fc the restart case at the lock verdict failed twice with
       ``restart at lock + 0: link state 3, expected 1``
   * - ``outlink``
     - 604
     - 0
     - 40 s
     - at commit 212561b
   * - ``protocol_cases``
     - 1,255
     - 0
     - 78 s
     -
   * - ``relock``
     - 156
     - 0
     -
     - at commit 8f33238 (CI on a clean clone)
   * - ``rephase``
     - 1,784
     - 0
     - 40 s
     - at commit 212561b
   * - ``snapshot``
     - 9,432
     - 0
     -
     - at commit 65332cb, eight seeds
   * - ``timebase``
     - 1,100
     - 0
     -
     - at commit 65332cb. At 107947a eight checks failed because
       ``DELAY_STATE`` was not implemented (62f16d8)
   * - ``supervision``
     - 19,920
     - 0
     -
     - at commit 216a833, 13 beams and the control block
   * - ``telemetry``
     - 4,602
     - 0
     - 42 s
     - at commit 5ba8125, 12 beams with ``TELEMETRY_SHIFT`` 10 and 13
       with 11. 4,596 passed and 6 failed at commit 4404572
   * - ``tone_solve``
     - 2,757,840
     - 1
     - 72 s
     - at commit c8c6dd9, with a window of 2\ :sup:`16` samples. The
       failure is a stale expected report of the generator
       (``tests/unit/tone_solve/README.md``). 2,758,761 passed and 1,681
       failed at commit d2af4ad, before the RTL fixes

From commit 488a9a1 until 74875e8 the ``run.sh`` of ``linkrx``,
``timebase`` and ``relock`` did not compile the project's DELAYF model,
and those three folders did not build.

With the second ``COMMIT`` of beam 10 and the staging writes to beam 3
added, ``adapt`` gave 9,161 passed and 0 failed at commit a55084f. With the
master reads of beam 4 during its updates added, it gave 10,362 passed and
0 failed at commit ebac4f0 (164 reads before an update, 436 after). A one-off
copy of the generator that expects every word after an update one higher
failed with 9,925 passed and 437 failed.

In the ``common`` run the longest service of the reset bridge was 0.965
of its bound for a request on an idle bridge and 0.927 for one during an
episode, both on seed 4.

The new status outputs of the adaptation and calibration units (the
per-sample hold view and the gain epoch) are declared in their unit
testbenches but checked only at the top level, through the status byte of
every beam frame.

Top-level testbench
-------------------

The testbench (``tb/``) drives the real pins: two element link models
with drifting, centre-aligned clocks, a host on RGMII and a beam link
checker. The checks are those of ``tb/README.md``: beam frame CRC, frame
compare against the model, every expected frame received, latency of 144
``clk_dp`` cycles within ±4, frame spacing, frame lane, Ethernet framing,
host transactions, no unknown output after reset (Icarus only), a
watchdog, and on request the frame-start capture window, a register
access in the first cycle after a domain reset and the lock time of the
element links.

``scripts/run_top_tests.sh short|full`` generates the cases of
``tests/cases`` with the model, builds one model per tool and beam count,
runs the scenarios of ``tests/top/short.txt`` or ``tests/top/full.txt``
and ends with one summed line ``N passed, N failed``. Scenarios listed in
``tests/top/known_misses.txt`` are run and reported apart, and a run that
counts no check outside them fails.

.. list-table:: Short list, ``make test-top``
   :header-rows: 1
   :widths: 22 78

   * - Scenario
     - Content
   * - ``static``, ``static_13``
     - 12 or 13 beams seeded on one input each and held, four gains
       changed at a stated index, the index wrap inside the run
   * - ``adapt``
     - beams 0 and 1 adapt on their pilots, the others held, drifting link
       clocks
   * - ``rejoin_adapt``
     - beams 0 and 1 adapt while link B sends nothing for 1,550 periods,
       drops and rejoins. Beam 0 takes every input and beam 1 only those of
       link A, so one update of beam 0 has its power block in the outage
       and its window after the rejoin (design review L3)
   * - ``crc_drop``
     - single CRC errors on both links, link B loses eight frames in a row
       and rejoins, link A sends nothing for 20 periods and rejoins
   * - ``skew_16_errors``
     - links 16 samples apart with CRC errors on both
   * - ``late_b_0``, ``late_b_1``, ``late_b_10``, ``late_b_16``
     - link B starts 0, 1, 10 and 16 samples after link A has anchored
       alone, with the join, the re-anchor and ``ANCHOR_EPOCH``
   * - ``reset_dp``, ``reset_ctl``, ``reset_out``, ``reset_la``,
       ``reset_lb``
     - a reset of one domain alone in mid-traffic through the ``RESET``
       register, with a register read in the first ``clk_ctl`` cycle after
       it (``+first_access``)
   * - ``reset_dp_b_out``
     - a ``clk_dp`` reset while the later link sends nothing, latency
       checked against the constant after it
   * - ``reset_dp_adapt``, ``reset_ctl_adapt``, ``reset_out_adapt``,
       ``reset_la_adapt``, ``reset_lb_adapt``, ``reset_eth_adapt``,
       ``reset_eth_write``
     - a reset of one domain alone while beams 0 and 1 adapt (beam 1 on
       link A only) and both links keep sending, with an access in the
       first cycle after it. The ``clk_eth`` reset is an oscillator stop
       under a retried ``HOLD_SET`` (``E`` line), or a write of ``RESET``
       bit 5 (``H`` line). In ``reset_dp_adapt`` the gain update and both
       ``HOLD_CLEAR`` commands name one index
   * - ``outage_adapt``, ``outage_a_adapt``
     - the clock of link B (1,200 periods) or of link A, the later link on
       which the schedule is anchored (1,384 periods), stops while beams 0
       and 1 adapt, so the beams make updates with one link absent over
       window and block, and the link relocks on the same schedule after
       the clock returns
   * - ``link_insertion``
     - both element links with 1,000 ps of edge clock insertion (link B
       300 ps more) and 350 ps of jitter, so each locks only after its input
       delay training, and each must lock within 160 frame periods of its
       start (``+lock_within_frames``)
   * - ``timed_commands``
     - timed commands across the index wrap, a late command, a ``COMMIT``
       retried across a host port reset (``E`` line)
   * - ``supervision``
     - link B anchors alone and the schedule re-anchors when link A starts,
       a ``COMMIT`` retried across a host port reset (``E`` line), a timed
       command refused as late, a lock loss of the main PLL for 2 µs
       (``U`` line) and a 20-period stop of link B's forwarded clock, then
       every alarm and counter read against the supervision model,
       cleared, masked and read again. The frames from 8 periods before the
       lock loss and from 1 period before the outage to the rejoins are
       optional lines
   * - ``telemetry``
     - telemetry every 1,024 samples (the testbench's ``TELEMETRY_SHIFT``
       of 10) to the host's port 50001 across the index wrap and a gain
       update, every record compared word by word with ``telemetry.txt``
   * - ``telemetry_reset``
     - a ``clk_dp`` reset written when telemetry index 0x5A5A1000 reaches
       the pins, so its record is sent with ``DATAPATH_LOST`` and zero
       datapath words, and the next record shows ``GAIN_UPDATES`` and
       ``ANCHOR_STATE`` restarted
   * - ``telemetry_idle``
     - both links silent for their first 1,200 lines: one unscheduled
       record with ``INDEX`` 0, a telemetry index skipped for falling within
       1,024 periods of it, then the scheduled records
   * - ``tone_windows``
     - a calibration tone 3 Hz off the NCO with per-element gain and phase
       errors: a complete window, a window cut by a drop of link B and one
       with a CRC error on link A, each solved and applied at its stated
       index, with the tone reports and staged gains read back (design
       review R6 and R13)
   * - ``toggle_window_12``, ``toggle_window_13``
     - the frame-start toggle in the synchronizer's capture window at 12
       and 13 beams (``+pll_skew``, ``+toggle_window``)
   * - ``flash_update``
     - an update image of 500 bytes written over the host port into the
       flash model while beam 0 runs (sector erase, two page programs,
       CRC-32 verify, read-back of both pages), then a reboot, with the
       pulse at ``config_program_n`` and the update region checked at it
   * - ``four_state``
     - a short case under Icarus, no unknown control output after reset
   * - ``snapshot_seed``
     - a snapshot of all 32 elements armed after the commits, its 128
       blocks read over RGMII and compared word for word with the model,
       then seeds for beam 5 fitted by ``host/wairoa_host`` to that
       snapshot and committed at a stated index (``+host_poll_ns=1000``)
   * - ``late_a_earlier_8``, ``late_a_earlier_12``, ``late_a_earlier_16``
     - link A, 16 samples later than link B, sends nothing for 14 periods
       and returns with its delay 8, 12 or 16 samples shorter (16 at 13
       beams), so the schedule re-anchors earlier at A's join index J.
       Frames up to J - 18 and from J on are compared and none is expected
       in between, and at the pins the new ``ANCHOR_EPOCH`` starts 18
       indices after the old one (``+reanchor_gap``)
   * - ``both_earlier_6``
     - both links send nothing for the same 14 periods and return 6
       samples earlier. Link B's request re-anchors, and link A's waits
       for the new schedule. Both must be joined from J, and ``REFUSALS``
       of both links and their ``LINK_DROP`` counts are read
   * - ``both_later_refused``, ``both_later_refused_13``
     - link B 19 cycles later than link A, both links send nothing for
       the same 34 periods and return 238 (A) and 121.2 (B) cycles later,
       so link A is now 97.8 cycles later. Link B's request re-anchors at
       J, and link A's request with the same J is decided at the new
       schedule's start, where it must be refused. Link A relocks and
       re-anchors at J + 47, so frames J to J + 29 carry link B alone and
       are timed against it, and no index may be played twice
       (``+reanchor_gap``). ``REFUSALS``, ``LINK_DROP``, the ``REANCHOR``
       event count and ``REANCHORS`` are read. The 13-beam case lies half a
       ``clk_dp`` cycle later against the frames
   * - ``both_unsent_skew``
     - link B 278 cycles later than link A, both links send nothing for
       the same 12 periods and return at their old delays. ``SKEW`` is
       read before the outage and 12 times back to back from its start,
       and must not change. Both links must rejoin at their join indices
       with ``REFUSALS``, the ``REANCHOR`` event count and ``REANCHORS`` at
       0
   * - ``reset_dp_cut``
     - three ``clk_dp`` resets placed by ``D`` lines while word 2 to 7 of
       a beam frame is on the pins. That frame must be completed with zero
       words from 15 after the one on the pins and the inverted CRC
       (``+dp_cut_frames``), and ``OUT_ERRORS`` must read 1, 2 and 3
   * - ``reset_dp_relock``
     - four ``clk_dp`` resets with the skew known, each a quarter sample
       period later against the frames, so that either link relocks
       first. Both links must be joined within 66 lines of each reset, with
       ``REFUSALS`` 0 on both and one ``LINK_DROP`` of each per reset, and
       at least one reset must leave the second link with a join index
       less than two after the first one's (``+relock_order``)
   * - ``reset_ctl_alarms``
     - a ``clk_ctl`` reset with both links locked and joined at 13 beams,
       after which ``ALARM`` and the ``LINK_DROP`` counters must read zero
   * - ``write_results``
     - one register batch of writes that change nothing (``JOINS``,
       ``SKEW`` with its own value, the status registers of the links,
       the timebase, the snapshot buffer, the output link, the control
       block and the host port, staging registers of the calibration,
       flash and adaptation units), each of whose results must carry
       status 0 and data 0
   * - ``timed_phase_gain``, ``timed_phase_gain_13``
     - ``GAIN_APPLY`` naming the sample after the one in which it reaches
       the check, put on the register bus by ``tb_sweep.sv`` in each of 13
       successive ``clk_ctl`` cycles after pair 0, the latest arrival first,
       with the gains toggled between 0 and 1.0: ``GAIN_EPOCH`` and the
       gains of frame n at the pins, ``GAIN_STATUS`` and ``GAIN_APPLIED``
       after sample n, and a later ``GAIN_APPLY`` and ``TONE_START``
       accepted. The 12-beam case must reach every even ``clk_dp`` phase at
       the check, and the 13-beam case, whose links both start half a
       ``clk_dp`` cycle later, every odd one
   * - ``timed_phase_tone``, ``timed_phase_tone_odd``
     - ``TONE_START`` with L = 256 in the same way, at 12 offsets, even and
       odd phases: the counts of both whole links must be L and every input
       updated. ``timed_phase_tone`` runs with ``TONE_DELAY`` 1, so every
       solved apply is refused as late and must leave ``GAIN_STATUS`` and
       ``GAIN_APPLIED`` unchanged. ``timed_phase_tone_odd`` runs with
       ``TONE_DELAY`` 1,024, so every solved apply is accepted. ``BUSY``
       must end while the apply is pending, before sample a = n + L +
       ``TONE_DELAY``, and ``GAIN_EPOCH`` must change between frames a - 1
       and a at the pins and not after, with ``GAIN_STATUS`` 0 and
       ``GAIN_APPLIED`` one more once a + 2 is in play
   * - ``timed_phase_hold``, ``timed_phase_hold_odd``
     - ``HOLD_SET`` and ``HOLD_CLEAR`` of one beam in the same way while
       every other beam is out of hold, even and odd phases, the odd ones
       at 13 beams with every beam swept once: ``HOLD_ANY`` of frames
       h - 1, h and h + 1 at the pins
   * - ``tone_reports_busy``
     - a complete window of 1,024 samples, then one in which link B sends
       nothing for 20 samples, and ``B`` lines that read every report while
       ``BUSY`` is set after the second window has closed, which must give
       the first window (``+host_poll_ns=1000``)

The full list holds one scenario, ``convergence``: all 32 elements and 12
beams at full rate over 200 pilot symbols, every beam steered, committed
and adapting (``tests/cases/full_convergence.json``).

.. list-table:: Results
   :header-rows: 1
   :widths: 20 14 66

   * - List
     - Commit
     - Result
   * - short, 18 scenarios
     - 81e49c2
     - 266,475 passed, 0 failed, 474 s with four runs at once
       (``runs/bringup``)
   * - short, 19 scenarios
     - 60a1a95
     - 280,528 passed, 0 failed, 449 s with three runs at once
   * - short, 20 scenarios
     - 46699dc
     - 312,428 passed, 0 failed, 468 s
   * - short, 23 scenarios
     - 529c91c
     - 363,211 passed, 0 failed, 653 s with two runs at once
   * - short, 23 scenarios
     - af7fe7d
     - 364,685 passed, 0 failed, 527 s with two runs at once;
       ``supervision`` 19,045 and ``telemetry`` 18,894 checks
   * - short, 25 scenarios
     - a61be20
     - 400,482 passed, 0 failed, 596 s with two runs at once. At f0b6ade
       ``make faults`` catches all four rows and ``make synth pack`` passes
       with the figures of the section Resources
   * - short, 22 scenarios
     - 2f4af1a
     - 369,273 passed, 0 failed, 830 s with two runs at once, with
       ``tone_windows`` at 42,527 passed
   * - ``tone_windows``, ``static``, ``crc_drop``, ``four_state``
     - 5f30e22
     - 72,695 passed, 0 failed, 274 s, after the last change to the
       calibration unit
   * - short, 27 scenarios
     - 696ba68
     - 448,244 passed, 0 failed outside the known miss
       ``reset_eth_adapt`` (17,844 passed, 1 failed), 436 s with two runs
       at once. Run on e112b5a, whose model differs from 696ba68 only in
       the form of one expression
   * - ``reset_eth_write`` alone
     - 5538cd3
     - 17,834 passed, 0 failed. With ``RESET`` written as 0 in its
       ``host.txt`` it fails with 17,831 passed and 1 failed (``epoch
       unchanged by the host port reset``)
   * - short, 30 scenarios
     - 8ebec9c
     - 488,395 passed, 0 failed outside the known miss
       ``reset_eth_adapt`` (17,844 passed, 1 failed), 585 s with two runs
       at once
   * - ``outage_a_adapt`` alone
     - a366a53
     - 22,317 passed, 0 failed, 22 s
   * - short, 21 scenarios
     - 830b6e1
     - 326,746 passed, 0 failed, 536 s with two runs at once, after the
       changes to ``async_fifo``, the host port and the snapshot buffer
   * - short, 22 scenarios
     - 6ab97c8
     - 413,272 passed, 0 failed, 559 s with two runs at once, with the
       full flag set one entry early
   * - ``snapshot_seed`` alone
     - de2f398
     - 86,526 passed, 0 failed (16,298 beam frames, 128 blocks), 75 s
       for the run, 257 s with the build
   * - full
     - 06b6fcd
     - 105,045 beam frames compared, 596,731 passed, 0 failed, latency
       1,453.7 ns, 473 s (``runs/full_sim``)
   * - short, 50 scenarios
     - cf3ea19
     - 943,653 passed, 0 failed, no known miss, 912 s in the CI lane on a
       clean clone, with the RTL of b844d59
   * - full
     - ef5eccd
     - 105,045 beam frames compared, 596,328 passed, 0 failed, 972 s, with
       the RTL of b844d59 (``runs/full_sim``)
   * - short, 52 scenarios
     - b2a91a2
     - 1,037,870 passed, 0 failed, no known miss, 820 s with three runs at
       once, with the RTL of aa6005a
   * - short, 52 scenarios
     - 75ef64e
     - 1,037,870 passed, 0 failed, no known miss, 912 s in the CI lane on a
       clean clone, with the RTL of 241a803
   * - full
     - 241a803
     - 105,045 beam frames compared, 596,328 passed, 0 failed, 1,043 s
       (``runs/full_sim``)
   * - short, 55 scenarios
     - f71ae10
     - 1,058,853 checks in all, ``reset_lb`` and ``reset_lb_adapt`` failed
       one beam frame each (the timebase froze a link at its own restart
       message, mended in 0b5f40c), 1,213 s in the CI lane on a clean clone
   * - short, 55 scenarios
     - 0b5f40c
     - 1,058,853 passed, 0 failed, no known miss, 1,344 s in the CI lane
       on a clean clone while six place-and-route runs shared the machine
   * - full
     - 0b5f40c
     - 105,045 beam frames compared, 596,328 passed, 0 failed, 1,280 s
       (``runs/full_sim``)

.. list-table:: New scenarios on the RTL of 5da2fab, before the mends
   :header-rows: 1
   :widths: 20 18 62

   * - Scenario
     - Checks, run time
     - Failures
   * - ``timed_phase_gain``
     - 8,825 passed, 15 failed, 17 s
     - at offset 0, checked last in its sample, ``GAIN_APPLY n = 1ce4061c
       accepted ... with now = 1ce4061b: GAIN_EPOCH 0 0 1 and unity, unity,
       zero gains in frames n - 1, n, n + 1``, the same at offset 12; at
       offset 11 ``GAIN_STATUS 1 after sample n = 1ce4064e``, and every
       later apply answered with status 1
   * - ``timed_phase_gain_13``
     - 8,690 passed, 15 failed, 19 s
     - pair 0 on the other ``clk_ctl`` edge: offsets 0, 12 and 11 take
       effect at n + 1, offset 10 leaves ``GAIN_STATUS`` at 1, and every
       later apply is answered with status 1
   * - ``timed_phase_tone``
     - 50,653 passed, 5 failed, 93 s
     - offset 7 (checked last in its sample) accepted with now = n - 1:
       ``TONE_COUNT_A 255, 256 expected``, the same for
       ``TONE_COUNT_B``, ``TONE_UPDATED 00000000``, ``TONE_STATUS``
       ``NO_TONE`` and ``TONE_PARTIAL`` counting the window; the other 11
       offsets pass
   * - ``timed_phase_hold``
     - 29,068 passed, 2 failed, 52 s
     - offset 6: ``HOLD_SET`` with ``HOLD_ANY 0 0 1 in frames h - 1, h,
       h + 1, 0 1 1 expected`` and ``HOLD_CLEAR`` with ``1 1 0``, ``1 0 0``
       expected; the other 12 offsets pass
   * - ``tone_reports_busy``
     - 29,407 passed, 5 failed, 35 s
     - while ``BUSY`` is set after the second window: ``TONE_COUNT_B``
       0x3BD (0x400 expected), ``TONE_UPDATED`` 0x3FF (0xFFFFFFFF),
       ``TONE_APPLY`` of the second window, ``TONE_E_I`` and ``TONE_E_Q``
       0; ``TONE_STATUS`` and ``TONE_COUNT_A`` give the first window

The run times are those of one run at a time after the build. The whole
short list with these five scenarios, on the same RTL, took 974 s with
three runs at once and passed 760,979 checks outside the known misses.

.. list-table:: New scenarios on the RTL of 5e21efc, before the mend of the timebase
   :header-rows: 1
   :widths: 20 18 62

   * - Scenario
     - Checks, run time
     - Failures
   * - ``both_later_refused``
     - 6,572 passed, 317 failed, 14 s
     - ``ANCHOR_EPOCH 2 after index 4b0691, first frame 4b0693``: index
       J = 4b0691 is re-anchored a second time by link A's request, so
       J leaves at 241 cycles from link B (``latency 2451498.2 ps``), J + 1
       is not sent and J + 2 leaves with ``ALARM`` and both links joined
       (status 0xD3); ``REFUSALS`` of link A reads 0 for 1 and its
       ``LINK_DROP`` count 1 for 2
   * - ``both_later_refused_13``
     - 6,436 passed, 317 failed, 12 s
     - the same at 13 beams: ``ANCHOR_EPOCH 2 after index 4d0691, first
       frame 4d0693``, ``latency 2462688.0 ps`` from J + 2 on
   * - ``both_unsent_skew``
     - 6,993 passed, 346 failed, 10 s
     - the first ``SKEW`` read in the outage gives 0x800000B6 for
       0x80000116, beam frames differ from index 2c067b, and ``REANCHOR``
       events and ``REANCHORS`` read 2 for 0

The run times are those of the simulation alone, four runs at once. On a
scratch copy of the timebase that refuses a decision whose join index is
no longer two ahead when it ends, and takes arrivals only from a receiver
in ``LOCKED``, ``both_later_refused`` passed with 6,889 checks,
``both_later_refused_13`` with 6,753 and ``both_unsent_skew`` with 7,341.
That copy was not kept. ``both_earlier_6`` (6,962 checks),
``late_a_earlier_8`` (6,956), ``static`` (14,311) and ``four_state``
(1,611, Icarus) still pass on the RTL of 5e21efc with the new testbench
and case generator.

``tone_windows`` failed with 2,916 checks (2,904 beam frames and 12
register reads) when its case was made by a copy of the model that
updates inputs whose window was incomplete.

``snapshot_seed`` fails on a copy of its case with one word of
``snapshot.hex`` changed (``host.txt line 91: snapshot block 37: 1 of 256
words wrong, first at offset 300 input 7``), and its seed commit raises the
rms output of beam 5 in ``expected.hex`` from 102 to 244, so a commit that
did not take effect would fail the frame compare.

``rejoin_adapt`` failed before commit e34a65b, which connects the
adaptation unit's ``play_joined`` to the timebase's joined bits, with
36,018 checks passed and 3,580 failed. ``runs/bringup`` records the faults
that the first runs found and their fixes. The frames in a reset's gap are
not compared. The model follows an adapting beam through a reset only where
the reset cannot meet a swap, a handover or a power block boundary of that
beam, and the case generator refuses any other placement (it fails, for
example, on ``reset_dp_adapt`` with the reset at line 3100 or 3500 and on
``reset_la_adapt`` at line 3480). A reset that lands on those events is
therefore reached only by the unit tests. The full-length run does not
compare the master weights of ``adaptation.txt`` with the image, only
their effect on the beam frames, and it was not run at 13 beams or in
Icarus.

The model does not predict the link words, arrival margins and skew of a
telemetry record whose links were disturbed, the arrival margins and skew
of any record, or the sampled fields, so those words are not compared. Only
the ``telemetry`` case sends telemetry, and the other cases fail on any
telemetry datagram. The supervision model takes every condition as
settled at a read, so ``CONDITION`` is checked only as zero.

``link_insertion`` also passed on a copy of the RTL whose receivers skip
their first input delay training (``trained`` starting at 1 in
``rtl/linkrx/element_link_rx.sv``). A receiver that does not train counts
``RETRAIN_FRAMES`` bad frames in ``COUNT`` and then trains all the same, and
both links were locked long before the first commit, so the beam frames,
the latency and the host transactions cannot see the delay. The scenario
now checks the lock time at the LEDs (``+lock_within_frames=160``). On the
RTL both links lock 144.3 and 143.4 frame periods after their start. On the
copy (made from commit 1aa9d9f) they locked after 211.3 and 214.4, and the
run failed with 14,108 checks passed and 2 failed, both of them the link
lock time.

The first run of ``outage_adapt`` failed on one frame: ``JOINED_B`` was
clear one index before the model expected. The tag of the frame before the
clock stop is written only with word clocks after its last word, and the
testbench stops the clock at the frame boundary, so that frame is lost and
the drop comes one index earlier. The model now takes that frame as lost.
The design specification (Resets) says that the frames completed before a
link reset still play, and does not say that a stopped clock can leave the
last frame incomplete. The held beams of the new cases were first seeded
only on link A, so a lost frame of link B could not show in their
outputs. Beams 8 to 11 are now seeded on link B inputs, as in
``reset_dp``.

``reset_eth_adapt`` failed one check, the read of ``HOLD_SET`` of beam 11
after the ``clk_eth`` reset, which returned 0 where 0x5A5A0E09 is expected
(17,844 passed, 1 failed). The beam is in hold from reset, and the
adaptation unit answers a ``HOLD_SET`` that does not change the hold state
with status 0 but records its index only when the state changes, so the
read returns the index of the last change. The registers page gives ``h``
of the last accepted hold command, and the answers table counts a status 0
answer as accepted. The adaptation unit now keeps the index of every
accepted hold command for the read, apart from the change point that the
windows use (commit 7a7f2d2), and the scenario passes (17,847 passed at
commit a0874f6).

The reset handling of the model was taken out of two copies of it at commit
1aa9d9f, and the cases generated from them were run against the RTL.
Without the ``clk_dp`` reset, ``reset_dp_adapt`` failed with 19,530 checks
passed and 1,540 failed. Without the link gap of a ``clk_lb`` reset,
``reset_lb_adapt`` failed with 19,787 passed and 1,540 failed. Both fail
from index 0x5A5A0E3C, the swap of an update of beam 0 that the RTL does
not make because the reset broke its window. In ``reset_dp_adapt`` the
dropped window and the cleared power blocks of a ``clk_dp`` reset give the
same updates as the links' gap alone (every window and block that spans it
is mixed), so the case does not tell those two rules apart.

Directed hooks (``+reset_at_ns``, ``+ref_stop_at_ns``, ``+ref_step_at_ns``,
``+clkdivf_late``, ``+pll_skew``, ``+toggle_window``, ``+first_access``,
``+osc_stop_ns``, ``+lock_within_frames``) place board resets, reference
loss, the frame-start toggle in the capture window, a first-cycle access
and the Ethernet oscillator stop, and bound the link lock time.
``tb/README.md`` describes each.

Timed command sweeps
--------------------

The phase of a swept command is the ``clk_dp`` cycle in which it reaches its
unit's timed command check, counted from the cycle of the check's start
strobe (pair 0 of the sample in play) as 0. ``tb_sweep.sv`` measures it at
the check (``tb/README.md``, Directed scenario hooks). A command leaves
``clk_ctl`` on every other ``clk_dp`` edge, so one run reaches either the
even or the odd phases, as the links' start times decide. Each sweep names
its parity and fails unless every phase of it was reached by a command
naming the next sample, and the model test
``test_timed_sweeps_reach_both_parities`` requires a short-list scenario of
each parity for every command. ``GAIN_APPLY``, ``TONE_START``,
``HOLD_SET`` and ``HOLD_CLEAR`` are therefore each placed in all 24 cycles
of the period.

The PLL model puts about one ``clk_ctl`` edge in twenty a picosecond ahead
of the ``clk_dp`` edge that should meet it (521 of 10,000 edges, counted by a
scratch probe in ``timed_phase_gain``). The command crossing's toggle is then taken a cycle
early, and the command reaches the neighbouring phase of the other parity.
A phase missed that way is tried again at its offset, up to three times.

.. list-table:: Sweeps of the short list at commit b2a91a2
   :header-rows: 1
   :widths: 22 10 38 30

   * - Scenario
     - Parity
     - Phases reached, retries
     - Checks, run time
   * - ``timed_phase_gain``
     - even
     - even and 1, phase 2 by a retry
     - 8,891 passed, 17 s
   * - ``timed_phase_gain_13``
     - odd
     - odd
     - 8,716 passed, 17 s
   * - ``timed_phase_tone``
     - even
     - even
     - 50,935 passed, 96 s
   * - ``timed_phase_tone_odd``
     - odd
     - odd
     - 56,983 passed, 111 s
   * - ``timed_phase_hold``
     - even
     - ``HOLD_SET`` even and 13, ``HOLD_CLEAR`` even, phase 14 by a
       retry
     - 33,102 passed, 58 s
   * - ``timed_phase_hold_odd``
     - odd
     - ``HOLD_SET`` odd and 20, ``HOLD_CLEAR`` odd and 0, phases 1 and
       21 by retries
     - 33,096 passed, 74 s

The run times are those of one run at a time after the build, on a machine
shared with other work. The whole short list took 820 s with three runs at
once. The tone sweeps' solved applies are checked at the pins through
``GAIN_EPOCH``, and their gains through the counts and reports, while the
beam words of the sweeps are not compared with the model. ``tone_windows``
compares them for three windows applied at their stated indices.

Each new check was seen to fail once. The bad inputs were made in scratch
copies of ``tb_sweep.sv`` and of the cases, none of them committed, on the
RTL of aa6005a. The cut tone cases sweep offsets 5 and 4 only, without
retries, so their phase check failed as well.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - What it reported
   * - ``timed_phase_gain`` declared odd
     - ``no phase of the run's parity (odd) is taken by most offsets of the
       measurement`` and ``the odd clk_dp phases 3 5 ... 23 ... were not
       reached``, 8,850 passed, 2 failed
   * - ``timed_phase_gain`` without retries
     - ``GAIN_APPLY: the even clk_dp phases 2 after the check's strobe were
       not reached with n = now + 1``, 8,851 passed, 1 failed
   * - ``timed_phase_gain`` with the arrivals taken from the tone check
     - ``write of 1ce405dd to 2040: 0 arrivals at its timed command
       check``, 10,009 passed, 57 failed
   * - cut ``timed_phase_tone_odd`` expecting the apply 200 samples early
     - ``BUSY read clear only with sample 3a7ffa76 in play, a =
       3a7ffa35``, ``GAIN_STATUS 1 once sample a + 2 = 3a7ffa37 is in
       play``, ``GAIN_APPLIED 0 ... 1 expected`` and ``GAIN_EPOCH 0 0 0 in
       frames a - 1, a, a + 1``, 15,476 passed, 9 failed
   * - cut ``timed_phase_tone_odd`` with ``TONE_DELAY`` written as 1
     - ``GAIN_STATUS 0 with sample 3a7ffa76 in play, before a =
       3a7ffafd``, ``GAIN_APPLIED 0 ... 1 expected`` and ``GAIN_EPOCH 0 0
       0``, 15,442 passed, 11 failed
   * - cut ``timed_phase_tone`` with ``TONE_DELAY`` written as 1,024
     - ``GAIN_STATUS 1 after the late apply of the solved gains``, 15,471
       passed, 8 failed
   * - cut ``timed_phase_tone`` expecting ``GAIN_APPLIED`` one higher
     - ``GAIN_APPLIED went from 1 to 0 after the late apply of the solved
       gains``, 15,441 passed, 4 failed
   * - ``timed_phase_tone_odd`` taken out of the short list
     - ``test_timed_sweeps_reach_both_parities``: ``AssertionError``
   * - the generator without its refusal of a sweep with no parity
     - ``test_timed_sweep_needs_phases``: ``DID NOT RAISE ValueError``

Collisions of the beam, calibration, timebase, output and control registers
---------------------------------------------------------------------------

Every place in the interface specification where two requests meet on one
address or resource of these units is listed with the test that reaches
it. The host protocol and the snapshot buffer are listed apart. A row that
is not reached says so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Test
   * - a timed command and the index it names, in the same sample
     - ``COMMIT``: the engine smoke run's sweep of request targets from
       k - 3 to k + 40 (design specification, Beam engine, Smoke check).
       ``HOLD_CLEAR``, ``TONE_START`` and ``GAIN_APPLY``:
       ``tests/unit/timed_check``, with pair 0 of the named sample from 24
       cycles after the command reaches ``clk_dp`` to 2 cycles before it.
       ``HOLD_SET`` passes the same check and is not run there. At the top
       level the ``timed_phase`` scenarios put ``GAIN_APPLY``,
       ``TONE_START``, ``HOLD_SET`` and ``HOLD_CLEAR`` naming the next
       sample into each of the 24 ``clk_dp`` cycles of the period at the
       check (section Timed command sweeps). Indices already played are
       refused in ``tests/unit/adapt``, ``tests/unit/calib`` and
       ``timed_commands``
   * - two timed commands to one target
     - ``tests/unit/adapt`` (a second hold command of beam 6, a second
       ``COMMIT`` of beam 10 before the first has taken effect) and
       ``tests/unit/calib`` (a second ``GAIN_APPLY`` while one is pending)
   * - timed commands to different targets naming one index
     - ``tests/unit/adapt`` (``HOLD_CLEAR`` of eleven beams at one index)
       and ``reset_dp_adapt`` (``GAIN_APPLY`` and the ``HOLD_CLEAR`` of two
       beams at one index, compared at the pins)
   * - ``COMMIT`` while an update is written or its swap request is
       outstanding
     - ``tests/unit/adapt`` (beam 11)
   * - ``COMMIT`` while an accepted swap has not yet taken effect
     - ``tests/unit/adapt`` (beam 10 for a commit swap, beam 11 for an
       update swap)
   * - ``COMMIT`` while the beam is not in hold
     - ``tests/unit/adapt`` (beam 6)
   * - ``COMMIT`` at n and the symbol-done of a window that starts before n
     - ``tests/unit/protocol_cases`` (commit-in-window)
   * - ``COMMIT`` at n and ``HOLD_CLEAR`` at h not after n
     - ``tests/unit/adapt`` (beam 7)
   * - staging writes and ``COMMIT``
     - every top-level case, whose staging writes precede the commits and
       whose frames are compared from the commit on
   * - staging writes and updates
     - ``tests/unit/adapt`` (beam 3 takes writes of ``STEP``, ``MASK``,
       ``PATTERN``, ``REFERENCE`` and ``CODE_0`` while it adapts, and its
       master weights must still follow the working table)
   * - two hold commands
     - ``tests/unit/adapt`` (beam 6)
   * - ``HOLD_SET`` and a pending update swap
     - ``tests/unit/adapt`` (beam 11)
   * - master readback and an update
     - ``tests/unit/adapt`` (beam 4). The master words that each update
       changes are read 150 times from its symbol-done on, every read must
       give the word before or after the update, and the run fails unless
       both are seen
   * - master readback after an accepted ``COMMIT`` and before n
     - ``tests/unit/adapt`` (beam 7), and the master reads of every
       top-level case
   * - an update swap request that reaches ``clk_dp`` at or after its index
     - ``tests/unit/adapt`` (beam 8, update-late)
   * - a link drop and an update
     - ``rejoin_adapt``, ``outage_adapt``, ``reset_la_adapt``,
       ``reset_lb_adapt`` and ``tests/unit/adapt`` (link-b-window)
   * - ``GAIN_APPLY`` pending and a reset of ``clk_dp`` or ``clk_ctl``
     - ``tests/unit/calib``
   * - a register access while the unit or the far end of its crossing is
       in reset (decoder, link and timebase registers, calibration, output
       link, adaptation unit)
     - ``+first_access`` in ``reset_dp``, ``reset_ctl``, ``reset_out``,
       ``reset_la``, ``reset_lb`` and their ``_adapt`` versions. The check
       accepts status 0 or 1, so it shows that the access is answered, not
       which answer the rule requires. The logs show status 1 for
       ``clk_dp``, ``clk_ctl`` and ``clk_out`` and status 0 for the link
       domains, whose register crossing does not take part in a link reset
   * - a request in the first ``clk_eth`` cycle after a reset, on the
       crossing to ``clk_ctl``
     - ``reset_eth_adapt`` (``+first_access=eth``): not taken, with the
       crossing still in reset in that cycle
   * - a ``RESET`` write of ``clk_ctl`` and its own answer
     - ``reset_ctl``, ``reset_ctl_adapt`` (the write is answered with
       status 0)
   * - a ``RESET`` write of ``clk_eth`` and its own answer
     - ``reset_eth_write`` (an ``H`` line, which takes the answer or the
       ``STALE_EPOCH`` of a retry). In the run the answer left before the
       reset, so the lost answer is not reached at the top level
   * - a ``SKEW`` write and the skew measurement
     - ``tests/unit/timebase`` writes ``SKEW`` 96 times, swept over the
       sample period while both links are joined, and the next arrival of
       link B must overwrite the written value. It passes at commit 80a7702
       (680 passed, 0 failed), and a copy of the timebase that measures
       only an unknown skew fails it in all four runs (the written 291
       kept). A write in the very cycle of a measurement is not reached:
       the unit testbench's ``clk_ctl`` is locked to ``clk_dp`` within
       1 ps a cycle, so every write lands on one phase, and none of the 384
       writes met a measurement
   * - ``OUT_CONTROL`` clearing ``ALARM`` in the cycle in which it is set
     - not stated in the interface specification, and not reached

The generator of ``tests/unit/adapt`` checks the expected status of every
command against its model. With the second ``COMMIT`` of beam 10 written
into the stimulus as expecting status 0 (a one-off copy of the generator
at commit a55084f), the testbench failed with 9,159 passed and 2 failed
(``timed 8a1a ... status 1, expected 0``), against 9,161 passed and 0
failed with the generator as committed.

Protocol models
---------------

The host protocol and the weight commit are checked with rumur, each in
under two minutes. ``make -C protocol bad`` runs six broken variants and
fails unless each is reported with its own message. ``protocol/README.md``
lists a test case for each counterexample and collision. They are run as
follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Test
   * - ``host-repeat``, ``host-old-copy``
     - ``tests/unit/eth``
   * - ``host-retry-reset``
     - ``tests/unit/eth``, and at the top level in ``timed_commands``
   * - ``host-stray-stale``
     - ``tests/unit/protocol_cases``
   * - ``host-first-cycle``
     - ``tests/unit/protocol_cases``, a request swept from 24 cycles before
       to 40 after the end of a ``clk_eth`` reset, as far as the pins allow
   * - ``commit-in-window``, ``hold-long``
     - ``tests/unit/protocol_cases``, the long hold by an index jump of
       half the range
   * - ``commit-while-owned``, ``commit-late``, ``hold-straddle``,
       ``link-b-window``, ``update-late``
     - ``tests/unit/adapt``

Host port and snapshot collisions
---------------------------------

Every place in the Collisions section of the interface specification where
two host-port or snapshot requests meet is reached by the test below. The
names in quotes are steps of ``tests/unit/eth/scenario.py`` and cases of
``tests/unit/snapshot/README.md``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Test
   * - two copies of the request with the next sequence number
     - ``tests/unit/eth`` "repeat answered from the cache"
   * - a copy of an older request after a newer one has executed
     - ``tests/unit/eth`` "older copy after a newer request"
   * - a request that arrives while another is executed
     - ``tests/unit/eth`` "two requests back to back"
   * - a retry after a reset of ``clk_eth``
     - ``tests/unit/eth`` "retry after the reset", and ``timed_commands``
       at the top level
   * - a request in the first ``clk_eth`` cycle after a reset
     - ``tests/unit/protocol_cases`` (a request swept across the end of a
       reset) and ``tests/unit/eth`` (requests 0 to 30 cycles after a
       reset, each answered or counted in ``RX_OVERFLOWS``)
   * - an operation while ``clk_ctl`` or the addressed unit is in reset
     - ``tests/unit/eth`` "clk_ctl in reset" and its repeat, and
       ``reset_ctl`` and ``reset_dp`` at the top level with a first-cycle
       access
   * - two hosts
     - not reached by any test; the outcome is stated, not supported
   * - a set boot tag with the tag already set
     - ``tests/unit/eth`` "boot tag refused"
   * - a snapshot block read before the capture completes
     - ``tests/unit/eth`` "snapshot block read before a capture" and its
       cached repeat; blocks served after the capture in ``snapshot_seed``
       at the top level
   * - two timed commands to one target (``SNAP_ARM`` while armed or
       capturing)
     - ``tests/unit/snapshot`` "refused arms" and capture A
   * - a timed command and the index it names, in the same sample
     - ``tests/unit/snapshot`` "late arms" (the index in play)
   * - ``SNAP_ARM`` while done
     - ``tests/unit/snapshot`` capture B
   * - ``SNAP_ABORT`` in each state
     - ``tests/unit/snapshot`` start-up (idle), capture C (armed), capture D
       (capturing), captures E and G (done, incomplete and complete)
   * - a block read while armed or capturing
     - ``tests/unit/snapshot`` (``read_ready`` low from an accepted arm
       until done) and ``tests/unit/eth`` (the refusal and its cache)
   * - a crossing reset under a block read being sent
     - ``tests/unit/snapshot`` capture B (``clk_eth`` reset in a read-out)
       and capture G (read-out carried on through a ``clk_dp`` reset)

Partial gain update
-------------------

Design review R13 is tested in four places. ``tests/model/test_tone.py``
solves a complete window, turns the tone by 0.5 rad, changes the gains of
link B and solves a window complete only for link B. The retained link A
gains are unchanged, and the tone corrected by the new gains has one phase
over all 32 inputs to within 3 mrad. ``tests/unit/calib_tone`` turns the
tone by 30 degrees between its first and second windows, the second
updating link A only. Its generator requires the corrected tone to have
one phase over all inputs to within 2 degrees after every update, and the
RTL must match the model's gains exactly. With E forced to (V, 0) in a
copy of the RTL, 392 of its checks failed at commit 2333061. ``tone_windows`` runs a
complete window and two partial ones through the image and compares the
beam frames, which carry the corrected elements, with the model.
``tests/unit/tone_solve`` turns the tone by 40 degrees before a window
that link B misses for 20 samples. Its generator solves by the section's
own steps, requires one phase over all inputs to within 1 degree (0.08
degrees), and shows that a solve to C alone would leave 80 degrees between
the two links. The staged gains must match bit for bit, and with the Q
rail of E forced to zero in a copy of the RTL, 1,170,703 of its checks
failed at commit d2af4ad.

Planted faults in CI
--------------------

``scripts/faults/draw.py`` draws lines of the RTL and the constraints and
appends a fault to ``faults/table.csv``, picked from the fixed operators of
``scripts/faults/operators.py``. ``scripts/faults/run_faults.py`` first
runs every row's check on a clean copy and fails if one does not pass
there. It then plants each active row in a copy of the tree and fails
unless the row's check fails on it, and also when fewer than three rows
are active. It needs a git checkout, because it copies the tracked files.

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Row
     - Fault
     - Check
     - Result at commit 847a683
   * - F001
     - ``&&`` to ``||`` after ``checking`` in the engine's deciding-cycle
       swap test, the line
       ``(checking && check_known && next_is_target && not_passed));``
     - ``tests/unit/engine/run.sh`` and the engine smoke run's
       next-sample, eight-ahead and trigger-sample (``--ahead 0``) sweeps
     - caught by the trigger-sample sweep (2,713 errors), not by the unit
       test or the other two sweeps
   * - F002
     - ``+`` to ``-`` in the engine's next index
     - ``tests/unit/engine/run.sh`` and the next-sample and eight-ahead
       sweeps
     - caught by the next-sample sweep (35 errors), not by the unit test
   * - F003
     - inverted flag-drop condition of end b in ``cdc_reset_bridge``
     - ``tests/unit/common/run.sh``
     - caught by the bridge checker on seeds 2, 4 and 6, where end a has
       the slower clock (24 failures)
   * - F004
     - ``phy_int_n`` moved from E14 to E15 in the LPF
     - ``scripts/pins/pinplan.py --check``
     - caught: ``constraints/wairoa.lpf differs from the plan``

Every check passed on the clean copy, and the run ended with
``faults: 4 passed, 0 failed`` and exit 0, at commit 60a1a95, in a fresh
clone of commit 2a13d59, in a clone of commit a6e6190 carrying the F003
note of commit 0651e7e (368 s), and in a fresh clone of commit 847a683
(402 s). F003 was first checked by ``linkrx`` and ``outlink``, because the
bridge checker was a known miss. Once each crossing reset became a
register, ``outlink`` passed with the fault planted (300 checks, none
failed, at commit 2a13d59), so the check moved to ``common`` when the
rewritten bridge checker passed there. The engine's unit test
catches neither engine fault, because it never requests a swap in the
deciding cycle. Only the smoke run's sweeps reach that path.

Commit 2705da4 rewrote the engine's swap test, and F001 followed its
deciding-cycle term to the new line. There the unit test and both earlier
sweeps passed with the fault planted, and ``run_faults.py`` reported it
not caught. Commit 7e525a9 added the sweep of requests for the trigger
sample itself, all refused as late, some with a pair 0 in the deciding
cycle.
At commit a6e6190, on its earlier line, F001 was caught by the
eight-ahead sweep (72 errors).

Engine equivalence
------------------

``make engine-equivalence`` runs ``rtl/engine/smoke/equivalence.py``
(specification section Beam engine and crossbar, Equivalence check), which
simulates the engine beside an earlier revision of itself and compares
every output port in every cycle. The revision is the setting
``ENGINE_REFERENCE`` (f84645a unless set), and the output delay
``ENGINE_DELAY`` (8, that of the image). ``make release`` runs it, and CI
does not.

The check shows that a restructuring kept the function, and nothing more.
It is valid only while the engine and its reference are meant to compute
the same outputs from the same inputs. When the function changes, as it
will with the decision-directed loop, every difference is the change
itself, and the reference must move to a revision that already has the
new function before the check says anything about a later restructuring.
The model comparisons of the unit and top-level testbenches remain the
checks of the function.

At commit 2ebd5d2 with the default reference, three seeds of 20,000
samples gave 950,647, 955,521 and 945,953 comparisons and no mismatch, and
met every listed case, in 19 s. Against e245b1f, a restructuring before
it, the check also passes. Against 7076daa, which predates the change of
e245b1f that stopped resetting the swap and symbol-done toggles, it fails
with 15,742, 770 and 659 mismatches, and against b2c0637, whose ports
differ, with ``equivalence: build failed``. A reference that git cannot
read fails with ``reference ... not readable``.

CI run time
-----------

``make ci`` runs four lanes side by side under one ``make -j 4``: the
documents check, lint, the model tests and the unit folders in order, the
top-level list, synthesis then pack, and the planted faults. Every stage
writes its own log under ``build/ci``. Once all lanes have ended the logs
are printed in stage order and the run ends with ``stages: N passed, M
failed``. A failed stage fails the run without stopping the other lanes or
the later stages of its lane, and a failed synthesis leaves pack not run
and counted as failed. ``CI_CORES`` less one less ``CI_FAULT_JOBS`` jobs
(10 on a 15-core machine) are shared between the unit folders and the
top-level scenarios in proportion to the lengths of their lists (4 and 6
at 14 folders and 21 scenarios), and the planted faults run four checks at
a time. The top-level models of each tool and beam count are built side by
side, and the Icarus scenarios start first, because they take longest.

.. list-table:: CI stage times, clean clones, 15 cores shared with other jobs
   :header-rows: 1

   * - Stage
     - In sequence, c4428fc
     - Three lanes, d097252
     - Three lanes, 7c3ce58
     - Four lanes, 75b9b72
   * - documents, lint, model tests
     - 3, 14 and 8 s
     - 4, 24 and 13 s
     - 3, 13 and 9 s
     - 3, 14 and 17 s
   * - unit folders
     - 174 s, 4 jobs
     - 195 s, 10 jobs
     - 291 s, 10 jobs
     - 325 s, 4 jobs
   * - top-level list
     - 403 s, 4 jobs
     - 310 s, 10 jobs
     - 441 s, 10 jobs
     - 554 s, 6 jobs
   * - synthesis, pack
     - 264 s, 15 s
     - 435 s, 20 s
     - 575 s, 21 s
     - 530 s, 18 s
   * - planted faults
     - 365 s, 1 job
     - 261 s, 4 jobs
     - 340 s, 4 jobs
     - 279 s, 4 jobs
   * - whole run
     - 1,260 s of stages and 14 s of set-up
     - 571 s
     - 773 s
     - 570 s
   * - load average of the machine
     - 1 to 5
     - 13 to 21
     - 20 to 30
     - 14 to 23

The first column timed each stage alone with ``make STAGE`` in turn, with
the top-level models built one after another. The others are
``HOME=/tmp/ci_home CI=true bash .ci/run`` in a fresh clone, with every
stage passing and the run ending ``stages: 8 passed, 0 failed``. Commit
7c3ce58 only changed how a lane loops over its stages. Other jobs on the
machine slowed synthesis and the Verilator builds in every lane run. With
three lanes the test lane set the time (546 s and 757 s, against 455 s
and 596 s for synthesis and pack), and with four lanes the top-level list
and synthesis end within 30 s of each other. At commit c479924, whose lanes
are those of 75b9b72, the run took 670 s with every stage passing, under a
load average of 17 to 25 (top-level list 647 s, synthesis 635 s). A lane
run on an idle machine was not measured.

Place-and-route checks
----------------------

``scripts/pnr.sh`` places and routes the image on the seeds given side by
side (eight for ``make pnr``) with the committed floorplan and router1,
and stops a seed that stands in the placer's strict legalisation for
``LEGALISE_SECONDS``. ``scripts/pnr_summary.py`` fails a seed when a run or its final timing analysis is missing, a fabric clock
of the section Clocks is missing from that analysis or timed against any
other frequency (nextpnr's 12 MHz default for an unmatched net included),
a clock not in that table appears, a clock misses its frequency or a hold
violation is reported, and it judges the first four seeds given: the set passes when the
committed seed (the first given) and at least one of the next three pass,
and fails on fewer than four. Seeds given after the fourth are reported
and do not count. Its tests (``tests/flow``, in the model stage of
CI) feed it logs built from the final analysis of run R with one fault
each. ``scripts/pack.sh`` packs the
image with the full pin file and ``scripts/utilization.py`` fails on a
missing utilization section or cell type. ``scripts/pins/pinplan.py``
checks the pin table of the specification against the package database,
the top-level ports and the LPF. The routed delays of the clock crossings
are read as the section Clock-domain crossings states, by
``scripts/crossing_delays.py``, which fails on a pair at or over its bound
and on a missing report or section; it is run by hand on a run's routed
seeds, and its tests are in ``tests/flow`` too.

The runs and their outcome on speed grade 8 are recorded in
``runs/pnr_grade8``. The utilization of the image is the pack figure of the
section Resources.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Bad input
     - What it reported
   * - model unit tests
     - twelve planted model faults
     - each caught, first failing test in the table above
   * - convergence record
     - the committed scenario itself
     - ``0 pass, 144 fail, 0 invalid, worst final gap 31.13 dB`` and
       exit 1
   * - ``tests/unit/common``
     - ``PLANT=1``: check value 0x29B2
     - ``crc reference of 123456789 is 29b1``,
       ``crc16_word check value 29b1``
   * - ``tests/unit/common``
     - ``PLANT=2``: a toggle change recorded but not made
     - ``toggle change at ... not reported`` on seeds 1, 2, 5 and 6. On
       seeds 3 and 4 the skipped change lies within a receiver reset,
       where no report is required, since the bridge harness draws its
       random numbers from the same generator
   * - ``tests/unit/common``
     - ``PLANT=3``: the reader expects every word to skip one
     - ``fifo lost ...``
   * - ``tests/unit/common``
     - ``PLANT=4``: bus words recorded under the next number
     - ``bus word 1 was never sent``
   * - ``tests/unit/common``
     - ``PLANT=5``: end a reset not connected to the bridge
     - ``a crossing reset fell at ... before b was held since the request
       at ...``, ``reset request at ... not served by both crossing resets
       by ...`` and the end checks, seven failures on every seed at commit
       202b794
   * - ``tests/unit/common``
     - ``PLANT=6``: the final FIFO drain reads nothing
     - ``fifo final drain: word ... written after the last flush is not
       read``, 61 times over six seeds at commit 202b794
   * - ``tests/unit/common``
     - ``MUTANT=flag_drop``: the flag-drop condition of end b inverted, as
       fault F003
     - on seeds 2, 4 and 6, ``b crossing reset fell at ... before a was
       held since the request at ...``, ``reset request at ... not served
       by both crossing resets by ...`` and ``bridge still in reset at
       the end``, 24 failures at commit 202b794
   * - ``tests/unit/common``
     - ``MUTANT=early_release``: end a's crossing reset loaded without the
       reset itself, so it can fall in the edge that samples a request
     - on every seed, ``a crossing reset fell at ... before b was held
       since the request at ...`` with the fall and the request in the
       same edge, and ``b crossing reset fell at ... before a was held
       since the request at ...``, 60 failures at commit 202b794
   * - ``tests/unit/common``
     - the RTL itself at commit 7af98e6
     - four specification mismatches, design review C3 to C6
   * - ``tests/unit/snapshot``
     - six broken copies of the unit and a stand-in, among them a write
       address with the pair number's bit 0 inverted and one more register
       on ``read_data``
     - each failed with the lines that ``tests/unit/snapshot/README.md``
       lists
   * - ``tests/unit/supervision``
     - eight broken copies of the unit (``MUTANT``), among them counters
       that wrap, a W1C write that wins over an event and a link filter of
       32 cycles
     - each failed with the lines that ``tests/unit/supervision/README.md``
       lists. ``reanchor_reset`` passed until a one-cycle ``clk_dp`` reset
       was added to the test
   * - ``tests/unit/telemetry``
     - seven broken copies of the sampler and collector, among them a copy
       taken a cycle late and a dropped record left out of ``RECORD``
     - each failed with checks beyond the three known failures, as
       ``tests/unit/telemetry/README.md`` lists
   * - ``tests/unit/tone_solve``
     - six broken copies of ``rtl/calib``, among them incomplete elements
       updated, E without its Q rail and the apply index one sample early,
       and two planted faults in the expected values
     - each failed with checks beyond the known failures, as
       ``tests/unit/tone_solve/README.md`` lists
   * - ``tests/unit/engine``
     - ``PLANT=y``: one bit of one expected y
     - ``sample 3040 index fffff664 y 00000005, expected 00000004``
   * - ``tests/unit/engine``
     - ``PLANT=handover``: one bit of one expected handover word
     - ``handover 1 (sample 1403) word 17 ..., expected ...``
   * - ``tests/unit/engine``
     - ``PLANT=stimulus``: one input bit changed after the model ran
     - ``sample 1000 index ffffee6c y 021d004d, expected 0221005c``
   * - ``tests/unit/engine``
     - ``PLANT=swap``: a late request expected accepted
     - ``command 268 swap at fffff22d late 1 refused 0, expected accepted``
   * - ``tests/unit/engine``
     - ``PLANT=probe``: one probe input one LSB higher
     - ``probe 4 input 20 correlated at 97 positions of residue 2,
       expected 96``
   * - ``tests/unit/crossbar``
     - ``PLANT=data``, ``PLANT=latency``
     - the word of cycle 5000 at every leaf, and valid and word from
       cycle 2
   * - ``tests/unit/calib``
     - ``PLANT=x``: one bit of one expected pair
     - ``index fffffe31 pair 7 x f39207380717f05b, expected
       f39207390717f05b``
   * - ``tests/unit/calib``
     - ``PLANT=stimulus``, ``power``, ``latency``
     - the pair of that input, the port read and ``POWER_5`` of block
       7ffffe, and every output
   * - ``tests/unit/calib``
     - ``PLANT=apply``: a late apply expected accepted
     - ``GAIN_APPLY at fffffdf5 status 2, expected 0``
   * - ``tests/unit/adapt``
     - ``PLANT=weight``, ``swap_index``, ``counter``
     - ``read 8094 gave 5b2545f0, expected 5b2545f1``, ``beam 0 swap 3
       index 00200a80, expected 00200c80`` and ``read 8124 gave
       0000000d, expected 0000000c``
   * - ``tests/unit/adapt``
     - ``PLANT=handover``, ``power``
     - the shadow words of the updates that used the changed value
   * - ``tests/unit/linkrx``
     - ``PLANT=1``: tag good bit expected inverted
     - ``slot 94b7e906 tag good 1, frame GOOD``
   * - ``tests/unit/linkrx``
     - ``PLANT=2``: join index expected two higher
     - ``join request with index 94b7e905, expected 94b7e905``, which
       prints the unplanted value
   * - ``tests/unit/linkrx``
     - ``PLANT=3``: CRC of the dumped frame changed
     - ``testbench frame differs from the model's``
   * - ``tests/unit/timebase``
     - ``PLANT=1``: B data expected with bit 0 flipped
     - ``B joins: 39 of 87 periods wrong``
   * - ``tests/unit/timebase``
     - ``PLANT=2``: latency window moved 50 cycles
     - ``provisional anchor on A: playout of ffffff2f starts 35.3 cycles
       after its frame on link 0``
   * - ``tests/unit/outlink``
     - ``PLANT=1``: status byte expected one higher
     - ``steady frames: 12 beams, 170 wrong fields``
   * - ``tests/unit/outlink``
     - ``PLANT=3``: CRC of the dumped frame changed
     - ``beam frame differs from the model's``
   * - ``tests/unit/eth``
     - ``PLANT=1``: ``REPEAT`` expected inverted on executed requests
     - ``repeat after clk_ctl reset: flags 0x3, expected 0x2`` and eight
       more
   * - ``tests/unit/relock``
     - ``PLANT=1`` to ``4``: old schedule expected to end at J - 17,
       latency against B's old delay, skew unchanged, B back at its old
       delay
     - ``re-anchor: 80000041 played before 80000053, expected 80000042``,
       ``B rejoins: playout of 80000053 starts 107.37 cycles after its
       frame on the later link``, ``skew 120 known 1 after the restart,
       expected 48`` and ``REANCHORS 0, expected 1``
   * - ``tests/unit/relock``
     - ``MUTANT=tolerance``: a timebase that lets every relocked link join
       the schedule it finds
     - 50 failures, among them ``B rejoins: playout of 80000053 starts
       -36.63 cycles after its frame on the later link``
   * - ``tests/unit/rephase``
     - ``PLANT=1`` to ``3``: frames expected 5.5 periods after the later
       link, no rephase toggle, status expected with one more epoch
     - ``frame ffffcf leaves 6.012 sample periods after the later link's
       frame``, ``frame 000008 not sent next after fffff6`` and ``frame
       ffffcf status a0, expected a8``
   * - ``tests/unit/rephase``
     - ``MUTANT=no_rephase``: a framer whose slot counter never takes the
       new schedule's phase
     - 78 failures per phase, among them ``frame 000008 leaves 6.513
       sample periods after the later link's frame``
   * - ``tests/unit/rephase``
     - ``MUTANT=short_hold``: a hold window of 2 cycles before the jump to
       the new phase
     - 230 or 232 failures per phase, among them ``slot counter jumps
       without an index from the hold window``
   * - ``tests/unit/rephase``
     - the collector and framer of commit 5da2fab, which drained for 8
       sample periods and flushed the crossing at a re-anchor
     - 64 failures per phase, among them ``B relocks 16 earlier: 12 beams,
       frame 000192 not sent next after 000180`` and ``4 frames counted
       missing``
   * - ``tests/unit/outlink``
     - the framer of commit 5da2fab, whose crossing reset cleared its CRC
       stage, with three resets
     - 8 failures per run, among them ``clk_dp reset: 12 beams, frame
       00000125 CRC word 0000, inverted CRC of the words sent b02d`` and
       ``OUT_ERRORS 00000000, expected 0003 in 15:0``
   * - ``tests/unit/outlink``
     - the framer of commit 501f748, which inverted the CRC of a frame cut
       by a ``clk_dp`` reset only when a beam word was missing
     - 2 failures per run, ``12 beams, 3 frames with a bad CRC, expected
       4`` and ``OUT_ERRORS 00000003, expected 0004 in 15:0``
   * - ``tests/unit/protocol_cases``
     - ``PLANT=1``, ``PLANT=2``: beam 2's master weight expected as the
       first seed set and ``REPEAT`` expected on executed sweep requests,
       beam 2's ``HOLD_SET`` moved inside W4
     - ``commit in window: beam 2 register 00000085 reads fc96e327 status
       0, expected f82830cd``, and ``beam 2 HELD 10, expected 9``
   * - ``tests/unit/protocol_cases``
     - ``MUTANT=hold``, ``commit``, ``rule2``: copies of the adaptation
       unit that keep the hold index, keep the commit index, or let the
       freed bank stand in for rule 2
     - 12, 10 and 7 failures, among them ``beam 2: unexpected swap request
       at 90002480 made at sample 5154`` and ``beam 1 BEFORE_COMMIT 4,
       expected 0``
   * - engine smoke run, ``--sweep-far``
     - planted fault F001 (commit 60a1a95)
     - ``seed 1 delay 8 reset 0: ... 72 errors`` and exit 1
   * - engine smoke run, ``--sweep-far --ahead 0``
     - planted fault F001 on its rewritten line (commit 847a683)
     - ``seed 1 delay 8 reset 0: 2592 outputs, 5 handovers, 26 responses,
       24 late, 2 immediate, 2713 errors`` and exit 1, against 0 errors on
       the clean engine
   * - engine smoke run, ``--sweep``
     - planted fault F002 (commit 60a1a95)
     - ``seed 1 delay 8 reset 0: ... 35 errors`` and exit 1
   * - top-level testbench self-test
     - one bit of ``expected.hex``
     - ``[beam frame compare] expected line 6, index 0afff5, words
       differing: 10``
   * - top-level testbench self-test
     - CRC word of one link A frame and its expected line
     - ``[beam frame CRC] index 0afff7: CRC 3ecf received, becf computed``
   * - top-level testbench self-test
     - a line for link ``c`` in ``timing.txt``
     - ``[setup] ... timing.txt line 7: unknown line``
   * - top-level testbench self-test
     - no ``timing.txt``
     - ``error: ... timing.txt not found``
   * - top-level testbench self-test
     - ``+latency_ps=1400000``
     - ``[latency] index 0afff0: latency 1467897.0 ps, 1400000.0 +-
       40713.1 ps required``
   * - top-level testbench self-test
     - ``+timeout_ns=25000``
     - ``[watchdog] time-out after 25000 ns``
   * - top-level testbench self-test
     - an ALIGNWD pulse on the stand-in's divider
     - ``[frame spacing] index 0b0003 starts 122 bits after index 0b0002``
   * - top-level testbench self-test
     - one RGMII bit flipped
     - ``[ethernet] frame check sequence wrong``
   * - top-level testbench self-test
     - an LED driven to X (Icarus)
     - ``[no unknown outputs] unknown control output: ...``
   * - top-level testbench self-test
     - wrong read data in ``host.txt``
     - ``[host transactions] host.txt line 2: read 0010 gave a5a5a5a5,
       deadbeef expected``
   * - top-level testbench
     - ``timed_commands`` with ``+osc_stop_ns=0``, so ``clk_eth`` is not
       reset
     - the retry is answered from the cache, and the ``STALE_EPOCH``
       check fails
   * - primitive models (``tb/selftest/models_tb.sv``)
     - Q0 and Q3 of IDDRX2F swapped
     - ``716 passed, 1 failed``
   * - host protocol model
     - variants 1, 2 and 3
     - ``sequence number executed twice``
   * - weight commit model
     - variant 1: shadow freed on the engine's answer
     - ``shadow bank written while the engine may swap it in``
   * - weight commit model
     - variant 2: accumulation outside the window
     - ``weight of an absent input changed``
   * - weight commit model
     - variant 3: hold index and c kept after proof
     - ``update decision differs from the specification``
   * - protocol Makefile
     - an empty model
     - rumur reported ``No error found`` with 0 states, so the Makefile
       now requires a nonzero state count
   * - ``scripts/lint.sh``
     - an unused signal planted in ``rtl/control/clock_monitor.sv`` in a
       copy of the tree
     - ``%Warning-UNUSEDSIGNAL ... 'spare_flag'`` and exit 1
   * - ``scripts/check_docs.py``
     - an unescaped ``|Δ|`` planted in ``doc/spec/timebase.rst``
     - ``docs: 3 passed, 1 failed`` and exit 1
   * - ``scripts/utilization.py``
     - a synthesis netlist in place of a nextpnr report
     - ``no utilization section`` and exit 1
   * - ``scripts/pnr_summary.py``
     - a seed without a log
     - ``seed 2: no log``, ``result: FAIL`` and exit 1
   * - ``scripts/pnr_summary.py``
     - seed 1 met, seeds 2 to 4 missing ``clk_dp``, seed 5 met; the
       summary that counted any other seed given printed ``result: PASS``
     - ``reported only: 5``, ``result: FAIL`` and exit 1
   * - ``scripts/pnr_summary.py``
     - a log whose ``clk_dp`` is timed at 12.00 MHz and which lacks
       ``clk_lb``; the summary before this check printed ``result: PASS``
     - ``seed 1: clk_dp timed at 12.00 MHz, the table gives 98.304 MHz``,
       ``seed 1: clk_lb missing from the final timing analysis`` and exit 1
   * - ``scripts/synth.sh``
     - the changed statistics format of Yosys, before the script was
       fixed
     - ``synth: no utilization report`` and exit 1
   * - ``scripts/run_unit_tests.sh``
     - two unit testbenches that no longer built after an interface
       change
     - ``2 failed`` and a non-zero exit
   * - ``scripts/faults/run_faults.py``
     - the missing table (commit 8495798)
     - ``faults: faults/table.csv missing`` and exit 1
   * - ``scripts/faults/run_faults.py``
     - F001 checked by the engine unit test and the next-sample sweep
     - ``F001: NOT caught``, ``faults: 3 passed, 1 failed`` and exit 1
   * - top-level ``supervision``
     - ``ALARM`` bits not cleared by a write of 1 (copy of
       ``rtl/control/supervision.sv``, commit 2cdea47)
     - ``host.txt line 74: read 0020 gave 00000b29, 00000000 expected``,
       ``17570 passed, 1 failed``
   * - top-level ``telemetry``
     - ``POWER_BLOCK`` taken as t >> 9 without the -1 (copy of
       ``rtl/telemetry/telemetry_collector.sv``, commit 8d9660f)
     - ``telemetry record 0: word 5 007ffffa (007ffff9 expected)`` and the
       same for records 1 to 3, ``18890 passed, 4 failed``
   * - top-level ``reset_dp_cut``
     - the CRC word of a cut frame not inverted (copy of
       ``rtl/outlink/beam_framer.sv``, commit d8907e0)
     - ``index 5b05e3, on the pins at word 2 at the clk_dp reset: CRC word
       203d, the inverted CRC of the words sent is dfc2; words not zero:
       none`` and the same for the other two resets, ``6307 passed, 3
       failed``
   * - top-level ``reset_dp_cut``
     - the reset bridge of the beam crossing fed from ``rst_dp`` three
       ``clk_dp`` cycles late (copy of ``rtl/outlink/beam_output_core.sv``,
       commit d8907e0)
     - ``index 5b06ab, on the pins at word 4 at the clk_dp reset: ... words
       not zero: 19 20 21``, word 17 and words 22 and 23 after the other two
       resets, ``6307 passed, 3 failed``
   * - ``scripts/ooc/telemetry_ooc.sh``
     - the sampler's mark taken from a 32-bit index compare (before commit
       07132cc)
     - ``Max frequency for clock 'clk_dp': 124.22 MHz (FAIL at 131.01 MHz)``
       and exit 1
   * - ``.ci/run``
     - ``iverilog`` missing from ``PATH``
     - ``ci: iverilog not found`` and exit 1
   * - ``make ci``
     - ``PYTHON=false`` with the stages cut to ``docs`` and ``lint``, so
       the documents check cannot run
     - ``docs: FAILED``, ``stages: 1 passed, 1 failed`` and exit 2, with
       lint run and passed beside it
   * - ``make ci``
     - a failing stage first in the build lane
     - ``lint: not run, docs failed``, ``stages: 0 passed, 3 failed`` and
       exit 2
   * - ``scripts/ooc/rgmii_insertion.sh``
     - ``PIN_FILE`` without the line of ``rgmii_rxd[1]``
     - ``rgmii_insertion: pins not found in the pin file`` and exit 1
   * - ``tests/unit/linkrx``
     - ``MUTANT=restart_at_lock``: the restart message judged against the
       generation before the lock
     - ``restart at lock + 0: link state 3, expected 1`` on every seed,
       6 failures
   * - calibration and adaptation smoke checks, Ethernet smoke scenario,
       ``scripts/ooc/*.sh``, ``scripts/run_top_tests.sh``
     - none recorded
     - not recorded

Not yet verified
================

The following release checks have not been run, have failed or cannot run
yet.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - State
   * - convergence within 1.5 dB of the optimum SINR after 200 pilot
       symbols
     - missed by every beam of the bit-exact model after three attempts
       (``runs/convergence``)
   * - place and route of the whole image, hold included
     - signed off on speed grade 8 at 0b5f40c (run Z, seeds 1 to 3 of the
       judged seeds 1 to 4 met, seed 4 stalled in placement); speed
       grade 7 not run
   * - routed delays of the clock crossings
     - below their bounds on the six routed seeds of run Z, read by hand
       with ``scripts/crossing_delays.py``, not by ``make pnr``
   * - synthesis and pack of the current RTL
     - in CI; the recorded figures are from 0b5f40c (71,197 LUT4, 105
       block RAMs, section Resources)
   * - line coverage of the testbench, target 90 %
     - not measured
   * - smoke test on the synthesized netlist
     - not run
   * - full-length run at 13 beams, and in Icarus
     - not run
   * - master weights of the full-length run against the model
     - not compared, only their effect on the beam frames
   * - adapting beams through a reset, link outages that stop the
       forwarded clock
     - in the short list where the reset or the outage's return cannot
       meet a swap, handover or power block boundary of an adapting beam;
       other placements only in the unit tests. The frames in a reset's
       gap are not compared
   * - a pending swap or apply index inside a re-anchor gap (design review
       L2), link state read across a drop (C7)
     - not covered
   * - planted faults of CI
     - all four rows caught at commit 847a683, two of them only by the
       engine smoke sweeps
   * - flash update and snapshot buffer at the top level
     - both are in the image, the flash update unit since commit ce4b7f0
       and the snapshot buffer since commit 6f73db6, and their unit tests
       pass (commits 41582ae and 202b794). ``flash_update`` reaches the
       flash registers and ``snapshot_seed`` the snapshot registers and
       read-out through the host port. The flash model stops at the reboot
       pulse: the configuration engine, its reading of the next boot
       address and its fallback are not modelled. Block erase, a reset
       during an operation and the update image build (``IMAGE_REGION``
       1) are not run at the top level
   * - four LUT levels in the link receiver (``scripts/ooc/linkrx_ooc.sh``)
     - fails with four endpoints at five levels; the receiver alone meets
       163 MHz on grade 7 on three seeds of three (specification section
       Link framing)
   * - I/O budgets of the element links and RGMII receive
     - close only on assumed figures (the DELAYF tap, the eye at the
       IDDRX2F, an ``RXC`` insertion of 2.0 ns with the PHY receive delay
       off), which are to be measured at board bring-up (specification
       section I/O timing)
   * - telemetry element powers, calibration windows and beam records
     - not built, written as zero (design specification, section
       Telemetry). A dropped record, an unscheduled mark after a played
       index, and resets of ``clk_ctl`` and ``clk_eth`` with telemetry on
       are in ``tests/unit/telemetry`` only, not in any top-level case
   * - an unscheduled telemetry mark after a ``clk_ctl`` reset alone
     - not covered by a test. The sampler's mark count is cleared by its
       crossing reset, so the mark comes 2\ :sup:`TELEMETRY_SHIFT` periods
       after the crossing leaves reset, not after the previous mark
   * - supervision of a bus time-out, a stop of ``clk_dp``, ``clk_eth``
       or the RGMII receive clock, and a drop of link A by its own clock
     - counted by the RTL and the model, not raised by any case
   * - a tone window at the top level with a reset
     - not covered by a test. A ``clk_dp`` reset during a window is run in
       ``tests/unit/calib_tone`` and ``tests/unit/tone_solve``, a
       ``clk_ctl`` reset during a solve, a late apply and a window of
       2\ :sup:`16` samples in ``tests/unit/tone_solve``
   * - tone reports held until the solve ends
     - ``TONE_STATUS`` in ``tests/unit/tone_solve``, and the counts,
       ``TONE_UPDATED``, ``TONE_APPLY`` and E in ``tests/unit/calib_tone``,
       each read between two ``TONE_STATUS`` reads through the solve and
       apply of the second window. ``TONE_WINDOWS`` and ``TONE_PARTIAL``
       count at the close
