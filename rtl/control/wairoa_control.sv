module wairoa_control #(
  parameter int NUM_BEAMS = 12,
  parameter int DOMAINS   = 6,
  parameter int MONITORS  = 6
) (
  input  logic                          clk_ctl,
  input  logic                          rst_ctl,
  input  logic                          rst_power,

  input  logic                          reg_valid,
  input  logic                          reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   reg_address,
  input  logic [31:0]                   reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          reg_ready,
  output logic [31:0]                   reg_read_data,
  output logic [1:0]                    reg_status,

  input  logic                          main_lock,
  input  logic                          eth_lock,
  input  logic [1:0]                    link_a_state,
  input  logic [1:0]                    link_b_state,
  input  logic [DOMAINS-1:0]            domain_in_reset,
  input  logic [15:0]                   bus_timeouts,
  input  logic                          late_command,
  input  logic                          rephase_toggle,
  input  logic [NUM_BEAMS-1:0]          hold_state,

  input  logic [MONITORS-1:0]           monitored_clock,
  output logic [MONITORS-1:0]           clock_present,

  output logic [DOMAINS-1:0]            reset_request,
  output logic [3:0]                    led
);

  localparam logic [31:0] IDENTITY = 32'h5744_4246;
  localparam logic [31:0] VERSION  = 32'h0001_0000;
  localparam int WINDOW = 49152;
  localparam int PULSE   = 16;
  localparam int HOLDOFF = 64;

  // status inputs into clk_ctl; the link states feed supervision, which
  // runs through a clk_ctl reset, so the synchronizer has no reset
  logic       main_lock_seen, eth_lock_seen;
  logic [1:0] link_a_seen, link_b_seen;

  cdc_sync #(.WIDTH(6)) status_sync (
    .clk(clk_ctl), .rst(1'b0),
    .d({main_lock, eth_lock, link_a_state, link_b_state}),
    .q({main_lock_seen, eth_lock_seen, link_a_seen, link_b_seen})
  );

  // clock monitors over a 1 ms window
  logic [$clog2(WINDOW)-1:0] window_count;
  logic                      window_end;
  logic [MONITORS-1:0][19:0] frequency_khz;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      window_count <= '0;
    else
      window_count <= window_end ? '0 : window_count + 1'b1;

  assign window_end = window_count == $bits(window_count)'(WINDOW - 1);

  for (genvar monitor = 0; monitor < MONITORS; monitor++) begin : clock
    clock_monitor probe (
      .clk(monitored_clock[monitor]), .clk_ctl, .rst_ctl, .window_end,
      .present(clock_present[monitor]), .frequency_khz(frequency_khz[monitor])
    );
  end

  // supervision, kept through every reset but the board reset
  logic        timeout_last, bus_timeout;
  logic [31:0] supervision_value;
  logic        supervision_hit, alarm_pending;

  always_ff @(posedge clk_ctl)
    timeout_last <= bus_timeouts[0];

  assign bus_timeout = bus_timeouts[0] != timeout_last && bus_timeouts != '0;

  supervision #(.NUM_BEAMS(NUM_BEAMS), .MONITORS(MONITORS)) supervisor (
    .clk_ctl, .rst_power, .main_lock, .eth_lock, .clock_present,
    .link_a_state(link_a_seen), .link_b_state(link_b_seen),
    .rephase_toggle, .dp_in_reset(domain_in_reset[0]), .late_command, .bus_timeout, .hold_state,
    .write_enable(reg_valid && !reg_ready && reg_write && !rst_ctl && reg_address[11:8] == 4'h0),
    .write_offset(reg_address[7:0]), .write_data(reg_write_data[12:0]),
    .read_offset(reg_address[7:0]), .read_value(supervision_value), .read_hit(supervision_hit),
    .alarm_pending
  );

  // registers
  logic [3:0]                 led_value;
  logic                       led_override;
  logic [3:0]                 heartbeat_divider;
  logic                       heartbeat;
  logic [DOMAINS-1:0]         reset_pending;
  logic [$clog2(PULSE+1)-1:0] pulse_count;
  logic [31:0]                read_value;
  logic [1:0]                 read_status;
  logic                       writable;

  always_comb begin
    read_value  = '0;
    read_status = 2'd0;
    writable    = 1'b0;
    case (reg_address[11:0])
      12'h000: read_value = IDENTITY;
      12'h001: read_value = VERSION;
      12'h002: read_value = 32'(NUM_BEAMS);
      12'h003: read_value = {7'd0, alarm_pending, 2'd0, 6'(domain_in_reset), 2'd0, 6'(clock_present),
                             2'd0, link_b_seen, link_a_seen, eth_lock_seen, main_lock_seen};
      12'h004: begin
        read_value = '0;
        writable   = 1'b1;
      end
      12'h005: begin
        read_value = {27'd0, led_override, led_value};
        writable   = 1'b1;
      end
      12'h006: read_value = {16'd0, bus_timeouts};
      default:
        if (reg_address[11:4] == 8'h01 && reg_address[3:0] < 4'(MONITORS))
          read_value = {12'd0, frequency_khz[reg_address[3:0]]};
        else if (reg_address[11:8] == 4'h0 && supervision_hit)
          read_value = supervision_value;
        else
          read_status = 2'd3;
    endcase
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reg_ready     <= 1'b0;
      reg_read_data <= '0;
      reg_status    <= '0;
      led_value     <= '0;
      led_override  <= 1'b0;
      reset_pending <= '0;
    end else begin
      reg_ready     <= reg_valid && !reg_ready;
      reg_read_data <= reg_write ? '0 : read_value;
      reg_status    <= read_status;
      reset_pending <= '0;
      if (reg_valid && !reg_ready && reg_write && writable) begin
        if (reg_address[11:0] == 12'h004)
          reset_pending <= reg_write_data[DOMAINS-1:0];
        else begin
          led_value    <= reg_write_data[3:0];
          led_override <= reg_write_data[4];
        end
      end
    end

  // reset pulses start HOLDOFF cycles after the write has been answered, so
  // that the answer has crossed to the host port before a reset of clk_ctl
  // flushes the crossing; a reset of clk_ctl itself ends its own pulse
  // early, which the reset synchronizer stretches to its full length
  logic [DOMAINS-1:0]           reset_waiting;
  logic [$clog2(HOLDOFF+1)-1:0] holdoff_count;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reset_waiting <= '0;
      holdoff_count <= '0;
    end else if (reset_pending != '0) begin
      reset_waiting <= reset_pending;
      holdoff_count <= $bits(holdoff_count)'(HOLDOFF);
    end else if (holdoff_count != 0) begin
      holdoff_count <= holdoff_count - 1'b1;
    end else begin
      reset_waiting <= '0;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reset_request <= '0;
      pulse_count   <= '0;
    end else if (reset_waiting != '0 && holdoff_count == 1) begin
      reset_request <= reset_waiting;
      pulse_count   <= $bits(pulse_count)'(PULSE);
    end else if (pulse_count != 0) begin
      pulse_count <= pulse_count - 1'b1;
    end else begin
      reset_request <= '0;
    end

  // leds: main lock, links locked, heartbeat
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      heartbeat_divider <= '0;
      heartbeat         <= 1'b0;
    end else if (window_end) begin
      heartbeat_divider <= heartbeat_divider + 1'b1;
      if (heartbeat_divider == '1)
        heartbeat <= !heartbeat;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      led <= '0;
    else if (led_override)
      led <= led_value;
    else
      led <= {heartbeat, link_b_seen == 2'd3, link_a_seen == 2'd3, main_lock_seen};

endmodule
