`timescale 1ps/1ps

// The Ethernet host cannot put a request into a chosen clk_ctl cycle, so
// this probe forces the register bus while the host waits on an A line. It
// takes pair 0 of the raw pair bus from inside the image only to place the
// requests, and checks answers, register reads and the frames at the pins.
module tb_timed_sweep (
  input        clk_dp,
  input        raw_valid,
  input  [3:0] raw_pair,
  input [31:0] raw_index,
  input        clk_ctl,
  input        host_ready,
  input  [1:0] host_status,
  input [31:0] host_read_data
);
  import tb_pkg::*;

  localparam logic [15:0] GAIN_I = 16'h2000;
  localparam logic [15:0] GAIN_APPLY = 16'h2040;
  localparam logic [15:0] GAIN_STATUS = 16'h2041;
  localparam logic [15:0] GAIN_APPLIED = 16'h2042;
  localparam logic [15:0] TONE_FREQ = 16'h20B0;
  localparam logic [15:0] TONE_LENGTH = 16'h20B1;
  localparam logic [15:0] TONE_LEVEL = 16'h20B2;
  localparam logic [15:0] TONE_DELAY = 16'h20B3;
  localparam logic [15:0] TONE_START = 16'h20B4;
  localparam logic [15:0] TONE_STATUS = 16'h20B5;
  localparam logic [15:0] TONE_COUNT_A = 16'h20B6;
  localparam logic [15:0] TONE_COUNT_B = 16'h20B7;
  localparam logic [15:0] TONE_UPDATED = 16'h20B8;
  localparam logic [15:0] TONE_APPLY = 16'h20B9;
  localparam logic [15:0] TONE_WINDOWS = 16'h20BC;
  localparam logic [15:0] TONE_PARTIAL = 16'h20BD;
  localparam logic [15:0] BEAM_BASE = 16'h8000;
  localparam logic [7:0]  HOLD_SET = 8'h18;
  localparam logic [7:0]  HOLD_CLEAR = 8'h19;
  localparam logic [7:0]  BEAM_STATUS = 8'h20;
  localparam int          OFFSETS = 13;

  string       kind = "";
  logic [31:0] start_index;
  logic [31:0] end_index;
  int          offset_count = 0;
  logic [23:0] tone_frequency = 24'h0;
  int          tone_length = 8;
  int          tone_level = 4096;
  int          tone_delay = 1024;
  int          phase_parity = -1;

  // the sweep gives up once the sample in play reaches end_index
  bit          overdue = 1'b0;
  logic [31:0] played = 32'h0;

  function automatic bit at_or_after(input logic [31:0] index, input logic [31:0] limit);
    return $signed(index - limit) >= 0;
  endfunction

  task automatic next_sample();
    bit seen;
    seen = 1'b0;
    while (!seen) begin
      @(posedge clk_dp);
      #1;
      seen = raw_valid === 1'b1 && raw_pair === 4'd0;
    end
    played = raw_index;
    if (at_or_after(played, end_index))
      overdue = 1'b1;
  endtask

  task automatic samples(input int count);
    for (int n = 0; n < count && !overdue; n++)
      next_sample();
  endtask

  task automatic until_sample(input logic [31:0] index);
    while (!overdue && !at_or_after(played, index))
      next_sample();
  endtask

  // The phase of a command is the clk_dp cycle in which it reaches its unit's
  // timed command check, counted from the cycle of the check's start strobe
  // (pair 0 of the sample in play) as 0. The clk_ctl edge that sends it
  // either meets a clk_dp edge or falls half a clk_dp cycle from one, as the
  // links' start times decide, so a run reaches one parity. The PLL model
  // puts about one clk_ctl edge in twenty a picosecond ahead of its clk_dp
  // edge, and the crossing's toggle is then taken a cycle early, so the
  // phase is measured at the check rather than inferred from the offset.
  localparam int PERIOD_CYCLES = 24;
  logic [31:0] in_play = 32'h0;
  longint      dp_cycle = 0;
  longint      strobe_cycle [0:2];
  int          arrival_phase [0:2];
  int          arrivals [0:2];
  logic [2:0]  check_strobe;
  logic [2:0]  check_arrived;

  assign check_strobe = {tb_top.dut.adaptation.hold_check.dp_start, tb_top.dut.calibration.tone_check.dp_start,
                         tb_top.dut.calibration.apply_check.dp_start};
  assign check_arrived = {tb_top.dut.adaptation.hold_check.arrived, tb_top.dut.calibration.tone_check.arrived,
                          tb_top.dut.calibration.apply_check.arrived};

  initial
    for (int unit = 0; unit < 3; unit++) begin
      strobe_cycle[unit] = 0;
      arrival_phase[unit] = -1;
      arrivals[unit] = 0;
    end

  always @(posedge clk_dp) begin
    if (raw_valid === 1'b1 && raw_pair === 4'd0)
      in_play <= raw_index;
    for (int unit = 0; unit < 3; unit++) begin
      if (check_strobe[unit] === 1'b1)
        strobe_cycle[unit] = dp_cycle;
      if (check_arrived[unit] === 1'b1) begin
        arrival_phase[unit] = int'(dp_cycle - strobe_cycle[unit]);
        arrivals[unit]++;
      end
    end
    dp_cycle++;
  end

  // One bus transfer, held until reg_ready as the bus requires. The bus
  // master's own registers are the forced signals, so it sees the transfer
  // as its own: its response push is held off, and the request is forced
  // low for a cycle before the release, because a released register keeps
  // the forced value until the master next writes it.
  logic        drive_write;
  logic [15:0] drive_address;
  logic [31:0] drive_data;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    if (tb_top.dut.host_valid !== 1'b0)
      fail(KIND_TIMED, $sformatf("host port not idle at the sweep's access to %04x", address));
    drive_write = write;
    drive_address = address;
    drive_data = data;
    force tb_top.dut.host_port.core.ctl_response_push = 1'b0;
    force tb_top.dut.host_valid = 1'b1;
    force tb_top.dut.host_write = drive_write;
    force tb_top.dut.host_address = drive_address;
    force tb_top.dut.host_write_data = drive_data;
    cycles = 0;
    do begin
      @(posedge clk_ctl);
      #1;
      cycles++;
    end while (host_ready !== 1'b1 && cycles < 200);
    answer_status = host_status;
    answer_data = host_read_data;
    if (host_ready !== 1'b1) begin
      fail(KIND_TIMED, $sformatf("no answer to the sweep's access to %04x", address));
      answer_status = 2'd3;
    end
    force tb_top.dut.host_valid = 1'b0;
    @(posedge clk_ctl);
    #1;
    release tb_top.dut.host_valid;
    release tb_top.dut.host_write;
    release tb_top.dut.host_address;
    release tb_top.dut.host_write_data;
    release tb_top.dut.host_port.core.ctl_response_push;
  endtask

  task automatic read(input logic [15:0] address);
    bus(1'b0, address, 32'h0);
    check(KIND_TIMED, answer_status == 2'd0,
          $sformatf("read of %04x in the sweep answered with status %0d", address, answer_status));
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    bus(1'b1, address, data);
    check(KIND_TIMED, answer_status == 2'd0,
          $sformatf("write of %08x to %04x in the sweep answered with status %0d", data, address, answer_status));
  endtask

  // Where a command put on the bus offset clk_ctl cycles after a pair 0 is
  // checked is measured first, with commands naming the sample in play,
  // which are refused as late and carry now. Thirteen offsets span more
  // than a sample period, so the sample checked steps by one between two
  // neighbouring offsets, and the offset before the step arrives last in
  // its sample. The sweep then names now + 1 at every offset, from the
  // latest arrival in the period to the earliest.
  logic [31:0] command_index;
  logic [31:0] command_now;
  logic [1:0]  command_status;
  int          command_phase;
  int          lead [0:OFFSETS-1];
  bit          selected [0:OFFSETS-1];
  int          order [0:OFFSETS-1];
  int          order_count = 0;
  int          latest_offset = -1;

  task automatic put_at(input logic [15:0] address, input int offset);
    int unit;
    int earlier;
    unit = address == GAIN_APPLY ? 0 : address == TONE_START ? 1 : 2;
    repeat (offset + 1) begin
      @(posedge clk_ctl);
      #1;
    end
    earlier = arrivals[unit];
    bus(1'b1, address, command_index);
    command_status = answer_status;
    command_now = answer_data;
    command_phase = arrival_phase[unit];
    if (arrivals[unit] != earlier + 1 || command_phase < 0 || command_phase >= PERIOD_CYCLES) begin
      fail(KIND_TIMED, $sformatf("write of %08x to %04x: %0d arrivals at its timed command check, at %0d cycles after the strobe, one within a sample period expected",
                                 command_index, address, arrivals[unit] - earlier, command_phase));
      command_phase = 0;
    end
  endtask

  // Offset o normally reaches phase 2 o + phase_shift, which the
  // measurement finds by a vote over its offsets. A phase of the run's
  // parity that the planned offsets missed through an early capture is
  // tried again at its offset. The rounding of the clock models' edges
  // repeats every eight samples, and so does the early capture, so each
  // retry starts an odd number of samples later.
  localparam int RETRIES = 3;
  int          retries = RETRIES;
  int          retry_delay = 0;
  int          phase_shift = 0;
  int          shift_votes [0:PERIOD_CYCLES-1];

  function automatic int offset_for(input int phase);
    return ((phase - phase_shift + PERIOD_CYCLES) % PERIOD_CYCLES) / 2;
  endfunction

  task automatic measure(input logic [15:0] address, input string name);
    int steps;
    steps = 0;
    latest_offset = -1;
    for (int shift = 0; shift < PERIOD_CYCLES; shift++)
      shift_votes[shift] = 0;
    for (int offset = 0; offset < OFFSETS && !overdue; offset++) begin
      next_sample();
      command_index = played;
      put_at(address, offset);
      shift_votes[(command_phase - 2 * (offset % (PERIOD_CYCLES / 2)) + PERIOD_CYCLES) % PERIOD_CYCLES]++;
      lead[offset] = int'(command_now - command_index);
      $display("%0t ps: sweep %s offset %0d phase %0d naming the sample in play %08x: status %0d, now %08x", $time,
               name, offset, command_phase, command_index, command_status, command_now);
      check(KIND_TIMED, command_status == 2'd2 && lead[offset] >= 0 && lead[offset] < 8,
            $sformatf("%s naming the sample in play %08x answered with status %0d and now %08x, status 2 and now at most 7 samples later expected",
                      name, command_index, command_status, command_now));
      if (offset > 0 && lead[offset] == lead[offset - 1] + 1) begin
        latest_offset = offset - 1;
        steps++;
      end else if (offset > 0 && lead[offset] != lead[offset - 1])
        steps += 2;
    end
    check(KIND_TIMED, steps == 1,
          $sformatf("%s: the sample in which a command is checked did not step exactly once over %0d successive clk_ctl cycles, so the sweep cannot place the latest arrival",
                    name, OFFSETS));
    phase_shift = -1;
    for (int shift = phase_parity; shift < PERIOD_CYCLES && phase_shift < 0; shift += 2)
      if (shift_votes[shift] > OFFSETS / 2)
        phase_shift = shift;
    check(KIND_TIMED, phase_shift >= 0,
          $sformatf("%s: no phase of the run's parity (%s) is taken by most offsets of the measurement, so the links' start times give the other parity",
                    name, either(phase_parity == 1, "odd", "even")));
    // with no shift of the run's parity a retry cannot reach a missed phase
    retries = phase_shift < 0 ? 0 : RETRIES;
    if (phase_shift < 0)
      phase_shift = phase_parity;
    if (latest_offset < 0)
      latest_offset = OFFSETS - 1;
    order_count = 0;
    for (int offset = latest_offset; offset >= 0; offset--)
      if (selected[offset])
        order[order_count++] = offset;
    for (int offset = OFFSETS - 1; offset > latest_offset; offset--)
      if (selected[offset])
        order[order_count++] = offset;
  endtask

  task automatic timed_at(input logic [15:0] address, input int offset);
    samples(retry_delay);
    next_sample();
    command_index = played + 32'd1 + 32'(lead[offset]);
    put_at(address, offset);
  endtask

  task automatic timed_ahead(input logic [15:0] address, input int ahead);
    next_sample();
    command_index = played + 32'(ahead);
    bus(1'b1, address, command_index);
    command_status = answer_status;
    command_now = answer_data;
  endtask

  // outcome of every command kind at every offset, and the phases reached
  int outcome [0:3][0:OFFSETS-1];
  bit reached [0:3][0:PERIOD_CYCLES-1];
  localparam int NOT_SENT = -1, ACCEPTED_EARLY = 0, ACCEPTED_LAST = 1, LATE_FIRST = 2, LATE_LATER = 3, REFUSED = 4;

  // Status 0 carries now with n - now in 1 to 4,194,304, status 2 now at or
  // after n, and no other status is expected
  bit accepted;

  task automatic judge(input int slot, input int offset, input string name);
    logic [31:0] ahead;
    ahead = command_index - command_now;
    accepted = 1'b0;
    reached[slot][command_phase] = 1'b1;
    $display("%0t ps: sweep %s offset %0d phase %0d: n %08x, status %0d, now %08x", $time, name, offset,
             command_phase, command_index, command_status, command_now);
    if (command_status == 2'd0) begin
      check(KIND_TIMED, ahead != 0 && ahead <= 32'd4194304,
            $sformatf("%s naming n = %08x accepted with now = %08x", name, command_index, command_now));
      outcome[slot][offset] = ahead == 32'd1 ? ACCEPTED_LAST : ACCEPTED_EARLY;
      accepted = 1'b1;
    end else if (command_status == 2'd2) begin
      check(KIND_TIMED, $signed(ahead) <= 0,
            $sformatf("%s naming n = %08x refused as late with now = %08x, before sample n", name, command_index,
                      command_now));
      outcome[slot][offset] = ahead == 32'd0 ? LATE_FIRST : LATE_LATER;
    end else begin
      fail(KIND_TIMED, $sformatf("%s naming n = %08x at clk_ctl offset %0d answered with status %0d, 0 or 2 expected%s",
                                 name, command_index, offset, command_status,
                                 either(command_status == 2'd1 && slot <= 1,
                                        " (an apply is still pending, but the swap must end the pending state, Calibration, Gain banks)",
                                        "")));
      outcome[slot][offset] = REFUSED;
    end
  endtask

  // Each run declares the parity of the phases that it must reach, so that
  // one run of each parity places the command in every clk_dp cycle of the
  // period. Phases of the other parity, reached by a toggle taken a cycle
  // early, are listed but not required.
  task automatic check_phases(input int slot, input string name);
    string missing;
    string seen;
    missing = "";
    seen = "";
    for (int phase = 0; phase < PERIOD_CYCLES; phase++) begin
      if (reached[slot][phase])
        seen = {seen, $sformatf(" %0d", phase)};
      else if (phase % 2 == phase_parity)
        missing = {missing, $sformatf(" %0d", phase)};
    end
    $display("%0t ps: sweep %s reached the clk_dp phases%s", $time, name, seen);
    check(KIND_TIMED, missing == "",
          $sformatf("%s: the %s clk_dp phases%s after the check's strobe were not reached with n = now + 1, every %s phase must be",
                    name, either(phase_parity == 1, "odd", "even"), missing, either(phase_parity == 1, "odd", "even")));
  endtask

  // the offset that arrives last in its sample must have been sent with
  // n = now + 1 and answered under the rule
  task automatic check_latest(input int slot, input string name);
    check(KIND_TIMED, outcome[slot][latest_offset] == ACCEPTED_LAST || outcome[slot][latest_offset] == LATE_FIRST,
          $sformatf("%s: the command arriving last in its sample (clk_ctl offset %0d) was not answered with status 0 and now = n - 1 or status 2 and now = n, so the critical phase was not reached",
                    name, latest_offset));
  endtask

  // beam frames n - 1 to n + 1 at the pins, waited for up to 64 samples
  bit          frame_ok;
  logic [7:0]  frame_status [0:2];
  bit          frame_quiet [0:2];

  task automatic frames_around(input logic [31:0] n);
    logic [31:0] index;
    logic [23:0] last;
    int waited;
    last = 24'(n + 32'd1);
    waited = 0;
    while (pin_index[last[11:0]] !== last && waited < 64 && !overdue) begin
      next_sample();
      waited++;
    end
    // the frame after n + 1 makes sure that n + 1 itself was stored
    next_sample();
    frame_ok = 1'b1;
    for (int k = 0; k < 3; k++) begin
      index = n - 32'd1 + 32'(k);
      if (pin_index[index[11:0]] !== index[23:0] || pin_good[index[11:0]] !== 1'b1) begin
        frame_ok = 1'b0;
        fail(KIND_TIMED, $sformatf("beam frame %06x not received with a good CRC", index[23:0]));
      end
      frame_status[k] = pin_status[index[11:0]];
      frame_quiet[k] = pin_quiet[index[11:0]];
    end
  endtask

  // a conditional between string literals pads the shorter one
  function automatic string either(input bit choice, input string first, input string second);
    if (choice)
      return first;
    return second;
  endfunction

  function automatic string gains_name(input bit quiet);
    return either(quiet, "zero", "unity");
  endfunction

  // GAIN_APPLY: the staged gains alternate between zero and unity, so
  // every beam word of a frame is zero exactly under zero gains
  task automatic gain_step(input int offset, inout bit zero);
    logic [31:0] applied;
    for (int input_number = 0; input_number < 32; input_number++)
      write(GAIN_I + 16'(2 * input_number), zero ? 32'h0 : 32'h8000);
    read(GAIN_APPLIED);
    applied = answer_data;
    timed_at(GAIN_APPLY, offset);
    judge(0, offset, "GAIN_APPLY");

    // the swap at the start of sample n is reported within a few cycles
    until_sample(command_index + 32'd2);
    read(GAIN_STATUS);
    if (accepted)
      check(KIND_TIMED, answer_data == 32'h0,
            $sformatf("GAIN_STATUS %0d after sample n = %08x of an apply accepted with now = %08x: the swap must end the pending state (Calibration, Gain banks)",
                      answer_data, command_index, command_now));
    read(GAIN_APPLIED);
    check(KIND_TIMED, answer_data == applied + (accepted ? 32'd1 : 32'd0),
          $sformatf("GAIN_APPLIED %0d after sample n = %08x, %0d expected", answer_data, command_index,
                    applied + (accepted ? 32'd1 : 32'd0)));

    frames_around(command_index);
    if (frame_ok && accepted)
      check(KIND_TIMED, frame_status[1][2] != frame_status[0][2] && frame_status[2][2] == frame_status[1][2]
                        && frame_quiet[1] == zero && frame_quiet[2] == zero && frame_quiet[0] != zero,
            $sformatf("GAIN_APPLY n = %08x accepted at clk_ctl offset %0d with now = %08x: GAIN_EPOCH %0d %0d %0d and %s, %s, %s gains in frames n - 1, n, n + 1; every pair of sample n must be corrected with the new %s gains (Register bus, Timed commands; Calibration, Gain banks)",
                      command_index, offset, command_now, frame_status[0][2], frame_status[1][2],
                      frame_status[2][2], gains_name(frame_quiet[0]), gains_name(frame_quiet[1]),
                      gains_name(frame_quiet[2]), gains_name(zero)));
    else if (frame_ok)
      check(KIND_TIMED, frame_status[1][2] == frame_status[0][2] && frame_status[2][2] == frame_status[1][2]
                        && frame_quiet[1] == frame_quiet[0] && frame_quiet[2] == frame_quiet[0],
            $sformatf("GAIN_APPLY n = %08x refused: GAIN_EPOCH or gains changed in frames n - 1 to n + 1",
                      command_index));
    if (accepted)
      zero = !zero;
  endtask

  task automatic sweep_gain();
    bit zero;
    zero = 1'b1;
    measure(GAIN_APPLY, "GAIN_APPLY");
    for (int step = 0; step < order_count && !overdue; step++)
      gain_step(order[step], zero);
    for (int phase = phase_parity; phase < PERIOD_CYCLES; phase += 2)
      for (int attempt = 0; attempt < retries && !reached[0][phase] && !overdue; attempt++) begin
        retry_delay = 2 * attempt + 1;
        gain_step(offset_for(phase), zero);
        retry_delay = 0;
      end

    // later commands are accepted again
    if (!overdue) begin
      timed_ahead(GAIN_APPLY, 8);
      check(KIND_TIMED, answer_status == 2'd0,
            $sformatf("GAIN_APPLY n = %08x after the sweep answered with status %0d, 0 expected (Calibration, Gain banks: the swap ends the pending state)",
                      command_index, answer_status));
      until_sample(command_index + 32'd2);
      timed_ahead(TONE_START, 8);
      check(KIND_TIMED, answer_status == 2'd0,
            $sformatf("TONE_START n = %08x after the sweep answered with status %0d, 0 expected (Calibration, Gain banks: the swap ends the pending state)",
                      command_index, answer_status));
    end
    check_latest(0, "GAIN_APPLY");
    check_phases(0, "GAIN_APPLY");
  endtask

  task automatic poll_until(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input int limit, input string what);
    int polls;
    polls = 0;
    read(address);
    while ((answer_data & mask) != value && polls < limit && !overdue) begin
      samples(4);
      read(address);
      polls++;
    end
    check(KIND_TIMED, (answer_data & mask) == value,
          $sformatf("%s: %04x reads %08x after %0d polls", what, address, answer_data, polls));
  endtask

  // The apply of a window's solved gains at a = n + L + TONE_DELAY. With
  // TONE_DELAY 1 it is late and leaves them staged. Otherwise the solve ends
  // well before a, so BUSY clears while the apply is pending, and the swap
  // at a ends it and shows in GAIN_EPOCH from frame a on.
  task automatic solved_apply(input logic [31:0] start, input logic [31:0] apply_index, input logic [31:0] applied,
                              input int offset);
    logic [31:0] seen;
    if (tone_delay == 1) begin
      read(GAIN_STATUS);
      check(KIND_TIMED, answer_data == 32'h0,
            $sformatf("TONE_START n = %08x: GAIN_STATUS %0d after the late apply of the solved gains, which leaves them staged (Calibration, Gain solve)",
                      start, answer_data));
      read(GAIN_APPLIED);
      check(KIND_TIMED, answer_data == applied,
            $sformatf("TONE_START n = %08x: GAIN_APPLIED went from %0d to %0d after the late apply of the solved gains",
                      start, applied, answer_data));
      return;
    end

    read(GAIN_STATUS);
    seen = in_play;
    check(KIND_TIMED, $signed(seen - apply_index + 32'd1) < 0,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d: BUSY read clear only with sample %08x in play, a = %08x; BUSY covers the armed, open and solving window, and the solve of L = %0d samples ends well within TONE_DELAY %0d (Calibration, Gain solve)",
                    start, offset, seen, apply_index, 1 << tone_length, tone_delay));
    if ($signed(seen - apply_index + 32'd1) < 0)
      check(KIND_TIMED, answer_data == 32'h1,
            $sformatf("TONE_START n = %08x: GAIN_STATUS %0d with sample %08x in play, before a = %08x; the accepted apply of the solved gains is pending until sample a (GAIN_STATUS; Calibration, Gain solve)",
                      start, answer_data, seen, apply_index));

    until_sample(apply_index + 32'd2);
    read(GAIN_STATUS);
    check(KIND_TIMED, answer_data == 32'h0,
          $sformatf("TONE_START n = %08x: GAIN_STATUS %0d once sample a + 2 = %08x is in play; the swap at a ends the pending state (Calibration, Gain banks)",
                    start, answer_data, apply_index + 32'd2));
    read(GAIN_APPLIED);
    check(KIND_TIMED, answer_data == applied + 32'd1,
          $sformatf("TONE_START n = %08x: GAIN_APPLIED %0d once sample a + 2 = %08x is in play, %0d expected", start,
                    answer_data, apply_index + 32'd2, applied + 32'd1));
    frames_around(apply_index);
    if (frame_ok)
      check(KIND_TIMED, frame_status[1][2] != frame_status[0][2] && frame_status[2][2] == frame_status[1][2],
            $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d: GAIN_EPOCH %0d %0d %0d in frames a - 1, a, a + 1 with a = n + L + TONE_DELAY = %08x; every pair of sample a must be corrected with the solved gains (Calibration, Gain solve and Gain banks)",
                      start, offset, frame_status[0][2], frame_status[1][2], frame_status[2][2], apply_index));
  endtask

  // TONE_START with L = 2^tone_length: a window of whole links must hold
  // L samples of each link, so every element is complete and updated
  task automatic tone_step(input int offset);
    logic [31:0] windows;
    logic [31:0] partial;
    logic [31:0] applied;
    logic [31:0] length;
    length = 32'd1 << tone_length;
    poll_until(TONE_STATUS, 32'h1, 32'h0, 4096, "BUSY before a sweep window");
    poll_until(GAIN_STATUS, 32'h1, 32'h0, 4096, "GAIN_STATUS before a sweep window");
    read(TONE_WINDOWS);
    windows = answer_data;
    read(TONE_PARTIAL);
    partial = answer_data;
    read(GAIN_APPLIED);
    applied = answer_data;
    timed_at(TONE_START, offset);
    judge(1, offset, "TONE_START");
    if (!accepted) begin
      samples(2);
      read(TONE_WINDOWS);
      check(KIND_TIMED, answer_data == windows,
            $sformatf("TONE_START n = %08x refused, but TONE_WINDOWS went from %0d to %0d", command_index, windows,
                      answer_data));
      return;
    end
    until_sample(command_index + length);
    poll_until(TONE_STATUS, 32'h1, 32'h0, 4096, "BUSY after a sweep window");
    read(TONE_COUNT_A);
    check(KIND_TIMED, answer_data == length,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d with now = %08x: TONE_COUNT_A %0d, %0d expected, the window holds exactly samples n to n + L - 1 (Calibration, Window)",
                    command_index, offset, command_now, answer_data, length));
    read(TONE_COUNT_B);
    check(KIND_TIMED, answer_data == length,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d with now = %08x: TONE_COUNT_B %0d, %0d expected, the window holds exactly samples n to n + L - 1 (Calibration, Window)",
                    command_index, offset, command_now, answer_data, length));
    read(TONE_UPDATED);
    check(KIND_TIMED, answer_data == 32'hFFFFFFFF,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d: TONE_UPDATED %08x, a window of whole links updates every input (Calibration, Gain solve)",
                    command_index, offset, answer_data));
    read(TONE_STATUS);
    check(KIND_TIMED, answer_data[4:0] == (tone_delay == 1 ? 5'b00100 : 5'b00010) && answer_data[13:8] == 6'd32,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d: TONE_STATUS %08x, 32 elements and %s alone expected",
                    command_index, offset, answer_data, either(tone_delay == 1, "LATE", "UPDATED")));
    read(TONE_APPLY);
    check(KIND_TIMED, answer_data == command_index + length + 32'(tone_delay),
          $sformatf("TONE_START n = %08x: TONE_APPLY %08x, %08x expected", command_index, answer_data,
                    command_index + length + 32'(tone_delay)));
    read(TONE_WINDOWS);
    check(KIND_TIMED, answer_data == windows + 32'd1,
          $sformatf("TONE_START n = %08x: TONE_WINDOWS %0d, %0d expected", command_index, answer_data, windows + 1));
    read(TONE_PARTIAL);
    check(KIND_TIMED, answer_data == partial,
          $sformatf("TONE_START n = %08x accepted at clk_ctl offset %0d: TONE_PARTIAL went from %0d to %0d, the window of whole links is complete (Calibration, Window)",
                    command_index, offset, partial, answer_data));
    solved_apply(command_index, command_index + length + 32'(tone_delay), applied, offset);
  endtask

  task automatic sweep_tone();
    write(TONE_FREQ, 32'(tone_frequency));
    write(TONE_LENGTH, 32'(tone_length));
    write(TONE_LEVEL, 32'(tone_level));
    write(TONE_DELAY, 32'(tone_delay));
    measure(TONE_START, "TONE_START");
    for (int step = 0; step < order_count && !overdue; step++)
      tone_step(order[step]);
    for (int phase = phase_parity; phase < PERIOD_CYCLES; phase += 2)
      for (int attempt = 0; attempt < retries && !reached[1][phase] && !overdue; attempt++) begin
        retry_delay = 2 * attempt + 1;
        tone_step(offset_for(phase));
        retry_delay = 0;
      end
    check_latest(1, "TONE_START");
    check_phases(1, "TONE_START");
  endtask

  // HOLD_SET and HOLD_CLEAR of one beam while every other beam is out of
  // hold, so HOLD_ANY shows that beam alone
  bit held [0:12];

  function automatic bit any_held();
    for (int beam = 0; beam < beams; beam++)
      if (held[beam])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic hold_step(input int beam, input bit set, input int offset);
    logic [15:0] base;
    bit was_held;
    string name;
    base = BEAM_BASE + 16'(256 * beam);
    name = either(set, "HOLD_SET", "HOLD_CLEAR");
    poll_until(base + 16'(BEAM_STATUS), 32'h2, 32'h0, 2048, $sformatf("hold command of beam %0d pending", beam));
    was_held = any_held();
    timed_at(base + 16'(set ? HOLD_SET : HOLD_CLEAR), offset);
    judge(set ? 2 : 3, offset, $sformatf("%s of beam %0d", name, beam));
    if (accepted)
      held[beam] = set;
    frames_around(command_index);
    if (frame_ok)
      check(KIND_TIMED, frame_status[0][1] == was_held && frame_status[1][1] == any_held()
                        && frame_status[2][1] == any_held(),
            $sformatf("%s of beam %0d, h = %08x %s at clk_ctl offset %0d with now = %08x: HOLD_ANY %0d %0d %0d in frames h - 1, h, h + 1, %0d %0d %0d expected; the beam reads as in hold, or not, from sample h itself when the command comes in time (Beam output link, Hold view)",
                      name, beam, command_index, either(accepted, "accepted", "refused"), offset, command_now,
                      frame_status[0][1], frame_status[1][1], frame_status[2][1], was_held, any_held(), any_held()));
  endtask

  task automatic sweep_hold();
    logic [31:0] index;
    int pairs;
    for (int beam = 0; beam < beams; beam++)
      held[beam] = 1'b1;
    measure(BEAM_BASE + 16'(HOLD_SET), "HOLD_SET of beam 0");
    // every beam out of hold first, well ahead
    for (int beam = 0; beam < beams && !overdue; beam++) begin
      next_sample();
      index = played + 32'd64;
      bus(1'b1, BEAM_BASE + 16'(256 * beam) + 16'(HOLD_CLEAR), index);
      check(KIND_TIMED, answer_status == 2'd0,
            $sformatf("HOLD_CLEAR of beam %0d before the sweep answered with status %0d", beam, answer_status));
      held[beam] = 1'b0;
    end
    until_sample(index + 32'd2);
    for (int step = 0; step < order_count && !overdue; step++) begin
      hold_step(step % beams, 1'b1, order[step]);
      hold_step(step % beams, 1'b0, order[step]);
    end
    pairs = order_count;
    for (int phase = phase_parity; phase < PERIOD_CYCLES; phase += 2)
      for (int attempt = 0; attempt < retries && !(reached[2][phase] && reached[3][phase]) && !overdue; attempt++) begin
        retry_delay = 2 * attempt + 1;
        hold_step(pairs % beams, 1'b1, offset_for(phase));
        hold_step(pairs % beams, 1'b0, offset_for(phase));
        retry_delay = 0;
        pairs++;
      end
    check_latest(2, "HOLD_SET");
    check_latest(3, "HOLD_CLEAR");
    check_phases(2, "HOLD_SET");
    check_phases(3, "HOLD_CLEAR");
  endtask

  task automatic read_sweep(input string path);
    int fd;
    int line_number;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(KIND_SETUP, {"cannot open ", path});
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      text = "";
      if ($fgets(text, fd) == 0)
        break;
      line_number++;
      if (split(text) == 0)
        continue;
      if (tokens[0] == "kind" && token_count == 2)
        kind = tokens[1];
      else if (tokens[0] == "start" && token_count == 2 && parse_hex(tokens[1]))
        start_index = hex_value;
      else if (tokens[0] == "end" && token_count == 2 && parse_hex(tokens[1]))
        end_index = hex_value;
      else if (tokens[0] == "offsets" && token_count >= 2 && token_count <= 33) begin
        offset_count = token_count - 1;
        for (int n = 1; n < token_count; n++)
          if (parse_int(tokens[n]) && int_value >= 0 && int_value < OFFSETS)
            selected[int'(int_value)] = 1'b1;
          else
            fail(KIND_SETUP, $sformatf("%s line %0d: bad offset %s", path, line_number, tokens[n]));
      end else if (tokens[0] == "phases" && token_count == 2 && (tokens[1] == "odd" || tokens[1] == "even"))
        phase_parity = tokens[1] == "odd" ? 1 : 0;
      else if (tokens[0] == "tone" && token_count == 5 && parse_hex(tokens[1])) begin
        tone_frequency = hex_value[23:0];
        tone_length = parse_int(tokens[2]) ? int'(int_value) : -1;
        tone_level = parse_int(tokens[3]) ? int'(int_value) : -1;
        tone_delay = parse_int(tokens[4]) ? int'(int_value) : -1;
      end else
        fail(KIND_SETUP, $sformatf("%s line %0d: unparsed line", path, line_number));
    end
    $fclose(fd);
  endtask

  initial begin : sweep
    wait (case_loaded);
    if (!sweep_expected)
      disable sweep;
    for (int offset = 0; offset < OFFSETS; offset++) begin
      selected[offset] = 1'b0;
      for (int slot = 0; slot < 4; slot++)
        outcome[slot][offset] = NOT_SENT;
    end
    for (int slot = 0; slot < 4; slot++)
      for (int phase = 0; phase < PERIOD_CYCLES; phase++)
        reached[slot][phase] = 1'b0;
    read_sweep({case_dir, "/sweep.txt"});
    if (!(kind == "gain" || kind == "tone" || kind == "hold") || offset_count == 0 || phase_parity < 0) begin
      fail(KIND_SETUP, {"sweep.txt names no kind gain, tone or hold, no offsets or no phases odd or even"});
      disable sweep;
    end
    next_sample();
    until_sample(start_index);
    $display("%0t ps: sweep of %s from index %08x, clk_ctl %b at pair 0", $time, kind, played, clk_ctl);
    if (kind == "gain")
      sweep_gain();
    else if (kind == "tone")
      sweep_tone();
    else
      sweep_hold();
    check(KIND_TIMED, !overdue, $sformatf("sweep of %s not finished by index %08x", kind, end_index));
    finish_sweep();
  end

endmodule

bind wairoa_top tb_timed_sweep timed_sweep (
  .clk_dp(clk_dp),
  .raw_valid(raw_valid),
  .raw_pair(raw_pair),
  .raw_index(raw_index),
  .clk_ctl(clk_ctl),
  .host_ready(host_ready),
  .host_status(host_status),
  .host_read_data(host_read_data)
);
