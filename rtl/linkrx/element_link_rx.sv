module element_link_rx (
  input  logic        eclk,
  input  logic        sclk,
  input  logic        rst,
  input  logic        pad_frame,
  input  logic [3:0]  pad_data,

  input  logic        dp_clk,
  input  logic        dp_rst,

  input  logic [4:0]  read_slot,
  input  logic [3:0]  read_element,
  output logic [23:0] read_data,
  output logic [26:0] tag_index,
  output logic        tag_present,
  output logic        tag_good,

  output logic [5:0]  slot_count,
  output logic        crossing_rst,
  output logic [1:0]  link_state,

  output logic        join_valid,
  output logic [31:0] join_last_index,
  output logic [5:0]  join_pointer,
  output logic [3:0]  join_generation,

  input  logic        restart_valid,
  output logic        restart_ready,
  input  logic [31:0] restart_index,
  input  logic [3:0]  restart_generation,

  output logic [27:0] delay_state
);

  import wairoa_pkg::*;

  localparam int LOCK_FRAMES    = 8;
  localparam int DROP_FRAMES    = 8;
  localparam int MIN_WINDOW     = 16;
  localparam int RETRAIN_FRAMES = 64;
  localparam logic [1:0] HUNT   = 2'b00;
  localparam logic [1:0] COUNT  = 2'b01;
  localparam logic [1:0] TRAIN  = 2'b10;
  localparam logic [1:0] LOCKED = 2'b11;

  // crossing resets
  logic link_crossing_rst, dp_crossing_rst, link_reset;

  cdc_reset_bridge reset_bridge (
    .a_clk(sclk), .a_rst(rst), .a_crossing_rst(link_crossing_rst),
    .b_clk(dp_clk), .b_rst(dp_rst), .b_crossing_rst(dp_crossing_rst)
  );

  assign link_reset   = rst || link_crossing_rst;
  assign crossing_rst = dp_crossing_rst;

  // input delay and gearing, alignment is done in fabric so ALIGNWD stays
  // low; the delay lines only ever step up, and LOADN brings them back to 0
  logic [3:0] lane_bits [5];
  logic [4:0] pads;
  logic [4:0] delayed;
  logic       delay_load_n;
  logic       delay_move;

  assign pads = {pad_frame, pad_data};

  for (genvar lane = 0; lane < 5; lane++) begin : gearing
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(pads[lane]), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(1'b0),
      .Z(delayed[lane]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F iddr (
      .D(delayed[lane]), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_bits[lane][3]), .Q1(lane_bits[lane][2]),
      .Q2(lane_bits[lane][1]), .Q3(lane_bits[lane][0])
    );
  end

  // nibble history, oldest bit leftmost
  logic [3:0]  current  [5];
  logic [3:0]  previous [5];

  always_ff @(posedge sclk) begin
    for (int lane = 0; lane < 5; lane++) begin
      current[lane]  <= lane_bits[lane];
      previous[lane] <= current[lane];
    end
  end

  // marker search at the four bit offsets; it runs on the history that the
  // nibble registers take next, so its result is a register and the word
  // alignment behind it is shorter
  logic [11:0] history_next;
  logic [3:0]  marker_next;
  logic        marker_found;
  logic [1:0]  marker_offset;

  assign history_next = {previous[4], current[4], lane_bits[4]};

  always_comb
    for (int offset = 0; offset < 4; offset++)
      marker_next[offset] = (history_next[7-offset -: 4] == 4'b1111) && !history_next[8-offset];

  always_ff @(posedge sclk) begin
    marker_found  <= |marker_next;
    marker_offset <= 2'd0;
    for (int offset = 3; offset >= 0; offset--)
      if (marker_next[offset])
        marker_offset <= 2'(offset);
  end

  // aligned word; the word in which the marker is found is already word 0
  logic [1:0]  state;
  logic [1:0]  offset;
  logic [1:0]  use_offset;
  logic        found;
  logic [15:0] aligned_word;
  logic [3:0]  aligned_frame;

  logic seek;

  assign found      = (state == HUNT || (state == TRAIN && seek)) && marker_found;
  assign use_offset = found ? marker_offset : offset;

  always_comb begin
    logic [7:0] pair;
    for (int lane = 0; lane < 4; lane++) begin
      pair = {previous[lane], current[lane]};
      aligned_word[4*lane +: 4] = pair[7 - use_offset -: 4];
    end
    pair = {previous[4], current[4]};
    aligned_frame = pair[7 - use_offset -: 4];
  end

  logic [4:0]  position;
  logic [15:0] word;
  logic [3:0]  word_frame;
  logic        word_live;

  // word position decoded a cycle ahead
  logic        word_first;
  logic        word_second;
  logic        word_crc_span;
  logic        word_header;
  logic        word_payload;
  logic        word_move;
  logic        judge;

  always_ff @(posedge sclk)
    if (link_reset) begin
      offset        <= '0;
      position      <= '0;
      word          <= '0;
      word_frame    <= '0;
      word_live     <= 1'b0;
      word_first    <= 1'b1;
      word_second   <= 1'b0;
      word_crc_span <= 1'b1;
      word_header   <= 1'b1;
      word_payload  <= 1'b0;
      word_move     <= 1'b0;
      judge         <= 1'b0;
    end else begin
      word          <= aligned_word;
      word_frame    <= aligned_frame;
      word_live     <= state != HUNT || found;
      word_first    <= found || position == 5'd0;
      word_second   <= !found && position == 5'd1;
      word_crc_span <= found || position <= 5'd25;
      word_header   <= found || position < 5'd2;
      word_payload  <= !found && position >= 5'd3 && position <= 5'd25;
      word_move     <= !found && position == 5'd23;
      judge         <= state != HUNT && !found && position == 5'd26;
      position      <= (position == 5'd29) ? 5'd0 : position + 5'd1;
      if (found) begin
        offset   <= marker_offset;
        position <= 5'd1;
      end
    end

  // frame fields and crc
  logic [15:0] index_high, index_low, crc, held;
  logic        marker_ok;
  logic [31:0] frame_index;
  logic        crc_ok;

  assign frame_index = {index_high, index_low};
  assign crc_ok      = (crc == word);

  always_ff @(posedge sclk)
    if (link_reset) begin
      index_high <= '0;
      index_low  <= '0;
      crc        <= 16'hFFFF;
      held       <= '0;
      marker_ok  <= 1'b0;
    end else if (word_live) begin
      held <= word;
      // the crc is linear in its state and the word, so the first word's
      // initial value is selected on the state half alone, for timing
      if (word_crc_span)
        crc <= crc16_word(16'h0000, word) ^
               (word_first ? crc16_word(16'hFFFF, 16'h0000) : crc16_word(crc, 16'h0000));
      if (word_first) begin
        index_high <= word;
        marker_ok  <= (word_frame == 4'b1111);
      end
      if (word_second)
        index_low <= word;
    end

  // payload elements, two from every three words
  logic [1:0]  word_phase;
  logic [3:0]  element;
  logic        element_write;
  logic [23:0] element_data;

  always_comb begin
    element_write = 1'b0;
    element_data  = '0;
    if (word_live && word_payload) begin
      if (word_phase == 2'd1) begin
        element_write = 1'b1;
        element_data  = {held, word[15:8]};
      end else if (word_phase == 2'd2) begin
        element_write = 1'b1;
        element_data  = {held[7:0], word};
      end
    end
  end

  always_ff @(posedge sclk)
    if (link_reset || word_header) begin
      word_phase <= '0;
      element    <= '0;
    end else begin
      word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
      if (element_write)
        element <= element + 4'd1;
    end

  // lock state
  logic [31:0] expected;
  logic [31:0] restart_at;
  logic        restart_armed;
  logic [3:0]  good_run;
  logic [3:0]  bad_run;
  logic [3:0]  generation;
  logic [3:0]  next_generation;
  logic [5:0]  slot_binary;
  logic [5:0]  slot_gray;
  logic        frame_good;
  logic        index_match;
  logic        tag_ready;
  logic        frame_ready;
  logic        crc_match;
  logic        before_restart;
  logic        verdict;
  logic        verdict_good;
  logic        lock_ready;
  logic        restart_accept;
  logic        restart_live;
  logic        restart_match;
  logic [31:0] restart_target;
  logic        lock_now;
  logic        drop_now;
  logic        request_pending;
  logic [31:0] request_index;
  logic [5:0]  request_pointer;
  logic        request_ready;
  logic        message_valid;
  logic [35:0] message;
  // set at configuration only, so the training survives every reset
  /* verilator lint_off PROCASSINIT */
  logic        trained = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        climb_done;
  logic        training_done;
  logic        retrain;

  // verdict pipeline
  // the index and restart compares are registered from fields that are
  // stable long before the judge, and the verdict acts in the cycle after
  // it; only the tag, written with the judge, takes the crc compare directly
  assign frame_good     = tag_ready && crc_ok;
  assign verdict_good   = frame_ready && crc_match;
  assign lock_now       = verdict && state == COUNT && verdict_good && lock_ready;
  assign drop_now       = verdict && !verdict_good && bad_run == 4'(DROP_FRAMES - 1);
  assign restart_accept = restart_live && state == LOCKED && restart_match && !drop_now;

  // a restart message is judged in the cycle after it arrives, against the
  // generation of that cycle, so a message for the new lock that arrives
  // with the lock verdict is obeyed
  always_ff @(posedge sclk)
    if (link_reset) begin
      restart_live   <= 1'b0;
      restart_match  <= 1'b0;
      restart_target <= '0;
    end else begin
      restart_live   <= message_valid;
      restart_match  <= message[3:0] == (lock_now ? next_generation : generation);
      restart_target <= message[35:4];
    end

  always_ff @(posedge sclk)
    if (link_reset) begin
      index_match    <= 1'b0;
      tag_ready      <= 1'b0;
      frame_ready    <= 1'b0;
      crc_match      <= 1'b0;
      before_restart <= 1'b0;
      lock_ready     <= 1'b0;
      verdict        <= 1'b0;
    end else begin
      index_match    <= frame_index == expected;
      tag_ready      <= marker_ok && index_match;
      frame_ready    <= marker_ok && (index_match || (state != LOCKED && good_run == 4'd0));
      crc_match      <= crc_ok;
      before_restart <= restart_armed && $signed(frame_index - restart_at) < 0;
      lock_ready     <= state == COUNT && good_run == 4'(LOCK_FRAMES - 1) && !before_restart;
      verdict        <= judge && state[0] && !restart_accept;
    end

  // the slot pointer is cleared only once clk_dp is seen in its crossing
  // reset, so the timebase never takes the cleared pointer for an advance
  logic link_sees_dp_reset;

  cdc_sync #(.WIDTH(1)) dp_reset_sync (
    .clk(sclk), .rst(1'b0), .d(dp_crossing_rst), .q(link_sees_dp_reset)
  );

  always_ff @(posedge sclk)
    if (link_reset && link_sees_dp_reset) begin
      slot_binary <= '0;
      slot_gray   <= '0;
    end else if (!link_reset && judge && state != TRAIN) begin
      slot_binary <= slot_binary + 6'd1;
      slot_gray   <= (slot_binary + 6'd1) ^ ((slot_binary + 6'd1) >> 1);
    end

  always_ff @(posedge sclk)
    if (link_reset) begin
      state           <= HUNT;
      expected        <= '0;
      restart_at      <= '0;
      restart_armed   <= 1'b0;
      good_run        <= '0;
      bad_run         <= '0;
      generation      <= '0;
      next_generation <= 4'd1;
      request_pending <= 1'b0;
      request_index   <= '0;
      request_pointer <= '0;
    end else begin
      if (request_pending && request_ready)
        request_pending <= 1'b0;

      if (judge)
        expected <= (state == LOCKED) ? expected + 32'd1 : frame_index + 32'd1;

      if (state == HUNT) begin
        good_run <= '0;
        bad_run  <= '0;
        if (marker_found)
          state <= trained ? COUNT : TRAIN;
      end else begin
        // the pointer has already advanced for the judged slot
        if (verdict) begin
          if (verdict_good) begin
            bad_run <= '0;
          end else if (drop_now) begin
            state         <= HUNT;
            restart_armed <= 1'b0;
          end else begin
            bad_run <= bad_run + 4'd1;
          end

          if (state == COUNT) begin
            if (lock_now) begin
              state           <= LOCKED;
              restart_armed   <= 1'b0;
              generation      <= next_generation;
              next_generation <= next_generation + 4'd1;
              request_pending <= 1'b1;
              request_index   <= frame_index;
              request_pointer <= slot_binary;
            end else if (!verdict_good || before_restart) begin
              good_run <= '0;
            end else begin
              good_run <= good_run + 4'd1;
            end
          end
        end

        // a restart that meets a verdict in locked wins, as it did when
        // the verdict came a cycle earlier, unless the verdict drops the link
        if (restart_accept) begin
          state         <= COUNT;
          restart_at    <= restart_target;
          restart_armed <= 1'b1;
          good_run      <= '0;
          bad_run       <= '0;
        end
      end

      // neither comes with a verdict: retrain follows the count of the
      // verdict before, and the training ends on its own climb
      if (training_done || retrain)
        state <= HUNT;
    end

  // input delay training, one tap per frame while the idle words are at the
  // pins; the tap and the trained flag are kept through every reset
  localparam logic [1:0] SWEEP  = 2'd0;
  localparam logic [1:0] LOAD   = 2'd1;
  localparam logic [1:0] CLIMB  = 2'd2;
  localparam logic [1:0] SETTLE = 2'd3;

  logic [1:0] phase;
  logic       skip;
  logic       seek_found;
  /* verilator lint_off PROCASSINIT */
  logic [6:0] tap = '0;
  /* verilator lint_on PROCASSINIT */
  logic [6:0] run_start, best_start, target;
  logic [7:0] run_width, best_width, candidate_width;
  logic [1:0] run_offset;
  logic       start_training;
  logic       sweep_judge;
  logic       sweep_pending;
  logic       judged_seek;
  logic       judged;
  logic       judged_pass;
  logic [1:0] judged_offset;
  logic [6:0] judged_tap;
  logic       extend;
  logic       window_ok;
  logic [6:0] bad_count;

  // result of the last complete sweep, kept through every reset
  /* verilator lint_off PROCASSINIT */
  logic [6:0] result_tap       = '0;
  logic [6:0] result_start     = '0;
  logic [7:0] result_width     = '0;
  logic       result_trained   = 1'b0;
  logic       result_no_window = 1'b0;
  logic [3:0] failed_sweeps    = '0;
  logic       delay_pending    = 1'b0;
  logic       sweep_end        = 1'b0;
  logic       tap_clear        = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign start_training  = state == HUNT && marker_found && !trained;
  assign sweep_judge     = state == TRAIN && phase == SWEEP && judge && !skip;
  assign extend          = judged_pass && run_width != 8'd0 && judged_offset == run_offset;
  assign candidate_width = run_width + 8'(extend);
  assign climb_done      = state == TRAIN && phase == CLIMB && !delay_move &&
                           (!window_ok || tap == target);

  always_ff @(posedge sclk)
    if (link_reset) begin
      phase        <= SWEEP;
      skip         <= 1'b1;
      seek         <= 1'b0;
      seek_found   <= 1'b0;
      run_start    <= '0;
      run_width    <= '0;
      run_offset   <= '0;
      best_start   <= '0;
      best_width   <= '0;
      target       <= '0;
      window_ok    <= 1'b0;
      sweep_pending <= 1'b0;
      judged_seek  <= 1'b0;
      judged       <= 1'b0;
      judged_pass  <= 1'b0;
      judged_offset <= '0;
      judged_tap   <= '0;
      delay_load_n <= 1'b1;
      delay_move   <= 1'b0;
      bad_count    <= '0;
      training_done <= 1'b0;
      retrain      <= 1'b0;
    end else begin
      delay_load_n <= 1'b1;
      // the sweep ends a cycle after the climb reaches its tap, for timing,
      // and no move is made in that cycle
      training_done <= climb_done && !training_done;
      retrain       <= state == COUNT && bad_count == 7'(RETRAIN_FRAMES) && !retrain;
      sweep_pending <= sweep_judge;
      judged       <= sweep_pending;
      if (found) begin
        seek       <= 1'b0;
        seek_found <= 1'b1;
      end

      if (start_training) begin
        phase        <= SWEEP;
        skip         <= 1'b1;
        seek_found   <= 1'b0;
        delay_load_n <= 1'b0;
      end else if (state == TRAIN) begin
        case (phase)
          SWEEP: begin
            delay_move <= !skip && tap != 7'd127 && word_move;
            if (judge) begin
              seek       <= 1'b1;
              seek_found <= 1'b0;
              skip       <= 1'b0;
            end
            // the result is complete two cycles after the judge, with the
            // registered crc compare, for timing
            if (sweep_judge) begin
              judged_seek   <= seek_found && marker_ok;
              judged_offset <= offset;
              judged_tap    <= tap;
            end
            if (sweep_pending)
              judged_pass <= judged_seek && crc_match;
            if (judged) begin
              if (extend) begin
                run_width <= candidate_width;
              end else if (judged_pass) begin
                run_start  <= judged_tap;
                run_width  <= 8'd1;
                run_offset <= judged_offset;
              end else begin
                run_width <= '0;
              end
              if (judged_tap == 7'd127)
                phase <= SETTLE;
            end
          end
          SETTLE: begin
            phase <= LOAD;
          end
          LOAD: begin
            delay_load_n <= 1'b0;
            window_ok    <= best_width >= 8'(MIN_WINDOW);
            target       <= best_start + 7'((best_width - 8'd1) >> 1);
            phase        <= CLIMB;
          end
          default: begin
            // the climb back to the middle tap judges no frame, so it steps
            // every second cycle
            delay_move <= !delay_move && window_ok && tap != target;
          end
        endcase
      end

      // the widest run so far, one cycle behind the run itself. Both are
      // cleared as the result is taken rather than at the next sweep's
      // start, to keep the marker search out of their enables
      if (sweep_end) begin
        run_width  <= '0;
        best_start <= '0;
        best_width <= '0;
      end else if (run_width > best_width) begin
        best_start <= run_start;
        best_width <= run_width;
      end

      if (state == LOCKED || state == TRAIN)
        bad_count <= '0;
      else if (state == COUNT && verdict && !verdict_good && !retrain)
        bad_count <= bad_count + 7'd1;
    end

  // the result is taken a cycle after the end of the sweep, for timing, and
  // also in a reset that begins then, as the tap and window registers still
  // hold it in that edge
  always_ff @(posedge sclk)
    sweep_end <= training_done && !link_reset;

  // the count follows the load of tap 0 at a sweep's start one cycle late,
  // for timing. The first frame of a sweep is skipped, so the count is not
  // read before, and the clear is made in a reset too, as the load was
  always_ff @(posedge sclk)
    tap_clear <= start_training && !link_reset;

  always_ff @(posedge sclk)
    if (tap_clear)
      tap <= '0;
    else if (!link_reset) begin
      if (state == TRAIN && phase == LOAD)
        tap <= '0;
      else if ((sweep_judge && tap != 7'd127) || (state == TRAIN && phase == CLIMB && delay_move))
        tap <= tap + 7'd1;
    end

  always_ff @(posedge sclk)
    if (!link_reset) begin
      if (training_done && window_ok)
        trained <= 1'b1;
      else if (retrain)
        trained <= 1'b0;
    end

  always_ff @(posedge sclk)
    if (sweep_end) begin
      result_tap       <= tap;
      result_start     <= best_start;
      result_width     <= best_width;
      result_trained   <= result_trained || window_ok;
      result_no_window <= !window_ok;
      if (!window_ok && failed_sweeps != 4'd15)
        failed_sweeps <= failed_sweeps + 4'd1;
    end

  // delay state to clk_dp, sent again after every crossing reset because a
  // request in flight is dropped by a destination that enters reset
  logic        delay_ready;
  logic        delay_valid_dp;
  logic [27:0] delay_word_dp;

  always_ff @(posedge sclk) begin
    if (delay_pending && delay_ready)
      delay_pending <= 1'b0;
    if (link_reset || sweep_end)
      delay_pending <= 1'b1;
  end

  cdc_bus #(.WIDTH(28)) delay_bus (
    .src_clk(sclk), .src_rst(link_reset),
    .src_valid(delay_pending),
    .src_data({failed_sweeps, result_no_window, result_trained, result_width, result_start, result_tap}),
    .src_ready(delay_ready),
    .dst_clk(dp_clk), .dst_rst(dp_crossing_rst),
    .dst_valid(delay_valid_dp), .dst_data(delay_word_dp)
  );

  // the copy in clk_dp is kept through its resets as the source is
  /* verilator lint_off PROCASSINIT */
  logic [27:0] delay_held = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge dp_clk)
    if (delay_valid_dp)
      delay_held <= delay_word_dp;

  assign delay_state = delay_held;

  // deskew buffer and tags
  logic [23:0] payload [512];
  logic [28:0] tags [32];
  logic        slot_write;

  assign slot_write = (state == LOCKED) && !link_reset;

  always_ff @(posedge sclk)
    if (slot_write && element_write)
      payload[{expected[4:0], element}] <= element_data;

  always_ff @(posedge sclk)
    if (slot_write && judge)
      tags[expected[4:0]] <= {expected[31:5], marker_ok, frame_good};

  always_ff @(posedge dp_clk)
    read_data <= payload[{read_slot, read_element}];

  // the slot being read was completed several cycles before, so this
  // asynchronous read of the link-domain tag table is stable
  assign {tag_index, tag_present, tag_good} = tags[read_slot];

  // pointer and status to clk_dp
  logic [5:0] slot_gray_dp;
  logic [1:0] state_dp;

  cdc_sync #(.WIDTH(6)) slot_sync (
    .clk(dp_clk), .rst(dp_crossing_rst), .d(slot_gray), .q(slot_gray_dp)
  );

  always_comb
    for (int bit_index = 0; bit_index < 6; bit_index++)
      slot_count[bit_index] = ^(slot_gray_dp >> bit_index);

  cdc_sync #(.WIDTH(2)) state_sync (
    .clk(dp_clk), .rst(dp_crossing_rst), .d(state), .q(state_dp)
  );

  assign link_state = state_dp;

  // join request and restart message
  logic [41:0] join_word;

  cdc_bus #(.WIDTH(42)) join_bus (
    .src_clk(sclk), .src_rst(link_reset),
    .src_valid(request_pending),
    .src_data({request_index, request_pointer, generation}),
    .src_ready(request_ready),
    .dst_clk(dp_clk), .dst_rst(dp_crossing_rst),
    .dst_valid(join_valid), .dst_data(join_word)
  );

  assign {join_last_index, join_pointer, join_generation} = join_word;

  cdc_bus #(.WIDTH(36)) restart_bus (
    .src_clk(dp_clk), .src_rst(dp_crossing_rst),
    .src_valid(restart_valid),
    .src_data({restart_index, restart_generation}),
    .src_ready(restart_ready),
    .dst_clk(sclk), .dst_rst(link_reset),
    .dst_valid(message_valid), .dst_data(message)
  );

endmodule
