#!/bin/bash
# snapshot buffer alone: synthesis with a check of its block RAM mapping, then
# out-of-context place and route with each clock a third above its rate
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=build/snapshot/ooc
mkdir -p "$out"

snapshot=${SNAPSHOT_RTL:-rtl/snapshot}
rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/cdc_bus.sv rtl/common/cdc_reset_bridge.sv
     $snapshot/snapshot_registers.sv $snapshot/snapshot_buffer.sv"

yosys -q -l "$out/yosys.log" -p "
  read_slang $(echo $rtl) --top snapshot_buffer
  synth_ecp5 -nowidelut -top snapshot_buffer -json $out/snapshot.json
  tee -q -o $out/utilization.txt stat
"

# nextpnr pulls a flop that drives a port of an out-of-context design towards
# the die's edge, so the read word is loaded here as the host port loads it,
# one byte selected and registered two cycles after its address
cat > "$out/snapshot_ooc_top.sv" <<'SV'
module snapshot_ooc_top (
  input  logic        clk_dp, rst_dp, xb_valid,
  input  logic [3:0]  xb_pair,
  input  logic [31:0] xb_index,
  input  logic [63:0] xb_data,
  input  logic [1:0]  play_joined,
  input  logic        schedule_active,
  input  logic [31:0] schedule_index,
  input  logic        clk_ctl, rst_ctl, reg_valid, reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,
  input  logic        clk_eth, rst_eth,
  output logic        read_ready,
  input  logic        read_enable,
  input  logic [13:0] read_address,
  input  logic [2:0]  read_byte,
  output logic [7:0]  read_byte_data
);
  logic [63:0] read_data;
  logic [2:0]  byte_delay [2];

  snapshot_buffer unit (.*);

  always_ff @(posedge clk_eth) begin
    byte_delay[0]  <= read_byte;
    byte_delay[1]  <= byte_delay[0];
    read_byte_data <= read_data[63 - 8*byte_delay[1] -: 8];
  end
endmodule
SV

yosys -q -l "$out/yosys_top.log" -p "
  read_slang $(echo $rtl) $out/snapshot_ooc_top.sv --top snapshot_ooc_top
  synth_ecp5 -nowidelut -top snapshot_ooc_top -json $out/snapshot_top.json
"

# the memory must be 64 block RAMs of 16,384 x 1, so no port needs a multiplexer
rams=$(awk '$2 == "DP16KD" { print $1 }' "$out/utilization.txt")
narrow=$(grep -c '"DATA_WIDTH_A": "00000000000000000000000000000001"' "$out/snapshot.json" || true)
echo "DP16KD: ${rams:-none}, of them 16,384 x 1: $narrow"
if [ "${rams:-0}" != 64 ] || [ "$narrow" != 64 ]; then
  echo "snapshot_ooc: memory not mapped to 64 DP16KD of 16,384 x 1" >&2
  exit 1
fi

# clocks go in through a pre-pack script, because an LPF makes nextpnr
# demand a pin for every port even out of context
cat > "$out/clocks.py" <<CLOCKS
ctx.addClock("clk_dp", 131.1)
ctx.addClock("clk_ctl", 65.6)
ctx.addClock("clk_eth", 166.7)
CLOCKS

# the 64 flops behind the block rams have 1.7 ns left for their input route
# at 166.7 MHz, and the placer's default timing weight leaves some of them
# far from their block ram (clk_eth 138 to 154 MHz on three of four seeds),
# so placement weighs timing harder
placement=${PLACEMENT:---placer-heap-timingweight 40 --placer-heap-critexp 4}

# seeds run side by side; nextpnr fails on a missed aim, so the check below
# decides
for seed in $seeds; do
  rm -f "$out/report_${speed}_${seed}.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context $placement \
    --json "$out/snapshot_top.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q &
done
wait || true

status=0
for seed in $seeds; do
  log="$out/nextpnr_${speed}_${seed}.log"
  if ! grep -q "Max frequency for clock" "$log" 2>/dev/null; then
    echo "seed $seed: nextpnr did not reach timing analysis" >&2
    status=1
    continue
  fi
  echo "seed $seed, speed $speed:"
  result=$(python3 scripts/ooc/linkrx_check.py "$out/report_${speed}_${seed}.json" \
    clk_dp=98.304:131.1 clk_ctl=49.152:65.6 clk_eth=125:166.7) || status=1
  echo "$result"
  if echo "$result" | grep -q "aim missed"; then
    status=1
  fi
done
exit $status
