Resets
======

Every clock domain has its own synchronous, active-high reset ``rst``. It
comes from a three-stage reset synchronizer in that domain, whose
asynchronous input is the OR of the board reset, the lock of the domain's
PLL or the presence of its clock, and the domain's bit of the ``RESET``
register.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources besides ``reset_n``
     - ``RESET`` bit
   * - ``clk_dp``
     - main PLL not locked
     - 0
   * - ``clk_ctl``
     - main PLL not locked
     - 1
   * - ``clk_out``
     - main PLL not locked
     - 2
   * - ``clk_la``
     - link A edge clock absent
     - 3
   * - ``clk_lb``
     - link B edge clock absent
     - 4
   * - ``clk_eth``
     - Ethernet PLL not locked
     - 5

Each synchronizer drives a reset tree (``reset_tree``): a trunk register
and one register per unit of the domain, kept apart in synthesis, so each
copy can be placed by its own loads. Every copy, including the decoder's
view of the domain states, is released exactly two cycles after its
synchronizer, so all units of a domain leave reset in the same cycle and
the release order between domains is that of the synchronizers. Each
crossing reset of ``cdc_reset_bridge`` is a register one cycle behind the
unit's copy, on both sides of a crossing alike. No schedule counts cycles
from a reset release: the timebase anchors on frame arrivals and the
framer on the frame-start event, so these delays change no output.

The supervision logic in ``clk_ctl`` has a reset of its own from the board
reset alone, through a synchronizer and a reset tree in ``clk_ctl``, so a
lock loss of the main PLL or a ``RESET`` write leaves the record of what
happened.

The CLKDIVF of the beam link and the ODDRX2F cells are reset only by the
board reset and the main PLL lock, so a reset of ``clk_out`` alone does not
move the phase of ``clk_out`` against ``eclk_out``. The CLKDIVF of each
element link is reset by the board reset alone. The skew register of the
timebase is cleared only by the board reset (the power-up reset).

A reset of one end of a crossing holds both ends in reset, with pointers
cleared and contents flushed, until both have acknowledged
(``cdc_reset_bridge``). Toggle sources are never reset, and toggle
receivers follow their input during reset, so no event is seen after a
reset ends. The register decoder refuses an access with status 1 while the
addressed unit is in reset, and every unit refuses with status 1 while the
far end of one of its crossings is in reset.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Effect
   * - ``clk_dp``
     - as the section Timebase and latency states for the timebase. The
       crossing to ``clk_out`` is flushed and the framer is phased again on
       the first frame-start event of the new schedule, so the latency is
       the constant again. A beam frame in progress on the pins is completed
       with zero words in place of the beam words still to come and with the
       inverted CRC of the words sent, and it is counted in ``OUT_ERRORS``
       15:0. This holds for every frame whose CRC word had not been formed
       when the crossing entered reset, including one whose beam words had
       all been taken. The section Beam output link (Framer) bounds the
       words after the reset that still carry beam data.
   * - ``clk_ctl``
     - register contents of every unit return to their reset values,
       except the supervision alarms, masks and counters, which only the
       board reset clears (section Supervision). The crossings to the host
       port are flushed at both ends, so no request is replayed. The
       datapath and the beam link continue.
   * - ``clk_out``
     - the framer stops, the crossing to ``clk_dp`` is flushed and the
       frame in progress on the pins is cut. The rest of it, CRC word
       included, leaves as zeros. The framer is phased on the first
       frame-start event after the crossing leaves reset (index p), and
       frame p is the first sent, in its scheduled slot, at the unchanged
       latency. The frames from the one cut (or the next to start, when the
       reset falls between frames) to p - 1 are lost, 7 or 8 for a reset by
       ``RESET`` bit 2, depending on where in the frame it falls.
   * - ``clk_la``, ``clk_lb``
     - as the section Timebase and latency states.
   * - ``clk_eth``
     - as the host protocol states: the response cache is lost and the epoch
       changes.

Output link after a re-anchor
-----------------------------

A schedule re-anchor phases the framer again without a reset, because the
frames of the old schedule are still in the crossing when the new schedule
starts. After a move of 16 samples earlier, the first period of J follows
the last old period by one period, while the frame of J - 18 leaves the
pins about 4.5 periods after its own period starts.

The collector passes the change of the timebase's rephase toggle to the
framer at once (the restart toggle) and keeps writing every frame. The
restart reaches the framer when the frame-start event of J - 17 would
have arrived, so the framer sends the old frames of the next four slot 0s (up to
J - 18 after a move of at most 16 samples) and then holds its index due
over the gap, without counting missing frames. The first frame-start event
after the restart is that of J. Its frame is sent in the slot 0 that
comes ``FRAME_PHASE`` = 127 cycles after that event, as after a reset, so
the latency after the gap is the constant. The slot counter keeps the old
phase until that slot 0 and then starts it afresh, and events are not
checked against the phase in between. ``ALARM`` is cleared at that slot 0.

The old frames have left the pins before the slot 0 of J. The timebase
ends the last old period before the first new one starts, and every frame
leaves the same time after its period, so at most the idle last word of the
last old frame can be lost to the synchronizers' cycle of uncertainty.
After a move of at most 16 samples earlier a whole frame slot lies between
them. A second re-anchor before the frame of J has left starts the sequence
again, and the frames of the schedule between the two are not sent.
