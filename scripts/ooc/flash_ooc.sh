#!/bin/bash
# flash update unit alone: lint, synthesis and out-of-context place and route
# on the LFE5U-85F, with clk_ctl constrained a third above its rate
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=build/flash
mkdir -p "$out"

flash=${FLASH_RTL:-rtl/flash}
rtl="$flash/flash_spi.sv $flash/flash_update.sv"

for region in 0 1; do
  verilator --lint-only -Wall --top-module flash_update -GIMAGE_REGION=$region \
    $rtl 2>&1 | tee "$out/verilator_$region.log"
  yosys -q -l "$out/slang_$region.log" -p \
    "read_slang $(echo $rtl) --top flash_update -G IMAGE_REGION=$region; hierarchy -check -top flash_update"
done

yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl) --top flash_update
  synth_ecp5 -nowidelut -top flash_update -json $out/flash.json
  tee -q -o $out/utilization.txt stat
"
grep -q "DP16KD" "$out/utilization.txt" || { echo "flash_ooc: buffers not in a block RAM" >&2; exit 1; }

cat > "$out/clocks.py" <<'CLOCKS'
ctx.addClock("clk_ctl", 65.6)
CLOCKS

# seeds run side by side; the check below decides against the rate
for seed in $seeds; do
  rm -f "$out/report_${speed}_${seed}.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
    --json "$out/flash.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q &
done
wait || true

status=0
for seed in $seeds; do
  if ! grep -q "Max frequency for clock" "$out/nextpnr_${speed}_${seed}.log"; then
    echo "seed $seed: nextpnr did not reach timing analysis" >&2
    status=1
    continue
  fi
  echo "seed $seed, speed $speed:"
  python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" \
    clk_ctl=49.152:65.6 || status=1
done
exit $status
