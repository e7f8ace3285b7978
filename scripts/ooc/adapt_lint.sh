#!/bin/bash
# adaptation and calibration units alone: Verilator -Wall and Yosys read_slang, both beam counts
set -eo pipefail
cd "$(dirname "$0")/../.."
out=build/adapt
mkdir -p "$out"

common="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
        rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv rtl/calib/timed_command_check.sv"
adapt="rtl/adapt/adaptation_update.sv rtl/adapt/weight_adaptation.sv"
calib="rtl/calib/calib_nco_pkg.sv rtl/calib/tone_estimator.sv rtl/calib/tone_solve.sv rtl/calib/element_calibration.sv"

for beams in 12 13; do
  verilator --lint-only -Wall scripts/ooc/unit_lint.vlt --top-module weight_adaptation \
    -GNUM_BEAMS=$beams $common $adapt 2>&1 | tee "$out/lint_verilator_$beams.log"
  yosys -q -l "$out/lint_slang_$beams.log" -p \
    "read_slang $(echo $common $adapt) --top weight_adaptation -G NUM_BEAMS=$beams; hierarchy -check -top weight_adaptation"
done
verilator --lint-only -Wall scripts/ooc/unit_lint.vlt --top-module element_calibration \
  $common $calib 2>&1 | tee "$out/lint_verilator_calib.log"
yosys -q -l "$out/lint_slang_calib.log" -p \
  "read_slang $(echo $common $calib) --top element_calibration; hierarchy -check -top element_calibration"

if grep -q "%Warning\|%Error" "$out"/lint_verilator_*.log; then
  echo "lint: Verilator reported warnings" >&2
  exit 1
fi
echo "lint: passed"
