Ethernet host port
==================

The host port (``eth_host_port``) connects the image to the host over
1000BASE-T through an external PHY on RGMII. It answers ARP requests for the
station address and the host protocol on UDP, and turns register operations
into transactions on the ``clk_ctl`` register bus. The command rules are
given under Host port and the packets in the interface specification. This
section gives the layers below them and the port's own figures.

Structure and clocks
--------------------

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Function
   * - receive I/O
     - ``clk_rx``
     - IDDRX1F cells on ``rgmii_rx_ctl`` and ``rgmii_rxd``
   * - MAC receive
     - ``clk_rx``
     - preamble and SFD, FCS check, length check
   * - receive frame FIFO
     - ``clk_rx`` to ``clk_eth``
     - dual-clock frame store with a descriptor FIFO
   * - parser
     - ``clk_eth``
     - Ethernet, ARP, IPv4 and UDP checks, request payload into the request
       memory
   * - command layer
     - ``clk_eth``
     - sequence and epoch rules, response cache, the port's own registers
   * - bus master
     - ``clk_ctl``
     - one register bus transaction at a time from the request FIFO
   * - transmitter
     - ``clk_eth``
     - ARP replies and responses with preamble, checksums, padding and FCS
   * - transmit I/O
     - ``clk_eth``, ``clk_eth90``
     - ODDRX1F cells on ``rgmii_tx_ctl``, ``rgmii_txd`` and
       ``rgmii_tx_clk``
   * - management
     - ``clk_eth``
     - MDC and MDIO master, PHY reset pulse

``clk_rx`` is ``rgmii_rx_clk`` itself. ``clk_eth`` and ``clk_eth90`` are the
125 MHz outputs of the Ethernet PLL at 0 and 90 degrees. The port reaches
1000 Mb/s only. The PHY must be set through MDIO to advertise 1000BASE-T
alone, because frames at 10 or 100 Mb/s fail the FCS check and are counted
as errors.

RGMII
-----

Each RGMII byte is taken on both edges of its clock, bits 3 to 0 on the
rising edge and bits 7 to 4 on the falling edge. ``RX_CTL`` carries
``RX_DV`` on the rising edge and ``RX_DV`` xor ``RX_ER`` on the falling edge,
and ``TX_CTL`` likewise with ``TX_EN`` and ``TX_ER``, which is never set.
In the IDDRX1F cells ``Q0`` is the rising-edge bit and in the ODDRX1F cells
``D0`` is sent first.

``rgmii_tx_clk`` is an ODDRX1F clocked by ``clk_eth90`` with the constant
pattern 1, 0, so each of its edges comes 2 ns after a data edge, in the
middle of the half bit. The PHY must have its transmit clock delay disabled. On
receive, the PHY must have its receive clock delay disabled too, so data and
``RXC`` change together at the pins and the insertion of ``RXC`` in the
primary clock network places the sampling point.

.. list-table:: Interface timing budget (figures marked * are assumed)
   :header-rows: 1

   * - Quantity
     - Transmit
     - Receive
   * - half bit period
     - 4.0 ns
     - 4.0 ns
   * - clock offset from the data edge
     - 2.0 ns (90 degrees of ``clk_eth``)
     - 2.0 ns, the insertion of ``RXC`` *
   * - skew between clock and data outputs of the source
     - ±0.5 ns *
     - ±0.5 ns *
   * - setup and hold left at the pins
     - 1.5 ns each
     - 1.5 ns each
   * - setup and hold needed
     - 1.0 ns each, PHY *
     - IDDRX1F window measured from the pins, not reported by nextpnr

The receive budget closes in section I/O timing, RGMII receive, on an
assumed insertion of ``RXC``, which nextpnr does not report and which is to
be measured at board bring-up.

MAC receive
-----------

The receiver waits for at least one preamble byte (0x55) and the SFD (0xD5),
then stores every byte while ``RX_DV`` is set, FCS included. A byte other
than 0x55 or 0xD5 before the SFD discards the frame without counting it.
At the end of the frame the FCS residue, any receive error and the length
are checked.

.. list-table::
   :header-rows: 1

   * - Status
     - Condition
     - Counted in
   * - good
     - FCS residue 0xDEBB20E3, no receive error, 64 to 1,522 bytes from the
       destination address to the FCS
     - ``RX_FRAMES``
   * - FCS error
     - wrong residue or ``RX_ER`` during the frame
     - ``RX_FCS_ERRORS``
   * - length error
     - fewer than 64 or more than 1,522 bytes
     - ``RX_LENGTH_ERRORS``
   * - no space
     - the frame FIFO or its descriptor FIFO was full, or the frame was
       already on the line when the receive path left reset
     - ``RX_OVERFLOWS``

Receive frame FIFO
------------------

The frame FIFO holds 4,096 bytes in block RAM, written in ``clk_rx`` and
read in ``clk_eth``. A frame is written from a working pointer and is
committed only when its status is good. Any other frame rewinds the working
pointer, so the reader never sees it. Each frame, good or not, pushes one
descriptor into a 16-entry dual-clock FIFO. The descriptor holds the length
of a good frame (0 otherwise), its status, and the number of frames lost
since the previous descriptor because the descriptor FIFO was full. The read
pointer returns to ``clk_rx`` in Gray code.

Each descriptor also carries a 5-bit count of the descriptors written since
the crossing was last reset, and the reader drops any descriptor whose count
is not the next one it expects. The reader moves the next descriptor out of
the FIFO into registers, checking its count on the way, and the parser
decides on the registered copy. This costs one ``clk_eth`` cycle per frame
and keeps the LUT RAM read and the count compare off the parser's decision. A reset of ``clk_rx`` alone clears the write
pointer a few ``clk_eth`` cycles before the reader is held in reset, and
without the count the reader could take old descriptors again in those
cycles.

4,096 bytes hold two frames of the largest size. The parser reads one byte
per ``clk_eth`` cycle and the line delivers at most one byte per ``clk_rx``
cycle with 20 bytes of preamble and gap per frame, so the FIFO only fills
while the command layer is busy with a request. A register batch of 64
operations that each wait the bus limit takes about 100 µs, which is about
13 kB at line rate. Frames beyond the FIFO's room are lost and counted, and
the host sees them as loss.

Frame acceptance
----------------

The parser takes a frame only when the command layer and the ARP reply slot
are free. It checks the fields below and counts a good frame that fails any
of them in ``RX_DROPPED``.

.. list-table::
   :header-rows: 1

   * - Frame
     - Accepted when
   * - ARP request
     - destination MAC is the station or broadcast, ethertype 0x0806,
       hardware type 1, protocol 0x0800, lengths 6 and 4, operation 1,
       target IPv4 address is the station's
   * - host protocol datagram
     - destination MAC is the station's, ethertype 0x0800, version 4 with a
       20-byte header, header checksum correct, no fragment (MF clear,
       offset 0), protocol 17, destination IPv4 address is the station's,
       total length from 28 up to the frame, UDP destination port 22340,
       UDP length equal to the total length less 20, UDP checksum 0 or
       correct

IPv4 options, VLAN tags, fragments, broadcast datagrams and ICMP are not
handled and are dropped. Only the first 1,024 bytes of a UDP payload are
stored. The command layer sees the true payload length, so a longer request
is answered as ``MALFORMED``.

Transmitter
-----------

The transmitter sends one frame at a time, an ARP reply ahead of a
response. Every frame has 7 preamble bytes, the SFD, the frame padded with
zeros to 60 bytes, the FCS, and at least 12 idle bytes after it.

An ARP reply goes to the requester's MAC address and carries the station's
MAC and IPv4 addresses as sender. A response is addressed from the MAC,
IPv4 address and port that its request was sent to and goes to the source
of the request, so a write to ``STATION_IPV4`` is answered from the old
address. Its IPv4 header has TTL 64, DF set and no options. The
identification is 0 in the first IPv4 packet after a ``clk_eth`` reset and
increases by one with every response and every telemetry packet.
The UDP checksum is always computed, and a computed value of 0 is sent as
0xFFFF.

Command layer
-------------

The command layer holds one request at a time in a 1,024-byte request
memory and builds the results of a register batch in a 1,024-byte result
memory that is also the response cache. The 20-byte response header is kept
in registers, so the three uncached responses (``STALE_EPOCH``,
``OUT_OF_SEQUENCE``, ``MALFORMED``) never disturb the cache.

An operation on an address from 0x6000 to 0x60FF is answered by the port's
own registers in ``clk_eth``. Whether an operation is local is decoded
while its last byte is fetched. The registers decode the address in the
first cycle of the access, take it in the second and answer in the fourth,
three cycles after the request. A write that starts something (a
management frame, a PHY reset pulse, a receive reset) does so from a
register one cycle after the access is taken. Every other operation crosses to ``clk_ctl``
through a request FIFO, becomes one register bus transaction, and returns
through a response FIFO. Both FIFOs are four entries deep, and the command
layer has at most one operation in flight. The command layer pushes an
operation only when the request FIFO's full flag, registered, was clear.
With one operation in flight the FIFO can be full only while its crossing
is reset, and a push in that window is dropped by the FIFO and ended with
status 1 by the crossing reset that follows. The result of a write carries
``reg_read_data`` for status 0 and 2, which is the sample index of a timed
command and 0 for an ordinary write, and 0 for status 1 and 3. Bit 0 of
the operation byte selects a write, so a byte other than 0 or 1 is run as a
read or a write by that bit alone.

Each request carries a 3-bit tag, one bit wider than the FIFO pointers,
counted from the last reset of the crossing. The bus master runs only an
entry whose tag is the next expected one, and the command layer accepts only
an answer with the tag of the operation in flight. The tags are needed
because a reset of one end clears that end's pointer before the far end is
held in reset. For a few cycles the far end then sees the pointers differ
and reads entries that it has already taken. Without the tags a reset of
``clk_eth`` alone replays earlier register operations on the bus.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Mechanism
   * - ``clk_rx``
     - ``clk_eth``
     - frame bytes
     - dual-clock block RAM, read only up to the end of a frame whose
       descriptor has crossed
   * - ``clk_rx``
     - ``clk_eth``
     - frame descriptors
     - ``async_fifo``, 16 entries
   * - ``clk_eth``
     - ``clk_rx``
     - frame FIFO read pointer
     - Gray code through ``cdc_sync``
   * - ``clk_rx``
     - ``clk_eth``
     - receive clock heartbeat (``clk_rx`` / 8)
     - ``cdc_toggle_rx``
   * - ``clk_eth``
     - ``clk_rx``
     - receive reset request
     - flop in ``clk_eth`` into the asynchronous input of ``reset_sync``
   * - ``clk_eth``
     - ``clk_ctl``
     - register requests with tags
     - ``async_fifo``, 4 entries
   * - ``clk_ctl``
     - ``clk_eth``
     - register answers with tags
     - ``async_fifo``, 4 entries
   * - both pairs
     - both ways
     - crossing resets
     - ``cdc_reset_bridge``, one per pair

The longest routed path between the two clocks of each pair, as nextpnr
reports it for the port alone on grade 8, is below 1.2 ns on seeds 1 to 3
(``clk_eth`` to ``clk_rx`` 1.13 ns, ``clk_rx`` to ``clk_eth`` 1.10 ns,
``clk_ctl`` to ``clk_eth`` 0.97 ns, ``clk_eth`` to ``clk_ctl`` 0.97 ns). These
are flop-to-synchronizer paths, so a Gray pointer is skewed by far less than
one period of its receiving clock. nextpnr does not report the paths
through the memories of the FIFOs, whose data are written at least two
receiving cycles before the pointer that releases them is seen.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Effect in the port
   * - ``clk_eth``
     - its own reset input
     - everything in ``clk_eth`` and both crossings; the epoch count steps
       and the port's registers return to their reset values
   * - ``clk_rx``
     - a ``clk_eth`` reset, a missing receive clock, ``PHY_CONTROL`` bit 2
     - the MAC receive and the receive frame FIFO, both ends held; frames
       in the FIFO are lost
   * - ``clk_ctl``
     - its own reset input
     - the bus master and the register bus crossing, both ends held

A register bus transaction cannot be withdrawn once it has started. When its
crossing is reset under it, the bus master completes the transaction,
discards the answer, and holds the crossing in reset until the transaction
has ended. No operation of a later request can therefore reach the bus
before it.

Each crossing reset is registered one cycle behind the reset of its side,
so every place where the port could take a transfer is also closed by the
side's own reset. The bus master takes no request and the command layer
pushes no operation and takes no answer in the first cycle of a reset of
its clock, and the port's registers start nothing in it.

An operation whose answer is lost to a crossing reset is reported with
status 1, although it may have completed on the bus just before the reset.
After a reset of ``clk_ctl`` its effect is normally cleared by that reset,
but a register that the reset of ``clk_ctl`` does not clear (the timebase's
skew register is one) can keep a write that was reported as refused.

The receive path leaves reset about 20 ``clk_eth`` cycles after a reset of
``clk_eth`` ends, when the receive crossing has been flushed at both ends.
A frame whose preamble starts before that (up to about 14 cycles after the
reset ends in the unit test) is still on the line when the MAC leaves reset
and cannot be received. The MAC notes that ``RX_DV`` was set in the last
cycle of its reset, discards the rest of the frame and reports it as no
space when ``RX_DV`` falls, so it is counted in ``RX_OVERFLOWS``. A frame
that begins and ends inside the reset is not seen at all. The same holds
for a reset of ``clk_rx`` alone.

The receive clock counts as missing when ``clk_eth`` sees no edge of a
divided copy of it for 63 cycles (0.5 µs). The ``clk_rx`` reset is then held
until a few cycles after the clock returns.

The epoch count, the boot tag and the PHY reset pulse counter are
initialized by configuration, and no reset clears them.

Management
----------

MDC runs at 125 MHz / 64 = 1.95 MHz, below the 2.5 MHz limit of the
management interface. A management frame is 32 preamble ones followed by
start 01, the operation (10 read, 01 write), the PHY and register
addresses, the turnaround and 16 data bits. The port changes MDIO after the
falling edge of MDC and samples it on the rising edge. In a read, MDIO is
released from the turnaround onwards. The frame starts from the stored
``MDIO_COMMAND`` one cycle after the write is taken, and ``MDIO_STATUS``
shows busy from that cycle on.

``phy_reset_n`` is held low for 1,250,000 ``clk_eth`` cycles (10 ms) after
configuration and after each write of 1 to ``PHY_CONTROL`` bit 0.
``phy_int_n`` is synchronized into ``clk_eth`` and readable in
``PHY_CONTROL``. It has no other effect.

Snapshot block read
-------------------

A snapshot block read is served from the snapshot buffer's read port
(``snapshot_read_address``, ``snapshot_read_data``) while the buffer's
capture is done (``snapshot_ready``), and is answered ``REFUSED``
otherwise. The response's header and block number are cached, so a
repeated request reads the same 1,024 bytes from the buffer again.

Every response byte, header and register results included, reaches the
transmitter five ``clk_eth`` cycles after its address. The cycles are
spent as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Snapshot block
     - Header and results
   * - 1
     - word address registered
     - header byte and result memory read
   * - 2
     - block RAM read in the snapshot buffer
     - result memory output registered
   * - 3
     - read word registered in the snapshot buffer
     - header or result selected
   * - 4
     - read word registered on entry to the port
     - delay
   * - 5
     - byte selected into ``response_data``
     - ``response_data``

The register on entry is needed because the snapshot memory's block RAMs
lie in two rows of the die, far from the port's logic below the RGMII
pins. With it, no LUT lies between the snapshot buffer's last register and
the port's.

A telemetry packet takes its payload bytes from the telemetry memory on the
same five-cycle path: the memory read (1), the word registered with
``EPOCH`` and the ``RX_*`` counters put in (2), the byte selected (3) and
two delays (4, 5). The section Telemetry states the packet.

Timing and resources
--------------------

The port is timed without its I/O cells (``eth_host_core``) by
``scripts/ooc/eth_ooc.sh``, out of context on the LFE5U-85F, with
``clk_eth`` and ``clk_rx`` constrained at 166 MHz and ``clk_ctl`` at
65.6 MHz. The required rates are 125 MHz and 49.152 MHz. The script also
counts LUT levels between registers of the synthesized core, and fails when
any path has more than seven or when a LUT lies between
``snapshot_read_data`` and the register that takes it.

On the whole die the port's worst ``clk_eth`` path ran from the operation
register through the local decode, the register access, the management
start and the frame load of the management unit, six LUTs with 6.5 to
7.4 ns of routing. A second one ran from the request FIFO's write pointer
through the full flag and the push decision back into the FIFO. Out of
context the worst path ran from the descriptor FIFO's LUT RAM through the
descriptor's count compare and the parser's take decision. The following
changes cut these paths without changing what is seen at the pins:

.. list-table::
   :header-rows: 1

   * - Change
     - Latency added
   * - local page decoded while the operation is fetched
     - none
   * - register access decoded in its first cycle and taken in the next,
       management start, PHY reset start and receive reset from registers
     - one ``clk_eth`` cycle per local operation, two before a management
       frame, PHY reset pulse or receive reset starts
   * - request push decided on the FIFO's full flag registered
     - none
   * - next receive descriptor held in registers, ``request_busy``
       registered, IPv4 length limit computed when the descriptor is taken
     - one ``clk_eth`` cycle per received frame
   * - result memory output registered, snapshot word registered on entry
     - one ``clk_eth`` cycle per response (``PAYLOAD_LATENCY`` 4 to 5)

Each added cycle is 8 ns. The specification sets no response time for the
host protocol, and none of the changes touches the register bus master, so
the register bus answer within 64 ``clk_ctl`` cycles and MDC at 1.95 MHz
are unchanged.

.. list-table:: Out-of-context results on grade 8
   :header-rows: 1

   * - RTL
     - Seed
     - ``clk_eth`` (MHz)
     - ``clk_rx`` (MHz)
     - ``clk_ctl`` (MHz)
   * - before
     - 1
     - 162.5
     - 220.2
     - 215.7
   * - before
     - 2
     - 163.6
     - 200.7
     - 197.6
   * - after
     - 1
     - 177.7
     - 177.3
     - 204.3
   * - after
     - 2
     - 178.3
     - 193.1
     - 231.7

"Before" is the port with the snapshot block read and four-cycle byte
latency, "after" the port as described in this section. At 178 MHz
``clk_eth`` has 2.4 ns of its 8 ns period in hand out of context, just
under a third. The worst ``clk_eth`` path after the changes is the
transmitter's frame counter compare into the enable of its 336-bit header
shift register, whose enable net takes 1.4 ns of routing. ``clk_rx`` went
down on seed 1 with its RTL unchanged, because ABC mapped the write side of
the descriptor FIFO deeper in this run (see below), and it still meets
166 MHz. The
grade 7 figures of the previous port (146.8 to 154.9 MHz for ``clk_eth``)
were not rerun.

The FIFO, MAC and bus master changes (the registered full flag set one
entry early and the stalls on a far end seen in reset, the frame cut by a
reset, read data 0 on a refusal) were timed again by
``scripts/ooc/eth_ooc.sh 8 1 2`` and ``scripts/ooc/eth_ooc.sh 8 3 4`` with
the RTL of commit 6ab97c8.

.. list-table:: Out-of-context results on grade 8 after the FIFO change
   :header-rows: 1

   * - Seed
     - ``clk_eth`` (MHz)
     - ``clk_rx`` (MHz)
     - ``clk_ctl`` (MHz)
   * - 1
     - 173.5
     - 206.8
     - 215.7
   * - 2
     - 171.0
     - 196.9
     - 243.3
   * - 3
     - 181.3
     - 189.0
     - 223.0
   * - 4
     - 175.1
     - 205.1
     - 234.4

Every clock meets its aim on every seed. The worst ``clk_eth`` path is the
transmitter's frame counter on seeds 1 to 3, and on seed 4 the receive
frame FIFO's block RAM output (4.26 ns) to the register behind it, which is
the block RAM to flop path that the snapshot buffer's section describes.
With the first registered flag, loaded from the pointer after the cycle's
write, seed 2 had missed the aim at 161.5 MHz on that path. The synthesized
core has 2,950 LUT4, 591 CCU2C and 3,906 flip-flops, and its deepest path
has six levels.

.. list-table:: LUT levels of the synthesized core
   :header-rows: 1

   * - Endpoint
     - Before
     - After
   * - management frame register, enable
     - 5
     - 4
   * - station address registers, enable
     - 5
     - 2
   * - ``MDIO_COMMAND`` register, enable
     - 5
     - 3
   * - request FIFO write pointer, enable
     - 4
     - 3
   * - receive descriptor take (``remaining``, ``take_tag``, FIFO read
       pointer)
     - 6
     - 4
   * - ``snapshot_read_data`` to the first register
     - 3
     - 0
   * - endpoints at 5 levels or more (all clocks)
     - 325
     - 105
   * - deepest path
     - 6
     - 7

The deepest paths after the changes are the ``clk_rx`` write side of the
descriptor FIFO, whose mapping ABC changed between runs with no change to
its RTL, and which meets 166 MHz. The PHY reset counter's enable (five
levels, a 21-bit zero test) and the command layer's state decode (five)
remain. The levels are counted by ``rtl/engine/logic_levels.py`` and are
not the delay, because the routing between levels dominates.

.. list-table:: Resources of ``eth_host_core`` after synthesis
   :header-rows: 1

   * - Cell
     - Before
     - After
   * - LUT4
     - 2,965
     - 2,919
   * - CCU2C (two LUTs each)
     - 586
     - 591
   * - TRELLIS_DPR16X4 (LUT RAM)
     - 30
     - 30
   * - flip-flops
     - 3,763
     - 3,901
   * - DP16KD
     - 4
     - 4

That is about 4,100 LUTs counting each CCU2C as two, above the 3,500 of
the resource budget. The block RAMs (receive frame FIFO 2, request memory
1, result memory 1) are within the budget of six. The 138 added flip-flops
are mostly the snapshot word register (64) and the held descriptor. Note
that the LUT count moves by up to 10 % between small changes of the RTL, as
ABC maps the wide multiplexers differently.

Checks
------

The smoke scenario in ``rtl/eth/sim`` drives ``eth_host_port`` at its pins
with frames from a Python generator and checks every transmitted frame (FCS,
IPv4 and UDP checksums, fields) and every register bus transaction. It runs
40 steps under Verilator and Icarus, and all pass. They cover ARP, every
request status, the cache and ``REPEAT``, a batch stopped by a failed
operation, a late timed command, receive errors, bad checksums, wrong port
and address, an MDIO read and two MDIO writes back to back, counters, the
boot tag, snapshot block reads served, repeated from the cache and refused once
the capture is no longer done, resets of ``clk_eth`` and ``clk_ctl`` alone
under a bus transaction and just before a request, a change of station
address, the PHY reset pulse, a receive reset and a stopped receive clock,
and a flood of frames during a 64-operation batch.

The scenario does not check the management timing against a PHY, the
receive timing budget, frames of 10 or 100 Mb/s, two hosts, or an access in
the exact first cycle after a reset ends. These are left to the top-level
tests and to measurement.

The testbench ``tests/unit/eth/tb_reset_gate.sv`` presents a register bus
request to the bus master and a PHY reset write to the port's registers in
the first cycle of their reset, and fails if the request is taken or a PHY
reset pulse starts. It then answers four reads with status 0 to 3 and
non-zero read data, and requires read data 0 in the answers of status 1
and 3. It runs under Icarus in the unit test ``tests/unit/eth``. The
command layer's push and answer take in that cycle are not tested.
