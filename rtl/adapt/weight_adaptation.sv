module weight_adaptation #(
  parameter int NUM_BEAMS = 12
) (
  input  logic        clk_ctl,
  input  logic        rst_ctl,
  input  logic        clk_dp,
  input  logic        rst_dp,

  input  logic        play_valid,
  input  logic [3:0]  play_pair,
  input  logic [31:0] play_index,
  // JOINED_A (bit 1) and JOINED_B of the period; a testbench without links
  // may leave it open, which reads as both links joined
  input  logic [1:0]  play_joined = 2'b11,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  output logic [NUM_BEAMS-1:0]       sh_write,
  output logic [NUM_BEAMS-1:0][5:0]  sh_address,
  output logic [NUM_BEAMS-1:0][35:0] sh_data,
  output logic [NUM_BEAMS-1:0]       swap_request,
  output logic [NUM_BEAMS-1:0][31:0] swap_index,
  input  logic [NUM_BEAMS-1:0]       swap_response,
  input  logic [NUM_BEAMS-1:0]       swap_late,
  input  logic [NUM_BEAMS-1:0]       swap_refused,
  input  logic [NUM_BEAMS-1:0][31:0] swap_now,
  output logic [NUM_BEAMS-1:0][6:0]  ho_address,
  input  logic [NUM_BEAMS-1:0][71:0] ho_data,
  input  logic [NUM_BEAMS-1:0]       symbol_done,

  output logic [5:0]       power_address,
  input  logic [31:0]      power_data,
  input  logic [1:0]       power_tag_valid,
  input  logic [1:0][22:0] power_tag_block,

  output logic [NUM_BEAMS-1:0] hold_state,
  output logic        hold_dp_crossing_rst,
  output logic        hold_dp_accept,
  output logic [31:0] hold_dp_index,
  output logic [3:0]  hold_dp_beam,
  output logic        hold_dp_set
);

  localparam int B = NUM_BEAMS;
  localparam logic [31:0] OFFSET_D = 32'(wairoa_pkg::SWAP_OFFSET);
  // a handover arrives this many samples after its symbol ends, as seen
  // on the unit's estimate of the index in play
  localparam logic [9:0] ARRIVAL_FIRST = 10'd1;
  localparam logic [9:0] ARRIVAL_LAST  = 10'd10;

  // weight and code store: seeds, master copy, then code (staging high, working low)
  localparam int RAM_DEPTH = B * 80;
  localparam int RAM_BITS = $clog2(RAM_DEPTH);
  localparam logic [RAM_BITS-1:0] MASTER_BASE = RAM_BITS'(B * 32);
  localparam logic [RAM_BITS-1:0] CODE_BASE = RAM_BITS'(B * 64);

  typedef enum logic [1:0] {FREE, WRITING, REQUESTED, OWNED} bank_t;

  function automatic logic at_or_after(input logic [31:0] x, input logic [31:0] y);
    return $signed(x - y) >= 32'sd0;
  endfunction

  function automatic logic in_arrival(input logic [9:0] delay);
    return delay >= ARRIVAL_FIRST && delay <= ARRIVAL_LAST;
  endfunction

  function automatic logic [17:0] engine_weight(input logic [31:0] value);
    logic signed [32:0] biased;
    logic signed [18:0] rounded;
    biased  = 33'($signed(value)) + 33'sd8192;
    rounded = 19'(biased >>> 14);
    return !rounded[18] && rounded[17] ? 18'h1ffff : rounded[17:0];
  endfunction

  // register port requests into the beam tables and state
  typedef enum logic [4:0] {
    H_IDLE, H_DECODE, H_RAM_READ, H_RAM_WAIT, H_RAM_DATA, H_RAM_WRITE, H_HOLD, H_HOLD_WAIT,
    H_HOLD_RESULT, H_COMMIT_WAIT, H_COMMIT_RESULT, H_COUNTER, H_COUNTER_WAIT, H_COUNTER_DATA,
    H_TABLE_DATA, H_COUNTER_LATE, H_COMMIT_CLAIM, H_SEED_READ, H_SEED_WAIT, H_SEED_DATA, H_STAGED, H_THROUGH, H_REFUSE
  } host_state_t;

  host_state_t host_state;
  logic        host_start;
  logic        start_commit;
  logic        host_accepted, host_refused, host_waiting;
  logic        commit_timeout;
  logic [NUM_BEAMS-1:0] claim_beam;
  logic [3:0]  host_beam;
  logic        host_hold_accept, host_hold_written, host_hold_set;
  logic [31:0] host_data;

  // shadow reload and master copy
  logic [3:0]  reload_beam;
  logic [5:0]  reload_push_address;
  logic [35:0] reload_push_data;
  logic        reload_push;
  logic        host_through;
  logic [B-1:0] copy_pending;
  logic [RAM_BITS-1:0] copy_read_address;
  logic        copy_issue;
  logic        copy_write;
  logic        copy_code;
  logic [RAM_BITS-1:0] copy_write_address;
  logic        reload_claim;
  logic        reload_release;
  logic [3:0]  reload_pick;
  logic [5:0]  through_address;
  logic [35:0] through_data;
  logic        reload_read;
  logic [RAM_BITS-1:0] reload_read_address;
  logic [31:0] symbol_swap;
  logic        job_taken;
  logic [3:0]  job_beam;
  logic [31:0] swap_index_value;
  logic [NUM_BEAMS-1:0] queue_load;
  logic        claim_any;
  logic        through_allowed;
  logic        reload_start;
  logic        reload_choose;
  logic        reload_free;
  logic        reload_staged;
  logic [3:0]  reload_chosen;
  logic [4:0]  issue_valid;
  logic        host_write;

  // ------------------------------------------------------------ init

  logic        init_active;
  logic [10:0] init_count;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      init_active <= 1'b1;
      init_count  <= '0;
    end else if (init_active) begin
      init_count <= init_count + 11'd1;
      if (init_count == 11'(RAM_DEPTH - 1))
        init_active <= 1'b0;
    end

  // ------------------------------------------------------------ weight store

  logic [31:0] ram_high [RAM_DEPTH];
  logic [31:0] ram_low  [RAM_DEPTH];
  logic [RAM_BITS-1:0] ram_read_address;
  logic [31:0] ram_high_read, ram_low_read;
  logic [31:0] ram_high_q, ram_low_q;
  logic [RAM_BITS-1:0] ram_write_address;
  logic        ram_high_write, ram_low_write;
  logic [31:0] ram_high_data, ram_low_data;

  // the block RAM output is registered again in the fabric, because its
  // clock-to-out leaves too little of the cycle for logic behind it
  always_ff @(posedge clk_ctl) begin
    ram_high_read <= ram_high[ram_read_address];
    ram_low_read  <= ram_low[ram_read_address];
    ram_high_q    <= ram_high_read;
    ram_low_q     <= ram_low_read;
  end

  always_ff @(posedge clk_ctl) begin
    if (ram_high_write)
      ram_high[ram_write_address] <= ram_high_data;
    if (ram_low_write)
      ram_low[ram_write_address] <= ram_low_data;
  end

  // ------------------------------------------------------------ beam tables

  logic [8:0]  staging_phase   [16];
  logic [31:0] staging_pattern [16];
  logic [15:0] staging_gain    [16];
  logic [15:0] staging_step    [16];
  logic [31:0] staging_mask    [16];
  logic [8:0]  working_phase   [16];
  logic [8:0]  previous_phase  [16];
  logic [31:0] working_pattern [16];
  logic [15:0] working_gain    [16];
  logic [15:0] working_step    [16];
  logic [31:0] hold_index      [16];
  logic [31:0] hold_read_index [16];
  logic [31:0] commit_index    [16];
  logic [31:0] last_symbol     [16];
  logic [31:0] last_z_i        [16];
  logic [31:0] last_z_q        [16];

  logic [3:0]  table_write_beam;
  logic [4:0]  staging_write;
  logic [31:0] staging_write_data;
  logic        working_write;
  logic [3:0]  telemetry_write_beam;
  logic        telemetry_write;
  logic [31:0] telemetry_symbol, telemetry_z_i, telemetry_z_q;

  always_ff @(posedge clk_ctl) begin
    if (staging_write[0]) staging_phase[table_write_beam]   <= staging_write_data[8:0];
    if (staging_write[1]) staging_pattern[table_write_beam] <= staging_write_data;
    if (staging_write[2]) staging_gain[table_write_beam]    <= staging_write_data[15:0];
    if (staging_write[3]) staging_step[table_write_beam]    <= staging_write_data[15:0];
    if (staging_write[4]) staging_mask[table_write_beam]    <= staging_write_data;
    if (working_write) begin
      previous_phase[table_write_beam]  <= init_active ? 9'd0  : working_phase[table_write_beam];
      working_phase[table_write_beam]   <= init_active ? 9'd0  : staging_phase[table_write_beam];
      working_pattern[table_write_beam] <= init_active ? 32'd0 : staging_pattern[table_write_beam];
      working_gain[table_write_beam]    <= init_active ? 16'd0 : staging_gain[table_write_beam];
      working_step[table_write_beam]    <= init_active ? 16'd0 : staging_step[table_write_beam];
    end
    if (init_active || host_hold_accept)
      hold_index[table_write_beam] <= init_active ? 32'd0 : host_data;

    // a command that leaves the hold state unchanged is read back but must
    // not move the change point of a pending one
    if (init_active || host_hold_written)
      hold_read_index[table_write_beam] <= init_active ? 32'd0 : host_data;
    if (init_active || host_accepted)
      commit_index[table_write_beam] <= init_active ? 32'd0 : host_data;
    if (telemetry_write) begin
      last_symbol[telemetry_write_beam] <= telemetry_symbol;
      last_z_i[telemetry_write_beam]    <= telemetry_z_i;
      last_z_q[telemetry_write_beam]    <= telemetry_z_q;
    end
  end

  // counters: applied, held, before commit, arithmetic, late; one entry is
  // read a cycle and written back incremented three cycles later
  (* ram_style = "block" *)
  logic [31:0]  counter_ram [80];
  logic [B-1:0] count_event [5];
  logic [B-1:0] count_set [5];
  logic [2:0]   count_kind;
  logic [3:0]   count_beam;
  logic         host_counter_read;
  logic [6:0]   host_counter_address;
  logic [6:0]   counter_address;
  logic [31:0]  counter_value;
  logic [31:0]  counter_read, counter_q;
  logic [31:0]  counter_bypass, counter_bypass_q;
  logic         counter_collide, counter_collide_q;
  logic         count_read;
  logic         count_write;
  logic [6:0]   count_write_address;
  logic         count_pending, count_pending_late;
  logic [6:0]   count_pending_address, count_pending_late_address;

  assign count_read = !init_active && !host_counter_read && count_event[count_kind][count_beam];

  // the block RAM output is registered again in the fabric, as for the store
  always_ff @(posedge clk_ctl) begin
    counter_address <= host_counter_read ? host_counter_address : {count_kind, count_beam};
    counter_read    <= counter_ram[counter_address];
    counter_q       <= counter_read;
  end

  // the block RAM gives no defined data for a read of the entry written in
  // the same cycle, which only a register read can meet, so that read takes
  // the value written
  always_ff @(posedge clk_ctl) begin
    counter_collide   <= count_write && count_write_address == counter_address;
    counter_bypass    <= counter_value + 32'd1;
    counter_collide_q <= counter_collide;
    counter_bypass_q  <= counter_bypass;
  end

  assign counter_value = counter_collide_q ? counter_bypass_q : counter_q;

  always_ff @(posedge clk_ctl)
    if ((init_active && init_count < 11'd80) || count_write)
      counter_ram[init_active ? init_count[6:0] : count_write_address] <= init_active ? 32'd0 : counter_value + 32'd1;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      count_kind          <= '0;
      count_beam          <= '0;
      count_write         <= 1'b0;
      count_write_address <= '0;
      for (int k = 0; k < 5; k++)
        count_event[k] <= '0;
    end else begin
      // read at count_kind/count_beam now lands in counter_value three cycles on
      count_write         <= count_pending_late;
      count_write_address <= count_pending_late_address;
      for (int k = 0; k < 5; k++)
        for (int e = 0; e < B; e++)
          count_event[k][e] <= (count_event[k][e] && !(count_read && count_kind == 3'(k) && count_beam == 4'(e)))
                               || count_set[k][e];
      if (!host_counter_read) begin
        if (count_beam == 4'(B - 1)) begin
          count_beam <= '0;
          count_kind <= count_kind == 3'd4 ? 3'd0 : count_kind + 3'd1;
        end else
          count_beam <= count_beam + 4'd1;
      end
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      count_pending              <= 1'b0;
      count_pending_address      <= '0;
      count_pending_late         <= 1'b0;
      count_pending_late_address <= '0;
    end else begin
      count_pending              <= count_read;
      count_pending_address      <= {count_kind, count_beam};
      count_pending_late         <= count_pending;
      count_pending_late_address <= count_pending_address;
    end

  // ------------------------------------------------------------ engine handover

  logic               back_ho_active;
  logic [3:0]         back_ho_beam;
  logic [6:0]         back_ho_address;
  logic [6:0]         symbol_ho_address;

  always_ff @(posedge clk_ctl)
    for (int e = 0; e < B; e++)
      ho_address[e] <= back_ho_active && back_ho_beam == 4'(e) ? back_ho_address : symbol_ho_address;

  // each reader captures only the engine it addresses and clears the rest,
  // so an OR over the engines replaces a wide multiplexer. The update stage
  // and the sequencer share it and never select in the same cycle.
  logic [B-1:0]       back_select, symbol_select;
  logic [B-1:0][71:0] back_capture;
  logic [71:0]        back_any;

  for (genvar e = 0; e < B; e++) begin : g_capture
    always_ff @(posedge clk_ctl)
      back_capture[e] <= back_select[e] || symbol_select[e] ? ho_data[e] : 72'd0;
  end

  always_comb begin
    back_any = '0;
    for (int e = 0; e < B; e++)
      back_any = back_any | back_capture[e];
  end

  // ------------------------------------------------------------ swap responses

  logic [B-1:0]       response_level, response_seen;
  logic [B-1:0]       response_event;
  logic [B-1:0]       late_seen, refused_seen;

  always_ff @(posedge clk_ctl) begin
    response_level <= swap_response;
    response_seen  <= response_level;
    late_seen      <= swap_late;
    refused_seen   <= swap_refused;
  end

  assign response_event = rst_ctl ? '0 : response_level ^ response_seen;

  // ------------------------------------------------------------ sample index

  logic        hold_request;
  logic [31:0] hold_request_index;
  logic        hold_idle;
  logic        hold_response;
  logic        hold_late;
  logic [31:0] hold_now;
  logic        hold_aborted;
  logic        hold_ctl_crossing_rst;
  logic [31:0] play_now;

  always_ff @(posedge clk_dp)
    if (rst_dp)
      play_now <= '0;
    else if (play_valid && play_pair == 4'd0)
      play_now <= play_index;

  timed_command_check #(.PAYLOAD_BITS(5)) hold_check (
    .clk_ctl, .rst_ctl, .clk_dp, .rst_dp,
    .request(hold_request), .request_index(hold_request_index), .request_payload({host_beam, host_hold_set}),
    .idle(hold_idle), .response(hold_response), .response_late(hold_late),
    .response_now(hold_now), .aborted(hold_aborted),
    .ctl_crossing_rst(hold_ctl_crossing_rst),
    .dp_start(play_valid && play_pair == 4'd0), .dp_now(play_now), .dp_crossing_rst(hold_dp_crossing_rst),
    .dp_accept(hold_dp_accept), .dp_index(hold_dp_index), .dp_payload({hold_dp_beam, hold_dp_set})
  );

  // ------------------------------------------------------------ joined state of the links

  // played samples since each link's joined state last changed, up to 512;
  // windows and complete blocks are played in order, so the count at their
  // last index covers exactly their samples
  logic [1:0][9:0] joined_count, absent_count;
  logic            count_written;
  logic [31:0]     count_index;

  function automatic logic [9:0] run_count(input logic [9:0] count, input logic active);
    if (!active)
      return 10'd0;
    return count[9] ? count : count + 10'd1;
  endfunction

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      joined_count  <= '0;
      absent_count  <= '0;
      count_written <= 1'b0;
      count_index   <= '0;
    end else begin
      count_written <= play_valid && play_pair == 4'd0;
      if (play_valid && play_pair == 4'd0) begin
        count_index     <= play_index;
        joined_count[0] <= run_count(joined_count[0], play_joined[1]);
        joined_count[1] <= run_count(joined_count[1], play_joined[0]);
        absent_count[0] <= run_count(absent_count[0], !play_joined[1]);
        absent_count[1] <= run_count(absent_count[1], !play_joined[0]);
      end
    end

  // window state by index: B joined, B absent, A joined, A absent over the
  // last 384 samples. clk_ctl reads an entry tens of samples after it was
  // written, and it is rewritten only 512 samples later.
  (* ram_style = "block" *)
  logic [3:0] window_ram [512];

  always_ff @(posedge clk_dp)
    if (count_written)
      window_ram[count_index[8:0]] <= {joined_count[1] >= 10'd384, absent_count[1] >= 10'd384,
                                       joined_count[0] >= 10'd384, absent_count[0] >= 10'd384};

  // block state at position 511, to clk_ctl
  logic        block_state_end;
  logic        block_state_ready;
  logic        block_state_seen;
  logic [26:0] block_state_data;

  assign block_state_end = count_written && count_index[8:0] == 9'd511;

  cdc_bus #(.WIDTH(27)) block_state_bus (
    .src_clk(clk_dp), .src_rst(hold_dp_crossing_rst),
    .src_valid(block_state_end),
    .src_data({count_index[31:9], joined_count[1][9], absent_count[1][9], joined_count[0][9], absent_count[0][9]}),
    .src_ready(block_state_ready),
    .dst_clk(clk_ctl), .dst_rst(hold_ctl_crossing_rst),
    .dst_valid(block_state_seen), .dst_data(block_state_data)
  );

  logic [1:0]       block_state_valid;
  logic [1:0][22:0] block_state_number;
  logic [1:0][3:0]  block_state;

  always_ff @(posedge clk_ctl)
    if (hold_ctl_crossing_rst) begin
      block_state_valid  <= '0;
      block_state_number <= '0;
      block_state        <= '0;
    end else if (block_state_seen) begin
      block_state_valid[block_state_data[4]]  <= 1'b1;
      block_state_number[block_state_data[4]] <= block_state_data[26:4];
      block_state[block_state_data[4]]        <= block_state_data[3:0];
    end

  // estimate of the index in play, refreshed by every timed answer of the
  // register port; it lags the index in clk_dp by at most one sample
  logic [31:0] now_estimate;
  logic [3:0]  now_phase;
  logic        commit_answer;
  logic        host_hold_answer;
  logic [31:0] answer_now;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      now_estimate <= '0;
      now_phase    <= '0;
    end else if (host_hold_answer || commit_answer) begin
      now_estimate <= answer_now;
      now_phase    <= '0;
    end else if (now_phase == 4'd11) begin
      now_estimate <= now_estimate + 32'd1;
      now_phase    <= '0;
    end else
      now_phase <= now_phase + 4'd1;

  // ------------------------------------------------------------ per-beam state

  bank_t [B-1:0]      bank;
  logic [B-1:0]       bank_commit;
  logic [B-1:0]       shadow_loaded;
  logic [B-1:0]       commit_lost;
  logic [B-1:0][3:0]  bank_age;
  logic [B-1:0]       hold_before, hold_after, hold_pending;

  // the state after the last accepted hold command, for the HOLD_ANY view in clk_dp
  assign hold_state = hold_after;
  logic [B-1:0]       commit_valid;
  logic [B-1:0]       symbol_pending;
  logic [B-1:0]       prepare_pending;
  logic               symbol_pending_any;
  logic               symbol_take, prepare_take, symbol_reading;
  logic [B-1:0][9:0]  symbol_arrival;

  logic [31:0] host_commit_index;
  logic [3:0]  symbol_beam;
  logic        symbol_reserve, symbol_release, symbol_free, symbol_resolve, symbol_commit_passed;
  logic        symbol_queue;
  logic        pop_request;
  logic [3:0]  pop_beam;
  logic [3:0]  scan_beam;
  logic        symbol_count_valid;
  logic [2:0]  symbol_count_kind;
  logic        next_reserve, next_release, next_free, next_resolve, next_commit_passed;
  logic        next_count_valid;
  logic [2:0]  next_count_kind;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      scan_beam <= '0;
    else
      scan_beam <= scan_beam == 4'(B - 1) ? 4'd0 : scan_beam + 4'd1;

  always_ff @(posedge clk_ctl)
    if (rst_ctl || init_active) begin
      bank          <= {B{FREE}};
      bank_commit   <= '0;
      bank_age      <= '0;
      hold_before   <= '1;
      hold_after    <= '1;
      hold_pending  <= '0;
      commit_valid  <= '0;
      swap_request  <= '0;
      swap_index    <= '0;
      commit_lost   <= '0;
      // the clearing writes zeros into every shadow bank before it ends
      shadow_loaded <= '1;
    end else
      for (int e = 0; e < B; e++) begin
        logic host_here, symbol_here, pop_here, lost_here;
        host_here   = host_beam == 4'(e);
        symbol_here = symbol_beam == 4'(e);
        pop_here    = pop_beam == 4'(e);
        // a crossing reset cancels the swap of a commit that may not have
        // happened yet, so the beam goes back to hold without a commit index
        lost_here   = hold_ctl_crossing_rst && bank[e] == OWNED && bank_commit[e];

        // bank
        if (lost_here)
          bank[e] <= FREE;
        else if (claim_beam[e]) begin
          bank[e]        <= REQUESTED;
          bank_commit[e] <= 1'b1;
          bank_age[e]    <= '0;
        end else if (reload_start && reload_pick == 4'(e)) begin
          bank[e]        <= WRITING;
          bank_commit[e] <= 1'b1;
        end else if (reload_release && reload_beam == 4'(e))
          bank[e] <= FREE;
        else if (host_accepted && host_here)
          bank[e] <= OWNED;
        else if (host_refused && host_here)
          bank[e] <= FREE;
        else if (response_event[e] && bank[e] == REQUESTED && !(host_waiting && host_here)) begin
          if (bank_commit[e] || late_seen[e] || refused_seen[e])
            bank[e] <= FREE;
          else
            bank[e] <= OWNED;
        end else if (symbol_reserve && symbol_here) begin
          bank[e]        <= WRITING;
          bank_commit[e] <= 1'b0;
        end else if (symbol_release && symbol_here)
          bank[e] <= FREE;
        else if (symbol_free && symbol_here)
          bank[e] <= FREE;
        else if (pop_request && pop_here) begin
          bank[e]     <= REQUESTED;
          bank_age[e] <= '0;
        end else if (scan_beam == 4'(e) && bank[e] == REQUESTED && !(host_waiting && host_here)) begin
          bank_age[e] <= bank_age[e] + 4'd1;
          if (bank_age[e] == 4'd15)
            bank[e] <= FREE;
        end

        // swap request toggles
        if (claim_beam[e] || (pop_request && pop_here))
          swap_request[e] <= !swap_request[e];
        if (queue_load[e] || claim_beam[e])
          swap_index[e] <= swap_index_value;

        // shadow bank contents
        // a refused or late commit leaves the shadow bank as it was, and a
        // staging write that cannot go through leaves it behind the staging
        // table, unless a reload will still read the row
        if ((host_accepted && host_here) || (commit_timeout && host_here) || (job_taken && job_beam == 4'(e))
            || (host_state == H_THROUGH && !through_allowed && host_here))
          shadow_loaded[e] <= 1'b0;
        else if (reload_release && reload_beam == 4'(e))
          shadow_loaded[e] <= 1'b1;

        if (lost_here)
          commit_lost[e] <= 1'b1;
        else if (host_accepted && host_here)
          commit_lost[e] <= 1'b0;

        // hold record
        if (lost_here) begin
          hold_before[e]  <= 1'b1;
          hold_after[e]   <= 1'b1;
          hold_pending[e] <= 1'b0;
        end else if (host_hold_accept && host_here) begin
          hold_before[e]  <= hold_after[e];
          hold_after[e]   <= host_hold_set;
          hold_pending[e] <= 1'b1;
        end else if (symbol_resolve && symbol_here) begin
          hold_before[e]  <= hold_after[e];
          hold_pending[e] <= 1'b0;
        end

        // commit index
        if (lost_here)
          commit_valid[e] <= 1'b0;
        else if (host_accepted && host_here)
          commit_valid[e] <= 1'b1;
        else if (symbol_commit_passed && symbol_here)
          commit_valid[e] <= 1'b0;
      end

  always_ff @(posedge clk_ctl)
    if (rst_ctl || init_active) begin
      symbol_pending  <= '0;
      symbol_arrival  <= '0;
      prepare_pending <= '0;
    end else
      for (int e = 0; e < B; e++) begin
        if (symbol_done[e]) begin
          symbol_pending[e] <= 1'b1;
          symbol_arrival[e] <= now_estimate[9:0];
        end else if (symbol_take && symbol_beam == 4'(e))
          symbol_pending[e] <= 1'b0;
        if (symbol_reserve && symbol_beam == 4'(e))
          prepare_pending[e] <= 1'b1;
        else if (prepare_take && symbol_beam == 4'(e))
          prepare_pending[e] <= 1'b0;
      end

  // a cycle late, which only delays a preparation behind a new decision;
  // a beam is ready, as prepare_pending will read, once its master copy
  // holds the seeds of its commit
  logic [B-1:0] prepare_ready;

  always_ff @(posedge clk_ctl) begin
    symbol_pending_any <= |symbol_pending && !rst_ctl;
    for (int e = 0; e < B; e++)
      prepare_ready[e] <= !rst_ctl && !init_active && !copy_pending[e]
                          && ((symbol_reserve && symbol_beam == 4'(e))
                              || (prepare_pending[e] && !(prepare_take && symbol_beam == 4'(e))));
  end

  // responses of updates count as applied or late
  always_comb begin
    for (int k = 0; k < 5; k++)
      count_set[k] = '0;
    for (int e = 0; e < B; e++)
      if (response_event[e] && bank[e] == REQUESTED && !bank_commit[e]) begin
        count_set[0][e] = !late_seen[e] && !refused_seen[e];
        count_set[4][e] = late_seen[e] || refused_seen[e];
      end else if (bank[e] == REQUESTED && !bank_commit[e] && scan_beam == 4'(e) && bank_age[e] == 4'd15)
        count_set[4][e] = 1'b1;
    if (symbol_count_valid)
      count_set[symbol_count_kind][symbol_beam] = 1'b1;
  end

  // ------------------------------------------------------------ symbol sequencer

  typedef enum logic [4:0] {
    S_SCAN, S_READ, S_PHASE, S_ENDS, S_CLASSIFY, S_SELECT, S_BOUNDS, S_COMPARE, S_WINDOW, S_TAG,
    S_DECIDE, S_APPLY, S_PREPARE, S_POWER, S_NORMALIZE_POWER, S_DIVIDE, S_NORMALIZE_STEP, S_QUEUE
  } symbol_state_t;

  symbol_state_t symbol_state;
  logic [5:0]    symbol_count;
  logic [9:0]    symbol_arrival_now;
  logic [57:0]   symbol_word;
  logic [31:0]   symbol_number;
  logic [31:0]   symbol_mask;
  logic [31:0]   symbol_base, symbol_start, symbol_end;
  logic [22:0]   symbol_block;
  logic [8:0]    symbol_phase;
  logic          start_after_hold, end_after_hold, start_after_commit;
  logic          seen_hold_pending, seen_hold_before, seen_hold_after;
  logic          seen_commit_valid, seen_bank_commit;
  logic          seen_tag_match;
  logic [8:0]    window_address;
  logic [3:0]    window_read, window_state;

  // the block RAM output is registered again in the fabric, as for the store
  always_ff @(posedge clk_ctl) begin
    window_read  <= window_ram[window_address];
    window_state <= window_read;
  end
  logic          links_agree;
  logic          decided_wait;
  logic [31:0]   base_new, base_old, start_new, end_new, end_old;
  logic          phase_kept;
  logic          commit_owned, new_fits, old_fits, ambiguous, frees_commit;
  bank_t         seen_bank;
  logic [36:0]   power_sum;
  logic [36:0]   power_norm;
  logic [5:0]    power_shift;
  logic [16:0]   remainder;
  logic [32:0]   step_product;
  logic [4:0]    divide_count;
  logic [5:0]    step_shift;
  logic [15:0]   symbol_mu;

  // job handed to the update stage
  logic          job_valid;
  logic [1:0]    job_pilot;
  logic [15:0]   job_gain;
  logic [16:0]   job_step;
  logic [6:0]    job_shift;
  logic [31:0]   job_mask;
  logic [8:0]    job_phase;

  always_ff @(posedge clk_ctl)
    symbol_word <= {back_any[61:36], back_any[31:0]};

  // counts 1 and 2 always advance, so the select of counts 2 and 3 is
  // registered from them
  always_ff @(posedge clk_ctl)
    for (int e = 0; e < B; e++)
      symbol_select[e] <= symbol_state == S_READ && (symbol_count == 6'd1 || symbol_count == 6'd2)
                          && symbol_beam == 4'(e) && !rst_ctl;

  assign symbol_take  = symbol_state == S_SCAN && symbol_pending[symbol_beam] && !init_active;

  // counts 0 and 1 of S_READ, registered from the state that leads to them
  always_ff @(posedge clk_ctl)
    symbol_reading <= !rst_ctl && ((symbol_state == S_SCAN && symbol_take)
                                   || (symbol_state == S_READ && symbol_count == 6'd0));
  assign prepare_take = symbol_state == S_SCAN && !symbol_pending_any && prepare_ready[symbol_beam] && !init_active;

  // reserved beams wait here, with their window and mask, for the update
  // arithmetic; decisions of later symbol-done events go first
  logic [31:0] prepare_base [16];
  logic [31:0] prepare_mask [16];

  always_ff @(posedge clk_ctl)
    if (symbol_reserve) begin
      prepare_base[symbol_beam] <= symbol_base;
      prepare_mask[symbol_beam] <= symbol_mask;
    end
  assign symbol_ho_address = symbol_state == S_READ && symbol_count == 6'd0 ? 7'd65 : 7'd64;
  // a queued update waits for a commit claim of the same cycle, so that one
  // index bus serves both
  assign symbol_queue = symbol_state == S_QUEUE && !job_valid && !claim_any && host_state != H_COMMIT_CLAIM;
  assign swap_index_value = claim_any ? host_commit_index : symbol_swap;

  // the swap index of a queued update is loaded a cycle later, from
  // registers, because it reaches a register next to every engine
  always_ff @(posedge clk_ctl)
    for (int e = 0; e < B; e++)
      queue_load[e] <= symbol_queue && symbol_beam == 4'(e) && !rst_ctl;

  logic hold_at_start, hold_at_end;
  logic bank_free_now, tag_match, waiting_on_host, host_deciding;
  logic [36:0] power_sum_next;
  logic [31:0] power_term;
  logic [31:0] power_mask;
  logic [17:0] divide_trial;

  assign hold_at_start = seen_hold_pending && !start_after_hold ? seen_hold_before : seen_hold_after;
  assign hold_at_end   = seen_hold_pending && !end_after_hold ? seen_hold_before : seen_hold_after;
  assign host_deciding = (host_beam == symbol_beam
                          && (host_state == H_DECODE || host_state == H_COMMIT_CLAIM || host_state == H_COMMIT_WAIT))
                         || (host_start && start_commit && reg_address[11:8] == symbol_beam);
  assign waiting_on_host = seen_bank_commit && (seen_bank == WRITING || seen_bank == REQUESTED);
  assign bank_free_now = seen_bank == FREE || (seen_bank == OWNED && !seen_bank_commit) || frees_commit;
  assign tag_match = seen_tag_match;

  // every link with an input in the mask joined over window and block, or
  // absent over both
  always_comb begin
    logic [3:0] state;
    logic       agree_a, agree_b;
    state   = block_state[symbol_block[0]];
    agree_a = (state[1] && window_state[1]) || (state[0] && window_state[0]);
    agree_b = (state[3] && window_state[3]) || (state[2] && window_state[2]);
    links_agree = block_state_valid[symbol_block[0]] && block_state_number[symbol_block[0]] == symbol_block
                  && (agree_a || symbol_mask[15:0] == 16'd0) && (agree_b || symbol_mask[31:16] == 16'd0);
  end
  assign power_sum_next = power_sum + {5'd0, power_term};
  assign divide_trial = {remainder, 1'b1} - {2'b00, power_norm[36:21]};

  always_comb begin
    next_reserve       = 1'b0;
    next_release       = 1'b0;
    next_free          = 1'b0;
    next_resolve       = 1'b0;
    next_commit_passed = 1'b0;
    next_count_valid   = 1'b0;
    next_count_kind    = 3'd0;
    telemetry_write      = init_active || symbol_state == S_BOUNDS;
    if (symbol_state == S_DECIDE && !waiting_on_host && !host_deciding) begin
      if (!ambiguous) begin
        next_resolve       = seen_hold_pending && end_after_hold;
        next_free          = (seen_bank == OWNED && !seen_bank_commit) || frees_commit;
        next_commit_passed = seen_commit_valid && start_after_commit;
      end
      next_count_valid = 1'b1;
      if (hold_at_start || hold_at_end)
        next_count_kind = 3'd1;
      else if (ambiguous || (seen_commit_valid && !start_after_commit))
        next_count_kind = 3'd2;
      else if (!bank_free_now)
        next_count_kind = 3'd4;
      else if (!tag_match)
        next_count_kind = 3'd3;
      else begin
        next_count_valid = 1'b0;
        next_reserve     = 1'b1;
        next_free        = 1'b0;
      end
    end
    if (symbol_state == S_POWER && symbol_count == 6'd35 && power_sum == '0) begin
      next_release     = 1'b1;
      next_count_valid = 1'b1;
      next_count_kind  = 3'd3;
    end
    if (symbol_state == S_NORMALIZE_STEP && symbol_mu == '0) begin
      next_release     = 1'b1;
      next_count_valid = 1'b1;
      next_count_kind  = 3'd3;
    end
  end

  // the decisions reach the beam state one cycle later, while symbol_beam
  // still names the same beam
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      symbol_reserve       <= 1'b0;
      symbol_release       <= 1'b0;
      symbol_free          <= 1'b0;
      symbol_resolve       <= 1'b0;
      symbol_commit_passed <= 1'b0;
      symbol_count_valid   <= 1'b0;
      symbol_count_kind    <= '0;
    end else begin
      symbol_reserve       <= next_reserve;
      symbol_release       <= next_release;
      symbol_free          <= next_free;
      symbol_resolve       <= next_resolve;
      symbol_commit_passed <= next_commit_passed;
      symbol_count_valid   <= next_count_valid;
      symbol_count_kind    <= next_count_kind;
    end

  assign telemetry_write_beam = init_active ? init_count[3:0] : symbol_beam;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      symbol_state      <= S_SCAN;
      symbol_beam       <= '0;
      symbol_count      <= '0;
      symbol_arrival_now <= '0;
      symbol_number     <= '0;
      symbol_mask       <= '0;
      symbol_phase      <= '0;
      symbol_base       <= '0;
      symbol_start      <= '0;
      symbol_end        <= '0;
      symbol_swap       <= '0;
      symbol_block      <= '0;
      window_address    <= '0;
      start_after_hold  <= 1'b0;
      end_after_hold    <= 1'b0;
      start_after_commit <= 1'b0;
      power_sum         <= '0;
      power_term        <= '0;
      power_mask        <= '0;
      power_norm        <= '0;
      power_shift       <= '0;
      remainder         <= '0;
      step_product      <= '0;
      divide_count      <= '0;
      step_shift        <= '0;
      symbol_mu         <= '0;
      power_address     <= '0;
      telemetry_symbol  <= '0;
      telemetry_z_i     <= '0;
      telemetry_z_q     <= '0;
      job_valid         <= 1'b0;
      job_beam          <= '0;
      job_pilot         <= '0;
      job_gain          <= '0;
      job_step          <= '0;
      job_shift         <= '0;
      job_mask          <= '0;
      job_phase         <= '0;
    end else begin
      if (job_taken)
        job_valid <= 1'b0;

      case (symbol_state)
        // the fields of a preparation are taken in every scan cycle, because
        // nothing reads them before S_PREPARE or S_READ sets them again
        S_SCAN: begin
          symbol_arrival_now <= symbol_arrival[symbol_beam];
          symbol_base        <= prepare_base[symbol_beam];
          symbol_mask        <= prepare_mask[symbol_beam];
          symbol_mu          <= working_step[symbol_beam];
          if (symbol_take) begin
            symbol_count <= '0;
            symbol_state <= S_READ;
          end else if (prepare_take)
            symbol_state <= S_PREPARE;
          else if (!init_active)
            symbol_beam <= symbol_beam == 4'(B - 1) ? 4'd0 : symbol_beam + 4'd1;
        end

        // word 65 reaches symbol_word four cycles after its address, word 64 five
        // the update stage issues no read in counts 0 and 1, and count 0
        // waits out a read issued just before, so the two never select the
        // same cycle
        S_READ: begin
          if (symbol_count != 6'd0 || !issue_valid[0])
            symbol_count <= symbol_count + 6'd1;
          if (symbol_count == 6'd4) begin
            symbol_number <= {9'd0, symbol_word[54:32]};
            symbol_mask   <= symbol_word[31:0];
          end
          if (symbol_count == 6'd5) begin
            telemetry_z_i <= {{6{symbol_word[57]}}, symbol_word[57:32]};
            telemetry_z_q <= {{6{symbol_word[25]}}, symbol_word[25:0]};
            symbol_state  <= S_PHASE;
          end
        end

        // while a commit owns the bank, the handover may have been measured
        // with the code phase before it or after it. A swap that changes the
        // phase breaks the window it falls in, so a window of the new phase
        // starts at or after the commit index and one of the old phase ends
        // before it; the arrival time separates the two only for steps of
        // 384 samples or more
        S_PHASE: begin
          base_new         <= {symbol_number[22:0], working_phase[symbol_beam]};
          base_old         <= {symbol_number[22:0], previous_phase[symbol_beam]};
          phase_kept       <= working_phase[symbol_beam] == previous_phase[symbol_beam];
          commit_owned     <= bank[symbol_beam] == OWNED && bank_commit[symbol_beam];
          telemetry_symbol <= symbol_number;
          symbol_state     <= S_ENDS;
        end

        S_ENDS: begin
          start_new    <= base_new + OFFSET_D;
          end_new      <= base_new + 32'd511;
          end_old      <= base_old + 32'd511;
          symbol_state <= S_CLASSIFY;
        end

        S_CLASSIFY: begin
          new_fits     <= in_arrival(symbol_arrival_now - end_new[9:0])
                          && at_or_after(phase_kept ? end_new : start_new, commit_index[symbol_beam]);
          old_fits     <= in_arrival(symbol_arrival_now - end_old[9:0])
                          && !at_or_after(end_old, commit_index[symbol_beam]);
          symbol_state <= S_SELECT;
        end

        S_SELECT: begin
          ambiguous    <= commit_owned && new_fits == old_fits;
          frees_commit <= commit_owned && new_fits && !old_fits;
          symbol_base  <= commit_owned && old_fits && !new_fits ? base_old : base_new;
          symbol_phase <= commit_owned && old_fits && !new_fits ? base_old[8:0] : base_new[8:0];
          symbol_state <= S_BOUNDS;
        end

        S_BOUNDS: begin
          window_address <= symbol_base[8:0] + 9'd511;
          symbol_start <= symbol_base + OFFSET_D;
          symbol_end   <= symbol_base + 32'd511;
          symbol_swap  <= symbol_base + 32'd512 + OFFSET_D;
          symbol_state <= S_COMPARE;
        end

        S_COMPARE: begin
          seen_hold_pending  <= hold_pending[symbol_beam];
          seen_hold_before   <= hold_before[symbol_beam];
          seen_hold_after    <= hold_after[symbol_beam];
          seen_commit_valid  <= commit_valid[symbol_beam];
          seen_bank          <= bank_t'(bank[symbol_beam]);
          seen_bank_commit   <= bank_commit[symbol_beam];
          start_after_hold   <= at_or_after(symbol_start, hold_index[symbol_beam]);
          end_after_hold     <= at_or_after(symbol_end, hold_index[symbol_beam]);
          start_after_commit <= at_or_after(symbol_start, commit_index[symbol_beam]);
          symbol_block       <= 23'((symbol_base + 32'd256) >> 9) - 23'd1;
          symbol_state       <= S_WINDOW;
        end

        S_WINDOW: symbol_state <= S_TAG;

        S_TAG: begin
          seen_tag_match <= power_tag_valid[symbol_block[0]] && power_tag_block[symbol_block[0]] == symbol_block
                            && links_agree;
          symbol_state   <= S_DECIDE;
        end

        S_DECIDE: begin
          decided_wait <= waiting_on_host || host_deciding;
          symbol_state <= S_APPLY;
        end

        // the decision reaches the beam state in this cycle; a commit of
        // this beam in progress decides the outcome, so wait for it and
        // compare again with the index and phase it leaves
        S_APPLY:
          if (decided_wait)
            symbol_state <= S_PHASE;
          else
            symbol_state <= S_SCAN;

        // the update of a reserved beam is prepared once no symbol-done
        // waits for its decision
        S_PREPARE: begin
          symbol_swap   <= symbol_base + 32'd512 + OFFSET_D;
          symbol_block  <= 23'((symbol_base + 32'd256) >> 9) - 23'd1;
          symbol_phase  <= symbol_base[8:0];
          symbol_number <= {9'd0, symbol_base[31:9]};
          power_sum     <= '0;
          power_mask    <= symbol_mask;
          symbol_count  <= '0;
          symbol_state  <= S_POWER;
        end

        // power of input s arrives two cycles after its address and is
        // added in the third
        S_POWER: begin
          symbol_count  <= symbol_count + 6'd1;
          power_address <= {symbol_block[0], symbol_count[4:0]};
          if (symbol_count >= 6'd2) begin
            power_term <= power_mask[0] ? power_data : 32'd0;
            power_mask <= power_mask >> 1;
          end
          if (symbol_count >= 6'd3 && symbol_count < 6'd35)
            power_sum <= power_sum_next;
          if (symbol_count == 6'd35) begin
            power_norm   <= power_sum;
            power_shift  <= '0;
            if (power_sum == '0)
              symbol_state <= S_SCAN;
            else
              symbol_state <= S_NORMALIZE_POWER;
          end
        end

        S_NORMALIZE_POWER:
          if (power_norm[36:29] == 8'd0) begin
            power_norm  <= power_norm << 8;
            power_shift <= power_shift + 6'd8;
          end else if (!power_norm[36]) begin
            power_norm  <= power_norm << 1;
            power_shift <= power_shift + 6'd1;
          end else begin
            remainder    <= 17'h7fff;
            step_product <= '0;
            divide_count <= '0;
            symbol_state <= S_DIVIDE;
          end

        // reciprocal of the mantissa one quotient bit a cycle, multiplied
        // into MU as the bits appear
        S_DIVIDE: begin
          if (!divide_trial[17]) begin
            remainder    <= divide_trial[16:0];
            step_product <= {step_product[31:0], 1'b0} + 33'(symbol_mu);
          end else begin
            remainder    <= {remainder[15:0], 1'b1};
            step_product <= {step_product[31:0], 1'b0};
          end
          divide_count <= divide_count + 5'd1;
          if (divide_count == 5'd16) begin
            step_shift   <= '0;
            symbol_state <= S_NORMALIZE_STEP;
          end
        end

        S_NORMALIZE_STEP:
          if (symbol_mu == '0)
            symbol_state <= S_SCAN;
          else if (step_product[32:25] == 8'd0) begin
            step_product <= step_product << 8;
            step_shift   <= step_shift + 6'd8;
          end else if (!step_product[32]) begin
            step_product <= step_product << 1;
            step_shift   <= step_shift + 6'd1;
          end else
            symbol_state <= S_QUEUE;

        S_QUEUE:
          if (symbol_queue) begin
            job_valid    <= 1'b1;
            job_beam     <= symbol_beam;
            job_pilot    <= 2'(working_pattern[symbol_beam] >> {symbol_number[3:0], 1'b0});
            job_gain     <= working_gain[symbol_beam];
            job_step     <= step_product[32:16];
            job_shift    <= 7'd36 - 7'(power_shift) + 7'(step_shift);
            job_mask     <= symbol_mask;
            job_phase    <= symbol_phase;
            symbol_state <= S_SCAN;
          end

        default: symbol_state <= S_SCAN;
      endcase
    end

  // ------------------------------------------------------------ update stage

  typedef enum logic [1:0] {U_IDLE, U_HEAD, U_INPUTS, U_CODE} update_state_t;

  update_state_t update_state;
  logic [3:0]    update_beam;
  logic [31:0]   update_mask;
  logic [8:0]    update_phase;
  logic [4:0]    input_count;
  logic [4:0]    code_count;
  logic          head_count;
  logic          update_slot;
  logic [15:0]   slot_gain  [2];
  logic [1:0]    slot_pilot [2];
  logic [16:0]   slot_step  [2];
  logic [6:0]    slot_shift [2];
  logic [5:0]    slot_pushes [2];

  logic          host_read_claim;
  logic [RAM_BITS-1:0]   host_read_address;
  logic          back_read;
  logic [RAM_BITS-1:0]   back_read_address;
  logic          issue;
  logic          issue_second;
  logic          code_read;
  logic          code_read_pending;
  logic          code_read_landing;
  logic [3:0]    code_read_index;
  logic [3:0]    code_landing_index;
  logic          code_word_valid;
  logic [3:0]    code_word_index;
  logic [31:0]   code_word;
  logic          code_push;
  logic [3:0]    issue_beam [5];
  logic [4:0]    issue_input [5];
  logic          issue_slot [5];
  logic [31:0]   issue_w_i [3];
  logic [31:0]   issue_w_q [3];

  // shadow write queue
  localparam int QUEUE_DEPTH = 32;
  logic [46:0]   queue_ram [QUEUE_DEPTH];
  logic [4:0]    queue_write_pointer, queue_read_pointer;
  logic [5:0]    queue_count;
  logic          queue_push;
  logic [46:0]   queue_push_data;
  logic          queue_pop;
  logic [46:0]   queue_head;
  logic          queue_room;

  logic          tail_push;
  logic          tail_slot;
  logic [45:0]   tail_push_data;
  logic          head_push;
  logic [45:0]   head_push_data;
  logic          push_slot;

  // a cycle late, so one word more than 20 can be queued
  always_ff @(posedge clk_ctl)
    queue_room <= queue_count < 6'd20;
  assign back_read  = !host_read_claim && !init_active;
  assign issue      = update_state == U_INPUTS && !issue_second && back_read && queue_room && !symbol_reading;
  assign code_read  = (update_state == U_CODE || (update_state == U_INPUTS && issue_second))
                      && code_count != 5'd16 && back_read && !code_read_pending && !code_read_landing
                      && (!code_word_valid || code_push) && queue_room;
  assign back_read_address = issue ? MASTER_BASE + RAM_BITS'({update_beam, input_count})
                                   : CODE_BASE + RAM_BITS'({update_beam, code_count[3:0]});
  assign job_taken  = update_state == U_IDLE && job_valid;

  assign back_ho_active  = issue || issue_second;
  assign back_ho_beam    = update_beam;
  assign back_ho_address = issue_second ? {1'b0, issue_input[0], 1'b1} : {1'b0, input_count, 1'b0};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      update_state      <= U_IDLE;
      update_beam       <= '0;
      update_mask       <= '0;
      update_phase      <= '0;
      input_count       <= '0;
      code_count        <= '0;
      head_count        <= 1'b0;
      update_slot       <= 1'b0;
      issue_second      <= 1'b0;
      code_read_pending <= 1'b0;
      code_read_landing <= 1'b0;
      code_landing_index <= '0;
      code_read_index   <= '0;
      code_word_valid   <= 1'b0;
      code_word_index   <= '0;
      code_word         <= '0;
      slot_pushes[0]    <= '0;
      slot_pushes[1]    <= '0;
    end else begin
      issue_second      <= issue;
      code_read_pending  <= code_read;
      code_read_index    <= code_count[3:0];
      code_read_landing  <= code_read_pending;
      code_landing_index <= code_read_index;

      if (code_read_landing) begin
        code_word_valid <= 1'b1;
        code_word_index <= code_landing_index;
        code_word       <= ram_low_q;
      end else if (code_push)
        code_word_valid <= 1'b0;

      if (code_read)
        code_count <= code_count + 5'd1;

      for (int k = 0; k < 2; k++)
        if ((tail_push && tail_slot == k[0]) || (head_push && update_slot == k[0]))
          slot_pushes[k] <= slot_pushes[k] + 6'd1;

      case (update_state)
        U_IDLE:
          if (job_valid) begin
            update_beam  <= job_beam;
            update_mask  <= job_mask;
            update_phase <= job_phase;
            update_slot  <= !update_slot;
            slot_gain[!update_slot]   <= job_gain;
            slot_pilot[!update_slot]  <= job_pilot;
            slot_step[!update_slot]   <= job_step;
            slot_shift[!update_slot]  <= job_shift;
            slot_pushes[!update_slot] <= '0;
            input_count  <= '0;
            code_count   <= '0;
            head_count   <= 1'b0;
            update_state <= U_HEAD;
          end

        U_HEAD:
          if (head_push) begin
            head_count <= 1'b1;
            if (head_count)
              update_state <= U_INPUTS;
          end

        U_INPUTS:
          if (issue) begin
            input_count <= input_count + 5'd1;
            if (input_count == 5'd31)
              update_state <= U_CODE;
          end

        U_CODE:
          if (code_count == 5'd16 && !code_read_pending && !code_read_landing && !code_word_valid && !issue_second)
            update_state <= U_IDLE;

        default: update_state <= U_IDLE;
      endcase
    end

  // head words and code words, deferred while the tail pushes a weight
  always_comb begin
    head_push      = 1'b0;
    head_push_data = '0;
    code_push      = 1'b0;
    if (!tail_push) begin
      if (update_state == U_HEAD) begin
        head_push      = 1'b1;
        head_push_data = head_count ? {update_beam, 6'd49, 27'd0, update_phase}
                                    : {update_beam, 6'd48, 4'd0, update_mask};
      end else if (code_word_valid) begin
        head_push      = 1'b1;
        code_push      = 1'b1;
        head_push_data = {update_beam, 2'b10, code_word_index, 4'd0, code_word};
      end
    end
  end

  // issue pipeline: handover words arrive four and five cycles after issue

  always_ff @(posedge clk_ctl) begin
    issue_valid    <= rst_ctl ? '0 : {issue_valid[3:0], issue};
    issue_beam[0]  <= update_beam;
    issue_input[0] <= input_count;
    issue_slot[0]  <= update_slot;
    for (int i = 1; i < 5; i++) begin
      issue_beam[i]  <= issue_beam[i-1];
      issue_input[i] <= issue_input[i-1];
      issue_slot[i]  <= issue_slot[i-1];
    end
    issue_w_i[0] <= ram_high_q;
    issue_w_q[0] <= ram_low_q;
    for (int i = 1; i < 3; i++) begin
      issue_w_i[i] <= issue_w_i[i-1];
      issue_w_q[i] <= issue_w_q[i-1];
    end
  end

  logic [71:0] back_word;
  logic [71:0] q_word;

  always_comb
    for (int e = 0; e < B; e++)
      back_select[e] = (issue_valid[1] && issue_beam[1] == 4'(e)) || (issue_valid[2] && issue_beam[2] == 4'(e));

  always_ff @(posedge clk_ctl) begin
    back_word <= back_any;
    if (issue_valid[3])
      q_word <= back_word;
  end

  // pilot removal and rail selection
  logic               a_valid;
  logic [3:0]         a_beam;
  logic [4:0]         a_input;
  logic               a_slot;
  logic signed [26:0] a_p_i, a_p_q;
  logic [1:0]         a_pilot;
  logic signed [35:0] a_q_i, a_q_q;
  logic signed [31:0] a_w_i, a_w_q;
  logic signed [26:0] p_i, p_q;

  assign p_i = back_word[62:36];
  assign p_q = back_word[26:0];

  always_ff @(posedge clk_ctl)
    a_valid <= issue_valid[4] && !rst_ctl;

  always_ff @(posedge clk_ctl)
    if (issue_valid[4]) begin
      a_beam  <= issue_beam[4];
      a_input <= issue_input[4];
      a_slot  <= issue_slot[4];
      a_q_i   <= q_word[71:36];
      a_q_q   <= q_word[35:0];
      a_w_i   <= issue_w_i[2];
      a_w_q   <= issue_w_q[2];
      a_p_i   <= p_i;
      a_p_q   <= p_q;
      a_pilot <= slot_pilot[issue_slot[4]];
    end

  logic         rail_q;
  logic         feed_valid;
  logic [10:0]  feed_tag;

  always_ff @(posedge clk_ctl)
    rail_q <= a_valid && !rst_ctl;

  assign feed_valid = a_valid || rail_q;
  assign feed_tag   = {rail_q, a_slot, a_beam, a_input};

  // t = conj(d) p one rail a cycle: d = j takes (p_Q, -p_I), d = -1 negates
  // both, d = -j takes (-p_Q, p_I)
  logic signed [26:0] rail_p, feed_t;
  logic               rail_negate;

  assign rail_p      = rail_q ^ a_pilot[0] ? a_p_q : a_p_i;
  assign rail_negate = rail_q ? a_pilot[0] ^ a_pilot[1] : a_pilot[1];
  assign feed_t      = rail_negate ? -rail_p : rail_p;

  logic               out_valid;
  logic [10:0]        out_tag;
  logic signed [31:0] out_master;
  logic signed [17:0] out_engine;

  adaptation_update #(.TAG_WIDTH(11)) update (
    .clk(clk_ctl),
    .in_valid(feed_valid),
    .in_tag(feed_tag),
    .gain(slot_gain[a_slot]),
    .t(feed_t),
    .q(rail_q ? a_q_q : a_q_i),
    .w(rail_q ? a_w_q : a_w_i),
    .step(slot_step[a_slot]),
    .shift(slot_shift[a_slot]),
    .out_valid(out_valid),
    .out_tag(out_tag),
    .out_master(out_master),
    .out_engine(out_engine)
  );

  logic        tail_master_valid;
  logic [31:0] tail_master_i;
  logic [17:0] tail_engine_i;
  logic        back_write;
  logic [RAM_BITS-1:0] back_write_address;

  always_ff @(posedge clk_ctl)
    if (out_valid && !out_tag[10]) begin
      tail_master_i <= out_master;
      tail_engine_i <= out_engine;
    end

  assign tail_master_valid  = out_valid && out_tag[10];
  assign back_write         = tail_master_valid;
  assign back_write_address = MASTER_BASE + RAM_BITS'(out_tag[8:0]);
  assign tail_push          = tail_master_valid;
  assign tail_slot          = out_tag[9];
  assign tail_push_data     = {out_tag[8:5], 1'b0, out_tag[4:0], tail_engine_i, out_engine};

  // queue to the shadow bus; the fiftieth word of a job carries the swap
  assign push_slot       = tail_push ? tail_slot : update_slot;
  assign queue_push      = tail_push || head_push;
  assign queue_push_data = {slot_pushes[push_slot] == 6'd49, tail_push ? tail_push_data : head_push_data};
  assign queue_head      = queue_ram[queue_read_pointer];

  always_ff @(posedge clk_ctl)
    if (queue_push)
      queue_ram[queue_write_pointer] <= queue_push_data;

  logic        pop_last;
  logic [3:0]  pop_last_beam;

  // shadow reload, write-through and init words go before the queue
  logic        zero_push;
  logic        direct_push;

  assign direct_push = zero_push || reload_push || host_through;
  assign queue_pop   = !direct_push && queue_count != '0;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      pop_last            <= 1'b0;
      pop_last_beam       <= '0;
    end else begin
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 5'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 5'd1;
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_pop);
      pop_last    <= queue_pop && queue_head[46];
      if (queue_pop && queue_head[46])
        pop_last_beam <= queue_head[45:42];
    end

  // the swap toggle follows one cycle after the last word has left the
  // engine register, so the engine always holds the whole bank first
  logic pop_last_delayed;

  always_ff @(posedge clk_ctl) begin
    pop_last_delayed <= pop_last && !rst_ctl;
    pop_beam         <= pop_last_beam;
  end

  assign pop_request = pop_last_delayed;

  // shadow bus, one register per engine
  logic        bus_write;
  logic [3:0]  bus_beam;
  logic [5:0]  bus_address;
  logic [35:0] bus_data;
  logic [3:0]  zero_beam;
  logic [5:0]  zero_word;

  assign bus_write   = direct_push || queue_pop;
  assign bus_beam    = zero_push ? zero_beam : reload_push ? reload_beam : host_through ? host_beam : queue_head[45:42];
  assign bus_address = zero_push ? zero_word : reload_push ? reload_push_address
                     : host_through ? through_address : queue_head[41:36];
  assign bus_data    = zero_push ? 36'd0 : reload_push ? reload_push_data
                     : host_through ? through_data : queue_head[35:0];

  // keep stops synthesis from merging the copies back into one register,
  // whose address and data nets then span every engine on the die
  (* keep *)
  always_ff @(posedge clk_ctl)
    for (int e = 0; e < B; e++) begin
      sh_write[e]   <= bus_write && bus_beam == 4'(e) && !rst_ctl;
      sh_address[e] <= bus_address;
      sh_data[e]    <= bus_data;
    end

  // ------------------------------------------------------------ shadow reload

  // every free bank that does not hold the staging table is rewritten from
  // it, one word in every cycle that the update stage leaves the read port
  // free. It pauses while a staging write of the register port is on its
  // way, so that the register port can send the new word of a row already
  // read after the old one, and a row not yet read is read with its new
  // value. The clearing after a clk_ctl reset writes zeros into every
  // shadow bank instead.
  logic        reload_active;
  logic [5:0]  reload_row;
  logic        reload_issue;
  logic [B-1:0] reload_wanted;
  logic        host_through_coming;
  logic [1:0]  reload_stage_valid;
  logic [5:0]  reload_stage_row [2];
  logic [35:0] reload_stage_word [2];
  logic        zero_active;

  always_comb
    for (int e = 0; e < B; e++)
      reload_wanted[e] = bank[e] == FREE && !shadow_loaded[e] && !claim_beam[e]
                         && !(symbol_beam == 4'(e) && (symbol_state != S_SCAN || symbol_reserve));

  always_comb begin
    reload_chosen = '0;
    for (int e = B - 1; e >= 0; e--)
      if (reload_wanted[e])
        reload_chosen = 4'(e);
  end

  // the choice is registered and taken a cycle later if the bank is still
  // free and not loaded
  assign reload_choose = !reload_active && !reload_claim && !init_active && !hold_ctl_crossing_rst && |reload_wanted;
  // nothing but the reload itself can take a free bank that is not loaded
  // between the choice and its start, because the choice skips a beam
  // that the sequencer is deciding
  assign reload_start  = reload_claim;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reload_claim <= 1'b0;
      reload_pick  <= '0;
    end else begin
      reload_claim <= reload_choose;
      reload_pick  <= reload_chosen;
    end
  // rows 48 and 49 have bits 5 and 4 set, and row 50 ends the reload
  assign reload_staged  = reload_row[5] && reload_row[4];
  assign reload_issue   = reload_active && !(reload_staged && reload_row[1]) && !host_through_coming
                          && (reload_staged || (!host_read_claim && reload_free));
  assign host_through_coming = host_state == H_SEED_DATA || host_state == H_RAM_WRITE || host_state == H_STAGED
                               || host_state == H_THROUGH || (host_state == H_DECODE && host_write);
  assign reload_read    = reload_issue && !reload_staged;

  // cycles in which the update stage never reads: while it is idle or
  // sends its head words, and the second cycle of an input once all code
  // words have been read
  assign reload_free = update_state == U_IDLE || update_state == U_HEAD
                       || (update_state == U_INPUTS && issue_second && code_count == 5'd16);
  assign reload_read_address = reload_row[5] ? CODE_BASE + RAM_BITS'({reload_beam, reload_row[3:0]})
                                             : RAM_BITS'({reload_beam, reload_row[4:0]});
  // the bank is released a cycle after the last word has gone out
  always_ff @(posedge clk_ctl)
    reload_release <= reload_push && reload_push_address == 6'd49 && !rst_ctl;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reload_active      <= 1'b0;
      reload_beam        <= '0;
      reload_row         <= '0;
      reload_stage_valid <= '0;
      reload_push        <= 1'b0;
    end else begin
      if (reload_start) begin
        reload_active <= 1'b1;
        reload_beam   <= reload_pick;
        reload_row    <= '0;
      end else begin
        if (reload_issue)
          reload_row <= reload_row + 6'd1;
        if (reload_release)
          reload_active <= 1'b0;
      end

      // rows 48 and 49 are the staged mask and phase, taken when issued
      reload_stage_valid <= {reload_stage_valid[0], reload_issue};
      reload_push        <= reload_stage_valid[1];
    end

  always_ff @(posedge clk_ctl) begin
    reload_stage_row[0]  <= reload_row;
    reload_stage_word[0] <= reload_row[0] ? {27'd0, staging_phase[reload_beam]} : {4'd0, staging_mask[reload_beam]};
    reload_stage_row[1]  <= reload_stage_row[0];
    reload_stage_word[1] <= reload_stage_word[0];
    reload_push_address  <= reload_stage_row[1];
    reload_push_data     <= reload_stage_row[1] < 6'd32 ? {engine_weight(ram_high_q), engine_weight(ram_low_q)}
                          : reload_stage_row[1] < 6'd48 ? {4'd0, ram_high_q}
                          : reload_stage_word[1];
  end

  // zeros into every shadow bank while the tables clear; 50 words a beam
  // end well before the clearing does
  assign zero_push = zero_active && init_active && init_count >= 11'd32;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      zero_active <= 1'b1;
      zero_beam   <= '0;
      zero_word   <= '0;
    end else if (zero_push) begin
      if (zero_word == 6'd49) begin
        zero_word <= '0;
        zero_beam <= zero_beam + 4'd1;
        if (zero_beam == 4'(B - 1))
          zero_active <= 1'b0;
      end else
        zero_word <= zero_word + 6'd1;
    end

  // ------------------------------------------------------------ master copy

  // an accepted commit copies the seeds into the master copy and the staged
  // code into the working code, only while the update stage is idle and the
  // register port waits for a request; until then master reads of the beam
  // return the seeds, and its seed and code writes are refused
  logic        copy_active;
  logic [3:0]  copy_beam;
  logic [5:0]  copy_row;
  logic [1:0]  copy_stage_valid;
  logic [5:0]  copy_stage_row [2];
  logic [3:0]  copy_pick;
  logic [4:0]  update_busy;
  logic        update_quiet;

  // the tail writes come about 20 cycles after the last read of a job
  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      update_busy <= '1;
    else if (update_state != U_IDLE || job_valid || issue || code_read)
      update_busy <= '1;
    else if (update_busy != '0)
      update_busy <= update_busy - 5'd1;

  assign update_quiet = update_busy == '0 && update_state == U_IDLE && !job_valid;

  always_comb begin
    copy_pick = '0;
    for (int e = B - 1; e >= 0; e--)
      if (copy_pending[e])
        copy_pick = 4'(e);
  end

  assign copy_issue = copy_active && !(copy_row[5] && copy_row[4]) && update_quiet && host_state == H_IDLE
                      && !reload_active && !init_active;
  assign copy_read_address = copy_row[5] ? CODE_BASE + RAM_BITS'({copy_beam, copy_row[3:0]})
                                         : RAM_BITS'({copy_beam, copy_row[4:0]});
  assign copy_write = copy_stage_valid[1];
  assign copy_code  = copy_stage_row[1][5];
  assign copy_write_address = copy_code ? CODE_BASE + RAM_BITS'({copy_beam, copy_stage_row[1][3:0]})
                                        : MASTER_BASE + RAM_BITS'({copy_beam, copy_stage_row[1][4:0]});

  always_ff @(posedge clk_ctl)
    if (rst_ctl || init_active) begin
      copy_pending     <= '0;
      copy_active      <= 1'b0;
      copy_beam        <= '0;
      copy_row         <= '0;
      copy_stage_valid <= '0;
    end else begin
      copy_stage_valid <= {copy_stage_valid[0], copy_issue};
      if (!copy_active && |copy_pending) begin
        copy_active <= 1'b1;
        copy_beam   <= copy_pick;
        copy_row    <= '0;
      end else if (copy_issue)
        copy_row <= copy_row + 6'd1;
      if (copy_write && copy_stage_row[1] == 6'd47) begin
        copy_active           <= 1'b0;
        copy_pending[copy_beam] <= 1'b0;
      end
      if (host_accepted)
        copy_pending[host_beam] <= 1'b1;
    end

  always_ff @(posedge clk_ctl) begin
    copy_stage_row[0] <= copy_row;
    copy_stage_row[1] <= copy_stage_row[0];
  end

  // ------------------------------------------------------------ register port

  logic [7:0]  host_offset;
  logic [6:0]  host_timer;
  logic [RAM_BITS-1:0] host_ram_address;
  logic [1:0]  host_ram_lanes;
  logic        host_ram_write_claim;
  logic [31:0] host_read_value;
  logic        host_response;
  logic        commit_late, commit_refused;
  logic [31:0] commit_now;
  logic        hold_result_late, hold_change;
  logic [31:0] hold_result_now;
  logic        through_wait;

  assign host_start   = reg_valid && !reg_ready && host_state == H_IDLE;
  assign start_commit = reg_write && reg_address[7:0] == 8'h1a && reg_address[11:8] < 4'(B);

  // read port: the register port, then the shadow reload, then the update
  // stage, then the master copy in idle cycles
  assign host_read_claim   = host_state == H_RAM_READ || host_state == H_SEED_READ;
  assign host_read_address = host_ram_address;
  assign ram_read_address  = host_read_claim ? host_read_address
                           : reload_read ? reload_read_address
                           : copy_issue ? copy_read_address
                           : back_read_address;

  // write port: init, then the update tail, then the master copy, then the
  // register port
  assign ram_write_address = init_active ? RAM_BITS'(init_count)
                           : back_write ? back_write_address
                           : copy_write ? copy_write_address
                           : host_ram_address;
  assign ram_high_write = init_active || back_write || (copy_write && !copy_code)
                          || (host_ram_write_claim && host_ram_lanes[1]);
  assign ram_low_write  = init_active || back_write || copy_write
                          || (host_ram_write_claim && host_ram_lanes[0]);
  assign ram_high_data  = init_active ? 32'd0 : back_write ? tail_master_i : copy_write ? ram_high_q : host_data;
  assign ram_low_data   = init_active ? 32'd0 : back_write ? out_master
                          : copy_write ? (copy_code ? ram_high_q : ram_low_q) : host_data;
  assign host_ram_write_claim = host_state == H_RAM_WRITE && !back_write && !copy_write;

  // staging and working tables
  assign table_write_beam   = init_active ? init_count[3:0] : host_beam;
  assign staging_write      = init_active ? 5'h1f
                            : host_state == H_DECODE && host_write && host_offset[7:3] == 5'h02 && host_beam < 4'(B)
                              ? 5'(1 << host_offset[2:0]) : 5'd0;
  assign staging_write_data = init_active ? 32'd0 : host_data;
  assign working_write      = init_active || host_accepted;

  assign host_counter_read    = host_state == H_COUNTER;
  assign host_counter_address = {3'(host_offset - 8'h21), host_beam};

  assign hold_request       = host_state == H_HOLD;
  assign hold_request_index = host_data;

  always_comb begin
    host_read_value = '0;
    case (host_offset)
      8'h10: host_read_value = 32'(staging_phase[host_beam]);
      8'h11: host_read_value = staging_pattern[host_beam];
      8'h12: host_read_value = 32'(staging_gain[host_beam]);
      8'h13: host_read_value = 32'(staging_step[host_beam]);
      8'h14: host_read_value = staging_mask[host_beam];
      8'h18: host_read_value = hold_read_index[host_beam];
      8'h1a: host_read_value = commit_index[host_beam];
      8'h20: host_read_value = {24'd0, bank_commit[host_beam], 1'b0, bank[host_beam],
                                commit_lost[host_beam], commit_valid[host_beam],
                                hold_pending[host_beam], hold_after[host_beam]};
      8'h26: host_read_value = last_symbol[host_beam];
      8'h27: host_read_value = last_z_i[host_beam];
      8'h28: host_read_value = last_z_q[host_beam];
      default: host_read_value = '0;
    endcase
  end

  logic [31:0] table_value;

  always_ff @(posedge clk_ctl)
    table_value <= host_read_value;

  // a commit needs the staging table already in the shadow bank, so it only
  // toggles the request
  logic commit_allowed;

  assign commit_allowed = hold_after[reg_address[11:8]] && bank[reg_address[11:8]] == FREE
                          && shadow_loaded[reg_address[11:8]] && !init_active
                          && !(symbol_reserve && symbol_beam == reg_address[11:8]);

  always_ff @(posedge clk_ctl)
    for (int e = 0; e < B; e++)
      claim_beam[e] <= host_state == H_COMMIT_CLAIM && host_beam == 4'(e) && !rst_ctl;

  always_ff @(posedge clk_ctl)
    claim_any <= host_state == H_COMMIT_CLAIM && !rst_ctl;

  // a staging write goes through to the shadow bank while the bank is free
  // and holds the rest of the staging table, or when the reload of the bank
  // has already read the row; it waits for the reload words still on their
  // way. The test is taken a cycle early, while the reload is already paused.
  always_ff @(posedge clk_ctl)
    through_allowed <= (bank[host_beam] == FREE && shadow_loaded[host_beam])
                       || (reload_active && reload_beam == host_beam && through_address < reload_row);

  assign through_wait = reload_push || reload_stage_valid != '0;
  assign host_through = host_state == H_THROUGH && through_allowed && !through_wait;

  assign host_waiting     = host_state == H_COMMIT_WAIT;
  assign commit_timeout   = host_state == H_COMMIT_WAIT && !host_response && host_timer == 7'd13;
  assign commit_answer    = host_accepted;
  assign host_hold_answer = host_state == H_HOLD_RESULT;
  assign answer_now       = host_hold_answer ? hold_result_now : commit_now;
  assign host_commit_index = host_data;
  assign host_hold_set = host_offset == 8'h18;

  // the engine keeps late, refused and now until its next request, so
  // selecting the answer a cycle late loses nothing
  always_ff @(posedge clk_ctl)
    host_response <= host_state == H_COMMIT_WAIT && swap_response[host_beam] != response_level[host_beam]
                     && !rst_ctl;

  always_comb begin
    host_accepted    = 1'b0;
    host_refused     = 1'b0;
    host_hold_accept = 1'b0;
    host_hold_written = 1'b0;
    if (host_state == H_COMMIT_RESULT) begin
      host_accepted = !commit_late && !commit_refused;
      host_refused  = commit_late || commit_refused;
    end
    if (host_state == H_HOLD_RESULT && !hold_result_late) begin
      host_hold_accept  = hold_change;
      host_hold_written = 1'b1;
    end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      host_state       <= H_IDLE;
      host_beam        <= '0;
      host_offset      <= '0;
      host_write       <= 1'b0;
      host_data        <= '0;
      host_timer       <= '0;
      host_ram_address <= '0;
      host_ram_lanes   <= '0;
      reg_ready        <= 1'b0;
      reg_read_data    <= '0;
      reg_status       <= 2'd0;
      commit_late      <= 1'b0;
      commit_refused   <= 1'b0;
      commit_now       <= '0;
      hold_result_late <= 1'b0;
      hold_change      <= 1'b0;
      hold_result_now  <= '0;
      through_address  <= '0;
      through_data     <= '0;
    end else begin
      reg_ready  <= 1'b0;
      host_timer <= host_timer + 7'd1;

      case (host_state)
        H_IDLE:
          if (host_start) begin
            host_beam   <= reg_address[11:8];
            host_offset <= reg_address[7:0];
            host_write  <= reg_write;
            host_data   <= reg_write_data;
            host_timer  <= '0;
            if (start_commit && commit_allowed)
              host_state <= H_COMMIT_CLAIM;
            else if (start_commit)
              host_state <= H_REFUSE;
            else
              host_state <= H_DECODE;
          end

        H_DECODE: begin
          reg_read_data <= '0;
          reg_status    <= 2'd0;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;

          // store address and shadow word of the access, whatever it is
          if (host_offset < 8'h10)
            host_ram_address <= CODE_BASE + RAM_BITS'({host_beam, host_offset[3:0]});
          else if (host_offset < 8'h80 || copy_pending[host_beam])
            host_ram_address <= RAM_BITS'({host_beam, host_offset[5:1]});
          else
            host_ram_address <= MASTER_BASE + RAM_BITS'({host_beam, host_offset[5:1]});
          host_ram_lanes <= host_offset < 8'h10 || !host_offset[0] ? 2'b10 : 2'b01;
          if (host_offset < 8'h10) begin
            through_address <= {2'b10, host_offset[3:0]};
            through_data    <= {4'd0, host_data};
          end else if (host_offset < 8'h40) begin
            through_address <= host_offset[2] ? 6'd48 : 6'd49;
            through_data    <= host_offset[2] ? {4'd0, host_data} : {27'd0, host_data[8:0]};
          end else
            through_address <= {1'b0, host_offset[5:1]};

          if (init_active)
            reg_status <= 2'd1;
          else if (host_beam >= 4'(B))
            reg_status <= 2'd3;
          else if (host_write && host_offset < 8'h80 && (host_offset < 8'h10 || host_offset >= 8'h40)
                   && copy_pending[host_beam])
            reg_status <= 2'd1;
          else if (host_offset < 8'h10) begin
            reg_ready <= 1'b0;
            if (host_write)
              host_state <= H_RAM_WRITE;
            else
              host_state <= H_RAM_READ;
          end else if (host_offset >= 8'h40 && host_offset < 8'h80) begin
            reg_ready <= 1'b0;
            if (host_write)
              host_state <= H_SEED_READ;
            else
              host_state <= H_RAM_READ;
          end else if (host_offset >= 8'h80 && host_offset < 8'hc0 && !host_write) begin
            // the master copy of a beam still being copied equals its seeds,
            // so its read is taken from the seeds
            reg_ready  <= 1'b0;
            host_state <= H_RAM_READ;
          end else if (host_write && (host_offset == 8'h18 || host_offset == 8'h19)) begin
            if (hold_pending[host_beam] || !hold_idle)
              reg_status <= 2'd1;
            else begin
              reg_ready  <= 1'b0;
              host_state <= H_HOLD;
            end
          end else if (host_write && (host_offset == 8'h10 || host_offset == 8'h14)) begin
            reg_ready  <= 1'b0;
            host_state <= H_STAGED;
          end else if (host_write && host_offset[7:3] == 5'h02 && host_offset[2:0] <= 3'd4)
            reg_status <= 2'd0;
          else if (!host_write && host_offset >= 8'h21 && host_offset <= 8'h25) begin
            reg_ready  <= 1'b0;
            host_state <= H_COUNTER;
          end else if (!host_write && ((host_offset[7:3] == 5'h02 && host_offset[2:0] <= 3'd4)
                                   || host_offset == 8'h18 || host_offset == 8'h1a
                                   || (host_offset >= 8'h20 && host_offset <= 8'h28))) begin
            reg_ready  <= 1'b0;
            host_state <= H_TABLE_DATA;
          end
          else
            reg_status <= 2'd3;
        end

        H_RAM_READ: host_state <= H_RAM_WAIT;

        H_RAM_WAIT: host_state <= H_RAM_DATA;

        H_COUNTER: host_state <= H_COUNTER_WAIT;

        H_COUNTER_WAIT: host_state <= H_COUNTER_LATE;

        H_COUNTER_LATE: host_state <= H_COUNTER_DATA;

        H_TABLE_DATA: begin
          reg_read_data <= table_value;
          reg_status    <= 2'd0;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;
        end

        H_COUNTER_DATA: begin
          reg_read_data <= counter_value;
          reg_status    <= 2'd0;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;
        end

        H_RAM_DATA: begin
          reg_read_data <= host_ram_lanes[1] ? ram_high_q : ram_low_q;
          reg_status    <= 2'd0;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;
        end

        // a seed write reads the other rail first, for the rounded shadow word
        H_SEED_READ: host_state <= H_SEED_WAIT;

        H_SEED_WAIT: host_state <= H_SEED_DATA;

        H_SEED_DATA: begin
          through_data <= host_ram_lanes[1] ? {engine_weight(host_data), engine_weight(ram_low_q)}
                                            : {engine_weight(ram_high_q), engine_weight(host_data)};
          host_state   <= H_RAM_WRITE;
        end

        H_RAM_WRITE:
          if (host_ram_write_claim)
            host_state <= H_THROUGH;

        H_STAGED: host_state <= H_THROUGH;

        H_THROUGH:
          if (!through_allowed || !through_wait) begin
            reg_status <= 2'd0;
            reg_ready  <= 1'b1;
            host_state <= H_IDLE;
          end

        H_HOLD: host_state <= H_HOLD_WAIT;

        H_HOLD_WAIT:
          if (hold_aborted || hold_ctl_crossing_rst) begin
            reg_read_data <= '0;
            reg_status    <= 2'd1;
            reg_ready     <= 1'b1;
            host_state <= H_IDLE;
          end else if (hold_response) begin
            hold_result_late <= hold_late;
            hold_result_now  <= hold_now;
            hold_change      <= host_hold_set != hold_after[host_beam];
            host_state       <= H_HOLD_RESULT;
          end

        H_HOLD_RESULT: begin
          reg_read_data <= hold_result_now;
          reg_status    <= hold_result_late ? 2'd2 : 2'd0;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;
        end

        H_COMMIT_CLAIM: host_state <= H_COMMIT_WAIT;

        H_REFUSE: begin
          reg_read_data <= '0;
          reg_status    <= 2'd1;
          reg_ready     <= 1'b1;
          host_state    <= H_IDLE;
        end

        // the request toggles three cycles after the start and the engine
        // answers five or six cycles after that
        H_COMMIT_WAIT:
          if (host_response) begin
            commit_late    <= late_seen[host_beam];
            commit_refused <= refused_seen[host_beam];
            commit_now     <= swap_now[host_beam];
            host_state     <= H_COMMIT_RESULT;
          end else if (host_timer == 7'd13) begin
            reg_read_data <= '0;
            reg_status    <= 2'd1;
            reg_ready     <= 1'b1;
            host_state <= H_IDLE;
          end

        H_COMMIT_RESULT: begin
          reg_read_data <= commit_now;
          reg_ready     <= 1'b1;
          reg_status    <= commit_refused ? 2'd1 : commit_late ? 2'd2 : 2'd0;
          host_state    <= H_IDLE;
        end

        default: host_state <= H_IDLE;
      endcase
    end

  logic unused;
  assign unused = ^{symbol_word[57:55], symbol_number[31:23],
                    job_taken, out_tag[9], reg_address[15:12], block_state_ready};

endmodule
