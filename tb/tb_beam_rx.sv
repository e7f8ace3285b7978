`timescale 1ps/1ps

// The beam clock is edge-aligned, so every lane is sampled a quarter clock
// period after each clock edge, in the middle of the bit.
module tb_beam_rx (
  input       clock,
  input       frame,
  input [3:0] data
);
  import tb_pkg::*;

  real         half_period = UI_PS;
  real         last_edge = -1.0;
  bit          previous_frame = 1'b0;
  int          bit_number = -1;
  int          bits_since_start = -1;
  int          bits_between = -1;
  logic [23:0] previous_index = 24'h0;
  bit          previous_known = 1'b0;
  real         epoch_first_period = 0.0;
  logic [2:0]  previous_schedule = 3'b000;
  bit          schedule_known = 1'b0;
  bit          lane_error = 1'b0;
  real         frame_start = 0.0;
  logic [15:0] words [0:29];

  bit reference_known = 0;
  int expected_position = -1;
  int frames_optional = 0;
  int lines_skipped = 0;
  int cut_bits = -1;
  bit cut_after_gap = 1'b0;
  bit previous_in_gap = 1'b0;
  int frames_received = 0;
  int frames_skipped = 0;
  int frames_extra = 0;
  int latency_skipped = 0;
  real latency_min = 1.0e30;
  real latency_max = -1.0e30;

  always @(clock) begin : sample
    real now;
    real measured;
    now = $realtime;
    if (last_edge >= 0.0) begin
      measured = now - last_edge;
      if (measured > 0.75 * UI_PS && measured < 1.25 * UI_PS)
        half_period = 0.75 * half_period + 0.25 * measured;
    end
    last_edge = now;
    #(half_period / 2.0);
    take_bit(now, frame === 1'b1, data);
  end

  task automatic take_bit(input real bit_start, input bit frame_bit, input logic [3:0] lanes);
    int word;
    int position;
    if (bits_since_start >= 0)
      bits_since_start++;
    take_dp_resets();

    if (frame_bit && !previous_frame) begin
      if (bit_number >= 0) begin
        cut_bits = bit_number;
        cut_after_gap = previous_in_gap;
        cut_by_next_frame();
      end
      bits_between = bits_since_start;
      bit_number = 0;
      bits_since_start = 0;
      lane_error = 1'b0;
      frame_start = bit_start;
    end

    if (bit_number >= 0) begin
      if (frame_bit != (bit_number < 4))
        lane_error = 1'b1;
      word = bit_number / 4;
      position = 3 - bit_number % 4;
      for (int lane = 0; lane < 4; lane++)
        words[word][4 * lane + position] = lanes[lane];
      bit_number++;
      if (bit_number == 120) begin
        finish_frame();
        bit_number = -1;
      end
    end
    previous_frame = frame_bit;
  endtask

  function automatic string frame_text(input int line);
    string text;
    text = "";
    for (int word = 0; word < 30; word++)
      text = {text, $sformatf(" %04x", line < 0 ? words[word] : expected_word[line][word])};
    return text;
  endfunction

  // the later link's frame, or the frame of a link that an anchor statement
  // names alone, for a schedule anchored on it while the other is not joined
  function automatic real reference_time(input logic [23:0] index);
    real latest;
    real start;
    longint period;
    latest = -1.0e30;
    reference_known = 0;
    for (int link = 0; link < 2; link++) begin
      if (link_offset_known[link]) begin
        period = longint'(index) - (link_index_offset[link] & 64'hFFFFFF);
        while (period >= 64'sd8388608)
          period = period - 64'sd16777216;
        while (period < -64'sd8388608)
          period = period + 64'sd16777216;
        period = stepped_period(link, period);
        start = frame_start_ps(link, period);
        if (in_anchor(link, period)) begin
          reference_known = 1;
          return start;
        end
        if (start > latest)
          latest = start;
        reference_known = 1;
      end
    end
    return latest;
  endfunction

  // Wander of the later link since its schedule was anchored, taken from the
  // first frame of the schedule plus the frames between anchoring and that
  // frame, and never more than the re-anchor threshold.
  function automatic real wander_ps(input real periods);
    real drift;
    real wander;
    drift = link_drift_ps[0] < 0.0 ? -link_drift_ps[0] : link_drift_ps[0];
    if (link_drift_ps[1] > drift) drift = link_drift_ps[1];
    if (-link_drift_ps[1] > drift) drift = -link_drift_ps[1];
    wander = drift * (periods + anchor_lead_frames);
    return wander < wander_limit_ps ? wander : wander_limit_ps;
  endfunction

  function automatic logic [23:0] line_index(input int line);
    return {expected_word[line][0][7:0], expected_word[line][1]};
  endfunction

  // the optional line of this index in the run of optional lines ahead, or -1
  function automatic int optional_line(input logic [23:0] index);
    if (expected_position < 0)
      return -1;
    for (int line = expected_position; line < expected_frames && expected_optional[line]; line++)
      if (line_index(line) == index)
        return line;
    return -1;
  endfunction

  task automatic finish_frame();
    logic [15:0] crc;
    logic [23:0] index;
    int          crc_word;
    int          gap_line;
    bit          in_gap;
    bit          garbled;
    bit          same;
    real         latency;
    real         allowed;
    string       difference;

    frames_received++;
    crc_word = 2 + 2 * beams;
    crc = 16'hFFFF;
    for (int word = 0; word < crc_word; word++)
      crc = crc16_word(crc, words[word]);
    index = {words[0][7:0], words[1]};
    check_cut_frame(crc, index);
    check_reanchor_gap(crc, index);
    note_frame(index, crc == words[crc_word]);

    // frames of optional lines, and a frame cut off next to them, follow a
    // reset and are exempt from the frame checks
    // a frame broken off by a stop of clk_out at the start of a gap can carry
    // any index, so a frame with a bad CRC before an optional line is of the gap
    gap_line = optional_line(index);
    garbled = gap_line < 0 && crc != words[crc_word] && expected_position >= 0
              && expected_position < expected_frames && expected_optional[expected_position];
    in_gap = gap_line >= 0 || garbled;
    if (cut_bits >= 0) begin
      if (!(in_gap || cut_after_gap))
        fail(KIND_FRAME_LANE, $sformatf("frame cut off after %0d bits, before index %06x", cut_bits, index));
      cut_bits = -1;
    end
    if (!in_gap)
      check(KIND_FRAME_LANE, !lane_error, "frame lane not high for exactly the four bits of word 0");

    // a re-anchor gap skips indices, and only consecutive frames must be 120 bits apart
    if (previous_known && index == previous_index + 24'h1 && bits_between >= 0
        && $realtime >= spacing_exempt_until_ps && !in_gap && !previous_in_gap)
      check(KIND_SPACING, bits_between == 120,
            $sformatf("index %06x starts %0d bits after index %06x", index, bits_between, previous_index));
    previous_index = index;
    previous_known = 1'b1;
    previous_in_gap = in_gap;

    if (!in_gap)
      check(KIND_CRC, crc == words[crc_word],
            $sformatf("index %06x: CRC %04x received, %04x computed", index, words[crc_word], crc));

    if (expected_position < 0) begin
      if (expected_frames > 0 && index == line_index(0))
        expected_position = 0;
      else
        frames_skipped++;
    end

    if (garbled) begin
      frames_optional++;
    end else if (in_gap) begin
      lines_skipped += gap_line - expected_position;
      expected_position = gap_line + 1;
      frames_optional++;
    end else if (expected_position >= 0) begin
      while (expected_position < expected_frames && expected_optional[expected_position]) begin
        expected_position++;
        lines_skipped++;
      end
    end

    if (in_gap) begin
    end else if (expected_position >= expected_frames) begin
      frames_extra++;
    end else if (expected_position >= 0) begin
      same = 1;
      difference = "";
      for (int word = 0; word < 30; word++)
        if (words[word] !== expected_word[expected_position][word]) begin
          same = 0;
          difference = {difference, $sformatf(" %0d", word)};
        end
      check(KIND_FRAME, same,
            $sformatf("expected line %0d, index %06x, words differing:%s\n  received %s\n  expected %s",
                      expected_position + 1, index, difference, frame_text(-1), frame_text(expected_position)));
      expected_position++;

      if (!schedule_known || words[0][13:11] != previous_schedule) begin
        epoch_first_period = frame_start / SAMPLE_PS;
        previous_schedule = words[0][13:11];
        schedule_known = 1'b1;
      end
      if (words[0][13]) begin
        latency_skipped++;
      end else begin
        latency = frame_start - reference_time(index);
        allowed = latency_tolerance_ps + wander_ps(frame_start / SAMPLE_PS - epoch_first_period);
        if (!reference_known) begin
          fail(KIND_LATENCY, $sformatf("index %06x: no element frame time known", index));
        end else begin
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          check(KIND_LATENCY,
                latency >= latency_target_ps - allowed && latency <= latency_target_ps + allowed,
                $sformatf("index %06x: latency %.1f ps, %.1f +- %.1f ps required",
                          index, latency, latency_target_ps, allowed));
        end
      end
    end
  endtask

  task automatic note_frame(input logic [23:0] index, input bit good);
    bit quiet;
    quiet = 1'b1;
    for (int word = 2; word < 2 + 2 * beams; word++)
      if (words[word] !== 16'h0000)
        quiet = 1'b0;
    note_beam_frame(index, words[0][15:8], quiet, good);
  endtask

  task automatic report();
    report_resets_and_gaps();
    check(KIND_MISSING, expected_frames > 0 && expected_position == expected_frames,
          $sformatf("%0d of %0d expected lines passed in order",
                    expected_position < 0 ? 0 : expected_position, expected_frames));
    $display("beam link: %0d frames received, %0d before the first expected index, %0d after the last",
             frames_received, frames_skipped, frames_extra);
    if (frames_optional + lines_skipped > 0)
      $display("beam link: %0d optional lines received without compare, %0d not sent",
               frames_optional, lines_skipped);
    if (latency_max >= latency_min)
      $display("beam link: latency %.1f to %.1f ps, %0d frames with PROVISIONAL not timed",
               latency_min, latency_max, latency_skipped);
  endtask

  // +dp_cut_frames: the frame on the pins when clk_dp is reset must be
  // completed with zero words and the inverted CRC of the words sent. The
  // word on the pins is that of the first bit sampled after the reset, and
  // the words from 15 after it must be zero, the bound of the specification
  // (Beam output link, Framer). A reset counts when it comes while word 0 to
  // word CRC - 16 is on the pins, so that at least one zero word is checked.
  // Every reset of the run must count, or the run does not reach the case.
  localparam int ZERO_FROM_WORDS = 15;
  localparam int CUT_MARGIN_WORDS = ZERO_FROM_WORDS + 1;
  bit cut_check = 1'b0;
  int dp_resets_taken = 0;
  int cut_pending_word = -1;
  int cut_frames_checked = 0;
  int cut_misses = 0;

  // +reanchor_gap: the first frame of every new ANCHOR_EPOCH carries the
  // index 18 after the last frame of the old one
  bit          gap_check = 1'b0;
  bit          epoch_known = 1'b0;
  logic [1:0]  last_epoch = 2'b00;
  logic [23:0] last_epoch_index = 24'h0;
  int          epoch_changes = 0;

  initial begin
    cut_check = $test$plusargs("dp_cut_frames");
    gap_check = $test$plusargs("reanchor_gap");
  end

  task automatic take_dp_resets();
    int word;
    while (cut_check && dp_resets_taken < dp_resets) begin
      word = bit_number < 0 ? -1 : bit_number / 4;
      dp_resets_taken++;
      if (cut_pending_word >= 0) begin
        fail(KIND_CUT_FRAME, "a second clk_dp reset before the frame cut by the first one ended");
      end else if (word >= 0 && word <= 2 * beams + 2 - CUT_MARGIN_WORDS) begin
        cut_pending_word = word;
      end else begin
        cut_misses++;
        $display("%0t ps: clk_dp reset %0d with word %0d of a frame on the pins, outside words 0 to %0d",
                 $time, dp_resets_taken, word, 2 * beams + 2 - CUT_MARGIN_WORDS);
      end
    end
  endtask

  task automatic cut_by_next_frame();
    if (cut_pending_word >= 0)
      fail(KIND_CUT_FRAME, $sformatf("frame on the pins at the clk_dp reset cut off after %0d bits", bit_number));
    cut_pending_word = -1;
  endtask

  task automatic check_cut_frame(input logic [15:0] crc, input logic [23:0] index);
    int    crc_word;
    string nonzero;
    string lane;
    if (cut_pending_word < 0)
      return;
    crc_word = 2 + 2 * beams;
    nonzero = "";
    for (int word = cut_pending_word + ZERO_FROM_WORDS; word < crc_word; word++)
      if (words[word] !== 16'h0)
        nonzero = {nonzero, $sformatf(" %0d", word)};
    if (nonzero == "")
      nonzero = " none";
    lane = "";
    if (lane_error)
      lane = "; frame lane wrong";
    check(KIND_CUT_FRAME, words[crc_word] === ~crc && nonzero == " none" && !lane_error,
          $sformatf("index %06x, on the pins at word %0d at the clk_dp reset: CRC word %04x, the inverted CRC of the words sent is %04x; words not zero:%s%s",
                    index, cut_pending_word, words[crc_word], ~crc, nonzero, lane));
    $display("%0t ps: frame %06x on the pins at word %0d at the clk_dp reset, CRC word %04x (CRC of the words sent %04x)",
             $time, index, cut_pending_word, words[crc_word], crc);
    cut_frames_checked++;
    cut_pending_word = -1;
  endtask

  task automatic check_reanchor_gap(input logic [15:0] crc, input logic [23:0] index);
    if (!gap_check || crc !== words[2 + 2 * beams])
      return;
    if (epoch_known && words[0][12:11] != last_epoch) begin
      epoch_changes++;
      $display("%0t ps: ANCHOR_EPOCH %0d after index %06x, first frame %06x", $time, words[0][12:11],
               last_epoch_index, index);
      check(KIND_REANCHOR_GAP, index == last_epoch_index + 24'd18,
            $sformatf("the first frame of ANCHOR_EPOCH %0d carries index %06x, %0d after the last frame %06x of the old schedule, 18 expected",
                      words[0][12:11], index, index - last_epoch_index, last_epoch_index));
    end
    epoch_known = 1'b1;
    last_epoch = words[0][12:11];
    last_epoch_index = index;
  endtask

  task automatic report_resets_and_gaps();
    if (cut_check)
      check(KIND_CUT_FRAME, dp_resets_taken > 0 && cut_misses == 0 && cut_frames_checked == dp_resets_taken,
            $sformatf("%0d clk_dp resets, %0d outside a frame's words 0 to CRC - %0d, %0d cut frames checked: the run does not reach the case",
                      dp_resets_taken, cut_misses, CUT_MARGIN_WORDS, cut_frames_checked));
    if (gap_check)
      check(KIND_REANCHOR_GAP, epoch_changes > 0, "no change of ANCHOR_EPOCH at the pins: the run does not reach the case");
  endtask

endmodule
