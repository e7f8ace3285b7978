#!/bin/bash
# one crossbar branch alone, its registers held a third of the die apart by
# placement regions, then a check of clk_dp against the unit's aim
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
seed=${2:-1}
out=build/crossbar/ooc
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/crossbar/element_crossbar.sv --top element_crossbar -G NUM_BEAMS=3 -G TRUNKS=1 -G BRANCHES=1
  synth_ecp5 -nowidelut -top element_crossbar -json $out/branch_${speed}_${seed}.json
  tee -q -o $out/utilization_${speed}_${seed}.txt stat
"

# the heap placer cannot legalize into small regions, so the annealer is used
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context --freq 131 --placer sa \
  --json "$out/branch_${speed}_${seed}.json" --pre-place scripts/ooc/crossbar_regions.py --seed "$seed" \
  --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q

python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" clk_dp=131:131
