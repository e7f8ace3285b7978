Beam adaptation
---------------

Beam ``b`` (0 to 11, or 12 in the third release) has its registers at
0x8000 + 0x100 b in the weight adaptation unit. They are held in ``clk_ctl``.
Staging registers hold what the next ``COMMIT`` copies to the engine and to
the working table, so writing them has no effect on any beam until then.
``DECISION`` is a working register that every update reads when the unit
starts it, and ``RESTART`` is a timed command.
The weight commit and hold rules of the design specification define the
timed commands below.

An offset that is not listed, a write to a read-only register, a read of a
write-only register and any access to a beam number at or above the number
of beams are answered with status 3. Counters are 32 bits and wrap.

The adaptation RTL of this revision carries the pilot-reference loop of the
previous revision of this page (commit c37eead). It still has ``STEP`` at
offset 0x13 (MU of the block LMS), and answers the loop registers at 0x30
to 0x3D and 0xC0 to 0xD5 with status 3.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Meaning
   * - 0x00 to 0x0F
     - ``CODE_n``
     - RW
     - 31:0
     - staged code word ``n``: chips 16n to 16n + 15, chip ``c`` in bits
       2(c mod 16) + 1 (I) and 2(c mod 16) (Q), a set bit meaning -1
   * - 0x10
     - ``PHASE``
     - RW
     - 8:0
     - staged code phase φ
   * - 0x11
     - ``PATTERN``
     - RW
     - 31:0
     - staged pilot symbol pattern
   * - 0x12
     - ``REFERENCE``
     - RW
     - 15:0
     - staged reference amplitude G
   * - 0x14
     - ``MASK``
     - RW
     - 31:0
     - staged selection mask, bit ``s`` for input ``s``
   * - 0x18
     - ``HOLD_SET``
     - W timed, R
     - 31:0
     - write: hold from index ``h``; read: ``h`` of the last accepted hold
       command
   * - 0x19
     - ``HOLD_CLEAR``
     - W timed
     - 31:0
     - resume updates from index ``h``
   * - 0x1A
     - ``COMMIT``
     - W timed, R
     - 31:0
     - write: commit the staging table at index ``n``; read: the commit
       index ``c`` of the last accepted commit
   * - 0x20
     - ``STATUS``
     - R
     - 0
     - in hold (the state after the last accepted hold command)
   * -
     -
     -
     - 1
     - hold command pending
   * -
     -
     -
     - 2
     - commit index ``c`` defined
   * -
     -
     -
     - 3
     - commit lost: a reset of ``clk_dp`` cancelled the swap of an accepted
       ``COMMIT`` before a handover proved it; cleared by the next accepted
       ``COMMIT``, and with the tables by a reset of ``clk_ctl``
   * -
     -
     -
     - 5:4
     - bank state: 0 free, 1 writing, 2 requested, 3 engine-owned
   * -
     -
     -
     - 7
     - the bank is held for a commit rather than an update
   * - 0x21
     - ``APPLIED``
     - R
     - 31:0
     - updates whose swap the engine accepted
   * - 0x22
     - ``HELD``
     - R
     - 31:0
     - updates not made because of hold
   * - 0x23
     - ``BEFORE_COMMIT``
     - R
     - 31:0
     - updates not made because the window started before ``c``
   * - 0x24
     - ``SKIPPED``
     - R
     - 31:0
     - updates skipped by the arithmetic: P zero, step zero, no complete
       power block for the symbol, or a masked link whose joined state
       differs between the window and its power block
   * - 0x25
     - ``LATE``
     - R
     - 31:0
     - update swaps refused as late or refused by the engine, and symbol-done
       events that found the bank still engine-owned
   * - 0x26
     - ``SYMBOL``
     - R
     - 22:0
     - symbol number ``j`` of the last handover
   * - 0x27
     - ``Z_I``
     - R
     - 31:0
     - despread output z of the last handover, I, sign-extended
   * - 0x28
     - ``Z_Q``
     - R
     - 31:0
     - despread output z of the last handover, Q, sign-extended
   * - 0x30
     - ``START_STAGE``
     - RW
     - 15:0
     - staged settings of the start stage: MU
   * -
     -
     -
     - 18:16
     - BETA, β = 1 - 2\ :sup:`-BETA`, 0 for β = 0
   * -
     -
     -
     - 23:19
     - TAP, tap step 2\ :sup:`-TAP`, 0 holds the taps and γ
   * -
     -
     -
     - 27:24
     - KAPPA, κ = 2\ :sup:`-KAPPA`, 0 turns the phase loop off
   * -
     -
     -
     - 31:28
     - GAMMA, data gain step 2\ :sup:`-GAMMA`, 0 holds γ
   * - 0x31
     - ``ACCEL_STAGE``
     - RW
     - 31:0
     - staged settings of the accelerated stage, fields as ``START_STAGE``
   * - 0x32
     - ``SETTLE_STAGE``
     - RW
     - 31:0
     - staged settings of the settling stage, fields as ``START_STAGE``
   * - 0x33
     - ``STAGE_LENGTH``
     - RW
     - 9:0
     - staged N\ :sub:`0`, the updates with the decision gate closed
   * -
     -
     -
     - 19:10
     - staged N\ :sub:`S`, the update count at which the accelerated stage
       starts, at least N\ :sub:`0`
   * -
     -
     -
     - 29:20
     - staged N\ :sub:`1`, the update count at which the settling stage
       starts
   * - 0x34
     - ``GAMMA_SEED``
     - RW
     - 30:0
     - staged data gain γ of a commit, LSB 2\ :sup:`-30`
   * - 0x35
     - ``DECISION``
     - RW
     - 0
     - ``DECISION_ENABLE``, working register, read by every update
   * -
     -
     -
     - 31:16
     - ``THRESHOLD``, gate quality, LSB 2\ :sup:`-8`, working register
   * - 0x36
     - ``RESTART``
     - W timed, R
     - 31:0
     - write: restart the schedule from index ``h``; read: ``h`` of the
       last accepted restart
   * - 0x37
     - ``LOOP_STATE``
     - R
     - 0
     - the gate of the bank written last is open
   * -
     -
     -
     - 1
     - the last window passed the gate test
   * -
     -
     -
     - 3:2
     - stage of the next update: 0 start, 1 accelerated, 2 settling
   * -
     -
     -
     - 4
     - in an outage, a saved vector is held
   * -
     -
     -
     - 6:5
     - links recorded at the drop, bit 5 link A, bit 6 link B
   * -
     -
     -
     - 7
     - a restart is pending
   * -
     -
     -
     - 31:16
     - update count n
   * - 0x38
     - ``ERROR_POWER``
     - R
     - 27:0
     - W of the last handover
   * - 0x39
     - ``GAMMA``
     - R
     - 30:0
     - master data gain γ
   * - 0x3A
     - ``THETA``
     - R
     - 31:0
     - θ of the last update, sign-extended, LSB 2\ :sup:`-22` rad
   * - 0x3B
     - ``REJOINS``
     - R
     - 31:0
     - rejoin updates made
   * - 0x3C
     - ``RHO_I``
     - R
     - 31:0
     - pilot gain ρ of the last update, I, sign-extended, LSB 2\ :sup:`-16`
   * - 0x3D
     - ``RHO_Q``
     - R
     - 31:0
     - pilot gain ρ of the last update, Q
   * - 0x40 + 2s
     - ``SEED_I_s``
     - RW
     - 31:0
     - staged seed weight of input ``s``, I, in the master weight format
   * - 0x41 + 2s
     - ``SEED_Q_s``
     - RW
     - 31:0
     - staged seed weight of input ``s``, Q
   * - 0x80 + 2s
     - ``WEIGHT_I_s``
     - R
     - 31:0
     - master weight of input ``s``, I
   * - 0x81 + 2s
     - ``WEIGHT_Q_s``
     - R
     - 31:0
     - master weight of input ``s``, Q
   * - 0xC0 + 11h + t + 5
     - ``TAP_h_t``
     - R
     - 31:0
     - master pulse tap g\ :sub:`h,t`, h = 0, 1, t = -5 to 5 (0xC0 to 0xD5)

One update increments exactly one of ``APPLIED``, ``HELD``,
``BEFORE_COMMIT``, ``SKIPPED`` and ``LATE``. When more than one reason
applies, the first in that order from ``HELD`` counts. The engine weights
of an update are the rounded master weights, sat18(round(w, 14)), and so
are those of a commit, taken from the seeds. A rejoin update counts as
applied.

Timed commands
~~~~~~~~~~~~~~

``HOLD_SET``, ``HOLD_CLEAR`` and ``RESTART`` are checked in ``clk_dp``
against the index in play, as every timed command. ``COMMIT`` is checked by the engine.
The answers are as follows.

.. list-table::
   :header-rows: 1

   * - Command
     - Condition
     - Status
     - Read data
   * - ``HOLD_SET``, ``HOLD_CLEAR``, ``RESTART``
     - a command of the same kind of the beam is pending, or the check
       crossing is busy or in reset
     - 1
     - 0
   * -
     - ``h`` outside 1 to 4,194,304 samples ahead
     - 2
     - ``now``
   * -
     - accepted
     - 0
     - ``now``
   * - ``COMMIT``
     - the beam is not in hold, its bank is not free, or its shadow bank is
       being reloaded
     - 1
     - 0
   * -
     - the engine refused the request (swap pending or crossing in reset),
       or gave no answer within 10 cycles of the request
     - 1
     - ``now`` of the engine, or 0
   * -
     - ``n`` outside 1 to 4,194,304 samples ahead when the request reaches
       ``clk_dp``
     - 2
     - ``now``
   * -
     - accepted
     - 0
     - ``now``

A ``COMMIT`` is answered in the twelfth ``clk_ctl`` cycle after the first
cycle of ``reg_valid`` at the latest, well inside the bus limit of 64. The
shadow bank of a free bank already holds the staging table, so the unit
claims the bank two cycles after the request and toggles the engine's swap
request in the third, the engine answers five or six cycles after the
toggle, and three more cycles take the answer and drive ``reg_ready``. The
unit answers with status 1 when the engine has not answered 10 cycles after
the toggle.

Shadow bank
~~~~~~~~~~~

While a beam's bank is free, its shadow bank holds the staging table: the
engine weights sat18(round(seed, 14)), the staged code, mask and φ. A write
of ``CODE_n``, ``PHASE``, ``MASK`` or a seed is written to the shadow bank
as well as to the staging table. A seed write first reads the other rail of
the seed, so that the shadow word can be rounded from both.

An update or an accepted commit uses the shadow bank, and the engine's
swap then makes the other bank the shadow. Once the bank is free again the
unit rewrites all 50 words from the staging table. The reload reads the
store only in cycles that the update stage leaves free, so it takes about
52 cycles when the unit is idle and about 200 while updates run, and the
reloads of several beams run one after another. It shows as bank state 1
with bit 7 set. A ``COMMIT`` during the reload is refused with status 1. A
staging write during the reload is written to the shadow bank when the
reload has already read that word, and is otherwise read by the reload. A
staging write while the bank is not free leaves the shadow bank to be
reloaded once it is.

Master copy after a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

After an accepted ``COMMIT`` the unit copies the seeds into the master copy
and the staged code into the working code, one word a cycle in cycles in
which the update stage is idle and no register request is in progress.
Until the copy is done, a read of ``WEIGHT_I_s`` or ``WEIGHT_Q_s`` of the
beam returns the seed, which the master copy will equal, and a write of the
beam's seeds or ``CODE_n`` is refused with status 1. The first update of the
beam comes at least 384 samples after its commit index, long after the copy.
Master readback after an accepted ``COMMIT`` therefore returns the seeds.

Code phase after a commit
~~~~~~~~~~~~~~~~~~~~~~~~~

After an accepted ``COMMIT`` at ``n`` the bank stays engine-owned until a
symbol-done whose window ends at or after ``n``, as the weight commit rules
state. Because φ may change at ``n``, the unit has to decide which code
phase each handover of that time was measured with. It records the index
in play when each symbol-done arrives, from an estimate that is reloaded
from the ``now`` of every timed answer, advanced once every 12 ``clk_ctl``
cycles, and trails the index in ``clk_dp`` by up to three samples in the
unit test. The engine hands over a few samples after a symbol ends.

A handover fits a phase when it arrived 1 to 10 samples after its symbol
end under that phase. A swap that changes φ breaks the window it falls in,
so a handover measured with the new phase has a window that starts at or
after ``n``, and one measured with the previous phase has a window that
ends before ``n``. A handover that fits the new phase with such a window
frees the bank, and one that fits the previous phase with such a window was
measured with it. When φ is unchanged, a window that ends at or after ``n``
frees the bank, as the rules state. Both phases can fit only when φ moved
by 384 samples or more, and the two symbol ends are then at least 384
samples apart, so the arrival time separates them. A handover that fits
neither changes nothing. It makes no update, counts in ``BEFORE_COMMIT``,
ends no pending hold command and does not free the bank. In normal
operation that happens only after a lost commit, which frees the bank by
itself.

The unit sets ``c`` to none once a window that starts at or after ``c`` has
been seen. Every later window starts later still, so rule 2 gives the same
result, and a commit index that is never cleared would turn negative in
the modular comparison after 2\ :sup:`31` samples.

A bank that an update left engine-owned is freed by the next symbol-done of
the beam, because e\ :sub:`j+1` is 383 samples after s\ :sub:`j`.

Reset before a commit index
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_ctl`` or ``clk_dp`` holds every swap crossing in reset and
cancels a swap that an engine has accepted but not yet made. The unit cannot
tell whether the swap of an accepted commit happened before the reset. While
its own crossing reset is asserted, every beam whose bank a commit owns
therefore loses the commit: the bank becomes free, the beam returns to hold
with no hold command pending, ``c`` becomes none and ``STATUS`` bit 3 is
set. The master copy keeps the seeds and the working table keeps the
commit's settings, while the engine runs on whichever bank it had. The host
must commit the beam again, and the next ``COMMIT`` is accepted once the
shadow bank has been reloaded. The unit's crossing reset and those of the
engines are driven by copies of the same domain resets and last several
cycles, so they overlap.

Update timing
~~~~~~~~~~~~~

The unit takes symbol-done events one at a time and applies the rules of
each (hold, commit index, outage, freeing of the bank, the counters) about
20 cycles after taking it, before it prepares any update. It reads the
handover of the next beam while it computes the current one. An update
takes at most 90 cycles of its four multipliers, and its 89 shadow words
take 45 cycles of the shadow port, interleaved with them, so the swap
request follows the last multiplier step by a few cycles. The derivation of
D in the design specification (Weight adaptation, Budget) gives the times.

A ``COMMIT``, accepted or not, takes no cycle of the store's read port or
of the update arithmetic, and the copy into the master copy waits for idle
cycles. The budget of the updates is therefore the same with any number of
commits, as the Budget section of the design specification derives.

Reset
~~~~~

After a reset of ``clk_ctl`` the unit clears its tables for 80 cycles per
beam (960 cycles at 12 beams), during which every access is answered with
status 1 and symbol-done events are ignored. Meanwhile it writes zeros into
every engine's shadow bank, starting 32 cycles after the reset, so the shadow
banks hold the cleared staging table. It then holds every beam in hold,
with ``c`` none, every staging and working field zero and a master copy of
zero.
