# Full-length convergence scenario against the model

All 32 elements and 12 beams at full rate over 200 pilot symbols, compared
frame by frame with the bit-exact model at the pins. The case
`tests/cases/full_convergence.json` takes the convergence scenario of the
specification (geometry 1, variant 0, 10 dB element SNR), seeds every beam
steered at its user, sets its code, pilot pattern, G and MU = 8192, commits
all 12 beams and clears their hold, so every beam adapts from then on. The
host needs 1,046 register transactions for that, sent with
`+host_poll_ns=1000`.

Command, outside CI (`make full-sim` calls the same):

```
scripts/run_top_tests.sh full
```

Run at commit 06b6fcd with no uncommitted change under `rtl/`, `tb/` or
`model/`, on one core while the machine carried other work.

## Rerun at 0b5f40c

The same command on a worktree of commit 0b5f40c, whose RTL adds the
timebase mends for both links back from one outage to that of 241a803. The
run shared the machine with up to twelve place-and-route runs.

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions, timeout 31086089 ns
beam link: 126298 frames received, 21253 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
flash: 1 selects, 0 erases, 0 programs, 0 reads, 0 busy status bytes, 0 cut frames, 0 reboot pulses
  beam frame compare         105045   passed 0        failed
  beam frame CRC             126298   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126297   passed 0        failed
  frame lane                 126298   passed 0        failed
  expected frames received   1        passed 0        failed
  ethernet                   5243     passed 0        failed
  host transactions          2098     passed 0        failed
  no unknown outputs         1        passed 0        failed
  flash                      2        passed 0        failed
596328 passed, 0 failed
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 1280 s
```

## Rerun at 241a803

The same command in the main checkout at commit 241a803, which adds the
link receiver's marker search on the next nibble history and the framer's
registered counted events to the RTL of b844d59. The run shared the
machine with eight place-and-route runs.

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions, timeout 31086089 ns
beam link: 126298 frames received, 21253 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
flash: 1 selects, 0 erases, 0 programs, 0 reads, 0 busy status bytes, 0 cut frames, 0 reboot pulses
  beam frame compare         105045   passed 0        failed
  beam frame CRC             126298   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126297   passed 0        failed
  frame lane                 126298   passed 0        failed
  expected frames received   1        passed 0        failed
  ethernet                   5243     passed 0        failed
  host transactions          2098     passed 0        failed
  no unknown outputs         1        passed 0        failed
  flash                      2        passed 0        failed
596328 passed, 0 failed
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 1043 s
```

## Rerun at b844d59

The same command on a clean clone of commit ef5eccd, whose RTL is that of
b844d59: timed commands checked against a sample that starts during the
check, the gain pending state ended by either crossing first, the tone
reports held until the solve ends, the output link sending frames from J
after an earlier re-anchor and finishing a frame cut by a `clk_dp` reset
with its inverted CRC, the timebase deciding requests while a new
schedule is pending, write results of 0 and the link-state synchronizer
without a reset. The run shared the machine with nine place-and-route runs.

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions, timeout 31086089 ns
beam link: 126298 frames received, 21253 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
  beam frame compare         105045   passed 0        failed
  beam frame CRC             126298   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126297   passed 0        failed
  host transactions          2098     passed 0        failed
596328 passed, 0 failed
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 972 s
```

## Rerun at c37eead

The same command on a worktree of commit 5c0ae89, whose RTL is that of
c37eead: the tone estimator and gain solve, telemetry, supervision, the
host port and FIFO changes, the adaptation unit's commit rework and the
link receiver's restart fix. The testbench now also has the flash model,
whose two checks pass. The adaptation is still the pilot-reference loop
that the RTL carries.

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions, timeout 31086089 ns
beam link: 126298 frames received, 21253 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
  beam frame compare         105045   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126297   passed 0        failed
  host transactions          2098     passed 0        failed
  flash                      2        passed 0        failed
596328 passed, 0 failed
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 865 s
```

The master weights are not compared with the model in this run, and no
full-length run has the decision-directed loop, which the RTL does not
carry yet.

## Rerun at 8f33238

The same command at commit 8f33238, which adds the element link input
delay training, the L3 rule in the adaptation unit, the restructured
engine swap check, the host port's timing changes, the snapshot buffer and
the flash update unit, on a worktree of that commit with no other change,
while four place-and-route runs and CI shared the machine:

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions, timeout 31086089 ns
beam link: 126298 frames received, 21253 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
  beam frame compare         105045   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126297   passed 0        failed
  host transactions          2098     passed 0        failed
596326 passed, 0 failed
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 684 s
```

The 135 fewer frames received than at 06b6fcd are the sweep of the input
delay training after configuration, which holds both links out of the
schedule for about 45 µs; every expected frame was received and matched.

## Result at 06b6fcd

```
case .../full_convergence: 126500 and 126500 link frames, 105045 expected beam frames, 1046 host transactions
beam link: 126433 frames received, 21388 before the first expected index, 0 after the last
beam link: latency 1453662.1 to 1453663.0 ps, 0 frames with PROVISIONAL not timed
  beam frame compare         105045   passed 0        failed
  latency                    105045   passed 0        failed
  frame spacing              126432   passed 0        failed
  host transactions          2098     passed 0        failed
596731 passed, 0 failed
- Verilator: $finish at 31ms; walltime 312.877 s; speed 98.736 us/s
scenarios: 1 run, 0 failed; known misses: 0 still failing, 0 now passing; 473 s
```

The 105,045 compared frames run from the last commit to 16 samples before
the end of the link files. The model made 204 or 205 applied updates per
beam over them, so each beam adapted over at least 200 pilot symbols, and
every one of those updates reached the beam frames bit-exact. The latency
is 1,453.7 ns against the specification's 1,464.84 ns, within its ±40.7 ns.

| Step | Time |
|---|---|
| case generation by the model | about 40 s |
| Verilator build (`TB_MAX_FRAMES` 126500) | about 2 min |
| simulation of 31 ms | 313 s, about 99 µs simulated per second |
| whole command | 473 s |

## Before the fix

The first attempt at this commit's parent stopped in the Verilator build,
because a `fork` in the testbench's main process made the split C++ output
refer to a variable of another file. The watchdog became a process of its
own and the run above followed. An earlier run of the same case with the
status-bit changes not yet committed gave the same counts.

## Not checked

The testbench does not compare the adaptation state of `adaptation.txt`
(master weights after each update) with the image, only its effect on the
beam frames. 13 beams were not run at full length, nor was Icarus.
