Calibration
===========

The calibration unit sits between the timebase playout and the crossbar. It
multiplies every raw element by its complex gain, measures the power of
every calibrated element for the adaptation unit, and estimates the gains
from the calibration tone relayed through every element channel. The
datapath runs in ``clk_dp`` and the registers in ``clk_ctl``.

Gain correction
---------------

The unit takes the raw pair bus, one pair per active cycle, and gives the
crossbar bus of the Datapath section exactly 5 ``clk_dp`` cycles later, with
the same pair number and index. Each cycle corrects element ``i`` of both
links with the formula of the Datapath section on six multipliers, three
per element, and the last stage rounds and saturates.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - ``raw_valid``, ``raw_pair``, ``raw_index``
     - 1, 4, 32
     - ``clk_dp``
     - raw pair bus from the timebase playout
   * - ``raw_data``
     - 48
     - ``clk_dp``
     - A I, A Q, B I, B Q of 12 bits each, absent elements zero
   * - ``raw_delivered``
     - 2
     - ``clk_dp``
     - link A (bit 1) and link B (bit 0) delivered the sample in play
   * - ``xb_valid``, ``xb_pair``, ``xb_index``, ``xb_data``
     - 1, 4, 32, 64
     - ``clk_dp``
     - crossbar bus
   * - ``reg_*``
     - 
     - ``clk_ctl``
     - register bus, 0x2000 to 0x2FFF
   * - ``power_address``
     - 6
     - ``clk_ctl``
     - bank (bit 5) and input ``s`` (bits 4 to 0)
   * - ``power_data``
     - 32
     - ``clk_ctl``
     - Pw of that bank and input, one cycle after the address
   * - ``power_tag_valid``, ``power_tag_block``
     - 2, 2 × 23
     - ``clk_ctl``
     - per bank, the block it holds and whether that block was complete

Gain banks
~~~~~~~~~~

The staged gains are held in ``clk_ctl``. The applied gains are held in two
banks of LUT RAM that are written from ``clk_ctl`` and read in ``clk_dp``,
one bank live and one spare. Each bank entry holds the gain and the upper
18 bits of the sum of its two rails, which the correction needs. A
``GAIN_APPLY`` at index ``n`` copies all 32 staged gains into the spare
bank, a pair a cycle, and sends ``n`` to ``clk_dp`` in the cycle of the last
bank write, 19 cycles after the copy starts. There it is checked as
described under Timed command check. When accepted, the banks swap at pair
0 of the first sample whose index is at or after ``n``, which is sample
``n`` itself while the indices are consecutive, so every pair of sample
``n`` is corrected with the new gains.

The swap is reported back to ``clk_ctl`` by a toggle, which ends the
pending state. The toggle can arrive before the answer of the check, or in
the same cycle, when the swap follows the acceptance closely. The answer
therefore sets the pending state only while the toggle still shows the
level that it had when the request left, so every order of the two
crossings ends it. A second apply is refused with status 1 while one is
pending, so the spare bank is never written while it can still go live.

Timed command check
~~~~~~~~~~~~~~~~~~~

``GAIN_APPLY``, ``TONE_START`` and the adaptation unit's ``HOLD_SET`` and
``HOLD_CLEAR`` each pass through a timed command check of their own
(``timed_command_check``). The index ``n`` and the payload cross to
``clk_dp`` on a held bus, and the answer with ``now`` and the late flag
returns on another. The unit gives the check a start strobe, high in one
cycle of every played sample, and ``now``, a register that takes the
index of the sample in the cycle after its strobe.

In the cycle in which the command arrives (cycle 0) the check registers
n - now, and in cycle 1 it decides. A strobe in cycle 0 or cycle 1 belongs
to a sample that this difference does not yet include, so the check then
starts again in cycle 2, with that sample in ``now``, and decides in cycle
3. Played periods are at least 24 cycles apart, so the second check always
decides. The acceptance reaches the acting unit in cycle 2, or in cycle 4
after a second check. Every sample whose strobe came before the cycle of
the acceptance is counted in ``now``, and a command whose sample ``n`` is
among them is refused as late. A unit that acts on every sample whose
strobe comes in or after the cycle of the acceptance therefore takes an
accepted command at pair 0 of sample ``n`` and never a sample later. Each
unit's strobe is placed to meet this.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Command
     - Strobe and ``now``
     - Acting unit
   * - ``GAIN_APPLY``
     - pair 0 on the raw pair bus, index from the same bus
     - the bank swap at pair 0 on the input register, a cycle after the
       raw pair bus, armed a cycle after the acceptance
   * - ``TONE_START``
     - as ``GAIN_APPLY``
     - the window decision on pair 0 of the input register, armed in the
       cycle of the acceptance
   * - ``HOLD_SET``, ``HOLD_CLEAR``
     - pair 0 on the raw pair bus (the adaptation unit's play bus), index
       from the same bus
     - the hold view at pair 0 of the same bus, which counts a command
       accepted in that cycle (Beam output link, Hold view)

Seen on the raw pair bus, ``now`` is the index of the last sample whose
pair 0 came no later than the cycle after the command reached the check.
``tests/unit/timed_check`` moves pair 0 of ``n`` over every cycle from 24
cycles after that arrival to 2 cycles before it, for each of the three
commands, and checks ``now``, the status, the sample at which the command
takes effect and, for ``GAIN_APPLY``, the end of the pending state.

Element power
-------------

Element power follows the Element power section of Weight adaptation. In
every active cycle exactly one element of the pair belongs to the
correlation set of the block position, element ``i`` of link A when the
set bit of position ``k`` mod 512 equals bit 3 of the pair number, and
element ``i`` of link B otherwise. One complex square a cycle on two
multipliers therefore measures every element on its 256 samples. The
squares of an element are summed in a 40-bit accumulator in LUT RAM, which
restarts at the element's first sample of the block (position 0 or 1) and
is written out, shifted right by 8, at its last (position 510 or 511).

The results go to two banks selected by bit 0 of the block number ``B``.
The adaptation unit needs the block that ended between 256 and 767 samples
before its symbol, and the next write to the same bank comes 512 samples
after that block, so two banks serve every beam. A bank is written only
during the last two samples of its block.

A block is complete when the unit has seen every one of its 512 indices in
order, starting at position 0. After each block the unit sends the block
number and the complete flag to ``clk_ctl`` as the bank's tag. An update
whose symbol needs block ``B`` uses it only when the tag of bank ``B`` mod 2
holds ``B`` and is complete. Otherwise the update is skipped and counted as
skipped by the arithmetic. This happens only for the first blocks after a
reset, or after a gap in the played indices. A block is complete whatever
the joined state of the links, and the adaptation unit compares the links'
state over the block with their state over the window itself, as stated
in the Element power section of Weight adaptation.

A copy of both banks, written alongside, serves the ``POWER_s`` registers,
so register reads never delay the adaptation unit.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``clk_dp`` alone
     - the live gains return to 1.0 until the next accepted apply; the
       accumulators restart and no block is complete before the next
       position 0; a pending apply is cancelled
   * - ``clk_ctl`` alone
     - the staged gains return to 1.0 and the counters clear; a pending
       apply is cancelled, because the spare bank would otherwise be
       refilled while still due to go live; the live gains stay
   * - either
     - the crossing of apply, answer and tags is held in reset on both
       sides until both have acknowledged, and both power tags read
       incomplete until the next block

Tone estimator and gain solve
-----------------------------

The estimator correlates every raw element ``a``\ :sub:`s` with a
numerically controlled oscillator (NCO) at the calibration tone frequency
over a window of ``L`` samples that starts at an index set by a timed
command:

    r\ :sub:`s` = Σ a\ :sub:`s`\ [k] conj(n[k])

Raw rather than calibrated samples are correlated, so the result does not
depend on the gains in use. The gain solve in ``clk_ctl`` then turns the
correlations of the complete elements into new gains, stages all 32 gains
and applies them together at a stated index.

Oscillator
~~~~~~~~~~

The NCO phase is a function of the sample index alone, so the model
reproduces it exactly and every window is on one phase reference. With
``F`` the 24-bit value of ``TONE_FREQ`` and the low 24 bits of the index
``k``:

    θ[k] = (F k + 2\ :sup:`14`) mod 2\ :sup:`24`,   a[k] = θ[k] >> 15

    n[k] = COS[a] + j SIN[a]

``COS[a]`` and ``SIN[a]`` are round(32767 cos(2π a / 512)) and
round(32767 sin(2π a / 512)), rounded half away from zero, held in one
block RAM of 512 words. The tone frequency is ``F`` × 4.096 MHz / 2\
:sup:`24` (0.244 Hz a step), and a value of ``F`` at or above 2\ :sup:`23`
is a negative frequency. The 2\ :sup:`14` term rounds the phase to the
nearest table entry. The phase product ``F k`` is formed bit-serially, two
bits of ``k`` a cycle, in the 12 cycles after pair 0 of the sample.

Correlation
~~~~~~~~~~~

With ``x`` and ``y`` the I and Q of a raw element and ``c`` and ``d`` the
NCO values of its sample, each sample adds to the element's two
accumulators

    Re += k\ :sub:`1` - k\ :sub:`3`,   Im += k\ :sub:`1` - k\ :sub:`2`

    k\ :sub:`1` = c (x + y),   k\ :sub:`2` = x (c + d),   k\ :sub:`3` = y (c - d)

which is exactly ``a conj(n)`` on three products. Every term of one sample
is below 2\ :sup:`27` in magnitude, so the 44-bit accumulators hold a
window of up to 2\ :sup:`16` samples without overflow. A sample that its
link did not deliver is played as zero and adds nothing.

Four multipliers carry the correlation. Lane ``m`` (0 to 3) owns pairs
``4m`` to ``4m + 3`` of both links, eight elements. The pairs of a sample
are written into the lane's double-buffered LUT RAM as they arrive, and
the lane runs its 24 products in the 24 cycles from cycle 16 after pair 0,
element by element (A before B, lower pair first) and ``k``\ :sub:`1`,
``k``\ :sub:`2`, ``k``\ :sub:`3` in turn. The run of one sample therefore
overlaps the arrival of the next, which writes the other buffer. This
relies on played periods being at least 24 ``clk_dp`` cycles apart, which
the timebase schedule gives.

Multiplier schedule
~~~~~~~~~~~~~~~~~~~

The unit has 12 multipliers, 288 multiplier cycles a sample.

.. list-table::
   :header-rows: 1

   * - Use
     - Multipliers
     - Cycles a sample
     - Products a sample
   * - gain correction, three per element, two elements a pair
     - 6
     - 16
     - 96
   * - tone correlation, four lanes
     - 4
     - 24
     - 96
   * - element power, one complex square a pair
     - 2
     - 16
     - 32
   * - total
     - 12
     -
     - 224 of 288

The correction uses ``a``\ :sub:`i` (g\ :sub:`i` + g\ :sub:`q`),
g\ :sub:`i` (a\ :sub:`q` - a\ :sub:`i`) and g\ :sub:`q` (a\ :sub:`i` +
a\ :sub:`q`), whose sums and differences give exactly the four-product
result. The 19-bit gain sum is held in the gain banks beside the gain, as
its upper 18 bits, and its low bit adds ``a``\ :sub:`i` once more in the
final adder, because the multiplier takes 18-bit operands.

Window
~~~~~~

A write of ``n`` to ``TONE_START`` is a timed command under the rule of the
register bus, answered like ``GAIN_APPLY``. It carries ``TONE_FREQ`` and
``TONE_LENGTH`` (``L`` = 2\ :sup:`w`, ``w`` from 8 to 16) to ``clk_dp``.
At pair 0 of every played sample with index ``k``, ``d`` = (k - n) mod 2\
:sup:`32` decides:

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Action
   * - armed
     - ``d`` < ``L``
     - the window opens, the sample is its first (accumulators restart)
   * - armed
     - ``L`` ≤ ``d`` < 2\ :sup:`31`
     - the window closes with no sample
   * - open
     - ``d`` < ``L``
     - the sample is accumulated
   * - open
     - otherwise
     - the window closes

The indices are normally consecutive, so the window holds exactly samples
``n`` to ``n + L - 1`` and closes at ``n + L``. It closes after the last
run has been accumulated. A window is closed only by a played sample, so a
playout that stops leaves it open until playout resumes. A window that
closes with no sample sends both counts as zero, so U is empty and nothing
is staged or applied. Its accumulators still hold the window before.

Over the window the estimator counts, per link, the samples that the link
delivered, meaning that the link was joined and the frame of that index
was in the deskew buffer with a matching tag and a good CRC. The timebase
gives this as ``raw_delivered``, one bit per link, constant over the
period. Every element of a link is valid on exactly the same samples, so
the count of element ``s`` is the count of its link. An element is
complete when its count is ``L``.

When the window closes, ``clk_dp`` sends the two counts, the live bank and
whether the live gains are the unity gains of a reset to ``clk_ctl``,
where the solve starts. The accumulators are read by ``clk_ctl`` through
their LUT RAM read port, whose address is taken from ``clk_ctl`` while no
window is open. No window can open again before the solve has finished,
so these reads see static data.

Gain solve
~~~~~~~~~~

The solve works on integers. ``>>`` is an arithmetic shift (floor),
``sgn`` and ``|·|`` act on each rail, and every division truncates towards
zero. For element ``s`` with accumulators Re and Im, ``g`` its gain in use
at the last sample of the window (I and Q, 18 bits, 32768 = 1.0) and ``V``
the value of ``TONE_LEVEL``:

1. R̄\ :sub:`s` = (Re >> w, Im >> w), 28 bits each.
2. U is the set of complete elements with R̄\ :sub:`s` not zero on at least
   one rail. If U is empty, nothing changes.
3. ρ = Σ\ :sub:`s∈U` g\ :sub:`s` R̄\ :sub:`s` (complex, exact, 51 bits).
   If ρ is zero, nothing changes.
4. ρ̃ = ρ >> v, with ``v`` the smallest shift that brings both rails into
   -2\ :sup:`15` to 2\ :sup:`15` - 1, and m = isqrt(ρ̃\ :sub:`i`\ :sup:`2`
   + ρ̃\ :sub:`q`\ :sup:`2`), the integer square root rounded down.
5. E = sgn(ρ̃) (\|ρ̃\| V / m), the common phase as a phasor of magnitude
   about ``V``.
6. For every ``s`` in U, R̃ = R̄\ :sub:`s` >> t with ``t`` the smallest shift
   that brings both rails into -2\ :sup:`15` to 2\ :sup:`15` - 1,
   D = R̃\ :sub:`i`\ :sup:`2` + R̃\ :sub:`q`\ :sup:`2`, P = E conj(R̃) and

       G = sgn(P) min(\|P\| 2\ :sup:`28` / (D 2\ :sup:`t`), 2\ :sup:`17` - 1)

7. Every ``s`` outside U keeps ``g``\ :sub:`s`.

Step 6 is g' = C e / r of the design with C = V, the unit phasor
e = ρ / \|ρ\| and r = R̄ / 2\ :sup:`15`. The calibrated tone of an updated
element then has amplitude ``V`` in crossbar units and the phase of ρ. The
phase of a complex target would cancel in C e, because ρ is formed with
conj(C), so only its magnitude is set. ρ is the calibrated tone of the
updated elements, summed with the gains in use, so its phase is the common
phase of the array under those gains. Updated and retained gains therefore
share one phase reference, and a full update moves the common phase only
by the drift of the tone since the last solve. Without the factor, a
partial update would rotate the updated elements against the retained
ones by that drift, and every beam that mixes them would lose gain until
its weights re-adapted. The factor aligns the two sets only when the
retained gains and the previous gains of the updated elements were solved
together, so the first window after power-up or after gains were written
by the host must be complete for every element that is to be used.

Only complete windows update a gain. This prevents the failure in which a
dropped link's zeros fill a quarter of the window, the correlation reads a
quarter of the amplitude, and the solved gain is four times too large,
which then clips every beam that selects the rejoined elements. An
element that is incomplete keeps its gain, and ``TONE_UPDATED`` and the
link counts report it.

The solve writes all 32 staged gains, so staged values written by the
host since the last apply are replaced, and then applies them by the
timed apply of the gain banks at index n + L + ``TONE_DELAY``, checked
against the index in play exactly as a ``GAIN_APPLY`` is. A late apply
leaves the solved gains staged and is reported. While a window is armed,
open or solving, ``GAIN_APPLY`` is refused with status 1, and
``TONE_START`` is refused with status 1 while an apply is pending, so the
gains in use are constant over every window. Staged gain writes and the
tone settings are refused with status 1 over the same span.

Arithmetic
~~~~~~~~~~

The solve runs on one bit-serial multiply-accumulate (a cycle to load the
multiplicand and 18 cycles a product, 18-bit signed by 28-bit signed into
48 bits), one restoring divider (two cycles a quotient bit, so that its
62-bit compare is registered, 36 cycles) and one digit-by-digit square
root (16 cycles), all in LUTs and flip-flops, because the 12 multipliers
are taken in ``clk_dp``. The shift by ``w`` takes one cycle for the first
8 bits and one a bit after that, the normalizing shifts by ``v`` and ``t``
two cycles a bit because their range check is registered, and the factor
2\ :sup:`t` of the divisor one cycle a bit.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_ctl`` cycles, at most
   * - load and scale of one element (steps 1 and 2)
     - w - 3
   * - ρ, per element of U (four products)
     - 84
   * - ρ, per element outside U
     - 2
   * - E (steps 4 and 5)
     - 247
   * - per element of U, step 6 (normalize, two squares, 2\ :sup:`t`, four
       products, two divisions), after its load
     - 237
   * - per element outside U, step 7
     - 2

A full update of 32 elements with ``w`` = 16 therefore takes at most
11,354 ``clk_ctl`` cycles (231 µs, 946 samples), and the apply request
adds about 30 more. ``TONE_DELAY`` must be at least 1,024 for every window
to be applied in time, and its reset value is 2,048. The longest solve of
the unit test, a full update with ``w`` = 10, took 10,744 cycles against
a bound of 10,970 for that length.

Reports
~~~~~~~

``TONE_STATUS`` gives the state and the outcome of the last window, and
``TONE_R_I_s`` and ``TONE_R_Q_s`` give R̄\ :sub:`s` of the last closed
window, read from the accumulators while no window is open. The registers
are listed in the calibration register map.

The reports of a window are the outcome bits of ``TONE_STATUS``,
``TONE_COUNT_A``, ``TONE_COUNT_B``, ``TONE_UPDATED``, ``TONE_APPLY``,
``TONE_E_I`` and ``TONE_E_Q``. They are read from report registers, which
are loaded together in the first cycle after the window, its solve and the
apply of its gains have ended, and ``BUSY`` is held for that cycle. A read
while ``BUSY`` is set therefore returns the reports of the window before,
and the new reports are in place when ``BUSY`` reads clear. A window ended
by a reset changes only the outcome bits of ``TONE_STATUS``.
``TONE_WINDOWS`` and ``TONE_PARTIAL`` count when a window closes.

Estimator resets
~~~~~~~~~~~~~~~~

A reset of either domain holds the estimator's crossings in reset on both
sides until both have acknowledged. A ``clk_dp`` reset closes an armed or
open window without a result. The ``clk_ctl`` side then sees the crossing
reset, ends the window and sets ``ABORTED``. A ``clk_ctl`` reset returns
``TONE_FREQ``, ``TONE_LENGTH``, ``TONE_LEVEL``, ``TONE_DELAY`` and the
reports to their reset values and abandons a solve in progress without
staging or applying anything.

Resources and timing
--------------------

The unit alone was synthesized and placed and routed out of context on the
LFE5U-85F, speed grade 8, with both clocks constrained to 131 MHz
(``scripts/ooc/calib_ooc.sh 8 1 2`` and ``scripts/ooc/calib_ooc.sh 8 3 4``
on the RTL of commit 5f30e22). The aim for ``clk_dp`` is 131 MHz. The
same aim is kept for ``clk_ctl``, although a third above its 49.152 MHz
would be 65.5 MHz.

.. list-table::
   :header-rows: 1

   * - Resource
     - Gain correction and power only (commit c4428fc)
     - With the tone estimator and gain solve
   * - LUT4
     - 940
     - 4,251
   * - CCU2C
     - 257
     - 873
   * - TRELLIS_DPR16X4
     - 76
     - 224
   * - TRELLIS_FF
     - 1,967
     - 5,097
   * - DP16KD
     - 2 (power banks)
     - 3 (power banks, NCO table)
   * - MULT18X18D
     - 10
     - 12 (6 correction, 4 correlation, 2 power)

The tone adds about 3,310 LUT4, and the unit is 1,251 above the 3,000
estimated for it. Synthesized alone, the gain solve takes 1,631 LUT4 and
263 CCU2C and the estimator 775 LUT4 and 248 CCU2C. The rest is the register port
and its tone registers, the second timed command check and result
crossing, the gain sum in the banks and the ``clk_ctl`` copy of the banks
for the solve. The solve is wide because its operands are, up to 52 bits
for ρ and 62 bits in the divider, and because every step is bit-serial on
registers that many sources load. Folding the sums of two products into
the multiplier's accumulator and shifting the divisor one bit a cycle
took the solve from 1,887 to 1,570 LUT4, and the registers added
later for ``clk_ctl`` timing brought it back to 1,631.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_dp`` Fmax
     - ``clk_ctl`` Fmax
   * - 1
     - 143.5 MHz
     - 153.8 MHz
   * - 2
     - 133.2 MHz
     - 135.9 MHz
   * - 3
     - 142.7 MHz
     - 139.5 MHz
   * - 4
     - 142.8 MHz
     - 144.0 MHz

The first routed version missed both clocks, at 120.7 to 121.4 MHz for
``clk_dp`` and 121.7 to 122.5 MHz for ``clk_ctl`` on seeds 1 and 2. The
``clk_dp`` path ran from the window state through the accumulator read
address, the LUT RAM read and the 44-bit adder into the LUT RAM write,
and the window's 32-bit distance fed its decision in the same cycle. The
accumulators are now read a cycle before the write and the distance is
registered. The ``clk_ctl`` path was the divider's 62-bit compare into the
quotient and remainder, which now takes two cycles a quotient bit. Later
seeds found five more ``clk_ctl`` paths, from 111.3 to 128.7 MHz: the
solve state through the operand decode into the 48-bit multiplicand, the
52-bit range check of the normalizing shift into x and y, the idle logic
of the start command's crossing into the register answer, the staged
gain LUT RAM read through its set bit into the copy and answer registers,
and the accumulator read and lane select into x and y. The multiplicand
is now loaded in a cycle of its own from a registered select, the range
check is registered, the start is accepted on a registered ready, and the
staged and accumulator reads are registered before use.

The register port reads staged gains through a register, fills the spare
bank from registered staged values and answers a ``POWER_s`` read through
one more register after the block RAM. Without the first two registers
the LUT RAM read fed the answer multiplexer directly and ``clk_ctl``
reached only 119.9 to 131.3 MHz in the unit without the estimator.

The window report registers and the second check of the timed command
checks were measured with the same script on seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - RTL
     - LUT4
     - TRELLIS_FF
     - ``clk_dp`` Fmax
     - ``clk_ctl`` Fmax
   * - commit 5da2fab
     - 4,236
     - 5,108
     - 142.6, 143.0 MHz
     - 133.7, 143.6 MHz
   * - commit 2751863
     - 4,207
     - 5,246
     - 142.9, 150.0 MHz
     - 150.5, 149.5 MHz

The 138 added flip-flops are the six report registers and the check's
state. CCU2C, LUT RAM, block RAM and multipliers are unchanged.
