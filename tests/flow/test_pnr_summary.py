import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("pnr_summary", ROOT / "scripts" / "pnr_summary.py")
pnr_summary = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pnr_summary)

# the final analysis as nextpnr-ecp5 0.11.1 prints it (run R, seed 1)
GOOD = {
    "$glbnet$rgmii_rx_clk$TRELLIS_IO_IN": (183.05, 125.00),
    "$glbnet$clk_eth": (160.10, 125.00),
    "$glbnet$clk_lb": (144.18, 122.88),
    "$glbnet$clk_la": (156.20, 122.88),
    "$glbnet$clk_out": (147.19, 122.88),
    "$glbnet$clk_dp": (111.76, 98.31),
    "$glbnet$clk_ctl": (73.68, 49.15),
}


def make_log(clocks, routed=True):
    lines = ["Info: Max frequency for clock '$glbnet$clk_dp': 80.00 MHz (FAIL at 98.31 MHz)", "Info: Slack histogram:"]
    if routed:
        lines.append("Info: Routing complete.")
    for net, (achieved, target) in clocks.items():
        verdict = "PASS" if achieved >= target else "FAIL"
        lines.append(f"Info: Max frequency for clock '{net}': {achieved:.2f} MHz ({verdict} at {target:.2f} MHz)")
    lines.append("Info: Slack histogram:")
    return "\n".join(lines) + "\n"


def errors_of(clocks, **options):
    return pnr_summary.check_log(make_log(clocks, **options))[1]


def test_signed_off_log_passes():
    assert errors_of(GOOD) == []


def test_default_target_fails():
    clocks = dict(GOOD)
    clocks["$glbnet$clk_dp"] = (111.76, 12.00)
    assert any("clk_dp timed at 12.00 MHz" in error for error in errors_of(clocks))


def test_wrong_target_fails():
    clocks = dict(GOOD)
    clocks["$glbnet$clk_out"] = (147.19, 100.00)
    assert any("clk_out timed at 100.00 MHz" in error for error in errors_of(clocks))


def test_missing_clock_fails():
    clocks = dict(GOOD)
    del clocks["$glbnet$clk_lb"]
    assert errors_of(clocks) == ["clk_lb missing from the final timing analysis"]


def test_unknown_clock_fails():
    clocks = dict(GOOD)
    clocks["$glbnet$eclk_la"] = (300.0, 245.76)
    assert errors_of(clocks) == ["clock $glbnet$eclk_la is not in the clock table"]


def test_missed_clock_fails():
    clocks = dict(GOOD)
    clocks["$glbnet$clk_eth"] = (120.0, 125.00)
    assert any("clk_eth reaches 120.00 MHz" in error for error in errors_of(clocks))


def test_unrouted_log_fails():
    assert errors_of(GOOD, routed=False) == ["routing or final timing analysis missing from the log"]


def test_hold_violation_fails():
    log = make_log(GOOD) + "Info: 3 Hold/min time violations\n"
    assert pnr_summary.check_log(log)[1] == ["hold violations reported (3 counted)"]


def test_unparsed_clock_line_fails():
    log = make_log(GOOD) + "Info: Max frequency for clock '$glbnet$clk_dp': n/a\n"
    assert pnr_summary.check_log(log)[1][0].startswith("unparsed clock line")


def test_missing_log_fails(tmp_path, capsys):
    assert pnr_summary.main(tmp_path, ["1"]) == 1
    assert "seed 1: no log" in capsys.readouterr().out


def write_seeds(folder, good, bad=()):
    for seed in good:
        (folder / f"nextpnr_{seed}.log").write_text(make_log(GOOD))
    missed = dict(GOOD)
    missed["$glbnet$clk_dp"] = (90.0, 98.31)
    for seed in bad:
        (folder / f"nextpnr_{seed}.log").write_text(make_log(missed))


def test_folder_of_good_logs_passes(tmp_path, capsys):
    write_seeds(tmp_path, ("1", "2", "3", "4"))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4"]) == 0
    assert "result: PASS" in capsys.readouterr().out


def test_committed_seed_and_one_other_pass(tmp_path, capsys):
    write_seeds(tmp_path, ("1", "3"), bad=("2",))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4"]) == 0
    out = capsys.readouterr().out
    assert "seed 2: clk_dp reaches 90.00 MHz" in out
    assert "seed 4: no log" in out
    assert "seeds met: 1, 3 of 1, 2, 3, 4" in out


def test_committed_seed_missing_fails(tmp_path, capsys):
    write_seeds(tmp_path, ("2", "3", "4"), bad=("1",))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4"]) == 1
    assert "result: FAIL" in capsys.readouterr().out


def test_committed_seed_alone_fails(tmp_path, capsys):
    write_seeds(tmp_path, ("1",), bad=("2", "3", "4"))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4"]) == 1
    assert "result: FAIL" in capsys.readouterr().out


def test_pass_after_the_fourth_seed_does_not_count(tmp_path, capsys):
    # the committed seed and one of three others: seed 5 is not one of them
    write_seeds(tmp_path, ("1", "5"), bad=("2", "3", "4"))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4", "5"]) == 1
    out = capsys.readouterr().out
    assert "seeds met: 1, 5 of 1, 2, 3, 4, 5" in out
    assert "judged: committed seed 1, others 2, 3, 4; reported only: 5" in out
    assert "result: FAIL" in out


def test_seeds_after_the_fourth_are_reported(tmp_path, capsys):
    write_seeds(tmp_path, ("1", "4"), bad=("2", "3", "6"))
    assert pnr_summary.main(tmp_path, ["1", "2", "3", "4", "5", "6"]) == 0
    out = capsys.readouterr().out
    assert "seed 5: no log" in out
    assert "seed 6: clk_dp reaches 90.00 MHz" in out
    assert "| 6 | clk_dp | 98.304 | 90.00 |" in out
    assert "reported only: 5, 6" in out
    assert "result: PASS" in out


def test_fewer_than_four_seeds_fail(tmp_path, capsys):
    write_seeds(tmp_path, ("1", "2", "3"))
    assert pnr_summary.main(tmp_path, ["1", "2", "3"]) == 1
    assert "3 given" in capsys.readouterr().out


@pytest.mark.parametrize("name", sorted(pnr_summary.CLOCKS))
def test_table_matches_the_constraints(name):
    lpf = (ROOT / "constraints" / "wairoa.lpf").read_text()
    if name == "clk_rx":
        net, frequency = "rgmii_rx_clk", 125.0
        kind = "PORT"
    else:
        net, frequency, kind = name, pnr_summary.CLOCKS[name], "NET"
    lines = [line for line in lpf.splitlines() if line.startswith(f'FREQUENCY {kind} "{net}"')]
    assert len(lines) == 1
    assert float(lines[0].split()[3]) == pytest.approx(frequency)
