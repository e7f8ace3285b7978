module tb_control;

  localparam int EVENTS = 13;
  localparam int LINK_A = 8, LINK_B = 9, TIMEOUT = 12;
  localparam logic [1:0] HUNT = 2'd0, LOCKED = 2'd3;
  localparam logic [15:0] ALARM = 16'h0020, CONDITION = 16'h0022, COUNTERS = 16'h0030, STATUS = 16'h0003;
  localparam real HALF = 1000.0 / 49.152 / 2.0;

  logic        clk_ctl = 1'b0;
  logic        rst_ctl = 1'b1;
  logic        rst_power = 1'b1;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_status;
  logic        main_lock = 1'b1;
  logic        eth_lock = 1'b1;
  logic [1:0]  link_a_state = HUNT;
  logic [1:0]  link_b_state = HUNT;
  logic [5:0]  domain_in_reset = '0;
  logic [15:0] bus_timeouts = '0;
  logic        late_command = 1'b0;
  logic        rephase_toggle = 1'b0;
  logic [11:0] hold_state = '1;
  logic [5:0]  monitored_clock = '0;
  logic [5:0]  clock_present;
  logic [5:0]  reset_request;
  logic [3:0]  led;

  wairoa_control #(.NUM_BEAMS(12)) dut (.*);

  initial forever #(HALF) clk_ctl = ~clk_ctl;

  // clk_dp, clk_out, clk_la, clk_lb, clk_eth and the receive clock
  localparam real MONITORED_HALF [6] = '{5.086, 4.069, 4.069, 4.069, 4.0, 4.0};

  for (genvar n = 0; n < 6; n++) begin : clocks
    initial forever #(MONITORED_HALF[n]) monitored_clock[n] = ~monitored_clock[n];
  end

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %0.1f ns %s", $realtime, what);
    end
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(negedge clk_ctl);
  endtask

  // one access, answered in the cycle after the request
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value, output logic [1:0] status);
    int waited;
    reg_valid = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    waited = 0;
    do begin
      @(negedge clk_ctl);
      waited++;
    end while (!reg_ready && waited < 100);
    value = reg_read_data;
    status = reg_status;
    reg_valid = 1'b0;
    @(negedge clk_ctl);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0]  status;
    access(1'b0, address, '0, value, status);
    check(status == 2'd0 && value === expected,
          $sformatf("%s: read %04x gave %08x status %0d, expected %08x", what, address, value, status, expected));
  endtask

  task automatic expect_supervision(input logic [12:0] alarm, input int timeouts, input int drops_b,
                                   input string what);
    expect_register(ALARM, 32'(alarm), what);
    expect_register(CONDITION, 32'd0, what);
    for (int n = 0; n < EVENTS; n++)
      expect_register(COUNTERS + 16'(n), n == TIMEOUT ? 32'(timeouts) : n == LINK_B ? 32'(drops_b) : 32'd0, what);
  endtask

  // a reset of clk_ctl alone, as the reset synchronizer and tree give it; the
  // bus decoder's time-out count returns to 0 with it
  task automatic reset_ctl(input int length, input string what);
    logic [31:0] value;
    logic [1:0]  status;
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    bus_timeouts = '0;
    cycles(length);
    // a read waiting in the last cycle of the reset is answered in the first cycle after it
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = ALARM;
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    @(negedge clk_ctl);
    check(reg_ready === 1'b1 && reg_status == 2'd0 && reg_read_data == 32'(1 << TIMEOUT),
          $sformatf("%s: first cycle after the reset: ready %b status %0d ALARM %08x", what, reg_ready, reg_status,
                    reg_read_data));
    reg_valid = 1'b0;
    @(negedge clk_ctl);
  endtask

  initial begin
    cycles(20);
    rst_power = 1'b0;
    rst_ctl = 1'b0;
    link_a_state = LOCKED;
    link_b_state = LOCKED;

    // first locks, five clocks and both links up raise nothing
    cycles(300);
    expect_supervision('0, 0, 0, "after the board reset");

    // one bus time-out
    bus_timeouts = 16'd1;
    cycles(20);
    expect_supervision(13'(1 << TIMEOUT), 1, 0, "after a time-out");

    // clk_ctl resets of several lengths with both links locked and up
    reset_ctl(4, "clk_ctl reset of 4 cycles");
    cycles(200);
    expect_supervision(13'(1 << TIMEOUT), 1, 0, "after a clk_ctl reset of 4 cycles");
    reset_ctl(40, "clk_ctl reset of 40 cycles");
    cycles(200);
    expect_supervision(13'(1 << TIMEOUT), 1, 0, "after a clk_ctl reset of 40 cycles");
    expect_register(STATUS, {7'd0, 1'b1, 2'd0, 6'd0, 2'd0, 6'h3F, 2'd0, LOCKED, LOCKED, 1'b1, 1'b1},
                    "STATUS after the clk_ctl resets");

    // a link that drops still counts once
    link_b_state = HUNT;
    cycles(20);
    link_b_state = LOCKED;
    cycles(200);
    expect_supervision(13'((1 << TIMEOUT) | (1 << LINK_B)), 1, 1, "after a drop of link B");

    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time limit");
    $display("tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
