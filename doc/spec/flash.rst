Flash update
============

The configuration flash holds two images of the device, the golden image
and the update image. The device configures from the flash in master SPI
mode. After configuration the image reaches the same flash through the
configuration pins, with its clock driven through USRMCLK, and the flash
controller in ``clk_ctl`` lets the host write, check and boot a new update
image over the register bus. The golden image is never written by the
image.

Flash layout
------------

The golden image is placed at offset 0 and carries the update image's
address as its next boot address. The device's dual and multiple boot
features are described in the technical note on the dual boot and
multiple boot feature of the ECP5 family. Its Introduction states that the
device switches to the known good (golden) pattern when the pattern it
loads is corrupted, and recommends keeping the golden pattern in sectors
that the flash locks. The note's sections on the ECP5 family were not
available, so the layout below follows what the Trellis tools write
(``ecppack`` and the multiboot assembler ``ecpmulti``, whose source refers
to the note).

.. list-table::
   :header-rows: 1

   * - Region
     - Bytes
     - Contents
     - Next boot address
   * - golden
     - 0x000000 to 0x1FFFFF
     - 256 bytes of 0xFF, then the golden bitstream
     - 0x200000
   * - update
     - 0x200000 to 0x3FFFFF
     - 256 bytes of 0xFF, then the update bitstream
     - 0x000000
   * - spare
     - 0x400000 to 0xFFFEFF
     - not used, never written
     -
   * - jump
     - 0xFFFF00 to 0xFFFFFF
     - jump command to 0x000000, written once at the factory
     -

The next boot address is set when an image is packed (``ecppack
--bootaddr``), which also sets the multiple boot bit of control register 0
in the bitstream header. The address is held in the ``BOOTADDR`` word of
the configuration in units of 64 KiB, so both region starts are multiples
of 64 KiB. The 256 bytes of 0xFF ahead of each bitstream are those that
``ecpmulti`` places there.

An uncompressed bitstream of the LFE5U-85F without block RAM contents is
1,927,725 bytes as ``ecppack`` writes it. The block RAM initialization of
the image adds 234,118 bytes, so an uncompressed image (2,161,843 bytes)
does not fit a 2 MiB region. Both images are therefore packed compressed
(``ecppack --compress``). On the RTL of commit 03dc6ff the golden image
takes 1,635,102 bytes with its lead and the update image 1,637,240, which
leaves 462,050 and 459,912 bytes of their regions free. The compressed
size depends on the design, so ``make images`` fails when an image
outgrows its region. That the configuration engine takes a compressed
image at a next boot address has not been checked on a device.

The jump command in the last page names the golden image. It holds the
preamble, a clear control register 0 and the jump opcode 0x7E with the
read opcode 0x03 and the 24-bit address, the form in which ``ecpmulti``
writes it for a golden image. The flash must be a 128 Mbit (16 MiB) QSPI
NOR device with 3-byte addresses, 256-byte pages, 4 KiB sectors and 64 KiB
blocks, so that its last page lies outside both regions and is never
erased by an update. A verify of a 1,637,240-byte update image takes
1.10 s at 33 ``clk_ctl`` cycles a byte.

``make images`` builds the golden and the update image (``IMAGE_REGION`` 0
and 1), routes both on the committed seed, packs them and writes the flash
contents under ``build/images`` (``scripts/pack.sh``, ``scripts/flash_image.py``).
The run fails when an image does not fit its region, when a next boot
address read back from the unpacked bitstream is wrong, or when the jump
command differs from the one that ``ecpmulti`` writes for a golden image
(placed at 0x400000 for that comparison, because ``ecpmulti`` writes
uncompressed images). ``update.bin`` is the update region as the host programs it, and
the run reports the ``FLASH_LENGTH`` and ``FLASH_CRC_EXPECTED`` values that
belong to it. No bitstream is kept in the repository.

Boot sequence
-------------

At power-up the device loads the golden image from offset 0. The golden
image runs the full product, so the terminal works even when the update
region is empty or corrupt. The host boots the update image as follows:

1. it erases the update region and programs ``update.bin`` page by page,
2. it verifies the region by read-back (``FLASH_COMMAND`` 4),
3. it requests a reboot (``FLASH_REBOOT``), which the golden image accepts
   only while the region is verified,
4. the configuration engine loads the image at the next boot address,
   0x200000,
5. the host reads ``FLASH_STATUS`` to learn which image is running.

When the update fails to load (no preamble, a CRC error in its frames),
the configuration engine is expected to read the jump command in the last
page and load the golden image, and ``FLASH_STATUS`` then shows the golden
image after the reboot. A reboot requested by the update image loads the
golden image, because the update's next boot address is 0. A power cycle
always starts the golden image again, so the host repeats steps 2 to 5
after it. None of this has been checked on a device, and the fallback has
not been checked against the ECP5 sections of the technical note. The
top-level testbench stops at the reboot pulse, with the update region
checked against the image that the host wrote.

Each image knows which region it was built for from the parameter
``IMAGE_REGION`` (0 golden, 1 update), so the golden and the update image
are separate builds of the same RTL. ``FLASH_STATUS`` reports it.

The reboot pulses ``config_program_n``, which the board connects to the
device's ``PROGRAMN`` pin, low for 1,024 ``clk_ctl`` cycles (20.8 µs). The
configuration engine then takes over the flash, and no later cycle of the
image matters.

Flash controller
----------------

The controller drives the flash in single-bit SPI mode 0. ``flash_dq[0]``
carries data to the flash, ``flash_dq[1]`` from it, and ``flash_dq[2]``
and ``flash_dq[3]`` are driven high while the controller is out of reset,
so the flash's write-protect and hold inputs stay inactive. The
clock runs at 12.288 MHz (``clk_ctl`` / 4) and enters ``USRMCLKI`` from a
flop, with ``USRMCLKTS`` held low. It is low for two ``clk_ctl`` cycles and
high for two. Data leave on the falling edge, and ``flash_dq[1]`` is
sampled by the ``clk_ctl`` edge that raises the clock flop. The clock
stays low for one more cycle between bytes, so a byte takes 33 cycles.
Chip select is high for at least four ``clk_ctl`` cycles (one clock
period) between commands. Data bytes sent during a read are zero.

The unit's ports are listed below. The top level connects the flash
signals to USRMCLK and the configuration pins.

.. list-table:: Ports of ``flash_update``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``IMAGE_REGION``
     - parameter
     -
     - 0 golden image, 1 update image
   * - ``clk_ctl``, ``rst_ctl``
     - in
     - 1, 1
     - clock and the unit's reset copy
   * - ``reg_valid``, ``reg_write``, ``reg_address``, ``reg_write_data``
     - in
     - 1, 1, 16, 32
     - register bus request, addresses 0x5000 to 0x5FFF
   * - ``reg_ready``, ``reg_read_data``, ``reg_status``
     - out
     - 1, 32, 2
     - register bus answer
   * - ``flash_clock``
     - out
     - 1
     - to ``USRMCLKI``, low while idle
   * - ``flash_cs_n``
     - out
     - 1
     - chip select
   * - ``flash_dq_out``, ``flash_dq_oe``
     - out
     - 4, 4
     - line values and drive enables of ``flash_dq``
   * - ``flash_dq_in``
     - in
     - 4
     - line values at the pins, only bit 1 is used
   * - ``config_program_n``
     - out
     - 1
     - reboot pulse to ``PROGRAMN``, otherwise high

.. list-table:: Command set
   :header-rows: 1

   * - Code
     - Command
     - Bytes after the code
     - Used for
   * - 0xAB
     - release from deep power-down
     - none
     - first command after each ``clk_ctl`` reset
   * - 0x9F
     - read JEDEC ID
     - 3 in
     - ``FLASH_ID``
   * - 0x05
     - read status register 1
     - 1 in, repeated
     - busy (bit 0) and write enable latch (bit 1)
   * - 0x06
     - write enable
     - none
     - before every erase and program
   * - 0x04
     - write disable
     - none
     - after an erase or program whose write enable latch stays set
   * - 0x20
     - sector erase, 4 KiB
     - 3 address
     - ``FLASH_COMMAND`` 1
   * - 0xD8
     - block erase, 64 KiB
     - 3 address
     - ``FLASH_COMMAND`` 2
   * - 0x02
     - page program
     - 3 address, 256 data
     - ``FLASH_COMMAND`` 3
   * - 0x0B
     - fast read
     - 3 address, 1 dummy, data in
     - ``FLASH_COMMAND`` 4 and 5

Addresses and data go most significant bit first. No command writes the
flash's status or protection registers, so the image cannot unlock the
golden region.

After each reset the controller keeps chip select high for four more
cycles, so that a frame cut by a short reset is still followed by one clock
period of deselect. It then sends 0xAB and waits 2,048 cycles (41.7 µs)
before the next command, because a flash ignores commands until its
release time from deep power-down has passed. The wait covers release
times of up to 30 µs with margin. Before every other command it reads status register 1 until the
busy bit is clear, so a command never meets an erase or program in
progress, including one that a reset interrupted. A status read keeps chip
select low and repeats the status byte until busy is clear. An erase or
program is sent as a status read, 0x06, a status read and the command.
After it the controller polls again until busy clears, sends 0x04 after
another status read if the write enable latch is still set, and ends the
operation.

The start-up does not set ``BUSY``. A command accepted during it is held
and runs once the wait has ended, and ``BUSY`` is set from its acceptance.

.. list-table:: Operations
   :header-rows: 1

   * - ``FLASH_COMMAND``
     - Operation
     - Address rule
     - Time limit
   * - 1
     - erase 4 KiB
     - multiple of 4,096 within the update region
     - 1 s
   * - 2
     - erase 64 KiB
     - multiple of 65,536 within the update region
     - 4 s
   * - 3
     - program the page buffer
     - multiple of 256 within the update region
     - 10 ms
   * - 4
     - verify
     - from 0x200000, ``FLASH_LENGTH`` bytes (1 to 2,097,152)
     - none
   * - 5
     - read one page into the read buffer
     - multiple of 256, any region
     - none
   * - 6
     - read the JEDEC ID
     - none
     - none

Only bits 2 to 0 of a ``FLASH_COMMAND`` write are used. A command that
breaks its address rule, and the codes 0 and 7, are refused with status 1
and counted in ``FLASH_REFUSED``, and the flash is not accessed. An
operation uses the address of ``FLASH_ADDRESS`` and the length of
``FLASH_LENGTH`` as they were when it was accepted.

The time limit is counted from the end of the erase or program command,
and it is checked at every status byte. An erase or program whose status
still shows busy at its time limit ends with ``ERROR`` set, and the
controller stays busy until the flash clears its busy bit. ``ERROR`` is
cleared when the next erase or program is accepted.

Verification
~~~~~~~~~~~~

Verify reads ``FLASH_LENGTH`` bytes from 0x200000 with one fast read and
forms their CRC-32, the CRC of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final inversion), which is the value that
``zlib.crc32`` gives for the same bytes. ``VERIFIED`` is set when the result
equals ``FLASH_CRC_EXPECTED``. At 33 ``clk_ctl`` cycles a byte, a region of
2 MiB takes 1.41 s. The CRC takes each received byte one bit a cycle, least
significant bit first, so the verify ends 8 cycles after its last byte at
the latest.

``VERIFIED`` is cleared by every erase and program when it is accepted, by
a write of ``FLASH_LENGTH`` or ``FLASH_CRC_EXPECTED``, by a failed verify
and by a reset of ``clk_ctl``. Such a write during a verify also keeps that
verify from setting ``VERIFIED``, although its ``FLASH_CRC_RESULT`` is
written. A reboot into the update image is accepted only while ``VERIFIED``
is set, so the configuration engine never starts from a region that was
changed after it was checked.

Registers
---------

The flash controller's registers are at 0x5000 in ``clk_ctl``. The unit
decodes the low 12 address bits. A request that is first seen in cycle n
is answered with ``reg_ready`` in cycle n + 2. An offset that is not
listed, a write to a read-only register and a read of a write-only register
are answered with status 3. Every register and counter is cleared by a
reset of ``clk_ctl``, and counters are 32 bits and wrap.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Meaning
   * - 0x5000
     - ``FLASH_STATUS``
     - R
     - 0
     - ``BUSY``: an operation is in progress
   * -
     -
     -
     - 1
     - ``VERIFIED``: the update region matches ``FLASH_CRC_EXPECTED``
   * -
     -
     -
     - 2
     - ``ERROR``: the last erase or program reached its time limit
   * -
     -
     -
     - 4
     - ``IMAGE``: 0 the golden image is running, 1 the update image
   * -
     -
     -
     - 15:8
     - status register 1 of the flash, from the last complete status byte
   * - 0x5001
     - ``FLASH_ADDRESS``
     - RW
     - 23:0
     - byte address of the next operation
   * - 0x5002
     - ``FLASH_COMMAND``
     - W
     - 2:0
     - starts an operation, see Operations
   * - 0x5003
     - ``FLASH_LENGTH``
     - RW
     - 21:0
     - bytes to verify
   * - 0x5004
     - ``FLASH_CRC_EXPECTED``
     - RW
     - 31:0
     - CRC-32 that the update region must have
   * - 0x5005
     - ``FLASH_CRC_RESULT``
     - R
     - 31:0
     - CRC-32 of the last verify
   * - 0x5006
     - ``FLASH_ID``
     - R
     - 23:0
     - JEDEC ID, manufacturer in bits 23 to 16, shifted in as the bytes
       arrive
   * - 0x5007
     - ``FLASH_REBOOT``
     - W
     - 31:0
     - 0x5245424F requests a reboot, any other value is ignored
   * - 0x5008
     - ``FLASH_REFUSED``
     - R
     - 31:0
     - writes of ``FLASH_COMMAND`` and ``FLASH_REBOOT`` answered with
       status 1
   * - 0x5040 to 0x507F
     - ``FLASH_PAGE_n``
     - RW
     - 31:0
     - page buffer, bytes 4n to 4n + 3 with byte 4n in bits 31 to 24
   * - 0x5080 to 0x50BF
     - ``FLASH_READ_n``
     - R
     - 31:0
     - read buffer, in the same byte order

``FLASH_COMMAND``, ``FLASH_REBOOT`` and writes of the page buffer are
answered with status 1 while ``BUSY`` is set, and have no effect then. A
read of the read buffer while ``BUSY`` is set is also answered with status
1 and read data 0. The page buffer can be read at any time. Writes of
``FLASH_ADDRESS``, ``FLASH_LENGTH`` and ``FLASH_CRC_EXPECTED`` are accepted
at any time. ``FLASH_REBOOT`` with 0x5245424F is also refused with status 1
in the golden image while ``VERIFIED`` is clear. The update image accepts
it whenever ``BUSY`` is clear. Another value is ignored with status 0 and
is not counted, unless ``BUSY`` is set.

An accepted reboot is answered with status 0. ``config_program_n`` falls
64 cycles after the cycle of that answer, so that the answer can leave the
register bus first, although the host may still lose the response. It
stays low for exactly 1,024 cycles. ``BUSY`` is set from the acceptance to
the end of the pulse, and the controller is idle again after it if the
device has not restarted.

Timing
------

.. list-table:: Interface timing budget at 12.288 MHz (figures marked * are assumed)
   :header-rows: 1

   * - Quantity
     - Value
   * - clock period, half period
     - 81.4 ns, 40.7 ns
   * - clock through USRMCLK to the pin, against a data output
     - within ±10 ns *
   * - flash input setup and hold needed
     - 5 ns each *
   * - setup and hold left at the flash
     - 30.7 ns each
   * - flash clock-to-output after the falling edge
     - 8 ns *
   * - pad, routing and flop setup on the return path
     - 10 ns *
   * - margin before the rising edge that takes the data
     - 12.7 ns

nextpnr does not time the path through USRMCLK, so the clock delay is an
assumed figure, to be read from the routed design.

Collisions and resets
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a command or reboot request while an operation runs
     - refused with status 1, the operation goes on
   * - a page buffer write while a program runs
     - refused with status 1, so the page in the flash is the one the
       command started with
   * - a reset of ``clk_ctl`` during an erase or program
     - chip select rises and the clock falls at the first clock edge of
       the reset, and the operation is lost with ``VERIFIED``. The flash finishes an erase or program that
       it had already started on its own, and the first command after the
       reset waits for it. A page whose program command was cut is in an
       unknown state and must be erased and written again
   * - a reset of ``clk_ctl`` during a verify or a read
     - the operation is lost, and ``VERIFIED`` is clear
   * - a reboot request during an erase or program
     - refused with status 1, because the configuration engine would meet
       a busy flash
   * - a reset of ``clk_ctl`` after an accepted reboot request
     - the pulse is not started, or ends at the first clock edge of the
       reset, and the image keeps running
   * - a write of ``FLASH_LENGTH`` or ``FLASH_CRC_EXPECTED`` during a
       verify
     - accepted, ``VERIFIED`` is cleared, and that verify cannot set it
   * - a write of ``FLASH_ADDRESS`` during an operation
     - accepted, and the operation keeps the address it was accepted with
   * - a command in the first cycle after a reset of ``clk_ctl``
     - accepted, and it runs after 0xAB and the wait
   * - a reset of ``clk_ctl`` of one cycle in the middle of a frame
     - chip select stays high for at least five cycles before 0xAB
   * - a reset of ``clk_dp``, ``clk_out``, ``clk_la``, ``clk_lb`` or
       ``clk_eth``
     - none on the controller. A host request whose response is lost to a
       ``clk_eth`` reset is read back from ``FLASH_STATUS``
   * - a power loss during an erase or program
     - the golden image is intact and starts at power-up. The update
       region must be written and verified again

While the controller is in reset it drives chip select high and the clock
low, and releases the four data pins, from the first clock edge of the
reset. The data pins are driven again from the first clock edge out of
reset. Chip select, the clock, the drive enables and
``config_program_n`` start at these levels before the first clock edge,
so the device neither selects the flash nor reboots before the reset
reaches the unit.

Resources
---------

The controller is part of the control block and shares its budget of
1,800 LUTs and 2 block RAMs. The page and read buffers share one block RAM
of 128 words of 32 bits, the page buffer in words 0 to 63 and the read
buffer in words 64 to 127. A bus write of the page buffer and a write of
the read buffer never meet, because the first is refused while ``BUSY`` is
set and the second happens only then. The program takes each page word
through the single read port in a cycle without a bus read, well before
the word's first byte is sent.

``scripts/ooc/flash_ooc.sh`` lints the unit for both image regions,
synthesizes it alone and places and routes it out of context, with
``clk_ctl`` constrained at 65.6 MHz, a third above its rate. The speed
grade and the seeds are its arguments.

.. list-table:: Unit alone
   :header-rows: 1

   * - Figure
     - Grade 8, seed 1
     - Grade 8, seed 2
     - Grade 7, seed 1
   * - LUT4 (``TRELLIS_COMB``)
     - 1,078
     - 1,078
     - 1,078
   * - flip-flops
     - 552
     - 552
     - 552
   * - block RAMs
     - 1
     - 1
     - 1
   * - ``clk_ctl`` maximum frequency
     - 127.6 MHz
     - 130.4 MHz
     - 109.8 MHz

With the control block's 702 LUTs the total is 1,780, 20 under the budget.
That margin is smaller than the spread of synthesis, since the unit's LUT
count moved by about 90 between two builds that differed in one reset
value. About 240 LUTs are the
read path of the registers, and the counters of the time limits and
lengths take 67 carry cells.
