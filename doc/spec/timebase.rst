Timebase and latency
====================

The latency of the image is set by a schedule in ``clk_dp``, not by the
depth of the pipeline. Each element link receiver writes its frames into a
deskew buffer of 32 slots addressed by sample index. The timebase plays
index ``k`` in one sample period of 24 cycles, and the start of that period
lies a fixed number of cycles after frame ``k`` of the later link has been
written. Every later stage runs at a fixed delay from the playout, and the
output framer launches beam frame ``k`` a fixed time after the playout
period of ``k`` starts. The pin-to-pin latency is therefore one constant,
the same for every grade and beam count.

All index arithmetic is modulo 2\ :sup:`32`. A comparison of two indices,
such as ``k >= J``, means that (k - J) mod 2\ :sup:`32`, read as a signed
32-bit value, is not negative.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``LOCK_FRAMES``
     - 8
     - consecutive good frames for lock
   * - ``JOIN_OFFSET``
     - 40
     - join index J = k\ :sub:`L` + 40
   * - ``MEASURE_OFFSET``
     - 2
     - arrival measured on frame k\ :sub:`L` + 2
   * - ``COLD_WAIT``
     - 24
     - cold anchor decided on frame k\ :sub:`L` + 24 of the first link
   * - ``DROP_FRAMES``
     - 8
     - consecutive bad indices at playout for a drop
   * - ``RESTART_OFFSET``
     - 32
     - lock count restarts at index k\ :sub:`d` + 32 after a drop
   * - ``ANCHOR_MARGIN`` (M)
     - 8 cycles
     - arrival margin of the anchor link
   * - ``MIN_MARGIN``
     - 3 cycles
     - least arrival margin of any joined link
   * - ``ANCHOR_TOLERANCE``
     - 4 cycles
     - change of the later link's arrival absorbed without a re-anchor
   * - ``MAX_LEAD``
     - 672 cycles (28 samples)
     - largest arrival margin a link may join with
   * - ``READ_WINDOW``
     - 29
     - slot ``k`` is read while 0 <= c - k <= 29
   * - ``GAP``
     - 17
     - indices J - 17 to J - 1 are skipped at a re-anchor

Latency
-------

The latency from the first bit of element frame ``k`` of the later link at
the pins to the first bit of beam frame ``k`` at the pins is 144 ``clk_dp``
cycles, 6 T\ :sub:`s` or 1,464.84 ns. The last bit of beam frame ``k`` then
leaves 1,708.98 ns after that first bit, within the 2 µs limit.

The cycle count splits into three parts. The arrival event of frame ``k``
(defined below) occurs R = 28 cycles after its first bit at the pins. The
playout period of ``k`` starts M = 8 cycles after the arrival event of the
anchor link. The first bit of beam frame ``k`` leaves the pins 108 cycles
(1,098.63 ns, 135 ``clk_out`` cycles) after the playout period of ``k``
starts. Every later unit is designed to that last figure, as allocated
below.

.. list-table:: Cycle budget, first bit of element frame ``k`` at the pins is cycle 0
   :header-rows: 1

   * - Stage
     - Cycles
     - Ends at cycle
   * - frame to the end of the CRC word at the pins, 27 words
     - 21.6
     - 21.6
   * - IDDRX2F, bit and word alignment, CRC compare, tag and pointer write
     - 3.7
     - 25.3
   * - Gray pointer crossing and arrival event
     - 2.7
     - 28
   * - arrival margin M
     - 8
     - 36
   * - deskew read, pair 15 on the raw bus
     - 18
     - 54
   * - calibration, pair 15 calibrated
     - at most 30
     - 84
   * - crossbar tree
     - at most 5
     - 89
   * - beam engine, y ready after pair 15 (g)
     - at most 16
     - 105
   * - output collection and crossing FIFO write
     - at most 8
     - 113
   * - FIFO crossing and framer start
     - at most 3
     - 116
   * - ODDRX2F gearing to the pins
     - at most 3
     - 119
   * - reserve for closure
     - 25
     - 144

The receiver part (R) depends on the bit offset of the link within the
word clock (up to one word period), on the phase of ``clk_dp`` against the
link word clock and on the synchronizer, so it ranges from 26 to 30 cycles.
The output part is quantized to ``clk_out`` and to the frame-start toggle's
synchronizer. The testbench asserts the measured latency within
±4 ``clk_dp`` cycles (±40.7 ns) of 1,464.84 ns, plus any wander of the later
link's arrival since the schedule was anchored (at most
``ANCHOR_TOLERANCE`` before it forces a re-anchor). Every beam frame carries
exactly the index that this latency implies.

Arrival and margins
-------------------

The arrival event of frame ``k`` on link ``X`` is the ``clk_dp`` cycle
t\ :sub:`X`\ (k) in which the timebase sees the receiver's slot pointer
advance for the slot of ``k``. Because the links and ``clk_dp`` are
frequency-locked, the arrival epoch e\ :sub:`X` = t\ :sub:`X`\ (k) - 24k is
the same for every frame of one lock, within the synchronizer's one cycle.
The schedule is held as an epoch ``S`` such that the playout period of
index ``k`` starts in cycle S + 24k.

The arrival margin of link ``X`` is m\ :sub:`X` = S - e\ :sub:`X`, the
number of cycles by which frame ``k`` is complete before its playout period
starts. The skew is σ = e\ :sub:`B` - e\ :sub:`A`, positive when link B is
later. Seen from link ``X``, the skew to the other link is σ\ :sub:`X` = σ
for A and -σ for B.

For the model, a link whose frame ``k`` starts at the pins d\ :sub:`X`
sample periods after sample instant ``k`` has e\ :sub:`X` = 24
d\ :sub:`X` + R, and every decision below depends only on differences of
these epochs and on the stated margins. Test scenarios keep every
difference at least 2 cycles away from a threshold.

Receiver lock
-------------

The receiver aligns bits and words in fabric. In state ``HUNT`` it looks
for the first four-bit run of ones on the frame lane that follows a zero, at
any of the four bit offsets within a word period, and takes that word as
word 0. It then enters ``COUNT`` with the offset fixed and a free-running
word counter. The frame whose marker ``HUNT`` finds is the first frame
judged in ``COUNT``, so a link whose frames return at index b with its
clock running locks with k\ :sub:`L` = b + 7 and joins at J = b + 47.

Once per frame slot (30 words) the receiver judges the frame. A frame is
good when the frame lane carries 1111 in word 0 at the aligned offset, the
CRC word matches, and the index is the expected one (the previous good
index plus one, or any index for the first frame of a run). A slot without
a frame is bad.

.. list-table::
   :header-rows: 1

   * - State
     - Deskew buffer
     - Leaves when
   * - ``HUNT``
     - not written, pointer held
     - a frame lane marker is found: ``COUNT``
   * - ``COUNT``
     - not written, pointer advances one per slot
     - ``LOCK_FRAMES`` consecutive good frames with consecutive indices,
       the first at or after the restart index R: ``LOCKED``;
       ``DROP_FRAMES`` consecutive bad slots: ``HUNT``
   * - ``LOCKED``
     - slot and tag written for every slot, pointer advances one per slot
     - ``DROP_FRAMES`` consecutive bad slots: ``HUNT``; a restart message
       for this lock: ``COUNT`` with its R

A link that has not been trained since configuration, or that has counted
``RETRAIN_FRAMES`` bad frames without a lock, enters ``TRAIN`` instead of
``COUNT`` when ``HUNT`` finds a marker. ``TRAIN`` writes nothing, holds the
pointer and ends in ``HUNT`` after the sweep of section Link framing, Input
delay training.

The index of the last frame of the lock run is k\ :sub:`L`. On entering
``LOCKED`` the receiver sends a join request with k\ :sub:`L`, its pointer
value after the slot of k\ :sub:`L`, and a 4-bit lock generation that
increments with every request. After a reset there is no restart index.

In ``LOCKED`` the receiver writes frame slot ``n`` into buffer slot
n mod 32 for the expected index n = k\ :sub:`L` + 1, k\ :sub:`L` + 2 and so
on, whatever index the frame carries. After the CRC word it writes the
slot's tag: bits 31 to 5 of ``n``, a present bit that is set when the frame
lane carried its marker in word 0, and a good bit that is set only when the
frame was good. A frame with a corrupt index therefore spoils only its own
slot. The slot pointer, a 6-bit Gray count, advances in the cycle the tag
is written.

Join
----

The timebase tracks the index ``c`` of the last completed slot of each
link from the pointer. A join request sets ``c`` from k\ :sub:`L` and the
pointer value sent with it, and from then on every advance of the pointer
counts while the receiver is in ``COUNT`` or ``LOCKED``. When the receiver
loses its marker and enters ``HUNT``, ``c`` holds until its next request,
so the slots completed before still play, later indices count as missing,
and no pointer advance at a new marker position is taken as an arrival. A
restart message takes the receiver from ``LOCKED`` to ``COUNT`` at the same
marker position, so ``c`` counts on through it. The timebase measures the arrival epoch of a
requesting link on the arrival of frame k\ :sub:`L` + 2 and then takes one
of the decisions in the following sections. The join index is
J = k\ :sub:`L` + 40. An accepted link is joined for every index from J (or
from the first index of a new schedule, if later) until it drops. A request
that is refused sends a restart message with R = J back to the receiver,
so the receiver's next request comes from frames at or after J.

A request is refused when the link's margin under the resulting schedule
would exceed ``MAX_LEAD``, or when J is not at least two indices ahead of
the index in playout when the decision is taken. The decision takes effect
eight cycles after the arrival event of the measured frame. When a new
schedule starts within those cycles, the decision is abandoned and the
request is decided again on its next arrival, so that all inputs of one
decision lie on the same side of the start.

Playout and drop
----------------

In cycle ``i`` (0 to 15) of the period of index ``k`` the timebase reads
element ``i`` of both buffers and places pair ``i`` on the raw bus in
cycle i + 3 of the period. Link ``X`` delivers frame ``k`` when all of the
following hold at the start of the period: ``X`` is joined for ``k``,
0 <= c\ :sub:`X` - k <= 29, and the tag of slot k mod 32 holds ``k`` with
the good bit set. Otherwise its 16 elements play as zero.

A joined link that does not deliver frame ``k`` counts a CRC error when the
slot is complete and its tag holds ``k`` with the present bit set and the
good bit clear, and a missing frame otherwise.
After ``DROP_FRAMES`` consecutive indices without delivery, the last of
them k\ :sub:`d`, the link is dropped: ``JOINED`` is still set for
k\ :sub:`d` and clear from k\ :sub:`d` + 1. The timebase then sends the
receiver a restart message with R = k\ :sub:`d` + 32 and the generation of
the lock with which the link was joined. A receiver in ``LOCKED`` for that
generation obeys it. A receiver that has lost its frames leaves ``LOCKED``
on its own count, and it ignores the message, because it is no longer in
``LOCKED`` or has locked again with a new generation.

A request of a link that is still joined is decided by the same rules, and
its lock takes over from its own join index J. When the link drops at a
k\ :sub:`d` before J, no restart message is sent, and the link is joined
again from J. This happens when the earlier link loses frames, because its
receiver relocks before the lost indices are played. A
dropped link that still receives good frames rejoins at
k\ :sub:`d` + 79 at the earliest, 19.3 µs later. A link that was lost
rejoins about 48 frames (12 µs) after its frames return. Both are well
within 10 ms.

The schedule keeps playing, with every element zero, while neither link is
joined. Both links then rejoin at their join indices without a re-anchor,
unless a relock finds a changed arrival.

Cold anchor
-----------

With no schedule, the first measured link ``X`` anchors it as follows.

When the skew is known, the schedule is anchored at once on the later of
the two links as the skew predicts: S = e\ :sub:`X` + max(0,
σ\ :sub:`X`) + M. Playout starts with index J\ :sub:`X`.

When the skew is not known, the timebase waits for the other link. If the
other link is measured before frame k\ :sub:`L` + 24 of ``X`` arrives,
the schedule is anchored on the later link, S = max(e\ :sub:`A`,
e\ :sub:`B`) + M, playout starts with the later of the two join indices
and both links are joined from there. The measured skew is stored and
marked known. Otherwise, on the arrival of that frame, the schedule is
anchored provisionally on ``X`` alone (S = e\ :sub:`X` + M) and playout
starts with J\ :sub:`X`. The same happens when the other link is measured
in the wait but the earlier link's margin under max(e\ :sub:`A`,
e\ :sub:`B`) + M would exceed ``MAX_LEAD``, and the other link is then
refused, whichever of the two is later. ``PROVISIONAL`` is set for every
index of a provisional schedule.

Relock and re-anchor
--------------------

When a schedule exists, every measured request of link ``X`` is checked
against it, because a relocked link may have a different delay. The
expected arrival of the later link is

- max(e\ :sub:`X`, e\ :sub:`Y`) when the other link ``Y`` is joined,
- e\ :sub:`X` + max(0, σ\ :sub:`X`) when ``Y`` is not joined and the skew
  is known,
- e\ :sub:`X` otherwise,

and Δ is that arrival minus S - M.

When \|Δ\| <= ``ANCHOR_TOLERANCE``, ``X`` joins at J\ :sub:`X` on the
current schedule. Its margin is then at least M - ``ANCHOR_TOLERANCE``,
which meets ``MIN_MARGIN``. If the schedule was provisional and ``Y`` is
joined, ``PROVISIONAL`` clears from J\ :sub:`X`.

When \|Δ\| > ``ANCHOR_TOLERANCE``, the timebase re-anchors to
S' = S + Δ, so the later link again has margin M. ``X`` joins at
J\ :sub:`X`. A joined ``Y`` stays joined when its margin under S' is at
most ``MAX_LEAD``, or else ``X`` is refused and nothing changes. The new
schedule is provisional only if the old one was and ``Y`` is not joined.
This covers the provisional anchor (the later link arrives for the first
time), a link that returns later than before (link B was 2 samples late
and now is 5), and one that returns earlier (from 10 samples late to 2).

Both links often relock within a frame or two of each other, after a
``clk_dp`` reset or when one outage of both links ends. The first request
measured anchors the schedule, at once with the known skew, or re-anchors
it, and the second is decided against that pending schedule as stated
under Re-anchor gap. When the skew is unchanged, the second link is within
``ANCHOR_TOLERANCE`` of the pending schedule, so both links join it without
a refusal and without a second re-anchor, each from its own J or from the
first index of the new schedule if that is later. No restart message is
sent, so supervision counts one ``LINK_DROP`` for each link. When the skew
has changed by more than the tolerance, the second request moves the
schedule again. It is then decided on its first arrival after the new
schedule has started, and it is refused when its J is less than two indices
ahead of the index in playout, so that link joins after its next lock.

Whenever both links are joined, the skew is measured again at every
arrival of link B and stored as known. A measurement is stored only while
the timebase follows both pointers (neither receiver has entered ``HUNT``
since its last join request) and each link has arrived since that
request, so the skew keeps its value while either link has lost its
marker. The skew register keeps its value through every reset but the
power-up reset, and the host can write it, with its known flag, from
installation data. A written value takes effect at the next decision.

Re-anchor gap
-------------

At a re-anchor for join index J, the old schedule plays up to and including
index J - 18, and the new schedule starts with index J. The 17 indices
J - 17 to J - 1 are not played and no beam frames are sent for them.
``ANCHOR_EPOCH`` increments from index J.
The output framer sends every old frame up to J - 18, sends nothing for
the gap and phases its frame counter again on the frame-start toggle of
index J, so beam frames continue from J and the latency after the gap is
again the constant (section Resets, Output link after a re-anchor).

With moves of at most 16 samples earlier, which covers links 16 samples
apart, the old schedule always finishes J - 18 before J starts. A larger
move ends the old playout at the last period boundary that leaves room for
the new start. When the decision comes after the old schedule has passed
J - 18, the old playout ends at the next period boundary. It then plays
beyond J - 18, up to the index in playout when the decision takes effect,
so fewer indices are skipped.

Only one decision is in progress at a time, and a request measured while
another is being decided is measured again on its next arrival. While a
new schedule is pending, after a cold anchor or in a re-anchor gap,
requests are decided against that schedule. A request within
``ANCHOR_TOLERANCE`` of it joins at its J, or from the first index of the
new schedule if that is later. A request that would move the pending
schedule again is measured again on every arrival and decided on the first
arrival after the new schedule has started, so one gap is completed before
the next re-anchor.

Outputs to later units
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``raw_valid``
     - 1
     - a pair is on the bus, cycles 3 to 18 of every played period
   * - ``raw_pair``
     - 4
     - pair number ``i``
   * - ``raw_index``
     - 32
     - sample index ``k``
   * - ``raw_data``
     - 48
     - A I, A Q, B I, B Q, 12 bits each, most significant field first
   * - ``raw_status``
     - 5
     - ``JOINED_A``, ``JOINED_B``, ``PROVISIONAL``, ``ANCHOR_EPOCH`` (2 bits),
       in the order and meaning of the beam frame status byte bits 7 to 3,
       constant over the period
   * - ``raw_delivered``
     - 2
     - link A (bit 1) and link B (bit 0) delivered the frame of the period,
       so its elements on ``raw_data`` are not played as zeros, constant
       over the period
   * - ``frame_toggle``
     - 1
     - changes in cycle 0 of every played period
   * - ``rephase_toggle``
     - 1
     - changes once in each re-anchor gap, after the last old period
   * - ``schedule_active``, ``schedule_index``
     - 1, 32
     - a period is being played and its index, for timed commands

Resets
------

A power-up reset clears everything, including the skew register and its
known flag.

A reset of ``clk_dp`` alone clears the schedule, the joined states, the
trackers, ``ANCHOR_EPOCH`` and the counters, and keeps the skew. Each link
crossing is held in reset at both ends, so both receivers return to
``HUNT``. They relock when the crossing resets end, and the cold anchor
rule applies to their requests. With a known skew, the new schedule lies
where the old one was (within the tolerance), so the latency is unchanged
even when the later link is absent. No pair is played and no frame toggle
is sent until the new schedule starts.

A reset of one link domain alone returns its receiver to ``HUNT`` and holds
that link's crossing in reset at both ends. The timebase freezes the link's
tracker, so the frames completed before the reset reached ``clk_dp`` still
play, and later indices count as missing. When the link's forwarded clock
stops, the last frame sent before the stop is not delivered either, because
the receiver needs clock edges after its CRC word to write the frame's tag.
The link then drops after
``DROP_FRAMES`` indices, or stays joined if its relock request is accepted
first, and rejoins at its new join index. The other link, the schedule and
the skew are unaffected unless the relock finds a changed arrival, which
re-anchors as above.
