module timed_command_check #(
  parameter int PAYLOAD_BITS = 1
) (
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        clk_dp,
  input  logic        rst_dp,

  input  logic        request,
  input  logic [31:0] request_index,
  input  logic [PAYLOAD_BITS-1:0] request_payload,
  output logic        idle,
  output logic        response,
  output logic        response_late,
  output logic [31:0] response_now,
  output logic        aborted,
  output logic        ctl_crossing_rst,

  input  logic        dp_start,
  input  logic [31:0] dp_now,
  output logic        dp_crossing_rst,
  output logic        dp_accept,
  output logic [31:0] dp_index,
  output logic [PAYLOAD_BITS-1:0] dp_payload
);

  logic        busy;
  logic        request_ready;
  logic        arrived;
  logic [31:0] arrived_index;
  logic [PAYLOAD_BITS-1:0] arrived_payload;
  logic        answer_valid;
  logic [32:0] answer_data;
  logic        answer_ready;
  logic [32:0] answer_seen;
  logic        answer_seen_valid;

  cdc_reset_bridge bridge (
    .a_clk(clk_ctl), .a_rst(rst_ctl), .a_crossing_rst(ctl_crossing_rst),
    .b_clk(clk_dp),  .b_rst(rst_dp),  .b_crossing_rst(dp_crossing_rst)
  );

  // command to clk_dp
  cdc_bus #(.WIDTH(32 + PAYLOAD_BITS)) command_bus (
    .src_clk(clk_ctl), .src_rst(ctl_crossing_rst),
    .src_valid(request && idle), .src_data({request_payload, request_index}), .src_ready(request_ready),
    .dst_clk(clk_dp), .dst_rst(dp_crossing_rst),
    .dst_valid(arrived), .dst_data({arrived_payload, arrived_index})
  );

  // check against the sample in play, over two cycles. A sample that
  // starts in either cycle is not yet in dp_now, so the check is taken again
  // a cycle later. Played periods are 24 cycles apart, so the second check
  // decides.
  logic        checking;
  logic        rechecking;
  logic        started;
  logic        restart;
  logic [31:0] checked_index;
  logic [PAYLOAD_BITS-1:0] checked_payload;
  logic [31:0] checked_now;
  logic [31:0] distance;
  logic        in_window;

  always_ff @(posedge clk_dp)
    if (dp_crossing_rst) begin
      checking        <= 1'b0;
      rechecking      <= 1'b0;
      started         <= 1'b0;
      checked_index   <= '0;
      checked_payload <= '0;
      checked_now     <= '0;
      distance        <= '0;
    end else begin
      checking        <= arrived || rechecking;
      rechecking      <= restart;
      started         <= dp_start;
      checked_index   <= arrived_index;
      checked_payload <= arrived_payload;
      checked_now     <= dp_now;
      distance        <= arrived_index - dp_now;
    end

  assign restart   = checking && (started || dp_start);
  assign in_window = !distance[31] && distance != 0 && distance <= 32'(wairoa_pkg::TIMED_HORIZON);

  always_ff @(posedge clk_dp)
    if (dp_crossing_rst) begin
      dp_accept    <= 1'b0;
      dp_index     <= '0;
      dp_payload   <= '0;
      answer_valid <= 1'b0;
      answer_data  <= '0;
    end else begin
      dp_accept    <= checking && !restart && in_window;
      dp_index     <= checked_index;
      dp_payload   <= checked_payload;
      answer_valid <= checking && !restart;
      if (checking)
        answer_data <= {!in_window, checked_now};
    end

  // answer to clk_ctl
  cdc_bus #(.WIDTH(33)) answer_bus (
    .src_clk(clk_dp), .src_rst(dp_crossing_rst),
    .src_valid(answer_valid), .src_data(answer_data), .src_ready(answer_ready),
    .dst_clk(clk_ctl), .dst_rst(ctl_crossing_rst),
    .dst_valid(answer_seen_valid), .dst_data(answer_seen)
  );

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      busy    <= 1'b0;
      aborted <= 1'b0;
    end else begin
      aborted <= busy && ctl_crossing_rst;
      if (ctl_crossing_rst)
        busy <= 1'b0;
      else if (request && idle)
        busy <= 1'b1;
      else if (answer_seen_valid)
        busy <= 1'b0;
    end

  // the crossing reset follows rst_ctl by a cycle, so rst_ctl closes the
  // port in the first cycle of a reset
  assign idle          = !busy && request_ready && !rst_ctl && !ctl_crossing_rst;
  assign response      = answer_seen_valid && busy;
  assign response_late = answer_seen[32];
  assign response_now  = answer_seen[31:0];

  logic unused;
  assign unused = answer_ready;

endmodule
