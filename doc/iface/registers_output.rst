Beam output link (0x4000)
-------------------------

The registers of the output link sit in ``clk_ctl``. Their content comes
from ``clk_out`` and ``clk_dp`` as snapshots, refreshed about every
100 ns. Until the first snapshot after a reset of either domain has
arrived, every access to a listed register is refused with status 1. Only
the low 12 address bits are decoded. Writes to read-only registers are
ignored and answered with status 0, and every address of the unit that is
not listed is answered with status 3.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x4000
     - ``OUT_STATUS``
     - R
     - 0 ``ALARM``, 1 ``SENDING``, 2 ``PHASED``, 12:8 ``TOGGLE_PHASE``
   * - 0x4001
     - ``OUT_FRAMES``
     - R
     - 31:16 frames missing, 15:0 frames sent
   * - 0x4002
     - ``OUT_ERRORS``
     - R
     - 31:16 phase errors, 15:0 frames sent with an inverted CRC
   * - 0x4003
     - ``OUT_DROPS``
     - R
     - 31:16 stale frames discarded, 15:0 collector writes lost to a full FIFO
   * - 0x4004
     - ``OUT_COLLECT``
     - R
     - 0 status flags missing for a frame, 1 engine outputs not aligned
   * - 0x4008
     - ``OUT_CONTROL``
     - W
     - 0 write 1 to clear ``ALARM``

``ALARM`` is the bit sent in the status byte of every beam frame. It is set
when a frame-start event arrives outside the expected slot by more than one
``clk_out`` cycle, when a slot that should carry a frame finds none, when a
frame has to be completed without its payload, and when a stale frame is
discarded. It is cleared by ``OUT_CONTROL``, by a reset of ``clk_out`` and
when the framer is phased again. ``PHASED`` is set from the first
frame-start event after the crossing leaves reset, and ``SENDING`` from the
first frame sent after that. ``TOGGLE_PHASE`` is the slot counter value at
the last frame-start event, 23 within one cycle in normal operation. The 16-bit counters wrap. The counters from ``clk_out`` are
cleared by a reset of ``clk_out``, the others by a reset of ``clk_dp``.
