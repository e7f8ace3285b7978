module element_calibration (
  input  logic        clk_dp,
  input  logic        rst_dp,
  input  logic        clk_ctl,
  input  logic        rst_ctl,

  input  logic        raw_valid,
  input  logic [3:0]  raw_pair,
  input  logic [31:0] raw_index,
  input  logic [47:0] raw_data,
  input  logic [1:0]  raw_delivered,

  output logic        xb_valid,
  output logic [3:0]  xb_pair,
  output logic [31:0] xb_index,
  output logic [63:0] xb_data,
  output logic        gain_epoch,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status,

  input  logic [5:0]       power_address,
  output logic [31:0]      power_data,
  output logic [1:0]       power_tag_valid,
  output logic [1:0][22:0] power_tag_block
);

  localparam logic [53:0] UNITY_BANK = {18'sd32768, 18'sd0, 18'sd16384};

  // ---------------------------------------------------------------- clk_dp

  // input register
  logic        in_valid;
  logic [3:0]  in_pair;
  logic [31:0] in_index;
  logic [47:0] in_data;
  logic [1:0]  in_delivered;

  always_ff @(posedge clk_dp) begin
    in_valid     <= raw_valid && !rst_dp;
    in_pair      <= raw_pair;
    in_index     <= raw_index;
    in_data      <= raw_data;
    in_delivered <= raw_delivered;
  end

  // index in play for the timed checks, taken from the raw bus a cycle
  // ahead of the swap and the window, because the apply arms its swap a
  // cycle after it is accepted
  logic        sample_start;
  logic        check_start;
  logic [31:0] now_index;

  assign sample_start = in_valid && in_pair == 4'd0;
  assign check_start  = raw_valid && raw_pair == 4'd0;

  always_ff @(posedge clk_dp)
    if (rst_dp)
      now_index <= '0;
    else if (check_start)
      now_index <= raw_index;

  // timed apply
  logic        apply_request;
  logic [31:0] apply_request_index;
  logic        apply_idle;
  logic        apply_response;
  logic        apply_late;
  logic [31:0] apply_now;
  logic        apply_aborted;
  logic        ctl_crossing_rst;
  logic        dp_crossing_rst;
  logic        apply_accept;
  logic [31:0] apply_index;
  logic        apply_payload;

  timed_command_check apply_check (
    .clk_ctl, .rst_ctl, .clk_dp, .rst_dp,
    .request(apply_request), .request_index(apply_request_index), .request_payload(1'b0),
    .idle(apply_idle), .response(apply_response), .response_late(apply_late),
    .response_now(apply_now), .aborted(apply_aborted),
    .ctl_crossing_rst(ctl_crossing_rst),
    .dp_start(check_start), .dp_now(now_index), .dp_crossing_rst(dp_crossing_rst),
    .dp_accept(apply_accept), .dp_index(apply_index), .dp_payload(apply_payload)
  );

  logic        swap_pending;
  logic [31:0] swap_target;
  logic [31:0] swap_distance;
  logic        swap_fire;
  logic        active_bank;
  logic        unity;

  assign swap_distance = in_index - swap_target;
  assign swap_fire     = swap_pending && sample_start && !swap_distance[31];

  // a reset of either side cancels an accepted apply, because the clk_ctl
  // side forgets it and would otherwise refill the bank about to go live
  always_ff @(posedge clk_dp)
    if (dp_crossing_rst) begin
      swap_pending <= 1'b0;
      swap_target  <= '0;
    end else if (apply_accept) begin
      swap_pending <= 1'b1;
      swap_target  <= apply_index;
    end else if (swap_fire)
      swap_pending <= 1'b0;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      active_bank <= 1'b0;
      unity       <= 1'b1;
    end else if (swap_fire) begin
      active_bank <= !active_bank;
      unity       <= 1'b0;
    end

  // the applied toggle is never reset, because a reset that flipped it would
  // reach clk_ctl as an apply before the crossing reset does
  /* verilator lint_off PROCASSINIT */
  logic applied_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_dp)
    if (swap_fire && !rst_dp)
      applied_toggle <= !applied_toggle;

  // gain banks, written from clk_ctl, each entry with the upper 18 bits
  // of the gain sum for the three-product correction
  logic [53:0] gain_a_ram [32];
  logic [53:0] gain_b_ram [32];
  logic        copy_write;
  logic        copy_bank;
  logic [3:0]  copy_pair;
  logic [35:0] copy_gain_a;
  logic [35:0] copy_gain_b;
  logic        bank_write;
  logic [4:0]  bank_address;
  logic [53:0] bank_gain_a;
  logic [53:0] bank_gain_b;

  function automatic logic [53:0] bank_entry(input logic [35:0] gain);
    logic signed [17:0] half;
    half = ($signed(gain[35:18]) >>> 1) + ($signed(gain[17:0]) >>> 1) + $signed({17'd0, gain[18] & gain[0]});
    return {gain, half};
  endfunction

  always_ff @(posedge clk_ctl) begin
    bank_write   <= copy_write && !rst_ctl;
    bank_address <= {copy_bank, copy_pair};
    bank_gain_a  <= bank_entry(copy_gain_a);
    bank_gain_b  <= bank_entry(copy_gain_b);
  end

  always_ff @(posedge clk_ctl)
    if (bank_write) begin
      gain_a_ram[bank_address] <= bank_gain_a;
      gain_b_ram[bank_address] <= bank_gain_b;
    end

  // clk_ctl copy of both banks for the gain solve
  logic [35:0] solve_gain_a [32];
  logic [35:0] solve_gain_b [32];

  always_ff @(posedge clk_ctl)
    if (bank_write) begin
      solve_gain_a[bank_address] <= bank_gain_a[53:18];
      solve_gain_b[bank_address] <= bank_gain_b[53:18];
    end

  logic        read_bank;
  logic        read_unity;

  assign read_bank  = swap_fire ? !active_bank : active_bank;
  assign read_unity = unity && !swap_fire;

  // the live bank flips once per applied update, so it is the gain epoch
  // of the sample in play, two cycles after its raw pair 0
  always_ff @(posedge clk_dp)
    if (rst_dp)
      gain_epoch <= 1'b0;
    else if (sample_start)
      gain_epoch <= read_bank;

  // correction pipeline, three products per element
  logic               c1_valid;
  logic [3:0]         c1_pair;
  logic [31:0]        c1_index;
  logic signed [11:0] c1_a_i, c1_b_i;
  logic signed [12:0] c1_a_sum, c1_a_difference, c1_b_sum, c1_b_difference;
  logic signed [17:0] c1_ga_i, c1_ga_q, c1_ga_half, c1_gb_i, c1_gb_q, c1_gb_half;

  always_ff @(posedge clk_dp) begin
    c1_valid        <= in_valid;
    c1_pair         <= in_pair;
    c1_index        <= in_index;
    c1_a_i          <= in_data[47:36];
    c1_b_i          <= in_data[23:12];
    c1_a_sum        <= 13'($signed(in_data[47:36])) + 13'($signed(in_data[35:24]));
    c1_a_difference <= 13'($signed(in_data[35:24])) - 13'($signed(in_data[47:36]));
    c1_b_sum        <= 13'($signed(in_data[23:12])) + 13'($signed(in_data[11:0]));
    c1_b_difference <= 13'($signed(in_data[11:0])) - 13'($signed(in_data[23:12]));
    {c1_ga_i, c1_ga_q, c1_ga_half} <= read_unity ? UNITY_BANK : gain_a_ram[{read_bank, in_pair}];
    {c1_gb_i, c1_gb_q, c1_gb_half} <= read_unity ? UNITY_BANK : gain_b_ram[{read_bank, in_pair}];
  end

  // k1 = a_i (g_i + g_q) is taken as twice a_i times the upper 18 bits of
  // the sum, plus a_i once when its low bit is set, because the 19-bit sum
  // does not fit the multiplier
  logic               c2_valid;
  logic [3:0]         c2_pair;
  logic [31:0]        c2_index;
  logic signed [29:0] c2_a_k1, c2_b_k1;
  logic signed [30:0] c2_a_k2, c2_a_k3, c2_b_k2, c2_b_k3;
  logic signed [11:0] c2_a_odd, c2_b_odd;

  always_ff @(posedge clk_dp) begin
    c2_valid <= c1_valid;
    c2_pair  <= c1_pair;
    c2_index <= c1_index;
    c2_a_k1  <= c1_a_i * c1_ga_half;
    c2_a_k2  <= c1_ga_i * c1_a_difference;
    c2_a_k3  <= c1_ga_q * c1_a_sum;
    c2_b_k1  <= c1_b_i * c1_gb_half;
    c2_b_k2  <= c1_gb_i * c1_b_difference;
    c2_b_k3  <= c1_gb_q * c1_b_sum;
    c2_a_odd <= c1_ga_i[0] ^ c1_ga_q[0] ? c1_a_i : 12'sd0;
    c2_b_odd <= c1_gb_i[0] ^ c1_gb_q[0] ? c1_b_i : 12'sd0;
  end

  logic               c3_valid;
  logic [3:0]         c3_pair;
  logic [31:0]        c3_index;
  logic signed [30:0] c3_a_i, c3_a_q, c3_b_i, c3_b_q;
  logic signed [30:0] a_k1, b_k1;

  assign a_k1 = {c2_a_k1, 1'b0} + 31'(c2_a_odd);
  assign b_k1 = {c2_b_k1, 1'b0} + 31'(c2_b_odd);

  always_ff @(posedge clk_dp) begin
    c3_valid <= c2_valid;
    c3_pair  <= c2_pair;
    c3_index <= c2_index;
    c3_a_i   <= a_k1 - c2_a_k3;
    c3_a_q   <= a_k1 + c2_a_k2;
    c3_b_i   <= b_k1 - c2_b_k3;
    c3_b_q   <= b_k1 + c2_b_k2;
  end

  function automatic logic [15:0] round_saturate(input logic signed [30:0] value);
    logic signed [31:0] biased;
    logic signed [18:0] shifted;
    biased  = 32'(value) + 32'sd4096;
    shifted = 19'(biased >>> 13);
    if (shifted > 19'sd32767)
      return 16'h7fff;
    else if (shifted < -19'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  always_ff @(posedge clk_dp) begin
    xb_valid <= c3_valid && !rst_dp;
    xb_pair  <= c3_pair;
    xb_index <= c3_index;
    xb_data  <= {round_saturate(c3_a_i), round_saturate(c3_a_q),
                 round_saturate(c3_b_i), round_saturate(c3_b_q)};
  end

  // element power, one element of each pair per sample
  logic [8:0]  block_position;
  logic        take_b;

  assign block_position = xb_index[8:0];
  assign take_b         = wairoa_pkg::corr_set(block_position) ^ xb_pair[3];

  // block completeness
  logic        block_complete;
  logic [31:0] last_index;

  always_ff @(posedge clk_dp)
    if (rst_dp) begin
      block_complete <= 1'b0;
      last_index     <= '0;
    end else if (xb_valid && xb_pair == 4'd0) begin
      last_index <= xb_index;
      if (block_position == 9'd0)
        block_complete <= 1'b1;
      else if (xb_index != last_index + 32'd1)
        block_complete <= 1'b0;
    end

  logic               p0_valid;
  logic [4:0]         p0_element;
  logic               p0_first;
  logic               p0_last;
  logic               p0_end;
  logic [22:0]        p0_block;
  logic signed [15:0] p0_i, p0_q;

  always_ff @(posedge clk_dp) begin
    p0_valid   <= xb_valid && !rst_dp;
    p0_element <= {take_b, xb_pair};
    p0_first   <= block_position[8:1] == 8'd0;
    p0_last    <= block_position[8:1] == 8'hff;
    p0_end     <= block_position == 9'd511 && xb_pair == 4'd15;
    p0_block   <= xb_index[31:9];
    p0_i       <= take_b ? xb_data[31:16] : xb_data[63:48];
    p0_q       <= take_b ? xb_data[15:0]  : xb_data[47:32];
  end

  logic               p1_valid;
  logic [4:0]         p1_element;
  logic               p1_first, p1_last, p1_end;
  logic [22:0]        p1_block;
  logic signed [31:0] p1_square_i, p1_square_q;

  always_ff @(posedge clk_dp) begin
    p1_valid    <= p0_valid;
    p1_element  <= p0_element;
    p1_first    <= p0_first;
    p1_last     <= p0_last;
    p1_end      <= p0_end;
    p1_block    <= p0_block;
    p1_square_i <= p0_i * p0_i;
    p1_square_q <= p0_q * p0_q;
  end

  logic [39:0] accumulator_ram [32];
  logic        p2_valid;
  logic [4:0]  p2_element;
  logic        p2_first, p2_last, p2_end;
  logic [22:0] p2_block;
  logic [31:0] p2_square;
  logic [39:0] p2_previous;
  logic [39:0] p2_sum;

  always_ff @(posedge clk_dp) begin
    p2_valid    <= p1_valid;
    p2_element  <= p1_element;
    p2_first    <= p1_first;
    p2_last     <= p1_last;
    p2_end      <= p1_end;
    p2_block    <= p1_block;
    p2_square   <= 32'(p1_square_i) + 32'(p1_square_q);
    p2_previous <= accumulator_ram[p1_element];
  end

  assign p2_sum = (p2_first ? 40'd0 : p2_previous) + 40'(p2_square);

  always_ff @(posedge clk_dp)
    if (p2_valid)
      accumulator_ram[p2_element] <= p2_sum;

  logic        p3_write;
  logic [5:0]  p3_address;
  logic [31:0] p3_power;
  logic        p3_end;
  logic [23:0] p3_tag;

  always_ff @(posedge clk_dp) begin
    p3_write   <= p2_valid && p2_last && !rst_dp;
    p3_address <= {p2_block[0], p2_element};
    p3_power   <= p2_sum[39:8];
    p3_end     <= p2_valid && p2_end && !rst_dp;
    p3_tag     <= {block_complete, p2_block};
  end

  // power banks, one read port for the adaptation unit and one for registers
  logic [31:0] power_ram [64];
  logic [31:0] power_host_ram [64];
  logic [5:0]  power_host_address;
  logic [31:0] power_host_data;

  always_ff @(posedge clk_dp)
    if (p3_write) begin
      power_ram[p3_address]      <= p3_power;
      power_host_ram[p3_address] <= p3_power;
    end

  always_ff @(posedge clk_ctl) begin
    power_data      <= power_ram[power_address];
    power_host_data <= power_host_ram[power_host_address];
  end

  // block tag to clk_ctl
  logic        tag_ready;
  logic        tag_seen;
  logic [23:0] tag_data;

  cdc_bus #(.WIDTH(24)) tag_bus (
    .src_clk(clk_dp), .src_rst(dp_crossing_rst),
    .src_valid(p3_end), .src_data(p3_tag), .src_ready(tag_ready),
    .dst_clk(clk_ctl), .dst_rst(ctl_crossing_rst),
    .dst_valid(tag_seen), .dst_data(tag_data)
  );

  // tone window command and result
  logic        tone_request;
  logic [31:0] tone_request_index;
  logic [28:0] tone_request_payload;
  logic        tone_idle;
  logic        tone_response;
  logic        tone_late;
  logic [31:0] tone_now;
  logic        tone_aborted;
  logic        tone_ctl_rst;
  logic        tone_dp_rst;
  logic        tone_accept;
  logic [31:0] tone_index;
  logic [28:0] tone_payload;

  timed_command_check #(.PAYLOAD_BITS(29)) tone_check (
    .clk_ctl, .rst_ctl, .clk_dp, .rst_dp,
    .request(tone_request), .request_index(tone_request_index), .request_payload(tone_request_payload),
    .idle(tone_idle), .response(tone_response), .response_late(tone_late),
    .response_now(tone_now), .aborted(tone_aborted),
    .ctl_crossing_rst(tone_ctl_rst),
    .dp_start(check_start), .dp_now(now_index), .dp_crossing_rst(tone_dp_rst),
    .dp_accept(tone_accept), .dp_index(tone_index), .dp_payload(tone_payload)
  );

  logic        window_done;
  logic [35:0] window_result;
  logic        window_busy;
  logic [5:0]  accumulator_address;
  logic [43:0] accumulator_data;

  tone_estimator estimator (
    .clk_dp, .rst(tone_dp_rst),
    .in_valid, .in_pair, .in_index, .in_data, .in_delivered,
    .in_bank(read_bank), .in_unity(read_unity),
    .start_accept(tone_accept), .start_index(tone_index),
    .start_frequency(tone_payload[23:0]), .start_length(tone_payload[28:24]),
    .done_valid(window_done), .done_data(window_result), .window_busy,
    .ctl_address(accumulator_address), .ctl_data(accumulator_data)
  );

  logic        result_ready;
  logic        result_seen;
  logic [35:0] result_data;

  cdc_bus #(.WIDTH(36)) result_bus (
    .src_clk(clk_dp), .src_rst(tone_dp_rst),
    .src_valid(window_done), .src_data(window_result), .src_ready(result_ready),
    .dst_clk(clk_ctl), .dst_rst(tone_ctl_rst),
    .dst_valid(result_seen), .dst_data(result_data)
  );

  // --------------------------------------------------------------- clk_ctl

  logic applied_seen;
  logic applied_level;
  logic active_bank_seen;

  cdc_toggle_rx applied_rx (
    .clk(clk_ctl), .rst(ctl_crossing_rst), .toggle_in(applied_toggle),
    .pulse(applied_seen), .level(applied_level)
  );

  cdc_sync #(.WIDTH(1)) bank_sync (
    .clk(clk_ctl), .rst(1'b0), .d(active_bank), .q(active_bank_seen)
  );

  // power tags
  logic latest_bank;

  always_ff @(posedge clk_ctl)
    if (ctl_crossing_rst) begin
      power_tag_valid <= '0;
      power_tag_block <= '0;
      latest_bank     <= 1'b0;
    end else if (tag_seen) begin
      power_tag_valid[tag_data[0]] <= tag_data[23];
      power_tag_block[tag_data[0]] <= tag_data[22:0];
      latest_bank                  <= tag_data[0];
    end

  // staged gains, with a set bit so that reset returns every gain to 1.0
  logic [17:0] staged_ai [16];
  logic [17:0] staged_aq [16];
  logic [17:0] staged_bi [16];
  logic [17:0] staged_bq [16];
  logic [63:0] staged_set;
  logic [3:0]  staged_address;
  logic [17:0] staged_ai_value, staged_aq_value, staged_bi_value, staged_bq_value;

  // the LUT RAM reads and set bits are registered before the values are
  // formed, so a read takes two cycles
  logic [17:0] staged_ai_read, staged_aq_read, staged_bi_read, staged_bq_read;
  logic [3:0]  staged_set_read;

  always_ff @(posedge clk_ctl) begin
    staged_ai_read  <= staged_ai[staged_address];
    staged_aq_read  <= staged_aq[staged_address];
    staged_bi_read  <= staged_bi[staged_address];
    staged_bq_read  <= staged_bq[staged_address];
    staged_set_read <= {staged_set[{1'b0, staged_address, 1'b0}], staged_set[{1'b0, staged_address, 1'b1}],
                        staged_set[{1'b1, staged_address, 1'b0}], staged_set[{1'b1, staged_address, 1'b1}]};
  end

  assign staged_ai_value = staged_set_read[3] ? staged_ai_read : 18'd32768;
  assign staged_aq_value = staged_set_read[2] ? staged_aq_read : 18'd0;
  assign staged_bi_value = staged_set_read[1] ? staged_bi_read : 18'd32768;
  assign staged_bq_value = staged_set_read[0] ? staged_bq_read : 18'd0;

  // register port
  typedef enum logic [4:0] {
    IDLE, DECODE, READ_POWER, COPY, COPY_END, CHECK, WAIT, ANSWER, GAIN_READ, GAIN_DATA, TONE_WAIT, TONE_READ,
    POWER_DATA
  } state_t;
  state_t      state;
  logic [11:0] offset;
  logic        write;
  logic [31:0] write_data;
  logic        start;
  logic        gain_write;
  logic        pending;
  logic        applied_reference;
  logic [31:0] last_apply;
  logic [31:0] applied_count;
  logic [31:0] late_count;
  logic [4:0]  copy_count;
  logic        internal;
  logic        tone_busy;
  logic [31:0] power_read_value;
  logic        solve_apply;

  logic        internal_start;

  // a waiting bus request goes first, so that it is never held for more
  // than one internal apply
  assign start          = reg_valid && !reg_ready && state == IDLE;
  assign internal_start = state == IDLE && solve_apply && !start;
  assign gain_write = state == DECODE && write && offset[11:6] == 6'd0 && !tone_busy;
  assign staged_address = state == COPY ? copy_count[3:0] : offset[4:1];

  // the solve writes both rails of one input, the bus one rail
  logic        stage_write;
  logic [4:0]  stage_element;
  logic [35:0] stage_gain;

  always_ff @(posedge clk_ctl)
    if (stage_write) begin
      if (stage_element[4]) begin
        staged_bi[stage_element[3:0]] <= stage_gain[35:18];
        staged_bq[stage_element[3:0]] <= stage_gain[17:0];
      end else begin
        staged_ai[stage_element[3:0]] <= stage_gain[35:18];
        staged_aq[stage_element[3:0]] <= stage_gain[17:0];
      end
    end else if (gain_write)
      case ({offset[5], offset[0]})
        2'b00: staged_ai[offset[4:1]] <= write_data[17:0];
        2'b01: staged_aq[offset[4:1]] <= write_data[17:0];
        2'b10: staged_bi[offset[4:1]] <= write_data[17:0];
        2'b11: staged_bq[offset[4:1]] <= write_data[17:0];
      endcase

  function automatic logic [31:0] extend18(input logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // staged values are registered before they reach the gain banks or the
  // register answer, which keeps the LUT RAM reads off longer paths
  logic [31:0] staged_read_value;

  logic       copy_read;
  logic [3:0] copy_read_pair;

  always_ff @(posedge clk_ctl) begin
    copy_read      <= state == COPY && !rst_ctl;
    copy_read_pair <= copy_count[3:0];
    copy_write     <= copy_read && !rst_ctl;
    copy_pair      <= copy_read_pair;
    copy_gain_a <= {staged_ai_value, staged_aq_value};
    copy_gain_b <= {staged_bi_value, staged_bq_value};
    case ({offset[5], offset[0]})
      2'b00: staged_read_value <= extend18(staged_ai_value);
      2'b01: staged_read_value <= extend18(staged_aq_value);
      2'b10: staged_read_value <= extend18(staged_bi_value);
      2'b11: staged_read_value <= extend18(staged_bq_value);
    endcase
  end

  assign copy_bank = !active_bank_seen;
  assign power_host_address = {latest_bank, offset[4:0]};
  assign apply_request       = state == CHECK;
  assign apply_request_index = write_data;

  // tone settings and reports
  logic [23:0] tone_frequency;
  logic [4:0]  tone_length;
  logic [14:0] tone_level;
  logic [15:0] tone_delay;
  logic [31:0] tone_start;
  logic        tone_updated, tone_was_late, tone_was_aborted, tone_no_tone;
  logic [16:0] tone_count_a, tone_count_b;
  logic [31:0] tone_apply;
  logic [31:0] tone_windows;
  logic [31:0] tone_partial;
  logic        tone_window;
  logic        solve_start;
  logic        solve_busy;
  logic        solve_done;
  logic        solve_changed;
  logic [31:0] solve_updated;
  logic [5:0]  solve_members;
  logic [16:0] solve_e_i, solve_e_q;
  logic        solve_load;
  logic        solve_load_done;
  logic [27:0] solve_load_value;
  logic [5:0]  solve_gain_address;
  logic [35:0] solve_gain_data;
  logic [16:0] full_length;

  // the start check is registered. Between two cycles it can only change
  // by a reset of the crossing, which TONE_WAIT answers as a refusal.
  logic tone_ready;

  always_ff @(posedge clk_ctl)
    tone_ready <= tone_idle && !tone_ctl_rst && !tone_busy && !pending && !rst_ctl;

  assign tone_request         = state == DECODE && write && offset == 12'h0b4 && tone_ready && !rst_ctl;
  assign tone_request_index   = write_data;
  assign tone_request_payload = {tone_length, tone_frequency};
  assign solve_load           = state == DECODE && !write && offset[11:6] == 6'h03 && !tone_busy;
  assign solve_gain_data      = solve_gain_address[4] ? solve_gain_b[{solve_gain_address[5], solve_gain_address[3:0]}]
                                                      : solve_gain_a[{solve_gain_address[5], solve_gain_address[3:0]}];
  assign full_length          = 17'd1 << tone_length;

  tone_solve gain_solve (
    .clk(clk_ctl), .rst(rst_ctl),
    .start(solve_start), .count_a(result_data[35:19]), .count_b(result_data[18:2]),
    .live_bank(result_data[1]), .live_unity(result_data[0]),
    .length_bits(tone_length), .level(tone_level),
    .load_request(solve_load), .load_address(offset[5:0]),
    .load_done(solve_load_done), .load_value(solve_load_value),
    .acc_address(accumulator_address), .acc_data(accumulator_data),
    .gain_address(solve_gain_address), .gain_data(solve_gain_data),
    .stage_write, .stage_element, .stage_gain,
    .busy(solve_busy), .done(solve_done), .changed(solve_changed),
    .updated(solve_updated), .members(solve_members), .e_i(solve_e_i), .e_q(solve_e_q)
  );

  // window and solve sequence
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      tone_busy        <= 1'b0;
      tone_window      <= 1'b0;
      solve_start      <= 1'b0;
      solve_apply      <= 1'b0;
      tone_updated     <= 1'b0;
      tone_was_late    <= 1'b0;
      tone_was_aborted <= 1'b0;
      tone_no_tone     <= 1'b0;
      tone_count_a     <= '0;
      tone_count_b     <= '0;
      tone_apply       <= '0;
      tone_windows     <= '0;
      tone_partial     <= '0;
    end else begin
      solve_start <= 1'b0;

      // busy from the start command to the end of its apply, registered
      // because it gates the staged gain write port
      if (state == DECODE && tone_request)
        tone_busy <= 1'b1;
      else if (state == TONE_WAIT && (tone_aborted || tone_ctl_rst || (tone_response && tone_late)))
        tone_busy <= 1'b0;
      else if ((tone_window && tone_ctl_rst) || (solve_done && !solve_changed))
        tone_busy <= 1'b0;
      else if (internal_start && (pending || !apply_idle || ctl_crossing_rst))
        tone_busy <= 1'b0;
      else if (internal && state == CHECK && !apply_idle)
        tone_busy <= 1'b0;
      else if (internal && state == WAIT && (apply_aborted || ctl_crossing_rst || apply_response))
        tone_busy <= 1'b0;

      if (state == TONE_WAIT && tone_response && !tone_late) begin
        tone_window      <= 1'b1;
        tone_updated     <= 1'b0;
        tone_was_late    <= 1'b0;
        tone_was_aborted <= 1'b0;
        tone_no_tone     <= 1'b0;
        tone_apply       <= write_data + 32'(full_length) + 32'(tone_delay);
      end else if (tone_window && tone_ctl_rst) begin
        tone_window      <= 1'b0;
        tone_was_aborted <= 1'b1;
      end else if (tone_window && result_seen) begin
        tone_window  <= 1'b0;
        solve_start  <= 1'b1;
        tone_count_a <= result_data[35:19];
        tone_count_b <= result_data[18:2];
        tone_windows <= tone_windows + 32'd1;
        if (result_data[35:19] != full_length || result_data[18:2] != full_length)
          tone_partial <= tone_partial + 32'd1;
      end

      if (solve_done) begin
        solve_apply  <= solve_changed;
        tone_no_tone <= !solve_changed;
      end else if (internal_start) begin
        solve_apply <= 1'b0;
        if (pending || !apply_idle || ctl_crossing_rst)
          tone_was_aborted <= 1'b1;
      end

      if (internal && state == WAIT && apply_response) begin
        tone_updated  <= !apply_late;
        tone_was_late <= apply_late;
      end else if (internal && ((state == WAIT && (apply_aborted || ctl_crossing_rst))
                                 || (state == CHECK && !apply_idle)))
        tone_was_aborted <= 1'b1;
    end

  // The status report is copied while the window is idle and its BUSY bit
  // is held one cycle longer, so a poll sees the new outcome exactly when
  // BUSY clears and the last window's outcome until then.
  logic       status_busy;
  logic [9:0] status_report;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      status_busy   <= 1'b0;
      status_report <= '0;
    end else begin
      status_busy <= tone_busy;
      if (!tone_busy)
        status_report <= {solve_members, tone_no_tone, tone_was_aborted, tone_was_late, tone_updated};
    end

  // counts, updated inputs, apply index and E of a window that reached its
  // solve, copied with the status report
  logic        report_fresh;
  logic [16:0] report_count_a, report_count_b;
  logic [31:0] report_updated;
  logic [31:0] report_apply;
  logic [16:0] report_e_i, report_e_q;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      report_fresh   <= 1'b0;
      report_count_a <= '0;
      report_count_b <= '0;
      report_updated <= '0;
      report_apply   <= '0;
      report_e_i     <= '0;
      report_e_q     <= '0;
    end else if (tone_window && result_seen)
      report_fresh <= 1'b1;
    else if (report_fresh && !tone_busy) begin
      report_fresh   <= 1'b0;
      report_count_a <= tone_count_a;
      report_count_b <= tone_count_b;
      report_updated <= solve_updated;
      report_apply   <= tone_apply;
      report_e_i     <= solve_e_i;
      report_e_q     <= solve_e_q;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      state          <= IDLE;
      reg_ready      <= 1'b0;
      reg_read_data  <= '0;
      reg_status     <= 2'd0;
      staged_set     <= '0;
      pending        <= 1'b0;
      last_apply     <= '0;
      applied_count  <= '0;
      late_count     <= '0;
      copy_count     <= '0;
      offset         <= '0;
      write          <= 1'b0;
      write_data     <= '0;
      internal       <= 1'b0;
      tone_frequency <= '0;
      tone_length    <= 5'd12;
      tone_level     <= 15'd8192;
      tone_delay     <= 16'd2048;
      tone_start     <= '0;
      applied_reference <= 1'b0;
    end else begin
      reg_ready <= 1'b0;

      if (ctl_crossing_rst || applied_seen)
        pending <= 1'b0;
      if (applied_seen)
        applied_count <= applied_count + 32'd1;
      if (stage_write)
        staged_set[{stage_element[4], stage_element[3:0], 1'b0}] <= 1'b1;
      if (stage_write)
        staged_set[{stage_element[4], stage_element[3:0], 1'b1}] <= 1'b1;

      case (state)
        IDLE:
          if (start) begin
            offset     <= reg_address[11:0];
            write      <= reg_write;
            write_data <= reg_write_data;
            state      <= DECODE;
          end else if (internal_start) begin
            write_data <= tone_apply;
            copy_count <= '0;
            if (!pending && apply_idle && !ctl_crossing_rst) begin
              internal <= 1'b1;
              state    <= COPY;
            end
          end

        DECODE: begin
          reg_read_data <= '0;
          reg_status    <= 2'd0;
          state         <= IDLE;
          if (offset[11:6] == 6'd0) begin
            if (write && tone_busy) begin
              reg_status <= 2'd1;
              reg_ready  <= 1'b1;
            end else if (write) begin
              staged_set[offset[5:0]] <= 1'b1;
              reg_ready               <= 1'b1;
            end else
              state <= GAIN_READ;
          end else if (offset == 12'h040 && write) begin
            if (pending || !apply_idle || ctl_crossing_rst || tone_busy) begin
              reg_status <= 2'd1;
              reg_ready  <= 1'b1;
            end else begin
              copy_count <= '0;
              state      <= COPY;
            end
          end else if (offset[11:5] == 7'h04 && !write)
            state <= READ_POWER;
          else if (!write && offset == 12'h040) begin
            reg_read_data <= last_apply;
            reg_ready     <= 1'b1;
          end else if (!write && offset == 12'h041) begin
            reg_read_data <= {31'd0, pending};
            reg_ready     <= 1'b1;
          end else if (!write && offset == 12'h042) begin
            reg_read_data <= applied_count;
            reg_ready     <= 1'b1;
          end else if (!write && offset == 12'h043) begin
            reg_read_data <= late_count;
            reg_ready     <= 1'b1;
          end else if (!write && offset == 12'h0a0) begin
            reg_read_data <= {power_tag_valid[latest_bank], 8'd0, power_tag_block[latest_bank]};
            reg_ready     <= 1'b1;
          end else if (offset[11:2] == 10'h02c && write) begin
            // tone settings, held while a window is in progress
            reg_ready <= 1'b1;
            if (tone_busy)
              reg_status <= 2'd1;
            else
              case (offset[1:0])
                2'd0: tone_frequency <= write_data[23:0];
                2'd1:
                  if (write_data[31:5] == '0 && write_data[4:0] >= 5'd8 && write_data[4:0] <= 5'd16)
                    tone_length <= write_data[4:0];
                  else
                    reg_status <= 2'd1;
                2'd2:
                  if (write_data[31:15] == '0 && write_data[14:0] != '0)
                    tone_level <= write_data[14:0];
                  else
                    reg_status <= 2'd1;
                default:
                  if (write_data[31:16] == '0 && write_data[15:0] != '0)
                    tone_delay <= write_data[15:0];
                  else
                    reg_status <= 2'd1;
              endcase
          end else if (offset == 12'h0b4 && write) begin
            if (tone_request)
              state <= TONE_WAIT;
            else begin
              reg_status <= 2'd1;
              reg_ready  <= 1'b1;
            end
          end else if (offset[11:6] == 6'h03 && !write) begin
            if (tone_busy) begin
              reg_status <= 2'd1;
              reg_ready  <= 1'b1;
            end else
              state <= TONE_READ;
          end else if (!write && offset[11:4] == 8'h0b && offset[3:0] <= 4'hd) begin
            reg_ready <= 1'b1;
            case (offset[3:0])
              4'h0: reg_read_data <= {8'd0, tone_frequency};
              4'h1: reg_read_data <= {27'd0, tone_length};
              4'h2: reg_read_data <= {17'd0, tone_level};
              4'h3: reg_read_data <= {16'd0, tone_delay};
              4'h4: reg_read_data <= tone_start;
              4'h5: reg_read_data <= {18'd0, status_report[9:4], 3'd0, status_report[3:0],
                                      tone_busy || status_busy};
              4'h6: reg_read_data <= {15'd0, report_count_a};
              4'h7: reg_read_data <= {15'd0, report_count_b};
              4'h8: reg_read_data <= report_updated;
              4'h9: reg_read_data <= report_apply;
              4'ha: reg_read_data <= {{15{report_e_i[16]}}, report_e_i};
              4'hb: reg_read_data <= {{15{report_e_q[16]}}, report_e_q};
              4'hc: reg_read_data <= tone_windows;
              default: reg_read_data <= tone_partial;
            endcase
          end else begin
            reg_status <= 2'd3;
            reg_ready  <= 1'b1;
          end
        end

        READ_POWER: state <= ANSWER;

        // two cycles for the last pair to reach the spare bank, so the
        // apply request leaves with the last write as it did without the
        // read and bank registers
        COPY_END: begin
          copy_count <= copy_count + 5'd1;
          if (copy_count == 5'd17)
            state <= CHECK;
        end

        GAIN_READ: state <= GAIN_DATA;

        GAIN_DATA: begin
          reg_read_data <= staged_read_value;
          reg_ready     <= 1'b1;
          state         <= IDLE;
        end

        // the block RAM output is registered once more before the answer
        ANSWER: begin
          power_read_value <= power_host_data;
          state            <= POWER_DATA;
        end

        POWER_DATA: begin
          reg_read_data <= power_read_value;
          reg_ready     <= 1'b1;
          state         <= IDLE;
        end

        COPY: begin
          copy_count <= copy_count + 5'd1;
          if (copy_count == 5'd15)
            state <= COPY_END;
        end

        // the swap can reach clk_ctl before the answer does, so the answer
        // compares the applied level with the one seen as the request left
        CHECK:
          if (apply_idle) begin
            applied_reference <= applied_level;
            state             <= WAIT;
          end else begin
            reg_status <= 2'd1;
            reg_ready  <= !internal;
            internal   <= 1'b0;
            state      <= IDLE;
          end

        WAIT:
          if (apply_aborted || ctl_crossing_rst) begin
            reg_status <= 2'd1;
            reg_ready  <= !internal;
            internal   <= 1'b0;
            state      <= IDLE;
          end else if (apply_response) begin
            reg_read_data <= apply_now;
            reg_ready     <= !internal;
            internal      <= 1'b0;
            state         <= IDLE;
            if (apply_late) begin
              reg_status <= 2'd2;
              late_count <= late_count + 32'd1;
            end else begin
              reg_status <= 2'd0;
              pending    <= applied_level == applied_reference;
              last_apply <= write_data;
            end
          end

        TONE_WAIT:
          if (tone_aborted || tone_ctl_rst) begin
            reg_status <= 2'd1;
            reg_ready  <= 1'b1;
            state      <= IDLE;
          end else if (tone_response) begin
            reg_read_data <= tone_now;
            reg_status    <= tone_late ? 2'd2 : 2'd0;
            reg_ready     <= 1'b1;
            state         <= IDLE;
            if (!tone_late)
              tone_start <= write_data;
          end

        TONE_READ:
          if (solve_load_done) begin
            reg_read_data <= {{4{solve_load_value[27]}}, solve_load_value};
            reg_ready     <= 1'b1;
            state         <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  logic unused;
  assign unused = ^{tag_ready, apply_payload, reg_address[15:12], swap_distance[30:0],
                    result_ready, window_busy, solve_busy};

endmodule
