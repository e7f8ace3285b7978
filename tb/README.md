# Top-level testbench

The testbench drives `wairoa_top` at its pins and checks every beam frame
against the bit-exact model's `expected.hex`. Two element link models
serialize `link_a.hex` and `link_b.hex` with a forwarded, centre-aligned
clock whose phase drifts as `timing.txt` states. A host model sends the
transactions of `host.txt` over RGMII and checks the responses. A beam link
checker deserializes the output, checks each frame's CRC, compares every
word and measures the latency at the pins. The ECP5 primitives that the
image instantiates are replaced by behavioural models in `models/`.

| File | Content |
|---|---|
| `tb_top.sv` | clocks, reset, directed hooks, unknown-output check, watchdog |
| `tb_link_tx.sv` | element link model |
| `tb_beam_rx.sv` | beam link checker |
| `tb_host.sv` | RGMII PHY side, Ethernet, ARP, IPv4, UDP and the host protocol |
| `tb_pkg.sv` | case file readers, CRC, check counters |
| `tb_probes.sv` | probes bound into the image for directed scenarios (frame-start capture cycle, first-cycle register access), Verilator only because Icarus has no `bind` |
| `tb_sweep.sv` | the timed command sweep of `sweep.txt`, bound into the image, Verilator only |
| `models/` | EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, ODDRX2F, IDDRX1F, ODDRX1F, USRMCLK, and the configuration flash (`qspi_flash.sv`) |
| `selftest/` | loopback stand-in for the image, case writer, model test |

## Running

```
tb/run_verilator.sh CASE_DIR [+plusarg ...]
tb/run_icarus.sh CASE_DIR [+plusarg ...]
tb/selftest/run.sh [icarus|verilator|both]
```

Both run scripts build under `build/tb/`, run the case and end with the
line `N passed, N failed`. With `TB_BUILD=only` they build and stop (no case
folder needed), and with `TB_BUILD=skip` they run a model built before, so
that several runs can share one build. `TB_RUN_NAME` names the log. They exit non-zero on any failed check, on a
missing case file or tool, a build error, a simulator error, a time-out
and a run that counted no check. Logs are written to `build/tb/logs/`.

| Variable | Default | Meaning |
|---|---|---|
| `TB_DUT` | `rtl` | `rtl` compiles every `.sv` under `rtl/` except `*/sim/`, packages first; `selftest` compiles the loopback stand-in; `selftest_host` the host port stand-in with `rtl/common` and `rtl/eth` |
| `NUM_BEAMS` | 12 | `NUM_BEAMS` of the image and the beam frame layout |
| `TELEMETRY_SHIFT` | 10 | parameter of `tb_top`, passed to the image, so every run makes a telemetry mark every 1,024 samples; the delivered image uses 19 |
| `TB_MAX_FRAMES` | 16384 | largest number of lines in a case file |
| `TB_WALL_LIMIT` | 3600 | wall-clock limit of the simulation in seconds |

Verilator builds with `--binary --timing` and `-O2` for the C++. Icarus
compiles with `-g2012` and runs four-state.

## Case files

The testbench reads the formats of the case folder README. Blank lines and
comments (`#` or `//` to the end of the line) are skipped. Any other line
that does not parse is a failed check.

| File | Line |
|---|---|
| `link_a.hex`, `link_b.hex` | one per sample period: control word (bit 0 set when the frame is sent), then 30 hex words |
| `timing.txt` | `start a|b PS`, `drift a|b PS_PER_FRAME`, `outage a|b FIRST LAST`, `index a|b LINE STEP`, `delay a|b LINE BITS`, `anchor a|b FIRST LAST` |
| `host.txt` | `W ADDRESS DATA`, `T ADDRESS INDEX`, `R ADDRESS EXPECTED`, `R ADDRESS -`, `R ADDRESS =`, `L ADDRESS INDEX`, `E ADDRESS INDEX`, `H ADDRESS DATA`, `P ADDRESS EXPECTED`, `B ADDRESS EXPECTED`, `M ADDRESS DATA`, `M ADDRESS =`, `A INDEX`, `S BLOCK`, `D NS` or `U NS` |
| `snapshot.hex` | read only when `host.txt` has an `S` line: 1,024 lines of 32 words {I, Q} |
| `expected.hex` | one per expected beam frame, 30 hex words, or `- INDEX` for a frame that may be missing and is not compared |
| `telemetry.txt` | one per expected telemetry record: the record number, then every word of the payload in hex or `-` where it is not compared; empty when no telemetry is expected |
| `flash.hex` (optional) | one byte a line, two hex digits, the update image from 0x200000 on |
| `sweep.txt` (optional) | `kind`, `start`, `end`, `offsets`, `phases` and `tone` of a timed command sweep, see Directed scenario hooks |

Line `j` of a link file starts at `start + j (Ts + drift)` picoseconds. Its
sample index must be the index of the link's first sent line plus the
line distance, plus the `STEP` of every `index` statement of the link whose
`LINE` is at or before `j`. A step stands for a delay that became `STEP`
sample periods shorter, and the indices it skips keep the start times of
their lines before the step. A `delay` statement starts line `LINE` and
every later line `BITS` bit times later, a delay that became longer, and
the link model sends that many idle bits with the clock running before the
line. `BITS` must be even so that the clock keeps its phase. An unsent line keeps the clock running with the frame lane
low. An outage window (periods `FIRST` to `LAST` inclusive) stops the clock
and holds every lane low. The clock runs from time zero, so the image sees
clock edges before frame 0.

## Checks

| Check | Rule |
|---|---|
| beam frame CRC | CRC-16 of words 0 to 1 + 2B matches word 2 + 2B |
| beam frame compare | every word equals the expected line, in order, from the first received frame whose index equals that of line 1; `- INDEX` lines are skipped when their frame is not sent, and their frames are not compared, timed or checked for CRC, frame lane and spacing; a frame with a bad CRC while the next line is a `- INDEX` line counts as a frame of that gap, because a stop of `clk_out` breaks a frame off with any index |
| expected frames received | every expected line was matched before the end of the run |
| latency | first bit of beam frame `k` minus first bit of element frame `k` on the later link is 144 `clk_dp` cycles ± 4 cycles, plus the later link's drift since anchoring up to 4 cycles; frames with `PROVISIONAL` set are not timed |
| frame spacing | frames of consecutive indices start exactly 120 bit times apart |
| frame lane | the frame lane is high for the four bits of word 0 only, and no frame is cut off |
| ethernet | preamble, FCS, length, destination, IPv4 header checksum of every frame from the image |
| telemetry records | every UDP datagram to the telemetry port from the image's port equals the line of `telemetry.txt` with its record number in length and in every compared word, and its `EPOCH` equals the host's epoch once learned; no record is received twice, none between the first and last listed is missing from the file, and every listed record is received by the end of the run. Records numbered below the first or above the last listed line are counted and not compared. With an empty file any telemetry datagram fails |
| host transactions | response status, bus status and read data of each `host.txt` line; an `R ADDRESS =` line must return the data of the last read of the address |
| snapshot blocks | for an `S` line, request status 0, 1,024 bytes of data and every one of its 256 words equal to `snapshot.hex`; the message names the first wrong offset and input |
| no unknown outputs | no X or Z on the beam clock and frame lane, RGMII transmit clock and `TX_CTL`, MDC, `phy_reset_n`, `flash_cs_n` and the LEDs after reset, on the RGMII data while `TX_CTL` is high, and on the beam lanes from the first expected frame on, because the engine banks hold no known content before their first commit (meaningful in Icarus only) |
| watchdog | the run ends before `+timeout_ns`, by default 200 µs after the last link frame |
| write result | every result of a batch of `M` lines has the operation byte and address sent, status 0 and data 0 |
| frame cut by clk_dp reset | with `+dp_cut_frames` only, see Directed scenario hooks |
| re-anchor gap | with `+reanchor_gap` only, see Directed scenario hooks |
| relock after clk_dp reset | with `+relock_order` only, see Directed scenario hooks |
| timed command phase | with `sweep.txt` only, see Directed scenario hooks; the run also fails when the sweep has not finished by its end, which is always so under Icarus |
| tone reports while solving | a `B` line of `host.txt` is answered with status 0 and its data, and a `TONE_STATUS` read there has `BUSY` set |
| toggle capture window | with `+toggle_window` only, see Directed scenario hooks |
| first-cycle access | with `+first_access` only, see Directed scenario hooks |
| link lock time | with `+lock_within_frames` only, see Directed scenario hooks |
| flash | no breach of the flash model's rules (see Configuration flash), exactly `+reboot_pulses` (default 0) pulses at `config_program_n`, each 1,024 `clk_ctl` cycles (20.83 µs ± 25 ns) long, and at each pulse the flash deselected and idle with the update region equal to `flash.hex` |

The beam clock is edge-aligned, so the checker samples each lane a quarter
clock period after every clock edge. The latency reference for index `k` is
the later of the two links' start times of frame `k`, taken from
`timing.txt` whether or not the frame was sent. Where an `anchor`
statement covers the line of frame `k` of one link, that link's start time
alone is the reference, because the schedule is then anchored on it while
the later link waits to join. The later link's drift is
allowed for over the frames since the first beam frame of the current
schedule, plus 46 frames for the join before it.

## Host model

The PHY side sends RXC 2 ns after each data change (receive delay on) and
samples the transmit bus on both edges of `rgmii_tx_clk`. Before the first
transaction the host resolves the image's MAC address by ARP, learns the
epoch with an epoch-0 request, sets a boot tag when the tag half is zero,
and then sends one register batch of one operation per `host.txt` line. A
request is sent again unchanged every `+host_timeout_ns` (200 µs) until
its response arrives, at most 20 times. ARP requests for the host's address
are answered. An `A` line waits for the start of a frame at the later
link's pins, which places a `RESET` write in mid-traffic. An `E` line
stops the 25 MHz oscillator for 2 µs after the first response, which
unlocks the Ethernet PLL and resets `clk_eth`, and waits 20 µs before the
retry. A `U` line drops `LOCK` of the PLLs whose path matches
`+pll_unlock=PATTERN` (`main_pll` unless set) for `NS` nanoseconds
(hexadecimal), with their outputs running, and then goes on at once.
An `H` line writes `RESET` bit 5, takes its response or, when the
reset lost it, the `STALE_EPOCH` of a retry, waits 20 µs and learns the new
epoch.
A `P` line reads its register once a poll interval, each read a
request of its own, until the data equal the line's, and fails after 2,000
reads.
An `S` line sends a snapshot block read (`KIND` 2) with the block number in
`PARAMETER`.
A `D` line waits `NS` nanoseconds (hexadecimal), so that a write after an
`A` line lands at another phase of the frames.
Consecutive `M` lines are sent as one register batch of writes, at most 64.
An `M` line with `=` writes the data of the last `R` line.

| Plusarg | Default | Meaning |
|---|---|---|
| `+host_ip=HEX`, `+device_ip=HEX` | C0A80101, C0A8010A | IPv4 addresses |
| `+device_port=N`, `+host_port=N` | 22340, 50000 | UDP ports |
| `+host_start_ns=T` | 30000 | first transaction |
| `+host_poll_ns=T` | 10000 | interval between polls for a response |
| `+osc_stop_ns=T` | 2000 | stop of the 25 MHz oscillator for an `E` line |
| `+phy_ppm=P`, `+osc_ppm=P` | 0 | frequency offset of RXC and of the 25 MHz oscillator |
| `+telemetry_port=N` | 50001 | UDP port at which the host takes telemetry datagrams |
| `+telemetry_dump` | off | print every telemetry record received, word by word |
| `+host_echo` | off | send test frames and expect them back unchanged (self-test) |

## Primitive models

The models keep Yosys's port and parameter names, use a 1 ps time step and
run in Verilator (`--timing`) and Icarus.

| Model | Behaviour |
|---|---|
| EHXPLLL | `LOCK` is also held low while a `U` line of `host.txt` drops it, see Host model; measures the CLKI period at run time; VCO = f(CLKI) × CLKFB_DIV × feedback divider / CLKI_DIV; each output divides the VCO; phases from CPHASE + FPHASE/8 VCO cycles relative to the feedback output, whose rising edges are held on CLKI at every PFD edge; LOCK after `pll_lock_cycles` (64) stable PFD cycles, dropped when CLKI stops for two periods or changes period by more than 2 %; outputs free-run without CLKI and stop while RST is high |
| ECLKSYNCB | STOP gates ECLKO low at the next falling edge |
| CLKDIVF | DIV "2.0" only; CDIVX follows CLKI by 10 ps; after RST the first CDIVX rise is on the first CLKI rise, or on the second for an instance whose path matches `+clkdivf_late`; an ALIGNWD rising edge holds CDIVX for one CLKI cycle |
| IDDRX2F | Q0 is the earliest of the four bits, all four change on SCLK |
| ODDRX2F | D0 is sent first, starting one ECLK rising edge after the SCLK edge that takes the word |
| IDDRX1F | Q0 the bit of the rising edge, Q1 that of the falling edge after it |
| ODDRX1F | D0 while SCLK is high, D1 while low, one cycle after the word is taken |
| USRMCLK | copies USRMCLKI to `tb_hooks_pkg::flash_mclk` while USRMCLKTS is low, low otherwise |

Every gearing model puts the first bit in time on `Q0` or `D0`, which is
the order the project takes from the ECP5 high-speed I/O interface
technical note (Generic High-Speed DDR Interfaces). The primitive figures
of that note and of the data sheet were not available to check it against.
Yosys's ECP5 cell library declares the four cells as black boxes without
behaviour, so it confirms the port names only. Two public open-source ECP5
designs wire IDDRX2F and ODDRX2F the same way, and no source was found that
reverses the order. The ALIGNWD behaviour of IDDRX2F (a two-bit slip per
pulse) is an assumption of the model.

### Element link eye

`DELAYF` delays its input by 25 ps per tap, which is the testbench's
assumption because the tap of the silicon is not known. `LOADN` low loads
`DEL_VALUE`, and each falling edge of `MOVE` with `LOADN` high steps one tap,
up while `DIRECTION` is low, stopping at 0 and 127. Only `DEL_MODE`
`USER_DEFINED` is modelled, and its transport delay never reorders edges.
`ECLKSYNCB` and `ECLKBRIDGECS` delay their clock by an insertion that is
0 ps unless set, which moves the sampling point of the element link inputs
within the bit. With the element link model's jitter window the eye at the
pins narrows as well, so a link locks only once its training has moved the
sampling point into the eye.

| Plusarg | Effect |
|---|---|
| `+eclk_insertion=PATTERN +eclk_insertion_ps=P` | ECLKSYNCB instances whose path contains `PATTERN` (`link_` for both element links) delay ECLKO by P ps |
| `+bridge_insertion_ps=P` | every ECLKBRIDGECS (link B's bridge) delays ECSOUT by P ps |
| `+link_jitter_ps=J` | every element link lane that changes holds a random level from J ps before to J ps after its edge, closing the eye by 2J |

### Configuration flash

`qspi_flash.sv` is a 16 MiB serial NOR flash on `flash_cs_n` and
`flash_dq`, clocked by `tb_hooks_pkg::flash_mclk`. It samples `flash_dq[0]`
on the rising clock edge and drives `flash_dq[1]` 8 ns after the falling
edge, releasing it 8 ns after chip select rises. It starts in deep
power-down and needs 3 µs after 0xAB before the next command. It reads
0x0B and 0x03, 0x9F (ID 0xA54018) and 0x05 (busy in bit 0, write enable
latch in bit 1, repeated while selected), and takes 0x06, 0x04, 0x20, 0xD8
and 0x02. Programmed bits are ANDed into the array, a page program wraps in
its page, and erase and program take effect when chip select rises. A
frame that chip select ends inside a byte, or before an erase has its
address or a program its first data byte, is ignored as the part does,
and counted but not failed, because a `clk_ctl` reset may cut one. The
busy times are those of a typical part divided by the parameter
`TIME_SCALE` (1,000 in `tb_top`): sector erase 45 ms, block erase 150 ms
and page program 0.7 ms, so 45 µs, 150 µs and 0.7 µs in the run.

| Breach reported as a failure | Rule |
|---|---|
| chip select falls or rises with the clock not low, or is high for less than 50 ns | mode 0, deselect time |
| a clock phase shorter than 9 ns, `flash_dq[0]` changing within 5 ns before or after a rising edge, or undriven at one | input timing |
| `flash_dq[3]` (HOLD) not high at select | hold input inactive |
| an opcode outside the command set, any command in deep power-down but 0xAB, any within 3 µs of 0xAB, any but 0x05 while busy | the part ignores them |
| an erase or program without the write enable latch, a program of more than 256 bytes | the part ignores or wraps them |
| an erase or program below 0x200000 | the golden image is never written |

The `flash_update` scenario passes with these checks (51,878 passed, 0
failed). Each of the following bad inputs was seen to fail it, with the
RTL of commit 12b618a.

| Bad input | Check that fails |
|---|---|
| `rtl/flash` with 0x04 sent in place of 0x06 (`mutate.py` copy `write_enable`) | flash: `erase 20 without write enable, ignored by the part`, two such page programs, `3 breaches of the flash's rules`, no reboot pulse |
| one bit of byte 300 of `flash.hex` flipped | flash: `reboot with 1 of 500 bytes of the update region unlike flash.hex` |
| `FLASH_CRC_EXPECTED` written with bit 0 inverted in `host.txt` | the `P` line after the verify never sees `VERIFIED`, no reboot pulse, watchdog |
| the scenario without `+reboot_pulses=1` | flash: `1 reboot pulses, 0 expected` |

## Directed scenario hooks

| Plusarg | Effect |
|---|---|
| `+reset_at_ns=T +reset_length_ns=L` | pulse `reset_n` low in mid-traffic |
| `+ref_stop_at_ns=T +ref_stop_length_ns=L` | stop the station reference, so the main PLL loses lock and its domains reset |
| `+pll_unlock=PATTERN` | PLLs whose `LOCK` a `U` line of `host.txt` drops, `main_pll` by default |
| `+ref_step_at_ns=T +ref_step_ps=S` | phase step of the station reference; the PLL outputs follow within one PFD cycle while the element links do not |
| `+clkdivf_late=PATTERN` | CLKDIVF instances whose path contains `PATTERN` (`*` for all) take the late phase after reset |
| `+pll_skew=PATTERN +pll_skew_ps=S +pll_dither_ps=D` | move CLKOS of matching PLLs by S ps, plus ±D ps chosen at random at every PFD edge |
| `+spacing_exempt_ns=L` | no spacing check for L ns after a reset or reference stop ends |
| `+toggle_window` | fails unless frame-start events reached the framer in two different `clk_out` cycles |
| `+first_access=DOMAIN` | one register read in the first cycle after a reset of `DOMAIN` ends, see below |
| `+lock_within_frames=N` | fails unless each element link first shows `LOCKED` on its LED (`led[1]` for A, `led[2]` for B) within N frame periods of its `start` |
| `+pll_lock_cycles=N`, `+reset_release_ns=T`, `+x_check_from_ns=T`, `+timeout_ns=T` | settling and run limits |
| `+reboot_pulses=N` | reboot pulses that the run must see at `config_program_n` |
| `+latency_ps=P`, `+latency_tolerance_ps=P` | latency target and base tolerance |
| `+dp_cut_frames` | the frame on the pins at every `clk_dp` reset is completed with zero words and the inverted CRC |
| `+reanchor_gap` | every new `ANCHOR_EPOCH` at the pins starts 18 indices after the last frame of the old one |
| `+relock_order` | at least one `clk_dp` reset leaves the second link to lock with a join index less than two after the first one's |

Link drop and rejoin are given by outage windows in `timing.txt`, and links
0, 1, 10 or 16 samples apart by the start delays.

The frame-start toggle from `clk_dp` to `clk_out` is placed in the
synchronizer's capture window by moving the main PLL's CLKOS with
`+pll_skew=main_pll +pll_skew_ps=S` until a `clk_out` edge falls on the
`clk_dp` edge that launches the toggle, and dithering it with
`+pll_dither_ps=3`, so that the edges fall on both sides of it from frame
to frame. S depends on the phase of the schedule against `clk_out`, and so
on the case: it is 2,024 ps for `static_beams` and -10 ps for
`static_13_beams`. `+clkdivf_late` on the `clk_out` divider's instance name
moves `clk_out` by one edge-clock period instead. With `+toggle_window` the
run fails unless the frame-start events reached the framer in two
different `clk_out` cycles, which `tb_probes.sv` observes inside the image.
The checks that show the fault are frame spacing, frame lane and the beam
frame compare, at 12 and 13 beams.

Resets of one domain are written through the `RESET` register from
`host.txt`. An access in the first cycle after a domain reset ends cannot
be timed from the RGMII pins to the cycle, so `+first_access=DOMAIN` (`dp`,
`ctl`, `out`, `la` or `lb`) forces one register read onto the decoder's
input in the first `clk_ctl` cycle in which the decoder sees the domain out
of reset. It reads the timebase (0x1200), beam 0's `STATUS` (0x8020), the
output link (0x4000) or the link's `LINK_STATE` (0x1000, 0x1100). The read
must be answered with status 0 or 1 without a bus time-out, and the run
fails if no reset of the domain ended after the first 50 µs. Any replayed
write or phantom swap shows in the beam frames and host transactions.

With `+first_access=eth` the read of `BUS_TIMEOUTS` (0x0006) is pushed into
the host port's request crossing (`bus_request_push` of the host core) in
the first `clk_eth` cycle in which the host port is out of reset, with tag
0, the tag that the `clk_ctl` end expects first after a reset. A request in
that cycle is not taken, so the run fails if the read reaches the decoder
within the next 2,000 `clk_ctl` cycles or a bus time-out is counted. The
case makes the reset with an `E` line, whose retry comes 20 µs after the
oscillator restarts, and reads no `BUS_TIMEOUTS` itself.

With `+dp_cut_frames`, `tb_probes.sv` takes the time of every `clk_dp`
reset from the rising output of the domain's reset synchronizer, and the
word on the pins is that of the first bit sampled after it. The frame on
the pins must be complete, its words from 15 after that word to the CRC
word zero, the bound of the design specification (Beam output link,
Framer), and its CRC word the inverted CRC of the words sent. A reset
counts when word 0 to word CRC - 16 is on the pins, so that at least one
zero word is checked. The run fails unless every `clk_dp` reset counts,
and cases place them with `D` lines. `OUT_ERRORS` is then read against the
model's one frame per reset.

With `+reanchor_gap` the run fails at every change of `ANCHOR_EPOCH` in a
frame with a good CRC whose index is not 18 after the last frame of the
old epoch (J - 18 to J), and when no change is seen.

With `+relock_order` the rises of `led[1]` and `led[2]` after each
`clk_dp` reset give the order in which the links lock. Both LEDs follow the
lock by the same path, so the join indices of the two links differ by the
distance between their frames at the two rises. The case to reach is a
second link whose join index is less than two after the first one's, so
that its request is decided once the first link's schedule has started, and
the run fails unless at least one reset gives it. The case places four
resets a quarter sample period apart with `D` lines. Drift and index steps
are not allowed for.
A timed command takes effect at the start of sample `n` when it reaches
the check in `clk_dp` while an earlier sample is in play. Whether a command
put on the register bus in a given `clk_ctl` cycle is checked just before or
just after a pair 0 cannot be set from the RGMII pins, so a case with
`sweep.txt` runs `tb_sweep.sv`, which forces the register bus while the
host waits on an `A` line. It holds the bus master's response push off
during each transfer and forces the request low for a cycle before the
release, because the forced signals are the master's own registers and
keep the forced value after it. It places each command a number of
`clk_ctl` cycles (the offset) after pair 0 on the raw pair bus. It first sends, at every
offset, a command naming the sample in play, which must be refused as late
and whose `now` shows the sample in which the command was checked. Thirteen
offsets cover more than the 12 `clk_ctl` cycles of a sample period, so that
sample steps once between two neighbouring offsets, and the offset before
the step arrives last in its sample. At every offset it then names the
sample after the one measured, from the latest arrival to the earliest, and
checks the answer (status 0 with n - now in 1 to 4,194,304, or status 2
with now at or after n) and the effect:

| Kind | Check |
|---|---|
| `gain` | the staged gains alternate between 0 and 1.0 on every input before each `GAIN_APPLY`, so every beam word is zero exactly under the zero gains; an accepted apply changes `GAIN_EPOCH` and the gains between frames n - 1 and n at the pins and not after, `GAIN_STATUS` reads 0 and `GAIN_APPLIED` counts it once sample n + 2 is in play, and a refused one changes neither; after the sweep a `GAIN_APPLY` and a `TONE_START` eight samples ahead must be accepted |
| `tone` | settings from `sweep.txt`; after an accepted `TONE_START` and the end of `BUSY`, `TONE_COUNT_A` and `TONE_COUNT_B` equal L, `TONE_UPDATED` has every input, `TONE_STATUS` has 32 elements and `UPDATED` (or `LATE` with `TONE_DELAY` 1), `TONE_APPLY` is a = n + L + `TONE_DELAY`, `TONE_WINDOWS` counts one more and `TONE_PARTIAL` none; with `TONE_DELAY` 1 `GAIN_STATUS` then reads 0 and `GAIN_APPLIED` is unchanged, otherwise `BUSY` must end before sample a - 1 is in play with `GAIN_STATUS` reading 1, and once a + 2 is in play `GAIN_STATUS` reads 0, `GAIN_APPLIED` counts one more and `GAIN_EPOCH` changes between frames a - 1 and a at the pins and not after; a refused start counts no window |
| `hold` | every beam is cleared from hold first; then a `HOLD_SET` and a `HOLD_CLEAR` of one beam at each offset, each once the beam has no hold command pending (`STATUS` bit 1), and `HOLD_ANY` in frames h - 1, h and h + 1 must follow the accepted commands from h on |

The run fails unless the command at the offset that arrives last in its
sample was answered with status 0 and now = n - 1 or with status 2 and
now = n, so a sweep that misses the critical phase cannot pass.

The phase of a command is the `clk_dp` cycle in which it reaches its unit's
timed command check, counted from the cycle of the check's start strobe
(pair 0 of the sample in play) as 0. `tb_sweep.sv` takes it from the
strobe and the output of the command crossing of each check (`dp_start` and
`arrived` of `timed_command_check` in the calibration unit's `apply_check`
and `tone_check` and the adaptation unit's `hold_check`), the only other
signals it takes from inside the image. A `clk_ctl` edge either meets a
`clk_dp` edge or lies half a `clk_dp` cycle from one, as the links' start
times decide, so a run reaches either the even or the odd phases, and
`phases` in `sweep.txt` names which. Links that start at 2,000,000 and
2,300,000 ps give the even phases, and both 5,086 ps (half a `clk_dp`
cycle) later the odd ones. The PLL model puts about one `clk_ctl` edge in
twenty a picosecond ahead of the `clk_dp` edge that should meet it (521 of
10,000 edges in `timed_phase_gain`), and the crossing's toggle is then taken
a cycle early, so an offset at times reaches the neighbouring phase of the
other parity. The measurement's 13 offsets vote for the phase of offset 0,
and a run whose majority lies on the other parity fails without retries. A
phase of the run's parity that no command naming now + 1 reached is tried
again at its offset, up to three times, 1, 3 and 5 samples later than the
step would start, because the rounding of the clock models' edges repeats
every eight samples. The run fails unless every phase of its parity was reached (for
`hold`, by a `HOLD_SET` and by a `HOLD_CLEAR`). The model test
`test_timed_sweeps_reach_both_parities` requires a scenario of each parity
for every kind in the short list, so that together they reach all 24
phases.

A link that trains after configuration locks about 146 frame periods after
its first marker (one sweep of 138 frames, then `LOCK_FRAMES`), and one that
skips that training locks only after `RETRAIN_FRAMES` bad frames and a sweep.
`+lock_within_frames=160` in `link_insertion` separates the two, which the
beam frames alone do not, because the commits come long after either lock.

## Self-test

`selftest/run.sh` runs the testbench against `selftest/wairoa_top.sv`, which
loops element link A to the beam link through the gearing models and a
delay line of 178 word clocks (latency 1,467.9 ns), echoes the RGMII
receive bus to the transmit bus and runs both PLLs. `make_case.py` writes a
40-frame case whose expected frames are those of link A. The clean case
must pass, and each planted fault must fail with its own check named in
the log.

| Run | Planted fault | Check that fails |
|---|---|---|
| `bad_expected` | one bit of `expected.hex` | beam frame compare |
| `bad_crc` | CRC word of one link A frame and its expected line | beam frame CRC |
| `bad_timing` | a line for link `c` in `timing.txt` | setup |
| `missing_file` | no `timing.txt` | run script |
| `wrong_latency` | `+latency_ps=1400000` | latency |
| `time_out` | `+timeout_ns=25000` | watchdog |
| `word_slip` | ALIGNWD pulse on the stand-in's divider | frame spacing |
| `echo_corrupt` | one RGMII bit flipped | ethernet |
| `unknown_output` (Icarus) | an LED driven to X | no unknown outputs |
| `host_port_bad_read` | wrong read data in `host.txt` | host transactions |
| `host_port_late` | an `L` line that the register file accepts | host transactions |
| `bad_gap` | lines 10 to 14 optional and one bit of line 16 flipped (`gap`, the same without the flip, must pass) | beam frame compare |

`selftest/host_port/wairoa_top.sv` wraps the host port of `rtl/eth` with
both PLL models and a 256-word register file on the register bus. The
`host_port` run sends five register transactions of `host.txt` through
ARP, the epoch request and the boot tag, and must pass.

`models_tb.sv` checks the models alone: PLL output periods, alignment to
CLKI, the 90 degree output, tracking of a reference phase step, loss and
return of lock, CLKDIVF early and late phases, the bit order of the gearing
primitives and ECLKSYNCB STOP. It is run once more with Q0 and Q3 of
IDDRX2F swapped, which must fail.
