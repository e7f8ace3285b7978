module beam_output_core #(
  parameter int NUM_BEAMS   = 12,
  parameter int FRAME_PHASE = 127
) (
  input  logic                       clk_dp,
  input  logic                       rst_dp,
  input  logic [NUM_BEAMS-1:0]       y_valid,
  input  logic [23:0]                y_index,
  input  logic [NUM_BEAMS-1:0][31:0] y_data,
  input  logic                       status_valid,
  input  logic [7:0]                 status_index,
  input  logic [7:1]                 status_flags,
  input  logic                       frame_toggle,
  input  logic [23:0]                schedule_index,
  input  logic                       rephase_toggle,

  input  logic                       clk_out,
  input  logic                       rst_out,
  output logic [3:0]                 lane_word [5],

  input  logic                       clk_ctl,
  input  logic                       rst_ctl,
  input  logic                       reg_valid,
  input  logic                       reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                reg_address,
  input  logic [31:0]                reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       reg_ready,
  output logic [31:0]                reg_read_data,
  output logic [1:0]                 reg_status
);

  // crossing resets
  logic dp_crossing_rst, out_crossing_rst;
  logic ctl_out_crossing_rst, out_ctl_crossing_rst;
  logic ctl_dp_crossing_rst, dp_ctl_crossing_rst;

  cdc_reset_bridge data_bridge (
    .a_clk(clk_dp),  .a_rst(rst_dp),  .a_crossing_rst(dp_crossing_rst),
    .b_clk(clk_out), .b_rst(rst_out), .b_crossing_rst(out_crossing_rst)
  );

  cdc_reset_bridge status_out_bridge (
    .a_clk(clk_ctl), .a_rst(rst_ctl), .a_crossing_rst(ctl_out_crossing_rst),
    .b_clk(clk_out), .b_rst(rst_out), .b_crossing_rst(out_ctl_crossing_rst)
  );

  cdc_reset_bridge status_dp_bridge (
    .a_clk(clk_ctl), .a_rst(rst_ctl), .a_crossing_rst(ctl_dp_crossing_rst),
    .b_clk(clk_dp),  .b_rst(rst_dp),  .b_crossing_rst(dp_ctl_crossing_rst)
  );

  // collector and crossing fifo
  logic        fifo_write, fifo_full;
  logic [32:0] fifo_write_data;
  logic        fifo_read, fifo_empty;
  logic [32:0] fifo_read_data;
  logic        phased, phased_at_dp;
  logic        restart_toggle;
  logic        period_valid_dp, period_valid;
  logic [23:0] period_index_dp, period_index;
  logic [15:0] dropped_count;
  logic        collect_error, status_missing;

  cdc_sync #(.WIDTH(1)) phased_sync (
    .clk(clk_dp), .rst(dp_crossing_rst), .d(phased), .q(phased_at_dp)
  );

  beam_collector #(.NUM_BEAMS(NUM_BEAMS)) collector (
    .clk_dp, .rst_dp, .crossing_rst(dp_crossing_rst),
    .y_valid, .y_index, .y_data,
    .status_valid, .status_index, .status_flags,
    .frame_toggle, .schedule_index, .rephase_toggle, .framer_phased(phased_at_dp),
    .restart_toggle, .period_valid(period_valid_dp), .period_index(period_index_dp),
    .fifo_write, .fifo_data(fifo_write_data), .fifo_full,
    .dropped_count, .collect_error, .status_missing
  );

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(33), .ADDR_BITS(6)) crossing_fifo (
    .wr_clk(clk_dp), .wr_rst(dp_crossing_rst), .wr_en(fifo_write),
    .wr_data(fifo_write_data), .wr_full(fifo_full),
    .rd_clk(clk_out), .rd_rst(out_crossing_rst), .rd_en(fifo_read),
    .rd_data(fifo_read_data), .rd_empty(fifo_empty), .rd_level()
  );

  // frame-start event with the index of its period; it phases the framer
  cdc_bus #(.WIDTH(24)) period_bus (
    .src_clk(clk_dp), .src_rst(dp_crossing_rst), .src_valid(period_valid_dp),
    .src_data(period_index_dp), .src_ready(),
    .dst_clk(clk_out), .dst_rst(out_crossing_rst),
    .dst_valid(period_valid), .dst_data(period_index)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // other events into clk_out; the toggle sources start from their power-up
  // value and are never reset, so a reset cannot fake an event
  logic restart_pulse, clear_pulse;
  /* verilator lint_off PROCASSINIT */
  logic clear_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off PINCONNECTEMPTY */

  cdc_toggle_rx restart_rx (
    .clk(clk_out), .rst(out_crossing_rst), .toggle_in(restart_toggle),
    .pulse(restart_pulse), .level()
  );

  cdc_toggle_rx clear_rx (
    .clk(clk_out), .rst(out_ctl_crossing_rst), .toggle_in(clear_toggle),
    .pulse(clear_pulse), .level()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // framer
  logic        sending, alarm;
  logic [4:0]  toggle_phase;
  logic [15:0] frames_sent, frames_missing, phase_errors, frames_bad, frames_late;

  beam_framer #(.NUM_BEAMS(NUM_BEAMS), .FRAME_PHASE(FRAME_PHASE)) framer (
    .clk_out, .rst_out, .crossing_rst(out_crossing_rst),
    .period_valid, .period_index, .restart_pulse, .clear_pulse,
    .fifo_read, .fifo_data(fifo_read_data), .fifo_empty,
    .lane_word,
    .phased, .sending, .alarm, .toggle_phase,
    .frames_sent, .frames_missing, .phase_errors, .frames_bad, .frames_late
  );

  // status snapshots into clk_ctl
  /* verilator lint_off PINCONNECTEMPTY */
  localparam int OUT_BITS = 8 + 5 * 16;
  localparam int DP_BITS  = 2 + 16;

  logic                out_snapshot_valid, dp_snapshot_valid;
  logic [OUT_BITS-1:0] out_snapshot;
  logic [DP_BITS-1:0]  dp_snapshot;

  cdc_bus #(.WIDTH(OUT_BITS)) out_status_bus (
    .src_clk(clk_out), .src_rst(out_ctl_crossing_rst), .src_valid(1'b1),
    .src_data({phased, sending, alarm, toggle_phase,
               frames_sent, frames_missing, phase_errors, frames_bad, frames_late}),
    .src_ready(),
    .dst_clk(clk_ctl), .dst_rst(ctl_out_crossing_rst),
    .dst_valid(out_snapshot_valid), .dst_data(out_snapshot)
  );

  cdc_bus #(.WIDTH(DP_BITS)) dp_status_bus (
    .src_clk(clk_dp), .src_rst(dp_ctl_crossing_rst), .src_valid(1'b1),
    .src_data({collect_error, status_missing, dropped_count}),
    .src_ready(),
    .dst_clk(clk_ctl), .dst_rst(ctl_dp_crossing_rst),
    .dst_valid(dp_snapshot_valid), .dst_data(dp_snapshot)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // registers
  logic [OUT_BITS-1:0] out_status;
  logic [DP_BITS-1:0]  dp_status;
  logic                out_status_seen, dp_status_seen;

  always_ff @(posedge clk_ctl) begin
    if (ctl_out_crossing_rst)
      out_status_seen <= 1'b0;
    else if (out_snapshot_valid) begin
      out_status      <= out_snapshot;
      out_status_seen <= 1'b1;
    end

    if (ctl_dp_crossing_rst)
      dp_status_seen <= 1'b0;
    else if (dp_snapshot_valid) begin
      dp_status      <= dp_snapshot;
      dp_status_seen <= 1'b1;
    end
  end

  logic [31:0] read_value;
  logic [1:0]  read_status;
  logic        reachable;

  assign reachable = out_status_seen && dp_status_seen;

  always_comb begin
    read_value  = '0;
    read_status = 2'd0;
    case (reg_address[11:0])
      12'h000: read_value = {16'd0, 3'd0, out_status[84:80], 5'd0, out_status[87:85]};
      12'h001: read_value = {out_status[63:48], out_status[79:64]};
      12'h002: read_value = {out_status[47:32], out_status[31:16]};
      12'h003: read_value = {out_status[15:0], dp_status[15:0]};
      12'h004: read_value = {30'd0, dp_status[17:16]};
      12'h008: read_value = '0;
      default: read_status = 2'd3;
    endcase
    if (read_status == 2'd0 && !reachable)
      read_status = 2'd1;
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reg_ready     <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
    end else begin
      reg_ready     <= reg_valid && !reg_ready;
      reg_read_data <= reg_write ? '0 : read_value;
      reg_status    <= read_status;
      if (reg_valid && !reg_ready && reg_write && read_status == 2'd0 &&
          reg_address[11:0] == 12'h008 && reg_write_data[0])
        clear_toggle <= !clear_toggle;
    end

endmodule
