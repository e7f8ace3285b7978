#!/bin/bash
# place and route the whole image on several seeds side by side, with the
# committed floorplan (scripts/floorplan/anchors.py) and router1; no
# allow-fail or allow-unconstrained option. Before routing, each run writes
# its placer-estimate path report and cell list (estimate_<seed>.txt and
# .cells.csv), from which the placement picture is drawn.
# Usage: scripts/pnr.sh BEAMS SPEED [SEED...]
set -eo pipefail
cd "$(dirname "$0")/.."
beams=$1
speed=$2
shift 2
seeds=${*:-1 2 3 4}
# IMAGE=update routes the update image's netlist
suffix=
[ "${IMAGE:-golden}" = update ] && suffix=_update
json=${PNR_JSON:-build/synth/wairoa_$beams$suffix.json}
out=${PNR_OUT:-build/pnr/b${beams}_s${speed}$suffix}
mkdir -p "$out"
[ -f "$json" ] || { echo "pnr: $json missing" >&2; exit 1; }

# placer-estimate targets from the LPF's FREQUENCY lines of the fabric clocks
targets=$(sed -nE 's/^FREQUENCY +NET +"(clk_[a-z0-9]+)" +([0-9.]+) *MHz *;.*/\1=\2/p' \
  constraints/wairoa.lpf | paste -sd, -)
[ -n "$targets" ] || { echo "pnr: no clock targets in constraints/wairoa.lpf" >&2; exit 1; }

declare -A pids
for seed in $seeds; do
  rm -f "$out/nextpnr_$seed.log" "$out/report_$seed.json"
  NUM_BEAMS=$beams ESTIMATE_TARGETS=$targets ESTIMATE_OUT="$out/estimate_$seed.txt" \
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
    --json "$json" --lpf constraints/wairoa.lpf \
    --placer static --router router1 --seed "$seed" \
    --pre-place scripts/floorplan/anchors.py \
    --pre-route scripts/floorplan/estimate_paths.py \
    --report "$out/report_$seed.json" --detailed-timing-report \
    --textcfg "$out/wairoa_$seed.config" \
    -l "$out/nextpnr_$seed.log" -q > "$out/stdout_$seed.txt" 2>&1 &
  pids[$seed]=$!
done

# the static placer's strict legalisation can search without end at this
# fill, and writes nothing meanwhile; a seed whose log has stood on it for
# LEGALISE_SECONDS is stopped, and the summary then fails it as unrouted
limit=${LEGALISE_SECONDS:-2400}
while [ -n "$(jobs -pr)" ]; do
  for seed in $seeds; do
    log=$out/nextpnr_$seed.log
    kill -0 "${pids[$seed]}" 2>/dev/null || continue
    [ -f "$log" ] && tail -n 1 "$log" | grep -q "Strict legalising" || continue
    if [ $(( $(date +%s) - $(stat -c %Y "$log") )) -ge "$limit" ]; then
      echo "pnr: seed $seed stopped after $limit s in strict legalisation" | tee -a "$out/stdout_$seed.txt" >&2
      kill "${pids[$seed]}" || true
    fi
  done
  sleep "${LEGALISE_POLL:-60}"
done

# a seed that fails or was stopped is reported by the summary, which
# judges the first four seeds by the sign-off rule and reports the rest
status=0
for seed in $seeds; do
  wait "${pids[$seed]}" || echo "pnr: seed $seed ended with an error" >&2
done

for seed in $seeds; do
  if [ -f "$out/estimate_$seed.txt.cells.csv" ]; then
    ${PYTHON:-python3} scripts/floorplan/placement_png.py \
      "$out/estimate_$seed.txt.cells.csv" "$out/placement_$seed.png" || status=1
  fi
done

${PYTHON:-python3} scripts/pnr_summary.py "$out" $seeds | tee "$out/summary.md" || status=1
exit $status
