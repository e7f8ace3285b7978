Link framing
============

Both link types use the same physical format. A link has four data pairs
(lanes 0 to 3), a frame pair and a forwarded clock pair. Data are sent
double data rate on the 245.76 MHz clock, four bits per lane in each word
period of the 122.88 MHz word clock, so one 16-bit word crosses the link per
word period. Lane ``l`` carries bits ``4l+3`` down to ``4l`` of the word,
most significant bit first. The frame pair is high for the four bit times of
word 0 and low for the other 116. The receiver uses its rising edge for bit
and word alignment.

A frame is 30 words long and carries one sample instant, so exactly one
frame is sent per sample period. Words are numbered 0 to 29 in order of
transmission.

CRC
---

Both frames are protected by CRC-16 with polynomial
x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1 (0x1021), initial value
0xFFFF, no reflection and no final inversion. The CRC covers every word from
word 0 up to the word before the CRC word, each word taken most significant
bit first. The check value for the ASCII string ``123456789`` is 0x29B1.

Element frame
-------------

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - sample index bits 31 to 16
   * - 1
     - sample index bits 15 to 0
   * - 2 to 25
     - payload, 384 bits
   * - 26
     - CRC of words 0 to 25
   * - 27 to 29
     - idle, sent as 0x0000 and ignored

The payload is the bit string I\ :sub:`0`, Q\ :sub:`0`, I\ :sub:`1`,
Q\ :sub:`1`, ..., I\ :sub:`15`, Q\ :sub:`15` of 12-bit two's complement
values, each most significant bit first, placed from bit 15 of word 2
onwards. Element ``e`` therefore starts at payload bit 24e. Its I value
occupies bits 24e to 24e+11 of the payload string, where bit 0 of the string
is bit 15 of word 2.

The sample index counts sample instants modulo 2\ :sup:`32`. Both digitizers
stamp the same index on samples taken at the same instant, so the index
aligns the two links whatever their transport delays.

Beam frame
----------

With B beams (12, or 13 in the third release):

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - status (bits 15 to 8), sample index bits 23 to 16 (bits 7 to 0)
   * - 1
     - sample index bits 15 to 0
   * - 2 + 2b
     - beam ``b`` I, 16-bit two's complement
   * - 3 + 2b
     - beam ``b`` Q
   * - 2 + 2B
     - CRC of words 0 to 1 + 2B
   * - 3 + 2B to 29
     - idle, 0x0000 (three words at 12 beams, one at 13)

Beam frame ``k`` carries the beam outputs y\ :sub:`b`\ [k] computed from the
element samples with index ``k``, and the low 24 bits of ``k``.

.. list-table:: Beam frame status byte
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 7
     - ``JOINED_A``
     - link A contributed to sample ``k``
   * - 6
     - ``JOINED_B``
     - link B contributed to sample ``k``
   * - 5
     - ``PROVISIONAL``
     - the schedule was anchored on a lone link with no known skew
   * - 4 to 3
     - ``ANCHOR_EPOCH``
     - count of schedule re-anchors modulo 4; a change marks a latency step
   * - 2
     - ``GAIN_EPOCH``
     - toggles at every applied gain update
   * - 1
     - ``HOLD_ANY``
     - at least one beam was in hold at sample ``k``
   * - 0
     - ``ALARM``
     - frame counter phase alarm in the output link

``JOINED_A`` and ``JOINED_B`` are set when the link was joined for sample
``k``. A joined link whose frame ``k`` was missing or failed its CRC still
shows as joined, and its elements play out as zero for that sample.

``GAIN_EPOCH`` is the number of gain updates applied at or before sample
``k`` since the last reset of ``clk_dp``, modulo 2, so it starts at 0 and
changes at the first sample of every applied update. ``HOLD_ANY`` is set
when at least one beam was in hold at sample ``k``: its last accepted
``HOLD_SET`` or ``HOLD_CLEAR`` at or before ``k`` was a ``HOLD_SET``, or it
has been in hold since a reset of ``clk_ctl``. The Beam output link section
states how both are taken around resets.

Input delay training
--------------------

Each lane of an element link, frame lane included, passes a DELAYF between
its LVDS input buffer and its IDDRX2F, so a link has five delay lines. They
are set with ``DEL_MODE`` ``USER_DEFINED`` and ``DEL_VALUE`` 0 and share
one ``LOADN`` and one ``MOVE`` from the receiver in ``clk_la`` or
``clk_lb``. ``DIRECTION`` is held low, so a move always adds one tap and
``LOADN`` is the only way back to tap 0. ``CFLAG`` is not used. Every tap
added delays the data against the edge clock and so moves the sampling
point earlier in the bit. The receiver keeps its own count of the tap.

The delay is found from what the receiver already checks, the frame lane
marker and the frame CRC. After configuration the link has no tap. When
the receiver in ``HUNT`` then finds its first marker it enters ``TRAIN``,
loads tap 0 and sweeps the five lanes together over every tap from 0 to
127, one frame per tap.

A tap passes when the frame judged at it is good apart from its index: the
marker was found at the start of the frame and the CRC word matches. The
marker is searched afresh at every tap, at any of the four bit offsets, and
the offset is recorded with the result, because a sweep over more than one
unit interval moves the sampling point across a bit boundary. A window is a
run of consecutive passing taps with one offset. A failing tap or a change
of offset ends it. The widest window of the sweep is taken, the lowest one
if two are equally wide. When it is at least ``MIN_WINDOW`` taps wide, the
receiver loads tap 0, moves to the window's middle tap
(start + (width - 1) / 2, rounded down), records the link as trained and
returns to ``HUNT``. It then locks and requests its join as in section
Timebase and latency, Receiver lock.

The widest window is taken rather than the first one, because tap 0 can lie
anywhere in an eye. A first window that begins at tap 0 can be a fraction
of an eye whose other part lies below tap 0, and its middle would then sit
close to an edge.

.. list-table:: Training constants
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``TAPS``
     - 128
     - taps swept, 0 to 127, one frame each
   * - ``MIN_WINDOW``
     - 16 taps
     - narrowest window that is accepted
   * - ``RETRAIN_FRAMES``
     - 64
     - bad frames in ``COUNT`` without a lock before the link trains again

Moves are made one tap per frame while the idle words 27 to 29 of the frame
being judged are at the pins. A move there changes no bit that a later check
reads, and the marker search of the next frame finds word 0 at whatever
offset the new tap gives. ``MOVE`` falls when word 25 of the aligned stream
is in the word register, one cycle before the judge. The pins then lead that
register by the IDDRX2F, two nibble registers, the bit offset and the delay,
and in the receiver test (edge clock insertions of 0.7 to 2.6 ns, every
offset, taps 0 to 127) the step fell 3.6 to 9.4 bits after the start of word
27, against the 12 bits of the idle words. A move decoded one word later
fell up to 1.4 bits into word 0 of the next frame. The way back from tap 0 to the middle tap is made
with one ``MOVE`` pulse every two cycles, because no frame is judged then.

Timing
~~~~~~

One sweep takes one frame to load tap 0, 128 frames for the taps and at
most 255 cycles for the move to the middle tap and the sweep's end, 138
frames or 33.7 µs in all. The lock then needs ``LOCK_FRAMES`` good frames,
and the join index is k\ :sub:`L` + ``JOIN_OFFSET``. A link that trains
therefore joins about 186 frames (45.4 µs) after its first marker, and
every further sweep adds 33.7 µs. Against the requirements' rejoin time of
10 ms that leaves room for more than 280 sweeps.

The sweep covers 127 tap steps. With the testbench's tap of 25 ps that is
3.175 ns, more than one unit interval (2.035 ns) plus ``MIN_WINDOW``, so
every eye at least ``MIN_WINDOW`` wide gives a window of at least
``MIN_WINDOW`` in one sweep wherever tap 0 falls. The widest window is then
at least the eye or 1.14 ns, whichever is smaller. This holds for any tap
of at least 18.3 ps. The tap of the silicon is not known (section I/O
timing, Element link inputs).

The receiver judges a frame in the cycle of its CRC word. The tag and the
slot pointer are written in that cycle, with the CRC compare taken directly
and the index compare registered from the cycle before. The lock and drop
counts, the join request and the retrain count act on the verdict one
``clk_la`` cycle later, from the registered CRC, index and restart compares.
The result of a judged tap is complete two cycles after its judge. The word
position is decoded one cycle ahead into registered flags, so the judge
itself is a register.

A restart message is judged in the cycle after the crossing delivers it,
against the state and generation of that cycle, which is the same as a
crossing one ``clk_la`` cycle longer. A message for the new generation that
arrives in the cycle of the lock verdict is therefore obeyed, as it is in
the first cycle of ``LOCKED``. A message judged in the cycle of a verdict
in ``LOCKED`` is taken unless the verdict drops the link.

The end of a sweep, the retrain decision and the clearing of the tap count
at a sweep's start are registered, each one cycle after the condition. The
sweep therefore ends one cycle after the climb reaches its tap, with no
move in that cycle. The first frame of a sweep is skipped, so the tap count
is not read before it is cleared, and the clear is made in a reset too,
because the delay lines were already loaded. The window registers are
cleared when the sweep's result is taken rather than at the next sweep's
start.

The receiver alone, placed and routed out of context by
``scripts/ooc/linkrx_ooc.sh``, gives the following ``clk_la`` figures. The
aim is 163 MHz, a third above the 122.88 MHz rate. The DELAYF cells are
replaced by wires there, so the paths to ``LOADN`` and ``MOVE`` are not
timed. The third column was run at commit 8ce5a13 and the last at commit
a217356, each with
``scripts/ooc/linkrx_ooc.sh 8 1 2 3`` and ``7 1 2 3``.

.. list-table:: Receiver out of context
   :header-rows: 1

   * - Grade
     - Verdict in the judge cycle, seeds 1, 2, 3 (aim 160 MHz)
     - Registered verdict, seeds 1, 2, 3
     - Restart judged after arrival, registered sweep end, seeds 1, 2, 3
     - Marker searched on the next history, seeds 1, 2, 3
   * - 8
     - 165.3, 160.2, 170.6 MHz
     - 168.9, 177.0, 178.5 MHz
     - 184.7, 172.6, 177.6 MHz
     - 209.2, 207.9, 203.2 MHz
   * - 7
     - 140.5, 141.0, 138.4 MHz
     - 144.2, 159.4, 158.8 MHz
     - 157.0, 157.6, 163.7 MHz
     - 184.5, 188.6, 171.7 MHz
   * - LUT4, flip-flops
     - 818, 612
     - 808, 623
     - 827, 786
     - 783, 788

The marker search runs on the history that the nibble registers take in
the next cycle, so its found bit and offset are registers in the same
cycle as the nibbles they describe, and the word flags are decoded from
the found bit and the position rather than from the next position. The
aligned word is then three LUT levels deep. In the whole image the old
search and alignment were seven levels, spread over 23 rows of the link
region, and missed ``clk_la`` on grade 8 (runs T and U of the grade 8
record).

The script also counts LUT levels between registers in the synthesized
netlist and fails above four. Four endpoints are at five levels and none
deeper.

.. list-table:: Endpoints above four LUT levels
   :header-rows: 1

   * - Change
     - Endpoints
   * - ``DELAY_STATE`` fields taken a cycle after the sweep's end
     - 39
   * - restart message judged in the cycle after its arrival
     - 66
   * - window registers cleared at the sweep's end, not at its start
     - 27
   * - sweep end registered
     - 8
   * - CRC split by linearity, next generation kept in a register
     - 21
   * - tap count cleared a cycle after the load
     - 8
   * - retrain decision registered, ``MOVE`` not cleared at a sweep's start
       (it is already low in ``HUNT``)
     - 6
   * - marker searched on the next history, word flags from the found bit
       and the position
     - 4

The count does not fall steadily, because the synthesis maps every path
for delay and then trades depth for area wherever a path is shorter than
its longest one, so an edit in one place moves paths elsewhere to five
levels. The four left are the lock state (one endpoint, through the
restart and verdict compares), the tag's good bit (two, the CRC compare
written with the judge) and the Gray to binary conversion of the slot count
in ``clk_dp`` (one, a chain of five XOR into the timebase). The tag could
be written from a registered compare one ``clk_la`` cycle after the pointer
steps, inside the ``MIN_MARGIN`` of its crossing, which the crossing's
rule (tag written in the cycle the pointer steps) would then have to state.
The conversion can be cut only by a register in the pointer crossing,
which moves the arrival that the timebase measures by a cycle. Attempts
that were reverted gave more endpoints: the drop count compared a cycle
ahead (31), the verdict registered with the CRC compare (43), the
conversion split at the upper half (26, and 45 with the half kept as a
net) and the word flags decoded from the registered position (65). The
script still fails on these four.

The ``DELAY_STATE`` fields and their crossing add 30 LUT4 and 122
flip-flops (838 and 745). Taken in the cycle of the sweep's end they gave
81 endpoints above four levels and 161.5 and 172.2 MHz on seeds 1 and 2 of
grade 8. Taken a cycle later they give 39 endpoints, none above five
levels, and 180.2 and 185.3 MHz.

Receiver during training
~~~~~~~~~~~~~~~~~~~~~~~~

In ``TRAIN`` the receiver writes no slot and no tag, holds its slot pointer
and sends no join request, as in ``HUNT``. The timebase therefore treats
the link as one that has not joined, and restart messages are ignored.
``LINK_STATE`` reads 2 for ``TRAIN``. The state moves only between
``HUNT`` and ``TRAIN`` in either direction, so the two-bit state crossing
into ``clk_dp`` changes one bit at a time.

The result of a sweep is taken at its end, after the climb, into the
fields of ``DELAY_STATE``: the tap, the first tap and width of the widest
window, ``TRAINED``, ``NO_WINDOW`` and the count of failed sweeps. During
a sweep the register keeps the result of the sweep before, and the sweep
shows only in ``LINK_STATE``. The receiver sends the fields to ``clk_dp``
as one word on a held bus at the end of every sweep and again after every
crossing reset, because a word in flight is dropped by a destination that
enters reset. The ``clk_dp`` copy is kept through a ``clk_dp`` reset, as
the source is.

When the widest window is narrower than ``MIN_WINDOW``, the link stays
untrained. The receiver counts the failed sweep, sets ``NO_WINDOW`` in
``DELAY_STATE`` and returns to ``HUNT``, so the next marker starts another
sweep. ``NO_WINDOW`` clears at the next sweep that finds a window. A link
without frames stays in ``HUNT`` and does not sweep.

Training and resets
~~~~~~~~~~~~~~~~~~~

The tap and the trained state are cleared only by configuration. The
DELAYF cells have no reset, and the receiver does not pulse ``LOADN`` in
reset, so a reset of the link domain, a crossing reset from ``clk_dp``, a
loss of the forwarded clock and a drop all keep the tap. The receiver then
locks again at the tap it had, and the relock and rejoin times of section
Timebase and latency are unchanged.

A trained link trains again when it counts ``RETRAIN_FRAMES`` bad frames
in ``COUNT`` without reaching ``LOCKED``, for example after a digitizer or
cable with another skew has been fitted. The count clears in ``LOCKED``, in
``TRAIN`` and at a reset of the link domain. A sweep started by a burst of
bad frames that lasts into the sweep sees the taps of the burst fail, so
its window can be narrower than the eye and its middle off centre.
Frames that are good but lie before a restart index do not count, and a
link without frames does not leave ``HUNT``, so neither a refused join nor
an outage starts a sweep.

A sweep that a reset interrupts, a retrain sweep included, starts again
from tap 0 at the next marker, because the link is not trained until a
sweep ends with a window. Until that sweep ends, ``DELAY_STATE`` keeps the
result of the last complete sweep, so its tap field can differ from the tap
at which the cut sweep left the delay lines.

Drift
~~~~~

The link is trained once and not again while it stays locked. The phase of
the forwarded clock drifts against the station clocks, but clock and data
drift together, so that drift does not move the sampling point within the
bit. What can move it is a change of the edge clock's insertion or of the
lane delays with temperature and supply. The design does not follow such
changes, and their size is not known. The margin left to each side of the
middle tap is half the window found, which must cover them.

The five lanes share one tap, so the window found is the common part of the
five eyes. Trimming each data lane alone is not done. A lane-to-lane skew
at the pins narrows the common window by its own amount.
