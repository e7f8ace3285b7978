# Whole image on speed grade 8

The whole image with 12 beams is placed and routed on the LFE5U-85F in
CABGA381, speed grade 8, against the clock table of the specification
(section Clocks). Sign-off needs every clock met, hold too, on the
committed seed and on at least one of three others, all four reported,
with no allow-fail or allow-unconstrained option (`scripts/pnr_summary.py`).
The committed seed is seed 1, the first given to `make pnr`, and the three
others are the next three given; seeds given after them are reported but
do not count towards the verdict. Runs are named by letter in the table of runs.

At the last RTL commit, 0b5f40c, grade 8 is signed off by run Z (`make
pnr` on eight seeds with the floorplan of 1fac388): of the judged seeds 1
to 4, the committed seed 1 and seeds 2 and 3 meet every clock with no hold
violation, the smallest slack +0.495 ns (`clk_dp`, seed 3), and seed 4
stalled in the static placer's strict legalisation and was stopped. Of the
seeds reported beyond them, 5, 6 and 7 meet every clock, seed 5 with only
+0.009 ns on `clk_dp`, and seed 8 stalled. Run X, on the netlist of
241a803 synthesized without wide-LUT muxes, was the first to legalise
after run W, in which every seed and every floorplan variant tried stalled
in strict legalisation; its `clk_out` misses started at the output link's
reset copy, which 1fac388 holds by the framer. Run T, on the RTL of
commit b844d59 (85.2 % of the LUTs), routed all four seeds with no hold
violation, but every seed misses `clk_out` by 0.78 to 1.38 ns and seeds 2
to 4 also miss `clk_la`; seed 1 meets every other clock. Run V, at
a217356 with the link receiver's shorter word alignment and the framer
held with the collector, placed one seed of four, and that seed meets
every clock with no hold violation (`clk_la` 157.95 MHz). Run S had no
routed result. Run R (commit 8f33238, `scripts/pnr.sh 12 8 1 2 3 4`,
`make pnr`) met the rule on all four seeds: every clock met with no hold
violation, the smallest slack +0.36 ns (`clk_out`, seed 4). Run Q, one RTL change
earlier, met on three seeds of four. The runs before them show how the
misses were removed: the crossing resets registered (run N), the host port
held under its pins (run O), fewer logic levels in the engine swap check
and the host port (run P) and the link receiver's registered verdict (run
Q). The I/O cells are not timed by nextpnr; their budgets are in the
specification's section I/O timing.

| Clock | Target | Period |
|---|---|---|
| `clk_dp` | 98.304 MHz | 10.17 ns |
| `clk_ctl` | 49.152 MHz | 20.35 ns |
| `clk_out`, `clk_la`, `clk_lb` | 122.88 MHz | 8.14 ns |
| `clk_eth`, RGMII receive clock | 125 MHz | 8.00 ns |
| `eclk_out`, `eclk_la`, `eclk_lb` | 245.76 MHz | 4.07 ns |

Every run used Yosys 0.69 (`scripts/synth.sh 12`), nextpnr-ecp5 0.11.1
with `--85k --package CABGA381 --speed 8`, `constraints/wairoa.lpf` and no
allow-fail or allow-unconstrained option. Placement takes 12 to 25 minutes
on one core.

## Utilization

From the packer (`scripts/pack.sh 12`, then `scripts/utilization.py`),
against the requirements' resource table.

| Resource | Used, 76d9985 | Used, 8c8969c | Device | Share, 8c8969c | Requirements' table |
|---|---|---|---|---|---|
| LUT4 (`TRELLIS_COMB`) | 61,588 | 62,258 | 83,640 | 74.4 % | 51,400 |
| flip-flops | 50,397 | 51,460 | 83,640 | 61.5 % | |
| LUT RAM write ports | 2,086 | 2,086 | 10,455 | 20.0 % | |
| block RAMs | 36 | 36 | 208 | 17.3 % | 116 |
| multipliers | 110 | 110 | 156 | 70.5 % | 112 |
| I/O | 46 | 46 | 365 | 12.6 % | |

The snapshot buffer (64 block RAMs) and the other units not yet built are
not in these figures. Of the 1,063 flip-flops added by 8c8969c, 462 are the
shadow registers kept per engine and 57 the reset copies. The rest comes
from RTL changes of other units between the two commits.

## Runs

| Run | Commit | Placer, floorplan | Router | Seeds | Outcome |
|---|---|---|---|---|---|
| A | 76d9985 | static | router1 | 1, 2 | after 67 minutes of routing 153,920 and 130,747 of 301,770 arcs were left; stopped |
| B | 76d9985 | static | router2 | 1, 2, 3 | did not converge: about 20,000 overused wires by iteration 7, then rising (26,248 in iteration 15); stopped |
| C | 76d9985 | heap | router2 | 4 | 106,014 overused wires in iteration 1, 75,486 in iteration 3; stopped |
| D | before adbb6f7 | static | router1 | 1 | routing stopped on an edge clock that cannot reach a slice, which led to the clock monitors watching the word clocks (commit adbb6f7) |
| E | 8c8969c without the kept shadow registers | static | none | 1 | reset distribution alone, estimates after placement |
| F | as E | static, engines bound to regions | none | 1 | the legaliser had not finished after 20 minutes; stopped |
| G | as E | static, hard blocks fixed, first site plan | none | 1 | estimates after placement |
| H | 8c8969c | static, second site plan | router2 | 1, 2 | seed 1: 1,383 overused wires in iteration 24, then rising to 5,139 in iteration 40; stopped. Seed 2 ended before routing on an error of the estimate script |
| I | 8c8969c | static, third site plan | router2 | 1 | 487 overused wires in iteration 20, 5 in iteration 200, then rising to 900 in iteration 326; stopped |
| J | 8c8969c | as I | router1 | 1 | stopped during placement to free a core |
| K | 8c8969c | as I, link receivers and timebase held to the left edge | router2 | 1 | 2,665 overused wires in iteration 17, then rising to 3,674 in iteration 24; stopped |
| L | 8c8969c | as K, crossbar leaves held by their engines | none | 1 | placement written with `--no-route --write` |
| L1 | 8c8969c | placement of L | router1 | 1 | routed in 1,174 s without clock targets, see below |
| L2 | 8c8969c | placement of L | router1 | 1 | routed to the targets in 1,561 s, see below |
| L3 | 8c8969c | as L, seed 2 | router1 | 2 | 15,572 of 301,770 arcs left after 1,894 s of routing; stopped at the end of the session. Placer estimates `clk_dp` 77.01, `clk_ctl` 54.35, `clk_out` 64.47, `clk_la` 120.15, `clk_lb` 103.25, `clk_eth` 70.92, RGMII receive 164.93 MHz |
| M | 8c8969c | as L, engines also held to regions | router2 | 1 | the legaliser had not finished after 8 minutes; stopped |
| N | c741bfe | as L, by `scripts/pnr.sh` | router1 | 1, 2, 3, 4 | all routed; seed 2 meets every clock, seeds 1, 3 and 4 miss `clk_eth`, seed 3 also `clk_dp` and `clk_lb`; see Run N |
| O | e34a65b | as N, host port held under the RGMII pins, snapshot memory and flash buffer fixed | router1 | 1, 2 | both routed; `clk_eth` met on both (145.01, 130.94 MHz); seed 1 misses `clk_la`, seed 2 `clk_dp`; see Run O |
| P | 2444874 | as O, engine swap check and host port cut to fewer logic levels, link reset copies in the link region | router1 | 1, 2, 3, 4 | all routed; seed 3 meets every clock, seeds 1, 2 and 4 miss `clk_lb` by 0.02 to 0.35 ns; see Run P |
| Q | 107947a | as P, link receiver verdict registered | router1 | 1, 2, 3, 4 | all routed; seeds 1, 3 and 4 meet every clock, seed 2 misses `clk_out` by 0.22 ns; see Run Q |
| R | 8f33238 | as Q, link delay state register and the idle-word step | router1 | 1, 2, 3, 4 | all routed; every seed meets every clock, no hold violation; see Run R |
| S | 7934c9a | as R, and variants of the link region and calibration sites | router1 | 1 to 4 | committed floorplan does not legalise; other settings placed, routing stopped while congested; see Run S |
| T | ef5eccd (RTL of b844d59) | as R, calibration's hard blocks right of the link columns | router1 | 1, 2, 3, 4 | all routed in 126 to 145 minutes, no hold violation; every seed misses `clk_out` (105.05 to 112.08 MHz), seeds 2 to 4 also `clk_la`; seed 1 meets every other clock; see Run T |
| U | 5bd9eed (RTL of b844d59) | as T, clk_out side of the output link held with the collector | router1 | 1, 2, 3, 4 | seed 3 routed: `clk_out` met (133.48 MHz), `clk_la` missed (115.09 MHz); seeds 1 and 2 still routing and seed 4 still legalising when stopped; see Run U |
| V | a217356 | as U | router1 | 1, 2, 3, 4 | seeds 1, 2 and 4 still in strict legalisation after 35 minutes and stopped; seed 3 routed in 205 minutes and meets every clock with no hold violation; see Run V |
| W | 241a803 | as T (framer free again) | router1 | 1, 2, 3, 4 | no seed left strict legalisation in 105 minutes; stopped. The same netlist with one region left out at a time (seed 1) and with no region at all (seeds 1 to 4) did not legalise either; see Run W |
| X | 241a803, synthesized with `-nowidelut` | as W | router1 | 1, 2, 3, 4 | seeds 1 to 3 legalised in 2 to 4 minutes and routed, each missing one clock by 0.10 to 0.32 ns; seed 4 stopped in strict legalisation; see Run X |
| Y | f71ae10 | as W | router1 | 1 to 6 | stopped during routing when CI found the `reset_lb` miss; see Run Y |
| Z | ae92be5 (RTL of 0b5f40c, floorplan of 1fac388) | as X, the output link's `clk_out` reset copy held in the collector region | router1 | 1 to 8 (1 to 4 judged) | seeds 1, 2 and 3 meet every clock with no hold violation, seed 4 stopped in strict legalisation; signed off; of the reported seeds 5, 6 and 7 meet every clock and 8 stopped; see Run Z |

Run B is `scripts/pnr.sh 12 8 1 2 3`. Runs E to M add
`--pre-place scripts/floorplan/anchors.py` (its committed form is the plan
of run L, `FLOORPLAN_LEAVES=0` gives run K, `FLOORPLAN_LINKS=0` as well
gives runs I and J, and `FLOORPLAN_ENGINES=1` gives run M) and
`--pre-route scripts/floorplan/estimate_paths.py`, for example

    ESTIMATE_TARGETS=clk_dp=98.304,clk_ctl=49.152,clk_out=122.88,clk_la=122.88,clk_lb=122.88,clk_eth=125 \
    ESTIMATE_OUT=estimate.txt \
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json wairoa_12.json \
      --lpf constraints/wairoa.lpf --placer static --router router2 --seed 1 \
      --pre-place scripts/floorplan/anchors.py \
      --pre-route scripts/floorplan/estimate_paths.py \
      --report report_1.json --detailed-timing-report -l nextpnr_1.log -q

Run L wrote its placement with `--no-route --write placed.json`, and L1
routed it with

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json placed.json \
      --lpf constraints/wairoa.lpf --no-pack --no-place --no-tmdriv \
      --report report.json --detailed-timing-report -l nextpnr.log -q

The LPF names the clock nets before global promotion (`clk_dp`), and the
design read back carries the promoted names (`$glbnet$clk_dp`), so every
fabric clock fell back to 12 MHz. The router named in the placement run
(router1, the default) also overrode the command line. Run L2 is the same
command without `--no-tmdriv` and with
`--pre-route scripts/floorplan/clock_targets.py`, which sets the LPF's
targets again on the promoted nets (run L2 used a first form of it with the
same targets typed in).

## Timing after placement

nextpnr's estimate per clock after placement (`Max frequency for clock`),
in MHz:

| Run, seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive |
|---|---|---|---|---|---|---|---|
| B, 1 | 47.75 | 58.30 | 78.27 | 107.09 | 94.20 | 90.21 | 161.63 |
| B, 2 | 52.91 | 52.60 | 112.10 | 97.39 | 102.55 | 112.73 | 148.77 |
| B, 3 | 57.85 | 61.38 | 113.75 | 90.98 | 95.31 | 110.63 | 150.15 |
| C, 4 | 47.33 | 51.46 | 76.41 | 62.85 | 61.18 | 93.88 | 92.90 |
| E, 1 | 59.78 | 50.54 | 121.20 | 91.58 | 93.73 | 135.06 | 164.93 |
| G, 1 | 80.86 | 48.61 | 92.12 | 77.17 | 75.09 | 114.55 | 131.75 |
| H, 1 | 71.07 | 56.43 | 76.02 | 89.09 | 111.00 | 83.35 | 140.51 |
| H, 2 | 62.05 | 53.81 | 69.17 | 89.64 | 108.75 | 82.92 | 134.64 |
| I, 1 | 77.10 | 48.07 | 84.54 | 77.42 | 88.47 | 99.86 | 153.92 |
| K and L, 1 | 72.67 | 53.45 | 84.10 | 129.82 | 104.53 | 82.12 | 161.63 |

The placer's estimates are pessimistic: the routed `clk_dp` of the same
placement (run L2) is 105.93 MHz against 72.67 MHz.

## Timing after routing

Run L2 is routed to the targets. Run L1 is the same placement routed
without them, and its figures are nextpnr's analysis of that routing, with
the slack taken against the specification's target.

| Clock | Target MHz | L2 MHz | L2 setup slack | L2 result | L1 MHz | L1 setup slack |
|---|---|---|---|---|---|---|
| `clk_dp` | 98.304 | 105.93 | +0.73 ns | meets | 102.17 | +0.38 ns |
| `clk_ctl` | 49.152 | 88.05 | +8.99 ns | meets | 84.65 | +8.53 ns |
| `clk_out` | 122.88 | 106.06 | -1.29 ns | misses | 114.46 | -0.60 ns |
| `clk_la` | 122.88 | 153.80 | +1.64 ns | meets | 146.26 | +1.30 ns |
| `clk_lb` | 122.88 | 135.56 | +0.76 ns | meets | 127.36 | +0.29 ns |
| `clk_eth` | 125.00 | 98.78 | -2.12 ns | misses | 112.91 | -0.86 ns |
| RGMII receive | 125.00 | 152.49 | +1.44 ns | meets | 165.81 | +1.97 ns |

Neither run reports a `Hold/min time violation` line. The edge clocks have
no fabric path of their own. The routed delays between clocks (`Max delay`
lines of the log) all stay below the receiving clock's period, the bound of
the section Clock-domain crossings. In L2 the longest are 3.70 ns from
`clk_ctl` to `clk_dp`, 3.08 ns from `clk_dp` to `clk_la`, 3.07 ns from
`clk_dp` to `clk_ctl` and 3.03 ns from `clk_dp` to `clk_lb`.

From the critical path reports of L2:

    clk_out  0.40 out_tree.g_copy[0].copy_TRELLIS_FF_Q.Q
             3.47 Net out_copy[0] (29,36) -> (104,42)
             2.80 Net output_link.core.out_ctl_crossing_rst (104,42) -> (38,43)
             2.40 Net output_link.core.out_status_bus.ack_seen_LUT4_A_Z (38,43) -> (83,38)
             0.75 ns logic, 8.67 ns routing
    clk_eth  0.40 eth_tree.g_copy[0].copy_TRELLIS_FF_Q.Q
             2.63 Net eth_copy[0] (30,30) -> (56,7)
             2.27 Net host_port.core.request_fifo...rd_cleared_sync... (55,9) -> (35,32)
             2.08 Net host_port.core.command.bus_request_push_LUT4_C_Z[2] (35,32) -> (53,9)
             1.76 ns logic, 8.36 ns routing
    clk_dp   0.40 crossbar.g_leaf[0].word_TRELLIS_FF_Q_7.Q
             2.46 Net leaf_index[1] (54,16) -> (64,45)
             2.18 Net engine[0].core.swap_armed_TRELLIS_FF_Q_LSR (69,47) -> (69,83)
             3.65 ns logic, 5.78 ns routing

Both misses start at the unit's reset copy and pass the combinational
crossing reset of `cdc_reset_bridge` and the FIFO or status bus logic
behind it. The output link's `clk_out` logic runs from its framer by the
beam pins (column 104) to its status crossing by the register decoder
(column 38), so one copy serves both ends, and the crossing reset crosses
the die twice. The host port's request FIFO and command logic sit between
the RGMII pins and the register bus in the same way. In `clk_dp`, the swap
check of engine 0 (multiplier row 10) lies at rows 45 to 83, pulled towards
the adaptation unit that drives `swap_index`.

## Worst paths after placement and their cause

Before routing nextpnr prints no path. `scripts/floorplan/estimate_paths.py`
times every register-to-register path of the placed design from the
placer's own net delay estimates with rough cell delays, and groups the
failing endpoints by the units at both ends. On run B, seed 1, it gave
21.17 ns for `clk_dp` where nextpnr gave 20.94 ns. For `clk_ctl` it stays
below nextpnr by about 3 ns (14.66 against 17.15 ns), and it leaves out
2,070 of about 490,000 timing points behind carry cells that the packer
adds.

In run B four causes stood out.

The output collector's frame register (`output_link.core.collector.pending`,
384 flip-flops) was spread from column 25 to 115 after the engines, and its
enable crossed the die in one net:

    +3.97 TRELLIS_COMB (81, 33)  D  collector.remaining_TRELLIS_FF_Q_CE_LUT4_D
    +7.13 TRELLIS_FF   (25, 76)  CE collector.pending_TRELLIS_FF_Q_383
    21.17 ns in all, 6 LUTs and 19.47 ns of routing

Each engine was stretched over half the die. Its multipliers and block RAMs
went to whatever sites were spare, so the operand registers, multipliers
and product registers of one engine sat up to 100 columns apart
(`engine[11].core.op_xb_q` at (23, 78), its product registers at (122, 60),
8.5 ns in one net). Operand to product paths of 11 engines failed by 3 to
8 ns with one LUT.

Each domain reset was one net from its synchronizer to every load:
`rst_dp` with 2,988 loads and 9.9 ns, `rst_ctl` with 2,420 loads and 9.9 ns.
The worst paths of `clk_eth`, `clk_out`, `clk_la` and `clk_lb` all began at
a synchronizer placed by the top edge, away from its unit (`rst_eth` 4.5 ns,
`rst_out` 4.8 ns and then the crossing reset 3.5 ns).

The adaptation unit keeps one shadow bus register per engine in the RTL,
but synthesis merged them into one register per bit, so `sh_address` and
`sh_data` each drove 96 to 108 loads in all 12 engines. The write decode of
one engine then fed the next through merged LUTs (8.6 ns in one net of the
worst `clk_ctl` path).

In run I the worst groups were the link receivers pulled 40 columns
towards a timebase placed at the centre (`clk_la` 13.47 ns), crossbar leaf
11 placed 100 columns from its engine because the legaliser found no free
site by the crowded right edge (`clk_dp` 13.24 ns), and the output link's
reset copy at the centre (`clk_out` 12.05 ns). Run K, with the link
receivers and timebase held to the left edge, brought `clk_la` to
129.82 MHz in the estimate.

Router2 never finished on the fixed-block plans. The congestion map of run
K (`--router2-heatmap`) put the most overused wires at columns 55 to 75,
rows 45 to 72, where the `clk_ctl` sides of engines 0 to 6 meet the
adaptation unit, and the most contested nets were the adaptation unit's
LUT RAM write selects (`table_write_beam`), its hold command and its reset
copy.

![placement of run B, seed 1](placement_seed1.png)
![placement of run K, seed 1](placement_anchored.png)

Each tile is coloured by the unit that holds most of its cells: engines in
twelve shades, adaptation red, calibration gold, timebase and link
receivers navy, output link purple, host port dark grey, crossbar and reset
copies black, the rest light grey. Row 0 is at the top, the element links
enter on the left and the beam link leaves on the right. The pictures are
drawn by `scripts/floorplan/placement_png.py` from the cell list that
`estimate_paths.py` writes, because nextpnr's placed SVG shows occupied
sites only, an empty grid at any size that fits here.

## Fixes

Reset distribution (commit 8c8969c). Behind each reset synchronizer sit a
trunk register and one register per unit, all kept apart by a `keep`
attribute, so each copy is placed by its own loads. Every copy, the
decoder's view of the domain states, the gearing reset and the power-up
reset among them, is exactly two cycles behind its synchronizer. All units
of a domain therefore leave reset in the same cycle, as before, and the
release order between resets is unchanged. Every crossing is reset through
`cdc_reset_bridge` from the unit's own copy, and no schedule counts cycles
from a reset release (the timebase anchors on frame arrivals, the framer on
the frame-start event), so the two cycles change no output. The 19 short
top-level scenarios passed with the change, with the same check counts per
scenario as before it (280,525 in all), and so did the adaptation unit test
(10,750 checks).

Shadow bus registers (commit 8c8969c). A `keep` on the process that holds
one shadow bus register per engine stops synthesis from merging them. Each
engine's write decode then has inputs of its own and stays in the engine.
The cycle timing of the bus is unchanged.

Engine regions (runs F and M). Each engine was bound to a rectangle. The
static placer honours regions only when it legalises, and its legaliser did
not place the engines' cells in 20 minutes (run F) or, with the hard blocks
fixed, in 8 minutes (run M). The approach was dropped. Regions of up to
7,500 cells (collector, link receivers with the timebase, crossbar leaves)
legalise within a few minutes.

Fixed hard blocks (`scripts/floorplan/anchors.py`, runs G to M). The
multipliers and block RAMs of every unit are fixed to sites, so the placer
gathers each unit around its own. An engine takes 8 multipliers of one
multiplier row, within a window of columns of its own, and its 2 handover
RAMs in the block RAM row below, in a grid of three rows by four or five
columns where the three beams of one crossbar branch are neighbours. The
link deskew RAMs sit by their pins on the left edge, calibration's
multipliers at the left end of row 34, and the host port's RAMs below the
RGMII pins. The collector except its first register stage, the link
receivers with the timebase, and each crossbar leaf are held to regions.

Before and after, seed 1:

| Clock | Target | Run B, placed | Run E, placed | Run L, placed | Run L2, routed |
|---|---|---|---|---|---|
| `clk_dp` | 98.30 | 47.75 | 59.78 | 72.67 | 105.93 |
| `clk_ctl` | 49.15 | 58.30 | 50.54 | 53.45 | 88.05 |
| `clk_out` | 122.88 | 78.27 | 121.20 | 84.10 | 106.06 |
| `clk_la` | 122.88 | 107.09 | 91.58 | 129.82 | 153.80 |
| `clk_lb` | 122.88 | 94.20 | 93.73 | 104.53 | 135.56 |
| `clk_eth` | 125.00 | 90.21 | 135.06 | 82.12 | 98.78 |
| RGMII receive | 125.00 | 161.63 | 164.93 | 161.63 | 152.49 |
| routing | | not finished | not run | router2 not finished | router1, 1,561 s |

Run B could not be routed, so no routed figure of the baseline exists.

## Run N: the flow on four seeds

Commit c741bfe registers each crossing reset of `cdc_reset_bridge` (one
cycle behind its side's reset, on both sides), so the reset copy and the
crossing logic are one net apart. `scripts/pnr.sh` now places with
`--pre-place scripts/floorplan/anchors.py` (the plan of run L), routes
with router1 and writes the estimate report and placement picture of each
seed. Synthesis and packing of the same commit give 62,291 LUT4, 51,504
flip-flops, 2,086 LUT RAM write ports, 36 block RAMs and 110 multipliers.
Placement took 8 to 12 minutes and routing 30 to 36 minutes per seed, four
seeds at once with other jobs on the machine.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 101.12 (+0.28) | 90.63 | 131.30 (+0.52) | 158.08 | 126.28 (+0.22) | **114.47 (-0.74)** | 179.95 | 0 |
| 2 | 104.93 (+0.64) | 90.93 | 131.91 (+0.56) | 148.08 | 132.80 (+0.61) | 125.39 (+0.03) | 185.53 | 0 |
| 3 | **96.77 (-0.16)** | 87.12 | 127.39 (+0.29) | 153.30 | **119.76 (-0.21)** | **113.21 (-0.83)** | 187.79 | 0 |
| 4 | 115.09 (+1.48) | 94.13 | 134.66 (+0.71) | 154.44 | 133.35 (+0.64) | **119.49 (-0.37)** | 172.92 | 0 |

Routed frequency in MHz with the setup slack in ns against the target;
misses in bold. `scripts/pnr_summary.py` read the four logs and printed
`result: FAIL`. The longest routed delay between two clocks is 3.89 ns
(`clk_ctl` to `clk_dp`, seed 2), below every receiving period.

The worst paths:

    clk_eth, seeds 2, 3, 4: 6 LUTs, 6.5 to 7.4 ns of routing
      host_port.core.command.operation -> bus_request (29,29)
      -> command.local_valid (47,29) -> registers.accepted (62,15)
      -> registers.management.start (75,15) -> mdio_start
      -> management.frame CE (63,12)
    clk_eth, seed 1: request FIFO write side (59,8) -> command push
      logic (37,30) -> back to the FIFO's write pointer (59,8), 2.61 and
      2.45 ns in two nets
    clk_dp, seed 3: crossbar.g_leaf[0].word (60,12) -> leaf_index, 2.08 ns
      -> five LUTs of engine[0]'s swap check -> swap_armed LSR, 3.54 ns to
      a flop placed at (113,83)
    clk_dp, seed 1: timebase.index (4,48) -> read_slot, 2.46 ns -> link A
      tag table (LUT RAM read in clk_dp) -> seven LUTs -> timebase.tag_seen
    clk_lb, seed 3: link_b.expected -> good_run -> frame_good (4,65)
      -> request_pending (3,51) -> request_pointer CE (5,36), 7 LUTs

Each is a chain of five to eight LUT levels whose cells the placer spreads
over tens of tiles. The fixes that follow are structural, not seed
choices: the host port's logic held to a region under the RGMII pins
(committed in `scripts/floorplan/anchors.py` after this run), and fewer
logic levels in the engine swap check, the host port's management start
and command decode, and the link receiver's frame check.

![placement of run N, seed 2](placement_c741bfe_seed2.png)

## Run O: snapshot buffer, link delay training and the host port region

Commit e34a65b adds the snapshot buffer (64 block RAMs), the element link
input delay training (a DELAYF per lane) and the L3 rule in the adaptation
unit, and the floorplan holds the host port's logic to columns 54 to 100,
rows 2 to 24, and fixes the snapshot memory in block RAM rows 22 and 46.
Packing gives 63,708 LUT4, 52,841 flip-flops, 2,118 LUT RAM write ports,
100 block RAMs and 110 multipliers. Two seeds were run as a check of the
floorplan before the timing fixes of the engine and host port landed.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 98.43 (+0.01) | 78.54 | 158.78 | **115.87 (-0.49)** | 124.38 (+0.10) | 145.01 (+1.10) | 154.51 | 0 |
| 2 | **95.95 (-0.25)** | 74.11 | 153.00 | 124.13 (+0.08) | 136.78 | 130.94 (+0.36) | 175.75 | 0 |

The host port region brought `clk_eth` from a 0.37 to 0.83 ns miss on
three seeds of run N to +0.36 and +1.10 ns. The longest routed delay
between two clocks is 4.00 ns (`clk_ctl` to `clk_dp`). The remaining
misses:

    clk_la, seed 1: link_a.frame_index -> six LUTs of marker_ok
      -> frame_good -> the delay training's judge -> request_index CE,
      9 LUT levels, 8.63 ns
    clk_la and clk_lb, seed 2: la_copy[0] and lb_copy[0] placed at
      (51,19) and (50,19), 2.4 to 2.6 ns from the receivers in columns 2
      to 9, then the crossing reset OR and the join bus
    clk_dp, seeds 1 and 2: crossbar leaf 0 (45,21) -> leaf_index, 2.8 ns
      -> the engine's swap subtraction at (60,51) -> swap_armed

The engine's swap check was cut to two LUT levels in 2705da4, after this
run's commit. The link domains' reset synchronizers and copies are held in
the link region since 2444874, and the receiver's frame check is the next
RTL change.

## Run P: fewer logic levels in the engine and host port

Commit 2444874 adds to run O the engine's swap check at two LUT levels
(2705da4), the host port's registered decode, management start and FIFO
push (42f0b34 to 4533ebd), the flash update unit with its buffer fixed in
block RAM row 82, and the link domains' reset synchronizers and copies
held in the link region. Packing gives 64,339 LUT4, 53,750 flip-flops and
101 block RAMs. Placement took 8 to 11 minutes and routing 39 to 44
minutes per seed, with another four-seed run and the unit tests on the
machine.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 118.32 (+1.72) | 75.48 | 138.62 (+0.92) | 137.65 (+0.87) | **122.59 (-0.02)** | 157.28 (+1.64) | 168.63 | 0 |
| 2 | 112.11 (+1.25) | 76.83 | 155.33 (+1.70) | 134.81 (+0.72) | **118.22 (-0.32)** | 163.64 (+1.89) | 161.94 | 0 |
| 3 | 112.25 (+1.26) | 70.09 | 144.86 (+1.24) | 146.52 (+1.31) | 126.82 (+0.25) | 161.63 (+1.81) | 148.96 | 0 |
| 4 | 114.68 (+1.45) | 83.13 | 150.01 (+1.47) | 131.18 (+0.52) | **117.77 (-0.35)** | 155.35 (+1.56) | 170.13 | 0 |

`clk_dp`, `clk_eth` and `clk_out` now meet on every seed with at least
0.92 ns in hand, and `clk_la` with at least 0.52 ns. The longest routed
delay between two clocks is 4.01 ns (`clk_ctl` to `clk_dp`, seed 4). Every
`clk_lb` miss is the link B receiver's frame check, whose cells follow the
link's pins over rows 38 to 81:

    seed 4: link_b.word (4,63) -> three LUTs of marker_ok (4,80)..(7,81)
      -> bad_run decode, 2.59 ns to (12,41) -> frame_good
      -> state decode (10,38) -> link_b.state (3,44)   8.49 ns, 7 LUT levels

The receiver's verdict was registered in 2756e77 and 50a5e75, after this
run's commit (out of context `clk_la` 168.9 to 178.5 MHz against 165.3 to
170.6 before).

![placement of run P, seed 3](placement_2444874_seed3.png)

## Run Q: the link receiver's verdict registered

Commit 107947a adds to run P the link receiver's registered frame verdict
(2756e77, 50a5e75): the index, restart and CRC compares are registers and
the lock, drop, join and training logic acts one `clk_la` cycle after the
judge. Packing gives 64,428 LUT4, 53,772 flip-flops and 101 block RAMs.
Placement took 7 to 11 minutes and routing 47 to 57 minutes per seed, with
three other four-seed runs, CI and the full-length simulation on the
machine.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 116.08 (+1.56) | 67.61 | 133.67 (+0.66) | 155.01 (+1.69) | 134.46 (+0.70) | 163.37 (+1.88) | 188.15 | 0 |
| 2 | 111.61 (+1.21) | 71.66 | **119.65 (-0.22)** | 139.82 (+0.99) | 141.68 (+1.08) | 160.23 (+1.76) | 177.90 | 0 |
| 3 | 112.37 (+1.27) | 69.28 | 143.72 (+1.18) | 152.00 (+1.56) | 139.45 (+0.97) | 155.47 (+1.57) | 179.50 | 0 |
| 4 | 116.58 (+1.59) | 60.82 | 140.59 (+1.03) | 143.08 (+1.15) | 129.27 (+0.40) | 150.22 (+1.34) | 185.84 | 0 |

Seed 1, the committed seed, and seeds 3 and 4 meet every clock with no
hold violation, which is the sign-off rule of this record, at commit
107947a. `scripts/pnr_summary.py` printed `result: FAIL` because of seed
2. The longest routed delay between two clocks is 4.71 ns (`clk_ctl` to
`clk_dp`, seed 4), below every receiving period. Seed 2's miss is the
output framer's late check, placed 21 columns from the framer:

    output_link.core.framer.head (119,23) -> late decode (119,26)
      -> 2.09 ns to output_link.core.framer.late (98,38) -> 1.78 ns back
      -> crossing FIFO read enable (120,26) -> framer.head CE (120,24)
      8.36 ns, 5 LUT levels

The collector region ends at column 100, so the framer's logic is free to
drift towards the centre. Holding the framer with the collector is the
next floorplan step.

![placement of run Q, seed 1](placement_107947a_seed1.png)

## Run R: sign-off at the last RTL commit

Commit 8f33238 adds to run Q the link receivers' `DELAY_STATE` register
(a held bus from each receiver to the timebase) and the delay step decoded
one word earlier. It is the RTL that CI passed on a clean clone and that
the full-length simulation ran (`runs/full_sim`). Packing gives 64,466
LUT4, 54,016 flip-flops, 2,118 LUT RAM write ports, 101 block RAMs, 110
multipliers and 47 I/O. Placement took 9 to 11 minutes and routing 42 to
50 minutes per seed.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 111.76 (+1.22) | 73.68 (+6.77) | 147.19 (+1.34) | 156.20 (+1.74) | 144.18 (+1.20) | 160.10 (+1.75) | 183.05 (+2.54) | 0 |
| 2 | 105.71 (+0.71) | 66.09 (+5.22) | 147.47 (+1.36) | 140.10 (+1.00) | 137.06 (+0.84) | 155.79 (+1.58) | 189.14 (+2.71) | 0 |
| 3 | 108.71 (+0.97) | 70.44 (+6.15) | 148.74 (+1.42) | 154.73 (+1.68) | 143.70 (+1.18) | 158.20 (+1.68) | 166.81 (+2.01) | 0 |
| 4 | 111.12 (+1.17) | 68.20 (+5.68) | 128.58 (+0.36) | 140.81 (+1.04) | 161.68 (+1.95) | 141.30 (+0.92) | 178.83 (+2.41) | 0 |

Every seed meets every clock with no hold violation, so grade 8 is signed
off for the fabric clocks at this commit under the rule at the top.
`scripts/pnr_summary.py` read the four logs and printed `result: PASS`.
The smallest slack is +0.36 ns (`clk_out`, seed 4). The longest routed
delay between two clocks is 4.70 ns (`clk_dp` to `clk_ctl`, seed 2), below
every receiving period. From the log of seed 1:

    Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 183.05 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_eth': 160.10 MHz (PASS at 125.00 MHz)
    Max frequency for clock '$glbnet$clk_lb': 144.18 MHz (PASS at 122.88 MHz)
    Max frequency for clock '$glbnet$clk_la': 156.20 MHz (PASS at 122.88 MHz)
    Max frequency for clock '$glbnet$clk_out': 147.19 MHz (PASS at 122.88 MHz)
    Max frequency for clock '$glbnet$clk_dp': 111.76 MHz (PASS at 98.31 MHz)
    Max frequency for clock '$glbnet$clk_ctl': 73.68 MHz (PASS at 49.15 MHz)

Not checked by this run: the I/O cells against the pins, which nextpnr
does not time (the specification's section I/O timing holds the budgets,
and RGMII receive is open there), the edge clocks, which have no fabric
path, and a bitstream on a device. Seed 2 of run Q shows that the output
framer can still miss by 0.22 ns on an unlucky placement; the sign-off
rests on this commit's four seeds.

![placement of run R, seed 1](placement_8f33238_seed1.png)

## Run S: the image with the tone estimator, telemetry and supervision

The RTL of commit c37eead adds to run R the tone estimator and gain solve,
telemetry, supervision, the host port and FIFO changes and the adaptation
unit's commit rework; commit 7934c9a fixes four defects in the tone reports
and the telemetry sampler. Packing gives 71,025 LUT4 at c37eead and 71,372
LUT4 (85.3 %), 57,829 flip-flops, 2,165 LUT RAM write ports, 105 block
RAMs and 112 multipliers at 7934c9a, against 64,466 LUT4 in run R.

The first attempt (`make pnr` at commit c37eead) stopped in the floorplan
script, which refused the tone estimator's four multipliers and the
telemetry memory as hard blocks without a site. Commit 5c0ae89 places them
by the calibration unit's multipliers and by the host port's block RAMs.

With that floorplan, all four seeds at c37eead reached the static placer's
final strict legalisation of 66,832 cells and were still in it about
48 minutes later, when they were stopped; in run R the whole placement
took 9 to 11 minutes. The cause was looked for on seed 1 at 7934c9a (synthesized again, 66,778
cells to legalise), with one floorplan setting changed in each run:

| Setting | Strict legalisation of 66,778 cells |
|---|---|
| committed floorplan | not finished after 8 minutes, stopped |
| no host port region | not finished after 8 minutes, stopped |
| no region at all | not finished after 8 minutes, stopped |
| no link region (link receivers, timebase and link reset copies free) | finished in about 7 minutes |

The link region holds 8,347 cells in columns 2 to 24, rows 14 to 90, where
the calibration unit with its tone estimator (about 4,300 LUT4 and 5,100
flip-flops, not held to a region) also sits by its multipliers. The
anchor files of the settings below were copies of
`scripts/floorplan/anchors.py` with the one change named, outside the
repository.

Without the link region (`FLOORPLAN_LINKS=0`) the placement finished
(estimates in the table below, from `scripts/floorplan/estimate_paths.py`).
The link receivers' word alignment logic drifted to columns 47 to 50
while its registers stayed by the pins (`link_b.word` from column 2 through
LUTs at column 50, 13.05 ns), and the reset bridges' flag registers sit 23
columns and more from the LUTs that feed their own reset inputs
(`link_b.reset_bridge`, 13.36 ns in `clk_dp`; `output_link.core.framer`,
12.87 ns in `clk_out`), the paths that seed 4 at 6ab97c8 already missed.
Seeds 2 to 4 of this setting were stopped after placement, and seed 1 was
left to route for the record.

Two further settings keep the link region. Four more seeds of the
committed floorplan at 7934c9a were again in the strict legalisation after
15 minutes and were stopped. With the region widened to columns 2 to 32
and rows 12 to 92, and separately with the calibration unit's twelve
multipliers moved to row 10, columns 20 to 30, and its block RAMs to row
22, column 26, away from the link columns, seed 1 finished its
legalisation in about 10 minutes and seed 2 in about 22. The estimates of
seed 1 after placement, from the same script:

| Setting, seed 1 | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive |
|---|---|---|---|---|---|---|---|
| link region left out | 74.8 | 53.3 | 77.7 | 89.2 | 76.6 | 111.4 | 129.1 |
| link region widened | 74.8 | 54.6 | 87.4 | 131.4 | 95.4 | 112.1 | 125.3 |
| calibration moved | 83.3 | 47.2 | 78.0 | 102.4 | 123.2 | 118.7 | 143.1 |

Estimates after placement have been pessimistic by a quarter or more (run
L2 routed at 105.93 MHz from an estimate of 72.67 MHz), so they decide
nothing alone. Routing was stopped before any seed finished. Router1
still reported 207,345 overused wires on seed 1 of the widened region after
697 s and 204,511 on seed 1 of the moved calibration after 631 s, and
64,919 on the seed without the link region after 3,942 s, where run R
routed a whole seed in 42 to 50 minutes. No routed figure of this image
exists, so grade 8 is not shown at the last RTL commit. The causes to remove are the fill (85.3 % of the
LUTs, against 77.1 % in run R), the calibration unit's growth by the link
pins, and the reset bridge's flag register, which drives both its own
reset logic and the far domain's synchronizer and is placed between them.

![placement of run S, link region left out, seed 1](placement_7934c9a_nolinks_seed1.png)

## Run T: the fixes of b844d59 with calibration moved

Commit b844d59 changes the timed command check, the calibration unit's
pending state and tone reports, the output link's re-anchor and
`clk_dp` reset handling, the timebase's decisions while a schedule is
pending and the write results; packing gives 71,262 LUT4 (85.2 %), 57,967
flip-flops, 2,165 LUT RAM write ports, 105 block RAMs and 112
multipliers. Commit ef5eccd moves the calibration unit's multipliers to
row 10, columns 20 to 30, and its block RAMs to row 22, column 26, the
setting of run S that legalised. `scripts/pnr.sh 12 8 1 2 3 4` was run on
a worktree of that commit, beside five other place-and-route runs, so
every seed had its own core but the machine was loaded.

Every seed legalised and placed in 14 to 16 minutes of annealing. Router1
took 126 to 145 minutes a seed, against 42 to 50 in run R, and its rate
fell from about 1,000 to about 20 arcs a second as the congestion grew.
The same floorplan on the RTL of 5da2fab (seed 1, run beside it) routed
in 160 minutes with `clk_la` 122.35 and `clk_out` 109.78 MHz.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 109.61 (+1.05) | 66.50 (+5.31) | **110.67 (-0.90)** | 123.55 (+0.04) | 133.58 (+0.65) | 141.08 (+0.91) | 181.39 (+2.49) | 0 |
| 2 | 107.71 (+0.89) | 77.96 (+7.52) | **105.05 (-1.38)** | **113.07 (-0.71)** | 134.30 (+0.69) | 141.78 (+0.95) | 176.15 (+2.32) | 0 |
| 3 | 101.01 (+0.27) | 66.77 (+5.37) | **110.90 (-0.88)** | **114.74 (-0.58)** | 126.79 (+0.25) | 147.28 (+1.21) | 165.89 (+1.97) | 0 |
| 4 | 110.50 (+1.12) | 70.89 (+6.24) | **112.08 (-0.78)** | **122.68 (-0.01)** | 135.19 (+0.74) | 139.88 (+0.85) | 158.05 (+1.67) | 0 |

`scripts/pnr_summary.py` fails every seed (`seed 1: clk_out reaches
110.67 MHz, below 122.88 MHz`). Seed 1 misses on one path, in which a
framer LUT sits 40 rows from the framer:

    routing  3.25  4.62 Net output_link.core.framer.toggle_bad_LUT4_Z_D[3] (118,26) -> (91,66)
    logic    0.18  4.80 Source output_link.core.framer.toggle_bad_LUT4_Z.F
    routing  3.26  8.06 Net output_link.core.clear_rx.rst_seen_LUT4_A_Z_LUT4_Z_C[2] (91,66) -> (116,25)
    1.24 ns logic, 7.80 ns routing

The LUT forms the phase-error term, which sets the framer's alarm and
enables the phase-error count of `OUT_ERRORS`. The counters are read from
`clk_ctl` through a crossing, so the placer sees no timed path to their
reader and still pulls the LUT towards it; seeds 2 to 4 miss on the
same pattern with the missing-frame term (`missing_LUT4_Z` at columns 74,
89 and 81, row 57). The `clk_la` misses are the link receiver's word
alignment, seven LUT levels spread over rows 20 to 39 of the link
region, the path that known issue 7 names.

![placement of run T, seed 1](placement_b844d59_seed1.png)

## Run U: the clk_out side held by the beam pins

Commit 5bd9eed adds the framer, the crossing FIFO's read side and the
`clk_out` receivers of the output link to the collector's region
(columns 100 to 124, rows 14 to 40), against the cause of every
`clk_out` miss of run T. The netlist is that of run T, and `scripts/pnr.sh 12 8 1 2 3 4` ran on a
worktree of 5bd9eed beside run T.

The region made legalisation harder. Seeds 1 to 3 finished their strict
legalisation in about 15 minutes, but seed 4 was still in it after 2
hours 40 minutes and was stopped. Seed 3 routed in 134
minutes. Seed 2 had 16,184 arcs left after 122 minutes of routing and
gained only a few arcs a second, and seed 1 had 107,460 left after 127
minutes with batches of 1,000 iterations taking four minutes; both were
stopped.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 3 | 100.94 (+0.27) | 66.08 (+5.21) | 133.48 (+0.65) | **115.09 (-0.55)** | 125.71 (+0.18) | 146.48 (+1.17) | 180.25 (+2.45) | 0 |

`clk_out` is met with +0.65 ns, where every seed of run T missed it by
0.78 ns or more, and its worst path is now a reset copy, not the framer.
The miss left is `clk_la`, the link receiver's word alignment, whose
result register sits 23 rows from the alignment logic:

    routing  0.92  6.06 Net link_a.aligned_frame_PFUMX_Z_2_C0[3] (3,35) -> (3,24)
    routing  0.32  6.56 Net link_a.aligned_word_PFUMX_Z_6_C0[4] (3,24) -> (3,24)
    routing  1.94  8.69 Net link_a.aligned_word[15] (3,24) -> (8,47)
    1.67 ns logic, 7.02 ns routing

No seed of run U meets every clock, so grade 8 is not signed off.

![placement of run U, seed 3](placement_5bd9eed_seed3.png)


## Run V: the link receiver's word alignment in three levels

Commit a217356 searches the frame marker on the nibble history that the
registers take next, so the found bit and the offset are registers and
the aligned word behind them is three LUT levels deep instead of seven
(specification, Link framing). `make pnr` ran in the main checkout with
the floorplan of run U.

Seed 3 legalised and went on to route. Seeds 1, 2 and 4 were still in the
static placer's strict legalisation 35 minutes after entering it and were
stopped; in run U three seeds of four had left it in about 15 minutes.

Seed 3 routed in 12,291 s of router1 (3 hours 25 minutes, against 134
minutes for seed 3 of run U) and meets every clock with no hold violation
(`scripts/pnr_summary.py build/pnr/b12_s8 3`: result PASS):

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 3 | 103.91 (+0.55) | 69.38 (+5.93) | 151.79 (+1.55) | 157.95 (+1.81) | 147.80 (+1.37) | 147.32 (+1.21) | 173.13 (+2.22) | 0 |

`clk_la` rises from 115.09 MHz in run U to 157.95 MHz, and its worst path
is now the restart compare of the link receiver, not the word alignment.
The `clk_dp` worst path runs from the timebase's slot read through the
link B tag table and a carry chain to the timebase:

    routing  2.61  3.01 Net read_slot[1] (18,35) -> (8,63)
    routing  0.86  7.06 Net link_b.tags.0.3_DO_LUT4_B_Z_LUT4_Z_D_LUT4_Z_D_CCU2C_S1_S0[1] (11,64) -> (10,62)
    routing  0.71  9.62 Net timebase.deliver[0]_TRELLIS_FF_Q_1_DI (12,60) -> (12,57)

One seed of four is no sign-off, and the RTL of a217356 is not the last.

![placement of run V, seed 3](placement_a217356_seed3.png)

## Run W: the counted events registered, the framer free again

Commit 241a803 registers the framer's missing-frame, phase-error and late
events before the counters of `OUT_ERRORS`, against the cause of the
`clk_out` misses of run T, and takes the framer out of the collector's
region again, against the legalisation stalls of runs U and V. The
floorplan is then that of run T. `make pnr` ran on a worktree of 241a803.
Packing gives 71,056 LUT4 (85.0 %), 57,974 flip-flops, 2,165 LUT RAM write
ports, 105 block RAMs and 112 multipliers.

No seed left strict legalisation: the four were stopped after 105
minutes in it. The same netlist was then placed on seed 1 with each of
the four regions left out in turn (`FLOORPLAN_HOST=0`, `FLOORPLAN_LEAVES=0`,
`FLOORPLAN_LINKS=0`, `FLOORPLAN_COLLECTOR=0`) and on seeds 1 to 4 with no
region at all. None of them left strict legalisation within 10 to 35
minutes, and all were stopped. As a control, the netlist of run T placed on
seed 1 beside them with the committed floorplan legalised in under five
minutes. Three netlists between the two then each legalised on seed 1 in
under three minutes: 241a803 with the link receiver of b844d59, and
241a803 with only one of the receiver's two changes (the marker search, or
the word flags). The three were still routing when they were stopped.

| Netlist | Floorplan | Seeds that left strict legalisation |
|---|---|---|
| b844d59 (runs T, U and the control) | T, U, T | 4 of 4, 3 of 4, 1 of 1 |
| a217356 (run V) | U | 1 of 4 |
| 241a803 (run W) | T, T less one region, none | 0 of 4, 0 of 4, 0 of 4 |
| 241a803, receiver of b844d59 | T | 1 of 1 |
| 241a803, marker search only | T | 1 of 1 |
| 241a803, word flags only | T | 1 of 1 |

The stall therefore follows the netlist, not one region: each of the
receiver's two changes alone legalised on the one seed tried, both
together legalised on one seed of four without the framer change (run V),
and with it stalled on every seed and floorplan tried. The static placer's
strict legaliser places the cells largest cluster first, each at a random
site near its solver position. After one pass over all cells it rips up
placed cells only rarely, so a cell that finds no free legal site keeps
searching and the step does not end. At 85 % of the LUTs and 69 % of
the flip-flops the free sites are few, and whether some cell runs out of
them depends on the whole netlist. This was read from the placer's source
and matches every stall above, but which cell stalls was not found,
because nextpnr prints nothing inside the step.

No seed of runs V and W meets the sign-off rule, so grade 8 is not signed
off at 241a803.

## Run X: no wide-LUT muxes

The netlist of 241a803 was synthesized again with `synth_ecp5 -nowidelut`
and placed with the floorplan of run W (`scripts/pnr.sh` with `PNR_JSON`).
The mapping has no PFUMX or L6MUX21 cell (3,444 and 30 before) and packs at
71,212 LUT4 against 71,056. Seeds 1, 2 and 3 left strict legalisation in 2
to 4 minutes, where every seed of run W had stood in it for over 100
minutes; seed 4 stood in it for 30 minutes and was stopped by the flow's
limit. The wide-LUT clusters need two LUTs of one slice, or two slices, and
the legaliser cannot rip up a placed cluster to make room, which fits the
stalls, but the stalled cell was still not identified. Commit b51f41d made
the option the flow's own.

The three legalised seeds routed in 7,071 to 10,673 s of router1, with no
hold violation, and each missed one clock:

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 103.11 (+0.47) | 78.59 | **120.18 (-0.18)** | 159.13 | 190.40 | 138.58 (+0.78) | 174.25 | 0 |
| 2 | 101.70 (+0.34) | 77.97 | **121.42 (-0.10)** | 155.38 | 181.88 | 145.03 (+1.11) | 148.13 | 0 |
| 3 | **95.32 (-0.32)** | 79.41 | 126.09 (+0.21) | 162.15 | 188.68 | 138.33 (+0.77) | 159.62 | 0 |
| 4 | stopped in strict legalisation | | | | | | | |

Both `clk_out` misses start at the output link's reset copy (copy 0 of
`out_tree`), which the placer left at columns 41 to 47, 65 columns from
the framer's enable logic that it drives:

    clk-to-q  0.40  0.40 Source out_tree.g_copy[0].copy_TRELLIS_FF_Q.Q
    routing   5.30  5.69 Net out_copy[0] (47,80) -> (111,25)
    setup     0.00  8.32 Source output_link.core.framer.rephase_count_TRELLIS_FF_Q.CE

The `clk_dp` miss of seed 3 is the path of run V's worst `clk_dp` path,
from the timebase's index register through link B's tag compare to its
deliver register, 3.06 ns of it the route from the index register between
the two receivers to the compare by link B's tag table:

    routing   3.06  3.45 Net schedule_index[10] (22,36) -> (7,66)
    routing   0.95 10.19 Net link_b.tags.0.8_DO_1[3] (10,66) -> (10,60)

## Run Y: the timebase mends, stopped

`make pnr SEEDS="1 2 3 4 5 6"` ran on a worktree of f71ae10, the first
commit with the timebase mends of `both_later_refused` and
`both_unsent_skew`. Seeds 2 to 5 legalised and were routing, seeds 1 and 6
had stood in strict legalisation for 12 and 14 minutes, when the run was
stopped because CI on a clean clone of f71ae10 failed `reset_lb` and
`reset_lb_adapt`; commit 0b5f40c mended the cause.

## Run Z: sign-off at 0b5f40c

`make pnr SEEDS="1 2 3 4 5 6 7 8"` on a checkout of ae92be5: the RTL of
0b5f40c, the last RTL change, synthesized by `scripts/synth.sh 12` without
wide-LUT muxes in 5 minutes, and the floorplan of 1fac388, which holds the
output link's `clk_out` reset copy (copy 0 of `out_tree`) in the collector
region by the framer. The eight seeds ran side by side on one machine. Six
finished placement in 20 to 26 minutes; seeds 4 and 8 stood in strict
legalisation from their ninth minute and were stopped by the flow after 40
minutes (`LEGALISE_SECONDS`), so the summary fails them as unrouted.
Router1 took 4,524 to 7,109 s a seed, with no hold violation on any seed.

| Seed | `clk_dp` | `clk_ctl` | `clk_out` | `clk_la` | `clk_lb` | `clk_eth` | RGMII receive | Hold violations | Router1 s |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 106.30 (+0.77) | 75.41 | 146.76 | 147.28 | 170.62 | 145.12 (+1.11) | 157.65 | 0 | 4,909 |
| 2 | 103.75 (+0.53) | 78.73 | 142.15 | 154.44 | 164.18 | 142.49 (+0.98) | 154.85 | 0 | 4,524 |
| 3 | 103.33 (+0.49) | 78.54 | 143.84 | 145.65 | 183.28 | 139.84 (+0.85) | 145.56 | 0 | 7,109 |
| 4 | stopped in strict legalisation | | | | | | | | |
| 5 | 98.39 (+0.01) | 73.95 | 141.30 | 155.21 | 180.86 | 135.63 (+0.63) | 156.20 | 0 | 6,965 |
| 6 | 100.02 (+0.17) | 84.03 | 151.38 | 162.02 | 170.74 | 138.20 (+0.76) | 162.55 | 0 | 5,336 |
| 7 | 102.09 (+0.38) | 72.99 | 146.86 | 162.00 | 176.77 | 150.83 (+1.37) | 160.10 | 0 | 5,293 |
| 8 | stopped in strict legalisation | | | | | | | | |

`scripts/pnr_summary.py`, run by `scripts/pnr.sh` at the end, printed
`result: PASS` with the list `seeds met: 1, 2, 3, 5, 6, 7 of 1, 2, 3, 4,
5, 6, 7, 8`. That summary passed a set when the committed seed and any one
of all other seeds given met every clock, which with eight seeds is one of
seven, where the requirements' rule (sign-off) takes one of three. The
summary of commit 1e092cd judges the committed seed and the next three
only; run again at that commit on the same eight logs of run Z
(`scripts/pnr_summary.py build/pnr/b12_s8 1 2 3 4 5 6 7 8`), it printed,
below its table:

    seed 4: routing or final timing analysis missing from the log
    seed 8: routing or final timing analysis missing from the log
    seeds met: 1, 2, 3, 5, 6, 7 of 1, 2, 3, 4, 5, 6, 7, 8
    judged: committed seed 1, others 2, 3, 4; reported only: 5, 6, 7, 8
    result: PASS

and over the four judged logs alone (`... 1 2 3 4`) `seeds met: 1, 2, 3
of 1, 2, 3, 4` and `result: PASS`. No layout was made again for this.

Grade 8 is signed off for the fabric clocks at 0b5f40c under the rule at
the top: the committed seed 1 and two of the three others (seeds 2 and 3)
meet every clock with no hold violation, and seed 4 is reported as stopped
in placement. From the log of seed 1:

    Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 157.65 MHz (PASS at 125.00 MHz)
    Max frequency for clock                    '$glbnet$clk_eth': 145.12 MHz (PASS at 125.00 MHz)
    Max frequency for clock                     '$glbnet$clk_lb': 170.62 MHz (PASS at 122.88 MHz)
    Max frequency for clock                     '$glbnet$clk_la': 147.28 MHz (PASS at 122.88 MHz)
    Max frequency for clock                    '$glbnet$clk_out': 146.76 MHz (PASS at 122.88 MHz)
    Max frequency for clock                     '$glbnet$clk_dp': 106.30 MHz (PASS at 98.31 MHz)
    Max frequency for clock                    '$glbnet$clk_ctl': 75.41 MHz (PASS at 49.15 MHz)

With the reset copy held by the framer, `clk_out` reaches 141.30 to
151.38 MHz (+1.06 ns or more), where both of run X's misses started at
that copy. `clk_dp` is the tightest clock on every seed, and its smallest
slack is +0.495 ns on the judged seeds (seed 3) and +0.009 ns on the
reported seeds (seed 5). On seeds 1, 2 and 5 its worst path is the one
of run X's seed 3: the timebase's index register, through a link's
asynchronous tag-table read and the 27-bit tag compare, to the deliver
register, with 2.4 to 2.6 ns of route from the index register to the tag
table. Seed 5:

    clk-to-q  0.40  0.40 Source timebase.index_TRELLIS_FF_Q_7.Q
    routing   2.58  2.97 Net schedule_index[6] (22,37) -> (8,59)
    routing   1.60  8.94 Net link_a.tags.0.3_DO_3_..._LUT4_D_Z[3] (11,59) -> (8,47)
    setup     0.00 10.16 Source timebase.deliver[0]_TRELLIS_FF_Q.DI
    2.84 ns logic, 7.32 ns routing

Seed 3's worst `clk_dp` path is the timebase's join decision into the
`JOINS` counter's enable (9.68 ns), seed 6's link B's slot pointer
synchronizer into the timebase's completed count (10.00 ns), and seed 7's
engine 8 read of its code table, a LUT RAM that the placer left at column
56 while the logic that addresses it and the register it loads sit at
columns 105 to 108 (9.80 ns, 9.04 ns of it routing).

`scripts/crossing_delays.py build/pnr/b12_s8 1 2 3 5 6 7` read the six
reports: every pair of clocks is below its routed delay bound (section
Clock-domain crossings), the longest 6.32 ns from `clk_dp` to `clk_ctl`
(seed 6, bound 20.35 ns) and 5.10 ns from `clk_ctl` to `clk_dp` (seed 1,
bound 10.17 ns), and it printed `result: PASS`. The `<async>` entries of
the reports start at the board reset pin `reset_n` and end at the
asynchronous assertion of the reset synchronizers or the output clock
divider's reset, or start at a flop and end at an output pin (an LED, the
MDIO enable); none is a timed path.

Not checked by this run: the I/O cells against the pins, the edge clocks
and a bitstream on a device, as for run R. The two stalled seeds show that
the strict legaliser still stalls on about one seed in four at this fill
(85.1 % of the LUTs); the stalled cell was not identified.

![placement of run Z, seed 1](placement_1fac388_seed1.png)

## What follows

1. More `clk_dp` margin at the timebase: the tag of the slot in play read
   and registered at the period start and compared with the index one
   cycle later, since the raw bus needs the deliver bit only from cycle 2
   of the period. This is the worst `clk_dp` path on three seeds of run Z,
   at +0.009 ns on seed 5. It changes the RTL, so it needs CI, the
   full-length run and a new layout.
2. Fewer occupied sites, so that the strict legaliser finds a free site
   for every cell (two seeds of eight stalled in run Z) and router1 needs
   less than its 75 to 118 minutes a seed: the adaptation unit at 7,866 LUT
   cells, the calibration solve and the engines' LUT RAM (about 820 slice
   positions an engine) and carry chains are the largest shares, and 103
   block RAMs are free. The engines' code tables are LUT RAM that the
   placer may leave far from their engine (seed 7).
3. The reset bridge's flag held local to its own reset logic, with a
   separate launch register towards the far domain (the flag paths of
   run S and of seed 4 at 6ab97c8).
4. Grade 7 at unchanged rates, and the I/O timing of the element links and
   RGMII receive, which close only on assumed figures.

## Not checked

Runs N to Z routed every seed to the end in the flow, except the seeds
that a run names as stopped or unplaced; runs L1 and L2 were routed from a placement read
back. The estimate script's cell delays are rough
and its `clk_ctl` figure is optimistic. The I/O timing of the links and
RGMII is not timed by nextpnr, and no bitstream has been loaded.
