#!/bin/bash
# beam output link alone: synthesis and out-of-context place and route, each
# clock constrained a third above its own rate
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
seed=${2:-1}
beams=${BEAMS:-12}
out=build/outlink
mkdir -p "$out"

rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv rtl/common/async_fifo.sv
     rtl/outlink/beam_collector.sv rtl/outlink/beam_framer.sv rtl/outlink/beam_output_core.sv"

# the ODDRX2F cells need real pads, so the core is timed without them
yosys -q -l "$out/yosys_$beams.log" -p "
  read_slang $(echo $rtl) --top beam_output_core -G NUM_BEAMS=$beams
  synth_ecp5 -nowidelut -top beam_output_core -json $out/outlink_$beams.json
  tee -q -o $out/utilization_$beams.txt stat
"

# clocks go in through a pre-pack script, because an LPF makes nextpnr
# demand a pin for every port even out of context
cat > "$out/clocks.py" <<CLOCKS
ctx.addClock("clk_dp", 131.1)
ctx.addClock("clk_out", 163.9)
ctx.addClock("clk_ctl", 65.6)
CLOCKS

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
  --json "$out/outlink_$beams.json" --pre-pack "$out/clocks.py" --seed "$seed" \
  --report "$out/report_${beams}_${speed}_${seed}.json" -l "$out/nextpnr_${beams}_${speed}_${seed}.log" -q

python3 scripts/ooc/outlink_check.py "$out/report_${beams}_${speed}_${seed}.json" \
  clk_dp=131.1 clk_out=163.9 clk_ctl=65.6
