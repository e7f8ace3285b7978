# Tests of the flow scripts

`test_pnr_summary.py` runs `scripts/pnr_summary.py` on nextpnr logs built
in the test from the final timing analysis of run R (seed 1), once as
printed and once with each fault: a clock at nextpnr's 12 MHz default or at
another frequency, a clock missing, a clock not in the table, a missed
clock, an unrouted log, a hold violation, an unparsed clock line and a
missing log. It also checks that the summary's clock table agrees with the
`FREQUENCY` lines of `constraints/wairoa.lpf`. The tests run in the model
stage of CI:

    python3 -m pytest -q tests/flow
