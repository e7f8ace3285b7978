#!/bin/bash
# whole image through synthesis, then packed against the pin file
set -eo pipefail
cd "$(dirname "$0")/../.."
beams=${1:-12}
out=build/top
mkdir -p "$out"
rtl=$(scripts/rtl_files.sh | tr '\n' ' ')

# the ECP5 cells come in as blackboxes from the library file of Yosys
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys_$beams.log" -p "
  read_slang -v $cells $rtl --top wairoa_top -G NUM_BEAMS=$beams
  synth_ecp5 -nowidelut -top wairoa_top -json $out/wairoa_$beams.json
  tee -q -o $out/utilization_$beams.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$out/wairoa_$beams.json" --lpf constraints/wairoa.lpf \
  --pack-only --report "$out/pack_$beams.json" -l "$out/pack_$beams.log" -q

python3 - "$out/pack_$beams.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
used = report.get("utilization")
if not used:
    sys.exit("top_synth: pack report has no utilization section")
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"):
    if cell not in used:
        sys.exit(f"top_synth: {cell} missing from the pack report")
    print(f"{cell}: {used[cell]['used']} of {used[cell]['available']}")
PY
