#!/bin/bash
# supervision against the Supervision section: alarms, masks, counters,
# event sources, the main pll freeze and the board reset
set -o pipefail
cd "$(dirname "$0")/../../.."
here=tests/unit/supervision
out=build/unit_supervision${MUTANT:+/$MUTANT}
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

command -v verilator > /dev/null || { echo "supervision: verilator not found"; failed=1; finish; }
mkdir -p "$out"

# each run builds in a folder of its own, so runs side by side do not meet
obj=$out/obj-$$
trap 'rm -rf "$obj"' EXIT
mkdir -p "$obj"

# MUTANT runs the test on a broken copy of the unit in the build folder
dut=rtl/control/supervision.sv
if [ -n "$MUTANT" ]; then
  dut=$obj/supervision.sv
  if ! python3 $here/mutate.py "$MUTANT" rtl/control/supervision.sv "$dut"; then
    echo "supervision: mutant $MUTANT not made"
    failed=1
    finish
  fi
fi

for beams in ${BEAMS:-13}; do
  log=$out/beams$beams.log
  if ! timeout 300 verilator --binary --timing -j 1 --timescale 1ns/1ps --top-module tb_supervision \
      -Wno-fatal -Wno-lint -Wno-style -GNUM_BEAMS=$beams \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$obj/b$beams" -o sim \
      rtl/common/cdc_sync.sv "$dut" $here/tb_supervision.sv > "$out/build$beams.log" 2>&1; then
    grep -E '%(Error|Warning)' "$out/build$beams.log" | head -20
    tail -5 "$out/build$beams.log"
    echo "supervision: build failed"
    failed=$((failed + 1))
    continue
  fi
  timeout 120 "$obj/b$beams/sim" +verilator+seed+$beams > "$log" 2>&1
  status=$?
  grep -E "FAIL" "$log" | head -30
  summary=$(grep -E '^tb: [0-9]+ passed, [0-9]+ failed$' "$log")
  if [ $status -ne 0 ] || [ -z "$summary" ]; then
    tail -5 "$log"
    echo "supervision $beams beams: simulation did not finish (status $status)"
    failed=$((failed + 1))
    continue
  fi
  echo "$beams beams: ${summary#tb: }"
  set -- $summary
  passed=$((passed + $2))
  failed=$((failed + $4))
done

# the unit inside the control block, through its register port and resets
log=$out/control.log
if ! timeout 300 verilator --binary --timing -j 1 --timescale 1ns/1ps --top-module tb_control \
    -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --Mdir "$obj/control" -o sim \
    rtl/common/cdc_sync.sv rtl/control/clock_monitor.sv "$dut" rtl/control/wairoa_control.sv \
    $here/tb_control.sv > "$out/build_control.log" 2>&1; then
  grep -E '%(Error|Warning)' "$out/build_control.log" | head -20
  tail -5 "$out/build_control.log"
  echo "supervision: control build failed"
  failed=$((failed + 1))
  finish
fi
timeout 120 "$obj/control/sim" > "$log" 2>&1
status=$?
grep -E "FAIL" "$log" | head -30
summary=$(grep -E '^tb: [0-9]+ passed, [0-9]+ failed$' "$log")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -5 "$log"
  echo "supervision control: simulation did not finish (status $status)"
  failed=$((failed + 1))
  finish
fi
echo "control: ${summary#tb: }"
set -- $summary
passed=$((passed + $2))
failed=$((failed + $4))
finish
