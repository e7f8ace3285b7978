Element calibration
-------------------

The calibration unit has its registers at 0x2000 in ``clk_ctl``. Gains are
staged by writes and take effect together through the timed
``GAIN_APPLY`` command, as described under Calibration in the design
specification. Element powers are read from the copy that the unit keeps
for the registers, so reading them never delays the adaptation unit.

An offset that is not listed and a write to a read-only register are
answered with status 3.
Counters are 32 bits, wrap, and are cleared by a reset of ``clk_ctl``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Meaning
   * - 0x000 + 2s
     - ``GAIN_I_s``
     - RW
     - 17:0
     - staged gain of input ``s``, I, read sign-extended
   * - 0x001 + 2s
     - ``GAIN_Q_s``
     - RW
     - 17:0
     - staged gain of input ``s``, Q, read sign-extended
   * - 0x040
     - ``GAIN_APPLY``
     - W timed, R
     - 31:0
     - write: apply the staged gains at index ``n``; read: ``n`` of the last
       accepted apply
   * - 0x041
     - ``GAIN_STATUS``
     - R
     - 0
     - an accepted apply has not yet taken effect
   * - 0x042
     - ``GAIN_APPLIED``
     - R
     - 31:0
     - applies that have taken effect
   * - 0x043
     - ``GAIN_LATE``
     - R
     - 31:0
     - applies refused as late
   * - 0x080 + s
     - ``POWER_s``
     - R
     - 31:0
     - Pw of input ``s`` in the most recent block that the unit finished
   * - 0x0A0
     - ``POWER_BLOCK``
     - R
     - 31
     - that block was complete
   * -
     -
     -
     - 22:0
     - its block number ``B``
   * - 0x0B0
     - ``TONE_FREQ``
     - RW
     - 23:0
     - NCO phase step ``F``, 4.096 MHz / 2\ :sup:`24` a step
   * - 0x0B1
     - ``TONE_LENGTH``
     - RW
     - 4:0
     - ``w``, 8 to 16, window of 2\ :sup:`w` samples (reset 12)
   * - 0x0B2
     - ``TONE_LEVEL``
     - RW
     - 14:0
     - ``V``, 1 to 32,767, calibrated tone amplitude (reset 8192)
   * - 0x0B3
     - ``TONE_DELAY``
     - RW
     - 15:0
     - samples from the window's end to the apply of its gains, 1 to
       65,535 (reset 2048)
   * - 0x0B4
     - ``TONE_START``
     - W timed, R
     - 31:0
     - write: open a window at index ``n``; read: ``n`` of the last accepted
       start
   * - 0x0B5
     - ``TONE_STATUS``
     - R
     - 0
     - ``BUSY``, a window is armed, open or solving
   * -
     -
     -
     - 1
     - ``UPDATED``, the last window staged gains and its apply was accepted
   * -
     -
     -
     - 2
     - ``LATE``, the apply of the last window was refused as late
   * -
     -
     -
     - 3
     - ``ABORTED``, the last window was ended by a reset
   * -
     -
     -
     - 4
     - ``NO_TONE``, U or ρ of the last window was empty or zero
   * -
     -
     -
     - 13:8
     - number of elements in U of the last window
   * - 0x0B6
     - ``TONE_COUNT_A``
     - R
     - 16:0
     - samples delivered by link A in the last window
   * - 0x0B7
     - ``TONE_COUNT_B``
     - R
     - 16:0
     - samples delivered by link B in the last window
   * - 0x0B8
     - ``TONE_UPDATED``
     - R
     - 31:0
     - bit ``s`` set when input ``s`` was in U of the last window
   * - 0x0B9
     - ``TONE_APPLY``
     - R
     - 31:0
     - index ``n + L + TONE_DELAY`` of the last solve's apply
   * - 0x0BA
     - ``TONE_E_I``
     - R
     - 16:0
     - E of the last solve, I, read sign-extended, 0 when ``NO_TONE`` is set
   * - 0x0BB
     - ``TONE_E_Q``
     - R
     - 16:0
     - E of the last solve, Q, read sign-extended
   * - 0x0BC
     - ``TONE_WINDOWS``
     - R
     - 31:0
     - windows closed
   * - 0x0BD
     - ``TONE_PARTIAL``
     - R
     - 31:0
     - windows closed with at least one incomplete element
   * - 0x0C0 + 2s
     - ``TONE_R_I_s``
     - R
     - 27:0
     - R̄ of input ``s`` in the last closed window, I, read sign-extended
   * - 0x0C1 + 2s
     - ``TONE_R_Q_s``
     - R
     - 27:0
     - R̄ of input ``s``, Q

The staged gains read 1.0 (I 32768, Q 0) after a reset of ``clk_ctl``
until they are written. ``POWER_s`` and ``POWER_BLOCK`` can change between
two reads, once every 512 samples, so a host that needs one block reads
``POWER_BLOCK`` before and after the powers.

A write to ``TONE_FREQ``, ``TONE_LENGTH``, ``TONE_LEVEL`` or ``TONE_DELAY``
while ``BUSY`` is set, a write of ``TONE_LENGTH``, ``TONE_LEVEL`` or
``TONE_DELAY`` outside its stated range, a staged gain write while
``BUSY`` is set, and a read of ``TONE_R_I_s`` or ``TONE_R_Q_s`` while
``BUSY`` is set are answered with status 1 and change nothing.
``TONE_FREQ`` takes bits 23:0 of the write. A ``TONE_R`` read is answered
within w + 8 ``clk_ctl`` cycles. ``TONE_START`` is answered as
``GAIN_APPLY`` is, and also with status 1 while ``BUSY`` is set or an apply
is pending. ``GAIN_APPLY`` is answered with status 1 while ``BUSY`` is set.
The reports of a window (the outcome bits of ``TONE_STATUS``,
``TONE_COUNT_A``, ``TONE_COUNT_B``, ``TONE_UPDATED``, ``TONE_APPLY``,
``TONE_E_I`` and ``TONE_E_Q``) change together once the solve and the
apply of its gains have ended, in the cycle in which ``BUSY`` reads clear,
so a read while ``BUSY`` is set returns those of the window before. A
window ended by a reset changes only the outcome bits. ``TONE_WINDOWS`` and
``TONE_PARTIAL`` count when a window closes.

``GAIN_APPLY`` is answered as follows, within 30 ``clk_ctl`` cycles.

.. list-table::
   :header-rows: 1

   * - Condition
     - Status
     - Read data
   * - an apply is pending, or the crossing to ``clk_dp`` is busy or in
       reset
     - 1
     - 0
   * - ``n`` outside 1 to 4,194,304 samples ahead of the index in play
     - 2
     - ``now``
   * - accepted
     - 0
     - ``now``
