module tb_timed_check;

  localparam int NUM_BEAMS   = 12;
  localparam int HORIZON     = 4194304;
  localparam int APPLY_LIMIT = 30;
  localparam int REPLY_LIMIT = 64;
  localparam int TONE_BITS   = 8;
  localparam int CALIBRATION = 0, ADAPTATION = 1;
  localparam int APPLY = 0, TONE = 1, HOLD = 2;
  localparam int GAIN_APPLY = 'h2040, GAIN_STATUS = 'h2041, GAIN_APPLIED = 'h2042;
  localparam int TONE_LENGTH = 'h20B1, TONE_START = 'h20B4, TONE_STATUS = 'h20B5;
  localparam int TONE_COUNT_A = 'h20B6, TONE_COUNT_B = 'h20B7;
  localparam int HOLD_CLEAR = 'h19;
  localparam logic [11:0] RAW_SAMPLE = 12'sd1000;

  localparam real DP_HALF = 5.086;

  logic clk_dp, clk_ctl;
  logic rst_dp, rst_ctl, rst_adaptation;

  // raw pair bus, shared by both units as at the top level
  logic        raw_valid;
  logic [3:0]  raw_pair;
  logic [31:0] raw_index;
  logic [47:0] raw_data;
  logic [1:0]  raw_delivered;

  logic        xb_valid;
  logic [3:0]  xb_pair;
  logic [31:0] xb_index;
  logic [63:0] xb_data;
  logic        gain_epoch;

  logic        cal_valid, cal_write;
  logic [15:0] cal_address;
  logic [31:0] cal_write_data;
  logic        cal_ready;
  logic [31:0] cal_read_data;
  logic [1:0]  cal_status;

  logic        ad_valid, ad_write;
  logic [15:0] ad_address;
  logic [31:0] ad_write_data;
  logic        ad_ready;
  logic [31:0] ad_read_data;
  logic [1:0]  ad_status;

  logic [5:0]       power_address;
  logic [31:0]      power_data;
  logic [1:0]       power_tag_valid;
  logic [1:0][22:0] power_tag_block;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BEAMS-1:0]       sh_write;
  logic [NUM_BEAMS-1:0][5:0]  sh_address;
  logic [NUM_BEAMS-1:0][35:0] sh_data;
  logic [NUM_BEAMS-1:0]       swap_request;
  logic [NUM_BEAMS-1:0][31:0] swap_index;
  logic [NUM_BEAMS-1:0][6:0]  ho_address;
  logic [5:0]                 adaptation_power_address;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [NUM_BEAMS-1:0] hold_state;
  logic                 hold_crossing_rst, hold_accept, hold_set;
  logic [31:0]          hold_index;
  logic [3:0]           hold_beam;
  logic                 hold_any;

  element_calibration calibration (
    .clk_dp, .rst_dp, .clk_ctl, .rst_ctl,
    .raw_valid, .raw_pair, .raw_index, .raw_data, .raw_delivered,
    .xb_valid, .xb_pair, .xb_index, .xb_data, .gain_epoch,
    .reg_valid(cal_valid), .reg_write(cal_write), .reg_address(cal_address),
    .reg_write_data(cal_write_data), .reg_ready(cal_ready), .reg_read_data(cal_read_data),
    .reg_status(cal_status),
    .power_address, .power_data, .power_tag_valid, .power_tag_block
  );

  // no engines: swaps and handovers never come
  weight_adaptation #(.NUM_BEAMS(NUM_BEAMS)) adaptation (
    .clk_ctl, .rst_ctl(rst_adaptation), .clk_dp, .rst_dp,
    .play_valid(raw_valid), .play_pair(raw_pair), .play_index(raw_index), .play_joined(2'b11),
    .reg_valid(ad_valid), .reg_write(ad_write), .reg_address(ad_address),
    .reg_write_data(ad_write_data), .reg_ready(ad_ready), .reg_read_data(ad_read_data),
    .reg_status(ad_status),
    .sh_write, .sh_address, .sh_data,
    .swap_request, .swap_index, .swap_response('0), .swap_late('0), .swap_refused('0), .swap_now('0),
    .ho_address, .ho_data('0), .symbol_done('0),
    .power_address(adaptation_power_address), .power_data(32'd0), .power_tag_valid(2'b00),
    .power_tag_block('0),
    .hold_state, .hold_dp_crossing_rst(hold_crossing_rst), .hold_dp_accept(hold_accept),
    .hold_dp_index(hold_index), .hold_dp_beam(hold_beam), .hold_dp_set(hold_set)
  );

  hold_view #(.NUM_BEAMS(NUM_BEAMS)) holds (
    .clk_dp, .crossing_rst(hold_crossing_rst),
    .play_valid(raw_valid), .play_pair(raw_pair), .play_index(raw_index),
    .command_accept(hold_accept), .command_index(hold_index),
    .command_beam(hold_beam), .command_set(hold_set),
    .hold_state, .hold_any
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", what);
    end
  endtask

  initial begin
    clk_dp = 1'b0;
    forever #(DP_HALF) clk_dp = ~clk_dp;
  end

  initial begin
    clk_ctl = 1'b0;
    #(3.1);
    forever #(2 * DP_HALF) clk_ctl = ~clk_ctl;
  end

  // One negedge of clk_dp a cycle: the registered outputs of the cycle are
  // read, then the raw pair bus of the cycle is driven. A sample starts at
  // next_start, which the trials move to place pair 0 against an arrival.
  int          cycle = 0;
  int          next_start = 200;
  int          last_start = -1000;
  int          pair = 16;
  logic [31:0] index = 32'hFFFF_FF00;
  logic [31:0] delivered_a_index = '0;
  logic [31:0] delivered_b_index = '0;
  bit          stopped = 0;

  int          arrival [3] = '{-1, -1, -1};
  int          start_log [logic [31:0]];
  bit          epoch_log [logic [31:0]];
  logic [15:0] first_log [logic [31:0]];
  logic [15:0] last_log  [logic [31:0]];
  logic [NUM_BEAMS-1:0] view_log [logic [31:0]];
  bit          any_log   [logic [31:0]];

  always @(negedge clk_dp) begin
    cycle++;

    if (calibration.apply_check.arrived)
      arrival[APPLY] = cycle;
    if (calibration.tone_check.arrived)
      arrival[TONE] = cycle;
    if (adaptation.hold_check.arrived)
      arrival[HOLD] = cycle;

    if (xb_valid && xb_pair == 4'd0)
      first_log[xb_index] = xb_data[63:48];
    if (xb_valid && xb_pair == 4'd15)
      last_log[xb_index] = xb_data[63:48];

    if (!stopped && cycle >= next_start) begin
      index++;
      pair       = 0;
      last_start = cycle;
      next_start = cycle + 24;
      start_log[index] = cycle;
    end else if (pair < 16)
      pair++;

    // GAIN_EPOCH and HOLD_ANY of a sample are taken with pair 2, as the
    // output link does
    if (pair == 2) begin
      epoch_log[index] = gain_epoch;
      view_log[index]  = holds.hold_now;
      any_log[index]   = hold_any;
    end

    if (pair < 16) begin
      raw_valid     = 1'b1;
      raw_pair      = 4'(pair);
      raw_index     = index;
      raw_data      = pair == 0 || pair == 15 ? {RAW_SAMPLE, 12'd0, 24'd0} : '0;
      raw_delivered = {index == delivered_a_index, index == delivered_b_index};
    end else begin
      raw_valid     = 1'b0;
      raw_pair      = 4'($urandom);
      raw_index     = $urandom;
      raw_data      = {$urandom, 16'($urandom)};
      raw_delivered = 2'($urandom);
    end
  end

  // register bus of either unit, answer time in clk_ctl cycles
  task automatic access(input int unit, input bit write, input int address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [1:0] status, output int waited);
    if (unit == CALIBRATION) begin
      {cal_valid, cal_write, cal_address, cal_write_data} = {1'b1, write, 16'(address), data};
      waited = 0;
      do begin
        @(negedge clk_ctl);
        waited++;
      end while (!cal_ready && waited <= 200);
      read_data = cal_read_data;
      status    = cal_status;
      cal_valid = 1'b0;
      check(cal_ready, $sformatf("register %h no answer", address));
    end else begin
      {ad_valid, ad_write, ad_address, ad_write_data} = {1'b1, write, 16'(address), data};
      waited = 0;
      do begin
        @(negedge clk_ctl);
        waited++;
      end while (!ad_ready && waited <= 200);
      read_data = ad_read_data;
      status    = ad_status;
      ad_valid  = 1'b0;
      check(ad_ready, $sformatf("register %h no answer", address));
    end
    check(waited <= REPLY_LIMIT, $sformatf("register %h answered after %0d cycles", address, waited));
    @(negedge clk_ctl);
  endtask

  task automatic write_register(input int unit, input int address, input logic [31:0] data,
                                input logic [1:0] expected);
    logic [31:0] value;
    logic [1:0]  status;
    int          waited;
    access(unit, 1'b1, address, data, value, status, waited);
    check(status == expected, $sformatf("write %h status %0d, expected %0d", address, status, expected));
  endtask

  task automatic read_register(input int unit, input int address, output logic [31:0] value);
    logic [1:0] status;
    int         waited;
    access(unit, 1'b0, address, '0, value, status, waited);
    check(status == 2'd0, $sformatf("read %h status %0d", address, status));
  endtask

  task automatic wait_index(input logic [31:0] target);
    while ($signed(index - target) < 0)
      @(negedge clk_ctl);
  endtask

  // index of the last pair 0 on the raw bus up to a cycle
  function automatic logic [31:0] played_at(input int at);
    logic [31:0] k;
    k = index;
    while (start_log.exists(k) && start_log[k] > at)
      k--;
    return k;
  endfunction

  // A trial places pair 0 of sample n - 1 p cycles before the command
  // reaches clk_dp, using the latency measured on the kind's first command.
  // The outcome is then judged from the arrival actually seen.
  int latency [3] = '{0, 0, 0};
  bit covered [3][24];
  int longest [3] = '{0, 0, 0};
  int accepted_count [3] = '{0, 0, 0};
  int late_count [3] = '{0, 0, 0};

  task automatic trial(input int kind, input int p, input int address,
                       output logic [31:0] n, output logic [1:0] status, output logic [31:0] now,
                       output int phase);
    int          issue, start, waited, unit;
    logic [31:0] value;

    unit = kind == HOLD ? ADAPTATION : CALIBRATION;
    if (latency[kind] == 0)
      n = index + 4;
    else begin
      // planned just after a pair 0: the next one is moved so that the
      // command, issued on a clk_ctl edge, arrives p cycles after it
      wait (pair == 1);
      @(negedge clk_ctl);
      start = last_start + 24;
      while (start < cycle + 2 || start < cycle + latency[kind] - p || (start - latency[kind] + p - cycle) % 2 != 0)
        start++;
      next_start = start;
      n = index + 2;
      while (cycle < start - latency[kind] + p)
        @(negedge clk_ctl);
    end
    if (kind == TONE) begin
      delivered_a_index = n;
      delivered_b_index = n + (1 << TONE_BITS);
    end

    issue = cycle;
    arrival[kind] = -1;
    access(unit, 1'b1, address, n, value, status, waited);
    now = value;
    if (kind == APPLY)
      check(waited <= APPLY_LIMIT, $sformatf("GAIN_APPLY answered after %0d cycles", waited));
    if (waited > longest[kind])
      longest[kind] = waited;
    check(arrival[kind] > 0, $sformatf("kind %0d: no arrival seen", kind));
    if (latency[kind] == 0 && arrival[kind] > 0)
      latency[kind] = arrival[kind] - issue;
    phase = arrival[kind] - start_log[played_at(arrival[kind])];
    if (played_at(arrival[kind]) == n - 1 && phase >= 0 && phase < 24)
      covered[kind][phase] = 1;

    // now is the last sample whose pair 0 was played up to the cycle after
    // the arrival, and the check follows from it
    check(status == 2'd0 || status == 2'd2, $sformatf("kind %0d n %h status %0d", kind, n, status));
    check(now == played_at(arrival[kind] + 1),
          $sformatf("kind %0d n %h phase %0d: now %h, expected %h", kind, n, phase, now,
                    played_at(arrival[kind] + 1)));
    check((status == 2'd0) == (n - now >= 1 && n - now <= HORIZON),
          $sformatf("kind %0d n %h phase %0d: status %0d with now %h", kind, n, phase, status, now));
    if (status == 2'd0)
      accepted_count[kind]++;
    else
      late_count[kind]++;
  endtask

  // expected corrected sample, x = round(a g / 2^13)
  function automatic logic [15:0] corrected(input int gain);
    return 16'((int'(RAW_SAMPLE) * gain + 4096) >>> 13);
  endfunction

  int live_gain = 32768;
  int applied = 0;

  task automatic apply_trial(input int p);
    logic [31:0] n, now, value;
    logic [1:0]  status;
    int          phase, gain;

    gain = live_gain == 32768 ? 16384 : 32768;
    write_register(CALIBRATION, 'h2000, 32'(gain), 2'd0);
    write_register(CALIBRATION, 'h201E, 32'(gain), 2'd0);
    trial(APPLY, p, GAIN_APPLY, n, status, now, phase);
    wait_index(n + 2);
    repeat (4) @(negedge clk_ctl);
    if (status == 2'd0) begin
      applied++;
      live_gain = gain;
      check(epoch_log[n] != epoch_log[n - 1] && epoch_log[n + 1] == epoch_log[n],
            $sformatf("apply at %h phase %0d: GAIN_EPOCH %b %b %b around n", n, phase,
                      epoch_log[n - 1], epoch_log[n], epoch_log[n + 1]));
      check(last_log[n - 1] == corrected(gain == 32768 ? 16384 : 32768) && first_log[n] == corrected(gain),
            $sformatf("apply at %h phase %0d: x %h at pair 15 of n - 1 and %h at pair 0 of n, expected %h and %h",
                      n, phase, last_log[n - 1], first_log[n], corrected(gain == 32768 ? 16384 : 32768),
                      corrected(gain)));
    end else
      check(epoch_log[n] == epoch_log[n - 1] && epoch_log[n + 1] == epoch_log[n],
            $sformatf("late apply at %h phase %0d changed GAIN_EPOCH", n, phase));
    read_register(CALIBRATION, GAIN_STATUS, value);
    check(value == 0, $sformatf("apply at %h phase %0d status %0d: GAIN_STATUS %0d after n + 1", n, phase,
                                status, value));
    read_register(CALIBRATION, GAIN_APPLIED, value);
    check(value == 32'(applied), $sformatf("GAIN_APPLIED %0d, expected %0d", value, applied));
  endtask

  task automatic tone_trial(input int p);
    logic [31:0] n, now, value;
    logic [1:0]  status;
    int          phase;

    trial(TONE, p, TONE_START, n, status, now, phase);
    if (status != 2'd0)
      return;
    wait_index(n + (1 << TONE_BITS) + 2);
    do
      read_register(CALIBRATION, TONE_STATUS, value);
    while (value[0]);
    read_register(CALIBRATION, TONE_COUNT_A, value);
    check(value == 1, $sformatf("window at %h phase %0d: TONE_COUNT_A %0d, expected 1", n, phase, value));
    read_register(CALIBRATION, TONE_COUNT_B, value);
    check(value == 0, $sformatf("window at %h phase %0d: TONE_COUNT_B %0d, expected 0", n, phase, value));
  endtask

  logic [NUM_BEAMS-1:0] expected_view;

  task automatic hold_trial(input int p, input int beam);
    logic [31:0] n, now;
    logic [1:0]  status;
    int          phase;

    trial(HOLD, p, 'h8000 + 'h100 * beam + HOLD_CLEAR, n, status, now, phase);
    wait_index(n + 2);
    repeat (4) @(negedge clk_ctl);
    check(view_log[n - 1][beam] == expected_view[beam] && view_log[n][beam] == (status != 2'd0 && expected_view[beam])
          && view_log[n + 1][beam] == view_log[n][beam],
          $sformatf("HOLD_CLEAR of beam %0d at %h phase %0d status %0d: view %b %b %b around n", beam, n, phase,
                    status, view_log[n - 1][beam], view_log[n][beam], view_log[n + 1][beam]));
    if (status == 2'd0)
      expected_view[beam] = 1'b0;
    for (int k = -1; k <= 1; k++)
      check(any_log[n + k] == |view_log[n + k] && (k == -1 || view_log[n + k] == expected_view),
            $sformatf("HOLD_ANY %b with view %b at n + (%0d) of beam %0d", any_log[n + k], view_log[n + k], k, beam));
  endtask

  initial begin
    rst_dp = 1'b1;
    rst_ctl = 1'b1;
    rst_adaptation = 1'b1;
    {cal_valid, cal_write, cal_address, cal_write_data} = '0;
    {ad_valid, ad_write, ad_address, ad_write_data} = '0;
    power_address = '0;
    repeat (40) @(negedge clk_dp);
    rst_dp = 1'b0;
    repeat (20) @(negedge clk_ctl);
    rst_ctl = 1'b0;
    rst_adaptation = 1'b0;
    repeat (1500) @(negedge clk_ctl);

    // Sweeps of one command each: pair 0 of n comes 24 - p cycles after the
    // arrival, from 24 cycles after it to 2 cycles before it, so both
    // outcomes and their boundary are met. The first command of each sweep
    // measures the latency.

    // HOLD_CLEAR, each beam once between clk_ctl resets of the unit
    for (int round = 0; round < 3; round++) begin
      expected_view = '1;
      for (int beam = 0; beam < NUM_BEAMS; beam++)
        hold_trial(26 - (round * NUM_BEAMS + beam + 26) % 27, beam);
      rst_adaptation = 1'b1;
      repeat (8) @(negedge clk_ctl);
      rst_adaptation = 1'b0;
      repeat (1500) @(negedge clk_ctl);
    end

    // TONE_START with L = 256, link A delivered only at n and link B only
    // at n + L, so a window of n to n + L - 1 counts 1 and 0
    write_register(CALIBRATION, TONE_LENGTH, TONE_BITS, 2'd0);
    for (int p = 27; p >= 0; p--)
      tone_trial(p % 27);

    // GAIN_APPLY, every phase twice
    for (int p = 54; p >= 0; p--)
      apply_trial(p % 27);

    for (int kind = 0; kind < 3; kind++) begin
      int missing;
      missing = 0;
      for (int p = 0; p < 24; p++)
        missing += int'(!covered[kind][p]);
      $display("kind %0d: latency %0d clk_dp cycles, %0d accepted, %0d late, longest answer %0d clk_ctl cycles, %0d phases not met",
               kind, latency[kind], accepted_count[kind], late_count[kind], longest[kind], missing);
      check(missing == 0, $sformatf("kind %0d: %0d arrival phases not met", kind, missing));
    end
    stopped = 1;
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(40ms);
    $display("FAIL time-out");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
