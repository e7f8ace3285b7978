#!/bin/bash
# routed delays of the RGMII receive inputs on the image's own pins: the
# receiver is placed with the pin file's RGMII receive lines and one LED,
# and every routed arc into the clock's DCC and the IDDRX1F cells is printed
set -eo pipefail
cd "$(dirname "$0")/../.."
speed=${1:-8}
out=build/rgmii_insertion
mkdir -p "$out"

cat > "$out/rgmii_probe.sv" <<'SV'
module rgmii_probe (
  input  logic       rgmii_rx_clk,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       led
);
  logic       rx_valid, rx_error;
  logic [7:0] rx_data;

  eth_rgmii_rx receiver (
    .clk_rx(rgmii_rx_clk), .rgmii_rx_ctl, .rgmii_rxd, .rx_valid, .rx_error, .rx_data
  );

  always_ff @(posedge rgmii_rx_clk)
    led <= ^{rx_valid, rx_error, rx_data};
endmodule
SV

# the pins and the clock of the image, LED 0 for the one output
pins=${PIN_FILE:-constraints/wairoa.lpf}
grep -E '"(rgmii_rx_clk|rgmii_rx_ctl|rgmii_rxd\[[0-3]\])"' "$pins" > "$out/probe.lpf" || true
grep -E '"led\[0\]"' "$pins" | sed 's/led\[0\]/led/' >> "$out/probe.lpf" || true
[ "$(grep -c LOCATE "$out/probe.lpf")" -eq 7 ] || { echo "rgmii_insertion: pins not found in the pin file" >&2; exit 1; }

cat > "$out/delays.py" <<'PY'
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None:
        continue
    for user in net.users:
        if user.cell.type in ("DCCA", "SIOLOGIC", "IOLOGIC"):
            print("routed %s.%s -> %s %s.%s: %d ps" % (driver.name, net.driver.port, user.cell.type,
                                                       user.cell.name, user.port,
                                                       ctx.getNetinfoRouteDelay(net, user)))
PY

yosys -q -l "$out/yosys.log" -p "
  read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/eth/eth_rgmii_rx.sv $out/rgmii_probe.sv --top rgmii_probe
  synth_ecp5 -nowidelut -top rgmii_probe -json $out/probe.json
"

nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$out/probe.json" \
  --lpf "$out/probe.lpf" --post-route "$out/delays.py" -l "$out/nextpnr_$speed.log" -q \
  > "$out/routed_$speed.txt"
grep -q "^routed .* DCCA " "$out/routed_$speed.txt" || { echo "rgmii_insertion: no routed clock arc" >&2; exit 1; }
grep "^routed " "$out/routed_$speed.txt" | grep -v "LSR" | sort
