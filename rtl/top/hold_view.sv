module hold_view #(
  parameter int NUM_BEAMS = 12
) (
  input  logic                 clk_dp,
  input  logic                 crossing_rst,

  input  logic                 play_valid,
  input  logic [3:0]           play_pair,
  input  logic [31:0]          play_index,

  input  logic                 command_accept,
  input  logic [31:0]          command_index,
  input  logic [3:0]           command_beam,
  input  logic                 command_set,

  input  logic [NUM_BEAMS-1:0] hold_state,

  output logic                 hold_any
);

  function automatic logic at_or_after(input logic [31:0] x, input logic [31:0] y);
    return $signed(x - y) >= 32'sd0;
  endfunction

  // state after the last accepted command, read from clk_ctl only when the
  // crossing leaves reset. No command is accepted while it is in reset, and
  // its handshake puts the load at least ten cycles after the last change
  // that the state can take meanwhile (a lost commit)
  logic [NUM_BEAMS-1:0] state_seen;
  logic                 reloading;

  cdc_sync #(.WIDTH(NUM_BEAMS), .RESET_VALUE('1)) state_sync (
    .clk(clk_dp), .rst(1'b0), .d(hold_state), .q(state_seen)
  );

  always_ff @(posedge clk_dp)
    reloading <= crossing_rst;

  // per beam: hold now, and one change waiting for its index
  logic [NUM_BEAMS-1:0]       hold_now;
  logic [NUM_BEAMS-1:0]       pending;
  logic [NUM_BEAMS-1:0]       pending_set;
  logic [NUM_BEAMS-1:0][31:0] pending_index;
  logic [NUM_BEAMS-1:0]       waiting, waiting_set, due;
  logic [NUM_BEAMS-1:0][31:0] waiting_index;
  logic                       sample_start;

  assign sample_start = play_valid && play_pair == 4'd0;

  // a command accepted in the cycle of a pair 0 can already be due there
  always_comb
    for (int b = 0; b < NUM_BEAMS; b++) begin
      if (command_accept && command_beam == 4'(b)) begin
        waiting[b]       = 1'b1;
        waiting_set[b]   = command_set;
        waiting_index[b] = command_index;
      end else begin
        waiting[b]       = pending[b];
        waiting_set[b]   = pending_set[b];
        waiting_index[b] = pending_index[b];
      end
      due[b] = sample_start && waiting[b] && at_or_after(play_index, waiting_index[b]);
    end

  logic [NUM_BEAMS-1:0] apply, apply_set;

  always_ff @(posedge clk_dp)
    if (crossing_rst) begin
      pending       <= '0;
      pending_set   <= '0;
      pending_index <= '0;
      apply         <= '0;
      apply_set     <= '0;
    end else begin
      pending       <= waiting & ~due;
      pending_set   <= waiting_set;
      pending_index <= waiting_index;
      apply         <= due;
      apply_set     <= waiting_set;
    end

  always_ff @(posedge clk_dp)
    if (crossing_rst)
      hold_now <= '1;
    else if (reloading)
      hold_now <= state_seen;
    else
      hold_now <= (hold_now & ~apply) | (apply_set & apply);

  // registered two cycles after pair 0, from the changes due at that pair
  logic tracking;

  always_ff @(posedge clk_dp)
    tracking <= sample_start;

  always_ff @(posedge clk_dp)
    if (crossing_rst)
      hold_any <= 1'b1;
    else if (tracking)
      hold_any <= |((hold_now & ~apply) | (apply_set & apply));

endmodule
