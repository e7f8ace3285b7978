Register bus
============

Every register is reached through one bus in ``clk_ctl``, driven by the
host port. A transfer is one 32-bit word.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``reg_valid``
     - 1
     - to unit
     - request present
   * - ``reg_write``
     - 1
     - to unit
     - write when set, read when clear
   * - ``reg_address``
     - 16
     - to unit
     - word address
   * - ``reg_write_data``
     - 32
     - to unit
     - write data
   * - ``reg_ready``
     - 1
     - from unit
     - the request is complete in this cycle
   * - ``reg_read_data``
     - 32
     - from unit
     - read data, valid with ``reg_ready``
   * - ``reg_status``
     - 2
     - from unit
     - 0 done, 1 refused because the unit or the far end of its crossing is
       in reset, 2 refused as late, 3 no such register

The read data is 0 whenever the status is 1 or 3, for a read as for a
write. A timed command refused as late (status 2) carries ``now``, as
stated under Timed commands. The host port's bus master forces the read
data of every answer with status 1 or 3 to 0 before it crosses to
``clk_eth``, so a unit that leaves other data on the bus with a refusal
cannot reach the host.

A request stays asserted with unchanged fields until ``reg_ready``. A unit
answers within 64 ``clk_ctl`` cycles. The bus decoder answers status 3 for an
address that no unit claims, and answers status 1 itself when the addressed
unit is in reset.

Timed commands
--------------

Every change that alters a beam frame takes effect at a stated sample index.
Such a change is staged by ordinary writes and then applied by a timed
command, a write to the unit's apply register whose data is the effective
index ``n``. The command crosses to ``clk_dp``, where it is checked
against ``now``, the index of the last sample that has started in the unit
that acts on the command. It is accepted when (n - now) mod 2\ :sup:`32`,
read as a signed 32-bit value, lies in 1 to 4,194,304 (1.024 s), and it
then takes effect at the start of sample ``n``. Otherwise it is refused as
late with status 2. A sample that starts while the check is under way
counts as started, so a command whose sample ``n`` has begun is refused as
late and never takes effect a sample after ``n``. Either way the read data
of the response is ``now``. A unit holds one pending timed command per
target, and a further command to the same target is refused with status 1
until the pending one has taken effect.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Unit
   * - 0x0000 to 0x0FFF
     - control and supervision
   * - 0x1000 to 0x10FF
     - element link receiver A
   * - 0x1100 to 0x11FF
     - element link receiver B
   * - 0x1200 to 0x12FF
     - timebase
   * - 0x2000 to 0x2FFF
     - calibration and tone estimator
   * - 0x3000 to 0x3FFF
     - snapshot buffer
   * - 0x4000 to 0x4FFF
     - beam output link
   * - 0x5000 to 0x5FFF
     - flash update
   * - 0x8000 + 0x100 b
     - beam ``b`` (0 to 12) in the weight adaptation unit
