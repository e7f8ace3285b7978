Beam output link
================

The output link collects the beam outputs y\ :sub:`b`\ [k] of every engine
in ``clk_dp``, carries one frame's content through a dual-clock FIFO into
``clk_out``, and frames it with index, status and CRC as the section Link
framing describes. Each lane, the frame lane and the forwarded clock leave
through an ODDRX2F on ``eclk_out``. The forwarded clock is the fixed
pattern 0, 1, 0, 1 on D0 to D3, so its edges fall on the bit boundaries.

Collector
---------

The engine outputs pass two register stages on their way to the collector,
because the engines are spread over the die. When the outputs of sample
``k`` arrive, the collector writes a header entry and then one entry per
beam into the FIFO, one entry per ``clk_dp`` cycle. An entry is 33 bits
wide.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bit 32
     - Bits 31 to 0
   * - header
     - 1
     - status bits 7 to 1 (31:25), 0 (24), index bits 23 to 0
   * - beam ``b``
     - 0
     - y\ :sub:`b` I (31:16), y\ :sub:`b` Q (15:0)

The status bits of sample ``k`` are taken in cycle 5 of its playout period,
when pair 2 is on the raw pair bus, and held in an eight-entry table until
the outputs arrive. ``JOINED_A``, ``JOINED_B``, ``PROVISIONAL`` and
``ANCHOR_EPOCH`` come from the timebase and are constant over the period.
``GAIN_EPOCH`` is the live gain bank of the calibration unit for sample
``k``, and ``HOLD_ANY`` comes from the hold view described below. Both are
registered two cycles after pair 0 of ``k``. The FIFO is 64 entries deep,
which holds four frames of 13 beams.

Hold view
~~~~~~~~~

The hold state of every beam is kept once more in ``clk_dp`` for
``HOLD_ANY``. The adaptation unit's hold check passes the beam number and
the kind of every accepted ``HOLD_SET`` or ``HOLD_CLEAR`` to ``clk_dp``
with its index ``h``, in the cycle in which ``clk_dp`` accepts it. The beam
then reads as in hold, or not, from pair 0 of the first sample at or after
``h``, which is sample ``h`` itself while the indices are consecutive. A
command accepted in the cycle of a pair 0 already counts there. The hold
check refuses a command as late once pair 0 of ``h`` has been played, as
described under Timed command check in the Calibration section, so an
accepted command is always in time for sample ``h``.

The view of every beam reads as in hold while the crossing of the hold
check is in reset. In the first cycle after the crossing leaves reset, each
beam takes the state after the last accepted hold command from
``clk_ctl``, through a two-flop synchronizer. The Clock-domain crossings
section bounds the last change of that state against this load. After a
reset of ``clk_ctl`` that is hold for every beam, as the adaptation unit
holds them all. After a reset of ``clk_dp`` alone, a hold command accepted
before the reset but due after it shows from the first sample after the
reset rather than from its index.

Framer
------

The framer counts slots 0 to 29 in ``clk_out``, one slot per word. Slot 0
sends word 0 of a frame. Every played period produces a frame-start event
in ``clk_out``, carried with the index of that period through a handshake
bus from the timebase's frame toggle. The first event after the crossing
leaves reset phases the slot counter, so that slot 0 comes ``FRAME_PHASE``
= 127 cycles after that event. The frame of the phasing period leaves in
that slot 0, and each later slot 0 carries the next index. Later events
only check the phase, except at a re-anchor, after which the first event
of the new schedule phases the counter again (section Resets, Output link
after a re-anchor). An event more than one cycle away from the expected
slot raises ``ALARM`` and is counted. The counter is never moved by it,
because the event's synchronizer may take one cycle more or less from frame
to frame, and a 13-beam frame has no idle word to absorb a moved boundary.

At slot 0 the framer sends the frame at the head of the FIFO when its index
is the one due. A frame whose index is 1 to 127 behind the one due is
discarded and counted as stale. A frame ahead of the one due waits. When
no frame is due, the slot is sent idle with the frame lane low, and it is
counted as missing once the first frame has been sent, unless it falls in a
re-anchor gap. A payload entry that is missing when its word is due is sent
as zero, and the frame's CRC word is the inverted CRC of the words sent, so
that the receiver discards the frame. A frame in progress when a reset of
``clk_dp`` flushes the crossing is completed in the same way.

Beam entries that the framer took from the crossing before its own end of
the crossing entered reset are still sent. They are bounded against the
word on the pins when the reset of ``clk_dp`` asserts at its synchronizer,
taken as the word of the first bit whose middle follows the assertion.
Beam data can reach the 14th word after it, every beam word from the 15th
on is zero, and the CRC word is inverted whenever it is the 14th word after
it or later. The figures are the worst case over the phases of ``clk_dp``
against ``clk_out``, one word being one ``clk_out`` cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_out`` cycles
   * - trunk, unit copy and flag register of the reset bridge, three
       ``clk_dp`` cycles
     - 3.75
   * - flag to the framer's crossing reset: capture edge, second
       synchronizer stage, hold and crossing registers
     - 4
   * - head entry used for the last time, I word, then its Q word
     - 2
   * - word register to the middle of its first bit at the pins
     - 3.625
   * - middle of the reference word's first bit before the assertion, at
       most
     - 0.75
   * - total, from the middle of the reference word's first bit to that of
       the last beam word, at most
     - 14.125

Words leave whole cycles apart, so the last beam word is at most 14 words
after the reference word. The framer's crossing reset marks the frame bad
one cycle after it arrives, with the register load of a word at most 13
words after the reference word, so a CRC word from the 14th on is
inverted. The read side of the FIFO stops
when it sees the write side's reset, no later than the framer's crossing
reset, and the head register holds one entry, so that path adds nothing.

Latency
-------

The timebase changes its frame toggle at the start of the playout period of
``k``. The first bit of beam frame ``k`` must leave 135 ``clk_out`` cycles
later, as the section Timebase and latency allocates. The framer's share is
made up as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_out`` cycles
   * - toggle to the handshake request, one ``clk_dp`` cycle
     - 1.25
   * - request synchronizer and event register
     - 2 to 3
   * - event to slot 0
     - 127
   * - word assembly, CRC stage and lane register
     - 3
   * - ODDRX2F, data taken at the next SCLK edge, first bit half a cycle later
     - 1.5
   * - total
     - 134.75 to 135.75

The outputs of sample ``k`` reach the collector at most 77 ``clk_dp`` cycles
(96 ``clk_out`` cycles) after the start of the playout period by the
timebase's budget, so the header is in the FIFO about 30 cycles before its
slot. The standalone testbench of the unit measured 1,098.5 ns to
1,104.1 ns from the toggle to the first bit at the pins over four phases of
``clk_out``, against 1,098.63 ns.

Timing
------

The unit without its ODDRX2F cells (``beam_output_core``) was placed and
routed alone with nextpnr-ecp5 0.11 out of context on the LFE5U-85F,
grade 8, seed 1, by ``scripts/ooc/outlink_ooc.sh`` at commit 241a803.
Each clock was constrained a third above its own rate.

.. list-table::
   :header-rows: 1

   * - Beams
     - ``clk_dp`` (131.1 MHz)
     - ``clk_out`` (163.9 MHz)
     - ``clk_ctl`` (65.6 MHz)
     - LUT4 and carry cells
     - FF
     - LUT RAM
   * - 12
     - 207.7 MHz
     - 170.0 MHz
     - 336.9 MHz
     - 1,595
     - 2,163
     - 40
   * - 13
     - 222.1 MHz
     - 189.4 MHz
     - 258.0 MHz
     - 1,618
     - 2,261
     - 40

The framer registers the missing-frame, phase-error and late events
before they are counted, because in the whole image the counters are
pulled towards their ``clk_ctl`` reader and took the event logic with
them (record Whole image on speed grade 8, run T).

The LUT figures move by about 40 between runs of logically near designs,
because synthesis maps the decisions differently (1,537 and 1,647 at commit
501f748, whose framer lacks one term). The framer synthesized alone takes
351 LUT4 and 76 carry cells at 12 beams. The longest ``clk_out`` path runs
from the head register through the take decision to the FIFO read enable,
five LUT levels. The path from the lane
registers to the ODDRX2F inputs is timed only in the whole image. Grade 7
and other seeds were not run.
