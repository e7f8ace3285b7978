`timescale 1ps/1ps

module tb_timebase;

  int passed = 0;
  int failed = 0;
  int plant = 0;
  int late = 10;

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

  // sample, bit and clock periods in ps; everything is frequency-locked
  localparam real SAMPLE = 244140.625;
  localparam real BIT = SAMPLE / 120.0;
  localparam real DP = SAMPLE / 24.0;
  localparam logic [31:0] FIRST_INDEX = 32'hFFFF_FF00;

  function automatic logic [23:0] element_value(input int link, input logic [31:0] index, input int element);
    logic [31:0] mixed;
    mixed = index * 32'h9E37_79B1 ^ (32'(element) * 32'h85EB_CA6B) ^ (link == 1 ? 32'h5A5A_5A5A : 32'h0);
    return mixed[27:4];
  endfunction

  // clocks
  logic dp_clk = 1'b0, ctl_clk = 1'b0;
  longint dp_cycle = 0;
  longint dp_edge_time[$];

  initial begin
    longint m;
    m = 0;
    forever begin
      #(longint'((m + 1) * DP / 2.0) - longint'(m * DP / 2.0)) dp_clk = !dp_clk;
      m++;
    end
  end

  initial forever #10173 ctl_clk = !ctl_clk;

  always @(posedge dp_clk)
    dp_cycle++;

  int skew_collisions = 0;

  always @(posedge dp_clk)
    if (dut.skew_write && dut.skew_measure)
      skew_collisions++;

  // links: delay in whole samples plus an offset in bits, one shared bit
  // phase; frames of the silent indices are not sent on either link, with
  // the clocks running
  logic [1:0] eclk = '0;
  logic [1:0] sclk;
  logic [1:0] link_on = '0;
  int         delay [2] = '{4, 4};
  int         offset [2] = '{0, 0};
  longint     phase = 1700;
  bit         silent_armed = 1'b0;
  logic [31:0] silent_first = '0;
  int         silent_length = 0;

  initial begin
    int value;
    if ($value$plusargs("late=%d", value))
      phase = 1000 + (value * 7919) % 8000;
    if ($value$plusargs("phase=%d", value))
      phase = value;
  end

  function automatic bit silenced(input logic [31:0] index);
    return silent_armed && index - silent_first < 32'(silent_length);
  endfunction
  logic [31:0] corrupt_index [2] = '{32'h0, 32'h0};
  bit         corrupt_armed [2] = '{1'b0, 1'b0};
  logic [4:0] pads [2];
  bit         sent_good [2][logic [31:0]];
  logic       divider_rst = 1'b1;

  function automatic real pin_time(input int link, input logic [31:0] index);
    return real'(phase) + real'(longint'(int'(index - FIRST_INDEX)) + delay[link]) * SAMPLE + offset[link] * BIT;
  endfunction

  for (genvar link = 0; link < 2; link++) begin : transmitter
    logic [15:0] words [30];
    longint      cached = -1;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk[link]), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(sclk[link]));

    bit sending = 1'b0;

    initial begin
      longint n;
      n = 0;
      #(phase);
      forever begin
        longint f;
        int     position;
        logic [4:0] value;
        longint shifted;
        shifted = n - 120 * delay[link] - offset[link];
        f = shifted / 120;
        position = int'(shifted % 120);
        value = '0;
        if (shifted < 0) begin
          sending = 1'b0;
        end else if (position == 0) begin
          sending = link_on[link] && !silenced(FIRST_INDEX + 32'(f));
          if (sending && !(corrupt_armed[link] && corrupt_index[link] == FIRST_INDEX + 32'(f)))
            sent_good[link][FIRST_INDEX + 32'(f)] = 1'b1;
        end
        if (sending) begin
          if (cached != f) begin
            logic [31:0] index;
            logic [15:0] crc;
            logic [383:0] payload;
            index = FIRST_INDEX + 32'(f);
            for (int e = 0; e < 16; e++)
              payload[383 - 24 * e -: 24] = element_value(link, index, e);
            words[0] = index[31:16];
            words[1] = index[15:0];
            for (int w = 0; w < 24; w++)
              words[2 + w] = payload[383 - 16 * w -: 16];
            crc = 16'hFFFF;
            for (int w = 0; w < 26; w++)
              crc = crc_word(crc, words[w]);
            words[26] = (corrupt_armed[link] && corrupt_index[link] == index) ? ~crc : crc;
            words[27] = '0;
            words[28] = '0;
            words[29] = '0;
            cached = f;
          end
          value[4] = position < 4;
          for (int lane = 0; lane < 4; lane++)
            value[lane] = words[position / 4][4 * lane + 3 - position % 4];
        end
        pads[link] = value;
        #(longint'(phase + (n + 0.5) * BIT) - $time) eclk[link] = !eclk[link];
        n++;
        #(longint'(phase + n * BIT) - $time);
      end
    end
  end

  // units
  logic        dp_rst = 1'b1, power_up_rst = 1'b1, ctl_rst = 1'b1;
  logic [1:0]  link_rst = '1;
  logic [4:0]  read_slot;
  logic [3:0]  read_element;
  logic [23:0] read_data [2];
  logic [26:0] tag_index [2];
  logic [1:0]  tag_present, tag_good;
  logic [5:0]  slot_count [2];
  logic [1:0]  crossing_rst;
  logic [1:0]  link_state [2];
  logic [1:0]  join_valid;
  logic [31:0] join_last_index [2];
  logic [5:0]  join_pointer [2];
  logic [3:0]  join_generation [2];
  logic [1:0]  restart_valid, restart_ready;
  logic [31:0] restart_index [2];
  logic [3:0]  restart_generation [2];
  logic [27:0] delay_state [2];

  for (genvar link = 0; link < 2; link++) begin : receiver
    element_link_rx rx (
      .eclk(eclk[link]), .sclk(sclk[link]), .rst(link_rst[link]),
      .pad_frame(pads[link][4]), .pad_data(pads[link][3:0]),
      .dp_clk, .dp_rst,
      .read_slot, .read_element, .read_data(read_data[link]),
      .tag_index(tag_index[link]), .tag_present(tag_present[link]), .tag_good(tag_good[link]),
      .slot_count(slot_count[link]), .crossing_rst(crossing_rst[link]), .link_state(link_state[link]),
      .join_valid(join_valid[link]), .join_last_index(join_last_index[link]),
      .join_pointer(join_pointer[link]), .join_generation(join_generation[link]),
      .restart_valid(restart_valid[link]), .restart_ready(restart_ready[link]),
      .restart_index(restart_index[link]), .restart_generation(restart_generation[link]),
      .delay_state(delay_state[link])
    );
  end

  logic        raw_valid;
  logic [3:0]  raw_pair;
  logic [31:0] raw_index;
  logic [47:0] raw_data;
  logic [4:0]  raw_status;
  logic        frame_toggle, rephase_toggle, schedule_active;
  logic [31:0] schedule_index;
  logic        reg_valid = 1'b0, reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_status;

  timebase dut (
    .clk(dp_clk), .rst(dp_rst), .power_up_rst,
    .read_slot, .read_element,
    .a_read_data(read_data[0]), .a_tag_index(tag_index[0]), .a_tag_present(tag_present[0]),
    .a_tag_good(tag_good[0]), .a_slot_count(slot_count[0]), .a_crossing_rst(crossing_rst[0]),
    .a_link_state(link_state[0]), .a_join_valid(join_valid[0]), .a_join_last_index(join_last_index[0]),
    .a_join_pointer(join_pointer[0]), .a_join_generation(join_generation[0]),
    .a_restart_valid(restart_valid[0]), .a_restart_ready(restart_ready[0]),
    .a_restart_index(restart_index[0]), .a_restart_generation(restart_generation[0]),
    .a_delay_state(delay_state[0]),
    .b_read_data(read_data[1]), .b_tag_index(tag_index[1]), .b_tag_present(tag_present[1]),
    .b_tag_good(tag_good[1]), .b_slot_count(slot_count[1]), .b_crossing_rst(crossing_rst[1]),
    .b_link_state(link_state[1]), .b_join_valid(join_valid[1]), .b_join_last_index(join_last_index[1]),
    .b_join_pointer(join_pointer[1]), .b_join_generation(join_generation[1]),
    .b_restart_valid(restart_valid[1]), .b_restart_ready(restart_ready[1]),
    .b_restart_index(restart_index[1]), .b_restart_generation(restart_generation[1]),
    .b_delay_state(delay_state[1]),
    .raw_valid, .raw_pair, .raw_index, .raw_data, .raw_status,
    .frame_toggle, .rephase_toggle, .schedule_active, .schedule_index,
    .ctl_clk, .ctl_rst, .reg_valid, .reg_write, .reg_address, .reg_write_data,
    .reg_ready, .reg_read_data, .reg_status
  );

  // join requests seen at the receivers' outputs
  logic [31:0] last_request [2];
  logic [31:0] request_history [2][$];
  int          requests [2] = '{0, 0};

  always @(posedge dp_clk)
    for (int link = 0; link < 2; link++)
      if (join_valid[link] && !crossing_rst[link]) begin
        last_request[link] = join_last_index[link];
        request_history[link].push_back(join_last_index[link]);
        requests[link]++;
        $display("request %0t link %0d last index %h generation %0d", $time, link,
                 join_last_index[link], join_generation[link]);
      end

  // played periods: index, start time, status, pair order and data
  typedef struct {
    logic [31:0] index;
    real         start;
    logic [4:0]  status;
    int          pairs;
    int          bad_data;
    bit          data [2];
  } period_t;

  period_t played[$];
  logic    toggle_seen = 1'b0;
  real     previous_edge = 0.0;
  int      period_cycle = 100;
  int      stray_pairs = 0;

  always @(posedge dp_clk) begin
    if (frame_toggle != toggle_seen) begin
      period_t record;
      record.index = raw_index;
      record.start = previous_edge;
      record.status = 'x;
      record.pairs = 0;
      record.bad_data = 0;
      record.data = '{1'b0, 1'b0};
      played.push_back(record);
      period_cycle = 0;
    end
    toggle_seen = frame_toggle;
    if (raw_valid) begin
      if (played.size() == 0 || period_cycle < 3 || period_cycle > 18) begin
        stray_pairs++;
      end else begin
        int last;
        last = played.size() - 1;
        if (played[last].pairs == 0) begin
          played[last].status = raw_status;
          played[last].index = raw_index;
        end
        if (raw_pair != 4'(period_cycle - 3) || raw_index != played[last].index || raw_status != played[last].status)
          played[last].bad_data++;
        for (int link = 0; link < 2; link++) begin
          logic [23:0] value, expected;
          value = link == 0 ? raw_data[47:24] : raw_data[23:0];
          expected = element_value(link, raw_index, int'(raw_pair));
          if (plant == 1 && link == 1)
            expected = expected ^ 24'h1;
          // an element whose value is zero tells neither way
          if (value == expected)
            played[last].data[link] = played[last].data[link] || expected != 0;
          else if (value != 0)
            played[last].bad_data++;
          else if (played[last].data[link])
            played[last].bad_data++;
        end
        played[last].pairs++;
      end
    end
    period_cycle++;
    previous_edge = $realtime;
  end

  // register access in clk_ctl
  task automatic register(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_value, output logic [1:0] status);
    @(negedge ctl_clk);
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    do @(negedge ctl_clk); while (!reg_ready);
    read_value = reg_read_data;
    status = reg_status;
    reg_valid = 1'b0;
    @(negedge ctl_clk);
  endtask

  logic [31:0] value;
  logic [1:0]  status;

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    register(1'b0, address, '0, data, status);
    check(status == 2'd0, $sformatf("register %h read status %0d", address, status));
  endtask

  task automatic wait_samples(input int count);
    repeat (count * 24) @(posedge dp_clk);
  endtask

  function automatic int first_joined(input int link, input int from);
    for (int p = from; p < played.size(); p++)
      if (played[p].status[4 - link])
        return p;
    return -1;
  endfunction

  function automatic logic [31:0] later_index(input logic [31:0] first, input logic [31:0] second);
    return $signed(first - second) >= 0 ? first : second;
  endfunction

  function automatic int find_played(input logic [31:0] index, input int from);
    for (int p = from; p < played.size(); p++)
      if (played[p].index == index)
        return p;
    return -1;
  endfunction

  // latency of a played period against the later of the links that should
  // set the schedule, in clk_dp cycles from the first bit of its frame
  function automatic real latency(input int position, input int later_link);
    return (played[position].start - pin_time(later_link, played[position].index)) / DP;
  endfunction

  // every played period after position from: sixteen pairs, consecutive
  // indices except at a stated gap, data of each link either all correct or
  // all zero, as its joined bit says
  task automatic check_periods(input int from, input int to, input string what);
    int bad;
    bad = 0;
    if (to >= played.size())
      to = played.size() - 1;
    for (int p = from; p < to; p++) begin
      bit ok;
      bit deliver [2];
      for (int link = 0; link < 2; link++)
        deliver[link] = played[p].status[4 - link] && sent_good[link].exists(played[p].index);
      ok = played[p].pairs == 16 && played[p].bad_data == 0 &&
           played[p].data[0] == deliver[0] && played[p].data[1] == deliver[1];
      if (p > from && played[p].index != played[p-1].index + 1 && !gap_allowed(played[p-1].index, played[p].index))
        ok = 1'b0;
      if (!ok) begin
        bad++;
        if (bad <= 4)
          $display("period %h: pairs %0d, bad %0d, status %b, data %b%b, previous %h", played[p].index,
                   played[p].pairs, played[p].bad_data, played[p].status, played[p].data[0], played[p].data[1],
                   p > 0 ? played[p-1].index : 0);
      end
    end
    check(bad == 0, $sformatf("%s: %0d of %0d periods wrong", what, bad, to - from));
  endtask

  logic [31:0] gap_join = '0;
  real         reference_latency = -1.0;

  logic [31:0] gap_joins [$];

  function automatic bit gap_allowed(input logic [31:0] earlier, input logic [31:0] later);
    if (gap_join != 0 && earlier == gap_join - 18 && later == gap_join)
      return 1'b1;
    foreach (gap_joins[i])
      if (earlier == gap_joins[i] - 18 && later == gap_joins[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // the status bits and first index of a schedule, and its latency
  task automatic check_schedule(input logic [31:0] first, input int later_link, input bit joined_a,
                                input bit joined_b, input bit provisional, input logic [1:0] epoch,
                                input int from, input string what, input int joining = 1);
    int position;
    real cycles;
    position = find_played(first, from);
    check(position >= 0, $sformatf("%s: index %h never played", what, first));
    if (position < 0)
      return;
    if (position > 0 && played[position-1].index == first - 1)
      check(played[position-1].status[joining ? 3 : 4] == 1'b0,
            $sformatf("%s: link %0d already joined at %h", what, joining, first - 1));
    check(played[position].status == {joined_a, joined_b, provisional, epoch},
          $sformatf("%s: status %b at %h, expected %b", what, played[position].status, first,
                    {joined_a, joined_b, provisional, epoch}));
    cycles = latency(position, later_link);
    check(cycles >= 33.5 - (plant == 2 ? 50 : 0) && cycles <= 38.5 - (plant == 2 ? 50 : 0),
          $sformatf("%s: playout of %h starts %.1f cycles after its frame on link %0d", what, first, cycles, later_link));
    if (reference_latency < 0)
      reference_latency = cycles;
    check(cycles - reference_latency <= 1.5 && cycles - reference_latency >= -1.5,
          $sformatf("%s: latency %.2f cycles, first schedule %.2f", what, cycles, reference_latency));
    $display("%s: index %h status %b latency %.2f cycles", what, first, played[position].status, cycles);
  endtask

  // TRAIN as clk_dp sees it; the tap is kept through every reset, so each
  // link sweeps once after configuration
  int sweeps [2] = '{0, 0};
  logic [1:0] state_seen [2] = '{2'b00, 2'b00};

  always @(posedge dp_clk)
    for (int link = 0; link < 2; link++) begin
      if (link_state[link] == 2'b10 && state_seen[link] != 2'b10)
        sweeps[link]++;
      state_seen[link] = link_state[link];
    end

  // the tap of a link's delay lines, from the DELAYF models; the
  // transmitters make no jitter, so every tap passes and only the bit
  // sampled ends a window: taps 0 to 40 sample the bit the clock centres
  // on, 41 to 121 or 122 the one before, and the middle of the second is 81
  localparam int EXPECTED_TAP = 81;

  function automatic int tap_of(input int link);
    return link == 0 ? int'(receiver[0].rx.gearing[0].delay.tap) : int'(receiver[1].rx.gearing[0].delay.tap);
  endfunction

  task automatic check_training(input int link, input string what);
    logic [31:0] word;
    logic [1:0]  answer;
    check(sweeps[link] == 1, $sformatf("%s: link %0d swept %0d times, expected once", what, link, sweeps[link]));
    check(tap_of(link) == EXPECTED_TAP + (plant == 3 ? 1 : 0), $sformatf("%s: link %0d at tap %0d, expected %0d", what, link,
                                                  tap_of(link), EXPECTED_TAP));
    register(1'b0, link == 0 ? 16'h1008 : 16'h1108, '0, word, answer);
    check(answer == 2'd0 && word[6:0] == 7'(tap_of(link)) && word[14:8] == 7'd41 &&
          word[23:16] inside {8'd81, 8'd82} && word[24] && !word[25] && word[31:28] == 4'd0,
          $sformatf("%s: DELAY_STATE of link %0d status %0d, tap %0d, window %0d wide from %0d, trained %b, no window %b, failed %0d",
                    what, link, answer, word[6:0], word[23:16], word[14:8], word[24], word[25], word[31:28]));
  endtask

  // one outage of both links over the same indices, clocks running, from a
  // schedule anchored on both. +shared=1: A comes back 238 cycles and B 121
  // cycles later than before, so the skew goes from +19 to -98 cycles, B's
  // request re-anchors for J and A's, with the same J, is refused once the
  // new schedule plays and re-anchors after its next lock. +shared=2: both
  // come back at their old delays, B 278 cycles after A, and rejoin at J
  // with the skew kept and no re-anchor
  int shared = 0;

  function automatic bit skew_near(input logic [31:0] word, input int expected);
    return word[31] && $signed(word[15:0]) >= expected - 2 && $signed(word[15:0]) <= expected + 2;
  endfunction

  task automatic shared_outage();
    int          count [2];
    int          sigma, position, polls, off_polls, repeats;
    logic [31:0] word, reanchors_before;
    logic [1:0]  epoch;
    logic [31:0] join_index [2];
    logic [31:0] second_join;
    int          seen [logic [31:0]];
    int          outage_mark;

    delay[1] = delay[0] + (shared == 2 ? 11 : 0);
    offset[1] = shared == 2 ? 70 : 95;
    sigma = (120 * (delay[1] - delay[0]) + offset[1] - offset[0]) / 5;
    $display("shared outage %0d: bit phase %0d ps, B %0d cycles after A", shared, phase, sigma);

    // both links from power-up, anchored on B
    link_on = 2'b11;
    wait (requests[0] >= 1 && requests[1] >= 1);
    wait_samples(80);
    position = -1;
    for (int p = 0; p < played.size() && position < 0; p++)
      if (played[p].status[4:3] == 2'b11)
        position = p;
    check(position >= 0, "shared outage: both links never joined");
    if (position < 0)
      return;
    reference_latency = latency(position, 1);
    check(reference_latency >= 33.5 && reference_latency <= 38.5,
          $sformatf("shared outage: playout of %h starts %.2f cycles after its frame on B", played[position].index,
                    reference_latency));
    read(16'h1201, word);
    check(skew_near(word, sigma), $sformatf("shared outage: skew %0d known %b before, expected %0d",
                                            $signed(word[15:0]), word[31], sigma));
    read(16'h1202, reanchors_before);
    outage_mark = played.size();
    epoch = played[outage_mark - 1].status[1:0];

    // the outage; the delays change while both links send nothing
    count[0] = requests[0];
    count[1] = requests[1];
    silent_first = schedule_index + 20;
    silent_length = shared == 1 ? 35 : 13;
    silent_armed = 1'b1;
    if (shared == 1) begin
      wait ($signed(schedule_index - silent_first) >= 12);
      delay[0] = delay[0] + 9;
      offset[0] = offset[0] + 110;
      delay[1] = delay[1] + 5;
      offset[1] = offset[1] + 5;
      sigma = (120 * (delay[1] - delay[0]) + offset[1] - offset[0]) / 5;
    end

    // SKEW read once a sample until both links have rejoined
    polls = 0;
    off_polls = 0;
    while (polls < 600 && !(requests[0] > count[0] + (shared == 1 ? 1 : 0) && requests[1] > count[1])) begin
      read(16'h1201, word);
      polls++;
      if (shared == 2 && !skew_near(word, sigma)) begin
        off_polls++;
        if (off_polls <= 3)
          $display("shared outage: SKEW %h at index %h", word, schedule_index);
      end
      wait_samples(1);
    end
    check(requests[0] > count[0] && requests[1] > count[1],
          $sformatf("shared outage: %0d requests of A and %0d of B after the outage", requests[0] - count[0],
                    requests[1] - count[1]));
    repeat (60) begin
      read(16'h1201, word);
      polls++;
      if (shared == 2 && !skew_near(word, sigma))
        off_polls++;
      wait_samples(1);
    end
    check(off_polls == 0, $sformatf("shared outage: SKEW off %0d in %0d of %0d reads", sigma, off_polls, polls));
    for (int link = 0; link < 2; link++)
      join_index[link] = request_history[link].size() > count[link] ? request_history[link][count[link]] + 40 : 0;
    $display("shared outage: joins at %h and %h", join_index[0], join_index[1]);

    read(16'h1202, word);
    check(word - reanchors_before == 32'(shared == 1 ? 2 : 0),
          $sformatf("shared outage: %0d re-anchors, expected %0d", word - reanchors_before, shared == 1 ? 2 : 0));
    read(16'h1005, word);
    check(word == 32'(shared == 1 ? 1 : 0), $sformatf("shared outage: %0d refusals of A", word));
    read(16'h1105, word);
    check(word == 0, $sformatf("shared outage: %0d refusals of B", word));
    for (int link = 0; link < 2; link++) begin
      read(16'h1003 + 16'(link * 256), word);
      check(word == 1, $sformatf("shared outage: %0d drops of link %0d", word, link));
    end
    check(requests[1] == count[1] + 1 && requests[0] == count[0] + (shared == 1 ? 2 : 1),
          $sformatf("shared outage: %0d requests of A and %0d of B", requests[0] - count[0], requests[1] - count[1]));

    if (shared == 1) begin
      // B alone on the first new schedule, both on the second
      second_join = request_history[0].size() > count[0] + 1 ? request_history[0][count[0] + 1] + 40 : 0;
      gap_joins.push_back(join_index[1]);
      gap_joins.push_back(second_join);
      position = find_played(join_index[1], outage_mark);
      check(position > 0 && played[position].status == {2'b01, 1'b0, 2'(epoch + 1)} &&
            played[position - 1].index == join_index[1] - 18,
            $sformatf("shared outage: B's schedule from %h, status %b, after %h", join_index[1],
                      position > 0 ? played[position].status : 5'b0, position > 0 ? played[position - 1].index : 0));
      if (position > 0)
        check(latency(position, 1) - reference_latency <= 1.5 && latency(position, 1) - reference_latency >= -1.5,
              $sformatf("shared outage: latency %.2f at %h against B, %.2f before", latency(position, 1),
                        join_index[1], reference_latency));
      position = find_played(second_join, outage_mark);
      check(position > 0 && played[position].status == {2'b11, 1'b0, 2'(epoch + 2)} &&
            played[position - 1].index == second_join - 18,
            $sformatf("shared outage: A's schedule from %h, status %b, after %h", second_join,
                      position > 0 ? played[position].status : 5'b0, position > 0 ? played[position - 1].index : 0));
      if (position > 0) begin
        check(latency(position, 0) - reference_latency <= 1.5 && latency(position, 0) - reference_latency >= -1.5,
              $sformatf("shared outage: latency %.2f at %h against A, %.2f before", latency(position, 0),
                        second_join, reference_latency));
        $display("shared outage: A joins at %h status %b latency %.2f cycles", second_join,
                 played[position].status, latency(position, 0));
      end
    end else begin
      // each link dropped and joined again from its own J, on the old schedule
      for (int link = 0; link < 2; link++) begin
        int dropped, joined_at;
        dropped = -1;
        for (int p = outage_mark; p < played.size() && dropped < 0; p++)
          if (!played[p].status[4 - link])
            dropped = p;
        joined_at = dropped < 0 ? -1 : first_joined(link, dropped);
        check(joined_at >= 0 && played[joined_at].index == join_index[link],
              $sformatf("shared outage: link %0d joined again from %h, expected %h", link,
                        joined_at >= 0 ? played[joined_at].index : 0, join_index[link]));
      end
      position = find_played(later_index(join_index[0], join_index[1]), outage_mark);
      check(position > 0 && played[position].status == {2'b11, 1'b0, epoch},
            $sformatf("shared outage: status %b at %h", position > 0 ? played[position].status : 5'b0,
                      later_index(join_index[0], join_index[1])));
      if (position > 0) begin
        check(latency(position, 1) - reference_latency <= 1.5 && latency(position, 1) - reference_latency >= -1.5,
              $sformatf("shared outage: latency %.2f after the rejoin, %.2f before", latency(position, 1),
                        reference_latency));
        $display("shared outage: both join at %h status %b latency %.2f cycles", played[position].index,
                 played[position].status, latency(position, 1));
      end
    end

    // no index played twice, and every period as its status says
    repeats = 0;
    for (int p = 0; p < played.size(); p++) begin
      if (seen.exists(played[p].index)) begin
        repeats++;
        if (repeats <= 3)
          $display("shared outage: index %h played again after %h", played[p].index, played[p - 1].index);
      end
      seen[played[p].index] = 1;
    end
    check(repeats == 0, $sformatf("shared outage: %0d indices played twice", repeats));
    check_periods(outage_mark, played.size(), "shared outage");
    read(16'h1201, word);
    check(skew_near(word, sigma), $sformatf("shared outage: skew %0d known %b after, expected %0d",
                                            $signed(word[15:0]), word[31], sigma));
  endtask

  int mark;
  logic [31:0] join_a, join_b, stop_index, drop_index;
  real latency_first;

  initial begin
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("shared=%d", shared));
    $display("link B %0d samples late", late);
    delay[1] = delay[0] + late;

    repeat (4) @(posedge dp_clk);
    divider_rst = 1'b0;
    repeat (10) @(posedge dp_clk);
    power_up_rst <= 1'b0;
    dp_rst <= 1'b0;
    ctl_rst <= 1'b0;
    link_rst <= '0;

    if (shared != 0) begin
      shared_outage();
      check(stray_pairs == 0, $sformatf("%0d pairs outside cycles 3 to 18 of a period", stray_pairs));
      $display("tb: %0d passed, %0d failed", passed, failed);
      $finish;
    end

    // cold start with link A alone and no known skew: provisional anchor
    link_on[0] = 1'b1;
    wait (link_state[0] == 2'b10);
    wait_samples(20);
    read(16'h1000, value);
    check(value[1:0] == 2'd2 && requests[0] == 0,
          $sformatf("LINK_STATE of A %0d during its sweep, %0d join requests", value[1:0], requests[0]));
    wait (requests[0] == 1);
    join_a = last_request[0] + 40;
    wait_samples(70);
    read(16'h1201, value);
    check(value[31] == 1'b0, "skew known after power-up");
    check_schedule(join_a, 0, 1'b1, 1'b0, 1'b1, 2'd0, 0, "provisional anchor on A", 0);

    // link B arrives late; with a difference beyond the tolerance the
    // schedule moves once, flagged, and the gap spans J - 17 to J - 1
    mark = played.size();
    link_on[1] = 1'b1;
    wait (requests[1] == 1);
    join_b = last_request[1] + 40;
    if (late > 0)
      gap_join = join_b;
    wait_samples(80);
    check_schedule(join_b, 1, 1'b1, 1'b1, 1'b0, late > 0 ? 2'd1 : 2'd0, mark, "B joins");
    latency_first = latency(find_played(join_b, mark), 1);
    if (late > 0) begin
      int position;
      position = find_played(join_b, mark);
      check(position > 0 && played[position-1].index == join_b - 18,
            $sformatf("re-anchor: %h played before %h, expected %h", position > 0 ? played[position-1].index : 0,
                      join_b, join_b - 18));
    end
    check_periods(mark, played.size(), "B joins");
    check_training(0, "B joins");
    check_training(1, "B joins");
    read(16'h1201, value);
    check(value[31] && $signed(value[15:0]) >= 24 * late - 2 && $signed(value[15:0]) <= 24 * late + 2,
          $sformatf("measured skew %0d known %b, expected %0d", $signed(value[15:0]), value[31], 24 * late));
    read(16'h1202, value);
    check(value == (late > 0 ? 1 : 0), $sformatf("%0d re-anchors", value));
    read(16'h1106, value);
    check(value[31] && $signed(value[15:0]) >= 7 && $signed(value[15:0]) <= 9,
          $sformatf("arrival margin of B %0d", $signed(value[15:0])));
    read(16'h1006, value);
    check(value[31] && $signed(value[15:0]) >= 24 * late + 6 && $signed(value[15:0]) <= 24 * late + 10,
          $sformatf("arrival margin of A %0d", $signed(value[15:0])));

    // a corrupt frame of B plays as zero with B still joined
    begin
      logic [31:0] counted;
      read(16'h1101, counted);
      mark = played.size();
      corrupt_index[1] = played[mark - 1].index + 12;
      corrupt_armed[1] = 1'b1;
      wait_samples(30);
      check_periods(mark, played.size(), "corrupt frame on B");
      check(find_played(corrupt_index[1], mark) >= 0 &&
            played[find_played(corrupt_index[1], mark)].data[1] == 1'b0 &&
            played[find_played(corrupt_index[1], mark)].status[3] == 1'b1,
            "corrupt frame of B not played as zero while joined");
      read(16'h1101, value);
      check(value == counted + 1, $sformatf("CRC errors of B %0d, expected %0d", value, counted + 1));
    end

    // B outage: dropped after eight indices, then a clk_dp reset during the
    // outage; the known skew keeps the schedule where it was
    mark = played.size();
    gap_join = 0;
    link_on[1] = 1'b0;
    $display("B stops at %0t", $time);
    wait_samples(50);
    begin
      int position;
      stop_index = '0;
      for (int p = mark; p < played.size(); p++)
        if (played[p].status[3] && !played[p].data[1] && stop_index == 0)
          stop_index = played[p].index;
      drop_index = stop_index + 7;
      position = find_played(drop_index, mark);
      check(position > 0 && played[position].status[3] && !played[position + 1].status[3],
            $sformatf("B dropped after %h, expected after %h", played[position].index, drop_index));
      check_periods(mark, played.size(), "B outage");
    end
    read(16'h1103, value);
    check(value == 1, $sformatf("%0d drops of B", value));
    read(16'h1102, value);
    check(value == 8, $sformatf("%0d missing frames of B", value));

    @(posedge dp_clk) dp_rst <= 1'b1;
    repeat (5) @(posedge dp_clk);
    dp_rst <= 1'b0;
    mark = played.size();
    begin
      int count;
      count = requests[0];
      wait (requests[0] == count + 1);
      join_a = last_request[0] + 40;
    end
    wait_samples(60);
    read(16'h1201, value);
    check(value[31] && $signed(value[15:0]) >= 24 * late - 2 && $signed(value[15:0]) <= 24 * late + 2,
          $sformatf("skew after a clk_dp reset %0d known %b", $signed(value[15:0]), value[31]));
    check_schedule(join_a, 1, 1'b1, 1'b0, 1'b0, 2'd0, mark, "A alone after a clk_dp reset", 0);
    if (find_played(join_a, mark) >= 0)
      check(latency(find_played(join_a, mark), 1) - latency_first <= 1.5 &&
            latency(find_played(join_a, mark), 1) - latency_first >= -1.5,
            $sformatf("latency %.2f after the clk_dp reset, %.2f before",
                      latency(find_played(join_a, mark), 1), latency_first));
    check_periods(mark + 1, played.size(), "A alone after a clk_dp reset");

    // B returns with its old delay and joins on the same schedule
    mark = played.size();
    begin
      int count;
      count = requests[1];
      link_on[1] = 1'b1;
      wait (requests[1] == count + 1);
      join_b = last_request[1] + 40;
    end
    wait_samples(60);
    check_schedule(join_b, 1, 1'b1, 1'b1, 1'b0, 2'd0, mark, "B returns");
    check_periods(mark, played.size(), "B returns");
    read(16'h1202, value);
    check(value == 0, $sformatf("%0d re-anchors after B returned", value));

    // B relocks three samples later: one re-anchor to the new later link
    mark = played.size();
    link_on[1] = 1'b0;
    wait_samples(20);
    delay[1] = delay[1] + 3;
    begin
      int count;
      count = requests[1];
      link_on[1] = 1'b1;
      wait (requests[1] == count + 1);
      join_b = last_request[1] + 40;
      gap_join = join_b;
    end
    wait_samples(70);
    check_schedule(join_b, 1, 1'b1, 1'b1, 1'b0, 2'd1, mark, "B returns three samples later");
    if (find_played(join_b, mark) > 0)
      check(played[find_played(join_b, mark) - 1].index == join_b - 18,
            "re-anchor to a later B: old schedule does not end at J - 18");
    check_periods(find_played(join_b, mark) - 4, played.size(), "B returns three samples later");

    // B relocks five samples earlier than that
    mark = played.size();
    link_on[1] = 1'b0;
    wait_samples(20);
    delay[1] = delay[1] - 5;
    begin
      int count;
      count = requests[1];
      link_on[1] = 1'b1;
      wait (requests[1] == count + 1);
      join_b = last_request[1] + 40;
      gap_join = join_b;
    end
    wait_samples(70);
    check_schedule(join_b, delay[1] > delay[0] ? 1 : 0, 1'b1, 1'b1, 1'b0, 2'd2, mark,
                   "B returns five samples earlier");
    if (find_played(join_b, mark) > 0)
      check(played[find_played(join_b, mark) - 1].index == join_b - 18,
            "re-anchor to an earlier B: old schedule does not end at J - 18");
    check_periods(find_played(join_b, mark) - 4, played.size(), "B returns five samples earlier");
    read(16'h1201, value);
    check(value[31] && $signed(value[15:0]) >= 24 * (delay[1] - delay[0]) - 2 &&
          $signed(value[15:0]) <= 24 * (delay[1] - delay[0]) + 2,
          $sformatf("skew after the relocks %0d, expected %0d", $signed(value[15:0]), 24 * (delay[1] - delay[0])));

    // SKEW writes swept over the sample period while both links are joined:
    // the next arrival of link B measures again and overwrites the value.
    // The writes land on one clk_dp phase of clk_ctl only, so the count of
    // writes in a measurement cycle is reported, not required
    for (int i = 0; i < 96; i++) begin
      register(1'b1, 16'h1201, 32'h8000_0123, value, status);
      check(status == 2'd0 && value == '0, $sformatf("SKEW write status %0d data %h", status, value));
      repeat (i % 24 + 1) @(posedge dp_clk);
    end
    wait_samples(3);
    read(16'h1201, value);
    check(value[31] && $signed(value[15:0]) >= 24 * (delay[1] - delay[0]) - 2 &&
          $signed(value[15:0]) <= 24 * (delay[1] - delay[0]) + 2,
          $sformatf("skew after the SKEW writes %0d, expected %0d", $signed(value[15:0]), 24 * (delay[1] - delay[0])));
    $display("SKEW writes in the cycle of a skew measurement: %0d", skew_collisions);

    // every write is answered with data 0, and a read-only register keeps its value
    begin
      logic [31:0] held, now_value;
      logic [15:0] address;
      for (int unit = 0; unit < 3; unit++)
        for (int offset = 0; offset < (unit == 2 ? 5 : 9); offset++) begin
          address = 16'h1000 + 16'(unit * 256 + offset);
          read(address, held);
          register(1'b1, address, held, value, status);
          check(status == 2'd0 && value == '0,
                $sformatf("write of %h to %h: status %0d data %h, expected 0 and 0", held, address, status, value));
        end
      read(16'h1004, held);
      register(1'b1, 16'h1004, 32'd5, value, status);
      check(status == 2'd0 && value == '0,
            $sformatf("write of 5 to JOINS of A: status %0d data %h, expected 0 and 0", status, value));
      read(16'h1004, now_value);
      check(now_value == held, $sformatf("JOINS of A %0d after a write of 5, %0d before", now_value, held));
    end

    // clk_dp reset with both links present and the skew known: the first
    // request anchors at once and the other joins that pending schedule
    // from its own join index, with no refusal and no second lock
    begin
      int count [2];
      logic [31:0] first;
      logic [31:0] join_index [2];
      int position;
      mark = played.size();
      gap_join = 0;
      count[0] = requests[0];
      count[1] = requests[1];
      @(posedge dp_clk) dp_rst <= 1'b1;
      repeat (5) @(posedge dp_clk);
      dp_rst <= 1'b0;
      wait (requests[0] > count[0] && requests[1] > count[1]);
      for (int link = 0; link < 2; link++)
        join_index[link] = request_history[link][count[link]] + 40;
      wait_samples(80);
      read(16'h1204, first);
      position = find_played(first, mark);
      check(position >= 0, $sformatf("both links after a clk_dp reset: first index %h never played", first));
      if (position >= 0) begin
        $display("both links after a clk_dp reset: index %h status %b latency %.2f cycles, joins at %h and %h",
                 first, played[position].status, latency(position, delay[1] > delay[0] ? 1 : 0),
                 join_index[0], join_index[1]);
        check(latency(position, delay[1] > delay[0] ? 1 : 0) - latency_first <= 1.5 &&
              latency(position, delay[1] > delay[0] ? 1 : 0) - latency_first >= -1.5,
              $sformatf("both links after a clk_dp reset: latency %.2f, %.2f before",
                        latency(position, delay[1] > delay[0] ? 1 : 0), latency_first));
        check(played[position].status[2:0] == 3'b000,
              $sformatf("both links after a clk_dp reset: status %b at %h", played[position].status, first));
      end
      check(first == join_index[0] || first == join_index[1],
            $sformatf("both links after a clk_dp reset: schedule from %h, joins at %h and %h", first,
                      join_index[0], join_index[1]));
      for (int link = 0; link < 2; link++) begin
        int joined_at;
        joined_at = first_joined(link, position < 0 ? mark : position);
        check(joined_at >= 0 && played[joined_at].index == later_index(join_index[link], first),
              $sformatf("both links after a clk_dp reset: link %0d joined from %h, expected %h", link,
                        joined_at >= 0 ? played[joined_at].index : 0, later_index(join_index[link], first)));
        check(requests[link] == count[link] + 1,
              $sformatf("both links after a clk_dp reset: link %0d made %0d requests, expected 1", link,
                        requests[link] - count[link]));
        read(16'h1005 + 16'(link * 256), value);
        check(value == 0, $sformatf("both links after a clk_dp reset: %0d refusals of link %0d", value, link));
        read(16'h1004 + 16'(link * 256), value);
        check(value == 1, $sformatf("both links after a clk_dp reset: %0d joins of link %0d", value, link));
      end
      read(16'h1202, value);
      check(value == 0, $sformatf("both links after a clk_dp reset: %0d re-anchors", value));
      check_periods(mark + 1, played.size(), "both links after a clk_dp reset");
    end

    // both links lost in one outage and back three samples later: the
    // first request re-anchors and the other joins the pending schedule
    begin
      int count [2];
      logic [31:0] first;
      logic [31:0] join_index [2];
      int position;
      mark = played.size();
      link_on = '0;
      wait_samples(20);
      delay[0] = delay[0] + 3;
      delay[1] = delay[1] + 3;
      count[0] = requests[0];
      count[1] = requests[1];
      link_on = '1;
      wait (requests[0] > count[0] && requests[1] > count[1]);
      for (int link = 0; link < 2; link++)
        join_index[link] = request_history[link][count[link]] + 40;
      wait_samples(80);
      read(16'h1204, first);
      gap_join = first;
      position = find_played(first, mark);
      check(position > 0, $sformatf("both links back later: first index %h never played", first));
      if (position > 0) begin
        $display("both links back later: index %h status %b latency %.2f cycles, joins at %h and %h",
                 first, played[position].status, latency(position, delay[1] > delay[0] ? 1 : 0),
                 join_index[0], join_index[1]);
        check(played[position - 1].index == first - 18,
              $sformatf("both links back later: %h played before %h, expected %h", played[position - 1].index,
                        first, first - 18));
        check(latency(position, delay[1] > delay[0] ? 1 : 0) - latency_first <= 1.5 &&
              latency(position, delay[1] > delay[0] ? 1 : 0) - latency_first >= -1.5,
              $sformatf("both links back later: latency %.2f, %.2f before",
                        latency(position, delay[1] > delay[0] ? 1 : 0), latency_first));
        check(played[position].status[2:0] == 3'b001,
              $sformatf("both links back later: status %b at %h", played[position].status, first));
      end
      check(first == join_index[0] || first == join_index[1],
            $sformatf("both links back later: schedule from %h, joins at %h and %h", first,
                      join_index[0], join_index[1]));
      for (int link = 0; link < 2; link++) begin
        int joined_at;
        joined_at = first_joined(link, position < 0 ? mark : position);
        check(joined_at >= 0 && played[joined_at].index == later_index(join_index[link], first),
              $sformatf("both links back later: link %0d joined from %h, expected %h", link,
                        joined_at >= 0 ? played[joined_at].index : 0, later_index(join_index[link], first)));
        check(requests[link] == count[link] + 1,
              $sformatf("both links back later: link %0d made %0d requests, expected 1", link,
                        requests[link] - count[link]));
        read(16'h1005 + 16'(link * 256), value);
        check(value == 0, $sformatf("both links back later: %0d refusals of link %0d", value, link));
        read(16'h1004 + 16'(link * 256), value);
        check(value == 2, $sformatf("both links back later: %0d joins of link %0d", value, link));
      end
      read(16'h1202, value);
      check(value == 1, $sformatf("both links back later: %0d re-anchors", value));
      check_periods(position < 4 ? mark : position - 4, played.size(), "both links back later");
    end

    // power-up reset, A alone anchors provisionally, and B is measured while
    // that schedule is still pending: within the tolerance B joins it and
    // PROVISIONAL clears from its join index, beyond it B re-anchors once
    // after the schedule has started
    begin
      int count;
      logic [31:0] first;
      int position;
      bit later_b;
      later_b = delay[1] - delay[0] > 0;
      link_on = '0;
      wait_samples(20);
      @(posedge dp_clk);
      power_up_rst <= 1'b1;
      dp_rst <= 1'b1;
      repeat (5) @(posedge dp_clk);
      power_up_rst <= 1'b0;
      dp_rst <= 1'b0;
      wait_samples(4);
      mark = played.size();
      gap_join = 0;
      count = requests[0];
      link_on[0] = 1'b1;
      wait (requests[0] > count);
      join_a = request_history[0][count] + 40;
      wait_samples(14);
      count = requests[1];
      link_on[1] = 1'b1;
      wait (requests[1] > count);
      join_b = request_history[1][count] + 40;
      wait_samples(3);
      read(16'h1200, value);
      check(value[1:0] == 2'd3 && dut.provisional_next,
            $sformatf("B measured during the provisional start: ANCHOR_STATE %h, provisional %b, expected a provisional schedule pending",
                      value, dut.provisional_next));
      wait_samples(80);
      position = find_played(join_a, mark);
      check(position >= 0 && played[position].status == 5'b10100,
            $sformatf("provisional start: status %b at %h, expected 10100", position >= 0 ? played[position].status : 5'b0,
                      join_a));
      position = find_played(join_b, mark);
      check(position > 0 && played[position].status == {2'b11, 1'b0, 1'b0, later_b} &&
            played[position - 1].status[3] == 1'b0,
            $sformatf("B joins during the provisional start: status %b at %h, expected %b", position >= 0 ?
                      played[position].status : 5'b0, join_b, {2'b11, 1'b0, 1'b0, later_b}));
      if (position > 0) begin
        $display("B joins during the provisional start: index %h status %b latency %.2f cycles", join_b,
                 played[position].status, latency(position, later_b ? 1 : 0));
        check(latency(position, later_b ? 1 : 0) - reference_latency <= 1.5 &&
              latency(position, later_b ? 1 : 0) - reference_latency >= -1.5,
              $sformatf("B joins during the provisional start: latency %.2f, first schedule %.2f",
                        latency(position, later_b ? 1 : 0), reference_latency));
        check(!later_b || played[position - 1].status[2:0] == 3'b100,
              $sformatf("B joins during the provisional start: status %b before the re-anchor",
                        played[position - 1].status));
        check_periods(later_b ? position : find_played(join_a, mark), played.size(),
                      "B joins during the provisional start");
      end
      read(16'h1202, value);
      check(value == 32'(later_b), $sformatf("B joins during the provisional start: %0d re-anchors", value));
      read(16'h1105, value);
      check(value == 0, $sformatf("B joins during the provisional start: %0d refusals of B", value));
      check(requests[1] == count + 1, $sformatf("B joins during the provisional start: %0d requests of B",
                                                requests[1] - count));
      read(16'h1201, value);
      check(value[31] && $signed(value[15:0]) >= 24 * (delay[1] - delay[0]) - 2 &&
            $signed(value[15:0]) <= 24 * (delay[1] - delay[0]) + 2,
            $sformatf("B joins during the provisional start: skew %0d known %b, expected %0d",
                      $signed(value[15:0]), value[31], 24 * (delay[1] - delay[0])));
    end

    check(stray_pairs == 0, $sformatf("%0d pairs outside cycles 3 to 18 of a period", stray_pairs));
    check(sweeps[0] == 1 && sweeps[1] == 1,
          $sformatf("link A swept %0d and B %0d times, expected once each", sweeps[0], sweeps[1]));
    check(tap_of(0) == EXPECTED_TAP && tap_of(1) == EXPECTED_TAP,
          $sformatf("taps %0d and %0d at the end, expected %0d", tap_of(0), tap_of(1), EXPECTED_TAP));
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd700_000_000);
    $display("FAIL time limit");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
