# Unit tests of the links, the host port and the shared crossings

These testbenches are written from the design and interface specifications,
not from the RTL. Where the two disagree the test keeps the specification's
rule and fails. Only port names and the timing of internal handshakes that
the specifications leave open were taken from the RTL. Every folder has a
`run.sh` that builds with Verilator into a build folder of its own run,
runs, prints `N passed, N failed` as its last line and exits non-zero on any
failure, missing tool, build error or time-out. Outputs and logs go to
`build/unit_io/`, those of `common` to `build/bridge_check/common/`. Each
`run.sh` takes under a minute on one core.

| Folder | Units | Result on the committed RTL |
|---|---|---|
| `common` | `async_fifo`, `cdc_toggle_rx`, `cdc_bus`, `cdc_reset_bridge`, `crc16_word` | passes, 544,999 checks at commit 6ab97c8 (547,476 at 202b794) |
| `linkrx` | `element_link_rx` with the IDDRX2F, DELAYF and CLKDIVF models | passes, 81,301 checks at commit 8ce5a13 |
| `timebase` | `timebase` and `link_registers` with two `element_link_rx` | passes, 1,600 checks at commit a7faabf (the shared outage runs fail before it, see below) |
| `outlink` | `beam_output` at 12 and 13 beams with the ODDRX2F and CLKDIVF models | passes, 604 checks at commit 212561b (fails some on earlier framers, see below) |
| `eth` | `eth_host_port` with the IDDRX1F and ODDRX1F models, and the reset gate of its bus master and registers | passes, 782 checks at commit 6ab97c8 (336 at 202b794) |

A planted fault is selected with `PLANT=n` in the environment. It changes
an expected value or the stimulus of the testbench, never the RTL, and the
run must then report the message listed below.

## Shared crossings (`common`)

`tb_common.sv` runs six harnesses side by side, each on its own pair of
clocks. The CRC, toggle, bus and FIFO harnesses take periods between 6 ns
and 20 ns that differ by seed. Every clock's half period moves by up to
30 ps every 200 to 500 cycles and stays between 3 ns and 10 ns, so the
phase of the two sides walks through every relation. The bridge harness
starts from its own table, which makes either end the slower by up to
3.3:1, and then drifts in the same way.

| Seed | End a period (ns) | End b period (ns) | Slower end |
|---|---|---|---|
| 1 | 6.0 | 19.8 | b, 3.3:1 |
| 2 | 19.8 | 6.0 | a, 3.3:1 |
| 3 | 7.4 | 15.6 | b, 2.1:1 |
| 4 | 15.6 | 7.4 | a, 2.1:1 |
| 5 | 10.0 | 10.3 | b, 1.03:1 |
| 6 | 13.0 | 8.2 | a, 1.6:1 |

`run.sh` runs seeds 1 to 6 and writes to `build/bridge_check/common/`.
Checks made at the end of the run (the counts of toggle changes, bus words
and bridge requests) are counted in the summary line.

| Harness | Checks |
|---|---|
| CRC | a bit-serial CRC written from the Link framing section gives 0x29B1 for `123456789`; `crc16_word` gives the same check value (the ninth byte is aligned by a zero byte ahead of the text, from a start value stepped back eight bits from 0xFFFF); 4,000 random state and word pairs against the serial CRC |
| `cdc_toggle_rx` | a pulse only one to four receiver cycles after a toggle change, never in reset and never in the first cycle after reset; every change clear of a reset is reported once; a directed set with the change 0 to 6 cycles before the end of a six-cycle reset |
| `cdc_bus` behind `cdc_reset_bridge` | words arrive in order, never twice, never a word that was not sent, none sent before a destination reset delivered after it, none lost without a reset; resets of one to four cycles on either end in mid-traffic, a word offered in the first cycle after each reset |
| `cdc_reset_bridge` | the rule and the service bound of the Reset bridge section of the design specification: for every request, neither crossing reset falls before the other has been loaded high in an edge after it; no crossing reset rises without a request; every request is served within S = max(11 Ta + 6 Tb, 3 Ta + 11 Tb) on an idle bridge, or P = 5 Ta + 6 Tb + S when it comes during its own end's handshake, with the longest period of each clock since the bridge left idle; at the end at least 100 requests of each kind, a request on each end in the edge after its own crossing reset fell, and both crossing resets low |
| `async_fifo` behind `cdc_reset_bridge`, 16 and 4 entries | every word read is the next word written since the last flush, never a word read before (a phantom entry), never one written before a flush of the read end, none lost; full in write reset and empty in read reset; the design review case of 13 entries written and read followed by a one-cycle reset of the read end, then of the write end; 60 random-rate phases with resets of either end or both; a write in the first cycle after each reset; a final drain, after which only words that a flush followed may be left unread |
| `async_fifo` full flag after synthesis (`synth_ecp5`) | `wr_full` is reached from the flops through exactly one cell, a LUT4 (the registered flag and the write-side reset); the combinational flag of commit c4428fc reaches it through six cells and fails the check (`FIFO_RTL` names another copy of the FIFO to check) |

The bridge checker orders the edges of both clocks in time. At each edge it
records the reset request that the bridge samples and, 1 ps later, the
crossing reset that the edge has loaded, and a change is only charged to a
request that it can follow. The stimulus changes every reset 1 ps after an
edge, so that the bridge and the checker sample the same value. Driven on
the edge itself, end a's reset reached the bridge through its port
expression one cycle after the checker saw it under Verilator.

The bridge stimulus starts with a directed sweep on each end. A second
one-cycle request is made at every own edge from the one after the first
request to four edges past the latest possible fall of the first request's
crossing reset. Twelve times a single request is then followed by a pair
whose second request lands on the edge where that single request's
crossing reset fell, or on the edge after it, alternately. 150 random one-cycle and short resets on either end or both follow.

Not covered: `rd_level`, `cdc_sync` alone, `reset_sync`, metastability
(the simulators resolve every sample cleanly, and the service bounds assume
that a synchronizer passes a change at its first sample), and clock ratios
above 3.3. Nothing checks that the FIFO harnesses have reached their final
drain before the summary at 200 µs. With `PLANT=6` the drain checks fired
between 51 µs and 70 µs.

### Results

At commit 202b794 the test passes on all six seeds, 547,476 checks in
49 s including the build. The longest service of each kind is given as a
fraction of its bound.

| Seed | Passed | Failed | Requests from idle | Longest, of S | Requests during an episode | Longest, of P |
|---|---|---|---|---|---|---|
| 1 | 103,571 | 0 | 124 | 0.872 | 291 | 0.840 |
| 2 | 83,289 | 0 | 218 | 0.914 | 199 | 0.836 |
| 3 | 85,422 | 0 | 160 | 0.960 | 243 | 0.916 |
| 4 | 88,034 | 0 | 220 | 0.965 | 193 | 0.927 |
| 5 | 92,024 | 0 | 210 | 0.937 | 183 | 0.864 |
| 6 | 95,136 | 0 | 236 | 0.920 | 175 | 0.870 |

At commit 6ab97c8 the test passes on its six seeds with 544,999 checks,
and the same testbench built alone passes seeds 7 to 40. With the first
registered full flag (no stall on a far end seen in reset, pointer cleared
in the first reset cycle) seed 2 failed 2 checks, `fifo read 449 again
after 467 (phantom entry)` and `fifo read 449, written before a read-end
flush`.

The first version of this test found four specification mismatches in the
shared crossings, design review C3 to C6, which are fixed in the RTL. The
bridge checker that followed charged a crossing reset that fell in the edge
of a new request to that request, and held service to 64 cycles, which is
below the bridge's own bound at 3.3:1. Both complaints were the checker's
own, and the checker was rewritten at commit 2dc0892.

### Planted faults and broken copies

`MUTANT` builds the test with a copy of `cdc_reset_bridge.sv`
in the run's build folder in which one line is replaced, and `run.sh` fails
if that line is not found exactly once. Every run below was made at commit
202b794 and exited non-zero.

| Run | Fault | Reported |
|---|---|---|
| `PLANT=1` | expected check value 0x29B2 | `crc reference of 123456789 is 29b1` and `crc16_word check value 29b1` on every seed, 12 failures |
| `PLANT=2` | toggle change 300 recorded but not made | `toggle change at ... not reported` on seeds 1, 2, 5 and 6. On seeds 3 and 4 the skipped change lies within a receiver reset, where no report is required |
| `PLANT=3` | FIFO reader expects every word to skip one | `fifo lost ...`, 5,657 failures |
| `PLANT=4` | bus sender records each word under the next number | `bus word 1 was never sent` and `bus word ... sent before a destination reset delivered after it`, 194 failures |
| `PLANT=5` | end a reset requests not connected to the bridge | `a crossing reset fell at ... before b was held since the request at ...`, `reset request at ... not served by both crossing resets by ...` and the end checks, seven failures on every seed |
| `PLANT=6` | the final FIFO drain reads nothing | `fifo final drain: word ... written after the last flush is not read`, 61 failures |
| `MUTANT=flag_drop` | flag-drop condition of end b inverted, as fault F003 | on seeds 2, 4 and 6, where end a is the slower, `b crossing reset fell at ... before a was held since the request at ...`, `reset request at ... not served by both crossing resets by ...` and `bridge still in reset at the end`, with a lost bus word on seed 2 and a phantom FIFO entry on seed 6; 24 failures, seeds 1, 3 and 5 pass |
| `MUTANT=early_release` | end a's crossing reset loaded without the reset itself, so it can fall in the edge that samples a request | `a crossing reset fell at ... before b was held since the request at ...` and `b crossing reset fell at ... before a was held since the request at ...` on every seed, 60 failures |

## Element link receiver (`linkrx`)

A transmitter written from the Link framing section sends element frames on
four lanes and the frame lane, double data rate, with the forwarded clock's
edges in the middle of each bit. The bit time dithers between 2,034 and
2,035 ps with a slowly wandering mix, so the link phase walks against
`clk_dp`. Three seeds are run.

| Case | Checks |
|---|---|
| lock at each of the four bit offsets, after a link reset and idle bits, the last across the index wrap | one join request with the last index of the lock run, the lock generation stepping by one |
| every completed slot after a join | the tag (index bits 31 to 5, present, good) and all 16 elements read through `read_slot` and `read_element` |
| CRC error, missing frame, corrupt index, missing marker, seven bad slots in a row | each spoils only its own slot, the receiver stays locked |
| eight missing frames, eight bad frames | return to hunt, pointer held in hunt, relock and a new request |
| restart message of this generation, and of another | count again from R with the lock run from R; the other ignored |
| restart message for the new generation delivered in the cycle of the lock verdict, and in the first cycle of `LOCKED` | the lock's own request, then count again from R with the lock run from R |
| `clk_dp` reset | the crossing holds the receiver, which hunts and sends a new request |
| throughout | the link-domain pointer is a Gray count (one bit per change, resets aside), the pointer seen in `clk_dp` steps by exactly one and at most once per slot |

The first frame sent is checked against `element_frames` of the model.

The Receiver lock section does not say whether the frame whose marker ends
the hunt is judged as the first frame of the lock run. The test accepts the
last index of the run as the first frame's index plus 7 or plus 8 after a
hunt, and only plus 7 after a restart message. The specification should
settle it.

Not covered: the lock generation after a link reset (only its steps between
resets), ALIGNWD, a forwarded clock that stops, link registers, frame
lengths other than 30 words.

The test found that a reset of the link domain alone let `clk_dp` see the
slot pointer return to 0 before its own crossing reset arrived (design
review C8). The receiver now clears the pointer only once the `clk_dp` end
is held.

Since commit 488a9a1 the receiver places a DELAYF on every lane and trains
it; `run.sh` compiles the project's DELAYF model (`tb/models/delayf.sv`)
since commit 74875e8, and the testbench drives each seed's eye with an edge
clock insertion and a jitter window and checks the training (see the
folder's own comments and `MUTANT` copies in `mutate.py`).

The restart case forces the pulse inside the restart crossing for one
`clk_la` cycle, so that the message reaches the receiver in exactly the
cycle it names, and checks that it did. On the receiver of commit c4428fc,
which compared the message with the generation before the lock in that
cycle, it failed with `restart at lock + 0: link state 3, expected 1` and
`lock from the restart index: 0 join requests, expected one` (seed 1, two
failures); the one-cycle-later case passed. The fix is in commit 8ce5a13.

Each broken copy of `mutate.py` was run on the three default seeds at
commit 8ce5a13 and failed:

| `MUTANT` | Broken rule | Failures, first message |
|---|---|---|
| `first_window` | first window kept instead of the widest | 50, `retraining: lane 0 delay at tap 16, expected 88` |
| `state_report` | `TRAIN` reported as `COUNT` | 43, `closed eye: 0 sweeps ended after 300 frames, expected 1` |
| `write_in_train` | slots and tags written in `TRAIN` | 6, `first training: 512 of 512 buffer words changed` |
| `load_in_reset` | tap 0 loaded in every link reset | 139, `offset 1: after a link reset: lane 0 delay at tap 0, expected 40` |
| `no_retrain` | bad frames never start a sweep | 48, `skew change: sweep 3 started after 400 frames` |
| `count_kept` | bad-frame count kept in `LOCKED` | 78, `relock after 44 more bad frames: 0 join requests, expected one` |
| `restart_at_lock` | restart judged against the generation before the lock | 6, `restart at lock + 0: link state 3, expected 1` |
| `no_retry` | a sweep without a window marks the link trained | 65, `no window: 1 sweeps, ...` |

## Timebase (`timebase`)

The two receivers are driven by the same transmitter, frequency-locked to
`clk_dp` and sharing one bit phase that changes from run to run. Link B is
0, 1, 10 and 16 samples later than link A, one run each. Played periods are
recorded from `frame_toggle` and the raw bus, and the element values are a
function of link, index and element, so every pair is checked. At commit
202b794 the build stops on the missing DELAYF model, as that of `linkrx`
does.

| Step | Checks |
|---|---|
| cold start with A alone, no known skew | provisional schedule from J = k<sub>L</sub> + 40 of A with `PROVISIONAL` set and `JOINED_B` clear, skew unknown |
| B arrives late | without a move (0 samples) or with one re-anchor: the old schedule ends at J - 18, the new one starts at J of B, `ANCHOR_EPOCH` steps, `PROVISIONAL` clears, one re-anchor counted, skew 24 × late ± 2 and known, arrival margins 8 for B and 24 × late + 8 for A |
| a corrupt frame of B | zero for that index with B still joined, one CRC error counted |
| B stops | dropped after eight indices without delivery (`JOINED_B` set for k<sub>d</sub>, clear after), one drop and eight missing frames counted |
| `clk_dp` reset during the outage | skew kept, A alone anchors at once on the position B would have, not provisional, latency against B's frames within 1.5 cycles of the first schedule |
| B returns with its old delay | joins at its J on the same schedule, no re-anchor |
| B returns 3 samples later, then 5 samples earlier | one re-anchor each to the later link, J - 18 then J, `ANCHOR_EPOCH` 1 then 2, skew measured again |
| register writes | every link and timebase register written with its own value, 5 written to `JOINS` of A and 96 `SKEW` writes: status 0 and data 0, `JOINS` unchanged |
| `clk_dp` reset with both links present and the skew known | the first request anchors at once and the other joins that pending schedule from its own J, or from the first index if later; no refusal, one request and one join each, no re-anchor, latency within 1.5 cycles of the first schedule |
| both links lost and back three samples later | the first request re-anchors (gap J - 17 to J - 1, `ANCHOR_EPOCH` 1) and the other joins the pending schedule as above, with no refusal and one request each |
| power-up reset, then B measured while the provisional start of A is pending | B 2 and 1 samples earlier than A joins at its J and `PROVISIONAL` clears from there; B 8 and 14 samples later re-anchors once, after the schedule has started; no refusal, skew measured |
| every schedule | playout of index k starts 33.5 to 38.5 `clk_dp` cycles after the first bit of frame k of the later link (R + M), and within 1.5 cycles of the first schedule's figure |
| every played period | 16 pairs in cycles 3 to 18, consecutive indices except the stated gap, each link's data all correct when it is joined and its frame was sent good, all zero otherwise |

Four more runs (`+shared=1` and `+shared=2`, each at two bit phases) take
both links from power-up, so the cold anchor takes both, and then withhold
the same indices on both links with the clocks running. The links' delays
there are set to the bit, so their requests come apart.

| Case | Stimulus | Checks |
|---|---|---|
| 1 | B 19 cycles after A; 35 indices withheld, then A 238 cycles and B 121 cycles later than before (skew -98) | B's request re-anchors for its J (status 01001, latency against B); A's request, with the same J, is refused once and A re-anchors after its next lock (status 11010, latency against A); two re-anchors in all, each gap J - 18 to J, no index played twice; skew -98 ± 2 after |
| 2 | B 278 cycles after A; 13 indices withheld, both back at their old delays | `SKEW` read once a sample from the outage to 60 samples after the last request, every read 278 ± 2 and known; one request, one drop and no refusal per link, no re-anchor; each link joined again from its own J with the old latency and epoch |

Every period of these runs is checked as in the table above, and no index
may be played twice.

At commit 5e21efc both cases fail in every run. Case 2 passes from
4017a35 and case 1 from a7faabf, and with the change of a7faabf alone on
5e21efc case 1 passes and case 2 still fails. Case 1 reports `index
00000045 played again after 00000045` and `0 refusals of A`, because a decision taken across the start of the pending schedule
re-anchors it again for the same J, and A is never asked to relock. Case 2
reports `SKEW 8000009e` (158) in 32 of 84 reads, `2 re-anchors, expected
0` and a latency of -84.2 to -85.1 cycles after the rejoin, because the
arrivals of a receiver in `COUNT` were taken. At 5e21efc index 0000002f is
also played twice in case 2, and with the change of a7faabf alone B is
refused once there instead. Twelve bit phases from 1,000 to 8,700 ps gave
the same results.

Not covered: a refusal for `MAX_LEAD`, a skew written by the host, moves
of more than 16 samples, a link domain reset alone, timed-command outputs,
the read window at its edges, phase wander between the links and
`clk_dp`. In the main sequence both receivers are driven with one bit
phase, so after a `clk_dp` reset or a shared outage their requests arrive
in the same cycle and link A is always decided first.

## Beam output link (`outlink`)

The stimulus stands in for the timebase and the engines: a frame toggle and
index at the start of each period, the status at pair 0 as the top level
wires it, and all engine outputs 60 `clk_dp` cycles after the period starts.
Units with 12 and with 13 beams run side by side and are received at the
pins a quarter of a `beam_clk` period after each edge. `clk_dp` is run at
eight phases against `clk_out`. In four of them every `clk_dp` edge moves by
up to 1.1 ns at random, which drives the frame-start event through the
synchronizer's capture window (the slot counter at the event reads 22 and 23,
or 23 and 24, in three of those runs).

| Case | Checks |
|---|---|
| steady frames with changing status | status byte, index, every beam word, zero idle words, CRC; frame starts exactly 120 bits apart; first bit of frame k 1,096.5 to 1,104.8 ns after its period starts (widened by twice the jitter in the jittered runs); `OUT_STATUS` phased, sending, no alarm, toggle phase 22 to 24; no phase error and no inverted CRC counted |
| re-anchor | rephase toggle after the last old period, 17 indices not played, new schedule 37 cycles later; every old frame leaves, frames resume from J at the same latency |
| `clk_out` reset alone in mid-frame | frames resume with the same latency and content, at most one frame with a bad CRC |
| `clk_dp` reset alone, four times, 2, 8, 14 and 16 `clk_out` cycles after a frame starts at the pins, the schedule stopped for 6 samples | each cut frame keeps its status, index and the beam words up to the cut, carries zero words after it and in the idle words, and ends with the inverted CRC of the words received; no frame cut short; `OUT_ERRORS` 15:0 up by 4; later frames at the latency |

The first 13-beam frame is checked against `beam_frames` of the model.

The frames are cut at beams 5, 8 and 11, and after the last beam at 12
beams or at beam 12 at 13 beams, in every run. With three resets the case
failed on the framer of commit 5da2fab, whose crossing reset cleared the
CRC stage: 8 failures in every run, for example `frame 00000125 CRC word
0000, inverted CRC of the words sent b02d` and `OUT_ERRORS 00000000,
expected 0003 in 15:0`. The fourth reset fails on the framer of commit
501f748, which inverted the CRC only when a beam word was missing: 2
failures in every run, `12 beams, 3 frames with a bad CRC, expected 4`
and `OUT_ERRORS 00000003, expected 0004 in 15:0`.

Not covered: `OUT_DROPS` and `OUT_COLLECT`, `OUT_CONTROL`, `clk_ctl`
resets, register access in the first cycle after a reset, a missing
payload entry, stale frames, engine outputs arriving late, a `clk_dp`
reset after the last beam word of a frame.

## Ethernet host port (`eth`)

`scenario.py` writes a script of frames (with their FCS), waits and resets,
which `tb_eth.sv` plays on the RGMII receive pins with the receive clock
delayed 2 ns, as the PHY delays it. The testbench logs every frame sent on
the transmit pins and every register bus transaction. A memory answers the
bus after one to six cycles, with status 3 from 0x0F00 to 0x0FFF. The same
script then checks the log step by step. The station addresses are the
reset values of the host port registers.

| Step | Checks |
|---|---|
| ARP request | ARP reply from the station to the requester |
| epoch query | `STALE_EPOCH`, epoch 1, `LAST_VALID` clear |
| batch of four (write, read, status 3, one more) | `EXECUTED`, results with statuses 0, 0, 3 and 4 (not run), three bus transactions |
| the same request again | cached copy with `REPEAT`, no bus transaction |
| sequence skipped, stale epoch, malformed length | `OUT_OF_SEQUENCE`, `STALE_EPOCH`, `MALFORMED`, nothing on the bus |
| bad FCS, wrong UDP port, payload under 20 bytes | no response, nothing on the bus |
| batch with port registers | `RX_FCS_ERRORS` 1 and `EPOCH` 1 answered without the bus |
| the first request again after the second | `OUT_OF_SEQUENCE` with `LAST` 2, nothing on the bus |
| two requests sent back to back | the second waits in the receive FIFO, both executed in order, two bus transactions |
| snapshot block read with no capture done, then its repeat | `REFUSED`, then the cached `REFUSED` with `REPEAT` |
| `clk_eth` reset, then the last request again | `STALE_EPOCH` with epoch 2 and `LAST_VALID` clear, not run again |
| next request in the new epoch | executed |
| set boot tag, set it again | epoch 0x1234_0002, then `REFUSED` with the epoch kept |
| request with the epoch before the tag | `STALE_EPOCH` |
| batch while `clk_ctl` is in reset, repeated after | statuses 1 and 4, `EXECUTED`, and the cached copy after the reset |
| counters after the reset | `RX_FCS_ERRORS` and `RX_DROPPED` cleared |
| a request whose preamble starts 0 to 30 `clk_eth` cycles after a `clk_eth` reset (12 delays), then a read of `RX_OVERFLOWS` | either the request is answered and the count is 0, or it is lost and the count is 1 |
| every response | FCS, MAC and IPv4 addresses, TTL 64, DF, header and UDP checksums, ports, magic, version, `COUNT` and length |

The device side of the protocol model's broken variants is covered: a
repeated sequence number answered from the cache and not executed again
(variant 1), and a retry after a `clk_eth` reset refused as stale because
the epoch changed (variants 2 and 3).

`run.sh` also builds `tb_reset_gate.sv` under Icarus and adds its counts
(12 checks). It presents a request to the bus master and a PHY reset write
to the port's registers in the first cycle of their reset, requires that
neither is taken, and answers four reads with status 0 to 3 and read data
other than zero. The answers of status 1 and 3 must carry read data 0 into
the crossing, and those of status 0 and 2 the unit's data. With the bus
master of commit c4428fc, which passed the unit's data on with every
status, it fails 2 of 12 (`answer data a5a50002 with status 1`, `answer
data a5a50004 with status 3`). The command layer already wrote 0 into the
host's result for status 1 and 3, so the host saw 0 before as well.

With the MAC of commit c4428fc, which discarded a frame already on the
line when it left reset without reporting it, the reset probes fail 8 of
672 checks: the requests sent 0 to 12 cycles after the reset are lost and
`RX_OVERFLOWS` reads 0 (`count 0 cycles after a clk_eth reset: results
[(0, 0, 24595, 0)], expected [(0, 0, 24595, 1)]`).

Not covered: a request in the first `clk_eth` cycle after a reset
(host-first-cycle), a stray stale refusal during a later request
(host-stray-stale, a host behaviour), MDIO, the PHY reset pulse,
`STATION_IPV4` writes, frames longer than the request memory, receive FIFO
overflow, `clk_rx` resets and missing receive clock, served snapshot block
reads (at the top level in `snapshot_seed`), two hosts, and 10 and 100 Mb/s
frames.

## Planted faults of the other folders

| Folder | `PLANT` | Fault | Reported |
|---|---|---|---|
| `linkrx` | 1 | tag good bit expected inverted | `slot 94b7e906 tag good 1, frame GOOD` |
| `linkrx` | 2 | join index expected two higher | `join request with index 94b7e905, expected 94b7e905` (the message prints the unplanted value) |
| `linkrx` | 3 | CRC word of the dumped frame changed before the model comparison | `testbench frame differs from the model's` |
| `timebase` | 1 | B data expected with bit 0 flipped | `B joins: 39 of 87 periods wrong` |
| `timebase` | 2 | latency window moved 50 cycles | `provisional anchor on A: playout of ffffff2f starts 35.3 cycles after its frame on link 0` |
| `outlink` | 1 | status byte expected one higher | `steady frames: 12 beams, 170 wrong fields` |
| `outlink` | 3 | CRC word of the dumped frame changed before the model comparison | `beam frame differs from the model's` |
| `eth` | 1 | `REPEAT` expected inverted on executed requests | `repeat after clk_ctl reset: flags 0x3, expected 0x2` and eight more |
