`timescale 1ps/1ps

// Probes into the image for directed scenarios, bound to wairoa_top and
// compiled only with the image itself.
module tb_toggle_probe (
  input       clk_out,
  input       period_valid,
  input       phased,
  input [4:0] slot
);
  always @(posedge clk_out)
    if (period_valid && phased)
      tb_pkg::toggle_slots[slot] = 1'b1;
endmodule

bind wairoa_top tb_toggle_probe toggle_probe (
  .clk_out(clk_out),
  .period_valid(output_link.core.period_valid),
  .phased(output_link.core.framer.phased),
  .slot(output_link.core.framer.slot)
);

// +first_access=DOMAIN: one register read is forced onto the decoder's
// input in the first clk_ctl cycle after a reset of DOMAIN ends in mid-run,
// as the decoder sees it. The read must be answered with status 0 or 1
// (a refusal is reported), without a bus time-out, and the host port must
// be idle then, which the cases ensure by waiting after the RESET write.
// For clk_eth the read is pushed into the host port's request crossing in
// the first clk_eth cycle after the reset, with the tag the far end expects
// next, and must not reach the decoder, because a request in that cycle is
// not taken. Signals are watched through ports and driven by force, and
// each clock edge is looked at 1 ps later, when its register updates have
// been made.
module tb_first_access (
  input        clk_ctl,
  input        rst_ctl,
  input        clk_eth,
  input        rst_eth,
  input        host_write,
  input [15:0] host_address,
  input  [5:0] domain_in_reset,
  input        host_valid,
  input        host_ready,
  input  [1:0] host_status,
  input [31:0] host_read_data,
  input [15:0] bus_timeouts
);
  import tb_pkg::*;

  initial begin : access
    string       domain;
    int          domain_bit;
    logic [15:0] address;
    logic [15:0] timeouts;
    logic        was_reset;
    logic        in_reset;
    int          cycles;
    if (!$value$plusargs("first_access=%s", domain))
      disable access;
    case (domain)
      "dp":  begin domain_bit = 0; address = 16'h1200; end
      "ctl": begin domain_bit = 1; address = 16'h8020; end
      "out": begin domain_bit = 2; address = 16'h4000; end
      "la":  begin domain_bit = 3; address = 16'h1000; end
      "lb":  begin domain_bit = 4; address = 16'h1100; end
      "eth": begin domain_bit = 5; address = 16'h0006; end
      default: begin
        fail(KIND_FIRST, {"unknown domain ", domain, " for +first_access"});
        disable access;
      end
    endcase

    // the power-up resets are over long before the first host transaction
    #(tb_top.reset_release_ns * 1000.0 + 50.0e6);
    was_reset = 1'b0;

    if (domain == "eth") begin
      int taken;
      forever begin
        @(posedge clk_eth);
        #1;
        if (was_reset && !rst_eth)
          break;
        was_reset = rst_eth;
      end
      timeouts = bus_timeouts;
      $display("%0t ps: read of %04x pushed in the first clk_eth cycle after the eth reset, crossing reset %b",
               $time, address, tb_top.dut.host_port.core.eth_ctl_crossing_rst);
      force tb_top.dut.host_port.core.bus_request_push = 1'b1;
      force tb_top.dut.host_port.core.bus_request = {3'd0, 1'b0, address, 32'h0};
      @(posedge clk_eth);
      #1;
      release tb_top.dut.host_port.core.bus_request_push;
      release tb_top.dut.host_port.core.bus_request;
      taken = 0;
      repeat (2000) begin
        @(posedge clk_ctl);
        #1;
        if (host_valid === 1'b1 && host_write === 1'b0 && host_address === address)
          taken++;
      end
      check(KIND_FIRST, taken == 0 && bus_timeouts == timeouts,
            $sformatf("read of %04x pushed in the first cycle after the eth reset: on the bus for %0d cycles, %0d bus time-outs",
                      address, taken, bus_timeouts - timeouts));
      first_access_done = 1'b1;
      disable access;
    end

    forever begin
      @(posedge clk_ctl);
      #1;
      in_reset = domain_bit == 1 ? rst_ctl : domain_in_reset[domain_bit];
      if (was_reset && !in_reset)
        break;
      was_reset = in_reset;
    end

    check(KIND_FIRST, host_valid === 1'b0, $sformatf("host port not idle when the %s reset ended", domain));
    timeouts = bus_timeouts;
    force tb_top.dut.host_valid = 1'b1;
    force tb_top.dut.host_write = 1'b0;
    force tb_top.dut.host_address = address;
    force tb_top.dut.host_write_data = 32'h0;
    @(posedge clk_ctl);
    #1;
    release tb_top.dut.host_valid;
    release tb_top.dut.host_write;
    release tb_top.dut.host_address;
    release tb_top.dut.host_write_data;
    cycles = 1;
    while (host_ready !== 1'b1 && cycles < 400) begin
      @(posedge clk_ctl);
      #1;
      cycles++;
    end
    $display("%0t ps: read of %04x in the first cycle after the %s reset: status %0d, data %08x, answered after %0d cycles",
             $time, address, domain, host_status, host_read_data, cycles);
    check(KIND_FIRST, host_ready === 1'b1 && host_status <= 2'd1 && bus_timeouts == timeouts,
          $sformatf("read of %04x after the %s reset: ready %b, status %0d, %0d bus time-outs",
                    address, domain, host_ready, host_status, bus_timeouts - timeouts));
    first_access_done = 1'b1;
  end

endmodule

bind wairoa_top tb_first_access first_access (
  .clk_ctl(clk_ctl),
  .rst_ctl(rst_ctl),
  .clk_eth(clk_eth),
  .rst_eth(rst_eth),
  .host_write(host_write),
  .host_address(host_address),
  .domain_in_reset(domain_in_reset),
  .host_valid(host_valid),
  .host_ready(host_ready),
  .host_status(host_status),
  .host_read_data(host_read_data),
  .bus_timeouts(bus_timeouts)
);

// clk_dp resets after the power-up reset, for +dp_cut_frames and
// +relock_order
module tb_dp_reset_probe (
  input rst_dp
);
  import tb_pkg::*;

  always @(posedge rst_dp)
    if ($realtime > tb_top.reset_release_ns * 1000.0 + 50.0e6 && dp_resets < MAX_DP_RESETS) begin
      dp_reset_ps[dp_resets] = $realtime;
      dp_resets++;
      $display("%0t ps: clk_dp reset %0d", $time, dp_resets);
    end
endmodule

bind wairoa_top tb_dp_reset_probe dp_reset_probe (
  .rst_dp(rst_dp_sync)
);
