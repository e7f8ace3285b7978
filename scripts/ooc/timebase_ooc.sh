#!/bin/bash
# timebase with its link registers alone: synthesis and out-of-context place
# and route on the LFE5U-85F, then a check of every clock against its aim
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
seed=${2:-1}
out=build/timebase/ooc
mkdir -p "$out"

rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv
     rtl/timebase/link_registers.sv rtl/timebase/timebase.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl) --top timebase
  synth_ecp5 -nowidelut -top timebase -json $out/timebase.json
  tee -q -o $out/utilization.txt stat
"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 131)
ctx.addClock("ctl_clk", 49.152)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
  --json "$out/timebase.json" --pre-pack "$out/clocks.py" --seed "$seed" \
  --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q

python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" \
  clk=98.304:131 ctl_clk=49.152:49.152
