module tb_snapshot;

  localparam int WORDS    = 16384;
  localparam int OFFSETS  = 1024;
  localparam int HORIZON  = 4194304;
  localparam int LIMIT    = 64;
  localparam int HISTORY  = 1024;

  localparam int IDLE = 0, ARMED = 1, CAPTURING = 2, DONE = 3;

  localparam logic [15:0] SNAP_ARM      = 16'h3000;
  localparam logic [15:0] SNAP_STATUS   = 16'h3001;
  localparam logic [15:0] SNAP_WRITTEN  = 16'h3002;
  localparam logic [15:0] SNAP_UNJOINED = 16'h3003;
  localparam logic [15:0] SNAP_ABORT    = 16'h3004;
  localparam logic [15:0] SNAP_CAPTURES = 16'h3005;
  localparam logic [15:0] SNAP_LATE     = 16'h3006;

  // nominal periods in ns
  localparam real DP_PERIOD  = 1000.0 / 98.304;
  localparam real CTL_PERIOD = 1000.0 / 49.152;
  localparam real ETH_PERIOD = 8.0;

  logic        clk_dp = 1'b0;
  logic        rst_dp = 1'b1;
  logic        xb_valid;
  logic [3:0]  xb_pair;
  logic [31:0] xb_index;
  logic [63:0] xb_data;
  logic [1:0]  play_joined;
  logic        schedule_active;
  logic [31:0] schedule_index;
  logic        clk_ctl = 1'b0;
  logic        rst_ctl = 1'b1;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_status;
  logic        clk_eth = 1'b0;
  logic        rst_eth = 1'b1;
  logic        read_ready;
  logic        read_enable = 1'b0;
  logic [13:0] read_address = '0;
  logic [63:0] read_data;

  snapshot_buffer dut (.*);

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 80)
        $display("FAIL %0.3f ns %s", $realtime, what);
    end
  endfunction

  // seed, clock phases, jitter and frequency offsets
  int  seed = 1;
  real jitter = 0.05;
  real ctl_period, eth_period;
  real dp_phase, ctl_phase, eth_phase;
  bit  configured = 0;

  initial begin
    real ppm_ctl, ppm_eth;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jitter=%f", jitter));
    void'($urandom(seed));
    dp_phase  = real'($urandom_range(0, 9999)) / 10000.0 * DP_PERIOD;
    ctl_phase = real'($urandom_range(0, 9999)) / 10000.0 * CTL_PERIOD;
    eth_phase = real'($urandom_range(0, 9999)) / 10000.0 * ETH_PERIOD;
    ppm_ctl   = real'(int'($urandom_range(0, 400)) - 200);
    ppm_eth   = real'(int'($urandom_range(0, 400)) - 200);

    // seed 1 keeps clk_ctl at exactly half the datapath rate, as the main PLL gives it
    if (seed == 1)
      ppm_ctl = 0.0;
    ctl_period = CTL_PERIOD * (1.0 + ppm_ctl * 1.0e-6);
    eth_period = ETH_PERIOD * (1.0 + ppm_eth * 1.0e-6);
    $display("seed %0d: phases %0.3f %0.3f %0.3f ns, clk_ctl %0.0f ppm, clk_eth %0.0f ppm, jitter %0.3f ns",
             seed, dp_phase, ctl_phase, eth_phase, ppm_ctl, ppm_eth, jitter);
    configured = 1;
  end

  function automatic real wobble();
    return jitter * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
  endfunction

  initial begin
    wait (configured);
    #(dp_phase);
    forever #(DP_PERIOD / 2.0 + wobble()) clk_dp = !clk_dp;
  end

  initial begin
    wait (configured);
    #(ctl_phase);
    forever #(ctl_period / 2.0 + wobble()) clk_ctl = !clk_ctl;
  end

  initial begin
    wait (configured);
    #(eth_phase);
    forever #(eth_period / 2.0 + wobble()) clk_eth = !clk_eth;
  end

  // played schedule, driven at the falling edge of clk_dp
  bit          play_on = 0;
  logic [31:0] next_index = '0;
  int          pause_left = 0;
  bit          in_pause = 0;
  bit          jump_set = 0;
  logic [31:0] jump_from, jump_to;
  int          jump_pause;
  logic [31:0] unjoined_a_from = '0, unjoined_b_from = '0;
  int          unjoined_a_count = 0, unjoined_b_count = 0;
  bit          reset_set = 0;
  logic [31:0] reset_index, reset_restart;
  int          reset_slot, reset_cycles, reset_quiet;
  int          slot_now = 0;
  int          periods_played = 0;
  int          dp_resets = 0;

  function automatic bit inside_range(input logic [31:0] k, input logic [31:0] from, input int count);
    logic [31:0] distance;
    distance = k - from;
    return count > 0 && distance < 32'(count);
  endfunction

  task automatic drive_quiet();
    schedule_active = 1'b0;
    schedule_index  = $urandom;
    play_joined     = 2'($urandom);
    xb_valid        = 1'b0;
    xb_pair         = 4'($urandom);
    xb_index        = $urandom;
    xb_data         = {$urandom, $urandom};
  endtask

  task automatic dp_reset();
    rst_dp = 1'b1;
    drive_quiet();
    repeat (reset_cycles) begin
      @(negedge clk_dp);
      drive_quiet();
    end
    rst_dp = 1'b0;
    dp_resets++;
    repeat (reset_quiet * 24) begin
      @(negedge clk_dp);
      drive_quiet();
    end
    next_index = reset_restart;
    reset_set  = 0;
  endtask

  initial begin
    bit          played;
    bit          cut;
    logic [31:0] k;
    logic [1:0]  joined;
    drive_quiet();
    wait (configured);
    forever begin
      if (play_on && pause_left == 0 && jump_set && next_index == jump_from) begin
        pause_left = jump_pause;
        next_index = jump_to;
        jump_set   = 0;
      end
      played   = play_on && pause_left == 0;
      in_pause = play_on && pause_left > 0;
      if (pause_left > 0)
        pause_left--;
      k      = next_index;
      joined = {!inside_range(k, unjoined_a_from, unjoined_a_count), !inside_range(k, unjoined_b_from, unjoined_b_count)};
      cut    = 0;
      for (int slot = 0; slot < 24; slot++) begin
        @(negedge clk_dp);
        slot_now = slot;
        if (reset_set && played && k == reset_index && slot == reset_slot) begin
          dp_reset();
          cut = 1;
          break;
        end
        if (!played) begin
          drive_quiet();
          continue;
        end
        schedule_active = 1'b1;
        schedule_index  = k;
        play_joined     = joined;
        if (slot >= 8) begin
          xb_valid = 1'b1;
          xb_pair  = 4'(slot - 8);
          xb_index = k;
          xb_data  = {joined[1] ? $urandom : 32'h0, joined[0] ? $urandom : 32'h0};
        end else begin
          xb_valid = 1'b0;
          xb_pair  = 4'($urandom);
          xb_index = $urandom;
          xb_data  = {$urandom, $urandom};
        end
      end
      if (played && !cut) begin
        next_index = k + 1;
        periods_played++;
      end
    end
  end

  // expected capture, from what the unit sees at the rising edge of clk_dp
  int          state = IDLE;
  bit          complete = 0, aborted = 0, complete_known = 0, aborted_known = 0;
  logic [31:0] arm_index = '0;
  bit          arm_known = 0;
  int          written_started = 0, written_finished = 0;
  bit          offset_started [OFFSETS];
  bit          offset_finished [OFFSETS];
  int          unjoined_a = 0, unjoined_b = 0;
  int          captures = 0, lates = 0;
  bit          unsure_writes = 0;
  logic [31:0] current_index = '0;
  longint      dp_edges = 0;

  logic [63:0] shadow [WORDS];
  logic [63:0] other [WORDS];
  bit          known [WORDS];
  bit          either [WORDS];

  // recent writes, made unsure by a reset that follows within a few cycles
  localparam int RECENT = 4;
  int          recent_address [RECENT];
  logic [63:0] recent_old [RECENT];
  bit          recent_known [RECENT];
  bit          recent_either [RECENT];
  longint      recent_edge [RECENT];
  int          recent_head = 0;

  // played pairs for an arm that is accepted before its answer arrives
  logic [31:0] history_index [HISTORY];
  logic [3:0]  history_pair [HISTORY];
  logic [63:0] history_data [HISTORY];
  logic [1:0]  history_joined [HISTORY];
  int          history_head = 0;
  int          history_fill = 0;

  // read_ready permission
  bit          ready_allowed = 0;
  real         allow_time = 0.0;
  real         grace_end = 0.0;
  real         done_time = 0.0;
  int          eth_edges_allowed = 0;

  initial
    for (int a = 0; a < WORDS; a++) begin
      known[a]  = 0;
      either[a] = 0;
    end

  // read_ready may stay high for a grace time after done was withdrawn
  function automatic void forbid_ready(input real grace);
    if (ready_allowed)
      grace_end = $realtime + grace;
    ready_allowed = 0;
  endfunction

  function automatic void write_word(input int address, input logic [63:0] data);
    recent_address[recent_head] = address;
    recent_old[recent_head]     = shadow[address];
    recent_known[recent_head]   = known[address];
    recent_either[recent_head]  = either[address];
    recent_edge[recent_head]    = dp_edges;
    recent_head = (recent_head + 1) % RECENT;
    if (unsure_writes) begin
      if (known[address] && !either[address]) begin
        other[address]  = data;
        either[address] = 1;
      end else
        known[address] = 0;
    end else begin
      shadow[address] = data;
      known[address]  = 1;
      either[address] = 0;
    end
  endfunction

  // done rises at least one clk_dp cycle after the last write, and after the
  // pair that ends a capture by its offset; two clk_eth edges must follow
  function automatic void end_capture(input bit by_write);
    state       = DONE;
    complete    = written_finished == OFFSETS;
    complete_known = 1;
    captures++;
    done_time   = $realtime;
    allow_time  = $realtime + (by_write ? DP_PERIOD : 0.0) - 0.3;
    eth_edges_allowed = 0;
    ready_allowed = 1;
  endfunction

  function automatic void apply_pair(input logic [31:0] k, input logic [3:0] pair, input logic [63:0] data,
                                     input logic [1:0] joined);
    logic [31:0] offset;
    int          o;
    if (state != ARMED && state != CAPTURING)
      return;
    offset = k - arm_index;
    if (offset[31])
      return;
    if (offset > 32'(OFFSETS - 1)) begin
      if (pair == 4'd0)
        end_capture(0);
      return;
    end
    o = int'(offset);
    state = CAPTURING;
    write_word(o * 16 + int'(pair), data);
    if (pair == 4'd0 && !offset_started[o]) begin
      offset_started[o] = 1;
      written_started++;
      if (!joined[1])
        unjoined_a++;
      if (!joined[0])
        unjoined_b++;
    end
    if (pair == 4'd15 && !offset_finished[o]) begin
      offset_finished[o] = 1;
      written_finished++;
      if (o == OFFSETS - 1)
        end_capture(1);
    end
  endfunction

  function automatic void clear_capture();
    written_started  = 0;
    written_finished = 0;
    unjoined_a = 0;
    unjoined_b = 0;
    for (int o = 0; o < OFFSETS; o++) begin
      offset_started[o]  = 0;
      offset_finished[o] = 0;
    end
  endfunction

  always @(posedge clk_dp) begin
    dp_edges++;
    if (rst_dp) begin
      forbid_ready(60.0);
      // writes of the last cycles before the reset may be lost in the pipeline
      for (int r = 0; r < RECENT; r++)
        if (recent_edge[r] >= dp_edges - 4 && recent_edge[r] > 0) begin
          int a;
          a = recent_address[r];
          if (recent_known[r] && !recent_either[r] && known[a] && !either[a]) begin
            other[a]  = shadow[a];
            shadow[a] = recent_old[r];
            either[a] = 1;
          end else
            known[a] = 0;
          recent_edge[r] = 0;
        end
      state       = IDLE;
      complete_known = 0;
      aborted_known  = 0;
      arm_known   = 0;
      captures    = 0;
      lates       = 0;
      clear_capture();
      history_fill = 0;
    end else begin
      if (schedule_active)
        current_index = schedule_index;
      if (xb_valid) begin
        history_index[history_head]  = xb_index;
        history_pair[history_head]   = xb_pair;
        history_data[history_head]   = xb_data;
        history_joined[history_head] = play_joined;
        history_head = (history_head + 1) % HISTORY;
        if (history_fill < HISTORY)
          history_fill++;
        apply_pair(xb_index, xb_pair, xb_data, play_joined);
      end
    end
  end

  // an accepted arm: replay the pairs played since the period it was checked in
  function automatic void model_arm(input logic [31:0] n, input logic [31:0] now);
    int found;
    state       = ARMED;
    arm_index   = n;
    arm_known   = 1;
    complete    = 0;
    aborted     = 0;
    complete_known = 1;
    aborted_known  = 1;
    clear_capture();
    forbid_ready(4.0 * ETH_PERIOD);
    found = -1;
    for (int j = 0; j < history_fill; j++)
      if (history_index[(history_head - 1 - j + HISTORY) % HISTORY] == now) begin
        found = j;
        break;
      end
    for (int j = found - 1; j >= 0; j--) begin
      int e;
      e = (history_head - 1 - j + HISTORY) % HISTORY;
      apply_pair(history_index[e], history_pair[e], history_data[e], history_joined[e]);
    end
  endfunction

  // register bus, driven at the falling edge of clk_ctl
  logic [31:0] index_before, index_after;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output logic [1:0] status, input bit at_once = 0);
    int waited;
    if (!at_once)
      @(negedge clk_ctl);
    index_before   = current_index;
    reg_valid      = 1'b1;
    reg_write      = write;
    reg_address    = address;
    reg_write_data = data;
    waited = 0;
    do begin
      @(negedge clk_ctl);
      waited++;
    end while (!reg_ready && waited < LIMIT);
    check(reg_ready === 1'b1, $sformatf("%s %h: no answer within %0d clk_ctl cycles",
                                        write ? string'("write") : string'("read"), address, LIMIT));
    read_value  = reg_read_data;
    status      = reg_status;
    index_after = current_index;
    reg_valid   = 1'b0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    access(0, address, '0, value, status);
    check(status === 2'd0, $sformatf("read %h status %0d, expected 0", address, status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input logic [1:0] expected);
    logic [31:0] unused;
    logic [1:0]  status;
    access(1, address, value, unused, status);
    check(status === expected, $sformatf("write %h with %h status %0d, expected %0d", address, value, status, expected));
    check(unused === '0, $sformatf("write %h with %h answered with data %h, expected 0", address, value, unused));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: read %h gave %h, expected %h under mask %h", what, address, value & mask, expected & mask, mask));
  endtask

  function automatic logic [31:0] status_word();
    return {26'd0, aborted, complete, 2'd0, 2'(state)};
  endfunction

  task automatic expect_state(input int expected_state, input string what);
    logic [31:0] value;
    read_register(SNAP_STATUS, value);
    check(value[1:0] === 2'(expected_state), $sformatf("%s: state %0d, expected %0d", what, value[1:0], expected_state));
  endtask

  task automatic expect_status(input string what);
    expect_register(SNAP_STATUS, {26'd0, aborted_known, complete_known, 4'h3}, status_word(), what);
  endtask

  task automatic expect_counters(input string what);
    expect_register(SNAP_CAPTURES, 32'hFFFF_FFFF, 32'(captures), {what, ", SNAP_CAPTURES"});
    expect_register(SNAP_LATE, 32'hFFFF_FFFF, 32'(lates), {what, ", SNAP_LATE"});
  endtask

  task automatic expect_capture(input string what);
    expect_status(what);
    expect_register(SNAP_WRITTEN, 32'h7FF, 32'(written_finished), {what, ", SNAP_WRITTEN"});
    expect_register(SNAP_UNJOINED, 32'h07FF_07FF, {16'(unjoined_b), 16'(unjoined_a)}, {what, ", SNAP_UNJOINED"});
    expect_counters(what);
    if (arm_known)
      expect_register(SNAP_ARM, 32'hFFFF_FFFF, arm_index, {what, ", SNAP_ARM"});
  endtask

  task automatic expect_written_between(input string what);
    logic [31:0] value;
    int low, high;
    @(negedge clk_ctl);
    low = written_finished;
    read_register(SNAP_WRITTEN, value);
    high = written_started;
    check(int'(value[10:0]) >= low && int'(value[10:0]) <= high,
          $sformatf("%s: SNAP_WRITTEN %0d outside %0d to %0d", what, value[10:0], low, high));
  endtask

  // timed arm; the answer is judged against the now it reports
  task automatic arm(input logic [31:0] n, output logic [1:0] status, output logic [31:0] now);
    logic [31:0] distance;
    bit          busy;
    busy = state == ARMED || state == CAPTURING;
    access(1, SNAP_ARM, n, now, status);
    if (busy) begin
      check(status === 2'd1 && now === '0,
            $sformatf("SNAP_ARM %h while %s: status %0d data %h, expected 1 and 0", n,
                      state == ARMED ? string'("armed") : string'("capturing"), status, now));
      return;
    end
    check(now - index_before <= index_after - index_before,
          $sformatf("SNAP_ARM %h: now %h outside the indices %h to %h played around the access", n, now,
                    index_before, index_after));
    distance = n - now;
    if (!distance[31] && distance != 0 && distance <= 32'(HORIZON))
      check(status === 2'd0, $sformatf("SNAP_ARM %h at now %h status %0d, expected 0", n, now, status));
    else
      check(status === 2'd2, $sformatf("SNAP_ARM %h at now %h status %0d, expected 2 (late)", n, now, status));
    if (status === 2'd0)
      model_arm(n, now);
    else if (status === 2'd2)
      lates++;
  endtask

  task automatic arm_refused(input logic [31:0] n, input string why);
    logic [31:0] data;
    logic [1:0]  status;
    access(1, SNAP_ARM, n, data, status);
    check(status === 2'd1 && data === '0, $sformatf("SNAP_ARM %h %s: status %0d data %h, expected 1 and 0", n, why,
                                                    status, data));
  endtask

  // arm ahead of the index in play, at the start of a period
  task automatic arm_ahead(input int ahead, input string what);
    logic [1:0]  status;
    logic [31:0] now;
    wait_period_start();
    arm(current_index + 32'(ahead), status, now);
    check(status === 2'd0, $sformatf("%s: arm %0d ahead not accepted", what, ahead));
  endtask

  task automatic abort(input string what);
    int low;
    low = written_finished;
    unsure_writes = 1;
    write_register(SNAP_ABORT, 32'h1, 2'd0);
    unsure_writes = 0;
    state    = IDLE;
    complete = 0;
    complete_known = 1;
    aborted  = 1;
    aborted_known = 1;
    forbid_ready(4.0 * ETH_PERIOD);
    written_finished = low;
  endtask

  task automatic wait_period_start();
    do
      @(negedge clk_ctl);
    while (!(schedule_active && slot_now >= 1 && slot_now <= 3));
  endtask

  task automatic wait_periods(input int count);
    int target;
    target = periods_played + count;
    while (periods_played < target)
      @(negedge clk_ctl);
  endtask

  task automatic wait_offset(input int offset);
    while (!(schedule_active && int'(current_index - arm_index) >= offset))
      @(negedge clk_ctl);
  endtask

  task automatic wait_done(input string what);
    real limit;
    limit = $realtime + 1100.0 * 244.140625;
    while (state != DONE && $realtime < limit)
      @(negedge clk_ctl);
    check(state == DONE, $sformatf("%s: capture did not end", what));
    repeat (4)
      @(negedge clk_ctl);
  endtask

  task automatic wait_ready(input string what);
    real limit;
    limit = $realtime + 2000.0;
    while (read_ready !== 1'b1 && $realtime < limit)
      @(negedge clk_eth);
    check(read_ready === 1'b1, $sformatf("%s: read_ready not seen within 2 us", what));
  endtask

  // read_ready against the capture state, sampled after each rising edge
  bit rst_eth_sampled = 1'b1;
  int eth_reset_edges = 0;
  int eth_release_edges = 0;

  always @(posedge clk_eth) begin
    rst_eth_sampled = rst_eth;
    if (ready_allowed && $realtime > allow_time)
      eth_edges_allowed++;
  end

  int ready_in_reset = 0;
  int ready_early = 0;
  int ready_unknown = 0;

  always @(negedge clk_eth) begin
    if (rst_eth_sampled) begin
      eth_reset_edges++;
      eth_release_edges = 0;
    end else begin
      if (eth_release_edges < 1000)
        eth_release_edges++;
      eth_reset_edges = 0;
    end
    if (read_ready === 1'b1) begin
      if (rst_eth_sampled ? eth_reset_edges >= 2 : eth_release_edges <= 1) begin
        ready_in_reset++;
        if (ready_in_reset <= 4)
          $display("FAIL %0.3f ns read_ready high %s", $realtime,
                   rst_eth_sampled ? string'("during a clk_eth reset")
                                   : string'("in the first cycle after a clk_eth reset"));
      end
      if (!((ready_allowed && eth_edges_allowed >= 2) || $realtime <= grace_end)) begin
        ready_early++;
        if (ready_early <= 4)
          $display("FAIL %0.3f ns read_ready high while no capture is done or done is withdrawn %s",
                   $realtime, $sformatf("(state %0d, last done at %0.3f ns)", state, done_time));
      end
    end else if (read_ready !== 1'b0) begin
      ready_unknown++;
      if (ready_unknown <= 4)
        $display("FAIL %0.3f ns read_ready unknown", $realtime);
    end
  end

  // memory read-out at the host port: the last sample first and back to back,
  // then every word once in a scrambled order
  int          readouts = 0;

  task automatic read_memory(input string what, input int count = WORDS, input bit through_reset = 0);
    logic [13:0] address [3];
    bit          pending [3];
    int          issued, compared, unknown, mismatches, step, lead;
    bit          take;
    readouts++;
    lead = count == WORDS ? 16 : 0;
    count += lead;
    step = 2 * $urandom_range(1, 4000) + 1;
    issued = 0;
    compared = 0;
    unknown = 0;
    mismatches = 0;
    pending = '{0, 0, 0};
    @(negedge clk_eth);
    while (issued < count || pending[0] || pending[1]) begin
      if (pending[1]) begin
        int a;
        a = int'(address[1]);
        if (!known[a])
          unknown++;
        else begin
          compared++;
          if (read_data === shadow[a] || (either[a] && read_data === other[a])) begin
            shadow[a] = read_data;
            either[a] = 0;
          end else begin
            mismatches++;
            if (mismatches <= 6)
              $display("FAIL %0.3f ns %s: word %0d (offset %0d pair %0d) read %h, expected %h%s", $realtime, what,
                       a, a / 16, a % 16, read_data, shadow[a],
                       either[a] ? $sformatf(" or %h", other[a]) : "");
          end
        end
      end
      address[1] = address[0];
      pending[1] = pending[0];
      take = issued < count && (read_ready === 1'b1 || through_reset) && (issued < lead || $urandom_range(0, 7) != 0);
      if (take) begin
        if (issued < lead)
          address[0] = 14'(WORDS - 1 - issued);
        else
          address[0] = 14'(((issued - lead) * step + readouts * 977) % WORDS);
        pending[0]   = 1;
        read_enable  = 1'b1;
        read_address = address[0];
        issued++;
      end else begin
        pending[0]   = 0;
        read_enable  = 1'b0;
        read_address = 14'($urandom);
        if (read_ready !== 1'b1 && issued < count && !through_reset) begin
          check(0, $sformatf("%s: read_ready dropped after %0d of %0d reads", what, issued, count));
          break;
        end
      end
      @(negedge clk_eth);
    end
    read_enable = 1'b0;
    check(mismatches == 0, $sformatf("%s: %0d of %0d words differ", what, mismatches, compared));
    $display("%s: %0d words read, %0d compared, %0d never written, %0d differ", what, issued, compared, unknown,
             mismatches);
  endtask

  task automatic reset_eth(input int cycles);
    @(negedge clk_eth);
    rst_eth = 1'b1;
    read_enable = 1'b0;
    forbid_ready(2.0 * ETH_PERIOD + 1.0);
    repeat (cycles)
      @(negedge clk_eth);
    rst_eth = 1'b0;
    if (state == DONE) begin
      ready_allowed = 1;
      eth_edges_allowed = 3;
    end
  endtask

  // a clk_ctl reset, then an access in the first cycle after it
  task automatic reset_ctl(input int cycles, input string what, output logic [31:0] data);
    logic [1:0]  status;
    int          tries;
    @(negedge clk_ctl);
    rst_ctl   = 1'b1;
    reg_valid = 1'b0;
    repeat (cycles)
      @(negedge clk_ctl);
    rst_ctl = 1'b0;
    access(0, SNAP_STATUS, '0, data, status, 1);
    check(status === 2'd1, $sformatf("%s: access in the first clk_ctl cycle after the reset status %0d, expected 1",
                                     what, status));
    tries = 0;
    do begin
      access(0, SNAP_STATUS, '0, data, status);
      tries++;
    end while (status === 2'd1 && tries < 40);
    check(status === 2'd0, $sformatf("%s: access still refused %0d accesses after the reset", what, tries));
  endtask

  // stimulus and checks
  logic [31:0] value;
  logic [1:0]  status;
  logic [31:0] now;
  logic [31:0] n;
  bit          ready_seen;

  initial begin
    logic [31:0] start;
    logic [15:0] unlisted [8];
    logic [15:0] read_only [5];
    logic [31:0] late_by [6];
    int          tries;
    int          ran, lost;
    wait (configured);
    start = 32'hFFFF_FF00 - 32'($urandom_range(0, 300));

    // start-up: resets released in turn, clk_ctl last
    repeat (20 + $urandom_range(0, 20))
      @(negedge clk_eth);
    rst_eth = 1'b0;
    repeat (30)
      @(negedge clk_dp);
    rst_dp = 1'b0;
    repeat (10 + $urandom_range(0, 10))
      @(negedge clk_ctl);
    rst_ctl = 1'b0;
    access(0, SNAP_STATUS, '0, value, status, 1);
    check(status === 2'd1, $sformatf("access in the first clk_ctl cycle after start-up status %0d, expected 1", status));
    tries = 0;
    do begin
      access(0, SNAP_STATUS, '0, value, status);
      tries++;
    end while (status === 2'd1 && tries < 40);
    check(status === 2'd0, $sformatf("accesses still refused %0d accesses after start-up", tries));
    check(value[1:0] === 2'd0, $sformatf("state %0d after reset, expected idle", value[1:0]));
    expect_register(SNAP_WRITTEN, 32'h7FF, 0, "after reset");
    expect_register(SNAP_UNJOINED, 32'h07FF_07FF, 0, "after reset");
    expect_counters("after reset");

    // unlisted offsets and read-only registers
    unlisted  = '{16'h3007, 16'h3008, 16'h300F, 16'h3010, 16'h30FF, 16'h3100, 16'h3800, 16'h3FFF};
    read_only = '{SNAP_STATUS, SNAP_WRITTEN, SNAP_UNJOINED, SNAP_CAPTURES, SNAP_LATE};
    late_by   = '{32'h0, 32'hFFFF_FFFF, 32'hFFFF_FF00, 32'h8000_0000, 32'(HORIZON + 8), 32'h7FFF_FFFF};
    foreach (unlisted[i]) begin
      logic [15:0] address;
      address = unlisted[i];
      access(0, address, '0, value, status);
      check(status === 2'd3, $sformatf("read of unlisted %h status %0d, expected 3", address, status));
      access(1, address, 32'hFFFF_FFFF, value, status);
      check(status === 2'd3, $sformatf("write of unlisted %h status %0d, expected 3", address, status));
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 2'd0);
    expect_state(IDLE, "after writes to read-only registers");
    expect_register(SNAP_WRITTEN, 32'h7FF, 0, "after writes to read-only registers");
    expect_register(SNAP_UNJOINED, 32'h07FF_07FF, 0, "after writes to read-only registers");
    expect_counters("after writes to read-only registers");

    // abort while idle
    abort("idle");
    expect_status("SNAP_ABORT while idle");

    // no schedule playing
    arm_refused(start + 100, "with no schedule playing");
    expect_status("after an arm with no schedule");
    expect_counters("after an arm with no schedule");

    next_index = start;
    play_on = 1;
    wait_periods(12);

    // late arms: the index in play, behind it, half the index space away, beyond the horizon
    foreach (late_by[i]) begin
      wait_period_start();
      arm(current_index + late_by[i], status, now);
      check(status === 2'd2, $sformatf("arm %h ahead of the index in play: status %0d, expected 2", late_by[i], status));
    end

    // one beyond the horizon, judged by the reported now
    wait_period_start();
    arm(current_index + 32'(HORIZON + 1), status, now);
    if (status === 2'd0)
      abort("armed one inside the horizon");
    $display("arm at the index in play + %0d: now was the index in play + %0d", HORIZON + 1, now - index_before);
    expect_status("after late arms");
    expect_counters("after late arms");

    // capture A: arm for the next index, across the index wrap, with unjoined samples
    tries = 0;
    do begin
      wait_period_start();
      arm(current_index + 32'd1, status, now);
      tries++;
    end while (status !== 2'd0 && tries < 4);
    check(status === 2'd0, "capture A: arm one index ahead never accepted");
    $display("capture A: armed for %h after %0d tries", arm_index, tries);
    unjoined_a_from  = arm_index + 32'd100;
    unjoined_a_count = 50;
    unjoined_b_from  = arm_index + 32'd300;
    unjoined_b_count = 20;
    wait_periods(2);
    expect_register(SNAP_ARM, 32'hFFFF_FFFF, arm_index, "capture A, SNAP_ARM");
    expect_register(SNAP_STATUS, 32'h30, 32'h0, "capture A: COMPLETE and ABORTED after the arm");
    wait_offset(50);
    expect_state(CAPTURING, "capture A at offset 50");
    expect_written_between("capture A at offset 50");
    arm_refused(current_index + 100, "while capturing");
    expect_register(SNAP_ARM, 32'hFFFF_FFFF, arm_index, "capture A after a refused arm, SNAP_ARM");
    wait_offset(200);
    reset_eth(10);
    wait_offset(350);
    unjoined_a_from  = arm_index + 32'd600;
    unjoined_a_count = 10;
    unjoined_b_from  = arm_index + 32'd600;
    unjoined_b_count = 10;
    reset_ctl(8, "capture A", value);
    check(value[1:0] === 2'd2, $sformatf("capture A after a clk_ctl reset: state %0d, expected 2", value[1:0]));
    expect_written_between("capture A after a clk_ctl reset");
    expect_counters("capture A after a clk_ctl reset");
    expect_register(SNAP_ARM, 32'hFFFF_FFFF, arm_index, "capture A after a clk_ctl reset, SNAP_ARM");
    wait_done("capture A");
    check(complete, "capture A ends incomplete in the testbench");
    expect_capture("capture A done");
    wait_ready("capture A");
    read_memory("capture A");

    // a late arm and a zero abort while done change nothing
    wait_period_start();
    arm(current_index - 32'd5, status, now);
    write_register(SNAP_ABORT, 32'h0, 2'd0);
    repeat (8)
      @(negedge clk_eth);
    check(read_ready === 1'b1, "read_ready low after a late arm and a zero SNAP_ABORT while done");
    expect_capture("capture A after a late arm and a zero SNAP_ABORT");
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF, 2'd0);
    expect_capture("capture A after writes to read-only registers");

    // capture B: re-arm while done, with a re-anchor gap of 17 indices at offsets 400 to 416
    arm_ahead(40, "capture B");
    repeat (4)
      @(negedge clk_eth);
    check(read_ready === 1'b0, "read_ready still high 4 clk_eth cycles after an accepted re-arm");
    expect_capture("capture B armed");
    unjoined_a_count = 0;
    unjoined_b_count = 0;
    jump_from  = arm_index + 32'd400;
    jump_to    = arm_index + 32'd417;
    jump_pause = 17;
    jump_set   = 1;
    wait (in_pause);
    repeat (40)
      @(negedge clk_ctl);
    arm_refused(jump_to + 32'd10, "in a re-anchor gap while capturing");
    wait_done("capture B");
    check(!complete && written_finished == 1007, $sformatf("capture B ends with %0d offsets in the testbench",
                                                           written_finished));
    expect_capture("capture B done");
    wait_ready("capture B");
    read_memory("capture B");

    // a clk_eth reset in the middle of a read-out
    read_memory("capture B before a clk_eth reset", 5000);
    reset_eth(12);
    wait_ready("capture B after a clk_eth reset");
    read_memory("capture B after a clk_eth reset");

    // capture C: an arm at the horizon, then aborted while armed
    tries = 0;
    do begin
      wait_period_start();
      arm(current_index + 32'(HORIZON), status, now);
      tries++;
    end while (status !== 2'd0 && tries < 4);
    check(status === 2'd0, "capture C: arm at the horizon never accepted");
    expect_capture("capture C armed at the horizon");
    arm_refused(current_index + 50, "while armed");
    write_register(SNAP_ABORT, 32'h0, 2'd0);
    expect_capture("capture C after a zero SNAP_ABORT");
    abort("armed");
    expect_capture("capture C aborted while armed");

    // capture C': armed ahead, nothing written before its start, then aborted
    arm_ahead(60, "capture C'");
    wait_periods(12);
    expect_capture("capture C' before its start");
    abort("armed");
    expect_capture("capture C' aborted while armed");

    // capture D: aborted while capturing; no word is written after the abort
    arm_ahead(10, "capture D");
    wait_offset(800);
    abort("capturing");
    expect_status("capture D aborted while capturing");
    expect_written_between("capture D aborted while capturing");
    expect_counters("capture D aborted while capturing");
    wait_periods(40);
    expect_status("capture D 40 periods after the abort");

    // capture E: the index jumps beyond the window at offset 700
    arm_ahead(10, "capture E");
    jump_from  = arm_index + 32'd700;
    jump_to    = arm_index + 32'd5000;
    jump_pause = 0;
    jump_set   = 1;
    wait_done("capture E");
    check(!complete && written_finished == 700, $sformatf("capture E ends with %0d offsets in the testbench",
                                                          written_finished));
    expect_capture("capture E done");
    wait_ready("capture E");
    read_memory("capture E");
    abort("done");
    repeat (4)
      @(negedge clk_eth);
    check(read_ready === 1'b0, "read_ready still high 4 clk_eth cycles after SNAP_ABORT while done");
    expect_capture("capture E withdrawn");

    // capture F: a clk_dp reset in the middle of the pairs of offset 210
    arm_ahead(10, "capture F");
    wait_offset(200);
    reset_index   = arm_index + 32'd210;
    reset_slot    = 14;
    reset_cycles  = 200;
    reset_quiet   = 6;
    reset_restart = $urandom;
    reset_set     = 1;
    wait (rst_dp);
    repeat (5)
      @(negedge clk_ctl);
    access(0, SNAP_STATUS, '0, value, status);
    check(status === 2'd1, $sformatf("access during a clk_dp reset status %0d, expected 1", status));
    arm_refused(reset_restart + 32'd40, "during a clk_dp reset");
    check(rst_dp === 1'b1, "clk_dp reset ended before the access during it was answered");
    wait (!rst_dp);
    access(0, SNAP_STATUS, '0, value, status, 1);
    check(status === 2'd1, $sformatf("access in the first clk_ctl cycle after a clk_dp reset status %0d, expected 1",
                                     status));
    tries = 0;
    do begin
      access(0, SNAP_STATUS, '0, value, status);
      tries++;
    end while (status === 2'd1 && tries < 40);
    check(status === 2'd0, $sformatf("accesses still refused %0d accesses after a clk_dp reset", tries));
    check(value[1:0] === 2'd0, $sformatf("state %0d after a clk_dp reset, expected idle", value[1:0]));
    expect_capture("after a clk_dp reset");
    wait_periods(20);

    // an arm presented in the first cycle of a clk_ctl reset is not taken
    wait_period_start();
    @(negedge clk_ctl);
    rst_ctl        = 1'b1;
    reg_valid      = 1'b1;
    reg_write      = 1'b1;
    reg_address    = SNAP_ARM;
    reg_write_data = current_index + 32'd60;
    n = reg_write_data;
    @(negedge clk_ctl);
    reg_valid = 1'b0;
    reset_ctl(6, "arm in a clk_ctl reset", value);
    read_register(SNAP_STATUS, value);
    check(value[1:0] === 2'd0, $sformatf("arm presented in the first cycle of a clk_ctl reset: state %0d, expected idle",
                                         value[1:0]));

    // an arm that ran all the same is withdrawn, so the cases below start idle
    if (value[1:0] === 2'd1) begin
      model_arm(n, n - 32'd60);
      abort("armed in a clk_ctl reset");
    end
    expect_capture("after an arm presented in a clk_ctl reset");

    // arms meeting a clk_ctl reset: either the arm ran or it was lost
    ran = 0;
    lost = 0;
    for (int trial = 0; trial < 6; trial++) begin
      int delay;
      delay = $urandom_range(0, 12);
      wait_period_start();
      n = current_index + 32'd60;
      @(negedge clk_ctl);
      reg_valid      = 1'b1;
      reg_write      = 1'b1;
      reg_address    = SNAP_ARM;
      reg_write_data = n;
      status = 2'bxx;
      for (int c = 0; c < delay; c++) begin
        @(negedge clk_ctl);
        if (reg_ready === 1'b1) begin
          status = reg_status;
          reg_valid = 1'b0;
          break;
        end
      end
      reset_ctl(6, "arm meeting a clk_ctl reset", value);
      read_register(SNAP_STATUS, value);
      if (value[1:0] == 2'd1) begin
        ran++;
        expect_register(SNAP_ARM, 32'hFFFF_FFFF, n, "arm that ran across a clk_ctl reset, SNAP_ARM");
        model_arm(n, n - 32'd60);
        abort("armed across a clk_ctl reset");
      end else begin
        lost++;
        check(value[1:0] == 2'd0, $sformatf("arm meeting a clk_ctl reset: state %0d, expected idle or armed",
                                            value[1:0]));
        check(status !== 2'd0, "arm answered as accepted before a clk_ctl reset did not run");
      end
      expect_capture("after an arm meeting a clk_ctl reset");
    end
    $display("arms meeting a clk_ctl reset: %0d ran, %0d lost", ran, lost);

    // capture G: complete after the resets, then clk_eth and clk_ctl resets while done
    arm_ahead(10, "capture G");
    wait_done("capture G");
    expect_capture("capture G done");
    wait_ready("capture G");
    read_memory("capture G");
    reset_eth(6);
    wait_ready("capture G after a clk_eth reset");
    ready_seen = 1;
    fork
      reset_ctl(8, "capture G done", value);
      repeat (60) begin
        @(negedge clk_eth);
        if (read_ready !== 1'b1)
          ready_seen = 0;
      end
    join
    check(ready_seen, "read_ready dropped during a clk_ctl reset while done");
    expect_capture("capture G after a clk_ctl reset");
    read_memory("capture G after the resets");

    // a complete capture withdrawn: COMPLETE clears with the abort
    abort("done and complete");
    expect_status("capture G withdrawn");
    repeat (4)
      @(negedge clk_eth);
    check(read_ready === 1'b0, "read_ready still high 4 clk_eth cycles after SNAP_ABORT of a complete capture");
    expect_capture("capture G withdrawn");

    // captures H: armed one index ahead at a random cycle of the period, and
    // re-anchor gaps across the start and across the end of the window
    for (int trial = 0; trial < 4; trial++) begin
      string what;
      what = $sformatf("capture H%0d", trial);
      if (trial == 1 || trial == 2) begin
        arm_ahead(trial == 1 ? 30 : 10, what);
        jump_from  = arm_index + (trial == 1 ? -32'd5 : 32'd1015);
        jump_to    = jump_from + 32'd17;
        jump_pause = 17;
        jump_set   = 1;
        if (trial == 1) begin
          wait (in_pause);
          wait_periods(0);
          repeat (100)
            @(negedge clk_ctl);
          expect_state(ARMED, "gap across the start of the window");
        end
      end else begin
        if (trial == 3) begin
          unjoined_a_from  = current_index + 32'($urandom_range(10, 900));
          unjoined_a_count = $urandom_range(1, 100);
          unjoined_b_from  = current_index + 32'($urandom_range(10, 900));
          unjoined_b_count = $urandom_range(1, 100);
        end
        tries = 0;
        do begin
          wait_period_start();
          repeat ($urandom_range(0, 23))
            @(negedge clk_dp);
          arm(current_index + 32'd1, status, now);
          tries++;
        end while (status !== 2'd0 && tries < 8);
        check(status === 2'd0, $sformatf("%s: arm one index ahead never accepted", what));
      end
      wait_done(what);
      check(written_finished == (trial == 1 ? 1012 : trial == 2 ? 1015 : 1024),
            $sformatf("%s ends with %0d offsets in the testbench", what, written_finished));
      expect_capture({what, " done"});
      wait_ready(what);
      read_memory(what);
    end
    unjoined_a_count = 0;
    unjoined_b_count = 0;

    // capture I: the index jumps past the whole window while armed, so it ends with nothing written
    arm_ahead(30, "capture I");
    jump_from  = arm_index - 32'd5;
    jump_to    = arm_index + 32'd2000;
    jump_pause = 0;
    jump_set   = 1;
    wait_done("capture I");
    check(written_finished == 0, $sformatf("capture I ends with %0d offsets in the testbench", written_finished));
    expect_capture("capture I done");
    wait_ready("capture I");
    read_memory("capture I");

    // a clk_dp reset under a read-out: the rest of the words still come from the memory
    reset_index   = current_index + 32'd40;
    reset_slot    = 5;
    reset_cycles  = 30;
    reset_quiet   = 2;
    reset_restart = $urandom;
    reset_set     = 1;
    read_memory("capture G read through a clk_dp reset", WORDS, 1);
    check(!reset_set, "clk_dp reset under the read-out did not happen");
    check(read_ready === 1'b0, "read_ready high after a clk_dp reset while done");
    expect_capture("after a clk_dp reset while done");

    // arms meeting a clk_dp reset of 3 to 8 cycles: none may run after the reset
    ran = 0;
    lost = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int resets_before, lead;
      wait_periods(4);
      reset_index   = current_index + 32'd3;
      reset_slot    = $urandom_range(0, 23);
      reset_cycles  = $urandom_range(3, 8);
      reset_quiet   = 2;
      reset_restart = $urandom;
      reset_set     = 1;
      lead = $urandom_range(0, 12);
      resets_before = dp_resets;
      while (!rst_dp && !(current_index == reset_index && slot_now + lead >= reset_slot))
        @(negedge clk_dp);
      access(1, SNAP_ARM, current_index + 32'd100, now, status);
      check(status === 2'd0 || status === 2'd1,
            $sformatf("arm meeting a clk_dp reset: status %0d, expected 0 or 1", status));
      if (status === 2'd0)
        ran++;
      else
        lost++;
      wait (!reset_set);
      tries = 0;
      do begin
        access(0, SNAP_STATUS, '0, value, status);
        tries++;
      end while (status === 2'd1 && tries < 40);
      check(value[1:0] === 2'd0 && status === 2'd0,
            $sformatf("arm %0d clk_dp cycles ahead of a %0d-cycle clk_dp reset: state %0d after it, expected idle",
                      lead, reset_cycles, value[1:0]));
      expect_capture("after an arm meeting a clk_dp reset");
    end
    $display("arms meeting a clk_dp reset: %0d accepted before it, %0d refused", ran, lost);

    check(ready_in_reset == 0, $sformatf("read_ready high in or just after a clk_eth reset at %0d edges", ready_in_reset));
    check(ready_early == 0, $sformatf("read_ready high before done or after its withdrawal at %0d edges", ready_early));
    check(ready_unknown == 0, $sformatf("read_ready unknown at %0d edges", ready_unknown));
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(10ms);
    $display("FAIL time-out");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
