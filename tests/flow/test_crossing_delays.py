import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "crossing_delays.py"


def path(source_cell, sink_cell, delays):
    elements = []
    for n, delay in enumerate(delays):
        start = source_cell if n == 0 else f"lut{n}"
        end = sink_cell if n == len(delays) - 1 else f"lut{n + 1}"
        elements.append({"delay": delay, "from": {"cell": start, "port": "Q"}, "to": {"cell": end, "port": "D"}})
    return elements


def entry(source, sink, delays, source_cell="a", sink_cell="b"):
    return {"from": source, "to": sink, "path": path(source_cell, sink_cell, delays)}


# shaped as the report of run Z, seed 1, with fewer entries
GOOD = [
    entry("posedge $glbnet$clk_dp", "posedge $glbnet$clk_dp", [0.4, 9.0]),
    entry("posedge $glbnet$clk_ctl", "posedge $glbnet$clk_dp", [0.4, 4.7]),
    entry("posedge $glbnet$clk_dp", "posedge $glbnet$clk_ctl", [0.4, 5.9]),
    entry("posedge $glbnet$rgmii_rx_clk$TRELLIS_IO_IN", "posedge $glbnet$clk_eth", [0.4, 0.76]),
    entry("<async>", "posedge $glbnet$clk_dp", [5.15, 0.18, 6.04], source_cell="reset_n$tr_io"),
    entry("posedge $glbnet$clk_ctl", "<async>", [0.4, 6.25], sink_cell="led[2]$tr_io"),
]


def run(tmp_path, reports, seeds=("1",)):
    for seed, report in reports.items():
        (tmp_path / f"report_{seed}.json").write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), *seeds],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_report_within_bounds_passes(tmp_path):
    code, out = run(tmp_path, {"1": {"critical_paths": GOOD}})
    assert code == 0, out
    assert "| clk_dp | clk_ctl | 6.30 | 1 | 20.35 | below |" in out
    assert "| clk_rx | clk_eth | 1.16 | 1 | 8.00 | below |" in out


def test_longest_over_seeds_is_kept(tmp_path):
    longer = GOOD + [entry("posedge $glbnet$clk_ctl", "posedge $glbnet$clk_dp", [0.4, 7.0])]
    code, out = run(tmp_path, {"1": {"critical_paths": GOOD}, "2": {"critical_paths": longer}}, ("1", "2"))
    assert code == 0, out
    assert "| clk_ctl | clk_dp | 7.40 | 2 | 10.17 | below |" in out


def test_pair_over_its_bound_fails(tmp_path):
    over = GOOD + [entry("posedge $glbnet$clk_ctl", "posedge $glbnet$clk_out", [0.4, 7.8])]
    code, out = run(tmp_path, {"1": {"critical_paths": over}})
    assert code == 1
    assert "OVER" in out


def test_missing_report_fails(tmp_path):
    code, out = run(tmp_path, {"1": {"critical_paths": GOOD}}, ("1", "2"))
    assert code == 1
    assert "seed 2: no report" in out


def test_missing_section_fails(tmp_path):
    code, out = run(tmp_path, {"1": {"fmax": {}}})
    assert code == 1
    assert "no critical_paths" in out


def test_no_crossing_at_all_fails(tmp_path):
    code, out = run(tmp_path, {"1": {"critical_paths": GOOD[:1]}})
    assert code == 1


def test_unknown_clock_fails(tmp_path):
    odd = GOOD + [entry("posedge $glbnet$clk_x", "posedge $glbnet$clk_dp", [0.4, 1.0])]
    code, out = run(tmp_path, {"1": {"critical_paths": odd}})
    assert code == 1
    assert "clk_x is not in the clock table" in out


def test_asynchronous_path_from_a_flop_fails(tmp_path):
    odd = GOOD + [entry("<async>", "posedge $glbnet$clk_ctl", [0.4, 1.0], source_cell="some_flop")]
    code, out = run(tmp_path, {"1": {"critical_paths": odd}})
    assert code == 1
    assert "asynchronous path from some_flop" in out


def test_path_to_async_that_ends_on_no_pin_fails(tmp_path):
    odd = GOOD + [entry("posedge $glbnet$clk_eth", "<async>", [0.4, 1.0], sink_cell="some_flop")]
    code, out = run(tmp_path, {"1": {"critical_paths": odd}})
    assert code == 1
    assert "ends on no pin" in out
