module tb_calib_tone;

  localparam int MAX_PERIODS  = 16384;
  localparam int MAX_COMMANDS = 8192;
  localparam int WAIT = 1, WRITE = 2, READ = 3, READ_ANY = 4, TIMED = 5, REPORT_OLD = 6, REPORT_POLL = 7,
                 END = 8;
  localparam logic [15:0] TONE_STATUS = 16'h20B5;
  localparam int REPLY_LIMIT = 20000;
  localparam real DP_HALF = 5.086;

  logic clk_dp, clk_ctl;
  logic rst_dp, rst_ctl;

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
  logic        reg_valid;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_ready;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_status;
  logic [5:0]       power_address;
  logic [31:0]      power_data;
  logic [1:0]       power_tag_valid;
  logic [1:0][22:0] power_tag_block;

  element_calibration dut (.*);

  logic [31:0] meta         [2];
  logic [34:0] period_list  [MAX_PERIODS];
  logic [47:0] raw_list     [MAX_PERIODS * 16];
  logic [59:0] command_list [MAX_COMMANDS];

  int periods, commands;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 30)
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

  initial begin
    $readmemh("meta.hex", meta);
    {periods, commands} = {meta[0], meta[1]};
    $readmemh("period.hex", period_list, 0, periods - 1);
    $readmemh("raw.hex", raw_list, 0, periods * 16 - 1);
    $readmemh("program.hex", command_list, 0, commands - 1);
  end

  // raw pair bus, 24 cycles a period
  logic [31:0] index_seen = '0;
  bit          stream_done = 0;

  initial begin
    rst_dp = 1'b1;
    {raw_valid, raw_pair, raw_index, raw_data, raw_delivered} = '0;
    power_address = '0;
    repeat (40) @(negedge clk_dp);
    rst_dp = 1'b0;
    repeat (60) @(negedge clk_dp);
    for (int n = 0; n < periods; n++)
      for (int c = 0; c < 24; c++) begin
        rst_dp = period_list[n][34];
        if (c < 16) begin
          raw_valid     = 1'b1;
          raw_pair      = 4'(c);
          raw_index     = period_list[n][31:0];
          raw_data      = raw_list[n * 16 + c];
          raw_delivered = period_list[n][33:32];
        end else begin
          raw_valid     = 1'b0;
          raw_pair      = 4'($urandom);
          raw_index     = $urandom;
          raw_data      = {$urandom, 16'($urandom)};
          raw_delivered = 2'($urandom);
        end
        if (c == 0)
          index_seen = period_list[n][31:0];
        @(negedge clk_dp);
      end
    raw_valid = 1'b0;
    stream_done = 1;
  end

  // the accumulator read port serves clk_ctl only while no window is open,
  // and the estimator writes the accumulators only while one is
  always @(posedge clk_dp)
    if (dut.estimator.r4_write && !dut.estimator.window_busy)
      check(1'b0, "accumulator written with no window open");

  always @(posedge clk_ctl)
    if ((dut.gain_solve.state == 6'd1 || dut.gain_solve.state == 6'd2) && dut.estimator.window_busy)
      check(1'b0, "accumulator read by clk_ctl while a window is open");

  // solve length against the bound of the specification
  localparam int SOLVE_LIMIT = 11354;
  int solve_cycles = 0;
  int solve_longest = 0;

  always @(posedge clk_ctl)
    if (dut.gain_solve.busy)
      solve_cycles++;
    else if (solve_cycles != 0) begin
      check(solve_cycles <= SOLVE_LIMIT, $sformatf("solve took %0d clk_ctl cycles", solve_cycles));
      if (solve_cycles > solve_longest)
        solve_longest = solve_cycles;
      solve_cycles = 0;
    end

  int accesses_in_apply = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [1:0] status);
    int waited;
    bit met_apply;
    met_apply = 0;
    reg_valid      = 1'b1;
    reg_write      = write;
    reg_address    = address;
    reg_write_data = data;
    waited = 0;
    do begin
      @(negedge clk_ctl);
      waited++;
      if (dut.internal)
        met_apply = 1;
    end while (!reg_ready && waited <= REPLY_LIMIT);
    if (met_apply)
      accesses_in_apply++;
    check(reg_ready, $sformatf("register %h no answer", address));
    check(waited <= 64, $sformatf("register %h answered after %0d cycles", address, waited));
    read_data = reg_read_data;
    status    = reg_status;
    reg_valid = 1'b0;
    @(negedge clk_ctl);
  endtask

  initial begin
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] data, value;
    logic [3:0]  expected_status;
    logic [1:0]  status;
    logic [31:0] report_old, status_before, status_after;
    int          reports_busy, reports_done;

    rst_ctl = 1'b1;
    {reg_valid, reg_write, reg_address, reg_write_data} = '0;
    repeat (20) @(negedge clk_ctl);
    rst_ctl = 1'b0;
    repeat (20) @(negedge clk_ctl);
    #1;
    for (int n = 0; n < commands; n++) begin
      {op, address, data, expected_status} = command_list[n];
      case (int'(op))
        WAIT:
          while ($signed(index_seen - data) < 0 && !stream_done)
            @(negedge clk_ctl);
        WRITE, TIMED: begin
          access(1'b1, address, data, value, status);
          check(status == expected_status[1:0],
                $sformatf("command %0d write %h data %h status %0d, expected %0d", n, address, data, status,
                          expected_status));
        end
        READ: begin
          access(1'b0, address, 32'd0, value, status);
          check(status == expected_status[1:0] && value === data,
                $sformatf("command %0d read %h data %h status %0d, expected %h status %0d", n, address, value,
                          status, data, expected_status));
        end
        READ_ANY: begin
          access(1'b0, address, 32'd0, value, status);
          check(status == expected_status[1:0],
                $sformatf("command %0d read %h status %0d, expected %0d", n, address, status, expected_status));
        end
        REPORT_OLD:
          report_old = data;
        // a report read between two status reads: the last window's while
        // BUSY stays set, the new one's once BUSY has cleared
        REPORT_POLL: begin
          access(1'b0, TONE_STATUS, 32'd0, status_before, status);
          access(1'b0, address, 32'd0, value, status);
          access(1'b0, TONE_STATUS, 32'd0, status_after, status);
          if (status_before[0] && status_after[0]) begin
            reports_busy++;
            check(value === report_old,
                  $sformatf("command %0d read %h while BUSY gave %h, expected %h of the last window", n, address,
                            value, report_old));
          end else if (!status_before[0]) begin
            reports_done++;
            check(value === data,
                  $sformatf("command %0d read %h after BUSY gave %h, expected %h", n, address, value, data));
          end
        end
        default: break;
      endcase
    end
    $display("report reads while BUSY %0d, after %0d", reports_busy, reports_done);
    check(reports_busy > 0 && reports_done > 0, "report reads did not meet both sides of BUSY");
    $display("longest solve %0d clk_ctl cycles", solve_longest);
    $display("accesses that met an internal apply: %0d", accesses_in_apply);
    check(accesses_in_apply > 0, "no access met an internal apply");
    $display("tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
