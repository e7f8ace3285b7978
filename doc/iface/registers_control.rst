Control and supervision (0x0000)
--------------------------------

The control block runs in ``clk_ctl``. It answers every access within two
cycles and is never in reset while the register bus is running. Writes to
its read-only registers are ignored and answered with status 0, and every
address of the unit that is not listed is answered with status 3.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - R
     - 31:0 0x57444246
     - 0x57444246
   * - 0x0001
     - ``VERSION``
     - R
     - 31:16 release, 15:0 revision
     - 0x00010000
   * - 0x0002
     - ``NUM_BEAMS``
     - R
     - 4:0 number of beams
     - 12 or 13
   * - 0x0003
     - ``STATUS``
     - R
     - see below
     - -
   * - 0x0004
     - ``RESET``
     - W
     - 5:0 one bit per clock domain, see below; reads as zero
     - 0
   * - 0x0005
     - ``LED``
     - RW
     - 4 override, 3:0 LED value
     - 0
   * - 0x0006
     - ``BUS_TIMEOUTS``
     - R
     - 15:0 accesses that the decoder ended after 128 cycles
     - 0
   * - 0x0010 to 0x0015
     - ``CLOCK_KHZ``
     - R
     - 19:0 measured frequency in kHz, in the order of ``STATUS`` bits 13:8
     - 0
   * - 0x0020
     - ``ALARM``
     - R, W1C
     - 12:0 latched alarms, see below; a 1 written clears the bit
     - 0, board reset only
   * - 0x0021
     - ``ALARM_MASK``
     - RW
     - 12:0 a set bit stops that alarm from latching
     - 0, board reset only
   * - 0x0022
     - ``CONDITION``
     - R
     - 12:0 present level of each alarm's condition
     - -
   * - 0x0023
     - ``BEAM_HOLD``
     - R
     - ``NUM_BEAMS``-1:0 beam in hold after the last accepted hold command
     - all ones
   * - 0x0030 to 0x003C
     - ``EVENT_COUNT``
     - R, W clears
     - 15:0 events of alarm bit n at 0x0030 + n, stopping at 0xFFFF
     - 0, board reset only

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - main PLL locked
   * - 1
     - Ethernet PLL locked
   * - 3:2
     - link A receiver state (0 ``HUNT``, 1 ``COUNT``, 3 ``LOCKED``)
   * - 5:4
     - link B receiver state
   * - 13:8
     - clock present: ``clk_dp``, ``clk_out``, ``clk_la``, ``clk_lb``,
       ``clk_eth``, RGMII receive clock (bit 8 first)
   * - 21:16
     - domain in reset: ``clk_dp``, always 0, ``clk_out``, ``clk_la``,
       ``clk_lb``, ``clk_eth`` (bit 16 first)
   * - 24
     - an alarm bit is set in ``ALARM``

A clock counts as present when its divided-by-16 copy changed within the
last 63 ``clk_ctl`` cycles. ``CLOCK_KHZ`` is the number of cycles counted
over the last window of 49,152 ``clk_ctl`` cycles (1 ms), in steps of 8 kHz.
The links are watched on their word clocks, because an edge clock reaches
only the I/O cells and cannot clock fabric logic.
The link states are sampled status and can show a mixed value for one read
while a state changes.

``RESET`` starts a reset pulse of 16 ``clk_ctl`` cycles for every domain
whose bit is written as 1, 64 cycles after the write has been answered.
The delay lets the answer cross to the host port before a reset of
``clk_ctl`` flushes that crossing, so a write of bit 1 is answered with
status 0. The bits are
``clk_dp`` (0), ``clk_ctl`` (1), ``clk_out`` (2), ``clk_la`` (3),
``clk_lb`` (4) and ``clk_eth`` (5). A write of bit 5 resets the host port,
so its response can be lost. What each reset does is stated in the design
specification, section Resets.

``LED`` selects the LED drive. With bit 4 clear, ``led[0]`` shows the main
PLL lock, ``led[1]`` and ``led[2]`` are set while the link A and link B
receiver states of ``STATUS`` read ``LOCKED``, and ``led[3]`` toggles every
16 ms. Those states stay ``LOCKED`` while a link's forwarded clock is
stopped. With bit 4 set, the LEDs show bits 3:0.

Supervision
~~~~~~~~~~~

The alarm bits of ``ALARM``, ``ALARM_MASK`` and ``CONDITION`` and the
counters at 0x0030 + n share one numbering.

.. list-table::
   :header-rows: 1

   * - Bit n
     - Alarm
     - Counter
   * - 0
     - ``MAIN_LOCK``
     - main PLL lock losses
   * - 1
     - ``ETH_LOCK``
     - Ethernet PLL lock losses
   * - 2 to 7
     - ``CLOCK_STOP``
     - stops of ``clk_dp``, ``clk_out``, ``clk_la``, ``clk_lb``,
       ``clk_eth`` and the RGMII receive clock
   * - 8, 9
     - ``LINK_DROP``
     - drops of link A and link B
   * - 10
     - ``REANCHOR``
     - schedule re-anchors
   * - 11
     - ``LATE_COMMAND``
     - timed commands refused as late
   * - 12
     - ``BUS_TIMEOUT``
     - register accesses ended by the decoder's time-out

What sets each alarm, and what each reset does to it, is stated in the
design specification, section Supervision. The supervision registers are
answered while ``clk_ctl`` runs and keep their values through a reset of
``clk_ctl``. ``CONDITION`` bits 12:10 read as zero.

A write to ``ALARM`` and an event of the same bit in one cycle leave the
bit set, and a write to a counter in the cycle of its event leaves it at 1.
