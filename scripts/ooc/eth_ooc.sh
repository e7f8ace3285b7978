#!/bin/bash
# ethernet host port alone: synthesis and out-of-context place and route,
# both 125 MHz clocks constrained at 166 MHz and clk_ctl a third above its rate
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
shift || true
seeds=${*:-1}
out=${ETH_OUT:-build/eth_timing}
mkdir -p "$out"

eth=${ETH_RTL:-rtl/eth}
rtl="rtl/common/wairoa_pkg.sv rtl/common/cdc_sync.sv rtl/common/cdc_toggle_rx.sv
     rtl/common/reset_sync.sv rtl/common/cdc_reset_bridge.sv rtl/common/async_fifo.sv
     $eth/eth_pkg.sv
     $eth/eth_mac_rx.sv $eth/eth_rx_buffer.sv $eth/eth_rx_parser.sv
     $eth/eth_command.sv $eth/eth_bus_master.sv $eth/eth_mdio.sv
     $eth/eth_registers.sv $eth/eth_tx.sv $eth/eth_host_core.sv"

# the IDDRX1F and ODDRX1F cells need real pads, so the core is timed without
# them; the full port is synthesized as well to show that it maps
yosys -q -l "$out/yosys_core.log" -p "
  read_slang $(echo $rtl) --top eth_host_core
  synth_ecp5 -nowidelut -top eth_host_core -json $out/eth_core.json
  tee -q -o $out/utilization_core.txt stat
"
yosys -q -l "$out/yosys_port.log" -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang $(echo $rtl) $eth/eth_rgmii_rx.sv $eth/eth_rgmii_tx.sv $eth/eth_host_port.sv --top eth_host_port
  synth_ecp5 -nowidelut -top eth_host_port -json $out/eth_port.json
  tee -q -o $out/utilization_port.txt stat
"
# logic depth: the snapshot words must reach a register of the port with no
# LUT between, because they come from block RAM rows far from it
python3 rtl/engine/logic_levels.py "$out/eth_core.json" --limit 7 \
  --from-ports 'snapshot_read_data' --to 'TRELLIS_FF command\.snapshot_word' --port-limit 0 \
  > "$out/levels.txt" || { grep -v "^ok" "$out/levels.txt" >&2; exit 1; }
tail -3 "$out/levels.txt"

grep -q "IDDRX1F" "$out/utilization_port.txt" || { echo "eth_ooc: no IDDRX1F in the port" >&2; exit 1; }
grep -q "ODDRX1F" "$out/utilization_port.txt" || { echo "eth_ooc: no ODDRX1F in the port" >&2; exit 1; }

# clocks go in through a pre-pack script, because an LPF makes nextpnr
# demand a pin for every port even out of context
cat > "$out/clocks.py" <<CLOCKS
ctx.addClock("clk_eth", 166.0)
ctx.addClock("clk_rx", 166.0)
ctx.addClock("clk_ctl", 65.6)
CLOCKS

# seeds run side by side; nextpnr fails on a missed aim, but the check
# below decides against the rate
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --out-of-context \
    --json "$out/eth_core.json" --pre-pack "$out/clocks.py" --seed "$seed" \
    --report "$out/report_${speed}_${seed}.json" -l "$out/nextpnr_${speed}_${seed}.log" -q &
done
wait || true

status=0
for seed in $seeds; do
  log="$out/nextpnr_${speed}_${seed}.log"
  if ! grep -q "Max frequency for clock" "$log"; then
    echo "seed $seed: nextpnr did not reach timing analysis" >&2
    status=1
    continue
  fi
  echo "seed $seed, speed $speed:"
  python3 scripts/ooc/eth_check.py "$out/report_${speed}_${seed}.json" \
    clk_eth=125:166 clk_rx=125:166 clk_ctl=49.152:65.6 || status=1
done
exit $status
