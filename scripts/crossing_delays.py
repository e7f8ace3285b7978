#!/usr/bin/env python3
"""Longest routed path between two clocks, from nextpnr-ecp5 reports.

Reads report_<seed>.json of each seed given (nextpnr's --report) and, for
every pair of different clocks, takes the longest path of that pair over
the seeds: the sum of the delays of its path elements in the report's
critical_paths. Each is held against the specification's routed delay
bound (section Clock-domain crossings): shorter than one period of the
receiving clock. Paths that start at <async> must start at the board
reset pin, which feeds only the asynchronous assertion of the reset
synchronizers, and paths that end at <async> must end at an output pin;
both are listed without a bound.

Fails on a missing report or section, a clock not in the clock table, an
<async> path from another source or to another end, or a pair at or over
its bound.
Usage: crossing_delays.py FOLDER SEED...
"""
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from pnr_summary import CLOCKS, clock_name  # noqa: E402

ASYNC = "<async>"
RESET_PIN = "reset_n$tr_io"


def edge_clock(name):
    if name == ASYNC:
        return ASYNC
    if not name.startswith("posedge "):
        raise ValueError(f"clock edge not understood: {name}")
    return clock_name(name.removeprefix("posedge "))


def read(folder, seeds):
    """(pair -> (delay, seed, start cell, end cell), asynchronous rows, errors)."""
    pairs, starts, errors = {}, {}, []
    for seed in seeds:
        path = pathlib.Path(folder) / f"report_{seed}.json"
        if not path.exists():
            errors.append(f"seed {seed}: no report")
            continue
        report = json.loads(path.read_text())
        if "critical_paths" not in report:
            errors.append(f"seed {seed}: no critical_paths in the report")
            continue
        for entry in report["critical_paths"]:
            try:
                source, sink = edge_clock(entry["from"]), edge_clock(entry["to"])
            except ValueError as error:
                errors.append(f"seed {seed}: {error}")
                continue
            if source == sink:
                continue
            elements = entry.get("path") or []
            if not elements:
                errors.append(f"seed {seed}: empty path from {source} to {sink}")
                continue
            for clock in (source, sink):
                if clock != ASYNC and clock not in CLOCKS:
                    errors.append(f"seed {seed}: clock {clock} is not in the clock table")
            delay = sum(element["delay"] for element in elements)
            first, last = elements[0]["from"]["cell"], elements[-1]["to"]["cell"]
            if source == ASYNC:
                if first != RESET_PIN:
                    errors.append(f"seed {seed}: asynchronous path from {first} to {sink}")
                if delay > starts.get(sink, (0.0,))[0]:
                    starts[sink] = (delay, seed, first, last)
                continue
            if sink == ASYNC:
                # a flop into an output pin (an LED, the MDIO enable), which
                # nextpnr does not time; listed with the asynchronous rows
                if not last.endswith("$tr_io"):
                    errors.append(f"seed {seed}: path from {source} to {last} ends on no pin")
                if delay > starts.get((source, ASYNC), (0.0,))[0]:
                    starts[(source, ASYNC)] = (delay, seed, first, last)
                continue
            key = (source, sink)
            if delay > pairs.get(key, (0.0,))[0]:
                pairs[key] = (delay, seed, first, last)
    return pairs, starts, errors


def main(folder, seeds):
    pairs, starts, errors = read(folder, seeds)
    failed = bool(errors)
    for error in errors:
        print(error)
    print(f"| from | to | longest ns | seed | bound ns | result |")
    print("|---|---|---|---|---|---|")
    for (source, sink), (delay, seed, _, _) in sorted(pairs.items()):
        bound = 1000.0 / CLOCKS[sink]
        result = "below" if delay < bound else "OVER"
        failed |= delay >= bound
        print(f"| {source} | {sink} | {delay:.2f} | {seed} | {bound:.2f} | {result} |")
    for key, (delay, seed, first, last) in sorted(starts.items(), key=str):
        if isinstance(key, tuple):
            print(f"| {key[0]} | {ASYNC} | {delay:.2f} | {seed} | none | to {last} |")
        else:
            print(f"| {ASYNC} | {key} | {delay:.2f} | {seed} | none | from {first} |")
    if not pairs:
        print("no path between two clocks found")
        failed = True
    print("result:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: crossing_delays.py FOLDER SEED...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
