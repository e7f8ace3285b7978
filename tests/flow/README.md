# Tests of the flow scripts

`test_pnr_summary.py` runs `scripts/pnr_summary.py` on nextpnr logs built
in the test from the final timing analysis of run R (seed 1), once as
printed and once with each fault: a clock at nextpnr's 12 MHz default or at
another frequency, a clock missing, a clock not in the table, a missed
clock, an unrouted log, a hold violation, an unparsed clock line and a
missing log. The sign-off rule is the committed seed and at least one of
three others, all four reported: the first seed given is the committed one,
the next three are the others, and seeds given after the fourth are
reported but not judged. The tests give sets where a seed other than the
committed one misses or has no log (pass), where the committed seed
misses, where only it passes, where three seeds are given, and where the
only other seed that passes is the fifth (fail), and a set of six whose
fifth and sixth seeds are listed as reported only. With the check for a
second passing seed taken out, or the check for four seeds, the
corresponding test failed on the summary, as it should. The fifth-seed
case failed on the summary that counted every other seed given, which
printed `result: PASS` for it. It also checks that the summary's clock table agrees with the
`FREQUENCY` lines of `constraints/wairoa.lpf`.

`test_pnr_watchdog.py` runs `scripts/pnr.sh` on two seeds with a stand-in
for nextpnr-ecp5 whose seed 1 stays in strict legalisation, and checks
that the seed is stopped after `LEGALISE_SECONDS`, that the other seed is
left alone and that the run and its summary fail. With the limit set above
the test's own time-out the test fails, as it should on a flow that lets a
stall run on.

`test_crossing_delays.py` runs `scripts/crossing_delays.py` on reports
built in the test, shaped as nextpnr's `--report` of run Z: once within
the bounds, once with a longer path on a second seed (kept as the longest),
and once with each fault: a pair at or over the receiving period, a missing
report, a report without `critical_paths`, no path between two clocks, a
clock not in the table, an `<async>` path from a flop rather than the reset
pin and a path to `<async>` that ends on no pin. With the bound check taken
out the over-bound test failed, and with the reset-pin check taken out the
`<async>` test failed, as they should.

The tests run in the model stage of CI:

    python3 -m pytest -q tests/flow
