#!/bin/bash
# timebase with both link receivers: anchoring, joins, drops, re-anchors and
# shared outages
set -o pipefail
cd "$(dirname "$0")/../../.."
here=tests/unit/timebase
out=${OUT_ROOT:-build/unit_io}/timebase
plant=${PLANT:-0}
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

command -v verilator > /dev/null || { echo "timebase: verilator not found"; failed=1; finish; }
mkdir -p "$out"

# a build folder of this run alone, so runs side by side do not meet
obj=$out/obj-$$
trap 'rm -rf "$obj"' EXIT

if ! timeout 300 verilator --binary --timing -j 1 --top-module tb_timebase -Wno-fatal -Wno-lint -Wno-style \
    --unroll-count 4 --unroll-stmts 30 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$obj" -o sim \
    tb/models/tb_hooks_pkg.sv tb/models/clkdivf.sv tb/models/delayf.sv tb/models/iddrx2f.sv \
    rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv rtl/common/cdc_bus.sv \
    rtl/common/cdc_reset_bridge.sv rtl/linkrx/element_link_rx.sv rtl/timebase/link_registers.sv \
    rtl/timebase/timebase.sv $here/tb_timebase.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "timebase: build failed"
  failed=1
  finish
fi

# link B joining 0, 1, 10 and 16 samples after link A
for late in 0 1 10 16; do
  log=$out/late$late.log
  timeout 60 "$obj/sim" +late=$late +plant=$plant > "$log" 2>&1
  status=$?
  grep -E "FAIL|^period" "$log" | head -12
  summary=$(grep -E '^tb: [0-9]+ passed, [0-9]+ failed$' "$log")
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -5 "$log"
    echo "timebase late $late: simulation did not finish (status $status)"
    failed=$((failed + 1))
    continue
  fi
  echo "B $late samples late: ${summary#tb: }"
  set -- $summary
  passed=$((passed + $2))
  failed=$((failed + $4))
done

# one outage of both links: 1 back with another skew, 2 back at the old delays
for run in 1:1300 1:5200 2:3100 2:7000; do
  IFS=: read -r shared phase <<< "$run"
  log=$out/shared${shared}_$phase.log
  timeout 60 "$obj/sim" +shared=$shared +phase=$phase +plant=$plant > "$log" 2>&1
  status=$?
  grep -E "FAIL|^period|played again" "$log" | head -12
  summary=$(grep -E '^tb: [0-9]+ passed, [0-9]+ failed$' "$log")
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -5 "$log"
    echo "timebase shared outage $shared: simulation did not finish (status $status)"
    failed=$((failed + 1))
    continue
  fi
  echo "shared outage $shared, bit phase $phase ps: ${summary#tb: }"
  set -- $summary
  passed=$((passed + $2))
  failed=$((failed + $4))
done
finish
