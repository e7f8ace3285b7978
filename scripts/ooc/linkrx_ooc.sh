#!/bin/bash
# element link receiver alone: synthesis and out-of-context place and route
# on the LFE5U-85F, then a check of every clock against its aim
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=${LINKRX_OUT:-build/linkrx_timing}
mkdir -p "$out"

receiver=${LINKRX_RTL:-rtl/linkrx/element_link_rx.sv}
rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv $receiver"

# an out-of-context run has no I/O cells, so IDDRX2F is replaced by a fabric
# gearbox of the same ports and DELAYF by a wire; the path from the real
# IDDRX2F and the LOADN and MOVE paths into the I/O tiles are not timed here
cat > "$out/iddrx2f_fabric.v" <<'V'
module IDDRX2F_FABRIC #(parameter GSR = "ENABLED") (input D, input SCLK, input ECLK, input RST, input ALIGNWD,
                output reg Q0, output reg Q1, output reg Q2, output reg Q3);
  reg [3:0] shift;
  always @(posedge ECLK) shift <= {shift[2:0], D};
  always @(posedge SCLK) {Q0, Q1, Q2, Q3} <= shift;
endmodule

module DELAYF_FABRIC #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, input LOADN, input MOVE, input DIRECTION,
                output Z, output CFLAG);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule
V

yosys -q -l "$out/yosys.log" -p "
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $rtl) --top element_link_rx
  select -assert-count 5 element_link_rx/t:IDDRX2F
  select -assert-count 5 element_link_rx/t:DELAYF
  read_verilog $out/iddrx2f_fabric.v
  chtype -map IDDRX2F IDDRX2F_FABRIC
  chtype -map DELAYF DELAYF_FABRIC
  hierarchy -top element_link_rx
  synth_ecp5 -nowidelut -top element_link_rx
  delete t:\$scopeinfo
  write_json $out/linkrx.json
  tee -q -o $out/utilization.txt stat
"

# logic depth: four LUT levels at most between registers, and the read
# address from clk_dp must reach the deskew buffer's block RAM directly;
# a depth failure is reported and fails the script after the timing runs
status=0
python3 rtl/engine/logic_levels.py "$out/linkrx.json" --limit 4 \
  --from-ports 'read_slot|read_element' --to 'DP16KD' --port-limit 0 \
  > "$out/levels.txt" || { grep "^FAIL\|^error" "$out/levels.txt" >&2; status=1; }
tail -3 "$out/levels.txt"

cat > "$out/clocks.py" <<'PY'
ctx.addClock("sclk", 163)
ctx.addClock("dp_clk", 131)
ctx.addClock("eclk", 245.76)
PY

# seeds run side by side; nextpnr fails on a missed aim, but the check
# below decides against the rate
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
    --json "$out/linkrx.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q &
done
wait || true

for seed in $seeds; do
  if ! grep -q "Max frequency for clock" "$out/nextpnr_${speed}_${seed}.log"; then
    echo "seed $seed: nextpnr did not reach timing analysis" >&2
    status=1
    continue
  fi
  echo "seed $seed, speed $speed:"
  python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" \
    sclk=122.88:163 dp_clk=98.304:131 || status=1
done
exit $status
