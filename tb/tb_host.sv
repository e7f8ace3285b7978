`timescale 1ps/1ps

// Host and PHY side of the RGMII port. The receive clock is sent
// centre-aligned (PHY receive delay on), and the transmit bus is sampled on
// the edges of rgmii_tx_clk, which the image shifts by 90 degrees itself.
module tb_host (
  output logic       rx_clock,
  output logic       rx_control,
  output logic [3:0] rx_data,
  input              tx_clock,
  input              tx_control,
  input        [3:0] tx_data
);
  import tb_pkg::*;
  import tb_hooks_pkg::set_pll_unlock;

  localparam int QUEUE = 32768;
  localparam int FRAME_BYTES = 2048;
  localparam int RECORDS = 64;

  logic [47:0] host_mac = 48'h02_00_00_00_00_10;
  logic [47:0] device_mac = 48'hFF_FF_FF_FF_FF_FF;
  logic [31:0] host_ip = 32'hC0_A8_01_01;
  logic [31:0] device_ip = 32'hC0_A8_01_0A;
  logic [15:0] host_port = 16'd50000;
  logic [15:0] device_port = 16'd22340;
  logic [15:0] telemetry_port = 16'd50001;
  bit          echo = 0;
  real         period = 8000.0;

  bit done = 0;
  int arp_answered = 0;
  bit device_mac_known = 0;
  real response_timeout_ns = 200000.0;
  real poll_ns = 10000.0;
  real host_start_ns = 30000.0;

  // last response of the host protocol
  byte         response [0:1499];
  int          response_length = 0;
  int          responses = 0;

  // line symbols to send, bit 8 is TX_EN
  logic [8:0] queue [0:QUEUE-1];
  int         queue_head = 0;
  int         queue_tail = 0;

  // frame under construction, without preamble and FCS
  byte frame [0:FRAME_BYTES-1];
  int  frame_length = 0;

  // frames sent, kept for the echo comparison
  byte record [0:RECORDS-1][0:FRAME_BYTES-1];
  int  record_length [0:RECORDS-1];
  int  record_head = 0;
  int  record_tail = 0;

  initial begin
    logic [31:0] value;
    real ppm;
    if ($value$plusargs("host_ip=%h", value)) host_ip = value;
    if ($value$plusargs("device_ip=%h", value)) device_ip = value;
    if ($value$plusargs("device_port=%d", value)) device_port = value[15:0];
    if ($value$plusargs("host_port=%d", value)) host_port = value[15:0];
    if ($value$plusargs("telemetry_port=%d", value)) telemetry_port = value[15:0];
    if ($value$plusargs("phy_ppm=%f", ppm)) period = 8000.0 * (1.0 + ppm * 1.0e-6);
    echo = $test$plusargs("host_echo");
    if ($value$plusargs("host_start_ns=%f", ppm)) host_start_ns = ppm;
    if ($value$plusargs("host_timeout_ns=%f", ppm)) response_timeout_ns = ppm;
    if ($value$plusargs("host_poll_ns=%f", ppm)) poll_ns = ppm;
    if ($value$plusargs("osc_stop_ns=%f", ppm)) osc_stop_ns = ppm;
  end

  // CRC-32 of Ethernet, reflected
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input byte value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  task automatic push(input bit enable, input byte value);
    if ((queue_tail + 1) % QUEUE == queue_head) begin
      fail(KIND_ETHERNET, "host transmit queue full");
      return;
    end
    queue[queue_tail] = {enable, value};
    queue_tail = (queue_tail + 1) % QUEUE;
  endtask

  task automatic put8(input byte value);
    frame[frame_length] = value;
    frame_length++;
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  // pad, add preamble and FCS, queue and keep a copy
  task automatic send_frame();
    logic [31:0] crc;
    while (frame_length < 60)
      put8(8'h00);
    for (int i = 0; i < 7; i++)
      push(1, 8'h55);
    push(1, 8'hD5);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < frame_length; i++) begin
      push(1, frame[i]);
      crc = crc32_byte(crc, frame[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++)
      push(1, crc[8*i +: 8]);
    for (int i = 0; i < 12; i++)
      push(0, 8'h00);
    if ((record_tail + 1) % RECORDS != record_head) begin
      for (int i = 0; i < frame_length; i++)
        record[record_tail][i] = frame[i];
      record_length[record_tail] = frame_length;
      record_tail = (record_tail + 1) % RECORDS;
    end
    frame_length = 0;
  endtask

  task automatic arp(input logic [15:0] operation, input logic [47:0] destination,
                     input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                     input logic [47:0] target_mac, input logic [31:0] target_ip);
    frame_length = 0;
    put48(destination);
    put48(sender_mac);
    put16(16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    put8(8'd6);
    put8(8'd4);
    put16(operation);
    put48(sender_mac);
    put32(sender_ip);
    put48(target_mac);
    put32(target_ip);
    send_frame();
  endtask

  // UDP datagram from the host to the image, payload already in payload_bytes
  byte payload_bytes [0:FRAME_BYTES-1];
  int  payload_length = 0;
  logic [15:0] ip_identification = 16'h0100;

  task automatic udp();
    logic [31:0] sum;
    int          header;
    frame_length = 0;
    put48(device_mac);
    put48(host_mac);
    put16(16'h0800);
    header = frame_length;
    put16(16'h4500);
    put16(16'(20 + 8 + payload_length));
    put16(ip_identification);
    ip_identification++;
    put16(16'h4000);
    put16(16'h4011);
    put16(16'h0000);
    put32(host_ip);
    put32(device_ip);
    sum = 0;
    for (int i = header; i < header + 20; i += 2)
      sum += {frame[i], frame[i+1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    frame[header + 10] = ~sum[15:8];
    frame[header + 11] = ~sum[7:0];
    put16(host_port);
    put16(device_port);
    put16(16'(8 + payload_length));
    put16(16'h0000);
    for (int i = 0; i < payload_length; i++)
      put8(payload_bytes[i]);
    send_frame();
  endtask

  // RGMII transmit to the image
  initial begin : line
    logic [8:0] symbol;
    rx_clock = 1'b0;
    rx_control = 1'b0;
    rx_data = 4'h0;
    forever begin
      if (queue_head != queue_tail) begin
        symbol = queue[queue_head];
        queue_head = (queue_head + 1) % QUEUE;
      end else begin
        symbol = 9'h000;
      end
      rx_control = symbol[8];
      rx_data = symbol[3:0];
      #(period / 4.0);
      rx_clock = 1'b1;
      #(period / 4.0);
      rx_data = symbol[7:4];
      #(period / 4.0);
      rx_clock = 1'b0;
      #(period / 4.0);
    end
  end

  // RGMII receive from the image
  byte received [0:FRAME_BYTES-1];
  int  received_length = 0;
  bit  receiving = 0;
  logic [3:0] low_nibble;
  logic       enable_rising;

  always @(posedge tx_clock) begin
    low_nibble = tx_data;
    enable_rising = tx_control;
    if (!(tx_control === 1'b1) && receiving) begin
      receiving = 0;
      process_frame();
    end
  end

  always @(negedge tx_clock) begin
    if (enable_rising === 1'b1) begin
      if (!receiving) begin
        receiving = 1;
        received_length = 0;
      end
      if (tx_control !== 1'b1)
        fail(KIND_ETHERNET, "TX_ER asserted during a frame");
      if (received_length < FRAME_BYTES) begin
        received[received_length] = {tx_data, low_nibble};
        received_length++;
      end
    end
  end

  function automatic logic [15:0] get16(input int position);
    return {received[position], received[position + 1]};
  endfunction

  function automatic logic [31:0] get32(input int position);
    return {get16(position), get16(position + 2)};
  endfunction

  function automatic logic [47:0] get48(input int position);
    return {get16(position), get32(position + 2)};
  endfunction

  task automatic process_frame();
    int          start;
    int          length;
    logic [31:0] crc;
    logic [31:0] sum;
    logic [15:0] ethertype;
    bit          same;

    start = 0;
    while (start < received_length && received[start] == 8'h55)
      start++;
    if (start == 0 || start >= received_length || received[start] != 8'hD5) begin
      fail(KIND_ETHERNET, "frame without preamble and start delimiter");
      return;
    end
    start++;
    length = received_length - start;
    check(KIND_ETHERNET, length >= 64, $sformatf("frame of %0d bytes", length));
    if (length < 18)
      return;

    crc = 32'hFFFFFFFF;
    for (int i = start; i < received_length - 4; i++)
      crc = crc32_byte(crc, received[i]);
    crc = ~crc;
    check(KIND_ETHERNET, crc == {received[received_length-1], received[received_length-2],
                                 received[received_length-3], received[received_length-4]},
          "frame check sequence wrong");

    // shift to frame start so header offsets are absolute
    for (int i = 0; i < length; i++)
      received[i] = received[start + i];
    received_length = length - 4;

    if (echo) begin
      same = record_head != record_tail && record_length[record_head] == received_length;
      if (same)
        for (int i = 0; i < received_length; i++)
          if (received[i] !== record[record_head][i])
            same = 0;
      check(KIND_ETHERNET, same, "echoed frame differs from the frame sent");
      if (record_head != record_tail)
        record_head = (record_head + 1) % RECORDS;
    end else begin
      check(KIND_ETHERNET, get48(0) == host_mac || get48(0) == 48'hFFFFFFFFFFFF,
            $sformatf("frame for %012x", get48(0)));
    end

    ethertype = get16(12);
    if (ethertype == 16'h0806) begin
      if (get16(20) == 16'h0001 && get32(38) == host_ip && get48(6) != host_mac) begin
        arp(16'h0002, get48(22), host_mac, host_ip, get48(22), get32(28));
        arp_answered++;
      end else if (get16(20) == 16'h0002 && get32(28) == device_ip) begin
        device_mac = get48(22);
        device_mac_known = 1;
      end
    end else if (ethertype == 16'h0800) begin
      sum = 0;
      for (int i = 14; i < 34; i += 2)
        sum += get16(i);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      sum = (sum & 32'hFFFF) + (sum >> 16);
      check(KIND_ETHERNET, sum[15:0] == 16'hFFFF, "IPv4 header checksum wrong");
      check(KIND_ETHERNET, received[14] == 8'h45, $sformatf("IPv4 version and header length %02x", received[14]));
      if (!echo && received[23] == 8'd17 && received[14] == 8'h45 && get16(36) == telemetry_port)
        take_telemetry();
      else if (!echo && received[23] == 8'd17 && received[14] == 8'h45)
        take_response();
    end
  endtask

  // host protocol of the interface specification
  task automatic take_response();
    int udp_length;
    udp_length = get16(38);
    if (get16(34) != device_port || get16(36) != host_port) begin
      fail(KIND_HOST, $sformatf("UDP datagram from port %0d to port %0d", get16(34), get16(36)));
      return;
    end
    if (udp_length < 8 || 34 + udp_length > received_length) begin
      fail(KIND_HOST, $sformatf("UDP length %0d in a frame of %0d bytes", udp_length, received_length));
      return;
    end
    response_length = udp_length - 8;
    for (int i = 0; i < response_length && i < 1500; i++)
      response[i] = received[42 + i];
    responses++;
  endtask

  function automatic logic [31:0] response32(input int position);
    return {response[position], response[position + 1], response[position + 2], response[position + 3]};
  endfunction

  logic [31:0] epoch = 32'h0;
  logic [31:0] sequence_number = 32'h1;
  logic [7:0]  response_status;

  // telemetry datagram, compared word by word with the record of its number
  int telemetry_received = 0;
  int telemetry_uncompared = 0;

  task automatic take_telemetry();
    int          udp_length;
    int          words;
    int          line;
    logic [31:0] number;
    logic [31:0] value;
    string       difference;
    udp_length = get16(38);
    telemetry_received++;
    if (get16(34) != device_port || udp_length < 8 + 12 || 34 + udp_length > received_length) begin
      fail(KIND_TELEMETRY, $sformatf("telemetry datagram from port %0d, UDP length %0d in a frame of %0d bytes",
                                     get16(34), udp_length, received_length));
      return;
    end
    words = (udp_length - 8) / 4;
    number = get32(42 + 8);
    if ($test$plusargs("telemetry_dump")) begin
      difference = "";
      for (int w = 0; w < words; w++)
        difference = {difference, $sformatf(" %08x", get32(42 + 4 * w))};
      $display("%0t ps: telemetry record %0d:%s", $time, number, difference);
    end
    line = -1;
    for (int n = 0; n < telemetry_records; n++)
      if (telemetry_number[n] == number)
        line = n;
    if (line < 0) begin
      // records before the first listed one, or after the last, fall
      // outside the run of the model and are not compared
      if (telemetry_records > 0 && number > telemetry_number[0]
          && number < telemetry_number[telemetry_records - 1])
        fail(KIND_TELEMETRY, $sformatf("telemetry record %0d is not in telemetry.txt", number));
      else if (telemetry_records == 0)
        fail(KIND_TELEMETRY, $sformatf("telemetry record %0d sent, none expected", number));
      else
        telemetry_uncompared++;
      return;
    end
    check(KIND_TELEMETRY, !telemetry_seen[line], $sformatf("telemetry record %0d received twice", number));
    telemetry_seen[line] = 1;
    check(KIND_TELEMETRY, (udp_length - 8) == 4 * telemetry_words[line] && (udp_length - 8) % 4 == 0,
          $sformatf("telemetry record %0d: %0d payload bytes, %0d expected", number, udp_length - 8,
                    4 * telemetry_words[line]));
    difference = "";
    for (int w = 0; w < words && w < telemetry_words[line]; w++) begin
      value = get32(42 + 4 * w);
      if (telemetry_known[line][w] && value !== telemetry_word[line][w])
        difference = {difference, $sformatf(" word %0d %08x (%08x expected)", w, value, telemetry_word[line][w])};
    end
    check(KIND_TELEMETRY, difference == "", $sformatf("telemetry record %0d:%s", number, difference));
    if (epoch != 32'h0)
      check(KIND_TELEMETRY, get32(42 + 4) == epoch,
            $sformatf("telemetry record %0d: epoch %08x, %08x expected", number, get32(42 + 4), epoch));
  endtask

  task automatic telemetry_report();
    int missing;
    missing = 0;
    for (int n = 0; n < telemetry_records; n++)
      if (!telemetry_seen[n])
        missing++;
    if (telemetry_records > 0 || telemetry_received > 0)
      $display("telemetry: %0d datagrams received, %0d of %0d records compared, %0d outside the listed records",
               telemetry_received, telemetry_records - missing, telemetry_records, telemetry_uncompared);
    if (telemetry_records > 0)
      check(KIND_TELEMETRY, missing == 0, $sformatf("%0d telemetry records not received", missing));
  endtask

  // one outstanding request, sent again unchanged until its response arrives
  task automatic request(input byte kind, input logic [15:0] count, input logic [15:0] parameter_value,
                         output bit answered);
    int seen;
    int tries;
    real deadline;
    logic [15:0] magic;
    answered = 0;
    payload_bytes[0] = 8'h57;
    payload_bytes[1] = 8'h44;
    payload_bytes[2] = 8'h01;
    payload_bytes[3] = kind;
    {payload_bytes[4], payload_bytes[5], payload_bytes[6], payload_bytes[7]} = epoch;
    {payload_bytes[8], payload_bytes[9], payload_bytes[10], payload_bytes[11]} = sequence_number;
    {payload_bytes[12], payload_bytes[13]} = count;
    {payload_bytes[14], payload_bytes[15]} = parameter_value;
    for (int i = 16; i < 20; i++)
      payload_bytes[i] = 8'h00;
    payload_length = 20 + 8 * count;
    for (tries = 0; tries < 20 && !answered; tries++) begin
      seen = responses;
      udp();
      deadline = $realtime + response_timeout_ns * 1000.0;
      while (responses == seen && $realtime < deadline)
        #(poll_ns * 1000.0);
      while (responses != seen && !answered) begin
        seen = responses;
        magic = {response[0], response[1]};
        if (response_length >= 20 && magic == 16'h5744 && response[3] == kind
            && response32(8) == sequence_number)
          answered = 1;
      end
    end
    if (!answered) begin
      fail(KIND_HOST, $sformatf("no response to sequence %0d after %0d tries", sequence_number, tries));
      return;
    end
    response_status = response[14];
  endtask

  // epoch-0 request: learn the epoch and the last executed sequence number
  task automatic learn_epoch(output bit answered);
    epoch = 32'h0;
    request(8'h01, 16'h0, 16'h0, answered);
    if (!answered)
      return;
    check(KIND_HOST, response_status == 8'd1, $sformatf("status %0d to epoch 0, STALE_EPOCH expected", response_status));
    epoch = response32(4);
    sequence_number = response[15][1] ? response32(16) + 1 : sequence_number + 1;
    check(KIND_HOST, epoch[15:0] != 16'h0, $sformatf("epoch %08x has a zero count half", epoch));
  endtask

  // until frame INDEX starts at the pins of the later link
  task automatic wait_for_index(input logic [31:0] index);
    real latest;
    longint period;
    latest = 0.0;
    for (int link = 0; link < 2; link++)
      if (link_offset_known[link]) begin
        period = longint'(index) - link_index_offset[link];
        while (period >= 64'sd2147483648)
          period = period - 64'sd4294967296;
        while (period < -64'sd2147483648)
          period = period + 64'sd4294967296;
        period = stepped_period(link, period);
        if (frame_start_ps(link, period) > latest)
          latest = frame_start_ps(link, period);
      end
    if (latest > $realtime)
      #(latest - $realtime);
  endtask

  // A timed command whose response is lost while the host port resets: the
  // first response is discarded, the Ethernet oscillator stops so that the
  // PLL unlocks and clk_eth resets, and the unchanged retry must be refused
  // as STALE_EPOCH. The host then learns the new epoch and reads the
  // register back, which must hold the index, so the command ran once.
  task automatic across_reset(input int n, output bit answered);
    logic [31:0] retry_epoch;
    logic [31:0] retry_sequence;
    payload_bytes[20] = 8'h01;
    payload_bytes[21] = 8'h00;
    {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
    {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = host_data[n];
    request(8'h01, 16'h1, 16'h0, answered);
    if (!answered)
      return;
    $display("%0t ps: host.txt line %0d: response discarded, Ethernet oscillator stopped", $time, n + 1);
    retry_epoch = epoch;
    retry_sequence = sequence_number;
    osc_stopped = 1'b1;
    #(osc_stop_ns * 1000.0);
    osc_stopped = 1'b0;
    #(osc_settle_ns * 1000.0);

    payload_bytes[20] = 8'h01;
    payload_bytes[21] = 8'h00;
    {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
    {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = host_data[n];
    epoch = retry_epoch;
    sequence_number = retry_sequence;
    request(8'h01, 16'h1, 16'h0, answered);
    if (!answered)
      return;
    check(KIND_HOST, response_status == 8'd1,
          $sformatf("host.txt line %0d: retry after the host port reset gave status %0d, STALE_EPOCH expected",
                    n + 1, response_status));

    learn_epoch(answered);
    if (!answered)
      return;
    check(KIND_HOST, epoch != retry_epoch, $sformatf("epoch %08x unchanged by the host port reset", epoch));
    payload_bytes[20] = 8'h00;
    payload_bytes[21] = 8'h00;
    {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
    {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = 32'h0;
    request(8'h01, 16'h1, 16'h0, answered);
    if (!answered)
      return;
    check(KIND_HOST, response_status == 8'd0 && response[21] == 8'd0 && response32(24) == host_data[n],
          $sformatf("host.txt line %0d: read back of %04x after the host port reset: status %0d, bus status %0d, %08x, %08x expected",
                    n + 1, host_address[n][15:0], response_status, response[21], response32(24), host_data[n]));
    sequence_number++;
  endtask

  // A write that resets the host port (RESET bit 5). Its response may be
  // lost, so the host takes either the response or the STALE_EPOCH of a
  // retry after the reset, and then learns the new epoch.
  task automatic reset_write(input int n, output bit answered);
    logic [31:0] old_epoch;
    old_epoch = epoch;
    payload_bytes[20] = 8'h01;
    payload_bytes[21] = 8'h00;
    {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
    {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = host_data[n];
    request(8'h01, 16'h1, 16'h0, answered);
    if (!answered)
      return;
    $display("%0t ps: host.txt line %0d: write that resets the host port answered with status %0d", $time, n + 1,
             response_status);
    check(KIND_HOST, (response_status == 8'd0 && response[21] == 8'd0) || response_status == 8'd1,
          $sformatf("host.txt line %0d: write of %04x that resets the host port: status %0d, bus status %0d",
                    n + 1, host_address[n][15:0], response_status, response[21]));
    #(osc_settle_ns * 1000.0);
    learn_epoch(answered);
    if (!answered)
      return;
    check(KIND_HOST, epoch != old_epoch, $sformatf("epoch %08x unchanged by the host port reset", epoch));
  endtask

  // reads every poll interval until the data equal the line's, at most
  // POLL_LIMIT times
  localparam int POLL_LIMIT = 2000;

  task automatic poll(input int n, output bit answered);
    int tries;
    bit matched;
    matched = 0;
    for (tries = 0; tries < POLL_LIMIT && !matched; tries++) begin
      payload_bytes[20] = 8'h00;
      payload_bytes[21] = 8'h00;
      {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
      {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = 32'h0;
      request(8'h01, 16'h1, 16'h0, answered);
      if (!answered)
        return;
      sequence_number++;
      if (response_status != 8'd0 || response[21] != 8'd0) begin
        fail(KIND_HOST, $sformatf("host.txt line %0d: poll of %04x: request status %0d, bus status %0d",
                                  n + 1, host_address[n][15:0], response_status, response[21]));
        return;
      end
      matched = response32(24) == host_data[n];
    end
    check(KIND_HOST, matched, $sformatf("host.txt line %0d: %04x read %08x after %0d polls, %08x expected",
                                        n + 1, host_address[n][15:0], response32(24), tries, host_data[n]));
  endtask

  // snapshot block read: every word of the block against snapshot.hex
  task automatic snapshot_block(input int n, output bit answered);
    int block;
    int wrong;
    int first_wrong;
    logic [31:0] word;
    block = host_data[n];
    request(8'h02, 16'h0, 16'(block), answered);
    if (!answered)
      return;
    check(KIND_HOST, response_status == 8'd0 && response_length == 20 + 1024,
          $sformatf("host.txt line %0d: snapshot block %0d: status %0d with %0d bytes", n + 1, block,
                    response_status, response_length));
    wrong = 0;
    first_wrong = -1;
    if (response_length == 20 + 1024)
      for (int position = 0; position < 256; position++) begin
        word = response32(20 + 4 * position);
        if (word !== snapshot_word[256 * block + position]) begin
          if (wrong == 0)
            first_wrong = position;
          wrong++;
        end
      end
    check(KIND_HOST, wrong == 0,
          $sformatf("host.txt line %0d: snapshot block %0d: %0d of 256 words wrong, first at offset %0d input %0d (%08x, %08x expected)",
                    n + 1, block, wrong, 8 * block + first_wrong / 32, first_wrong % 32,
                    first_wrong < 0 ? 32'h0 : response32(20 + 4 * first_wrong),
                    first_wrong < 0 ? 32'h0 : snapshot_word[256 * block + first_wrong]));
    sequence_number++;
  endtask

  // M lines: consecutive ones are one register batch of writes, whose
  // results must each carry status 0, the operation and address sent and
  // data 0, as an ordinary write's result does. A line with = writes the data
  // of the last R line.
  logic [31:0] last_read_data = 32'h0;

  // R lines with =: the data of the last read of the same address
  logic [31:0] read_by_address [0:65535];
  bit          read_seen [0:65535];

  task automatic write_batch(inout int n, output bit answered);
    int          count;
    logic [31:0] data;
    logic [7:0]  status;
    logic [15:0] address;
    count = 0;
    while (n + count < host_count && host_kind[n + count] == "M" && count < 64) begin
      data = host_check[n + count] ? host_data[n + count] : last_read_data;
      payload_bytes[20 + 8 * count] = 8'h01;
      payload_bytes[21 + 8 * count] = 8'h00;
      {payload_bytes[22 + 8 * count], payload_bytes[23 + 8 * count]} = host_address[n + count][15:0];
      {payload_bytes[24 + 8 * count], payload_bytes[25 + 8 * count], payload_bytes[26 + 8 * count],
       payload_bytes[27 + 8 * count]} = data;
      count++;
    end
    request(8'h01, 16'(count), 16'h0, answered);
    if (!answered)
      return;
    check(KIND_HOST, response_status == 8'd0 && {response[12], response[13]} == 16'(count)
                     && response_length >= 20 + 8 * count,
          $sformatf("host.txt lines %0d to %0d: request status %0d with %0d results, %0d sent", n + 1, n + count,
                    response_status, {response[12], response[13]}, count));
    if (response_length >= 20 + 8 * count)
      for (int op = 0; op < count; op++) begin
        status = response[21 + 8 * op];
        address = {response[22 + 8 * op], response[23 + 8 * op]};
        data = response32(24 + 8 * op);
        check(KIND_WRITE_RESULT, response[20 + 8 * op] == 8'h01 && status == 8'd0
                                 && address == host_address[n + op][15:0] && data == 32'h0,
              $sformatf("host.txt line %0d: write of %04x in a batch: result %02x, status %0d, address %04x, data %08x; status 0 with data 00000000 expected",
                        n + op + 1, host_address[n + op][15:0], response[20 + 8 * op], status, address, data));
      end
    sequence_number++;
    n = n + count - 1;
  endtask

  task automatic run_transactions();
    real deadline;
    bit answered;
    logic [7:0] operation;
    int tries;

    // device address
    for (tries = 0; tries < 5 && !device_mac_known; tries++) begin
      arp(16'h0001, 48'hFFFFFFFFFFFF, host_mac, host_ip, 48'h0, device_ip);
      deadline = $realtime + response_timeout_ns * 1000.0;
      while (!device_mac_known && $realtime < deadline)
        #(poll_ns * 1000.0);
    end
    if (!device_mac_known) begin
      fail(KIND_HOST, "no ARP reply from the image");
      return;
    end

    learn_epoch(answered);
    if (!answered)
      return;

    if (epoch[31:16] == 16'h0) begin
      request(8'h03, 16'h0, 16'h5742, answered);
      if (!answered)
        return;
      check(KIND_HOST, response_status == 8'd0, $sformatf("status %0d to set boot tag", response_status));
      check(KIND_HOST, response32(4) == {16'h5742, epoch[15:0]},
            $sformatf("epoch %08x after set boot tag", response32(4)));
      epoch = response32(4);
      sequence_number++;
    end

    for (int n = 0; n < host_count; n++) begin
      if (host_kind[n] == "A") begin
        wait_for_index(host_data[n]);
        continue;
      end
      if (host_kind[n] == "U") begin
        $display("%0t ps: host.txt line %0d: PLL lock dropped for %0d ns", $time, n + 1, host_data[n]);
        set_pll_unlock(1'b1);
        #(real'(host_data[n]) * 1000.0);
        set_pll_unlock(1'b0);
        continue;
      end
      if (host_kind[n] == "E") begin
        across_reset(n, answered);
        if (!answered)
          return;
        continue;
      end
      if (host_kind[n] == "H") begin
        reset_write(n, answered);
        if (!answered)
          return;
        continue;
      end
      if (host_kind[n] == "P") begin
        poll(n, answered);
        if (!answered)
          return;
        continue;
      end
      if (host_kind[n] == "S") begin
        snapshot_block(n, answered);
        if (!answered)
          return;
        continue;
      end
      if (host_kind[n] == "D") begin
        #(real'(host_data[n]) * 1000.0);
        continue;
      end
      if (host_kind[n] == "M") begin
        write_batch(n, answered);
        if (!answered)
          return;
        continue;
      end
      if (host_kind[n] == "B") begin
        busy_read(n, answered);
        if (!answered)
          return;
        continue;
      end
      operation = host_kind[n] == "R" ? 8'h00 : 8'h01;
      payload_bytes[20] = operation;
      payload_bytes[21] = 8'h00;
      {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
      {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} =
        host_kind[n] == "R" ? 32'h0 : host_data[n];
      request(8'h01, 16'h1, 16'h0, answered);
      if (!answered)
        return;
      check(KIND_HOST, response_status == 8'd0 && {response[12], response[13]} == 16'h1 && response_length >= 28,
            $sformatf("host.txt line %0d: request status %0d with %0d results", n + 1, response_status,
                      {response[12], response[13]}));
      check(KIND_HOST, response[21] == (host_kind[n] == "L" ? 8'd2 : 8'd0),
            $sformatf("host.txt line %0d: %s %04x: bus status %0d", n + 1, host_kind[n] == "R" ? "read" :
                      host_kind[n] == "T" ? "timed command" : host_kind[n] == "L" ? "late timed command" : "write",
                      host_address[n][15:0], response[21]));
      if (host_kind[n] == "R" && host_same[n] && !read_seen[host_address[n][15:0]])
        fail(KIND_HOST, $sformatf("host.txt line %0d: read %04x with =, but the address was not read before",
                                  n + 1, host_address[n][15:0]));
      else if (host_kind[n] == "R" && host_same[n])
        check(KIND_HOST, response32(24) == read_by_address[host_address[n][15:0]],
              $sformatf("host.txt line %0d: read %04x gave %08x, the %08x of its last read expected", n + 1,
                        host_address[n][15:0], response32(24), read_by_address[host_address[n][15:0]]));
      if (host_kind[n] == "R") begin
        last_read_data = response32(24);
        read_by_address[host_address[n][15:0]] = response32(24);
        read_seen[host_address[n][15:0]] = 1'b1;
      end
      if (host_kind[n] == "R" && host_check[n])
        check(KIND_HOST, response32(24) == host_data[n],
              $sformatf("host.txt line %0d: read %04x gave %08x, %08x expected", n + 1,
                        host_address[n][15:0], response32(24), host_data[n]));
      sequence_number++;
    end
  endtask

  // B line: a tone report read after a window has closed and before its
  // solve has ended, which must still give the window before
  task automatic busy_read(input int n, output bit answered);
    logic [31:0] value;
    payload_bytes[20] = 8'h00;
    payload_bytes[21] = 8'h00;
    {payload_bytes[22], payload_bytes[23]} = host_address[n][15:0];
    {payload_bytes[24], payload_bytes[25], payload_bytes[26], payload_bytes[27]} = 32'h0;
    request(8'h01, 16'h1, 16'h0, answered);
    if (!answered)
      return;
    sequence_number++;
    value = response32(24);
    if (response_status != 8'd0 || response[21] != 8'd0) begin
      fail(KIND_TONE_REPORT, $sformatf("host.txt line %0d: read of %04x while solving: request status %0d, bus status %0d",
                                       n + 1, host_address[n][15:0], response_status, response[21]));
      return;
    end
    if (host_address[n][15:0] == 16'h20B5 && !value[0]) begin
      fail(KIND_TONE_REPORT, $sformatf("host.txt line %0d: TONE_STATUS %08x has BUSY clear, so the solve ended before the reads it was to check",
                                       n + 1, value));
      return;
    end
    check(KIND_TONE_REPORT, value == host_data[n],
          $sformatf("host.txt line %0d: %04x read %08x while the next window is solved, %08x of the last solved window expected: the reports of a window change when the solve ends (Calibration registers)",
                    n + 1, host_address[n][15:0], value, host_data[n]));
  endtask

  task automatic run_echo();
    arp(16'h0001, 48'hFFFFFFFFFFFF, host_mac, host_ip, 48'h0, device_ip);
    arp(16'h0001, 48'hFFFFFFFFFFFF, 48'h02_00_00_00_00_32, device_ip, 48'h0, host_ip);
    for (int datagram = 0; datagram < 3; datagram++) begin
      payload_length = datagram == 0 ? 4 : datagram == 1 ? 100 : 1000;
      for (int i = 0; i < payload_length; i++)
        payload_bytes[i] = byte'(i * 7 + datagram);
      udp();
    end
    wait (record_head == record_tail && queue_head == queue_tail);
    #(20 * period);
    check(KIND_ETHERNET, arp_answered == 1, $sformatf("%0d ARP requests answered, 1 expected", arp_answered));
  endtask

  initial begin : transactions
    wait (case_loaded);
    if (echo) begin
      #(1.0e6);
      run_echo();
    end else if (host_count > 0) begin
      #(host_start_ns * 1000.0);
      run_transactions();
    end
    done = 1;
  end

endmodule
