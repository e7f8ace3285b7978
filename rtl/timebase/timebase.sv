module timebase (
  input  logic        clk,
  input  logic        rst,
  input  logic        power_up_rst,

  output logic [4:0]  read_slot,
  output logic [3:0]  read_element,

  input  logic [23:0] a_read_data,
  input  logic [26:0] a_tag_index,
  input  logic        a_tag_present,
  input  logic        a_tag_good,
  input  logic [5:0]  a_slot_count,
  input  logic        a_crossing_rst,
  input  logic [1:0]  a_link_state,
  input  logic        a_join_valid,
  input  logic [31:0] a_join_last_index,
  input  logic [5:0]  a_join_pointer,
  input  logic [3:0]  a_join_generation,
  output logic        a_restart_valid,
  input  logic        a_restart_ready,
  output logic [31:0] a_restart_index,
  output logic [3:0]  a_restart_generation,
  input  logic [27:0] a_delay_state,

  input  logic [23:0] b_read_data,
  input  logic [26:0] b_tag_index,
  input  logic        b_tag_present,
  input  logic        b_tag_good,
  input  logic [5:0]  b_slot_count,
  input  logic        b_crossing_rst,
  input  logic [1:0]  b_link_state,
  input  logic        b_join_valid,
  input  logic [31:0] b_join_last_index,
  input  logic [5:0]  b_join_pointer,
  input  logic [3:0]  b_join_generation,
  output logic        b_restart_valid,
  input  logic        b_restart_ready,
  output logic [31:0] b_restart_index,
  output logic [3:0]  b_restart_generation,
  input  logic [27:0] b_delay_state,

  output logic        raw_valid,
  output logic [3:0]  raw_pair,
  output logic [31:0] raw_index,
  output logic [47:0] raw_data,
  output logic [4:0]  raw_status,
  output logic [1:0]  raw_delivered,
  output logic        frame_toggle,
  output logic        rephase_toggle,
  output logic        schedule_active,
  output logic [31:0] schedule_index,
  output logic [16:0][31:0] telemetry_words,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ready,
  output logic [31:0] reg_read_data,
  output logic [1:0]  reg_status
);

  localparam int JOIN_OFFSET      = 40;
  localparam int MEASURE_OFFSET   = 2;
  localparam int COLD_WAIT        = 24;
  localparam int DROP_FRAMES      = 8;
  localparam int RESTART_OFFSET   = 32;
  localparam int ANCHOR_MARGIN    = 8;
  localparam int ANCHOR_TOLERANCE = 4;
  localparam int MAX_LEAD         = 672;
  localparam int READ_WINDOW      = 29;
  localparam int GAP              = 17;

  localparam logic signed [15:0] TOLERANCE_CYCLES = 16'(ANCHOR_TOLERANCE);
  localparam logic signed [15:0] LEAD_CYCLES      = 16'(MAX_LEAD);

  // per-link inputs as arrays, index 0 is link A
  logic [23:0] read_data [2];
  logic [26:0] tag_index [2];
  logic        tag_present [2];
  logic        tag_good [2];
  logic [5:0]  slot_count [2];
  logic        crossing_rst [2];
  logic [1:0]  link_state [2];
  logic        join_valid [2];
  logic [31:0] join_last_index [2];
  logic [5:0]  join_pointer [2];
  logic [3:0]  join_generation [2];
  logic        restart_ready [2];
  logic [27:0] delay_state [2];

  assign read_data       = '{a_read_data, b_read_data};
  assign tag_index       = '{a_tag_index, b_tag_index};
  assign tag_present     = '{a_tag_present, b_tag_present};
  assign tag_good        = '{a_tag_good, b_tag_good};
  assign slot_count      = '{a_slot_count, b_slot_count};
  assign crossing_rst    = '{a_crossing_rst, b_crossing_rst};
  assign link_state      = '{a_link_state, b_link_state};
  assign join_valid      = '{a_join_valid, b_join_valid};
  assign join_last_index = '{a_join_last_index, b_join_last_index};
  assign join_pointer    = '{a_join_pointer, b_join_pointer};
  assign join_generation = '{a_join_generation, b_join_generation};
  assign restart_ready   = '{a_restart_ready, b_restart_ready};
  assign delay_state     = '{a_delay_state, b_delay_state};

  function automatic logic [15:0] times24(input logic [15:0] value);
    return (value << 4) + (value << 3);
  endfunction

  function automatic logic later(input logic [31:0] value, input logic [31:0] reference);
    return $signed(value - reference) >= 0;
  endfunction

  // free-running cycle time
  logic [15:0] now;

  always_ff @(posedge clk)
    if (rst)
      now <= '0;
    else
      now <= now + 16'd1;

  // schedule state
  logic        anchored;
  logic        playing;
  logic [4:0]  phase;
  logic [31:0] index;
  logic [15:0] schedule_epoch;
  logic        start_pending;
  logic [31:0] start_index;
  logic [15:0] start_time;
  logic        cut_pending;
  logic [31:0] cut_index;
  logic        provisional;
  logic        provisional_next;
  logic        provisional_clear;
  logic [31:0] provisional_clear_index;
  logic [31:0] reanchors;
  logic [1:0]  anchor_epoch;
  logic [31:0] first_index;
  logic        waiting;
  logic        wait_link;
  logic [15:0] wait_index;
  logic [31:0] wait_join;
  logic        period_start;

  // skew, cleared only by the power-up reset
  logic [15:0] skew;
  logic        skew_known;
  logic        skew_write;
  logic [15:0] skew_write_value;
  logic        skew_write_known;
  logic        skew_measure;

  // per-link tracking
  logic [5:0]  slot_previous [2];
  logic        advance [2];
  logic        tracking [2];
  logic [31:0] completed [2];
  logic [31:0] completed_next [2];
  logic [15:0] arrival [2];
  logic        arrival_valid [2];
  logic        requested [2];
  logic [31:0] last_index [2];
  logic [3:0]  generation [2];
  logic        measured [2];
  logic        expiry;
  logic        joined [2];
  logic [31:0] join_from [2];
  logic [3:0]  joined_generation [2];
  logic        rejoin_pending [2];
  logic [31:0] rejoin_from [2];
  logic [3:0]  rejoin_generation [2];
  logic [3:0]  bad_run [2];
  logic        restart_pending [2];
  logic [31:0] restart_at [2];
  logic [3:0]  restart_generation [2];
  logic [31:0] crc_errors [2];
  logic [31:0] missing_frames [2];
  logic [31:0] drops [2];
  logic [31:0] joins [2];
  logic [31:0] refusals [2];
  logic [31:0] last_join [2];
  logic        frozen [2];
  logic [1:0]  arrival_step [2];
  logic        expiry_ready [2];
  logic        measure_ready [2];
  logic [15:0] expiry_difference [2];
  logic [15:0] measure_difference [2];

  logic [15:0] measure_from [2];

  always_comb
    for (int link = 0; link < 2; link++) begin
      expiry_difference[link]  = completed[link][15:0] - wait_index;
      measure_difference[link] = completed[link][15:0] - measure_from[link];
    end
  logic [1:0]  measure_due [2];
  logic [15:0] stamp [2];
  logic [15:0] scaled [2];
  logic        both_joined;
  logic        counting [2];
  logic        skew_from_locks;
  logic        decision_busy;
  logic        drop_now [2];
  logic [31:0] played_index;
  logic        start_now;

  always_ff @(posedge clk)
    if (power_up_rst) begin
      skew       <= '0;
      skew_known <= 1'b0;
    end else if (skew_write) begin
      skew       <= skew_write_value;
      skew_known <= skew_write_known;
    end else if (skew_measure && skew_from_locks) begin
      skew       <= arrival[1] - arrival[0];
      skew_known <= 1'b1;
    end

  assign both_joined     = joined[0] && joined[1] && tracking[0] && tracking[1];
  assign skew_from_locks = !frozen[0] && !frozen[1] && arrival_valid[0] && arrival_valid[1];

  // a receiver that has lost its marker passes through HUNT, and its
  // pointer then advances at the new marker position, so the pointer is
  // followed only while the state is COUNT or LOCKED (bit 0, one bit, so
  // it crosses cleanly). The last advance before HUNT can cross in the same
  // cycle as the state or one cycle later, so bit 0 is held for two cycles
  logic [1:0] count_hold [2];

  always_ff @(posedge clk)
    for (int link = 0; link < 2; link++)
      if (rst)
        count_hold[link] <= '0;
      else
        count_hold[link] <= {count_hold[link][0], link_state[link][0]};

  always_comb
    for (int link = 0; link < 2; link++) begin
      counting[link]       = link_state[link][0] || count_hold[link] != '0;
      advance[link]        = !crossing_rst[link] && tracking[link] && !frozen[link] && counting[link]
                             && (slot_count[link] != slot_previous[link]);
      completed_next[link] = completed[link] + 32'd1;
    end

  // decision pipeline, one decision in flight; a request that finds it
  // busy is measured again on its next arrival
  logic        pick;
  logic        pick_link;
  logic        pick_expiry;
  logic [7:0]  decision_stage;
  logic [8:0]  outcome;
  logic        decide;
  logic        decide_link;
  logic        decide_expiry;
  logic [15:0] arrival_self, arrival_other;
  logic [15:0] skew_self;
  logic        skew_known_self;
  logic [15:0] later_arrival;
  logic [15:0] later_epoch;
  logic [15:0] anchor_reference;
  logic [15:0] delta;
  logic [15:0] epoch_new;
  logic [15:0] lead_self, lead_other;
  logic [31:0] join_self;
  logic [15:0] join_time;
  logic        other_joined;
  logic        within_tolerance;
  logic        lead_ok;
  logic        join_ahead;
  logic [15:0] pair_later;
  logic [15:0] pair_span;
  logic [15:0] pair_epoch;
  logic [15:0] pair_join_time;
  logic        pair_lead_ok;
  logic [31:0] pair_start;

  always_comb begin
    pick        = 1'b0;
    pick_link   = 1'b0;
    pick_expiry = 1'b0;
    if (measured[0]) begin
      pick = 1'b1;
    end else if (measured[1]) begin
      pick      = 1'b1;
      pick_link = 1'b1;
    end else if (expiry) begin
      pick        = 1'b1;
      pick_expiry = 1'b1;
      pick_link   = wait_link;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      decision_stage   <= '0;
      decide_link      <= 1'b0;
      decide_expiry    <= 1'b0;
      arrival_self     <= '0;
      arrival_other    <= '0;
      skew_self        <= '0;
      skew_known_self  <= 1'b0;
      join_self        <= '0;
      join_time        <= '0;
      other_joined     <= 1'b0;
      later_arrival    <= '0;
      later_epoch      <= '0;
      delta            <= '0;
      epoch_new        <= '0;
      lead_self        <= '0;
      lead_other       <= '0;
      within_tolerance <= 1'b0;
      lead_ok          <= 1'b0;
      outcome          <= '0;
      join_ahead       <= 1'b0;
      pair_later       <= '0;
      pair_span        <= '0;
      pair_epoch       <= '0;
      pair_join_time   <= '0;
      pair_lead_ok     <= 1'b0;
      pair_start       <= '0;
    end else begin
      // a schedule start inside a decision would give it inputs from both
      // sides of the start, so the decision is dropped and its request is
      // decided again on its next arrival
      decision_stage <= start_now ? '0 : {decision_stage[6:0], pick && decision_stage == '0};

      if (pick && decision_stage == '0) begin
        decide_link     <= pick_link;
        decide_expiry   <= pick_expiry;
        arrival_self    <= arrival[pick_link];
        arrival_other   <= arrival[!pick_link];
        join_self       <= last_index[pick_link] + 32'(JOIN_OFFSET);
        other_joined    <= joined[!pick_link] && tracking[!pick_link] && arrival_valid[!pick_link];
        skew_self       <= pick_link ? -skew : skew;
        skew_known_self <= skew_known;
      end

      if (decision_stage[0]) begin
        if (other_joined)
          later_arrival <= ($signed(arrival_other - arrival_self) > 0) ? arrival_other : arrival_self;
        else if (skew_known_self && $signed(skew_self) > 0)
          later_arrival <= arrival_self + skew_self;
        else
          later_arrival <= arrival_self;
        pair_later <= ($signed(arrival_other - arrival_self) > 0) ? arrival_other : arrival_self;
        pair_span  <= ($signed(arrival_other - arrival_self) > 0) ? arrival_other - arrival_self
                                                                   : arrival_self - arrival_other;
        pair_start <= later(join_self, wait_join) ? join_self : wait_join;
        join_ahead <= !playing || $signed(join_self - index) >= 2;
        join_time  <= times24(join_self[15:0]);
      end

      if (decision_stage[1]) begin
        delta          <= later_arrival - anchor_reference;
        later_epoch    <= later_arrival + 16'(ANCHOR_MARGIN);
        pair_epoch     <= pair_later + 16'(ANCHOR_MARGIN);
        pair_join_time <= times24(pair_start[15:0]);
        pair_lead_ok   <= $signed(pair_span) <= LEAD_CYCLES - 16'(ANCHOR_MARGIN);
      end

      if (decision_stage[2])
        within_tolerance <= $signed(delta) <= TOLERANCE_CYCLES && $signed(delta) >= -TOLERANCE_CYCLES;

      if (decision_stage[3])
        epoch_new <= within_tolerance ? schedule_epoch : later_epoch;

      if (decision_stage[4]) begin
        lead_self  <= epoch_new - arrival_self;
        lead_other <= epoch_new - arrival_other;
      end

      if (decision_stage[5])
        lead_ok <= $signed(lead_self) <= LEAD_CYCLES
                   && (!other_joined || $signed(lead_other) <= LEAD_CYCLES);

      // outcome, one bit each, so the final stage is a shallow decode
      if (decision_stage[6]) begin
        outcome <= '0;
        if (decide_expiry)
          outcome[0] <= waiting && !anchored;
        else if (!anchored && !waiting && !skew_known)
          outcome[1] <= 1'b1;
        else if (!anchored && !waiting)
          outcome[2] <= 1'b1;
        else if (!anchored && wait_link == decide_link)
          outcome[3] <= 1'b1;
        else if (!anchored && pair_lead_ok)
          outcome[4] <= 1'b1;
        else if (!anchored)
          outcome[5] <= 1'b1;
        else if (!lead_ok || !join_ahead)
          outcome[6] <= 1'b1;
        else if (within_tolerance)
          outcome[7] <= 1'b1;
        else
          outcome[8] <= 1'b1;
      end
    end

  assign decide        = decision_stage[7];
  assign decision_busy = decision_stage != '0;

  // host access, answered from clk_dp
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        unused_access;

  assign unused_access = ^access_data[30:16];

  // tracking, joining and anchoring
  always_ff @(posedge clk)
    if (rst) begin
      for (int link = 0; link < 2; link++) begin
        slot_previous[link]   <= '0;
        tracking[link]        <= 1'b0;
        frozen[link]          <= 1'b0;
        arrival_step[link]    <= '0;
        expiry_ready[link]    <= 1'b0;
        measure_ready[link]   <= 1'b0;
        measure_from[link]    <= '0;
        measure_due[link]     <= '0;
        stamp[link]           <= '0;
        scaled[link]          <= '0;
        completed[link]       <= '0;
        arrival[link]         <= '0;
        arrival_valid[link]   <= 1'b0;
        requested[link]       <= 1'b0;
        last_index[link]      <= '0;
        generation[link]      <= '0;
        measured[link]        <= 1'b0;
        joined[link]          <= 1'b0;
        join_from[link]       <= '0;
        joined_generation[link] <= '0;
        rejoin_pending[link]  <= 1'b0;
        rejoin_from[link]     <= '0;
        rejoin_generation[link] <= '0;
        joins[link]           <= '0;
        refusals[link]        <= '0;
        last_join[link]       <= '0;
        restart_pending[link] <= 1'b0;
        restart_at[link]      <= '0;
        restart_generation[link] <= '0;
      end
      expiry                  <= 1'b0;
      anchored                <= 1'b0;
      schedule_epoch          <= '0;
      anchor_reference        <= '0;
      start_pending           <= 1'b0;
      start_index             <= '0;
      start_time              <= '0;
      cut_pending             <= 1'b0;
      cut_index               <= '0;
      provisional_next        <= 1'b0;
      provisional_clear       <= 1'b0;
      provisional_clear_index <= '0;
      reanchors               <= '0;
      first_index             <= '0;
      waiting                 <= 1'b0;
      wait_link               <= 1'b0;
      wait_index              <= '0;
      wait_join               <= '0;
      skew_measure            <= 1'b0;
    end else begin
      skew_measure <= 1'b0;
      expiry       <= 1'b0;

      for (int link = 0; link < 2; link++) begin
        slot_previous[link] <= slot_count[link];
        measured[link]      <= 1'b0;

        // after a crossing reset or a lost lock, slots already complete still
        // play, and no later advance counts until a new request gives the
        // pointer its index again
        if (crossing_rst[link]) begin
          frozen[link]    <= 1'b1;
          requested[link] <= 1'b0;
          if (waiting && wait_link == link[0])
            waiting <= 1'b0;
        end else if (join_valid[link]) begin
          tracking[link]      <= 1'b1;
          frozen[link]        <= 1'b0;
          arrival_valid[link] <= 1'b0;
          requested[link]     <= 1'b1;
          last_index[link]    <= join_last_index[link];
          measure_from[link]  <= 16'(join_last_index[link] + 32'(MEASURE_OFFSET - 1));
          generation[link]    <= join_generation[link];
          completed[link]     <= join_last_index[link]
                                 + 32'($signed(slot_count[link] - join_pointer[link]));
          if (waiting && wait_link == link[0])
            waiting <= 1'b0;
        end else if (!counting[link]) begin
          frozen[link] <= 1'b1;
        end else if (advance[link]) begin
          completed[link] <= completed_next[link];
          if (expiry_ready[link])
            expiry <= 1'b1;
        end

        // completed changes at most once a frame, so a comparison one cycle
        // old is current when the next advance comes
        // 16-bit differences suffice, both limits lie a few dozen frames ahead
        expiry_ready[link]  <= waiting && wait_link == link[0]
                               && !expiry_difference[link][15];
        measure_ready[link] <= requested[link] && !measure_difference[link][15];

        // arrival epoch two cycles after the advance
        arrival_step[link] <= {arrival_step[link][0], advance[link] && !join_valid[link]};
        measure_due[link]  <= {measure_due[link][0],
                               advance[link] && !join_valid[link] && measure_ready[link] && !decision_busy};
        if (advance[link])
          stamp[link] <= now;
        if (arrival_step[link][0])
          scaled[link] <= times24(completed[link][15:0]);
        if (arrival_step[link][1]) begin
          arrival[link]       <= stamp[link] - scaled[link];
          arrival_valid[link] <= 1'b1;
          measured[link]      <= measure_due[link][1] && requested[link];
          if (link == 1 && both_joined)
            skew_measure <= 1'b1;
        end
      end

      // one decision a cycle, a second request waits for its next arrival;
      // a request that would move a pending schedule again stays requested
      // until the new schedule has started
      if (decide) begin
        if (!decide_expiry && !(outcome[8] && start_pending))
          requested[decide_link] <= 1'b0;

        if (outcome[0]) begin
          begin
            waiting                 <= 1'b0;
            anchored                <= 1'b1;
            schedule_epoch          <= later_epoch;
            anchor_reference        <= later_arrival;
            start_pending           <= 1'b1;
            start_index             <= wait_join;
            start_time              <= later_epoch + join_time;
            provisional_next        <= 1'b1;
            first_index             <= wait_join;
            joined[decide_link]     <= 1'b1;
            join_from[decide_link]  <= wait_join;
            joined_generation[decide_link] <= generation[decide_link];
            last_join[decide_link]  <= wait_join;
            joins[decide_link]      <= joins[decide_link] + 32'd1;
          end
        end else if (outcome[1]) begin
          waiting    <= 1'b1;
          wait_link  <= decide_link;
          wait_index <= 16'(last_index[decide_link] + 32'(COLD_WAIT - 1));
          wait_join  <= join_self;
        end else if (outcome[2]) begin
          anchored                <= 1'b1;
          schedule_epoch          <= later_epoch;
          anchor_reference        <= later_arrival;
          start_pending           <= 1'b1;
          start_index             <= join_self;
          start_time              <= later_epoch + join_time;
          provisional_next        <= 1'b0;
          first_index             <= join_self;
          joined[decide_link]     <= 1'b1;
          join_from[decide_link]  <= join_self;
          joined_generation[decide_link] <= generation[decide_link];
          last_join[decide_link]  <= join_self;
          joins[decide_link]      <= joins[decide_link] + 32'd1;
        end else if (outcome[3]) begin
          wait_index <= 16'(last_index[decide_link] + 32'(COLD_WAIT - 1));
          wait_join  <= join_self;
        end else if (outcome[4] || outcome[5]) begin
          // both links measured during the cold wait
          if (outcome[4]) begin
            waiting          <= 1'b0;
            anchored         <= 1'b1;
            schedule_epoch   <= pair_epoch;
            anchor_reference <= pair_later;
            start_pending    <= 1'b1;
            start_index      <= pair_start;
            start_time       <= pair_epoch + pair_join_time;
            provisional_next <= 1'b0;
            first_index      <= pair_start;
            skew_measure     <= 1'b1;
            for (int link = 0; link < 2; link++) begin
              joined[link]    <= 1'b1;
              join_from[link] <= pair_start;
              joined_generation[link] <= generation[link];
              last_join[link] <= pair_start;
              joins[link]     <= joins[link] + 32'd1;
            end
          end else begin
            refusals[decide_link]          <= refusals[decide_link] + 32'd1;
            restart_pending[decide_link]   <= 1'b1;
            restart_at[decide_link]        <= join_self;
            restart_generation[decide_link] <= generation[decide_link];
          end
        end else if (outcome[6]) begin
          refusals[decide_link]           <= refusals[decide_link] + 32'd1;
          restart_pending[decide_link]    <= 1'b1;
          restart_at[decide_link]         <= join_self;
          restart_generation[decide_link] <= generation[decide_link];
        end else if (outcome[7] || (outcome[8] && !start_pending)) begin
          // a relock of a joined link takes over at its own join index
          if (!joined[decide_link]) begin
            joined[decide_link]    <= 1'b1;
            join_from[decide_link] <= join_self;
            joined_generation[decide_link] <= generation[decide_link];
            last_join[decide_link] <= join_self;
            joins[decide_link]     <= joins[decide_link] + 32'd1;
          end else begin
            rejoin_pending[decide_link]    <= 1'b1;
            rejoin_from[decide_link]       <= join_self;
            rejoin_generation[decide_link] <= generation[decide_link];
          end
          if (other_joined)
            skew_measure <= 1'b1;
          if (outcome[7]) begin
            if ((start_pending ? provisional_next : provisional) && other_joined) begin
              provisional_clear       <= 1'b1;
              provisional_clear_index <= join_self;
            end
          end else begin
            schedule_epoch   <= epoch_new;
            anchor_reference <= later_arrival;
            start_pending    <= 1'b1;
            start_index      <= join_self;
            start_time       <= epoch_new + join_time;
            cut_pending      <= playing;
            cut_index        <= join_self - 32'(GAP + 1);
            provisional_next <= provisional && !other_joined;
            reanchors        <= reanchors + 32'd1;
            first_index      <= join_self;
          end
        end
      end

      // playout side effects on the links
      for (int link = 0; link < 2; link++) begin
        if (restart_pending[link] && restart_ready[link])
          restart_pending[link] <= 1'b0;
        // a drop restarts the lock it was joined with, unless a relock
        // accepted since then joins later; then the link waits for that index
        if (drop_now[link]) begin
          rejoin_pending[link] <= 1'b0;
          if (rejoin_pending[link] && !later(played_index, rejoin_from[link])) begin
            join_from[link]         <= rejoin_from[link];
            joined_generation[link] <= rejoin_generation[link];
            last_join[link]         <= rejoin_from[link];
            joins[link]             <= joins[link] + 32'd1;
          end else begin
            joined[link]             <= 1'b0;
            restart_pending[link]    <= 1'b1;
            restart_at[link]         <= played_index + 32'(RESTART_OFFSET);
            restart_generation[link] <= joined_generation[link];
          end
        end else if (rejoin_pending[link] && period_start && later(index, rejoin_from[link])) begin
          rejoin_pending[link]    <= 1'b0;
          joined_generation[link] <= rejoin_generation[link];
        end
      end

      if (start_now) begin
        start_pending <= 1'b0;
        cut_pending   <= 1'b0;
      end

      if (provisional_clear && period_start && later(index, provisional_clear_index))
        provisional_clear <= 1'b0;

    end

  // playout counters
  logic        stop_now;
  logic        start_armed;
  logic        cut_reached;
  logic [15:0] remaining;

  // remaining is start_time - now one cycle late, so 1 means the start is due
  // now and below 26 means the next old period would not end in time
  always_ff @(posedge clk)
    if (rst) begin
      start_armed <= 1'b0;
      cut_reached <= 1'b0;
      remaining   <= '0;
    end else begin
      start_armed <= start_pending && !start_now;
      cut_reached <= cut_pending && later(index, cut_index);
      remaining   <= start_time - now;
    end

  assign start_now    = start_armed && start_pending && !playing && $signed(remaining) <= 16'sd1;
  assign stop_now     = cut_pending && playing && phase == 5'd23
                        && (cut_reached || (start_armed && $signed(remaining) < 16'sd26));
  assign period_start = playing && phase == 5'd0;

  always_ff @(posedge clk)
    if (rst) begin
      playing        <= 1'b0;
      phase          <= '0;
      index          <= '0;
      provisional    <= 1'b0;
      anchor_epoch   <= '0;
      frame_toggle   <= 1'b0;
      rephase_toggle <= 1'b0;
    end else begin
      if (start_now) begin
        playing      <= 1'b1;
        phase        <= '0;
        index        <= start_index;
        provisional  <= provisional_next;
        anchor_epoch <= reanchors[1:0];
        frame_toggle <= !frame_toggle;
      end else if (playing) begin
        if (phase == 5'd23) begin
          phase <= '0;
          if (stop_now) begin
            playing        <= 1'b0;
            rephase_toggle <= !rephase_toggle;
          end else begin
            index        <= index + 32'd1;
            frame_toggle <= !frame_toggle;
          end
        end else begin
          phase <= phase + 5'd1;
        end
      end
      if (provisional_clear && period_start && later(index, provisional_clear_index))
        provisional <= 1'b0;
    end

  assign read_slot       = index[4:0];
  assign read_element    = phase[3:0];
  assign schedule_active = playing;
  assign schedule_index  = index;

  // delivery, judged at the start of every period
  logic        joined_for [2];
  logic        deliver [2];
  logic        tag_match [2];
  logic        tag_seen [2];
  logic        judge_pending;
  logic [4:0]  period_status;
  logic        period_provisional;

  assign period_provisional = provisional
                              && !(provisional_clear && later(index, provisional_clear_index));

  always_comb
    for (int link = 0; link < 2; link++) begin
      joined_for[link] = joined[link] && later(index, join_from[link]);
      tag_match[link]  = tracking[link]
                         && $signed(completed[link] - index) >= 0
                         && $signed(completed[link] - index) <= READ_WINDOW
                         && tag_index[link] == index[31:5];
    end

  always_ff @(posedge clk)
    if (rst) begin
      judge_pending <= 1'b0;
      played_index  <= '0;
      period_status <= '0;
      for (int link = 0; link < 2; link++) begin
        deliver[link]        <= 1'b0;
        bad_run[link]        <= '0;
        crc_errors[link]     <= '0;
        missing_frames[link] <= '0;
        drops[link]          <= '0;
        drop_now[link]       <= 1'b0;
      end
    end else begin
      judge_pending <= period_start;
      for (int link = 0; link < 2; link++)
        drop_now[link] <= 1'b0;

      if (period_start) begin
        played_index  <= index;
        period_status <= {joined_for[0], joined_for[1], period_provisional, anchor_epoch};
        for (int link = 0; link < 2; link++)
          deliver[link] <= joined_for[link] && tag_match[link] && tag_good[link];
      end

      if (judge_pending)
        for (int link = 0; link < 2; link++)
          if (period_status[4 - link]) begin
            if (deliver[link]) begin
              bad_run[link] <= '0;
            end else begin
              if (tag_seen[link])
                crc_errors[link] <= crc_errors[link] + 32'd1;
              else
                missing_frames[link] <= missing_frames[link] + 32'd1;
              if (bad_run[link] == 4'(DROP_FRAMES - 1)) begin
                bad_run[link]  <= '0;
                drops[link]    <= drops[link] + 32'd1;
                drop_now[link] <= joined[link];
              end else begin
                bad_run[link] <= bad_run[link] + 4'd1;
              end
            end
          end else begin
            bad_run[link] <= '0;
          end
    end

  always_ff @(posedge clk)
    if (period_start)
      for (int link = 0; link < 2; link++)
        tag_seen[link] <= tag_match[link] && tag_present[link];

  // raw pair bus, three cycles behind the read address
  logic [1:0]  stage_valid;
  logic [3:0]  stage_pair [2];

  always_ff @(posedge clk)
    if (rst) begin
      stage_valid   <= '0;
      stage_pair[0] <= '0;
      stage_pair[1] <= '0;
    end else begin
      stage_valid   <= {stage_valid[0], playing && phase < 5'd16};
      stage_pair[0] <= phase[3:0];
      stage_pair[1] <= stage_pair[0];
    end

  logic [23:0] held_a, held_b;

  always_ff @(posedge clk) begin
    held_a <= read_data[0];
    held_b <= read_data[1];
  end

  always_ff @(posedge clk)
    if (rst) begin
      raw_valid  <= 1'b0;
      raw_pair   <= '0;
      raw_index  <= '0;
      raw_data   <= '0;
      raw_status <= '0;
      raw_delivered <= '0;
    end else begin
      raw_delivered <= {deliver[0], deliver[1]};
      raw_valid  <= stage_valid[1];
      raw_pair   <= stage_pair[1];
      raw_index  <= played_index;
      raw_status <= period_status;
      raw_data   <= {deliver[0] ? held_a : 24'd0, deliver[1] ? held_b : 24'd0};
    end

  // restart messages
  assign a_restart_valid      = restart_pending[0];
  assign a_restart_index      = restart_at[0];
  assign a_restart_generation = restart_generation[0];
  assign b_restart_valid      = restart_pending[1];
  assign b_restart_index      = restart_at[1];
  assign b_restart_generation = restart_generation[1];

  // host registers
  always_comb begin
    access_status    = 2'd0;
    access_read_data = '0;
    skew_write       = 1'b0;
    skew_write_value = access_data[15:0];
    skew_write_known = access_data[31];
    if (access_address[9:8] == 2'd2) begin
      case (access_address[7:0])
        8'h00: access_read_data = {22'd0, anchor_epoch, 3'd0, provisional, 2'd0,
                                   (start_pending || cut_pending) ? 2'd3 : playing ? 2'd2
                                   : waiting ? 2'd1 : 2'd0};
        8'h01: begin
          access_read_data = {skew_known, 15'd0, skew};
          skew_write       = access_valid && access_write;
        end
        8'h02: access_read_data = reanchors;
        8'h03: access_read_data = index;
        8'h04: access_read_data = first_index;
        default: access_status = 2'd3;
      endcase
    end else if (access_address[9:8] != 2'd3) begin
      case (access_address[7:0])
        8'h00: access_read_data = {19'd0, generation[access_address[8]], 1'b0,
                                   arrival_valid[access_address[8]], tracking[access_address[8]],
                                   crossing_rst[access_address[8]], joined[access_address[8]],
                                   2'd0, link_state[access_address[8]]};
        8'h01: access_read_data = crc_errors[access_address[8]];
        8'h02: access_read_data = missing_frames[access_address[8]];
        8'h03: access_read_data = drops[access_address[8]];
        8'h04: access_read_data = joins[access_address[8]];
        8'h05: access_read_data = refusals[access_address[8]];
        8'h06: access_read_data = {arrival_valid[access_address[8]] && anchored, 15'd0,
                                   schedule_epoch - arrival[access_address[8]]};
        8'h07: access_read_data = last_join[access_address[8]];
        8'h08: access_read_data = {delay_state[access_address[8]][27:24], 2'd0,
                                   delay_state[access_address[8]][23:14], 1'b0,
                                   delay_state[access_address[8]][13:7], 1'b0,
                                   delay_state[access_address[8]][6:0]};
        default: access_status = 2'd3;
      endcase
    end else begin
      access_status = 2'd3;
    end
  end

  // telemetry copy: the link words of A and B, then the timebase words, as the registers read
  for (genvar link = 0; link < 2; link++) begin : g_telemetry
    assign telemetry_words[7*link]     = {19'd0, generation[link], 1'b0, arrival_valid[link], tracking[link],
                                          crossing_rst[link], joined[link], 2'd0, link_state[link]};
    assign telemetry_words[7*link + 1] = crc_errors[link];
    assign telemetry_words[7*link + 2] = missing_frames[link];
    assign telemetry_words[7*link + 3] = drops[link];
    assign telemetry_words[7*link + 4] = joins[link];
    assign telemetry_words[7*link + 5] = refusals[link];
    assign telemetry_words[7*link + 6] = {arrival_valid[link] && anchored, 15'd0, schedule_epoch - arrival[link]};
  end

  assign telemetry_words[14] = {22'd0, anchor_epoch, 3'd0, provisional, 2'd0,
                                (start_pending || cut_pending) ? 2'd3 : playing ? 2'd2 : waiting ? 2'd1 : 2'd0};
  assign telemetry_words[15] = {skew_known, 15'd0, skew};
  assign telemetry_words[16] = reanchors;

  link_registers registers (
    .ctl_clk(ctl_clk), .ctl_rst(ctl_rst),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_address(reg_address),
    .reg_write_data(reg_write_data), .reg_ready(reg_ready),
    .reg_read_data(reg_read_data), .reg_status(reg_status),
    .dp_clk(clk), .dp_rst(rst),
    .access_valid(access_valid), .access_write(access_write),
    .access_address(access_address), .access_data(access_data),
    .access_status(access_status), .access_read_data(access_read_data)
  );

endmodule
