`timescale 1ps/1ps

module tb_outlink;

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

  function automatic logic [31:0] beam_value(input logic [31:0] index, input int beam);
    return {8'h00, index[23:0]} * 32'h9E37_79B1 ^ (32'(beam) * 32'h85EB_CA6B);
  endfunction

  localparam real SAMPLE = 244140.625;
  localparam real DP = SAMPLE / 24.0;
  localparam real ECLK = SAMPLE / 60.0;

  // clocks: eclk_out and clk_ctl free, clk_dp at a chosen phase with a
  // small random jitter on every edge, so that events crossing to clk_out
  // fall into the synchronizer's capture window when the phase puts them
  // there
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

  // stimulus in clk_dp: timebase frame toggle and status, engine outputs
  logic        rst_dp = 1'b1, rst_out = 1'b1, rst_gear = 1'b1, rst_ctl = 1'b1;
  logic        frame_toggle = 1'b0, rephase_toggle = 1'b0;
  logic [23:0] schedule_index = '0;
  logic        status_valid = 1'b0;
  logic [7:0]  status_index = '0;
  logic [7:1]  status_flags = '0;
  logic [12:0] y_valid = '0;
  logic [23:0] y_index = '0;
  logic [12:0][31:0] y_data = '0;

  bit          playing = 1'b0;
  logic [31:0] index = 32'h00FF_FFF0;
  int          cycle = 0;
  int          period_gap = 0;
  logic [4:0]  status_bits = 5'b11000;
  real         period_start [logic [23:0]];
  logic [7:0]  sent_status [logic [23:0]];
  logic [31:0] pending_index [$];

  always @(posedge clk_dp) begin
    status_valid <= 1'b0;
    y_valid <= '0;
    if (playing) begin
      if (cycle == 0) begin
        if (period_gap > 0) begin
          period_gap--;
          cycle <= -1;
        end else begin
          frame_toggle <= !frame_toggle;
          schedule_index <= index[23:0];
          period_start[index[23:0]] = $realtime;
          pending_index.push_back(index);
        end
      end
      if (cycle == 3 && period_start.exists(index[23:0])) begin
        status_valid <= 1'b1;
        status_index <= index[7:0];
        status_flags <= {status_bits, 2'b00};
        sent_status[index[23:0]] = {status_bits, 3'b000};
      end
      if (cycle == 23 && period_start.exists(index[23:0]))
        index <= index + 1;
      cycle <= (cycle == 23) ? 0 : cycle + 1;
    end
  end

  // engine outputs of sample k leave 60 cycles after its period starts
  always @(posedge clk_dp)
    if (pending_index.size() > 0 && $realtime - period_start[pending_index[0][23:0]] >= 59.5 * DP) begin
      logic [31:0] k;
      k = pending_index.pop_front();
      y_valid <= '1;
      y_index <= k[23:0];
      for (int beam = 0; beam < 13; beam++)
        y_data[beam] <= beam_value(k, beam);
    end

  // one unit at 12 beams and one at 13, side by side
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

  // receivers at the pins: sample a quarter of a beam_clk period after
  // each edge, collect words on the frame lane marker
  typedef struct {
    logic [31:0] index;
    real         first_bit;
    logic [15:0] words [30];
  } frame_t;

  frame_t frames [2][$];
  frame_t bad_list [2][$];
  int     bad_frames [2] = '{0, 0};
  int     boundary_errors [2] = '{0, 0};
  int     dumped = 0;

  for (genvar unit = 0; unit < 2; unit++) begin : receiver
    localparam int BEAMS = 12 + unit;
    logic [4:0] history [$];
    real        bit_start [$];
    int         word_count = -1;
    logic [15:0] words [30];
    real        start;
    longint     bits_since_frame = 0;

    logic       previous_frame_bit = 1'b0;

    always @(beam_clk[unit]) begin
      real edge_time;
      logic [4:0] sample;
      edge_time = $realtime;
      #(longint'(ECLK / 4.0));
      sample = {beam_frame[unit], beam_data[unit]};
      bits_since_frame++;

      // a rising frame lane starts word 0; it must come exactly 120 bits
      // after the last one, or after an idle gap
      if (sample[4] && !previous_frame_bit) begin
        if (word_count >= 0 && word_count < 30)
          boundary_errors[unit]++;
        if (word_count == 30 && bits_since_frame != 121 && bits_since_frame < 240)
          boundary_errors[unit]++;
        bits_since_frame = 1;
        history.delete();
        bit_start.delete();
        word_count = 0;
        start = edge_time;
      end
      previous_frame_bit = sample[4];
      history.push_back(sample);
      bit_start.push_back(edge_time);

      if (history.size() == 4) begin
        logic [15:0] word;
        for (int p = 0; p < 4; p++)
          for (int lane = 0; lane < 4; lane++)
            word[4 * lane + 3 - p] = history[p][lane];
        if (word_count >= 0 && word_count < 30) begin
          words[word_count] = word;
          word_count++;
          if (word_count == 30)
            take_frame(words, start);
        end
        history.delete();
        bit_start.delete();
      end
    end

    function automatic void take_frame(input logic [15:0] w [30], input real first_bit);
      logic [15:0] crc;
      frame_t      frame;
      crc = 16'hFFFF;
      for (int i = 0; i < 2 + 2 * BEAMS; i++)
        crc = crc_word(crc, w[i]);
      frame.index = {8'h00, w[0][7:0], w[1]};
      frame.first_bit = first_bit;
      frame.words = w;
      if (crc != w[2 + 2 * BEAMS]) begin
        bad_frames[unit]++;
        bad_list[unit].push_back(frame);
        return;
      end
      frames[unit].push_back(frame);
      if (unit == 1 && dumped == 0) begin
        string text;
        dumped = 1;
        text = "";
        for (int i = 0; i < 30; i++)
          text = {text, $sformatf(" %h", w[i])};
        $display("beam frame 13%s", text);
      end
    endfunction
  end

  // clk_ctl register read
  task automatic read(input int unit, input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] status);
    @(negedge clk_ctl);
    reg_valid[unit] = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    do @(negedge clk_ctl); while (!reg_ready[unit]);
    data = reg_read_data[unit];
    status = reg_status[unit];
    reg_valid[unit] = 1'b0;
    repeat (2) @(negedge clk_ctl);
  endtask

  // frame content, index sequence and latency of every frame from a
  // position on; a gap in the indices is allowed only where stated
  logic [31:0] allowed_gap_from [2] = '{0, 0};
  logic [31:0] allowed_gap_to [2] = '{0, 0};

  task automatic check_frames(input int unit, input int from, input string what);
    int bad_content, bad_sequence, bad_latency;
    int beams;
    beams = 12 + unit;
    bad_content = 0;
    bad_sequence = 0;
    bad_latency = 0;
    for (int f = from; f < frames[unit].size(); f++) begin
      frame_t frame;
      logic [31:0] k;
      real delay_ns;
      frame = frames[unit][f];
      k = {8'h00, frame.index[23:0]};
      if (!period_start.exists(k[23:0])) begin
        $display("%s: %0d beams, frame %h was never played", what, beams, k);
        bad_content++;
        continue;
      end
      if (frame.words[0][15:8] != sent_status[k[23:0]] + (plant == 1 ? 8'h01 : 8'h00)) begin
        bad_content++;
        if (bad_content <= 3)
          $display("%s: %0d beams, frame %h status %h, sent %h", what, beams, k, frame.words[0][15:8], sent_status[k[23:0]]);
      end
      for (int b = 0; b < beams; b++)
        if ({frame.words[2 + 2 * b], frame.words[3 + 2 * b]} != beam_value(k, b)) begin
          bad_content++;
          if (bad_content <= 3)
            $display("%s: %0d beams, frame %h beam %0d %h%h, sent %h", what, beams, k, b,
                     frame.words[2 + 2 * b], frame.words[3 + 2 * b], beam_value(k, b));
        end
      for (int w = 3 + 2 * beams; w < 30; w++)
        if (frame.words[w] != 0)
          bad_content++;
      if (f > from && k != frames[unit][f-1].index + 1 &&
          !(frames[unit][f-1].index == allowed_gap_from[unit] && k == allowed_gap_to[unit]))
        bad_sequence++;
      delay_ns = (frame.first_bit - period_start[k[23:0]]) / 1000.0;
      if (delay_ns < 1096.5 - 2 * jitter / 1000.0 || delay_ns > 1104.8 + 2 * jitter / 1000.0) begin
        bad_latency++;
        if (bad_latency <= 3)
          $display("%s: %0d beams, frame %h first bit %.2f ns after its period", what, beams, k, delay_ns);
      end
    end
    check(frames[unit].size() - from > 20, $sformatf("%s: %0d beams, only %0d frames", what, beams, frames[unit].size() - from));
    check(bad_content == 0, $sformatf("%s: %0d beams, %0d wrong fields", what, beams, bad_content));
    check(bad_sequence == 0, $sformatf("%s: %0d beams, %0d index steps", what, beams, bad_sequence));
    check(bad_latency == 0, $sformatf("%s: %0d beams, %0d frames off the latency", what, beams, bad_latency));
  endtask

  function automatic string phase_list(input int seen [int]);
    string text;
    text = "";
    foreach (seen[value])
      text = {text, $sformatf(" %0d", value)};
    return text;
  endfunction

  task automatic samples(input int count);
    repeat (count * 24) @(posedge clk_dp);
  endtask

  int mark [2];
  logic [31:0] data;
  logic [1:0]  status;

  initial begin
    void'($value$plusargs("plant=%d", plant));
    $display("clk_dp phase %0d ps, jitter %0d ps", dp_phase, jitter);
    repeat (4) @(posedge eclk_out);
    divider_rst = 1'b0;
    repeat (10) @(posedge clk_dp);
    rst_gear <= 1'b0;
    rst_dp <= 1'b0;
    rst_out <= 1'b0;
    rst_ctl <= 1'b0;
    repeat (10) @(posedge clk_dp);
    playing <= 1'b1;

    // steady frames, with the status bits changing now and then
    samples(40);
    mark = '{frames[0].size(), frames[1].size()};
    for (int n = 0; n < 6; n++) begin
      samples(15);
      status_bits = 5'($urandom());
    end
    samples(30);

    // the slot counter at each frame-start event; two values show that the
    // event falls in the synchronizer's capture window at this phase
    begin
      int seen [int];
      for (int n = 0; n < 40; n++) begin
        read(1, 16'h4000, data, status);
        seen[int'(data[12:8])] = 1;
        samples(1);
      end
      $display("toggle phases seen:%s", phase_list(seen));
      foreach (seen[value])
        check(value >= 22 && value <= 24, $sformatf("toggle phase %0d", value));
    end

    for (int unit = 0; unit < 2; unit++) begin
      check_frames(unit, mark[unit], "steady frames");
      check(boundary_errors[unit] == 0, $sformatf("%0d beams: %0d frame boundaries off 30 words", 12 + unit, boundary_errors[unit]));
      check(bad_frames[unit] == 0, $sformatf("%0d beams: %0d frames with a bad CRC", 12 + unit, bad_frames[unit]));
      read(unit, 16'h4000, data, status);
      check(status == 0 && data[0] == 1'b0 && data[1] && data[2],
            $sformatf("%0d beams: OUT_STATUS %h status %0d", 12 + unit, data, status));
      read(unit, 16'h4002, data, status);
      check(status == 0 && data[31:16] == 0 && data[15:0] == 0,
            $sformatf("%0d beams: OUT_ERRORS %h", 12 + unit, data));
    end

    // re-anchor: the rephase toggle after the last old period, a gap of
    // seventeen indices, and the new schedule 37 cycles later than before
    mark = '{frames[0].size(), frames[1].size()};
    begin
      logic [31:0] last_old;
      @(posedge clk_dp);
      while (cycle != 0) @(posedge clk_dp);
      last_old = index - 1;
      rephase_toggle <= !rephase_toggle;
      playing <= 1'b0;
      repeat (17 * 24 + 37) @(posedge clk_dp);
      index <= last_old + 18;
      cycle <= 0;
      playing <= 1'b1;
      allowed_gap_from = '{last_old[23:0], last_old[23:0]};
      allowed_gap_to = '{last_old[23:0] + 18, last_old[23:0] + 18};
      samples(40);
      for (int unit = 0; unit < 2; unit++) begin
        check_frames(unit, mark[unit], "re-anchor");
        check(frames[unit][frames[unit].size() - 1].index[23:0] > last_old[23:0] + 18,
              $sformatf("%0d beams: no frame after the re-anchor", 12 + unit));
      end
    end

    // clk_out reset alone in mid-frame: frames return at the same latency
    mark = '{frames[0].size(), frames[1].size()};
    samples(3);
    repeat (7) @(posedge clk_out);
    rst_out <= 1'b1;
    repeat (3) @(posedge clk_out);
    rst_out <= 1'b0;
    samples(40);
    for (int unit = 0; unit < 2; unit++) begin
      int first;
      first = frames[unit].size() - 30;
      check_frames(unit, first, "after a clk_out reset");
      check(bad_frames[unit] <= 1, $sformatf("%0d beams: %0d frames with a bad CRC after a clk_out reset", 12 + unit, bad_frames[unit]));
    end

    // clk_dp reset alone while a frame is on the pins, four times at
    // different points of the frame, the last one after the last beam word
    // of 12 beams has been taken. The schedule stops as the timebase's does
    // and starts again at the next index.
    begin
      int errors_before [2];
      int bad_before [2];
      int boundary_before [2];
      int offsets [4] = '{2, 8, 14, 16};
      for (int unit = 0; unit < 2; unit++) begin
        read(unit, 16'h4002, data, status);
        errors_before[unit] = int'(data[15:0]);
        bad_before[unit] = bad_list[unit].size();
        boundary_before[unit] = boundary_errors[unit];
      end
      for (int n = 0; n < 4; n++) begin
        @(posedge beam_frame[0]);
        repeat (offsets[n]) @(posedge clk_out);
        @(posedge clk_dp);
        rst_dp <= 1'b1;
        playing <= 1'b0;
        @(posedge clk_dp);
        rst_dp <= 1'b0;
        samples(6);
        @(posedge clk_dp);
        index <= index + 1;
        cycle <= 0;
        playing <= 1'b1;
        samples(20);
      end
      mark = '{frames[0].size(), frames[1].size()};
      samples(30);
      for (int unit = 0; unit < 2; unit++) begin
        int beams;
        int cut_frames;
        beams = 12 + unit;
        cut_frames = bad_list[unit].size() - bad_before[unit];
        check(cut_frames == 4, $sformatf("clk_dp reset: %0d beams, %0d frames with a bad CRC, expected 4",
                                         beams, cut_frames));
        for (int f = bad_before[unit]; f < bad_list[unit].size(); f++) begin
          frame_t frame;
          logic [15:0] crc;
          logic [31:0] k;
          int first_zero;
          bit genuine;
          frame = bad_list[unit][f];
          k = frame.index;
          crc = 16'hFFFF;
          for (int i = 0; i < 2 + 2 * beams; i++)
            crc = crc_word(crc, frame.words[i]);
          check(frame.words[2 + 2 * beams] == ~crc,
                $sformatf("clk_dp reset: %0d beams, frame %h CRC word %h, inverted CRC of the words sent %h",
                          beams, k, frame.words[2 + 2 * beams], ~crc));
          check(period_start.exists(k[23:0]) && frame.words[0][15:8] == sent_status[k[23:0]],
                $sformatf("clk_dp reset: %0d beams, cut frame %h status %h", beams, k, frame.words[0][15:8]));
          // genuine beam words up to the cut, zero words after it
          first_zero = -1;
          genuine = 1'b1;
          for (int b = 0; b < beams; b++) begin
            logic [31:0] value;
            value = {frame.words[2 + 2 * b], frame.words[3 + 2 * b]};
            if (first_zero < 0 && value != beam_value(k, b)) begin
              first_zero = b;
              genuine = value == 0 || frame.words[2 + 2 * b] == beam_value(k, b) >> 16;
            end else if (first_zero >= 0 && value != 0)
              genuine = 1'b0;
          end
          for (int w = 3 + 2 * beams; w < 30; w++)
            if (frame.words[w] != 0)
              genuine = 1'b0;
          $display("clk_dp reset: %0d beams, frame %h cut %s", beams, k,
                   first_zero < 0 ? "after its last beam" : $sformatf("at beam %0d", first_zero));
          check(genuine,
                $sformatf("clk_dp reset: %0d beams, frame %h not zero from its cut on", beams, k));
        end
        read(unit, 16'h4002, data, status);
        check(status == 0 && int'(data[15:0]) - errors_before[unit] == 4 && data[31:16] == 0,
              $sformatf("clk_dp reset: %0d beams, OUT_ERRORS %h, expected %04x in 15:0", beams, data,
                        errors_before[unit] + 4));
        check(boundary_errors[unit] == boundary_before[unit],
              $sformatf("clk_dp reset: %0d beams, %0d frames cut short", beams,
                        boundary_errors[unit] - boundary_before[unit]));
        check_frames(unit, mark[unit], "after clk_dp resets");
      end
    end

    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL time limit");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
