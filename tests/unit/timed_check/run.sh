#!/bin/bash
# timed commands one sample ahead at every arrival phase: GAIN_APPLY, TONE_START and HOLD_CLEAR
set -o pipefail
cd "$(dirname "$0")/../../.."
here=tests/unit/timed_check
out=build/unit/timed_check
passed=0
failed=0

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

command -v verilator > /dev/null || { echo "timed_check: verilator not found"; failed=$((failed + 1)); finish; }

mkdir -p "$out"
rtl="rtl/common/wairoa_pkg.sv $(ls rtl/common/*.sv | grep -v wairoa_pkg) $(ls rtl/calib/*.sv rtl/adapt/*.sv)
     rtl/top/hold_view.sv"
build=$out/sim
if ! verilator --binary --timing -j 1 --timescale 1ns/1ps --top-module tb_timed_check \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build" -o sim $rtl $here/tb_timed_check.sv > "$build.build.log" 2>&1; then
  grep -E '%(Error|Warning)' "$build.build.log" | head -20
  echo "timed_check: build failed"
  failed=$((failed + 1))
  finish
fi
timeout 300 "$build/sim" > "$build.sim.log" 2>&1
status=$?
grep -E 'FAIL|^kind' "$build.sim.log" | head -40
summary=$(grep -E '^tb: [0-9]+ passed, [0-9]+ failed$' "$build.sim.log")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  tail -5 "$build.sim.log"
  echo "timed_check: simulation did not finish (status $status)"
  failed=$((failed + 1))
  finish
fi
echo "$summary"
set -- $summary
passed=$((passed + $2))
failed=$((failed + $4))
finish
