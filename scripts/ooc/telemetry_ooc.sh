#!/bin/bash
# telemetry sampler, collector and memory alone: synthesis and out-of-context
# place and route on the LFE5U-85F; clk_dp must reach its 131 MHz aim
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=build/telemetry/ooc
mkdir -p "$out"

rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv
     rtl/telemetry/telemetry_sampler.sv rtl/telemetry/telemetry_collector.sv
     rtl/telemetry/telemetry.sv"

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl) --top telemetry
  synth_ecp5 -nowidelut -top telemetry -json $out/telemetry.json
  tee -q -o $out/utilization.txt stat
"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk_dp", 131)
ctx.addClock("clk_ctl", 65.536)
ctx.addClock("clk_eth", 166.667)
PY

status=0
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
    --json "$out/telemetry.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q
  echo "grade $speed, seed $seed"
  python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" \
    clk_dp=131:131 clk_ctl=49.152:65.536 clk_eth=125:166.667 || status=1
done
exit $status
