Clock-domain crossings
======================

Every crossing between two clocks is designed as asynchronous, including
those between ``clk_dp``, ``clk_ctl`` and ``clk_out``, which share the main
PLL. nextpnr reports the routed paths between two clocks but does not hold
them to a constraint, so each crossing relies on one of the mechanisms
below, built from the shared modules in ``rtl/common``, and on a bound that
its protocol keeps. Every crossing that carries data or events has a
``cdc_reset_bridge``, whose two outputs hold both ends in reset until both
have acknowledged. Each output is a register in its own clock, one cycle
behind that side's reset. The tables list the crossings of the RTL at the commit
that carries this section. They were compared with a structural scan of
the flattened netlist at commit 54a1b9c, which traces the logic in front of
every flop and memory port back to the clocks of its sources. Every flop
that it found fed from another clock is a synchronizer stage, a held-bus
register or the read of a FIFO or dual-clock RAM listed here. The same
scan flags a clock monitor whose two-flop synchronizer has been removed.

Mechanisms
----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mechanism
     - Module
     - What must hold
   * - Gray pointer
     - ``cdc_sync`` on a Gray count, ``async_fifo``
     - the count steps by at most one between two receiver samples, the
       data behind a pointer are written before the pointer moves, and a
       pointer is cleared only while the far end is held
   * - toggle
     - ``cdc_toggle_rx``
     - events are further apart than the synchronizer latency, and the
       source level is never reset
   * - held bus
     - ``cdc_bus``, or a toggle with data held by its source
     - the source holds the word from the request until the acknowledge or
       response, offers no new word meanwhile, and never resets the
       request level
   * - dual-clock RAM
     - inferred block RAM or LUT RAM, one write and one read clock
     - the protocol keeps the part being read static, and the stated
       minimum age of the data in receiver cycles exceeds its access path
   * - level
     - ``cdc_sync``, two flops
     - the value is quasi-static, or a one-cycle wrong reading is harmless

Reset bridge
------------

``cdc_reset_bridge`` runs a four-phase handshake from each of its two ends
(a and b) to the other. A reset sampled at an end raises that end's flag,
the far end returns the flag through a register as its acknowledge, and the
flag drops once the acknowledge is seen and the reset has ended. A reset
that comes while the end's flag or acknowledge is still high is kept
pending and gets a handshake of its own after the acknowledge has dropped.
An end is held while its reset, its pending request, its flag, its
acknowledge or the far end's flag is high, the last two as seen through
two-flop synchronizers, and for four cycles after. Its crossing reset is a
register loaded with the end's reset or that hold. It therefore rises in
the edge that samples the reset and falls five cycles after the hold
clears.

For every reset request, neither crossing reset may fall before the other
has been loaded high in an edge after the request. A fall in an edge ahead
of the one that samples a request belongs to the earlier request.

A request is served when both crossing resets have been held since it and
both have fallen again. With T\ :sub:`a` and T\ :sub:`b` the clock periods,
at most two receiving cycles for a synchronizer and one cycle for every
register, a request sampled at end a of an idle bridge runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Latest time after the request
   * - flag a raised, a crossing reset high
     - 0
   * - flag seen at b
     - 2 T\ :sub:`b`
   * - acknowledge of b set
     - 3 T\ :sub:`b`
   * - acknowledge seen at a
     - 2 T\ :sub:`a` + 3 T\ :sub:`b`
   * - flag a dropped
     - 3 T\ :sub:`a` + 3 T\ :sub:`b`
   * - drop seen at b
     - 3 T\ :sub:`a` + 5 T\ :sub:`b`
   * - acknowledge of b cleared
     - 3 T\ :sub:`a` + 6 T\ :sub:`b`
   * - b crossing reset falls
     - 3 T\ :sub:`a` + 11 T\ :sub:`b`
   * - cleared acknowledge seen at a
     - 5 T\ :sub:`a` + 6 T\ :sub:`b`
   * - a crossing reset falls
     - 11 T\ :sub:`a` + 6 T\ :sub:`b`

The b crossing reset is high two b cycles after the flag is seen, long
before either end can fall. One request at end a is therefore served
within

   S\ :sub:`a` = max(11 T\ :sub:`a` + 6 T\ :sub:`b`, 3 T\ :sub:`a` + 11 T\ :sub:`b`)

and one at end b within the same form with the periods exchanged.

A request that comes during the handshake of its own end waits for it. The
wait is longest for a request one cycle after the flag rose, as a reset two
cycles long gives. The cleared acknowledge is then seen at
4 T\ :sub:`a` + 6 T\ :sub:`b` after the request, and the second flag rises
one cycle later. Such a request is served within

   P\ :sub:`a` = 5 T\ :sub:`a` + 6 T\ :sub:`b` + S\ :sub:`a`
   = max(16 T\ :sub:`a` + 12 T\ :sub:`b`, 8 T\ :sub:`a` + 17 T\ :sub:`b`)

A handshake of the far end runs alongside and keeps its own bound. When
requests follow each other before the bridge is served, it is served by the
latest of their bounds, S for a request on an idle bridge and P for one
that comes while an earlier one is still held. The bounds take every
synchronizer to pass a change at its first sample after it, as simulation
does. A first stage that goes metastable and settles to the old value adds
one receiving cycle, and a handshake passes four synchronizers, so on
silicon each handshake can take up to 2 T\ :sub:`a` + 2 T\ :sub:`b` longer.

At the clock pairs of the image, the larger bounds of the two ends, which
are those of the slower end, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ends
     - S (ns)
     - P (ns)
   * - ``clk_la`` or ``clk_lb`` and ``clk_dp``
     - 160.7
     - 260.4
   * - ``clk_dp`` and ``clk_out``
     - 160.7
     - 260.4
   * - ``clk_dp`` and ``clk_eth``
     - 159.9
     - 258.8
   * - ``clk_ctl`` and ``clk_dp``
     - 284.8
     - 447.6
   * - ``clk_ctl`` and ``clk_out``
     - 272.6
     - 423.2
   * - ``clk_ctl`` and ``clk_eth``
     - 271.8
     - 421.5
   * - ``clk_rx`` and ``clk_eth``
     - 136.0
     - 224.0

Element links and timebase
--------------------------

Each link receiver (``element_link_rx``) holds its own bridge
(``link_a.reset_bridge``, ``link_b.reset_bridge``) between its word clock
(``clk_la`` or ``clk_lb``) and ``clk_dp``, which holds both ends of every
row of this table. The link end uses the domain reset or its crossing reset, and
the ``clk_dp`` end gives ``crossing_rst`` to the timebase.

.. list-table::
   :header-rows: 1
   :widths: 11 11 20 16 42

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - deskew payload, 512 × 24 bits, block RAM
     - dual-clock RAM
     - slot ``k`` is played only while 0 <= c - k <= 29, with c the last
       completed slot seen through the pointer, so its period starts at
       least ``MIN_MARGIN`` (3) cycles after the pointer step was seen, and
       frame k + 32 cannot start writing the slot before that period ends
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - slot tags, 32 × 29 bits, LUT RAM read without a clock
     - dual-clock RAM
     - as the payload, and the tag is written in the cycle the pointer steps
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - slot pointer, 6 bits
     - Gray pointer
     - one step per frame slot of 30 word clocks (24 ``clk_dp`` cycles)
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - link state, 2 bits
     - level
     - status only, documented as able to show a mixed value for one
       read
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - join request: k\ :sub:`L`, pointer, generation (42 bits)
     - held bus
     - one request per lock, held until acknowledged
   * - ``clk_la``, ``clk_lb``
     - ``clk_dp``
     - delay state: tap, window, trained, no window, failed sweeps (28 bits)
     - held bus
     - one word at the end of each sweep and after every crossing reset,
       held until acknowledged, and taken into a ``clk_dp`` register that
       changes in one cycle, so a read never returns a mixed word
   * - ``clk_dp``
     - ``clk_la``, ``clk_lb``
     - restart message: R, generation (36 bits)
     - held bus
     - one message per drop or refusal, held until acknowledged

Control clock and datapath
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 13 33 16

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
     - Reset bridge
   * - ``clk_ctl``
     - ``clk_dp``
     - timebase register access (43 bits) and answer (34 bits)
     - held bus, both ways
     - one access at a time, the next only after the answer
     - ``timebase.registers.reset_bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - ``GAIN_APPLY`` index (32 bits) and answer with ``now`` (33 bits)
     - held bus, both ways
     - one command in flight
     - ``calibration.apply_check.bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - gain banks, 2 × 32 × 54 bits, LUT RAM read without a clock
     - dual-clock RAM
     - only the bank opposite the active one, as seen through the bank
       level, is written, and only while no apply is pending. It can go
       live only after a later apply has crossed and been checked, at least
       four ``clk_dp`` cycles after the last write
     - ``calibration.apply_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - active gain bank
     - level
     - changes at most once per applied update, never reset
     - none
   * - ``clk_dp``
     - ``clk_ctl``
     - gain applied event
     - toggle
     - at most one per accepted apply, never reset
     - ``calibration.apply_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - power tag: block number and complete bit (24 bits)
     - held bus
     - one tag per 512 samples
     - ``calibration.apply_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - element power banks, two copies of 64 × 32 bits, block RAM
     - dual-clock RAM
     - bank B mod 2 is written only in the last two samples of block B,
       before its tag is sent. The adaptation unit reads it at most
       767 + 128 samples after block B ends, and the next write of the
       bank comes 1,022 samples after it
     - ``calibration.apply_check.bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - ``TONE_START`` index with ``TONE_FREQ`` and ``TONE_LENGTH`` (61 bits)
       and answer with ``now`` (33 bits)
     - held bus, both ways
     - one command in flight
     - ``calibration.tone_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - tone window result: counts, live bank and unity flag (36 bits)
     - held bus
     - one result per accepted window
     - ``calibration.tone_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - tone accumulators, 4 × 16 × 44 bits, LUT RAM read without a clock,
       read address taken from ``clk_ctl`` while no window is open
     - dual-clock RAM
     - written only while a window is open. ``clk_ctl`` reads them only
       after the window result has crossed and before the next
       ``TONE_START`` is accepted, and the window closes at least two
       cycles after its last write. Both rules are assertions of
       ``tests/unit/calib_tone``
     - ``calibration.tone_check.bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - engine shadow bank: weights and code words in LUT RAM read without
       a clock, mask and φ registers
     - dual-clock RAM
     - written only while ``sh_ready`` is high. The swap request toggles
       one cycle after the last write, and the swap decision comes at least
       three ``clk_dp`` cycles after the toggle
     - ``engine[b].core.reset_bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - engine bank pointer
     - toggle, level used
     - changes only at a swap and is never reset. Shadow writes wait for
       it through ``swap_pending``.
     - ``engine[b].core.reset_bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - swap request with ``swap_index`` (32 bits)
     - toggle with held data
     - the index is held from the toggle until the response (finding C2).
       It is loaded into ``swap_target`` at the edge that takes the check
       index k, and into the compare flops ``target_nibbles_equal`` one
       ``clk_dp`` edge earlier. That is still the second ``clk_dp`` edge
       after the toggle or later, so the same hold covers both
     - ``engine[b].core.reset_bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - swap response with late bit and ``now`` (32 bits)
     - toggle with held data
     - one response per request (finding C2)
     - ``engine[b].core.reset_bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - symbol done with the symbol number (23 bits)
     - toggle with held data
     - one event per 512 samples, after all 66 handover words are
       written (finding C2)
     - ``engine[b].core.reset_bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - handover RAM, 128 × 72 bits, block RAM
     - dual-clock RAM
     - written before symbol done, read within the adaptation budget of
       1,536 ``clk_ctl`` cycles (D = 128 samples) and rewritten 512 samples
       after the previous copy
     - ``engine[b].core.reset_bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - ``HOLD_SET`` and ``HOLD_CLEAR`` index and answer
     - held bus, both ways
     - one command in flight
     - ``adaptation.hold_check.bridge``
   * - ``clk_ctl``
     - ``clk_dp``
     - hold state after the last accepted hold command, one bit a beam,
       into the hold view (``holds.state_sync``)
     - level
     - loaded once, in the first cycle after the ``clk_dp`` end leaves
       reset, at least 6 ``clk_dp`` cycles after the state has passed the
       synchronizer (Hold state load, below)
     - ``adaptation.hold_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - adaptation window states, 512 × 4 bits, LUT RAM read without a
       clock
     - dual-clock RAM
     - the entry of a symbol's position 511 is written as that sample is
       played, before the engines take it, so more than 103 ``clk_dp``
       cycles ahead of the symbol-done that leads to its read. The decision
       reads it within a few tens of samples. The entry is written again
       when its address is next played, 512 samples later unless a
       re-anchor gap falls between
     - none, since the entry read is always the one written by the
       window's last sample
   * - ``clk_dp``
     - ``clk_ctl``
     - adaptation block state: block number and joined and absent bits of
       both links (27 bits), ``adaptation.block_state_bus``
     - held bus
     - one word at position 511 of every block against a handshake of a
       few cycles. The source does not wait for ``src_ready``, so a block
       that ends during a crossing reset sends no word and its updates are
       skipped
     - ``adaptation.hold_check.bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - output link status snapshot (18 bits)
     - held bus
     - continuous, each word held until acknowledged
     - ``output_link.core.status_dp_bridge``

Hold state load
~~~~~~~~~~~~~~~

The hold view takes the hold state of every beam from ``clk_ctl`` in one
cycle only, the first after the ``clk_dp`` end of
``adaptation.hold_check.bridge`` leaves reset. From then on it follows the
accepted commands, which the hold check passes to it directly. No command
is accepted while either end of the bridge is held, so the state changes
during a handshake only in three ways. A ``clk_ctl`` reset sets every beam
to hold in the edge that raises the ``clk_ctl`` crossing reset. A lost
commit sets the beam's hold in the edge after the first cycle of that
crossing reset, and so does, at the latest, a command whose answer reached
``clk_ctl`` in the cycle before it. A commit needs its beam in hold, so a
commit lost later in the same crossing reset finds the state already set
and changes nothing.

With T\ :sub:`c` and T\ :sub:`d` the ``clk_ctl`` and ``clk_dp`` periods,
one cycle for every register and at least one receiving cycle for a
synchronizer, a handshake requested at the ``clk_dp`` end runs as follows
from the edge R in which the ``clk_ctl`` end sees the flag.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Earliest time after R
   * - acknowledge of the ``clk_ctl`` end set
     - T\ :sub:`c`
   * - ``clk_ctl`` crossing reset high
     - 2 T\ :sub:`c`
   * - flag of the ``clk_dp`` end dropped
     - T\ :sub:`c` + 2 T\ :sub:`d`
   * - acknowledge cleared
     - 3 T\ :sub:`c` + 2 T\ :sub:`d`
   * - ``clk_dp`` end no longer held
     - 3 T\ :sub:`c` + 4 T\ :sub:`d`
   * - ``clk_dp`` crossing reset falls
     - 3 T\ :sub:`c` + 9 T\ :sub:`d`
   * - hold state loaded
     - 3 T\ :sub:`c` + 10 T\ :sub:`d`

Both are written 3 T\ :sub:`c` after R at the latest, so the load comes at
least 10 T\ :sub:`d` after the latest change and takes the synchronizer's
output of the cycle before. The synchronizer passes a change within
2 T\ :sub:`d` plus the routed delay, which is below T\ :sub:`d` by the
Routed delay bound, so at least 6 T\ :sub:`d` (61 ns) are left. A handshake requested at the ``clk_ctl`` end changes the state in
its first edge, and its ``clk_dp`` end falls at least 2 T\ :sub:`c` +
9 T\ :sub:`d` later, so its margin is larger. A synchronizer stage of the
handshake that settles late only delays the release, and one in the hold
state's synchronizer takes one cycle of the margin.

Output link
-----------

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 13 33 16

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
     - Reset bridge
   * - ``clk_dp``
     - ``clk_out``
     - beam frame entries, 64 × 33 bits, ``async_fifo``
     - Gray pointer
     - at most four 13-beam frames are held
     - ``output_link.core.data_bridge``
   * - ``clk_dp``
     - ``clk_out``
     - frame-start event with the period index (24 bits)
     - held bus
     - one event per 24 ``clk_dp`` cycles against a handshake of about
       six. The source does not wait for ``src_ready``, so a second event
       inside one handshake would be lost
     - ``output_link.core.data_bridge``
   * - ``clk_dp``
     - ``clk_out``
     - restart at a re-anchor, the end of the old schedule
     - toggle
     - once per re-anchor, never reset. It changes at least one ``clk_dp``
       cycle before the request of the new schedule's first event, whose
       path has one register more, so it arrives first
     - ``output_link.core.data_bridge``
   * - ``clk_out``
     - ``clk_dp``
     - framer phased
     - level
     - changes once after each crossing reset
     - ``output_link.core.data_bridge``
   * - ``clk_out``
     - ``clk_ctl``
     - framer status snapshot (88 bits)
     - held bus
     - continuous, each word held until acknowledged
     - ``output_link.core.status_out_bridge``
   * - ``clk_ctl``
     - ``clk_out``
     - counter clear
     - toggle
     - one per register write, never reset
     - ``output_link.core.status_out_bridge``

The framer's reset input of the crossing bridge is ``rst_out`` alone. A
re-anchor does not flush the crossing, because frames of both schedules
can be in it together.

Host port
---------

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 13 33 16

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
     - Reset bridge
   * - ``clk_eth``
     - ``clk_ctl``
     - register requests with 3-bit tags, 4 × 52 bits
     - Gray pointer
     - one operation in flight, and a stale entry is rejected by its tag
     - ``host_port.core.ctl_bridge``
   * - ``clk_ctl``
     - ``clk_eth``
     - register answers with tags, 4 × 37 bits
     - Gray pointer
     - as above
     - ``host_port.core.ctl_bridge``
   * - ``clk_rx``
     - ``clk_eth``
     - frame bytes, 4,096 × 8 bits, block RAM
     - dual-clock RAM
     - bytes are read only up to the end of a frame whose descriptor has
       crossed, and are written only below the read pointer seen in
       ``clk_rx`` less two bytes
     - ``host_port.core.rx_bridge``
   * - ``clk_rx``
     - ``clk_eth``
     - frame descriptors with 5-bit tags, 16 × 27 bits
     - Gray pointer
     - one descriptor per frame, and a stale entry is rejected by its tag
     - ``host_port.core.rx_bridge``
   * - ``clk_eth``
     - ``clk_rx``
     - frame store read pointer, 13 bits
     - Gray pointer
     - one step per byte read
     - ``host_port.core.rx_bridge``
   * - ``clk_rx``
     - ``clk_eth``
     - receive clock heartbeat, ``clk_rx`` / 8
     - toggle
     - one change per 8 ``clk_rx`` cycles, never reset
     - none, it detects the clock
   * - ``clk_eth``
     - ``clk_rx``
     - receive reset request
     - flop into ``reset_sync``
     - asynchronous assertion, synchronous release
     - none

Snapshot buffer
---------------

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 13 33 16

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
     - Reset bridge
   * - ``clk_ctl``
     - ``clk_dp``
     - snapshot register access (45 bits) and answer (34 bits)
     - held bus, both ways
     - one access at a time, the next only after the answer
     - ``snapshot.registers.reset_bridge``
   * - ``clk_dp``
     - ``clk_eth``
     - snapshot memory, 16,384 × 64 bits, 64 block RAMs
     - dual-clock RAM
     - written only between an accepted arm and done, read only while done
       is seen in ``clk_eth``. Done leaves ``clk_dp`` one cycle after the
       last write and takes two ``clk_eth`` cycles to be seen
     - ``snapshot.read_bridge``
   * - ``clk_dp``
     - ``clk_eth``
     - capture done, 1 bit
     - level
     - set once at the end of a capture, cleared by an accepted arm,
       ``SNAP_ABORT`` and a ``clk_dp`` reset
     - ``snapshot.read_bridge``

A reset of ``clk_eth`` holds the ``clk_dp`` end of ``snapshot.read_bridge``
in reset, which holds only the done level at zero. The capture itself runs
from the ``clk_dp`` reset alone, so it is not disturbed.

Telemetry
---------

.. list-table::
   :header-rows: 1
   :widths: 9 9 20 13 33 16

   * - From
     - To
     - Signals
     - Mechanism
     - Bound
     - Reset bridge
   * - ``clk_dp``
     - ``clk_ctl``
     - mark, ``t`` and ``SCHEDULED`` (33 bits)
     - held bus (``telemetry.mark_bus``)
     - one mark per 1,024 sample periods at least
     - ``telemetry.dp_bridge``
   * - ``clk_dp``
     - ``clk_ctl``
     - sampler copy, 18 words of 32 bits
     - held bus
     - held from the cycle after the mark for 1,000 sample periods; the
       collector reads it within 672 samples of ``t``
     - ``telemetry.dp_bridge``
   * - ``clk_ctl``
     - ``clk_eth``
     - telemetry memory, 2 × 256 words of 32 bits, one block RAM
     - dual-clock RAM
     - a half is written only after the host port has released it, and its
       ready toggle changes a cycle after the last write
     - ``telemetry.eth_bridge``
   * - ``clk_ctl``
     - ``clk_eth``
     - record ready, one toggle per half, and record dropped
     - toggle
     - one per record
     - ``telemetry.eth_bridge``
   * - ``clk_eth``
     - ``clk_ctl``
     - half released, one toggle per half
     - toggle
     - one per record, after the frame has been sent or discarded
     - ``telemetry.eth_bridge``

Control, resets and pins
------------------------

These crossings carry status or resets and have no bridge.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - From
     - To
     - Signals
     - Mechanism and use
   * - ``rst_dp``, ``rst_out``, ``rst_la``, ``rst_lb``, ``rst_eth``
     - ``clk_ctl``
     - domain reset states
     - level (``reset_state_sync``), used by the decoder to refuse accesses
       to a unit in reset and shown in ``STATUS``
   * - main and Ethernet PLL lock, link states
     - ``clk_ctl``
     - status bits
     - level (``control.status_sync``), shown in ``STATUS`` and the LEDs,
       and the link states to supervision. The synchronizer has no reset,
       so a ``clk_ctl`` reset leaves the link states seen by supervision
       unchanged.
   * - main and Ethernet PLL lock
     - ``clk_ctl``
     - lock loss capture
     - flop set asynchronously by ``LOCK`` low and cleared in ``clk_ctl``
       once the lock is back, then a two-flop synchronizer
       (``control.supervisor.lock_sync``)
   * - timebase rephase toggle
     - ``clk_ctl``
     - re-anchor event
     - toggle (``control.supervisor.rephase_sync``), one per re-anchor,
       changes within three cycles of a seen ``clk_dp`` reset discarded
   * - ``clk_dp``, ``clk_out``, ``eclk_la``, ``eclk_lb``, ``clk_eth``,
       ``rgmii_rx_clk``
     - ``clk_ctl``
     - bit 3 of a free-running divider in each clock
     - level (``control.clock[n].probe.divided_sync``), edges counted
       over 1 ms
   * - ``clk_ctl``
     - every domain
     - ``RESET`` register bits, link clock presence
     - flop into the asynchronous input of that domain's ``reset_sync``.
       Presence is never reset, so a ``clk_ctl`` reset leaves the link
       domains alone.
   * - pins ``reset_n``, PLL lock
     - every domain
     - resets
     - asynchronous input of ``reset_sync``
   * - pins ``phy_int_n``, ``mdio``
     - ``clk_eth``
     - PHY interrupt, management data
     - level

Clock pairs that are not crossings
----------------------------------

The gearing cells move data between an edge clock and its divided clock
in hardware: ``eclk_la`` and ``clk_la`` (and link B) in the IDDRX2F cells,
``eclk_out`` and ``clk_out`` in the ODDRX2F cells. ``clk_eth90`` clocks
only the ODDRX1F of ``rgmii_tx_clk``, whose data inputs are constant.

Routed delay bound
------------------

The longest routed path from a flop of one clock to the first flop of
another clock must be shorter than one period of the receiving clock:
8.00 ns for ``clk_eth`` and ``clk_rx``, 8.14 ns for ``clk_out``, ``clk_la``
and ``clk_lb``, 10.17 ns for ``clk_dp`` and 20.35 ns for ``clk_ctl``. This
bound keeps the bits of a Gray pointer within one receiver sample of each
other, a held word stable before it is loaded, and the latency of a toggle
or level within one receiver cycle of the synchronizer's two.

The figure is read from the nextpnr report (``--report``). Each entry of
``critical_paths`` whose ``from`` and ``to`` clocks differ is the longest
path of that pair, and its delay is the sum of the delays of its path
elements. Paths through a block RAM do not appear there and rely on the
minimum age in the tables above.

``scripts/crossing_delays.py`` reads the reports of a place-and-route run
and holds each pair against this bound. On the six routed seeds of run Z
in ``runs/pnr_grade8`` (grade 8, commit 1fac388 with the RTL of 0b5f40c)
every pair is below its bound. The longest are 6.32 ns from ``clk_dp`` to
``clk_ctl``, 5.10 ns from ``clk_ctl`` to ``clk_dp``, 3.54 ns from
``clk_ctl`` to ``clk_eth``, 3.46 ns from ``clk_ctl`` to ``clk_lb``,
3.17 ns from ``clk_dp`` to ``clk_la`` and 3.13 ns from ``clk_la`` to
``clk_dp``; every other pair is under 3.4 ns. The report's paths from
``<async>`` start at the board reset pin and end at the asynchronous
assertion of the reset synchronizers or at the reset of the output link's
clock divider, which have no bound here, and its paths to ``<async>`` end
at output pins.

Timing exceptions within one clock
----------------------------------

The constraints hold only ``FREQUENCY`` statements. There is no multicycle
path and no false path, so nextpnr times every path within one clock to a
single cycle, and no proof or assertion is needed for an exception. The
following relations are not checked by the flow:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Relation
     - State
   * - edge clock to divided clock inside the gearing cells
     - fixed by the CLKDIVF and the cells. The bit order is checked by the
       testbench's primitive models only
   * - ``rst_gear`` at the ODDRX2F cells, taken on ``eclk_out`` as well as
       ``clk_out``
     - not checked. The reset is released from a ``clk_out`` flop.
   * - lane registers to the ODDRX2F inputs
     - timed only in the whole image, not yet run
   * - RGMII receive window at the IDDRX1F cells
     - not checked, see Ethernet host port

Findings
--------

The RTL broke the rules of this section in eight places, C1 to C8 of the
design review. Five are fixed: the clock presence flags no longer follow a
``clk_ctl`` reset (C1), ``cdc_bus`` never resets its request toggle and
sends only after it has seen the destination out of reset (C3),
``async_fifo`` clears a pointer only while the far end is seen in reset
(C4), ``cdc_toggle_rx`` ignores the first cycle after a reset (C5), and the
link receiver clears its slot pointer only once the ``clk_dp`` end is held
(C8). C7 is documented as sampled status. C2 and C6 are described below.

The write side's full flag of ``async_fifo`` is a register. It is set
when the write pointer is one entry short of the synchronized read pointer
plus the depth, or at it, so a write in the cycle of the compare still
fits and the write enable stays out of the compare. It falls a cycle after
a read is seen, and the write-side crossing reset is added to it in one LUT
so that no write is taken in the first cycle of a reset. A side also stops
while it sees the far side in reset and clears its pointer no earlier than
the second cycle of its own reset, so the far side sees the reset a cycle
before the cleared pointer. Without that, a side whose reset starts within
two cycles of the far side leaving its own still sees the far side in
reset and clears its pointer under a running reader. The ``common`` unit
test found this (seed 2, a word read that was written before a read-end
flush) once the flag was first registered. The flaw was in the FIFO
before, hidden on that seed because the slot read held a current word.

The first registered flag was loaded from the pointer after the cycle's
write, which put the write enable into the compare. The beam output link,
the largest user, was placed and routed alone (``scripts/ooc/outlink_ooc.sh
8`` and its netlist on seeds 2 and 3, grade 8, 12 beams) with the FIFO of
commit c4428fc, with that first registered flag, and with the flag set one
entry early (commit 6ab97c8).

.. list-table:: Achieved frequency in MHz, beam output link alone
   :header-rows: 1

   * - Seed
     - ``clk_dp`` c4428fc
     - ``clk_dp`` first
     - ``clk_dp`` one early
     - ``clk_out`` c4428fc
     - ``clk_out`` first
     - ``clk_out`` one early
   * - 1
     - 171.9
     - 156.2
     - 194.3
     - 183.4
     - 169.3
     - 182.1
   * - 2
     - 182.1
     - 159.0
     - 173.0
     - 187.1
     - 172.1
     - 190.9
   * - 3
     - 168.2
     - 159.7
     - 196.2
     - 184.4
     - 166.9
     - 182.3

Every figure is above the aims of 131.1 and 163.9 MHz. At c4428fc the worst
``clk_out`` path ran from the FIFO's read pointer through the combinational
empty flag. With the first registered flag both clocks lost 8 to 23 MHz,
the write enable being in the compare. With the flag set one entry early
``clk_dp`` gains 5 to 28 MHz over c4428fc and ``clk_out`` is within
1.3 MHz of it or above.

The whole image was routed with this FIFO at commit 6ab97c8 on seeds 1 and
4 (``scripts/pnr.sh 12 8 1 4``, router1). Seed 1 meets every clock with no
hold violation (``clk_dp`` +1.317 ns, ``clk_out`` +0.838 ns, ``clk_eth``
+0.735 ns). Seed 4 misses ``clk_dp`` by 0.555 ns and ``clk_out`` by
1.499 ns. Its worst paths run from a ``cdc_reset_bridge`` flag register
through two LUTs to the reset input of the same register, in the output
link and in engine 2, with 8.6 to 9.7 ns of routing and no FIFO cell on
them. At commit 8f33238 seed 4 met every clock with +0.36 ns on
``clk_out``, so the grade 8 margin moves with small netlist changes. Seeds
2 and 3 were not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - #
     - Place
     - Fault
   * - C2
     - ``rtl/engine/beam_engine.sv``
     - The swap response and symbol-done toggles were reset by the
       ``clk_dp`` crossing reset, and the swap request toggle by the
       ``clk_ctl`` one. ``cdc_reset_bridge`` raises the crossing reset of
       the end being reset in the cycle of its reset, but that of the far
       end only after a synchronizer, so a toggle at 1 returned to 0 while
       the far receiver still listened, and one event was seen without
       cause. A harness of the bridge, a ``cdc_toggle_rx`` and a source
       reset by its crossing reset gave such an event on 400 of 400 source
       resets at walking phases, for every clock pair of the image, and
       none with a source that is never reset. In the engine's smoke run
       (seed 1, g = 8) a ``clk_dp`` reset after sample 1,300 gave a second
       ``symbol_done`` for symbol 0x7FFFFA during the reset. None of the
       three toggles is reset since commit e245b1f, as the calibration
       unit's applied toggle already was not, and the same smoke run gives
       one symbol-done for each symbol at commit 60a1a95. The smoke run
       does not count a repeat as an error. Fixed.
   * - C6
     - ``rtl/common/cdc_reset_bridge.sv``
     - A second short reset of one end during the acknowledge of the
       first let that end leave reset before the far end had acknowledged.
       A reset during a handshake now gets a handshake of its own (commit
       85a62cd), and the Reset bridge subsection gives the rule and the
       service bound. The unit test of the shared crossings passes at
       commit 202b794 with the bridge held to both. Its two later
       complaints, a crossing reset ending in the edge of a new request
       and service beyond 64 cycles near 3.3:1, were faults of its
       checker, which was rewritten at commit 2dc0892. Fixed.
