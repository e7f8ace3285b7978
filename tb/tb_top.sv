`timescale 1ps/1ps

module tb_top;
  import tb_pkg::*;
  import tb_hooks_pkg::*;

  parameter int NUM_BEAMS = 12;
  parameter int TELEMETRY_SHIFT = 10;

  localparam real REF_PERIOD_PS = 1.0e6 / 24.576;
  localparam real OSC_PERIOD_PS = 40000.0;

  logic       ref_clk = 1'b0;
  logic       osc_clk = 1'b0;
  logic       reset_n = 1'b0;
  wire        link_a_clk;
  wire        link_a_frame;
  wire  [3:0] link_a_data;
  wire        link_b_clk;
  wire        link_b_frame;
  wire  [3:0] link_b_data;
  wire        beam_clk;
  wire        beam_frame;
  wire  [3:0] beam_data;
  wire        rgmii_rx_clk;
  wire        rgmii_rx_ctl;
  wire  [3:0] rgmii_rxd;
  wire        rgmii_tx_clk;
  wire        rgmii_tx_ctl;
  wire  [3:0] rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  logic       phy_int_n = 1'b1;
  wire        flash_cs_n;
  wire  [3:0] flash_dq;
  wire        config_program_n;
  wire  [3:0] led;

  pullup (mdio);
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  wairoa_top #(
    .NUM_BEAMS(NUM_BEAMS),
    .TELEMETRY_SHIFT(TELEMETRY_SHIFT)
  ) dut (
    .ref_clk(ref_clk),
    .osc_clk(osc_clk),
    .reset_n(reset_n),
    .link_a_clk(link_a_clk),
    .link_a_frame(link_a_frame),
    .link_a_data(link_a_data),
    .link_b_clk(link_b_clk),
    .link_b_frame(link_b_frame),
    .link_b_data(link_b_data),
    .beam_clk(beam_clk),
    .beam_frame(beam_frame),
    .beam_data(beam_data),
    .rgmii_rx_clk(rgmii_rx_clk),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_tx_clk(rgmii_tx_clk),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd),
    .mdc(mdc),
    .mdio(mdio),
    .phy_reset_n(phy_reset_n),
    .phy_int_n(phy_int_n),
    .flash_cs_n(flash_cs_n),
    .flash_dq(flash_dq),
    .config_program_n(config_program_n),
    .led(led)
  );

  tb_link_tx #(.LINK(0)) link_a (
    .clock(link_a_clk),
    .frame(link_a_frame),
    .data(link_a_data)
  );

  tb_link_tx #(.LINK(1)) link_b (
    .clock(link_b_clk),
    .frame(link_b_frame),
    .data(link_b_data)
  );

  tb_beam_rx beam_rx (
    .clock(beam_clk),
    .frame(beam_frame),
    .data(beam_data)
  );

  tb_host host (
    .rx_clock(rgmii_rx_clk),
    .rx_control(rgmii_rx_ctl),
    .rx_data(rgmii_rxd),
    .tx_clock(rgmii_tx_clk),
    .tx_control(rgmii_tx_ctl),
    .tx_data(rgmii_txd)
  );

  // configuration flash on the image's flash pins, clocked through USRMCLK
  wire flash_clock;
  assign flash_clock = flash_mclk;

  qspi_flash flash (
    .cs_n(flash_cs_n),
    .clock(flash_clock),
    .dq(flash_dq)
  );

  // update image that a reboot must find in the flash, from flash.hex
  logic [7:0] update_image [0:65535];
  int         update_bytes = 0;

  task automatic load_update_image();
    int fd;
    int value;
    fd = $fopen({case_dir, "/flash.hex"}, "r");
    if (fd == 0)
      return;
    while (update_bytes < 65536 && $fscanf(fd, "%h", value) == 1) begin
      update_image[update_bytes] = value[7:0];
      update_bytes++;
    end
    $fclose(fd);
    check(KIND_SETUP, update_bytes > 0, "flash.hex holds no byte");
  endtask

  // reboot pulses at config_program_n, 1,024 clk_ctl cycles each
  localparam real PULSE_PS = 1024.0 * 1.0e6 / 49.152;
  int  reboot_pulses = 0;
  int  reboot_expected = 0;
  real pulse_started_ps = 0.0;

  always @(negedge config_program_n)
    if ($realtime > 0.0) begin : reboot_start
      int mismatches;
      pulse_started_ps = $realtime;
      mismatches = 0;
      for (int i = 0; i < update_bytes; i++)
        if (flash.read_byte(24'h200000 + 24'(i)) != update_image[i])
          mismatches++;
      $display("%0t ps: reboot pulse at config_program_n", $time);
      check(KIND_FLASH, flash_cs_n === 1'b1 && !flash.busy(), "reboot while the flash is selected or busy");
      check(KIND_FLASH, update_bytes > 0 && mismatches == 0,
            $sformatf("reboot with %0d of %0d bytes of the update region unlike flash.hex", mismatches, update_bytes));
    end

  always @(posedge config_program_n)
    if (pulse_started_ps > 0.0) begin
      reboot_pulses++;
      check(KIND_FLASH, $realtime - pulse_started_ps > PULSE_PS - 25000.0 && $realtime - pulse_started_ps < PULSE_PS + 25000.0,
            $sformatf("reboot pulse %.1f ns long, %.1f ns expected", ($realtime - pulse_started_ps) / 1000.0, PULSE_PS / 1000.0));
      pulse_started_ps = 0.0;
    end

  // station reference, with stop and phase step hooks
  real ref_phase_ps = 0.0;
  bit  ref_stopped = 1'b0;

  initial begin : reference
    longint edge_number;
    real    next;
    edge_number = 1;
    forever begin
      next = ref_phase_ps + edge_number * REF_PERIOD_PS / 2.0;
      if (next > $realtime)
        #(next - $realtime);
      ref_clk = ref_stopped ? 1'b0 : (edge_number % 2 == 1);
      edge_number++;
    end
  end

  initial begin : oscillator
    longint edge_number;
    real    period;
    real    ppm;
    real    next;
    period = OSC_PERIOD_PS;
    if ($value$plusargs("osc_ppm=%f", ppm))
      period = OSC_PERIOD_PS * (1.0 + ppm * 1.0e-6);
    edge_number = 1;
    forever begin
      next = 1234.0 + edge_number * period / 2.0;
      if (next > $realtime)
        #(next - $realtime);
      osc_clk = !osc_stopped && edge_number % 2 == 1;
      edge_number++;
    end
  end

  // settings and directed hooks
  real reset_release_ns = 2000.0;
  real x_check_from_ns = 0.0;
  real timeout_ns = 0.0;
  bit  timeout_known = 1'b0;
  real spacing_exempt_ns = 0.0;

  task automatic exempt_spacing(input real from_ns);
    if ((from_ns + spacing_exempt_ns) * 1000.0 > spacing_exempt_until_ps)
      spacing_exempt_until_ps = (from_ns + spacing_exempt_ns) * 1000.0;
  endtask

  task automatic wait_ns(input real time_ns);
    if (time_ns * 1000.0 > $realtime)
      #(time_ns * 1000.0 - $realtime);
  endtask

  initial begin : reset_pin
    real at_ns;
    real length_ns;
    wait_ns(reset_release_ns);
    reset_n = 1'b1;
    if ($value$plusargs("reset_at_ns=%f", at_ns)) begin
      length_ns = 1000.0;
      void'($value$plusargs("reset_length_ns=%f", length_ns));
      exempt_spacing(at_ns + length_ns);
      wait_ns(at_ns);
      $display("%0t ps: reset pin asserted for %.0f ns", $time, length_ns);
      reset_n = 1'b0;
      wait_ns(at_ns + length_ns);
      reset_n = 1'b1;
    end
  end

  initial begin : reference_loss
    real at_ns;
    real length_ns;
    if ($value$plusargs("ref_stop_at_ns=%f", at_ns)) begin
      length_ns = 5000.0;
      void'($value$plusargs("ref_stop_length_ns=%f", length_ns));
      exempt_spacing(at_ns + length_ns);
      wait_ns(at_ns);
      $display("%0t ps: station reference stopped for %.0f ns", $time, length_ns);
      ref_stopped = 1'b1;
      wait_ns(at_ns + length_ns);
      ref_stopped = 1'b0;
    end
  end

  initial begin : reference_step
    real at_ns;
    real step_ps;
    if ($value$plusargs("ref_step_at_ns=%f", at_ns) && $value$plusargs("ref_step_ps=%f", step_ps)) begin
      wait_ns(at_ns);
      $display("%0t ps: station reference phase stepped by %.1f ps", $time, step_ps);
      ref_phase_ps = ref_phase_ps + step_ps;
    end
  end

  // no unknown control outputs after reset; the beam lanes carry data from
  // engine banks that hold no known content before their first commit, so
  // they are checked from the first expected frame on, and the RGMII data
  // only while TX_CTL is high
  int unknown_seen = 0;
  logic [3:0] beam_data_checked;
  logic [3:0] rgmii_txd_checked;

  assign beam_data_checked = beam_rx.expected_position >= 0 ? beam_data : 4'b0000;
  assign rgmii_txd_checked = rgmii_tx_ctl !== 1'b0 ? rgmii_txd : 4'b0000;

  always @(beam_clk or beam_frame or beam_data_checked or rgmii_tx_clk or rgmii_tx_ctl or rgmii_txd_checked
           or mdc or phy_reset_n or flash_cs_n or config_program_n or led) begin
    if ($realtime >= x_check_from_ns * 1000.0 && x_check_from_ns > 0.0
        && (^{beam_clk, beam_frame, beam_data_checked, rgmii_tx_clk, rgmii_tx_ctl, rgmii_txd_checked,
              mdc, phy_reset_n, flash_cs_n, config_program_n, led}) === 1'bx) begin
      unknown_seen++;
      fail(KIND_UNKNOWN, $sformatf("unknown control output: beam %b %b %b rgmii %b %b %b mdc %b phy_reset_n %b flash_cs_n %b config_program_n %b led %b",
                                   beam_clk, beam_frame, beam_data, rgmii_tx_clk, rgmii_tx_ctl, rgmii_txd,
                                   mdc, phy_reset_n, flash_cs_n, config_program_n, led));
    end
  end

  // first LOCKED of each element link at its LED, for +lock_within_frames
  real first_lock_ps [0:1] = '{0.0, 0.0};

  always @(posedge led[1])
    if (first_lock_ps[0] == 0.0)
      first_lock_ps[0] = $realtime;

  always @(posedge led[2])
    if (first_lock_ps[1] == 0.0)
      first_lock_ps[1] = $realtime;

  task automatic check_lock_time();
    int frames;
    if (!$value$plusargs("lock_within_frames=%d", frames))
      return;
    for (int link = 0; link < 2; link++) begin
      $display("link %s first LOCKED %.1f frame periods after its start", link == 0 ? "A" : "B",
               (first_lock_ps[link] - link_start_ps[link]) / SAMPLE_PS);
      check(KIND_LOCK, first_lock_ps[link] > 0.0 && first_lock_ps[link] <= frame_start_ps(link, frames),
            $sformatf("link %s not LOCKED within %0d frame periods of its start", link == 0 ? "A" : "B", frames));
    end
  endtask

  // +relock_order: both links relock after every clk_dp reset, and a reset
  // reaches the case when the link that locks second has a join index less
  // than two after the first one's. The lock runs end on the frames at the
  // LED rises less one common delay, so the join indices differ by the frame
  // distance at the two rises (cases without drift or index steps).
  real relock_ps [0:MAX_DP_RESETS-1][0:1];

  always @(posedge led[1])
    note_relock(0);

  always @(posedge led[2])
    note_relock(1);

  task automatic note_relock(input int link);
    if (dp_resets > 0 && relock_ps[dp_resets - 1][link] == 0.0)
      relock_ps[dp_resets - 1][link] = $realtime;
  endtask

  task automatic check_relock_order();
    int     first;
    int     reached;
    longint distance;
    real    frames;
    if (!$test$plusargs("relock_order"))
      return;
    reached = 0;
    for (int n = 0; n < dp_resets; n++) begin
      if (relock_ps[n][0] == 0.0 || relock_ps[n][1] == 0.0) begin
        fail(KIND_RELOCK, $sformatf("clk_dp reset %0d: link %s not LOCKED again at its LED", n + 1,
                                    relock_ps[n][0] == 0.0 ? "A" : "B"));
        continue;
      end
      first = relock_ps[n][1] < relock_ps[n][0];
      frames = ((relock_ps[n][!first] - relock_ps[n][first]) - (link_start_ps[!first] - link_start_ps[first])) / SAMPLE_PS;
      distance = longint'(frames) + (link_index_offset[!first] - link_index_offset[first]);
      $display("clk_dp reset %0d: link %s LOCKED %.1f ns before link %s, whose join index is %0d later (%.2f)",
               n + 1, first ? "B" : "A", (relock_ps[n][!first] - relock_ps[n][first]) / 1000.0,
               first ? "A" : "B", distance, frames);
      if (distance <= 1)
        reached++;
    end
    check(KIND_RELOCK, reached > 0,
          $sformatf("in none of %0d clk_dp resets was the second link's join index less than two after the first's: the run does not reach the case",
                    dp_resets));
  endtask

  task automatic end_run();
    beam_rx.report();
    host.telemetry_report();
    check_lock_time();
    check_relock_order();
    sweep_report();
    check(KIND_UNKNOWN, unknown_seen == 0, "");
    $display("flash: %0d selects, %0d erases, %0d programs, %0d reads, %0d busy status bytes, %0d cut frames, %0d reboot pulses",
             flash.selects, flash.erases, flash.programs, flash.reads, flash.busy_polls, flash.cut_frames, reboot_pulses);
    check(KIND_FLASH, flash.breaches == 0, $sformatf("%0d breaches of the flash's rules", flash.breaches));
    check(KIND_FLASH, reboot_pulses == reboot_expected && pulse_started_ps == 0.0,
          $sformatf("%0d reboot pulses, %0d expected", reboot_pulses, reboot_expected));
    // +toggle_window: the frame-start toggle must have been caught by the
    // synchronizer in two different clk_out cycles
    if ($test$plusargs("first_access="))
      check(KIND_FIRST, first_access_done, "no reset of the domain ended during the run");
    if ($test$plusargs("toggle_window"))
      check(KIND_WINDOW, $countones(toggle_slots) >= 2,
            $sformatf("frame-start events reached the framer only at slots %b", toggle_slots));
    summary();
    if (failed > 0 || passed == 0)
      $fatal(1, "testbench failed");
    $finish;
  endtask

  initial begin : run
    string directory;
    string pattern;
    real   value;
    int    count;
    real   last_frame_ps;

    if (!$value$plusargs("case=%s", directory)) begin
      fail(KIND_SETUP, "no +case=DIRECTORY given");
      end_run();
    end
    beams = NUM_BEAMS;
    if ($value$plusargs("latency_ps=%f", value)) latency_target_ps = value;
    if ($value$plusargs("latency_tolerance_ps=%f", value)) latency_tolerance_ps = value;
    if ($value$plusargs("reset_release_ns=%f", value)) reset_release_ns = value;
    if ($value$plusargs("spacing_exempt_ns=%f", value)) spacing_exempt_ns = value;
    if ($value$plusargs("clkdivf_late=%s", pattern)) clkdivf_late_match = pattern;
    if ($value$plusargs("pll_skew=%s", pattern)) pll_skew_match = pattern;
    if ($value$plusargs("pll_unlock=%s", pattern)) pll_unlock_match = pattern;
    if ($value$plusargs("pll_skew_ps=%f", value)) pll_skew_ps = value;
    if ($value$plusargs("pll_dither_ps=%f", value)) pll_dither_ps = value;
    if ($value$plusargs("pll_lock_cycles=%d", count)) pll_lock_cycles = count;
    if ($value$plusargs("reboot_pulses=%d", count)) reboot_expected = count;
    x_check_from_ns = reset_release_ns + 20000.0;
    if ($value$plusargs("x_check_from_ns=%f", value)) x_check_from_ns = value;

    load_case(directory);
    load_update_image();
    if (failed > 0) begin
      $display("case %s not usable", directory);
      end_run();
    end

    last_frame_ps = frame_start_ps(0, link_frames[0]);
    if (frame_start_ps(1, link_frames[1]) > last_frame_ps)
      last_frame_ps = frame_start_ps(1, link_frames[1]);
    timeout_ns = last_frame_ps / 1000.0 + 200000.0;
    if ($value$plusargs("timeout_ns=%f", value)) timeout_ns = value;
    $display("case %s: %0d and %0d link frames, %0d expected beam frames, %0d host transactions, timeout %.0f ns",
             directory, link_frames[0], link_frames[1], expected_frames, host_count, timeout_ns);

    timeout_known = 1'b1;
    wait (beam_rx.expected_position >= expected_frames && host.done);
    end_run();
  end

  // watchdog; a fork here made Verilator's split C++ output fail to
  // compile on long cases, so it is a process of its own
  initial begin : watchdog
    wait (timeout_known);
    wait_ns(timeout_ns);
    fail(KIND_WATCHDOG, $sformatf("time-out after %.0f ns", timeout_ns));
    end_run();
  end

endmodule
