module snapshot_buffer (
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        xb_valid,
  input  logic [3:0]  xb_pair,
  input  logic [31:0] xb_index,
  input  logic [63:0] xb_data,
  input  logic [1:0]  play_joined,
  input  logic        schedule_active,
  input  logic [31:0] schedule_index,

  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  input  logic        clk_eth,
  input  logic        rst_eth,
  output logic        read_ready,
  input  logic        read_enable,
  input  logic [13:0] read_address,
  output logic [63:0] read_data
);

  localparam int SAMPLES = 1024;
  localparam int LAST_PAIR = 15;

  typedef enum logic [1:0] {IDLE = 2'd0, ARMED = 2'd1, CAPTURING = 2'd2, DONE = 2'd3} state_t;

  state_t      state;
  logic [31:0] arm_index;
  logic        accept;

  // crossbar bus, registered once on entry
  logic        in_valid;
  logic [3:0]  in_pair;
  logic [31:0] in_index;
  logic [63:0] in_data;
  logic [1:0]  in_joined;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      in_valid  <= 1'b0;
      in_pair   <= '0;
      in_index  <= '0;
      in_data   <= '0;
      in_joined <= '0;
    end else begin
      in_valid  <= xb_valid;
      in_pair   <= xb_pair;
      in_index  <= xb_index;
      in_data   <= xb_data;
      in_joined <= play_joined;
    end

  // offset against the start index
  // an entry computed against the start index that an accepted arm replaces
  // is dropped; its index is before the new start, so it is never written
  logic        at_valid;
  logic [3:0]  at_pair;
  logic [9:0]  at_offset;
  logic        at_inside, at_beyond;
  logic [63:0] at_data;
  logic [1:0]  at_joined;
  logic [31:0] offset;

  assign offset = in_index - arm_index;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      at_valid  <= 1'b0;
      at_pair   <= '0;
      at_offset <= '0;
      at_inside <= 1'b0;
      at_beyond <= 1'b0;
      at_data   <= '0;
      at_joined <= '0;
    end else begin
      at_valid  <= in_valid && !accept;
      at_pair   <= in_pair;
      at_offset <= offset[9:0];
      at_inside <= offset[31:10] == '0;
      at_beyond <= !offset[31] && offset[30:10] != '0;
      at_data   <= in_data;
      at_joined <= in_joined;
    end

  // capture decision
  logic live, write_now, sample_end, end_last, end_beyond;

  assign live       = state == ARMED || state == CAPTURING;
  assign write_now  = live && at_valid && at_inside;
  assign sample_end = at_pair == 4'(LAST_PAIR);
  assign end_last   = write_now && sample_end && at_offset == 10'(SAMPLES - 1);
  assign end_beyond = live && at_valid && at_pair == '0 && at_beyond;

  // memory, written in clk_dp and read in clk_eth
  logic [63:0] memory [SAMPLES * 16];
  logic        write_enable;
  logic [13:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      write_enable  <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable  <= write_now;
      write_address <= {at_offset, at_pair};
      write_data    <= at_data;
    end

  always_ff @(posedge clk_dp)
    if (write_enable)
      memory[write_address] <= write_data;

  // the block ram output is registered once more before it leaves. The
  // register has no enable, because a shared enable net pulls all 64 flops
  // together and away from their block rams; the block ram holds its output
  // between reads, so the word stays the same
  logic [63:0] read_word;

  always_ff @(posedge clk_eth)
    if (read_enable)
      read_word <= memory[read_address];

  always_ff @(posedge clk_eth)
    read_data <= read_word;

  // register access from clk_ctl
  logic        dp_crossing_rst;
  logic        access_valid, access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic        answer_valid;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  snapshot_registers registers (
    .ctl_clk(clk_ctl), .ctl_rst(rst_ctl),
    .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_ready, .reg_read_data, .reg_status,
    .dp_clk(clk_dp), .dp_rst(rst_dp), .dp_crossing_rst,
    .access_valid, .access_write, .access_address, .access_data,
    .answer_valid, .answer_status, .answer_data
  );

  // timed check over two cycles, against the index in play
  logic        now_active;
  logic [31:0] now_index;
  logic        checking, check_write, check_active;
  logic [11:0] check_address;
  logic [31:0] check_data, check_now, distance;
  logic        in_horizon;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      now_active <= 1'b0;
      now_index  <= '0;
    end else begin
      now_active <= schedule_active;
      now_index  <= schedule_index;
    end

  always_ff @(posedge clk_dp)
    if (dp_crossing_rst) begin
      checking      <= 1'b0;
      check_write   <= 1'b0;
      check_active  <= 1'b0;
      check_address <= '0;
      check_data    <= '0;
      check_now     <= '0;
      distance      <= '0;
    end else begin
      checking      <= access_valid;
      check_write   <= access_write;
      check_active  <= now_active;
      check_address <= access_address;
      check_data    <= access_data;
      check_now     <= now_index;
      distance      <= access_data - now_index;
    end

  assign in_horizon = !distance[31] && distance != '0
                      && distance <= 32'(wairoa_pkg::TIMED_HORIZON);

  // registers
  logic        complete, aborted;
  logic [10:0] written;
  logic [10:0] unjoined_a, unjoined_b;
  logic [31:0] captures, late_count;
  logic [1:0]  sample_joined;
  logic        arm_write, abort_write;

  assign arm_write   = checking && check_write && check_address == 12'h000;
  assign abort_write = checking && check_write && check_address == 12'h004 && check_data[0];
  assign accept      = arm_write && !live && check_active && in_horizon;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      state         <= IDLE;
      arm_index     <= '0;
      complete      <= 1'b0;
      aborted       <= 1'b0;
      written       <= '0;
      unjoined_a    <= '0;
      unjoined_b    <= '0;
      captures      <= '0;
      late_count    <= '0;
      sample_joined <= '0;
    end else begin
      if (write_now && at_pair == '0) begin
        sample_joined <= at_joined;
        state         <= CAPTURING;
      end
      if (write_now && sample_end) begin
        written    <= written + 11'd1;
        unjoined_a <= unjoined_a + 11'(!sample_joined[1]);
        unjoined_b <= unjoined_b + 11'(!sample_joined[0]);
      end
      if (abort_write) begin
        state    <= IDLE;
        complete <= 1'b0;
        aborted  <= 1'b1;
      end else if (end_last || end_beyond) begin
        state    <= DONE;
        captures <= captures + 32'd1;
        complete <= end_last && written == 11'(SAMPLES - 1);
      end

      if (accept) begin
        state      <= ARMED;
        arm_index  <= check_data;
        complete   <= 1'b0;
        aborted    <= 1'b0;
        written    <= '0;
        unjoined_a <= '0;
        unjoined_b <= '0;
      end else if (arm_write && !live && check_active) begin
        late_count <= late_count + 32'd1;
      end
    end

  // answer one cycle after the check
  always_ff @(posedge clk_dp)
    if (dp_crossing_rst) begin
      answer_valid  <= 1'b0;
      answer_status <= '0;
      answer_data   <= '0;
    end else begin
      answer_valid  <= checking;
      answer_status <= 2'd0;
      answer_data   <= '0;
      if (checking)
        case (check_address)
          12'h000:
            if (!check_write) begin
              answer_data <= arm_index;
            end else if (live || !check_active) begin
              answer_status <= 2'd1;
            end else begin
              answer_status <= in_horizon ? 2'd0 : 2'd2;
              answer_data   <= check_now;
            end
          // a write to a read-only register answers 0
          12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006:
            if (!check_write)
              case (check_address[2:0])
                3'd1:    answer_data <= {26'd0, aborted, complete, 2'd0, state};
                3'd2:    answer_data <= {21'd0, written};
                3'd3:    answer_data <= {5'd0, unjoined_b, 5'd0, unjoined_a};
                3'd5:    answer_data <= captures;
                3'd6:    answer_data <= late_count;
                default: answer_data <= '0;
              endcase
          default: answer_status <= 2'd3;
        endcase
    end

  // capture done into clk_eth
  logic read_crossing_dp, read_crossing_eth;
  logic done_held, done_sent, done_seen;

  cdc_reset_bridge read_bridge (
    .a_clk(clk_dp), .a_rst(rst_dp), .a_crossing_rst(read_crossing_dp),
    .b_clk(clk_eth), .b_rst(rst_eth), .b_crossing_rst(read_crossing_eth)
  );

  // done is sent two registers after the state, so the last write is in
  // the memory at least one cycle before done leaves clk_dp
  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      done_held <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      done_held <= state == DONE && !read_crossing_dp;
      done_sent <= done_held && !read_crossing_dp;
    end

  cdc_sync #(.WIDTH(1)) done_sync (
    .clk(clk_eth), .rst(read_crossing_eth), .d(done_sent), .q(done_seen)
  );

  assign read_ready = done_seen && !read_crossing_eth;

endmodule
