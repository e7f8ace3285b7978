import json
from pathlib import Path

import numpy as np
import pytest

from wairoa_model.cases import generate
from wairoa_model.crc import crc16_words
from wairoa_model.frames import parse_beam_frames, parse_element_frames

CASES = Path(__file__).resolve().parents[1] / "cases"


def read_hex(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            rows.append([int(field, 16) for field in line.split(" ")])
    return np.array(rows, dtype=np.int64)


@pytest.fixture(scope="module")
def crc_case(tmp_path_factory):
    case = json.loads((CASES / "crc_drop.json").read_text())
    folder = tmp_path_factory.mktemp("crc_drop")
    return case, folder, generate(case, folder)


def test_case_files_parse(crc_case):
    case, folder, summary = crc_case
    for link in ("a", "b"):
        lines = read_hex(folder / f"link_{link}.hex")
        assert lines.shape == (case["frames"], 31)
        unsent = [line for first, last in case.get("unsent", {}).get(link, []) for line in range(first, last + 1)]
        assert list(np.nonzero(lines[:, 0] == 0)[0]) == unsent
        index, _, good = parse_element_frames(lines[:, 1:])
        first = int(case["first_index"], 0)
        assert list(index) == list((first + np.arange(case["frames"])) & 0xFFFFFFFF)
        assert sorted(np.nonzero(~good)[0]) == case["crc_errors"][link]
    timing = (folder / "timing.txt").read_text().split()
    assert timing[:3] == ["start", "a", "2000000"]
    for line in (folder / "host.txt").read_text().splitlines():
        kind, address, data = line.split(" ")
        assert kind in "WTR" and len(address) == 4 and len(data) == 8


def test_expected_frames_are_consistent(crc_case):
    case, folder, summary = crc_case
    expected = read_hex(folder / "expected.hex")
    assert expected.shape == (summary["expected_frames"], 30)
    index, status, beams, good = parse_beam_frames(expected)
    assert good.all()
    steps = np.diff(index) % (1 << 24)
    assert (steps == 1).all()
    assert index[0] == summary["expected_first_index"] & 0xFFFFFF
    assert (expected[:, 27:] == 0).all()


def test_crc_errors_zero_their_link_and_drop_after_eight(crc_case):
    case, folder, summary = crc_case
    expected = read_hex(folder / "expected.hex")
    index, status, beams, _ = parse_beam_frames(expected)
    line_of_first = (summary["expected_first_index"] - int(case["first_index"], 0)) & 0xFFFFFFFF

    # eight bad frames end at k_d, the receiver relocks on the next eight and joins 40 later
    drop_line = case["crc_errors"]["b"][-1]
    cleared_b = np.nonzero(((status >> 6) & 1) == 0)[0] + line_of_first
    assert list(cleared_b) == list(range(drop_line + 1, drop_line + 48))

    # frames return on line 3520 after 20 unsent periods
    cleared_a = np.nonzero(((status >> 7) & 1) == 0)[0] + line_of_first
    assert list(cleared_a) == list(range(3508, 3567))
    assert (status & 0x3D == 0).all() and ((status >> 1) & 1).all()

    # beam b sees only input b, from link A for b < 16
    line = 3000 - line_of_first
    assert (beams[line, :12] == 0).all()
    assert (beams[line + 2, :12] != 0).any()


def test_adapting_beams_update(tmp_path):
    case = json.loads((CASES / "adapt_two_beams.json").read_text())
    summary = generate(case, tmp_path)
    assert summary["outcomes"][0]["applied"] >= 4
    assert summary["outcomes"][1]["applied"] >= 3
    assert summary["outcomes"][5]["applied"] == 0
    host = (tmp_path / "host.txt").read_text().splitlines()
    reads = [line for line in host if line.startswith("R")]
    assert reads == ["R 8080 04000000", "R 8182 04001234"]


def test_late_link_join_and_reanchor():
    from wairoa_model.image import late_link_join
    assert late_link_join(400, 0, 0) == (447, False)
    assert late_link_join(400, 100, 104) == (447, False)
    assert late_link_join(400, 100, 124) == (447, True)
    assert late_link_join(400, 240, 0) == (447, False)


@pytest.mark.parametrize("skew, epoch", [(0, 0), (10, 1)])
def test_late_link_case_status(tmp_path, skew, epoch):
    case = json.loads((CASES / f"late_b_{skew}.json").read_text())
    summary = generate(case, tmp_path)
    assert summary["model_start_line"] == 447
    _, status, _, good = parse_beam_frames(read_hex(tmp_path / "expected.hex"))
    assert good.all()
    assert (status == (0xC2 | epoch << 3)).all()


def test_gain_update_case(tmp_path):
    case = json.loads((CASES / "static_beams.json").read_text())
    summary = generate(case, tmp_path)
    host = (tmp_path / "host.txt").read_text().splitlines()
    apply = [line for line in host if line.startswith("T 2040")]
    assert len(apply) == 1
    apply_index = int(apply[0].split()[2], 16)
    assert "W 2016 0003a000" in host and "W 203e 00020000" in host
    expected = read_hex(tmp_path / "expected.hex")
    index, status, beams, _ = parse_beam_frames(expected)
    first = summary["expected_first_index"]
    offsets = (np.arange(len(index)) + first - apply_index) & 0xFFFFFFFF
    after = offsets < (1 << 31)
    assert (((status >> 2) & 1) == after).all()
    assert 0 < after.sum() < len(after)


def test_thirteen_beam_case(tmp_path):
    case = json.loads((CASES / "static_13_beams.json").read_text())
    generate(case, tmp_path)
    expected = read_hex(tmp_path / "expected.hex")
    _, _, beams, good = parse_beam_frames(expected, count=13)
    assert good.all() and (expected[:, 29] == 0).all()
    assert (beams[:, 12] != 0).any()


def test_rejoin_case_skips_the_block_of_the_outage(tmp_path):
    case = json.loads((CASES / "rejoin_adapt.json").read_text())
    generate(case, tmp_path)
    first = int(case["first_index"], 0)
    records = {}
    for line in (tmp_path / "adaptation.txt").read_text().splitlines():
        beam, _, last, outcome, _, power = line.split()[:6]
        records.setdefault(int(beam), []).append(((int(last, 16) - first) & 0xFFFFFFFF, outcome, int(power, 16)))
    unsent_from, unsent_to = case["unsent"]["b"][0]
    rejoin = unsent_to + 1 + 7 + 40
    # beam 0: the window after the rejoin whose block lies in the outage is skipped
    outage_block_user = [r for r in records[0] if r[0] - 383 >= rejoin and r[0] - 767 <= rejoin]
    assert outage_block_user and all(outcome == "skipped" for _, outcome, _ in outage_block_user)
    during = [r for r in records[0] if unsent_from + 8 + 1278 < r[0] < rejoin]
    after = [r for r in records[0] if r[0] >= rejoin + 1789]
    assert during and all(outcome == "applied" for _, outcome, _ in during)
    assert after and all(outcome == "applied" for _, outcome, _ in after)
    assert 0.4 < during[0][2] / after[0][2] < 0.6
    # beam 1 selects link A only and never waits for link B
    beam_1 = [outcome for last, outcome, _ in records[1] if last > unsent_from]
    assert beam_1 and all(outcome == "applied" for outcome in beam_1)


def test_flash_update_lines(tmp_path):
    import zlib
    from wairoa_model.cases import flash_update_lines

    lines = flash_update_lines({"bytes": 500, "seed": 7}, tmp_path)
    image = bytes(int(line, 16) for line in (tmp_path / "flash.hex").read_text().split())
    assert len(image) == 500
    padded = image + b"\xff" * 12
    words = [int.from_bytes(padded[4 * n:4 * n + 4], "big") for n in range(128)]
    fields = [line.split(" ") for line in lines]
    assert all(kind in "WRP" and len(address) == 4 and len(data) == 8 for kind, address, data in fields)
    writes = [(int(address, 16), int(data, 16)) for kind, address, data in fields if kind == "W"]
    programs = [n for n, (address, data) in enumerate(writes) if (address, data) == (0x5002, 3)]
    assert len(programs) == 2
    for page, at in enumerate(programs):
        assert writes[at - 1] == (0x5001, 0x200000 + 256 * page)
        assert [data for _, data in writes[at - 65:at - 1]] == words[64 * page:64 * page + 64]
    assert (0x5004, zlib.crc32(image)) in writes and (0x5003, 500) in writes
    reads = [(int(address, 16), int(data, 16)) for kind, address, data in fields if kind == "R"]
    assert reads[0] == (0x5005, zlib.crc32(image))
    assert [data for address, data in reads[1:]] == words
    assert writes[-1] == (0x5007, 0x5245424F) and fields[-1] == ["P", "5000", "00000002"]


def read_lines(path):
    """expected.hex as (index, words or None for a "- INDEX" line)."""
    lines = []
    for text in path.read_text().splitlines():
        fields = text.split()
        if fields[0] == "-":
            lines.append((int(fields[1], 16) & 0xFFFFFF, None))
        else:
            words = [int(field, 16) for field in fields]
            lines.append((((words[0] & 0xFF) << 16) | words[1], words))
    return lines


@pytest.mark.parametrize("step", [8, 16])
def test_index_step_reanchors_at_the_join(tmp_path, step):
    case = json.loads((CASES / f"late_a_earlier_{step}.json").read_text())
    summary = generate(case, tmp_path)
    first = int(case["first_index"], 0)
    link_a = read_hex(tmp_path / "link_a.hex")
    index, _, good = parse_element_frames(link_a[:, 1:])
    sent = link_a[:, 0] == 1
    lines = np.arange(case["frames"])
    assert (sent == ((lines < 1600) | (lines > 1613))).all() and good.all()
    assert (index == (first + lines + np.where(lines >= 1614, step, 0)) & 0xFFFFFFFF).all()
    assert f"index a 1614 {step}" in (tmp_path / "timing.txt").read_text()

    returned = (first + 1614 + step) & 0xFFFFFF
    join = (returned + 47) & 0xFFFFFF
    beams = case["beams"]
    lines = read_lines(tmp_path / "expected.hex")
    indices = [line_index for line_index, _ in lines]
    optional = [line_index for line_index, words in lines if words is None]
    assert optional == [(returned + n) & 0xFFFFFF for n in range((join - 18 - returned + 1) & 0xFFFFFF)]
    assert not any(((line_index - join + 17) & 0xFFFFFF) < 17 for line_index in indices)
    at_join = indices.index(join)
    assert indices[at_join - 1] == (join - 18) & 0xFFFFFF
    for line_index, words in lines:
        if words is None:
            continue
        status = words[0] >> 8
        after = ((line_index - join) & 0xFFFFFF) < 1 << 23
        assert (status >> 3) & 3 == int(after)
        assert crc16_words(np.array([words[:2 + 2 * beams]]))[0] == words[2 + 2 * beams]
    assert summary["anchor_epoch"] == 0


def test_index_step_needs_a_drop_before_it(tmp_path):
    case = json.loads((CASES / "late_a_earlier_8.json").read_text())
    case["unsent"] = {"a": [[1607, 1613]]}
    with pytest.raises(ValueError, match="send nothing"):
        generate(case, tmp_path)


def test_both_links_step_and_join_at_the_reanchor(tmp_path):
    case = json.loads((CASES / "both_earlier_6.json").read_text())
    generate(case, tmp_path)
    first = int(case["first_index"], 0)
    join = (first + 1614 + 6 + 47) & 0xFFFFFF
    lines = dict(read_lines(tmp_path / "expected.hex"))
    assert lines[join][0] >> 8 == 0xCA and lines[(join - 18) & 0xFFFFFF] is None
    host = (tmp_path / "host.txt").read_text().splitlines()
    assert host[-4:] == ["R 1005 00000000", "R 1105 00000000", "R 0038 00000001", "R 0039 00000001"]


def test_reset_delays_and_reads(tmp_path):
    case = json.loads((CASES / "reset_dp_relock.json").read_text())
    generate(case, tmp_path)
    host = (tmp_path / "host.txt").read_text().splitlines()
    assert [line for line in host if line.startswith("D ")] == ["D 00000000", "D 0000003d", "D 0000007a",
                                                                  "D 000000b7"]
    for number in range(1, 5):
        position = host.index(f"R 0038 {number:08x}")
        assert host[position - 3:position + 2] == [host[position - 3], "R 1005 00000000", "R 1105 00000000",
                                                   f"R 0038 {number:08x}", f"R 0039 {number:08x}"]
        assert host[position - 3].startswith("A ")
    cut = json.loads((CASES / "reset_dp_cut.json").read_text())
    generate(cut, tmp_path)
    host = (tmp_path / "host.txt").read_text().splitlines()
    assert [line for line in host if line.startswith("R 4002")] == [f"R 4002 {n:08x}" for n in (1, 2, 3)]


def test_write_batch_lines(tmp_path):
    case = json.loads((CASES / "write_results.json").read_text())
    generate(case, tmp_path)
    host = (tmp_path / "host.txt").read_text().splitlines()
    start = host.index("R 1201 -")
    batch = host[start + 1:start + 1 + len(case["write_batch"]["writes"])]
    assert batch[:3] == ["M 1004 00000005", "M 1201 =", "M 1104 00000005"]
    assert all(line.startswith("M ") for line in batch)
def test_busy_reads_give_the_window_before(tmp_path):
    case = json.loads((CASES / "tone_reports_busy.json").read_text())
    generate(case, tmp_path)
    host = [line.split() for line in (tmp_path / "host.txt").read_text().splitlines()]
    host = [fields for fields in host if len(fields) == 3]
    busy = [(address, int(data, 16)) for kind, address, data in host if kind == "B"]
    assert [address for address, _ in busy] == ["20b5", "20b6", "20b7", "20b8", "20b9", "20ba", "20bb", "20b5"]
    reports = [(address, int(data, 16)) for kind, address, data in host if kind == "R" and address.startswith("20b")]
    first_window, second_window = dict(reports[:6]), dict(reports[-6:])
    start = int(next(data for kind, address, data in host if kind == "T" and address == "20b4"), 16)
    for address, value in busy:
        if address == "20b5":
            assert value == first_window["20b5"] | 1
        elif address == "20b9":
            assert value == start + 1024 + 1024
        else:
            assert value == first_window[address]
    # the second window differs in the reports that the reads must not see yet
    assert second_window["20b7"] != first_window["20b7"] and second_window["20b8"] != first_window["20b8"]


def test_timed_sweep_case(tmp_path):
    case = json.loads((CASES / "timed_phase_tone.json").read_text())
    summary = generate(case, tmp_path)
    first = int(case["first_index"], 0)
    sweep = dict(line.split(" ", 1) for line in (tmp_path / "sweep.txt").read_text().splitlines())
    assert sweep["kind"] == "tone"
    assert int(sweep["start"], 16) == (first + case["timed_sweep"]["line"]) & 0xFFFFFFFF
    assert sweep["offsets"] == " ".join(str(offset) for offset in range(12))
    assert sweep["phases"] == "even"
    assert sweep["tone"].split()[1:] == ["8", "4096", "1"]
    host = (tmp_path / "host.txt").read_text().splitlines()
    assert host[-1] == f"A {sweep['end']}"
    last_expected = (summary["expected_first_index"] + summary["expected_frames"] - 1) & 0xFFFFFFFF
    assert last_expected == (int(sweep["start"], 16) - 1) & 0xFFFFFFFF


def test_timed_sweep_needs_phases(tmp_path):
    case = json.loads((CASES / "timed_phase_hold.json").read_text())
    del case["timed_sweep"]["phases"]
    with pytest.raises(ValueError, match="phases"):
        generate(case, tmp_path)


def test_timed_sweeps_reach_both_parities():
    # each run must reach every clk_dp phase of its parity, so the short list
    # needs a run of each parity for every command kind
    short = CASES.parent / "top" / "short.txt"
    parities = {}
    for line in short.read_text().splitlines():
        fields = line.split("#")[0].split()
        if len(fields) < 3:
            continue
        sweep = json.loads((CASES / f"{fields[1]}.json").read_text()).get("timed_sweep")
        if sweep:
            parities.setdefault(sweep["kind"], set()).add(sweep["phases"])
    assert parities == {kind: {"odd", "even"} for kind in ("gain", "tone", "hold")}


def test_delay_step_refuses_the_later_link(tmp_path):
    case = json.loads((CASES / "both_later_refused.json").read_text())
    generate(case, tmp_path)
    first = int(case["first_index"], 0)
    timing = (tmp_path / "timing.txt").read_text().splitlines()
    assert timing[-3:] == ["delay a 1634 1190", "delay b 1634 606", "anchor b 1681 1710"]
    join = (first + 1634 + 47) & 0xFFFFFF
    rejoin = (join + 47) & 0xFFFFFF
    lines = dict(read_lines(tmp_path / "expected.hex"))
    assert lines[(join - 18) & 0xFFFFFF] is None
    assert lines[join][0] >> 8 == 0x4A and lines[(rejoin - 18) & 0xFFFFFF][0] >> 8 == 0x4A
    assert lines[rejoin][0] >> 8 == 0xD2
    assert not any(((index - join + 17) & 0xFFFFFF) < 17 or ((index - rejoin + 17) & 0xFFFFFF) < 17
                   for index in lines)
    host = (tmp_path / "host.txt").read_text().splitlines()
    assert host[-6:] == ["R 1005 00000001", "R 1105 00000000", "R 0038 00000002", "R 0039 00000001",
                         "R 003a 00000002", "R 1202 00000002"]


def test_delay_step_keeps_the_clock_phase(tmp_path):
    case = json.loads((CASES / "both_later_refused.json").read_text())
    case["delay_steps"]["b"] = [[1634, 605]]
    with pytest.raises(ValueError, match="even number of bit times"):
        generate(case, tmp_path)


def test_unchanged_reads(tmp_path):
    case = json.loads((CASES / "both_unsent_skew.json").read_text())
    generate(case, tmp_path)
    host = (tmp_path / "host.txt").read_text().splitlines()
    skew = [line for line in host if line.startswith("R 1201")]
    assert skew == ["R 1201 -"] + ["R 1201 ="] * 13
    assert host[-7:-1] == ["R 1005 00000000", "R 1105 00000000", "R 0038 00000001", "R 0039 00000001",
                           "R 003a 00000000", "R 1202 00000000"]
