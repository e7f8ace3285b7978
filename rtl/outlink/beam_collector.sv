module beam_collector #(
  parameter int NUM_BEAMS = 12
) (
  input  logic                       clk_dp,
  input  logic                       rst_dp,
  input  logic                       crossing_rst,

  input  logic [NUM_BEAMS-1:0]       y_valid,
  input  logic [23:0]                y_index,
  input  logic [NUM_BEAMS-1:0][31:0] y_data,

  input  logic                       status_valid,
  input  logic [7:0]                 status_index,
  input  logic [7:1]                 status_flags,

  input  logic                       frame_toggle,
  input  logic [23:0]                schedule_index,
  input  logic                       rephase_toggle,
  input  logic                       framer_phased,
  output logic                       restart_toggle,
  output logic                       period_valid,
  output logic [23:0]                period_index,

  output logic                       fifo_write,
  output logic [32:0]                fifo_data,
  input  logic                       fifo_full,

  output logic [15:0]                dropped_count,
  output logic                       collect_error,
  output logic                       status_missing
);

  // two register stages between the engines and the collector
  (* keep *) logic [NUM_BEAMS-1:0]       valid_near, valid_far;
  (* keep *) logic [NUM_BEAMS-1:0][31:0] data_near, data_far;
  logic [23:0] index_near, index_far;

  always_ff @(posedge clk_dp) begin
    valid_near <= rst_dp ? '0 : y_valid;
    valid_far  <= rst_dp ? '0 : valid_near;
    data_near  <= y_data;
    data_far   <= data_near;
    index_near <= y_index;
    index_far  <= index_near;
  end

  // status flags by sample index
  logic [14:0] status_table [8];
  logic [14:0] status_entry;

  always_ff @(posedge clk_dp)
    if (status_valid)
      status_table[status_index[2:0]] <= {status_index[7:0], status_flags};

  assign status_entry = status_table[index_far[2:0]];

  // write gate, opened by the first frame-start toggle after the framer is phased
  logic toggle_seen;
  logic toggle_event;
  logic gate_open;
  logic busy;

  logic rephase_seen;
  logic schedule_restart;

  always_ff @(posedge clk_dp) begin
    toggle_seen  <= frame_toggle;
    rephase_seen <= rephase_toggle;
  end

  assign toggle_event     = toggle_seen != frame_toggle;
  assign schedule_restart = !rst_dp && rephase_seen != rephase_toggle;

  // index of every played period, for the framer to match frames to slots
  assign period_valid = !rst_dp && !crossing_rst && toggle_event;
  assign period_index = schedule_index;

  always_ff @(posedge clk_dp)
    if (rst_dp || crossing_rst)
      gate_open <= 1'b0;
    else if (framer_phased && toggle_event)
      gate_open <= 1'b1;

  // end of the old schedule at a re-anchor, passed on in the cycle the
  // rephase toggle changes. It takes one register fewer than the events,
  // so it reaches the framer ahead of the first event of the new schedule.
  // Toggle sources keep their level through a reset, so the far end never
  // sees a phantom event.
  /* verilator lint_off PROCASSINIT */
  logic restart_level = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_dp)
    if (schedule_restart && !crossing_rst)
      restart_level <= !restart_level;

  assign restart_toggle = restart_level;

  // frame serializer: header, then one entry per beam
  logic [NUM_BEAMS-1:0][31:0] pending;
  logic [$clog2(NUM_BEAMS+1)-1:0] remaining;
  logic start;

  assign start = valid_far[0] && gate_open && !busy;

  always_ff @(posedge clk_dp)
    if (rst_dp || crossing_rst) begin
      busy       <= 1'b0;
      remaining  <= '0;
      fifo_write <= 1'b0;
    end else if (start) begin
      busy       <= 1'b1;
      remaining  <= NUM_BEAMS[$bits(remaining)-1:0];
      pending    <= data_far;
      fifo_write <= 1'b1;
      fifo_data  <= {1'b1, status_entry[14:7] == index_far[7:0] ? status_entry[6:0] : 7'd0,
                     1'b0, index_far[23:0]};
    end else if (busy) begin
      fifo_write <= 1'b1;
      fifo_data  <= {1'b0, pending[0]};
      pending    <= pending >> 32;
      remaining  <= remaining - 1'b1;
      busy       <= remaining != 1;
    end else begin
      fifo_write <= 1'b0;
    end

  // error counters
  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      dropped_count  <= '0;
      collect_error  <= 1'b0;
      status_missing <= 1'b0;
    end else begin
      if (fifo_write && fifo_full)
        dropped_count <= dropped_count + 1'b1;
      if (valid_far != '0 && valid_far != '1)
        collect_error <= 1'b1;
      if (start && status_entry[14:7] != index_far[7:0])
        status_missing <= 1'b1;
    end

endmodule
