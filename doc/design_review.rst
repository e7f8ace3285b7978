=========================
wairoa-dbf design review
=========================

The plan of the image was reviewed before design work by working concrete
cases through it, and a second review of the plan added R10 to R13. Each
row gives the failing case, its severity, the fix or the reason for none,
the state of the design at the commit that carries this table, and the
tests and runs that reach the case. Every test named exists in the
repository, and the verification plan gives its latest result with the
commit it ran on. A row says "not yet covered" where no test reaches the
case.

The state is one of fixed (the fix is in the specification and the RTL),
handled (the case is dealt with by a documented rule or figure), not built
yet (the unit concerned is not part of the image) and open, and a row
whose parts differ names the state of each. The faults
that the first top-level runs found in the image are recorded with their
fixes in ``runs/bringup``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 8 21

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - State
     - Test or run
   * - R1
     - high
     - Link B is absent at start and link A anchors the schedule. B then
       locks 10 samples late, so its frames arrive after they were played
       and it never joins. A ``clk_dp`` reset during a B outage re-anchors
       on A and moves the beams 10 samples earlier.
     - The measured skew is kept through every reset but power-up and is
       host-writable. A lone-link anchor uses it. Without a known skew the
       anchor is provisional and moves once, flagged, when the later link
       locks. An arrival margin of 8 ``clk_dp`` cycles is kept.
     - fixed
     - Unit test ``tests/unit/timebase`` (B 0, 1, 10 and 16 samples late,
       a ``clk_dp`` reset during a B outage, latency at every schedule)
       passes at commit 60a1a95. Model tests
       ``test_late_link_join_and_reanchor`` and
       ``test_late_link_case_status``. Top-level scenarios ``late_b_0`` to
       ``late_b_16`` are bit-exact at commit 81e49c2, and
       ``reset_dp_b_out`` (a ``clk_dp`` reset while B sends nothing) keeps
       the latency at 1,451.2 ns before and after the reset
       (``runs/bringup``).
   * - R2
     - high
     - A reset of one end of a crossing leaves the other end as it was. A
       FIFO whose read end alone is reset replays 13 stale entries, and a
       toggle receiver reset to 0 fires a phantom swap.
     - ``cdc_reset_bridge`` holds both ends of every crossing in reset
       until both acknowledge. Toggle sources are never reset. Ports refuse
       transfers with status 1 meanwhile. Each crossing reset is a register
       one cycle behind its side's reset (commit c741bfe), so the register
       ports of the timebase and calibration unit are also closed by their
       own ``clk_ctl`` reset (commit 2f5e6ed), as is that of the snapshot
       buffer.
     - fixed
     - Unit test ``tests/unit/common`` passes at commit 202b794 (547,476
       checks on six seeds), with the FIFO review case of 13 entries, the
       bus and toggle checks and the bridge held to its rule and service
       bound (C6). Top-level
       scenarios ``reset_dp``, ``reset_ctl``, ``reset_out``, ``reset_la``
       and ``reset_lb`` reset each domain alone in mid-traffic with a read
       in the first ``clk_ctl`` cycle after, and are bit-exact outside the
       reset gap at commit 81e49c2 (``runs/bringup``). Their ``_adapt``
       versions and ``reset_eth_adapt`` repeat each reset while beams adapt,
       with a first-cycle access of ``clk_eth`` too, at commit 696ba68;
       ``reset_eth_adapt`` fails one register read (a known miss).
   * - R3
     - high
     - The correlation of x[n] with y[n] needs x[n] after y[n] is ready,
       and x[n+2] overwrites it first, so no interferer is nulled. Random
       slot access needs two reads a cycle from one LUT RAM port.
     - Engines take pairs in arrival order with a per-beam selection mask.
       A double-buffered capture RAM per link half holds the correlated
       inputs until the idle cycles of the next period, for any g up to 16.
     - fixed
     - Unit test ``tests/unit/engine`` (g = 8 and 16) passes at commit
       60a1a95. Smoke check ``rtl/engine/smoke/run.py``. Top-level
       scenarios ``adapt`` (81e49c2) and ``convergence``, 200 symbols of
       all 12 beams adapting (``runs/full_sim``, commit 06b6fcd), are
       bit-exact at the pins.
   * - R4
     - medium
     - A single frame-written index cannot mark a frame that fails its CRC
       after its payload is in the slot, so corrupt data enters every beam.
     - A per-slot tag (upper index bits, present and good bits) is written
       after the CRC word and checked at playout. The Gray slot pointer
       steps by one per slot. The join index crosses on a held bus.
     - fixed
     - Model test ``test_crc_errors_zero_their_link_and_drop_after_eight``.
       Unit test ``tests/unit/linkrx`` passes at commit 60a1a95. Top-level
       scenarios ``crc_drop`` (single errors, a drop and rejoin of each
       link) and ``skew_16_errors`` (links 16 samples apart with errors on
       both) are bit-exact at commit 81e49c2, as are the link resets
       ``reset_la`` and ``reset_lb``.
   * - R5
     - medium
     - A committed request is retried after a ``clk_eth`` reset lost the
       response cache and runs twice. An unsigned index compare near the
       wrap fires a timed command 4,352 samples early.
     - Requests carry the host's last epoch, which every ``clk_eth`` reset
       changes. A timed command is accepted only for a signed distance of 1
       to 4,194,304 samples, otherwise refused as late with the index in
       play.
     - fixed
     - Murphi model ``protocol/host_protocol.m`` with variants
       ``host_protocol-1`` to ``-3``. Unit tests ``tests/unit/eth`` and
       ``tests/unit/protocol_cases`` (``host-stray-stale``,
       ``host-first-cycle``) pass at commit 60a1a95, as do
       ``tests/unit/engine`` across the index wrap. Top-level scenario
       ``timed_commands`` (commands across the wrap, a late command, a
       ``COMMIT`` retried across a host port reset and refused as
       ``STALE_EPOCH``) is bit-exact at commit 81e49c2.
   * - R6
     - medium
     - The tone correlator integrates the zeros of a dropped link. With a
       quarter of the window valid the solved gain is 4 times too large,
       and the rejoined elements clip every beam.
     - Valid samples are counted per element and window, and only complete
       windows update a gain.
     - fixed
     - Unit test ``tests/unit/calib_tone`` (a window with link B cut for
       61 periods and one with a single link A period lost, each updating
       only the complete link) passes at commit 5f30e22, and fails with
       incomplete inputs updated in a copy of the RTL. Top-level scenario
       ``tone_windows`` (a window cut by a link B drop and one with a CRC
       error on link A) is bit-exact at commit 5f30e22, and fails against
       a case made by a model that updates incomplete inputs.
   * - R7
     - low
     - The plan's calibration multipliers and engine block RAMs exceed the
       requirements' table without a reason.
     - The engine weight banks moved to LUT RAM, so each engine has the
       table's two block RAMs. The calibration unit time-shares its 12
       multipliers, 224 of 288 cycles a sample (specification, section
       Multiplier schedule).
     - handled
     - Pack of the whole image by ``scripts/pack.sh`` at commit 8495798
       (36 block RAMs, 110 multipliers, section Resources). Place and
       route of the whole image on speed grade 8 has not completed routing,
       so no routed utilization is recorded.
   * - R8
     - high
     - Weights swapped at the symbol boundary act two symbols after their
       gradient, which halves the stable step and misses the convergence
       target at high element SNR.
     - The swap happens D = 128 samples after the boundary, and the window
       covers positions D to 511, so an update acts within the next symbol.
     - fixed for the loop timing, open for the convergence target
     - Model tests ``test_swap_index_and_new_weights`` and
       ``test_adapting_beams_update``, which catches the planted fault
       "swap one symbol late". Top-level scenario ``convergence`` follows
       204 or 205 updates of every beam bit-exact at the pins
       (``runs/full_sim``). The target of 1.5 dB from the optimum is missed
       by every beam of the bit-exact model, and three further attempts
       have not met it (``runs/convergence``).
   * - R9
     - medium
     - The ``clk_dp`` to ``clk_out`` frame-start toggle lands in the
       synchronizer's capture window, so frame starts fall 29 or 31 words
       apart and a 13-beam frame loses its CRC word.
     - A free-running 30-slot counter in ``clk_out`` is phased once after
       reset. Later events only raise ``ALARM``.
     - fixed
     - Unit tests ``tests/unit/outlink`` (the event through the capture
       window at 12 and 13 beams) and ``tests/unit/rephase`` pass at commit
       60a1a95. Top-level scenarios ``toggle_window_12`` and
       ``toggle_window_13`` place frame-start events in two different
       ``clk_out`` cycles and are bit-exact at commit 81e49c2.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 8 21

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - State
     - Test or run
   * - R10
     - medium
     - A fixed even and odd correlation split correlates half of the inputs
       only at chip centres and half only at chip edges. With band-limited
       chips off the sample grid this biases the weights.
     - The correlation set follows sel(m) = m\ :sub:`0` xor m\ :sub:`1`, so
       every input is correlated at both sample phases of a chip equally
       often.
     - fixed
     - Probe windows of ``tests/unit/engine``, which pass at commit
       60a1a95. Model tests ``test_correlation_set_pattern``,
       ``test_every_input_correlated_192_times_at_both_chip_phases`` and
       the slow ``test_chip_phase_alternation_beats_fixed_split``, all
       failing on the planted fault "fixed even and odd split". The
       convergence run shows the fixed split losing on every summary
       figure (``runs/convergence``).
   * - R11
     - high
     - A link that relocks with a different delay joins on the old
       schedule and either never delivers or breaks the latency limit.
     - Every join request is measured against the schedule. A change of
       the later link's arrival beyond 4 cycles re-anchors the schedule,
       skips a gap of 17 indices and steps ``ANCHOR_EPOCH``.
     - fixed
     - Unit test ``tests/unit/relock`` (a restart of link B's digitizer, B
       back 3 samples later and 8 earlier) passes at commit 60a1a95 and
       fails on a timebase without the re-anchor (``MUTANT=tolerance``).
       Unit test ``tests/unit/timebase`` (B relocks three samples later,
       then five earlier) passes at the same commit.
   * - R12
     - medium
     - The output framer keeps its old phase when the timebase re-anchors,
       so the latency changes after the gap.
     - The rephase toggle reaches the framer at once. The framer sends the
       old frames still due, holds over the gap and takes the phase of the
       first period of the new schedule as a reset does, without flushing
       the crossing, so frames continue from J for moves of up to 16
       samples earlier.
     - fixed
     - Unit test ``tests/unit/rephase`` (four re-anchors by half samples,
       moves of 16, 15.5 and 8 samples both ways, 12 and 13 beams) passes
       at commit 501f748 and fails on a framer that is not phased again
       (``MUTANT=no_rephase``). Unit test ``tests/unit/outlink`` passes at
       the same commit. Top-level scenarios ``late_b_10`` and ``late_b_16``
       re-anchor and are bit-exact at commit 212561b.
   * - R13
     - medium
     - A gain update of only some elements rotates them against the
       retained ones by the drift of the tone's common phase.
     - The solve removes the common phase change measured on the updated
       elements before applying.
     - fixed
     - ``tests/model/test_tone.py`` and unit test ``tests/unit/calib_tone``
       (a 30 degree turn of the tone between a complete and a partial
       window) pass at commit 5f30e22, as described in the verification
       plan, section Partial gain update. The unit test fails with E
       forced to (V, 0) in a copy of the RTL. Top-level scenario
       ``tone_windows`` is bit-exact at commit 5f30e22.

Faults found later
==================

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 8 21

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - State
     - Test or run
   * - L1
     - medium
     - Hold and commit indices kept for good are compared with the signed
       rule 2\ :sup:`31` samples (8.7 minutes) later and give the wrong
       order, so a held beam adapts again or adaptation stops.
     - Each index is forgotten once a symbol-done proves it has passed.
     - fixed
     - ``make -C protocol`` (weight commit model) and variant
       ``weight_commit-3``. Unit test ``tests/unit/protocol_cases`` (beams
       0 and 1 across an index jump of half the range) passes at commit
       60a1a95 and fails on copies of the unit that keep either index
       (``MUTANT=hold``, ``MUTANT=commit``).
   * - L2
     - medium
     - A swap or gain apply whose index falls inside a re-anchor gap never
       takes effect if the bank changes only on an equal index.
     - Banks change at the first sample at or after the stated index, in
       the engine and in the calibration unit.
     - fixed
     - Not yet covered. No test places a pending index inside a gap.
   * - L3
     - medium
     - After a link rejoins, the power block of an update can come from
       the outage, in which that link's elements measured zero, while its
       window has them. P is then up to half the true value and the step
       up to twice too large.
     - An update proceeds only when every link with an input in the
       window's mask is joined over both the window and its power block,
       or absent over both. Otherwise it is skipped and counted as one
       with P zero (Weight adaptation, Element power). The first update
       that includes a rejoined link comes from a window that ends 767 to
       1,789 samples after the rejoin. The adaptation unit takes the
       joined bits of the played pairs (``play_joined``), which the top
       level connects to ``raw_status[4:3]`` since commit e34a65b. The
       model and the adaptation unit were changed together, so the
       top-level comparison shows that the two agree, not that either
       follows the rule. The model tests check the rule.
     - fixed
     - Model tests ``test_links.py`` (a rejoin at six code phases and four
       block positions, a drop inside a block, a beam on link A alone, a
       rejoin through the link playout) and
       ``test_rejoin_case_skips_the_block_of_the_outage``, which fails on
       the model before the rule. Unit test ``tests/unit/adapt`` (a link B
       outage and a short link A one) passes at commit 3635411 and fails
       on a copy of the unit without the rule. Top-level scenario
       ``rejoin_adapt`` has one update whose block lies wholly in a link B
       outage and whose window follows the rejoin. Before commit e34a65b
       it failed from the first skipped update's swap (36,018 checks
       passed, 3,580 failed), and it passes in the short list at commit
       46699dc.
   * - C1
     - high
     - A reset of ``clk_ctl`` alone clears the clock monitors' presence
       flags, which reset both link domains. Both receivers return to
       ``HUNT``, and every beam loses its inputs until they relock,
       although the datapath should continue.
     - Presence is no longer cleared by the ``clk_ctl`` reset.
     - fixed
     - Top-level scenario ``reset_ctl`` gave 51 frames of zeros before the
       fix and is bit-exact at commit 81e49c2 (``runs/bringup``).
   * - C2
     - medium
     - A reset of one end returns a toggle source to 0 while the far
       receiver is not yet in its crossing reset. The engine's symbol-done,
       swap response and swap request and the calibration unit's applied
       event then fire once without cause.
     - Toggle sources are never reset, in the calibration unit and, since
       commit e245b1f, in the engine.
     - fixed
     - Unit test ``tests/unit/calib`` (the applied count across a
       ``clk_dp`` reset) passes at commit 60a1a95. The engine's smoke run
       with a ``clk_dp`` reset after sample 1,300 (seed 1, g = 8) gave a
       second symbol-done for symbol 0x7FFFFA before commit e245b1f, and
       one symbol-done for each symbol at commit 60a1a95. It does not count
       a repeat as an error. The
       top-level reset scenarios are bit-exact outside the reset gap.
   * - C3
     - medium
     - The same window on every ``cdc_bus`` whose receiver clock is slower
       than its source: a source reset delivers a word of zeros. A timed
       command in flight is answered as accepted at index 0, and a link
       reset can deliver a join request for index 0.
     - The request toggle is never reset, and the source sends only once it
       has seen the destination out of reset (commit 85a62cd).
     - fixed
     - The bus checks of ``tests/unit/common`` pass at commit 60a1a95, as
       do the link receiver, output link, calibration and Ethernet port
       unit tests.
   * - C4
     - medium
     - ``async_fifo``: a reset of one end shows the far end a pointer
       that jumps back before its own crossing reset arrives, so it reads
       stale entries.
     - Each end clears its pointer only once it sees the far end in reset,
       and starts only after the far end's pointer is seen cleared (commit
       85a62cd).
     - fixed
     - The FIFO checks of ``tests/unit/common`` pass at commit 60a1a95.
   * - C5
     - low
     - ``cdc_toggle_rx`` reports an event in the first cycle after its
       reset when the input changed two cycles before the reset ended.
     - The receiver ignores the first cycle after a reset (commit
       85a62cd).
     - fixed
     - The toggle checks of ``tests/unit/common`` pass at commit 60a1a95.
   * - C6
     - medium
     - ``cdc_reset_bridge``: a second short reset of one end during the
       acknowledge of the first lets that end leave reset before the far
       end has acknowledged.
     - A reset during a handshake gets a handshake of its own, and both
       ends are held four cycles past it (commit 85a62cd). The service
       bound is derived in the specification's Reset bridge section. The
       two later complaints, a request in the edge where the previous
       crossing reset ends and service beyond 64 cycles at 3.3:1, were
       faults of the checker, which was rewritten at commit 2dc0892.
     - fixed
     - Unit test ``tests/unit/common`` passes at commit 202b794 (547,476
       checks on six seeds) with the bridge held to its rule and service
       bound, end a or end b the slower by up to 3.3:1, and second
       requests swept up to and past the fall of the first. Its
       ``MUTANT=flag_drop`` (fault F003) fails on seeds 2, 4 and 6 and
       ``MUTANT=early_release`` on every seed.
   * - C7
     - low
     - The link state (``HUNT`` 00, ``COUNT`` 01, ``LOCKED`` 11) crosses to
       ``clk_dp`` on two-flop synchronizers, so a drop from ``LOCKED`` to
       ``HUNT`` can read as 01 or 10 for one cycle in the link register and
       the LEDs.
     - The interface specification states that the link states are
       sampled status and can show a mixed value for one read.
     - handled
     - not yet covered
   * - C8
     - medium
     - A reset of a link domain alone clears the slot pointer before the
       ``clk_dp`` end is held, so the timebase can count the arrival of a
       frame that has not come.
     - The pointer is cleared only once the ``clk_dp`` end is held (commit
       85a62cd).
     - fixed
     - Unit test ``tests/unit/linkrx`` passes at commit 60a1a95. Top-level
       scenarios ``reset_la`` and ``reset_lb`` are bit-exact outside the
       reset gap at commit 81e49c2.

Review of the adaptation change
===============================

The pilot-reference loop was replaced by the decision-directed loop of the
Weight adaptation section, and the changed plan was reviewed once more in
the same way. The figures of the convergence rows are in the convergence
run record with the command and commit of each run.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 8 21

   * - #
     - Severity
     - Failing case
     - Fix, or reason for none
     - State
     - Test or run
   * - A1
     - high
     - The resource table held the requirements' 51,400 LUTs (61 %) while
       the image measured 64,466 (77 %) before the loop change, which only
       adds logic, and 13 beams start at 67,866 or more (81 %).
     - The resource table gives the measured figure beside the estimate.
       Units well above their estimate have their cause found and are made
       smaller where no function is lost. A 13-beam projection is kept, and
       the new engine is timed alone on grade 7 before integration.
     - open
     - The engine with the loop, alone out of context
       (``scripts/ooc/engine.sh SPEED SEED 8`` at commit 0460698): 4,496
       LUT4, 3,852 flip-flops, 7 block RAMs and 8 multipliers, 168.0 to
       171.9 MHz on grade 8 and 143.7 to 145.6 MHz on grade 7, against
       3,358 LUT4 and 2 block RAMs before the loop. The image without the
       loop packs at 71,025 LUT4 (84.9 %) at commit c37eead, so twelve such
       engines put it near 84,700 and thirteen near 89,200, above the
       device's 83,640. The engines must share logic before the loop is
       integrated; the breakdown and the sharing options are in the engine
       section at commit e301eae.
   * - A2
     - high
     - The floating-point prototype passed 141 of 144 beams, worst 2.05 dB
       on the stronger user's beams at 30 dB, where the excess error must
       stay below about 1.3e-6 of the output power, and the register widths
       add error.
     - The bit-exact model carries the loop with the RTL's widths and a
       settling stage. Its settings were chosen on geometries outside the
       verdict set and outside three held-out geometries. Three attempts
       are recorded: the gentle start stage against noise that the first
       windows leave in the noise subspace, the slower data gain against
       decision errors, and the shorter start against beams that begin
       near 0 dB SINR.
     - handled in the model, RTL not built yet
     - ``make convergence`` passes at commit 33073fa: 144 of 144 verdict
       beams within 1.5 dB (worst 0.84 dB) and 144 of 144 beams of the
       held-out geometries 7 to 9 (worst 1.11 dB), which the first two
       attempts had missed on 5 and 1 beams (``runs/convergence``). The
       slow test ``test_every_beam_within_limit_after_200_symbols`` runs the
       same scenarios.
   * - A3
     - medium
     - A user whose data arrives 1 dB above its pilot leaves an unmatched
       part 24.8 dB below its output, and least squares then loses 1.6 dB
       on a 55 dB beam.
     - A learned real data gain γ scales the decisions, driven by the error
       against the decision part (F sums, adders only).
     - open
     - Robustness run ``data-level`` with data 3 dB above and below the
       pilot (``python3 -m wairoa_model.robustness data-level``) misses at
       commit 8e3b4f1: γ moves too slowly at 2\ :sup:`-6` a window and
       reaches 1.11 to 1.14 of 1.41, worst gap 13.8 dB at 30 dB element
       SNR. A faster γ that learns only from reliable windows reached 1.40
       but missed a held-out convergence beam and was reverted (commit
       2163e43).
   * - A4
     - medium
     - With equal pilot and data power the user's gain is g/2 with
       decisions off and g with them on, so the level steps by 6 dB when
       the gate changes.
     - While the gate is closed the pilot coefficients carry 1 + γ²
       (Coefficients), so the level is the same in both states. A closed
       gate puts the data channel back into the error, which costs the SINR
       of a converged beam, so the host holds a converged beam instead of
       clearing its decision enable.
     - handled for the level, open for the SINR
     - Robustness run ``gate`` at commit 8e3b4f1: the level stays within
       1.8 dB, the gap reaches 25.5 to 33.2 dB at 30 dB element SNR while
       the gate is closed. Model test
       ``test_coefficients_hold_the_output_level``.
   * - A5
     - high
     - Link B drops, the A half adapts to its own 16-element solution and
       the halves rejoin 33 dB below the optimum, or π apart after 0.5 s at
       1 Hz.
     - The whole vector is saved at the drop, the present half adapts, the
       taps and γ hold, and at the rejoin the saved vector is committed
       turned by the present half's phase and then turned onto the
       reference by three realignment updates. The schedule restarts at the
       settling stage, not the accelerated one, because the runs showed up
       to 2.5 dB of loss from the accelerated restart. A beam must be back
       within 1 ms of the rejoin index.
     - handled in the model, RTL not built yet
     - Robustness run ``outage`` (1 ms, 100 ms and 1 s at both element
       SNRs with ±1 Hz offsets), model test
       ``test_outage_saves_the_vector_and_the_rejoin_restores_it_turned``.
       The image model and the top-level cases still follow the RTL's
       pilot loop, so no top-level case exercises the save and rejoin yet.
   * - A6
     - low
     - The beam sum and the correlation take every multiplier cycle of the
       engine, so the error power has none, and the risk table relied on
       the removed capture RAM.
     - The error power comes from two 10-bit LUT squarers on the rounded
       error, and the correlated inputs wait in one block RAM.
     - handled in the engine of commit 0460698, not yet in the image
     - The engine alone out of context at commit 0460698: the error power
       runs on two 10-bit LUT squarers, and the correlated inputs wait in
       one block RAM, with every path at four LUT levels or fewer
       (``scripts/ooc/engine.sh``); unit test 43,192 checks against the
       model.
