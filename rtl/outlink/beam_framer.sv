module beam_framer #(
  parameter int NUM_BEAMS   = 12,
  parameter int FRAME_PHASE = 127
) (
  input  logic        clk_out,
  input  logic        rst_out,
  input  logic        crossing_rst,

  input  logic        period_valid,
  input  logic [23:0] period_index,
  input  logic        restart_pulse,
  input  logic        clear_pulse,

  output logic        fifo_read,
  input  logic [32:0] fifo_data,
  input  logic        fifo_empty,

  output logic [3:0]  lane_word [5],

  output logic        phased,
  output logic        sending,
  output logic        alarm,
  output logic [4:0]  toggle_phase,
  output logic [15:0] frames_sent,
  output logic [15:0] frames_missing,
  output logic [15:0] phase_errors,
  output logic [15:0] frames_bad,
  output logic [15:0] frames_late
);

  localparam int WORDS      = wairoa_pkg::FRAME_WORDS;
  localparam int CRC_SLOT   = 2 + 2 * NUM_BEAMS;
  localparam int LAST_SLOT  = CRC_SLOT - 1;
  localparam int EXPECTED   = (WORDS - FRAME_PHASE % WORDS) % WORDS;
  localparam int EARLY      = (EXPECTED + WORDS - 1) % WORDS;
  localparam int LATE       = (EXPECTED + 1) % WORDS;
  localparam int LEAD       = (FRAME_PHASE + WORDS - 1) / WORDS - 1;
  localparam int COUNT_BITS = $clog2(FRAME_PHASE);

  logic [4:0] slot;
  logic       head_header;
  logic       head_payload;
  logic       frame_active;
  logic       frame_bad;
  logic [15:0] index_low;
  logic [15:0] quadrature;

  // head register in front of the fifo, so that no decision is taken on
  // the RAM's read path. The redundant mask keeps synthesis from folding the
  // register into a block RAM, whose clock-to-output time is longer than
  // the LUT RAM's read.
  logic        head_valid;
  logic [32:0] head;
  logic        take;

  assign fifo_read = !fifo_empty && (!head_valid || take);

  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst)
      head_valid <= 1'b0;
    else if (fifo_read) begin
      head_valid <= 1'b1;
      head       <= fifo_data & {33{!fifo_empty}};
    end else if (take)
      head_valid <= 1'b0;

  assign head_header  = head_valid &&  head[32];
  assign head_payload = head_valid && !head[32];

  // slot counter, phased by the first event after the crossing leaves
  // reset, with its decode registered one cycle ahead. It runs on through a
  // crossing reset, so that the frame in progress is completed, and an event
  // is not taken before that frame has ended.
  logic [4:0] slot_next;
  logic       at_zero, at_one, at_even_payload, at_odd_payload, past_payload;
  logic       phase_now;
  logic       jump;

  assign phase_now = !phased && period_valid && !frame_active;

  always_comb
    if (phase_now)
      slot_next = 5'(LATE);
    else if (jump || slot == 5'(WORDS - 1))
      slot_next = '0;
    else
      slot_next = slot + 1'b1;

  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst) begin
      phased       <= 1'b0;
      toggle_phase <= '0;
    end else begin
      if (period_valid)
        toggle_phase <= slot;
      if (phase_now)
        phased <= 1'b1;
    end

  always_ff @(posedge clk_out)
    if (rst_out) begin
      slot            <= '0;
      at_zero         <= 1'b1;
      at_one          <= 1'b0;
      at_even_payload <= 1'b0;
      at_odd_payload  <= 1'b0;
      past_payload    <= 1'b0;
    end else begin
      slot            <= slot_next;
      at_zero         <= slot_next == 0;
      at_one          <= slot_next == 1;
      at_even_payload <= slot_next >= 2 && slot_next <= 5'(LAST_SLOT) && !slot_next[0];
      at_odd_payload  <= slot_next >= 2 && slot_next <= 5'(LAST_SLOT) && slot_next[0];
      past_payload    <= slot_next > 5'(LAST_SLOT);
    end

  // re-anchor. The restart pulse marks the end of the old schedule and
  // arrives as the event of the first gap index would, so the old frames
  // still due take the next LEAD slot 0s and the gap follows. The first
  // event after it belongs to index J, whose frame goes in the slot 0 that
  // comes FRAME_PHASE cycles later, as after a reset. The old frames can
  // still be on the pins when that event arrives, so the slot counter jumps
  // only at that slot 0, and the crossing is not flushed. The index due is
  // taken from the event of J + LEAD, which comes in the last HOLD cycles
  // before the jump, while no old frame can start.
  localparam int HOLD = FRAME_PHASE % WORDS + 3;

  logic                      reanchor;
  logic                      rephasing;
  logic                      index_hold;
  logic [$clog2(LEAD+2)-1:0] gap_wait;
  logic [COUNT_BITS-1:0]     rephase_count;
  logic                      index_load;
  logic                      in_gap;
  logic                      frozen;

  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst) begin
      reanchor   <= 1'b0;
      rephasing  <= 1'b0;
      index_hold <= 1'b0;
      jump       <= 1'b0;
      gap_wait   <= '0;
    end else begin
      jump <= 1'b0;
      if (restart_pulse && phased) begin
        reanchor   <= 1'b1;
        rephasing  <= 1'b0;
        index_hold <= 1'b0;
        gap_wait   <= ($bits(gap_wait))'(LEAD);
      end else if (jump) begin
        reanchor   <= 1'b0;
        rephasing  <= 1'b0;
        index_hold <= 1'b0;
      end else begin
        if (at_zero && gap_wait != 0)
          gap_wait <= gap_wait - 1'b1;
        if (reanchor && !rephasing && period_valid) begin
          rephasing     <= 1'b1;
          rephase_count <= COUNT_BITS'(FRAME_PHASE - 2);
        end else if (rephasing) begin
          rephase_count <= rephase_count - 1'b1;
          jump          <= rephase_count == COUNT_BITS'(1);
          if (rephase_count == COUNT_BITS'(HOLD + 1))
            index_hold <= 1'b1;
        end
      end
    end

  assign index_load = index_hold && period_valid;
  assign in_gap     = reanchor && gap_wait == 0;
  assign frozen     = in_gap || index_hold;

  // index due at the next slot 0; the frame of the phasing period leaves
  // LEAD slots after the first one
  logic [23:0] next_index;
  logic        index_known;
  logic        index_step;

  assign index_step = (phased && at_zero && !frozen) || index_load;

  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst) begin
      next_index  <= '0;
      index_known <= 1'b0;
    end else if (phase_now || index_load) begin
      next_index  <= period_index - 24'(LEAD);
      index_known <= 1'b1;
    end else if (phased && at_zero && !frozen) begin
      next_index <= next_index + 1'b1;
    end

  // a header 1 to 127 indices behind the one due is discarded, and any
  // other header waits. The comparison is registered and used only while
  // neither the head nor the index due has changed since.
  logic [7:0]  head_age;
  logic        due_flag, stale_flag, flags_fresh;
  logic        head_due, head_stale;

  assign head_age = next_index[7:0] - head[7:0];

  always_ff @(posedge clk_out) begin
    due_flag    <= head_header && index_known && head[23:0] == next_index;
    stale_flag  <= head_header && index_known && head_age != 0 && !head_age[7];
    flags_fresh <= !rst_out && !crossing_rst && !fifo_read && !take && !index_step && phased;
  end

  assign head_due   = due_flag && flags_fresh && head_header;
  assign head_stale = stale_flag && flags_fresh && head_header;

  // word assembly
  logic [15:0] word_a;
  logic [4:0]  slot_a;
  logic        active_a;
  logic        bad_a;
  logic        starting;

  assign starting = phased && at_zero && !frozen && !crossing_rst && head_due;

  always_comb begin
    take = 1'b0;
    if (starting)
      take = 1'b1;
    else if (phased && frame_active && at_even_payload && head_payload)
      take = 1'b1;
    else if (phased && !at_zero && (!frame_active || past_payload) && head_payload)
      take = 1'b1;
    else if (phased && !at_zero && head_stale)
      take = 1'b1;
  end

  // a crossing reset leaves the frame in progress to finish; its payload
  // entries are gone with the fifo, so it ends with zero words, and its
  // crc is inverted even when every beam word had been taken
  always_ff @(posedge clk_out)
    if (rst_out) begin
      frame_active <= 1'b0;
      frame_bad    <= 1'b0;
      word_a       <= '0;
      slot_a       <= '0;
      active_a     <= 1'b0;
      bad_a        <= 1'b0;
      index_low    <= '0;
      quadrature   <= '0;
    end else begin
      slot_a <= slot;
      if (at_zero) begin
        frame_active <= starting;
        frame_bad    <= 1'b0;
        active_a     <= starting;
        word_a       <= starting ? {head[31:25], alarm, head[23:16]} : '0;
        index_low    <= head[15:0];
      end else if (!frame_active) begin
        word_a <= '0;
      end else if (at_one) begin
        word_a <= index_low;
      end else if (at_even_payload) begin
        word_a     <= head_payload ? head[31:16] : '0;
        quadrature <= head_payload ? head[15:0] : '0;
        if (!head_payload)
          frame_bad <= 1'b1;
      end else if (at_odd_payload) begin
        word_a <= quadrature;
      end else begin
        word_a <= '0;
      end
      if (crossing_rst && frame_active && !at_zero && !past_payload)
        frame_bad <= 1'b1;
      bad_a <= frame_bad;
    end

  // crc and output word; a frame that could not be completed leaves with
  // its crc inverted so that the receiver discards it
  logic [15:0] crc;
  logic [15:0] word_b;
  logic        frame_b;

  always_ff @(posedge clk_out)
    if (rst_out) begin
      crc     <= 16'hFFFF;
      word_b  <= '0;
      frame_b <= 1'b0;
    end else begin
      crc     <= wairoa_pkg::crc16_word(slot_a == 0 ? 16'hFFFF : crc, word_a);
      frame_b <= slot_a == 0 && active_a;
      if (active_a && slot_a == 5'(CRC_SLOT))
        word_b <= bad_a ? ~crc : crc;
      else
        word_b <= active_a ? word_a : '0;
    end

  always_ff @(posedge clk_out) begin
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] <= word_b[4*lane +: 4];
    lane_word[4] <= {4{frame_b}};
  end

  // a frame sent since phasing
  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst)
      sending <= 1'b0;
    else if (starting)
      sending <= 1'b1;

  // alarm and counters
  logic toggle_bad;
  logic missing;
  logic late;

  assign toggle_bad = phased && period_valid && !reanchor &&
                      slot != 5'(EARLY) && slot != 5'(EXPECTED) && slot != 5'(LATE);
  assign missing    = phased && at_zero && sending && !frozen && !crossing_rst && !head_due;
  assign late       = take && head_stale && !at_zero;

  always_ff @(posedge clk_out)
    if (rst_out || crossing_rst)
      alarm <= 1'b0;
    else if (toggle_bad || missing || late || (frame_active && past_payload && frame_bad))
      alarm <= 1'b1;
    else if (clear_pulse || phase_now || jump)
      alarm <= 1'b0;

  // the counted events are registered first, so that the counters, whose
  // crossing pulls them towards the clk_ctl reader, hang off a flip-flop
  // and not off the framer's event logic
  logic missing_event, phase_event, late_event;

  always_ff @(posedge clk_out)
    if (rst_out) begin
      missing_event <= 1'b0;
      phase_event   <= 1'b0;
      late_event    <= 1'b0;
    end else begin
      missing_event <= missing;
      phase_event   <= toggle_bad;
      late_event    <= late;
    end

  always_ff @(posedge clk_out)
    if (rst_out) begin
      frames_sent    <= '0;
      frames_missing <= '0;
      phase_errors   <= '0;
      frames_bad     <= '0;
      frames_late    <= '0;
    end else begin
      if (starting)
        frames_sent <= frames_sent + 1'b1;
      if (missing_event)
        frames_missing <= frames_missing + 1'b1;
      if (phase_event)
        phase_errors <= phase_errors + 1'b1;
      if (active_a && slot_a == 5'(CRC_SLOT) && bad_a)
        frames_bad <= frames_bad + 1'b1;
      if (late_event)
        frames_late <= frames_late + 1'b1;
    end

endmodule
