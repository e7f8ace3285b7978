#!/bin/bash
# calibration unit alone: synthesis, out-of-context place and route on the LFE5U-85F
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=build/calib
mkdir -p "$out"

rtl="rtl/common/wairoa_pkg.sv rtl/calib/calib_nco_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv
     rtl/calib/timed_command_check.sv rtl/calib/tone_estimator.sv rtl/calib/tone_solve.sv
     rtl/calib/element_calibration.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl) --top element_calibration
  synth_ecp5 -nowidelut -top element_calibration -json $out/calib.json
  tee -q -o $out/utilization.txt stat
"

# seeds run side by side, one core each
for seed in $seeds; do
  rm -f "$out/report_${speed}_${seed}.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
    --json "$out/calib.json" --freq 131 --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" \
    > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  echo "speed $speed seed $seed"
  python3 scripts/ooc/ooc_summary.py "$out/report_${speed}_${seed}.json" clk_dp clk_ctl || status=1
done
exit $status
