module link_registers (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  input  logic        dp_clk,
  input  logic        dp_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_data,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  logic ctl_crossing_rst, dp_crossing_rst;
  logic unused_address;

  // the decoder hands over 0x1000 to 0x12FF only
  assign unused_address = ^reg_address[15:10];

  cdc_reset_bridge reset_bridge (
    .a_clk(ctl_clk), .a_rst(ctl_rst), .a_crossing_rst(ctl_crossing_rst),
    .b_clk(dp_clk), .b_rst(dp_rst), .b_crossing_rst(dp_crossing_rst)
  );

  // request to clk_dp
  logic        busy;
  logic        request_valid;
  logic        request_ready;
  logic        response_valid;
  logic [33:0] response_word;
  logic [42:0] request_word;

  // the crossing reset follows ctl_rst by a cycle, so ctl_rst closes the
  // port in the first cycle of a reset
  assign request_valid = reg_valid && !busy && !reg_ready && !ctl_rst && !ctl_crossing_rst;

  cdc_bus #(.WIDTH(43)) request_bus (
    .src_clk(ctl_clk), .src_rst(ctl_crossing_rst),
    .src_valid(request_valid),
    .src_data({reg_write, reg_address[9:0], reg_write_data}),
    .src_ready(request_ready),
    .dst_clk(dp_clk), .dst_rst(dp_crossing_rst),
    .dst_valid(access_valid), .dst_data(request_word)
  );

  assign {access_write, access_address, access_data} = request_word;

  // answer one cycle after the access, from the timebase's own registers;
  // a write carries no read data
  logic        answer_valid;
  logic        answer_ready;
  logic [33:0] answer;

  always_ff @(posedge dp_clk)
    if (dp_crossing_rst) begin
      answer_valid <= 1'b0;
      answer       <= '0;
    end else begin
      if (access_valid) begin
        answer_valid <= 1'b1;
        answer       <= {access_status, access_write ? 32'd0 : access_read_data};
      end else if (answer_valid && answer_ready) begin
        answer_valid <= 1'b0;
      end
    end

  cdc_bus #(.WIDTH(34)) response_bus (
    .src_clk(dp_clk), .src_rst(dp_crossing_rst),
    .src_valid(answer_valid),
    .src_data(answer),
    .src_ready(answer_ready),
    .dst_clk(ctl_clk), .dst_rst(ctl_crossing_rst),
    .dst_valid(response_valid), .dst_data(response_word)
  );

  // bus side
  always_ff @(posedge ctl_clk)
    if (ctl_rst) begin
      busy          <= 1'b0;
      reg_ready     <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
    end else begin
      reg_ready <= 1'b0;
      if (reg_ready) begin
        busy <= 1'b0;
      end else if (reg_valid && !busy && ctl_crossing_rst) begin
        reg_ready     <= 1'b1;
        reg_status    <= 2'd1;
        reg_read_data <= '0;
        busy          <= 1'b1;
      end else if (request_valid && request_ready) begin
        busy <= 1'b1;
      end else if (busy && response_valid) begin
        reg_ready     <= 1'b1;
        reg_status    <= response_word[33:32];
        reg_read_data <= response_word[31:0];
      end else if (busy && ctl_crossing_rst) begin
        reg_ready     <= 1'b1;
        reg_status    <= 2'd1;
        reg_read_data <= '0;
      end
    end

endmodule
