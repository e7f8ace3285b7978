# Source lists for the testbench, sourced by the run scripts.
# TB_DUT=rtl (default) takes the image from rtl/, TB_DUT=selftest the
# loopback stand-in under tb/selftest/.

check_case() {
  local missing=0
  if [ ! -d "$1" ]; then
    echo "error: case folder $1 not found" >&2
    return 1
  fi
  for name in link_a.hex link_b.hex timing.txt host.txt expected.hex telemetry.txt; do
    if [ ! -f "$1/$name" ]; then
      echo "error: $1/$name not found" >&2
      missing=1
    fi
  done
  return $missing
}

# repeat the simulator's count as the last line, with one failure added when
# the simulator ended badly or counted nothing
finish() {
  local status=$1 log=$2 line passed failed
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "error: no result line in $log (simulator status $status)"
    echo "0 passed, 1 failed"
    exit 1
  fi
  passed=${line%% passed*}
  failed=${line#*passed, }
  failed=${failed%% failed}
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "error: simulator exit status $status"
    failed=1
  fi
  if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
    echo "error: no check ran"
    failed=1
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

fail_setup() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)

model_sources=("$root/tb/models/tb_hooks_pkg.sv")
for file in "$root"/tb/models/*.sv; do
  [ "$file" = "$root/tb/models/tb_hooks_pkg.sv" ] || model_sources+=("$file")
done

tb_sources=(
  "$root/tb/tb_pkg.sv"
  "$root/tb/tb_link_tx.sv"
  "$root/tb/tb_beam_rx.sv"
  "$root/tb/tb_host.sv"
  "$root/tb/tb_top.sv"
)

# packages first, then the rest in name order, unit testbenches left out
dut_sources=()
case "${TB_DUT:-rtl}" in
  rtl)
    if [ ! -f "$root/rtl/top/wairoa_top.sv" ]; then
      echo "error: rtl/top/wairoa_top.sv not found" >&2
      return 1
    fi
    while IFS= read -r file; do dut_sources+=("$file"); done < <(
      echo "$root/rtl/common/wairoa_pkg.sv"
      find "$root/rtl" -name '*_pkg.sv' ! -name wairoa_pkg.sv ! -path '*/sim/*' | sort
      find "$root/rtl" -name '*.sv' ! -name '*_pkg.sv' ! -path '*/sim/*' ! -path '*/smoke/*' | sort)
    # Icarus has no bind, so the probes and +toggle_window are Verilator's
    [ "${tool:-}" = verilator ] && tb_sources+=("$root/tb/tb_probes.sv" "$root/tb/tb_sweep.sv")
    ;;
  selftest)
    dut_sources=("$root/tb/selftest/wairoa_top.sv")
    ;;
  selftest_host)
    while IFS= read -r file; do dut_sources+=("$file"); done < <(
      echo "$root/rtl/common/wairoa_pkg.sv"
      find "$root/rtl/common" "$root/rtl/eth" -name '*_pkg.sv' ! -name wairoa_pkg.sv ! -path '*/sim/*' | sort
      find "$root/rtl/common" "$root/rtl/eth" -name '*.sv' ! -name '*_pkg.sv' ! -path '*/sim/*' | sort)
    dut_sources+=("$root/tb/selftest/host_port/wairoa_top.sv")
    ;;
  *)
    echo "error: TB_DUT must be rtl, selftest or selftest_host" >&2
    return 1
    ;;
esac

num_beams=${NUM_BEAMS:-12}
max_frames=${TB_MAX_FRAMES:-16384}
wall_limit=${TB_WALL_LIMIT:-3600}
build_dir="$root/build/tb/$tool/${TB_DUT:-rtl}-$num_beams${TB_MAX_FRAMES:+-$max_frames}"
