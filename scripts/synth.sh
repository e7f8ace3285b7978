#!/bin/bash
# whole-image synthesis for the LFE5U-85F
set -eo pipefail
cd "$(dirname "$0")/.."
beams=${1:-12}
out=build/synth
mkdir -p "$out"

# the update image (region 1) is a build of its own
region=${2:-0}
name=$beams
[ "$region" = 1 ] && name=${beams}_update

rtl=$(scripts/rtl_files.sh | tr '\n' ' ')

# no wide-LUT muxes: with their PFUMX and L6MUX clusters the static
# placer's strict legalisation did not end on most seeds at this fill, and
# the LUT count is nearly the same without them

yosys -l "$out/yosys_$name.log" -q -p "
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $rtl --top wairoa_top -G NUM_BEAMS=$beams -G IMAGE_REGION=$region
  synth_ecp5 -nowidelut -top wairoa_top -json $out/wairoa_$name.json
  tee -o $out/utilization_$name.txt stat
"

grep -qE "^ +[0-9]+ +cells$" "$out/utilization_$name.txt" || { echo "synth: no utilization report" >&2; exit 1; }
echo "synth: $out/wairoa_$name.json"
