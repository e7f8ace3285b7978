Element links and timebase
--------------------------

Link A is at 0x1000, link B at 0x1100 and the timebase at 0x1200. The
registers are held in ``clk_dp`` and reached through a request and response
crossing from the register bus, so a read returns the values of one
``clk_dp`` cycle. While either end of that crossing is in reset, every
access is answered with status 1. An address in the range that is not
listed is answered with status 3. Writes to read-only registers are
ignored and answered with status 0.

Counters are 32 bits, wrap, and are cleared by a ``clk_dp`` reset. They
count played indices for which the link was joined, as defined in the
timebase section of the design specification.

Link registers
~~~~~~~~~~~~~~

Offsets from the link's base address.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Meaning
   * - 0x00
     - ``LINK_STATE``
     - R
     - 1:0
     - receiver state: 0 ``HUNT``, 1 ``COUNT``, 3 ``LOCKED``
   * -
     -
     -
     - 4
     - joined
   * -
     -
     -
     - 5
     - link crossing in reset
   * -
     -
     -
     - 6
     - tracked: the timebase knows the index of the link's slot pointer
   * -
     -
     -
     - 7
     - arrival measured since the last join request
   * -
     -
     -
     - 12:9
     - lock generation of the last join request
   * - 0x01
     - ``CRC_ERRORS``
     - R
     - 31:0
     - indices whose slot held the index with the good bit clear while the
       frame lane marker was present
   * - 0x02
     - ``MISSING_FRAMES``
     - R
     - 31:0
     - indices without a complete slot for the index, or with no frame lane
       marker
   * - 0x03
     - ``DROPS``
     - R
     - 31:0
     - drops after ``DROP_FRAMES`` indices without delivery
   * - 0x04
     - ``JOINS``
     - R
     - 31:0
     - accepted joins of a link that was not joined
   * - 0x05
     - ``REFUSALS``
     - R
     - 31:0
     - refused join requests
   * - 0x06
     - ``ARRIVAL_MARGIN``
     - R
     - 15:0
     - arrival margin m = S - e in ``clk_dp`` cycles, signed, from the last
       arrival of the link
   * -
     -
     -
     - 31
     - the margin is valid (schedule anchored and arrival measured)
   * - 0x07
     - ``JOIN_INDEX``
     - R
     - 31:0
     - index from which the link was last joined
   * - 0x08
     - ``DELAY_STATE``
     - R
     - 6:0
     - tap of the link's input delay lines
   * -
     -
     -
     - 14:8
     - first tap of the window found by the last sweep
   * -
     -
     -
     - 23:16
     - width of that window in taps, 0 to 128
   * -
     -
     -
     - 24
     - ``TRAINED``: a sweep has found a window since configuration
   * -
     -
     -
     - 25
     - ``NO_WINDOW``: the last sweep found no window of ``MIN_WINDOW`` taps
   * -
     -
     -
     - 31:28
     - failed sweeps since configuration, held at 15

``LINK_STATE`` bits 1:0 read 2 while the receiver sweeps its input delay
(``TRAIN``). ``DELAY_STATE`` is kept through every reset but configuration,
as the training is (section Link framing, Input delay training of the
design specification). The receiver sends it to ``clk_dp`` whenever it
changes, on a held bus with request and acknowledge, so a read returns the
fields of one sweep together.

Timebase registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Meaning
   * - 0x1200
     - ``ANCHOR_STATE``
     - R
     - 1:0
     - 0 no schedule, 1 cold wait, 2 playing, 3 a new schedule is pending
       (cold start or re-anchor gap)
   * -
     -
     -
     - 4
     - ``PROVISIONAL`` of the schedule in playout
   * -
     -
     -
     - 9:8
     - ``ANCHOR_EPOCH`` of the schedule in playout
   * - 0x1201
     - ``SKEW``
     - R/W
     - 15:0
     - skew σ = e\ :sub:`B` - e\ :sub:`A` in ``clk_dp`` cycles, signed,
       positive when link B is later
   * -
     -
     -
     - 31
     - ``KNOWN``: the skew is valid
   * - 0x1202
     - ``REANCHORS``
     - R
     - 31:0
     - re-anchors since the last ``clk_dp`` reset; bits 1:0 become
       ``ANCHOR_EPOCH`` when the new schedule starts
   * - 0x1203
     - ``PLAY_INDEX``
     - R
     - 31:0
     - index in playout, or the last index played
   * - 0x1204
     - ``ANCHOR_INDEX``
     - R
     - 31:0
     - first index of the current or pending schedule

``SKEW`` is cleared only by the power-up reset. A write sets both fields
and takes effect at the next anchoring decision. A measurement by the
timebase in the same cycle as a write is lost, and the next arrival of
link B measures again while both links are joined and neither receiver
has lost its marker. The skew is measured whenever that holds, so a
written value is overwritten then.
