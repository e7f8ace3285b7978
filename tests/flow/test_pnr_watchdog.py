import os
import pathlib
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]

# stands in for nextpnr-ecp5: seed 1 stays in strict legalisation, seed 2
# leaves it after a second and ends
FAKE = """#!/bin/bash
while [ $# -gt 0 ]; do
  case $1 in
    -l) log=$2; shift ;;
    --seed) seed=$2; shift ;;
  esac
  shift
done
echo $$ > "$(dirname "$log")/fake_$seed.pid"
echo "Info: Strict legalising 66952 cells..." > "$log"
if [ "$seed" = 1 ]; then
  sleep 600
else
  sleep 1
  echo "Info: HPWL after legalise: 1.0" >> "$log"
fi
"""


def run_pnr(tmp_path, limit):
    bin_dir = tmp_path / "bin"
    bin_dir.mkdir()
    fake = bin_dir / "nextpnr-ecp5"
    fake.write_text(FAKE)
    fake.chmod(0o755)
    netlist = tmp_path / "wairoa_12.json"
    netlist.write_text("{}")
    out = tmp_path / "pnr"
    env = dict(os.environ, PATH=f"{bin_dir}:{os.environ['PATH']}", PNR_JSON=str(netlist),
               PNR_OUT=str(out), LEGALISE_SECONDS=str(limit), LEGALISE_POLL="1")
    started = time.monotonic()
    result = subprocess.run(["scripts/pnr.sh", "12", "8", "1", "2"], cwd=ROOT, env=env,
                            capture_output=True, text=True, timeout=120)
    return result, out, time.monotonic() - started


def test_stalled_seed_is_stopped_and_fails(tmp_path):
    result, out, elapsed = run_pnr(tmp_path, 3)
    assert result.returncode != 0
    assert "seed 1 stopped after 3 s in strict legalisation" in result.stderr
    assert "seed 2 stopped" not in result.stderr
    assert elapsed < 60
    pid = int((out / "fake_1.pid").read_text())
    assert not pathlib.Path(f"/proc/{pid}").exists()
    assert "seed 1: routing or final timing analysis missing" in (out / "summary.md").read_text()
