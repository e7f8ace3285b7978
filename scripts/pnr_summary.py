#!/usr/bin/env python3
"""Timing summary of a set of nextpnr-ecp5 runs, one per seed.

Every fabric clock of the specification's clock table must appear in the
final timing analysis of a log, against its own frequency. A seed fails on
a missing log, an unrouted run, a missing or unknown clock, a target other
than the table's (nextpnr's 12 MHz default included), a missed clock or a
hold violation. The sign-off rule (requirements, sign-off) is the
committed seed and at least one of three others: the first seed given is
the committed one and the next three are the others. The set passes when
the committed seed and at least one of those three pass, and fails on fewer
than four seeds. Seeds given after the fourth are reported but do not count
towards the verdict.
"""
import pathlib
import re
import sys

# specification, section Clocks: the clocks that drive fabric logic.
# The edge clocks drive only the IDDRX2F and ODDRX2F cells and clk_eth90
# only the ODDRX1F of the RGMII transmit clock, so nextpnr times none of them.
CLOCKS = {
    "clk_dp": 98.304,
    "clk_ctl": 49.152,
    "clk_out": 122.88,
    "clk_la": 122.88,
    "clk_lb": 122.88,
    "clk_eth": 125.0,
    "clk_rx": 125.0,
}

# net names in the log after global promotion
ALIASES = {"rgmii_rx_clk": "clk_rx"}

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
FMAX_LOOSE = re.compile(r"Max frequency for clock")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation")

# nextpnr holds a target as a period in whole picoseconds and prints it as
# a frequency to two decimals (98.304 MHz reads 98.31)
PERIOD_TOLERANCE_NS = 0.002


def clock_name(net):
    name = net.removeprefix("$glbnet$")
    name = name.removesuffix("$TRELLIS_IO_IN")
    return ALIASES.get(name, name)


def final_fmax(log):
    # the log repeats the analysis after placement and after routing; keep the last block
    blocks, current = [], {}
    for line in log.splitlines():
        match = FMAX.search(line)
        if match:
            net, achieved, verdict, target = match.groups()
            if net in current:
                blocks.append(current)
                current = {}
            current[net] = (float(achieved), float(target), verdict)
        elif FMAX_LOOSE.search(line):
            raise ValueError(f"unparsed clock line: {line.strip()}")
        elif current and "Slack histogram" in line:
            blocks.append(current)
            current = {}
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else {}


def check_log(log):
    """Rows (clock, target, achieved, slack, result) and a list of errors."""
    errors = []
    rows = []
    routed = "Routing complete" in log or "Router2 time" in log or "route: finished" in log.lower()
    try:
        fmax = final_fmax(log)
    except ValueError as error:
        return rows, [str(error)]
    if not routed or not fmax:
        return rows, ["routing or final timing analysis missing from the log"]

    seen = {}
    for net, values in fmax.items():
        name = clock_name(net)
        if name not in CLOCKS:
            errors.append(f"clock {net} is not in the clock table")
            continue
        seen[name] = values

    for name, frequency in CLOCKS.items():
        if name not in seen:
            errors.append(f"{name} missing from the final timing analysis")
            continue
        achieved, target, verdict = seen[name]
        result = verdict
        if abs(1000.0 / target - 1000.0 / frequency) > PERIOD_TOLERANCE_NS:
            errors.append(f"{name} timed at {target:.2f} MHz, the table gives {frequency} MHz")
            result = "WRONG TARGET"
        elif verdict != "PASS" or achieved < frequency:
            errors.append(f"{name} reaches {achieved:.2f} MHz, below {frequency} MHz")
            result = "FAIL"
        slack = 1000.0 / frequency - 1000.0 / achieved
        rows.append((name, frequency, achieved, slack, result))

    hold = sum(int(m.group(1)) for m in HOLD.finditer(log))
    if hold or HOLD_PATH.search(log):
        errors.append(f"hold violations reported ({hold} counted)")
    rows.append(("hold violations", None, None, None, str(hold)))
    return rows, errors


# the committed seed and three others
JUDGED_SEEDS = 4


def main(folder, seeds):
    folder = pathlib.Path(folder)
    passed = {}
    table = []
    for seed in seeds:
        log_path = folder / f"nextpnr_{seed}.log"
        if not log_path.exists():
            print(f"seed {seed}: no log")
            passed[seed] = False
            continue
        rows, errors = check_log(log_path.read_text())
        for error in errors:
            print(f"seed {seed}: {error}")
        passed[seed] = not errors
        table += [(seed,) + row for row in rows]
    print("| seed | clock | target MHz | achieved MHz | setup slack ns | result |")
    print("|---|---|---|---|---|---|")
    for seed, clock, target, achieved, slack, result in table:
        if target is None:
            print(f"| {seed} | {clock} | | | | {result} |")
        else:
            print(f"| {seed} | {clock} | {target:.3f} | {achieved:.2f} | {slack:+.3f} | {result} |")
    print()
    judged, reported = seeds[:JUDGED_SEEDS], seeds[JUDGED_SEEDS:]
    committed, others = judged[0], judged[1:]
    met = [seed for seed in seeds if passed[seed]]
    print(f"seeds met: {', '.join(met) or 'none'} of {', '.join(seeds)}")
    print(f"judged: committed seed {committed}, others {', '.join(others) or 'none'}"
          + (f"; reported only: {', '.join(reported)}" if reported else ""))
    failed = False
    if len(seeds) < JUDGED_SEEDS:
        print(f"sign-off needs the committed seed and {JUDGED_SEEDS - 1} others, {len(seeds)} given")
        failed = True
    if not passed[committed]:
        failed = True
    if not any(passed[seed] for seed in others):
        failed = True
    print("result:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: pnr_summary.py FOLDER SEED...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
