I/O timing
==========

Every high-speed pin of the image is registered in its own I/O tile. The
element links enter through IDDRX2F cells on the edge clock of their bank,
the beam link leaves through ODDRX2F cells on the edge clock of bank 2, and
RGMII uses IDDRX1F and ODDRX1F cells on primary clocks. nextpnr does not
time these cells against the pins, so each budget below rests on the ECP5
family data sheet's figures for the fixed I/O cells and on the placement of
those cells in the I/O tiles of the pins that ``scripts/pins/pinplan.py``
and the LPF fix. A change of pin, bank or clock input voids the budget of
that interface.

Figures marked * are assumed. Where no figure was found, the table says so.

.. list-table:: Budget state
   :header-rows: 1

   * - Interface
     - Grade 8
     - Grade 7
     - State
   * - element link inputs, link A
     - half the trained window on each side of the sampling point, at least
       8 taps
     - as grade 8
     - closes by training when the eye at the IDDRX2F is at least 16 taps
       wide and the tap is at least 18.3 ps; tap size and eye to be
       measured at bring-up
   * - element link inputs, link B
     - as link A, the bridge delay included in the window
     - as grade 8
     - as link A
   * - beam link outputs
     - 0.857 ns each side of the receiver's sampling point
     - not found
     - closes at grade 8 on the quoted figure *
   * - RGMII receive, PHY receive delay off
     - 1.05 ns on the setup side, 0.75 ns on the hold side
     - 0.96 ns and 0.70 ns
     - closes on an assumed RXC insertion of 2.0 ns \*, to be measured at
       bring-up
   * - RGMII transmit
     - 0.8 ns each side for PLL phase error and clock skew
     - 0.8 ns each side
     - closes if those stay below 0.8 ns, neither found
   * - MDC and MDIO
     - 188 ns on a read, 256 ns on a write
     - as grade 8
     - closes
   * - flash
     - budget at 12.288 MHz in section Flash update
     - as grade 8
     - as section Flash update states

Sources
-------

The per-grade table of the data sheet (section External Switching
Characteristics) was not available. Its generic DDRX2 figures are taken from
the worked examples of the ECP5 high-speed I/O interface technical note
(section on timing analysis of generic high-speed DDR interfaces, receive
centered and transmit aligned examples), which quote them at 400 MHz. That
rate is the grade 8 limit of the X2 cells, as the minimum edge clock pulse
width of 1.250 ns below also shows, so those figures are used for grade 8
only. The same note gives the aligned receive case in the form in which the
data sheet lists it, a data valid time after the clock and a hold time
after it, each in ns plus half a unit interval (section Receive Aligned
Interface), but quotes it only for GDDRX2 at 400 MHz, and the per-grade
GDDRX1 figures that the RGMII receive budget would use were not found.
Cell delays come from the ECP5 timing database of Project Trellis
(``speed_8`` and ``speed_7``, cells ``IOLOGIC`` and ``PIO``). They are
internal to the I/O tile and exclude the clock networks, so they bound the
cells but give no pin-to-pin figure. Ranges are the database's minimum to
maximum.

.. list-table:: Figures used
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
     - Source
   * - GDDRX2_RX.ECLK.Centered setup and hold at the pins
     - 0.320 ns each *
     - not found
     - data sheet, through the technical note
   * - GDDRX2_TX.Aligned data after and before the clock edge
       (t\ :sub:`DIA`, t\ :sub:`DIB`)
     - 0.16 ns each *
     - not found
     - data sheet, through the technical note
   * - GDDRX1 receive and transmit figures
     - not found
     - not found
     - data sheet
   * - ECLKBRIDGECS insertion delay
     - not found
     - not found
     - data sheet
   * - primary clock insertion from a PCLK input to an I/O tile
     - not found, 0.25 ns lower bound
     - not found, 0.25 ns lower bound
     - data sheet; nextpnr models 0.25 ns to the DCC and the network
       beyond it as 0 ps (``scripts/ooc/rgmii_insertion.sh``)
   * - DELAYF and DELAYG tap
     - not found, 25 ps *
     - not found, 25 ps *
     - not in the parts of the data sheet and technical note that could
       be read; 25 ps is the testbench's assumption
   * - IDDRX2F setup and hold of D to ECLK
     - 0.284 ns, 0.098 ns
     - 0.365 ns, 0.055 ns
     - timing database
   * - IDDRX2F minimum ECLK pulse width
     - 1.250 ns
     - 1.524 ns
     - timing database
   * - ODDRX2F minimum ECLK pulse width
     - 1.250 ns
     - 1.425 ns
     - timing database
   * - ODDRX2F ECLK to output
     - 0.973 to 0.977 ns
     - 1.131 to 1.141 ns
     - timing database
   * - IDDRX1F setup and hold of D to SCLK
     - 0.305 ns, 0.197 ns
     - 0.353 ns, 0.215 ns
     - timing database
   * - ODDRX1F SCLK to output
     - 0.739 to 0.743 ns
     - 0.861 to 0.865 ns
     - timing database
   * - LVDS input, output buffer
     - 0.437 ns, 0.957 to 0.959 ns
     - 0.465 to 0.467 ns, 1.011 to 1.013 ns
     - timing database
   * - LVCMOS25 input, output buffer
     - 0.826 to 0.876 ns, 1.736 to 1.766 ns
     - 0.857 to 0.940 ns, 1.841 to 1.844 ns
     - timing database

The PHY side uses the RGMII v2.0 figures at 1000 Mb/s: a 125 MHz clock with
a duty cycle of 45 to 55 %, so a half period of at least 3.6 ns. With the
delay in the source, data are valid at least 1.2 ns before and after every
clock edge at the source pins (T\ :sub:`setupT`, T\ :sub:`holdT`) and at
least 1.0 ns at the receiver pins (T\ :sub:`setupR`, T\ :sub:`holdR`).
Without it, data edges lie within ±0.5 ns of the clock edges at the source
(T\ :sub:`skewT`).

Bit order
---------

In every gearing cell the first bit in time is on ``Q0`` or ``D0``. The
element link receiver puts ``Q0`` of each lane on the most significant bit
of its nibble, the beam link puts the most significant bit on ``D0``, as
Link framing requires, and RGMII takes bits 3 to 0 on ``Q0`` and ``D0``.
The testbench models follow the same order. The technical note's primitive
figures could not be read to confirm it. Yosys's ECP5 cell library declares
the four cells as black boxes without behaviour, so it confirms the port
names only. Two public open-source ECP5 designs wire the X2 cells the same
way, and no source was found that reverses it.

Element link inputs
-------------------

Each lane runs at 491.52 Mb/s (one unit interval is 2.035 ns), and the
forwarded clock of 245.76 MHz has both edges in the middle of a bit. The
clock enters on a PCLK pin of its bank and drives the bank's ECLKSYNCB, the
edge clock and the CLKDIVF that makes ``clk_la`` or ``clk_lb``. Link B
passes the left-side ECLKBRIDGECS before its ECLKSYNCB. Every lane, frame
lane included, goes from the LVDS buffer through a DELAYF into its IDDRX2F,
and the receiver trains the delay (section Link framing, Input delay
training).

.. list-table:: Element link budget per lane at the pins
   :header-rows: 1

   * - Quantity
     - Grade 8
     - Grade 7
   * - clock edge to the nearer data edge, nominal
     - 1.017 ns
     - 1.017 ns
   * - setup and hold needed (GDDRX2_RX.ECLK.Centered)
     - 0.320 ns each *
     - not found
   * - left for the digitizer's skew, clock duty cycle, jitter and board
       skew, each side
     - 0.697 ns
     - not found
   * - edge clock half period against the IDDRX2F minimum pulse width
     - 2.035 ns against 1.250 ns
     - 2.035 ns against 1.524 ns

At the IDDRX2F the clock arrives later than the data by the insertion of
the edge clock from the PCLK buffer through ECLKSYNCB and the bank's edge
tree, and on link B also through the bridge. No figure was found for
either, so without a data delay the sampling point lies past the middle of
the bit by an unknown amount and can fall into the transition. A whole-bit
shift is harmless, because it is common to the five lanes of a link and the
marker search at four bit offsets absorbs it. A shift into the transition
of the bit is not. The data sheet's receive figures in the table above
assume a data delay matched to that insertion (*), which the vendor's
DELAYG modes named for each clocking scheme (``ECLK_CENTERED``,
``ECLKBRIDGE_CENTERED`` and the others) provide.

nextpnr-ecp5 0.11 accepts all of those mode names but does not implement
them. A test design with a DELAYG in front of an IDDRX2F gave the same
configuration for every mode as for ``USER_DEFINED`` with ``DEL_VALUE`` 0,
and only a non-zero ``DEL_VALUE`` changed the delay word. The receiver
therefore uses a DELAYF on each lane with ``DEL_MODE`` ``USER_DEFINED`` and
finds its tap by training. A test design with a DELAYF on an LVDS input in
front of an IDDRX2F, on the pin of link A's lane 0, was placed and routed
by nextpnr-ecp5 0.11. Both cells were packed into the one IOLOGIC of that
pin (one IOLOGIC used in all), ``DEL_VALUE`` 40 was written as the delay
word 0101000 where 0 gave 0000000, and ``LOADN``, ``MOVE``, ``DIRECTION``
and ``CFLAG`` were routed to the IOLOGIC's own pins.

The training steps the data delay over 128 taps and takes the middle of the
widest window in which frames pass. The sampling point then has half that
window on each side, however large the insertion is, and the bridge delay
of link B is absorbed in the same way. The window is measured at the
IDDRX2F, so it already includes the cell's setup and hold, the lane skew of
the board and the digitizer, and the clock's duty cycle and jitter as they
were during the sweep. The pin figures of the table above are then no
longer needed for the link to close. The margin is half the window found.

.. list-table:: Training in simulation, 25 ps taps, eye at the pins closed by
                ±350 ps of jitter
   :header-rows: 1

   * - Edge clock insertion
     - Window (taps)
     - Tap set
     - Margin each side
     - Without training
   * - 1.0 ns (link A)
     - 14 to 66
     - 40
     - 26 taps, 650 ps
     - no lock, every scenario fails
   * - 1.3 ns (link B, bridge 0.3 ns)
     - 26 to 78
     - 52
     - 26 taps, 650 ps
     - no lock, every scenario fails
   * - 1.9 ns (link A)
     - 50 to 102
     - 76
     - 26 taps, 650 ps
     - locks at tap 0, 532 ps from the nearer edge of the eye
   * - 2.2 ns (link B, bridge 0.3 ns)
     - 62 to 114
     - 88
     - 26 taps, 650 ps
     - locks at tap 0, 502 ps from the nearer edge of the eye

The testbench's element link model centres its forwarded clock on the bits,
so the sampling point lies in the transition when the insertion is about
half a unit interval (modulo one unit interval). An insertion of one unit
interval less a little puts it a little before the middle of the next bit,
which is harmless without training. The 17 short top-level scenarios at 12
beams pass with the training at both pairs of insertions of the table
(links A and B at 1.0 and 1.3 ns, and at 1.9 and 2.2 ns), and all 19
Verilator scenarios pass with no insertion. With the training removed,
every scenario fails at 1.0 and 1.3 ns, because the links never lock, and
passes at 1.9 and 2.2 ns. The windows were read from the receiver alone
with the same models.

The training rests on the following figures. None of them was found for
the silicon, so each is assumed and is to be measured at board bring-up.

.. list-table:: Element link assumptions
   :header-rows: 1
   :widths: 22 18 30 30

   * - Figure
     - Assumed
     - What the sweep needs of it
     - Measured at bring-up
   * - tap of the DELAYF delay line
     - 25 ps \*, the testbench's DELAYF model
     - at least 18.3 ps, so that the 127 steps span one unit interval
       (2.035 ns) plus ``MIN_WINDOW``; a larger tap only coarsens the
       middle by half a tap
     - window width in taps (``DELAY_STATE``) against the eye width at
       the pins seen on an oscilloscope
   * - edge clock insertion from the PCLK pin to the IDDRX2F, link A
     - 1.0 ns and 1.9 ns \*, the two testbench cases
     - any value; the sweep finds the eye wherever tap 0 falls
     - the tap set (``DELAY_STATE`` at 0x1008), which moves with it
   * - ECLKBRIDGECS delay, link B
     - 0.3 ns \*, added to link A's insertion
     - any value, as for link A
     - the tap set of link B (0x1108) against link A's
   * - eye at the IDDRX2F, common to the five lanes
     - 53 taps (1.3 ns) \*, the testbench's eye with ±350 ps of jitter
     - at least ``MIN_WINDOW`` (16 taps, 0.4 ns at 25 ps); the margin is
       half the window found
     - window width of each link after configuration, and at the
       temperature and supply limits
   * - change of insertion and lane delays after training
     - within half the window *
     - nothing; the link is not retrained while it stays locked
     - the window again after warm-up (a forced retrain by a link reset
       does not sweep; a reconfiguration does), ``CRC_ERRORS`` over a soak
   * - lane-to-lane skew at the pins
     - within the window *
     - the five eyes overlap by at least ``MIN_WINDOW``
     - each lane's eye on an oscilloscope

With the assumed 25 ps tap and the testbench's eye, the window found is 53
taps and the margin 26 taps (650 ps) on each side. Grade 7 narrows the eye
by the IDDRX2F's wider setup and hold window (0.382 ns to 0.420 ns in the
timing database), 0.038 ns or about two taps, which the training takes up.
A link whose sweep finds no window of ``MIN_WINDOW`` stays untrained,
counts the failed sweep in ``DELAY_STATE`` and sweeps again, so a board
whose eye or tap falls short shows it in that register rather than in the
beam frames.

Bit and word alignment stay in fabric (section Timebase and latency,
Receiver lock) with ``ALIGNWD`` held low, and the drift of the forwarded
clock reaches only the crossing into ``clk_dp``, where the deskew buffer
takes it up.

Beam link outputs
-----------------

The four data lanes, the frame lane and the forwarded clock are six ODDRX2F
cells in bank 2 on one edge clock (``eclk_out``) and one ``clk_out``. The
clock cell sends the constant pattern 0, 1, 0, 1, so its edges fall on the
bit boundaries (GDDRX2_TX.Aligned). Clock and data take the same cell and
output buffer (1.930 to 1.936 ns at grade 8, 2.142 to 2.154 ns at grade 7),
which add no skew of their own. The skew of the edge tree across the bank
is inside the data sheet's t\ :sub:`DIA` and t\ :sub:`DIB`, because those
are measured against the forwarded clock.

.. list-table:: Beam link budget at the pins
   :header-rows: 1

   * - Quantity
     - Grade 8
     - Grade 7
   * - data edge against a clock edge (t\ :sub:`DIA`, t\ :sub:`DIB`)
     - within ±0.16 ns *
     - not found
   * - valid data around the receiver's sampling point, a quarter clock
       period after each edge, each side
     - 0.857 ns
     - not found
   * - edge clock half period against the ODDRX2F minimum pulse width
     - 2.035 ns against 1.250 ns
     - 2.035 ns against 1.425 ns

The receiver gets an edge-aligned clock and must delay it by a quarter
period (1.017 ns) or sample with its own 90° clock. Its setup and hold, the
board's lane-to-lane skew and the clock's duty cycle at its pins must fit in
the 0.857 ns on each side.

RGMII receive
-------------

``rgmii_rx_clk`` enters on ``PCLKT0_0`` and reaches the IDDRX1F cells of
bank 0 and the MAC receive logic through the primary clock network. The
data and ``RX_CTL`` go from their LVCMOS25 buffers straight into IDDRX1F.
The input buffers are of one standard in one bank, so they cancel to within
the spread of the timing database. What places the sampling point is the
insertion τ of the primary clock from the clock's input buffer to the
IDDRX1F cells.

The receive side closes with the PHY's receive clock delay switched off
(by its strap or management register), so that at the PHY pins every data
edge lies within ±0.5 ns of an ``RXC`` edge (T\ :sub:`skewT`) and τ alone
moves the sampling point into the bit. No delay cell is placed on the data,
and the RTL and constraints are unchanged. The assumed figures are τ, which
no source gives, and the board skew between ``RXC`` and the data lines.

.. list-table:: RGMII receive budget, PHY receive delay off, from an ``RXC``
                edge at the pins
   :header-rows: 1

   * - Quantity
     - Grade 8
     - Grade 7
   * - next ``RXC`` edge, 45 % duty cycle
     - 3.6 ns
     - 3.6 ns
   * - data edges at the PHY pins (T\ :sub:`skewT`)
     - within ±0.5 ns of each edge
     - within ±0.5 ns of each edge
   * - board skew between ``RXC`` and each data line
     - ±0.1 ns *
     - ±0.1 ns *
   * - spread of the LVCMOS25 input buffer between clock and data
     - 0.050 ns
     - 0.083 ns
   * - data stable at the IDDRX1F, counted in clock time at the pins
     - 0.650 to 2.950 ns
     - 0.683 to 2.917 ns
   * - IDDRX1F setup and hold at the cell
     - 0.305 ns, 0.197 ns
     - 0.353 ns, 0.215 ns
   * - insertion τ that closes the budget
     - 0.955 to 2.753 ns
     - 1.036 to 2.702 ns
   * - insertion τ
     - 2.0 ns *
     - 2.0 ns *
   * - margin on the setup side, on the hold side
     - 1.045 ns, 0.753 ns
     - 0.964 ns, 0.702 ns

τ is taken as 2.0 ns, near the middle of the closing range at either grade.
No figure for it was found: the data sheet's GDDRX1_RX.SCLK figures were
not available, the Trellis timing database has no delays for the primary
clock network, and nextpnr does not model it. The routed design gives no
insertion either. ``scripts/ooc/rgmii_insertion.sh`` places ``eth_rgmii_rx``
on the image's pins (``rgmii_rx_clk`` on B11, the data on A9, B9, B10, C10
and D10) and reads nextpnr's routed delays back after routing. At commit
2ebd5d2, on grades 8 and 7 alike, it gives 0.25 ns from the clock's input
buffer to its DCC, 0 ps from the DCC to every IDDRX1F and 0.05 ns from each
data buffer to its IDDRX1F, so the routed figure is a lower bound only.
Taken at face value, that 0.20 ns would close the PHY delay on (τ at most
about 0.8 ns) and not the PHY delay off. The grade 7 clock network is
slower than grade 8 by an unknown amount, which is taken from the hold
side.

The testbench's PHY model sends ``RXC`` 2 ns after each data change and
its IDDRX1F has no insertion, which puts its sampling point where the PHY
delay off and the assumed τ put it, so the top-level scenarios run at the
budget's own operating point and not at its edges.

The budget is to be measured at board bring-up. With frames arriving, the
PHY's receive clock delay is stepped where the PHY offers steps, and the
range without ``RX_FCS_ERRORS`` gives the window directly. Without such
steps, a build with a DELAYF of fixed ``DEL_VALUE`` on the five inputs,
stepped over a few builds, gives the same range at the tap size. If τ is
found above the closing range, such a DELAYF on ``RX_CTL`` and
``RXD[3:0]`` with a fixed delay of τ less the middle of the range closes
it again, and if τ is found at most 0.80 ns, the PHY's receive delay on
closes it with no cell. Either is a change to ``eth_rgmii_rx`` and the
Ethernet section, not made.

RGMII transmit
--------------

TXD and ``TX_CTL`` leave ODDRX1F cells on ``clk_eth`` and ``rgmii_tx_clk``
leaves an ODDRX1F on ``clk_eth90``, all in bank 1. The Ethernet PLL sets
``clk_eth90`` one VCO cycle and two eighths later than ``clk_eth``
(CPHASE 5 against 4, FPHASE 2, VCO 625 MHz), which is exactly 2.0 ns. The
cell and buffer (2.475 to 2.509 ns at grade 8, 2.702 to 2.709 ns at
grade 7) are the same for clock and data, so the insertion of each clock
matters only through the difference between the two primary clocks at
bank 1. The PHY must have its transmit delay off.

.. list-table:: RGMII transmit budget at the pins
   :header-rows: 1

   * - Quantity
     - Grade 8
     - Grade 7
   * - TXC edge after the data edge, nominal
     - 2.0 ns
     - 2.0 ns
   * - data valid before and after each TXC edge, nominal, with a 50 %
       duty cycle of ``clk_eth`` *
     - 2.0 ns each
     - 2.0 ns each
   * - required at the source pins (T\ :sub:`setupT`, T\ :sub:`holdT`)
     - 1.2 ns each
     - 1.2 ns each
   * - left for the phase error between CLKOP and CLKOS, the skew between
       ``clk_eth`` and ``clk_eth90`` at bank 1 and the duty cycle, each side
     - 0.8 ns
     - 0.8 ns

Neither the PLL phase error nor the skew between two primary clocks was
found, so the transmit budget closes only on the assumption that together
they stay below 0.8 ns.

Management, flash and other pins
--------------------------------

MDC runs at 1.95 MHz from a ``clk_eth`` flop. MDIO changes with the falling
edge of MDC, which leaves about 256 ns of setup and hold at the PHY against
the 10 ns of the management interface. A read bit driven by the PHY up to
300 ns after a rising edge is taken at the next rising edge, 512 ns later,
through a two-flop synchronizer, which leaves about 188 ns.

The flash controller drives the flash pins at 12.288 MHz, and its budget
is in section Flash update.

``ref_clk`` and ``osc_clk`` feed PLL input pins. ``reset_n`` and
``phy_int_n`` are asynchronous and synchronized, and ``phy_reset_n`` and the
LEDs are static, so none of them has a budget.
