#!/bin/bash
# beam engine alone: synthesis, a check of its logic depth and out-of-context
# place and route on the LFE5U-85F, then a check of both clocks against the
# unit's aim
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
seed=${2:-1}
delay=${3:-8}
out=build/engine/ooc
mkdir -p "$out"

rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_reset_bridge.sv rtl/engine/beam_engine.sv"

yosys -q -l "$out/yosys_${speed}_${seed}_g${delay}.log" -p "
  read_slang $(echo $rtl) --top beam_engine -G OUTPUT_DELAY=$delay
  synth_ecp5 -nowidelut -top beam_engine -json $out/engine_${speed}_${seed}_g${delay}.json
  tee -q -o $out/utilization_${speed}_${seed}_g${delay}.txt stat
"

# logic depth: two LUT levels from the crossbar bus to the bank pointer, four
# on any other path
python3 rtl/engine/logic_levels.py "$out/engine_${speed}_${seed}_g${delay}.json" --limit 4 \
  --from-ports 'xb_.*' --to 'TRELLIS_FF (active_bank|swapped|swap_armed) ' --port-limit 2 \
  | tee "$out/levels_${speed}_${seed}_g${delay}.txt"

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
  --json "$out/engine_${speed}_${seed}_g${delay}.json" --pre-pack scripts/ooc/engine_clocks.py --seed "$seed" \
  --report "$out/report_${speed}_${seed}_g${delay}.json" -l "$out/nextpnr_${speed}_${seed}_g${delay}.log" -q

python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}_g${delay}.json" \
  clk_dp=131:131 clk_ctl=49.152:65.5
