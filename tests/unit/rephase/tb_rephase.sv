`timescale 1ps/1ps

module tb_rephase;

  int passed = 0;
  int failed = 0;
  int plant = 0;
  int dp_phase = 0;
  int jitter = 60;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 60)
        $display("FAIL %0t %s", $time, what);
    end
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      crc = (crc[15] ^ word[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic logic [31:0] beam_value(input logic [23:0] index, input int beam);
    logic [31:0] mixed;
    mixed = ({8'h00, index} ^ 32'h0051_7CC1) * 32'h2545_F491;
    return mixed ^ (32'(beam + 1) * 32'h9E37_79B9);
  endfunction

  localparam real SAMPLE = 244140.625;
  localparam real DP = SAMPLE / 24.0;
  localparam real ECLK = SAMPLE / 60.0;

  // the later link's frame k is at the pins R + M = 36 clk_dp cycles before
  // the playout of k, and beam frame k must leave 6 sample periods after it
  localparam int ARRIVAL_TO_PLAYOUT = 36;
  localparam real PIN_TO_PIN = 6.0 * SAMPLE;
  localparam real PIN_TOLERANCE = 4.0 * DP;

  // clocks: eclk_out and clk_ctl free running, clk_dp at a chosen phase
  // with a small random jitter on every edge
  logic eclk_out = 1'b0, clk_out, clk_dp = 1'b0, clk_ctl = 1'b0;
  logic divider_rst = 1'b1;

  initial begin
    longint m;
    m = 0;
    forever begin
      #(longint'((m + 1) * ECLK / 2.0) - longint'(m * ECLK / 2.0)) eclk_out = !eclk_out;
      m++;
    end
  end

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk_out), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(clk_out));

  initial begin
    longint m;
    void'($value$plusargs("phase=%d", dp_phase));
    void'($value$plusargs("jitter=%d", jitter));
    m = 1;
    forever begin
      longint edge_time;
      edge_time = longint'(m * DP / 2.0) + dp_phase + longint'($urandom() % (2 * jitter + 1)) - jitter;
      #(edge_time - $time) clk_dp = !clk_dp;
      m++;
    end
  end

  initial forever #10173 clk_ctl = !clk_ctl;

  // timebase stand-in: a schedule is a start cycle for one index; periods
  // follow every 24 cycles until the re-anchor cut, then the rephase toggle
  // changes once and the new schedule starts at its own index and cycle.
  // As in the timebase, the old schedule also stops at the last boundary
  // before a period that would not end before the new start.
  logic        rst_dp = 1'b1, rst_out = 1'b1, rst_gear = 1'b1, rst_ctl = 1'b1;
  logic        frame_toggle = 1'b0, rephase_toggle = 1'b0;
  logic [23:0] schedule_index = '0;
  logic        status_valid = 1'b0;
  logic [7:0]  status_index = '0;
  logic [7:1]  status_flags = '0;
  logic [12:0] y_valid = '0;
  logic [23:0] y_index = '0;
  logic [12:0][31:0] y_data = '0;

  longint      now = 0;
  bit          active = 1'b0;
  longint      next_start;
  logic [23:0] next_index;
  bit          cut_set = 1'b0;
  logic [23:0] cut_index;
  longint      new_start;
  logic [23:0] new_index;
  logic [4:0]  schedule_status = 5'b10100;
  logic [4:0]  new_status;
  real         later_pin [logic [23:0]];
  real         period_start [logic [23:0]];
  logic [7:0]  sent_status [logic [23:0]];
  longint      output_due [$];
  logic [23:0] output_index [$];
  int          rephase_sent = 0;

  always @(posedge clk_dp) begin
    status_valid <= 1'b0;
    y_valid <= '0;
    now++;

    if (active && now == next_start) begin
      if (cut_set && (next_index == cut_index + 24'd1 || next_start + 24 > new_start)) begin
        if (plant != 2)
          rephase_toggle <= !rephase_toggle;
        rephase_sent++;
        cut_set = 1'b0;
        gap_last[gap_last.size() - 1] = next_index - 24'd1;
        next_start = new_start > now ? new_start : now + 1;
        $display("old schedule ends after %h, %h starts %0d cycles later", next_index - 24'd1, new_index,
                 next_start - now);
        next_index = new_index;
        schedule_status = new_status;
      end else begin
        frame_toggle <= !frame_toggle;
        schedule_index <= next_index;
        period_start[next_index] = $realtime;
        later_pin[next_index] = $realtime - real'(ARRIVAL_TO_PLAYOUT) * DP;
        sent_status[next_index] = {schedule_status, 3'b000};
        output_due.push_back(now + 60);
        output_index.push_back(next_index);
        next_start = next_start + 24;
        next_index = next_index + 24'd1;
      end
    end

    if (active && now == next_start - 21 && period_start.exists(next_index - 24'd1)
        && sent_status.exists(next_index - 24'd1)) begin
      status_valid <= 1'b1;
      status_index <= 8'(next_index - 24'd1);
      status_flags <= {schedule_status, 2'b00};
    end

    // engine outputs 60 cycles after the period starts
    if (output_due.size() > 0 && now == output_due[0]) begin
      logic [23:0] k;
      void'(output_due.pop_front());
      k = output_index.pop_front();
      y_valid <= '1;
      y_index <= k;
      for (int beam = 0; beam < 13; beam++)
        y_data[beam] <= beam_value(k, beam);
    end
  end

  // units at 12 and 13 beams side by side
  logic [1:0]  beam_clk, beam_frame;
  logic [3:0]  beam_data [2];
  logic [1:0]  reg_valid = '0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic [1:0]  reg_ready;
  logic [31:0] reg_read_data [2];
  logic [1:0]  reg_status [2];

  beam_output #(.NUM_BEAMS(12)) unit12 (
    .clk_dp, .rst_dp, .y_valid(y_valid[11:0]), .y_index, .y_data(y_data[11:0]),
    .status_valid, .status_index, .status_flags, .frame_toggle, .schedule_index, .rephase_toggle,
    .clk_out, .eclk_out, .rst_out, .rst_gear,
    .beam_clk(beam_clk[0]), .beam_frame(beam_frame[0]), .beam_data(beam_data[0]),
    .clk_ctl, .rst_ctl, .reg_valid(reg_valid[0]), .reg_write, .reg_address, .reg_write_data,
    .reg_ready(reg_ready[0]), .reg_read_data(reg_read_data[0]), .reg_status(reg_status[0])
  );

  beam_output #(.NUM_BEAMS(13)) unit13 (
    .clk_dp, .rst_dp, .y_valid(y_valid), .y_index, .y_data(y_data),
    .status_valid, .status_index, .status_flags, .frame_toggle, .schedule_index, .rephase_toggle,
    .clk_out, .eclk_out, .rst_out, .rst_gear,
    .beam_clk(beam_clk[1]), .beam_frame(beam_frame[1]), .beam_data(beam_data[1]),
    .clk_ctl, .rst_ctl, .reg_valid(reg_valid[1]), .reg_write, .reg_address, .reg_write_data,
    .reg_ready(reg_ready[1]), .reg_read_data(reg_read_data[1]), .reg_status(reg_status[1])
  );

  // the framer takes the index due from the event of J + 4, which must come
  // inside its hold window before the slot counter jumps to the new phase
  int jumps [2] = '{0, 0};
  bit loaded [2] = '{0, 0};

  task automatic window_check(input int unit, input bit hold, input bit load, input bit jump);
    if (load)
      loaded[unit] = 1'b1;
    if (jump) begin
      jumps[unit]++;
      check(hold && loaded[unit], $sformatf("%0d beams: slot counter jumps without an index from the hold window",
                                            12 + unit));
      loaded[unit] = 1'b0;
    end
  endtask

  always @(posedge clk_out) begin
    window_check(0, unit12.core.framer.index_hold, unit12.core.framer.index_load, unit12.core.framer.jump);
    window_check(1, unit13.core.framer.index_hold, unit13.core.framer.index_load, unit13.core.framer.jump);
  end

  // receivers at the pins, sampling a quarter of a bit after each edge of
  // the forwarded clock; a rising frame lane starts word 0
  typedef struct {
    logic [23:0] index;
    logic [7:0]  status;
    real         first_bit;
    logic [15:0] words [30];
  } frame_t;

  frame_t frames [2][$];
  int     bad_crc [2] = '{0, 0};
  int     cut_frames [2] = '{0, 0};

  for (genvar unit = 0; unit < 2; unit++) begin : receiver
    localparam int BEAMS = 12 + unit;
    logic [4:0]  history [$];
    int          word_count = -1;
    logic [15:0] words [30];
    real         start;
    logic        frame_bit = 1'b0;

    always @(beam_clk[unit]) begin
      real edge_time;
      logic [4:0] sample;
      edge_time = $realtime;
      #(longint'(ECLK / 4.0));
      sample = {beam_frame[unit], beam_data[unit]};
      if (sample[4] && !frame_bit) begin
        if (word_count >= 0 && word_count < 30)
          cut_frames[unit]++;
        history.delete();
        word_count = 0;
        start = edge_time;
      end
      frame_bit = sample[4];
      history.push_back(sample);
      if (history.size() == 4) begin
        logic [15:0] word;
        for (int p = 0; p < 4; p++)
          for (int lane = 0; lane < 4; lane++)
            word[4 * lane + 3 - p] = history[p][lane];
        history.delete();
        if (word_count >= 0 && word_count < 30) begin
          words[word_count] = word;
          word_count++;
          if (word_count == 30)
            take_frame(words, start);
        end
      end
    end

    function automatic void take_frame(input logic [15:0] w [30], input real first_bit);
      logic [15:0] crc;
      frame_t      frame;
      crc = 16'hFFFF;
      for (int i = 0; i < 2 + 2 * BEAMS; i++)
        crc = crc_word(crc, w[i]);
      if (crc != w[2 + 2 * BEAMS]) begin
        bad_crc[unit]++;
        return;
      end
      frame.index = {w[0][7:0], w[1]};
      frame.status = w[0][15:8];
      frame.first_bit = first_bit;
      frame.words = w;
      frames[unit].push_back(frame);
    endfunction
  end

  task automatic read(input int unit, input logic [15:0] address, output logic [31:0] data);
    @(negedge clk_ctl);
    reg_valid[unit] = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    do @(negedge clk_ctl); while (!reg_ready[unit]);
    data = reg_read_data[unit];
    check(reg_status[unit] == 2'd0, $sformatf("%0d beams: register %h status %0d", 12 + unit, address,
                                              reg_status[unit]));
    reg_valid[unit] = 1'b0;
    repeat (2) @(negedge clk_ctl);
  endtask

  task automatic samples(input int count);
    repeat (count * 24) @(posedge clk_dp);
  endtask

  // a re-anchor by a number of clk_dp cycles for join index J, decided
  // about thirty indices ahead as the timebase decides it
  logic [23:0] gap_last [$];
  logic [23:0] gap_join [$];

  task automatic reanchor(input int move, input logic [4:0] status);
    logic [23:0] join_index;
    longint      old_start;
    @(posedge clk_dp);
    join_index = next_index + 24'd30;
    old_start = next_start + 24 * 30;
    new_index = join_index;
    new_start = old_start + move;
    new_status = status;
    cut_index = join_index - 24'd18;
    cut_set = 1'b1;
    gap_last.push_back(cut_index);
    gap_join.push_back(join_index);
    $display("re-anchor by %0d cycles (%.1f samples) at %h", move, move / 24.0, join_index);
  endtask

  function automatic bit allowed_step(input logic [23:0] earlier, input logic [23:0] later);
    if (later == earlier + 24'd1)
      return 1'b1;
    foreach (gap_last[g])
      if (earlier == gap_last[g] && later == gap_join[g])
        return 1'b1;
    return 1'b0;
  endfunction

  // every frame from a position on: content, status, index steps, and its
  // first bit 6 sample periods after the later link's frame
  real worst_early, worst_late;

  task automatic check_frames(input int unit, input int from, input string what);
    int bad_content, bad_step, bad_latency, in_gap;
    int beams;
    beams = 12 + unit;
    bad_content = 0;
    bad_step = 0;
    bad_latency = 0;
    in_gap = 0;
    for (int f = from; f < frames[unit].size(); f++) begin
      frame_t frame;
      real pin_delay, unit_delay;
      frame = frames[unit][f];
      if (!period_start.exists(frame.index)) begin
        $display("%s: %0d beams, frame %h was never played", what, beams, frame.index);
        bad_content++;
        continue;
      end
      foreach (gap_join[g])
        if ($signed(24'(frame.index - gap_last[g])) > 0 && $signed(24'(frame.index - gap_join[g])) < 0)
          in_gap++;
      if (frame.status != sent_status[frame.index] + (plant == 3 ? 8'h08 : 8'h00)) begin
        bad_content++;
        if (bad_content <= 3)
          $display("%s: %0d beams, frame %h status %h, expected %h", what, beams, frame.index, frame.status,
                   sent_status[frame.index] + (plant == 3 ? 8'h08 : 8'h00));
      end
      for (int b = 0; b < beams; b++)
        if ({frame.words[2 + 2 * b], frame.words[3 + 2 * b]} != beam_value(frame.index, b))
          bad_content++;
      for (int w = 3 + 2 * beams; w < 30; w++)
        if (frame.words[w] != 0)
          bad_content++;
      if (f > from && !allowed_step(frames[unit][f-1].index, frame.index)) begin
        bad_step++;
        if (bad_step <= 3)
          $display("%s: %0d beams, frame %h after %h", what, beams, frame.index, frames[unit][f-1].index);
      end
      pin_delay = frame.first_bit - later_pin[frame.index];
      unit_delay = frame.first_bit - period_start[frame.index];
      if (pin_delay - PIN_TO_PIN < worst_early)
        worst_early = pin_delay - PIN_TO_PIN;
      if (pin_delay - PIN_TO_PIN > worst_late)
        worst_late = pin_delay - PIN_TO_PIN;
      if (pin_delay < PIN_TO_PIN - (plant == 1 ? SAMPLE / 2.0 : 0.0) - PIN_TOLERANCE ||
          pin_delay > PIN_TO_PIN - (plant == 1 ? SAMPLE / 2.0 : 0.0) + PIN_TOLERANCE ||
          unit_delay < 1096500.0 - 2 * jitter || unit_delay > 1104800.0 + 2 * jitter) begin
        bad_latency++;
        if (bad_latency <= 3)
          $display("%s: %0d beams, frame %h leaves %.3f sample periods after the later link's frame (%.1f ns after its playout)",
                   what, beams, frame.index, pin_delay / SAMPLE, unit_delay / 1000.0);
      end
    end
    check(frames[unit].size() - from >= 20, $sformatf("%s: %0d beams, only %0d frames", what, beams,
                                                     frames[unit].size() - from));
    check(bad_content == 0, $sformatf("%s: %0d beams, %0d wrong fields", what, beams, bad_content));
    check(bad_step == 0, $sformatf("%s: %0d beams, %0d index steps outside a gap", what, beams, bad_step));
    check(in_gap == 0, $sformatf("%s: %0d beams, %0d frames of gap indices", what, beams, in_gap));
    check(bad_latency == 0, $sformatf("%s: %0d beams, %0d frames off the latency", what, beams, bad_latency));
  endtask

  task automatic check_registers(input string what);
    logic [31:0] data;
    for (int unit = 0; unit < 2; unit++) begin
      read(unit, 16'h4000, data);
      check(data[0] == 1'b0 && data[1] && data[2] && data[12:8] >= 22 && data[12:8] <= 24,
            $sformatf("%s: %0d beams, OUT_STATUS %h (alarm, sending, phased, toggle phase %0d)", what,
                      12 + unit, data, data[12:8]));
      read(unit, 16'h4002, data);
      check(data == 0, $sformatf("%s: %0d beams, OUT_ERRORS %h", what, 12 + unit, data));
      read(unit, 16'h4001, data);
      check(data[31:16] == 0, $sformatf("%s: %0d beams, %0d frames counted missing", what, 12 + unit,
                                        data[31:16]));
      check(bad_crc[unit] == 0 && cut_frames[unit] == 0,
            $sformatf("%s: %0d beams, %0d frames with a bad CRC, %0d cut short", what, 12 + unit,
                      bad_crc[unit], cut_frames[unit]));
    end
  endtask

  // last frame of the old schedule and first of the new, each at its own
  // schedule's latency
  task automatic check_reanchor(input int unit, input int from, input string what);
    int last_old, first_new;
    logic [23:0] cut, join_index;
    cut = gap_last[gap_last.size() - 1];
    join_index = gap_join[gap_join.size() - 1];
    last_old = -1;
    first_new = -1;
    for (int f = from; f < frames[unit].size(); f++) begin
      if (frames[unit][f].index == cut)
        last_old = f;
      if (frames[unit][f].index == join_index)
        first_new = f;
    end
    check(last_old >= 0, $sformatf("%s: %0d beams, last old frame %h not sent", what, 12 + unit, cut));
    check(first_new >= 0 && first_new == last_old + 1,
          $sformatf("%s: %0d beams, frame %h not sent next after %h", what, 12 + unit, join_index, cut));
  endtask

  int mark [2];
  logic [23:0] first_index = 24'hFFFFC0;

  initial begin
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("first=%h", first_index));
    $display("clk_dp phase %0d ps, jitter %0d ps", dp_phase, jitter);
    repeat (4) @(posedge eclk_out);
    divider_rst = 1'b0;
    repeat (10) @(posedge clk_dp);
    rst_gear <= 1'b0;
    rst_dp <= 1'b0;
    rst_out <= 1'b0;
    rst_ctl <= 1'b0;
    repeat (10) @(posedge clk_dp);

    // cold start on link A alone: provisional schedule, A is the later link
    @(posedge clk_dp);
    next_index = first_index;
    next_start = now + 5;
    schedule_status = 5'b10100;
    active = 1'b1;
    worst_early = 1.0e12;
    worst_late = -1.0e12;
    samples(40);
    mark = '{frames[0].size() > 20 ? frames[0].size() - 20 : 0, frames[1].size() > 20 ? frames[1].size() - 20 : 0};
    for (int unit = 0; unit < 2; unit++)
      check_frames(unit, mark[unit], "A alone");
    check_registers("A alone");

    // B locks 4.5 samples after A: re-anchor, B is the later link; then B
    // relocks half a sample earlier, half a sample later again, and finally
    // 4.5 samples earlier, level with A
    // then moves of 16, 15.5 and 8 samples later and earlier, the earlier
    // ones leaving one, 1.5 and nine periods between the last old period
    // and J. Beyond 16 samples earlier the old schedule ends early: 16.9
    // samples leave 2 cycles after J - 18, and 17.5 samples end it at J - 19.
    begin
      int          moves [14] = '{108, -12, 12, -108, 384, -384, 372, -372, 192, -192, 406, -406, 420, -420};
      logic [4:0]  states [14] = '{5'b11001, 5'b11010, 5'b11011, 5'b11000, 5'b11001, 5'b11010, 5'b11011,
                                   5'b11000, 5'b11001, 5'b11010, 5'b11011, 5'b11000, 5'b11001, 5'b11010};
      string       names [14] = '{"B locks 4.5 samples late", "B relocks 0.5 earlier",
                                  "B relocks 0.5 later", "B relocks 4.5 earlier", "B relocks 16 later",
                                  "B relocks 16 earlier", "B relocks 15.5 later", "B relocks 15.5 earlier",
                                  "B relocks 8 later", "B relocks 8 earlier", "B relocks 16.9 later",
                                  "B relocks 16.9 earlier", "B relocks 17.5 later", "B relocks 17.5 earlier"};
      for (int step = 0; step < 14; step++) begin
        mark = '{frames[0].size(), frames[1].size()};
        worst_early = 1.0e12;
        worst_late = -1.0e12;
        reanchor(moves[step], states[step]);
        samples(80);
        for (int unit = 0; unit < 2; unit++) begin
          check_frames(unit, mark[unit], names[step]);
          check_reanchor(unit, mark[unit], names[step]);
        end
        if (worst_late >= worst_early)
          $display("%s: frames leave %.3f to %.3f sample periods after the later link's frame", names[step],
                   (PIN_TO_PIN + worst_early) / SAMPLE, (PIN_TO_PIN + worst_late) / SAMPLE);
        check_registers(names[step]);
      end
    end
    check(rephase_sent == 14, $sformatf("%0d re-anchors made, expected 14", rephase_sent));
    check(jumps[0] == 14 && jumps[1] == 14, $sformatf("slot counter jumps %0d and %0d, expected 14", jumps[0],
                                                      jumps[1]));

    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("FAIL time limit");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
