`timescale 1ps/1ps

`ifndef TB_MAX_FRAMES
`define TB_MAX_FRAMES 16384
`endif

package tb_pkg;

  localparam real SAMPLE_PS = 244140.625;
  localparam real UI_PS = SAMPLE_PS / 120.0;
  localparam int  MAX_FRAMES = `TB_MAX_FRAMES;
  localparam int  MAX_OUTAGES = 16;
  localparam int  MAX_HOST = 4096;
  localparam int  PRINT_LIMIT = 10;

  // check kinds
  localparam int KIND_SETUP = 0;
  localparam int KIND_FRAME = 1;
  localparam int KIND_CRC = 2;
  localparam int KIND_LATENCY = 3;
  localparam int KIND_SPACING = 4;
  localparam int KIND_FRAME_LANE = 5;
  localparam int KIND_MISSING = 6;
  localparam int KIND_ETHERNET = 7;
  localparam int KIND_HOST = 8;
  localparam int KIND_UNKNOWN = 9;
  localparam int KIND_WATCHDOG = 10;
  localparam int KIND_MODEL = 11;
  localparam int KIND_WINDOW = 12;
  localparam int KIND_FIRST = 13;
  localparam int KIND_TELEMETRY = 14;
  localparam int KIND_LOCK = 15;
  localparam int KINDS = 60;
  localparam int KIND_FLASH = 16;
  localparam int KIND_WRITE_RESULT = 50;
  localparam int KIND_CUT_FRAME = 51;
  localparam int KIND_REANCHOR_GAP = 52;
  localparam int KIND_RELOCK = 53;
  localparam int KIND_TIMED = 40;
  localparam int KIND_TONE_REPORT = 41;

  int passed = 0;
  int failed = 0;
  int kind_passed [0:KINDS-1];
  int kind_failed [0:KINDS-1];

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_SETUP: return "setup";
      KIND_FRAME: return "beam frame compare";
      KIND_CRC: return "beam frame CRC";
      KIND_LATENCY: return "latency";
      KIND_SPACING: return "frame spacing";
      KIND_FRAME_LANE: return "frame lane";
      KIND_MISSING: return "expected frames received";
      KIND_ETHERNET: return "ethernet";
      KIND_HOST: return "host transactions";
      KIND_UNKNOWN: return "no unknown outputs";
      KIND_WATCHDOG: return "watchdog";
      KIND_WINDOW: return "toggle capture window";
      KIND_FIRST: return "first-cycle access";
      KIND_TELEMETRY: return "telemetry records";
      KIND_LOCK: return "link lock time";
      KIND_FLASH: return "flash";
      KIND_WRITE_RESULT: return "write result";
      KIND_CUT_FRAME: return "frame cut by clk_dp reset";
      KIND_REANCHOR_GAP: return "re-anchor gap";
      KIND_RELOCK: return "relock after clk_dp reset";
      KIND_TIMED: return "timed command phase";
      KIND_TONE_REPORT: return "tone reports while solving";
      default: return "primitive models";
    endcase
  endfunction

  task automatic check(input int kind, input bit ok, input string message);
    if (ok) begin
      passed++;
      kind_passed[kind]++;
    end else begin
      failed++;
      kind_failed[kind]++;
      if (kind_failed[kind] <= PRINT_LIMIT)
        $display("FAIL %0t ps [%s] %s", $time, kind_name(kind), message);
      else if (kind_failed[kind] == PRINT_LIMIT + 1)
        $display("FAIL %0t ps [%s] further failures of this kind not printed", $time, kind_name(kind));
    end
  endtask

  task automatic fail(input int kind, input string message);
    check(kind, 1'b0, message);
  endtask

  task automatic summary();
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_passed[kind] + kind_failed[kind] > 0)
        $display("  %-26s %8d passed %8d failed", kind_name(kind), kind_passed[kind], kind_failed[kind]);
    $display("%0d passed, %0d failed", passed, failed);
  endtask

  // text parsing

  function automatic bit is_space(input byte c);
    return c == 8'd32 || c == 8'd9 || c == 8'd10 || c == 8'd13;
  endfunction

  function automatic int hex_digit(input byte c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // cut a comment (# or //) and return the length of what is left
  function automatic int content_length(input string text);
    int length;
    length = text.len();
    for (int i = 0; i < length; i++) begin
      if (text[i] == "#")
        return i;
      if (i + 1 < length && text[i] == "/" && text[i+1] == "/")
        return i;
    end
    return length;
  endfunction

  // split into at most 40 whitespace-separated tokens
  string tokens [0:39];
  int    token_count;

  function automatic int split(input string text);
    int length;
    int start;
    int i;
    length = content_length(text);
    token_count = 0;
    i = 0;
    while (i < length) begin
      while (i < length && is_space(text[i]))
        i++;
      if (i >= length)
        break;
      start = i;
      while (i < length && !is_space(text[i]))
        i++;
      if (token_count < 40)
        tokens[token_count] = text.substr(start, i - 1);
      token_count++;
    end
    return token_count;
  endfunction

  // parsers leave their result in these, since Icarus has no output
  // arguments on functions
  logic [31:0] hex_value;
  longint      int_value;
  real         real_value;

  function automatic bit parse_hex(input string token);
    logic [31:0] value;
    int digit;
    value = 0;
    if (token.len() == 0 || token.len() > 8)
      return 0;
    for (int i = 0; i < token.len(); i++) begin
      digit = hex_digit(token[i]);
      if (digit < 0)
        return 0;
      value = (value << 4) | digit;
      hex_value = value;
    end
    return 1;
  endfunction

  function automatic bit parse_int(input string token);
    longint value;
    int digit;
    bit negative;
    int first;
    value = 0;
    negative = 0;
    first = 0;
    if (token.len() == 0)
      return 0;
    if (token[0] == "-") begin
      negative = 1;
      first = 1;
    end
    if (token.len() <= first)
      return 0;
    if (token.len() > first + 2 && token[first] == "0" && (token[first+1] == "x" || token[first+1] == "X")) begin
      for (int i = first + 2; i < token.len(); i++) begin
        digit = hex_digit(token[i]);
        if (digit < 0)
          return 0;
        value = value * 16 + digit;
      end
    end else begin
      for (int i = first; i < token.len(); i++) begin
        if (token[i] < "0" || token[i] > "9")
          return 0;
        value = value * 10 + (token[i] - "0");
      end
    end
    if (negative)
      value = -value;
    int_value = value;
    return 1;
  endfunction

  function automatic bit parse_real(input string token);
    real value;
    real scale;
    int dot;
    bit negative;
    int first;
    value = 0.0;
    dot = -1;
    negative = 0;
    first = 0;
    if (token.len() == 0)
      return 0;
    if (token[0] == "-" || token[0] == "+") begin
      negative = token[0] == "-";
      first = 1;
    end
    if (token.len() <= first)
      return 0;
    scale = 1.0;
    for (int i = first; i < token.len(); i++) begin
      if (token[i] == "." && dot < 0) begin
        dot = i;
      end else if (token[i] >= "0" && token[i] <= "9") begin
        if (dot < 0) begin
          value = value * 10.0 + (token[i] - "0");
        end else begin
          scale = scale / 10.0;
          value = value + scale * (token[i] - "0");
        end
      end else begin
        return 0;
      end
    end
    if (negative)
      value = -value;
    real_value = value;
    return 1;
  endfunction

  // CRC-16 0x1021, initial 0xFFFF, words most significant bit first
  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic feedback;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // case data

  string case_dir = "";
  int    beams = 12;

  logic [15:0] link_word [0:1][0:MAX_FRAMES-1][0:29];
  bit          link_sent [0:1][0:MAX_FRAMES-1];
  int          link_frames [0:1];
  real         link_start_ps [0:1];
  real         link_drift_ps [0:1];
  int          outage_first [0:1][0:MAX_OUTAGES-1];
  int          outage_last [0:1][0:MAX_OUTAGES-1];
  int          outage_count [0:1];
  longint      link_index_offset [0:1];
  bit          link_offset_known [0:1];
  localparam int MAX_STEPS = 4;
  int          step_line [0:1][0:MAX_STEPS-1];
  int          step_amount [0:1][0:MAX_STEPS-1];
  int          step_count [0:1];
  int          delay_line [0:1][0:MAX_STEPS-1];
  int          delay_bits [0:1][0:MAX_STEPS-1];
  int          delay_count [0:1];
  int          anchor_first [0:1][0:MAX_STEPS-1];
  int          anchor_last [0:1][0:MAX_STEPS-1];
  int          anchor_count [0:1];

  logic [15:0] expected_word [0:MAX_FRAMES-1][0:29];
  bit          expected_optional [0:MAX_FRAMES-1];
  int          expected_frames = 0;

  byte         host_kind [0:MAX_HOST-1];
  logic [31:0] host_address [0:MAX_HOST-1];
  logic [31:0] host_data [0:MAX_HOST-1];
  bit          host_check [0:MAX_HOST-1];
  bit          host_same [0:MAX_HOST-1];
  int          host_count = 0;

  // expected telemetry records, a word not compared where known is clear
  localparam int MAX_RECORDS = 256;
  localparam int MAX_RECORD_WORDS = 65 + 8 * 13;
  logic [31:0] telemetry_number [0:MAX_RECORDS-1];
  logic [31:0] telemetry_word [0:MAX_RECORDS-1][0:MAX_RECORD_WORDS-1];
  bit          telemetry_known [0:MAX_RECORDS-1][0:MAX_RECORD_WORDS-1];
  int          telemetry_words [0:MAX_RECORDS-1];
  bit          telemetry_seen [0:MAX_RECORDS-1];
  int          telemetry_records = 0;

  // snapshot.hex: one line per captured sample, 32 words {I, Q} of inputs 0 to 31
  localparam int SNAPSHOT_WORDS = 1024 * 32;
  logic [31:0] snapshot_word [0:SNAPSHOT_WORDS-1];

  bit case_loaded = 0;

  // the Timebase and latency section of the specification: 144 clk_dp
  // cycles, +-4 cycles, plus the later link's wander since anchoring up to
  // ANCHOR_TOLERANCE (4 cycles); anchoring precedes the first beam frame by
  // about JOIN_OFFSET + 6 frames
  localparam real CLK_DP_PS = SAMPLE_PS / 24.0;
  real latency_target_ps = 144.0 * CLK_DP_PS;
  real latency_tolerance_ps = 4.0 * CLK_DP_PS;
  real wander_limit_ps = 4.0 * CLK_DP_PS;
  real anchor_lead_frames = 46.0;
  real spacing_exempt_until_ps = 0.0;

  // framer slots at which frame-start events arrived, from the image probe
  logic [31:0] toggle_slots = '0;

  // the first-cycle access after a domain reset has been answered
  bit first_access_done = 1'b0;

  // Ethernet oscillator stop for a host port reset
  bit  osc_stopped = 1'b0;
  real osc_stop_ns = 2000.0;
  real osc_settle_ns = 20000.0;

  function automatic real frame_start_ps(input int link, input longint period);
    real start;
    start = link_start_ps[link] + period * (SAMPLE_PS + link_drift_ps[link]);
    for (int n = 0; n < delay_count[link]; n++)
      if (period >= delay_line[link][n])
        start += delay_bits[link][n] * (SAMPLE_PS + link_drift_ps[link]) / 120.0;
    return start;
  endfunction

  // a period of a link that an anchor statement times the beam frames against
  function automatic bit in_anchor(input int link, input longint period);
    for (int n = 0; n < anchor_count[link]; n++)
      if (period >= anchor_first[link][n] && period <= anchor_last[link][n])
        return 1;
    return 0;
  endfunction

  function automatic bit in_outage(input int link, input longint period);
    for (int i = 0; i < outage_count[link]; i++)
      if (period >= outage_first[link][i] && period <= outage_last[link][i])
        return 1;
    return 0;
  endfunction

  task automatic read_link(input int link, input string path);
    int fd;
    int line_number;
    int count;
    string text;
    logic [31:0] value;
    longint offset;
    link_frames[link] = 0;
    link_offset_known[link] = 0;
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
      count = split(text);
      if (count == 0)
        continue;
      if (count != 31) begin
        fail(KIND_SETUP, $sformatf("%s line %0d: %0d fields, 31 expected", path, line_number, count));
        continue;
      end
      if (link_frames[link] >= MAX_FRAMES) begin
        fail(KIND_SETUP, $sformatf("%s: more than %0d frames, raise TB_MAX_FRAMES", path, MAX_FRAMES));
        break;
      end
      value = parse_hex(tokens[0]) ? hex_value : 32'hFFFFFFFF;
      if (value > 1) begin
        fail(KIND_SETUP, $sformatf("%s line %0d: bad control word %s", path, line_number, tokens[0]));
        continue;
      end
      link_sent[link][link_frames[link]] = value[0];
      for (int word = 0; word < 30; word++) begin
        value = parse_hex(tokens[word + 1]) ? hex_value : 32'hFFFFFFFF;
        if (value > 32'hFFFF)
          fail(KIND_SETUP, $sformatf("%s line %0d: bad word %s", path, line_number, tokens[word + 1]));
        link_word[link][link_frames[link]][word] = value[15:0];
      end
      if (link_sent[link][link_frames[link]]) begin
        // the index wraps at 2^32, so the offset is kept modulo 2^32
        offset = (longint'({link_word[link][link_frames[link]][0], link_word[link][link_frames[link]][1]})
                  - link_frames[link] - line_step(link, link_frames[link])) & 64'hFFFFFFFF;
        if (!link_offset_known[link]) begin
          link_index_offset[link] = offset;
          link_offset_known[link] = 1;
        end else if (offset != link_index_offset[link]) begin
          fail(KIND_SETUP, $sformatf("%s line %0d: sample index not consecutive with earlier frames", path, line_number));
        end
      end
      link_frames[link]++;
    end
    $fclose(fd);
  endtask

  task automatic read_expected(input string path);
    int fd;
    int line_number;
    int count;
    string text;
    logic [31:0] value;
    expected_frames = 0;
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
      count = split(text);
      if (count == 0)
        continue;
      if (expected_frames >= MAX_FRAMES) begin
        fail(KIND_SETUP, $sformatf("%s: more than %0d frames, raise TB_MAX_FRAMES", path, MAX_FRAMES));
        break;
      end
      // "- INDEX": a frame of that index may be sent or not, and is not compared
      if (count == 2 && tokens[0] == "-") begin
        if (!parse_hex(tokens[1]) || expected_frames == 0) begin
          fail(KIND_SETUP, $sformatf("%s line %0d: bad optional line", path, line_number));
          continue;
        end
        expected_optional[expected_frames] = 1;
        for (int word = 0; word < 30; word++)
          expected_word[expected_frames][word] = 16'h0;
        expected_word[expected_frames][0] = {8'h00, hex_value[23:16]};
        expected_word[expected_frames][1] = hex_value[15:0];
        expected_frames++;
        continue;
      end
      if (count != 30) begin
        fail(KIND_SETUP, $sformatf("%s line %0d: %0d fields, 30 expected", path, line_number, count));
        continue;
      end
      expected_optional[expected_frames] = 0;
      for (int word = 0; word < 30; word++) begin
        value = parse_hex(tokens[word]) ? hex_value : 32'hFFFFFFFF;
        if (value > 32'hFFFF)
          fail(KIND_SETUP, $sformatf("%s line %0d: bad word %s", path, line_number, tokens[word]));
        expected_word[expected_frames][word] = value[15:0];
      end
      expected_frames++;
    end
    $fclose(fd);
    if (expected_frames == 0)
      fail(KIND_SETUP, {path, " holds no frame"});
  endtask

  function automatic int link_number(input string name);
    if (name == "a" || name == "A" || name == "link_a")
      return 0;
    if (name == "b" || name == "B" || name == "link_b")
      return 1;
    return -1;
  endfunction

  task automatic read_timing(input string path);
    int fd;
    int line_number;
    int count;
    int link;
    string text;
    longint first;
    longint last;
    real value;
    bit seen_start [0:1];
    seen_start[0] = 0;
    seen_start[1] = 0;
    for (int i = 0; i < 2; i++) begin
      link_start_ps[i] = 0.0;
      link_drift_ps[i] = 0.0;
      outage_count[i] = 0;
      step_count[i] = 0;
      delay_count[i] = 0;
      anchor_count[i] = 0;
    end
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
      count = split(text);
      if (count == 0)
        continue;
      link = (count >= 2) ? link_number(tokens[1]) : -1;
      if (link < 0) begin
        fail(KIND_SETUP, $sformatf("%s line %0d: unknown line", path, line_number));
      end else if (tokens[0] == "start" && count == 3 && parse_real(tokens[2])) begin
        link_start_ps[link] = real_value;
        seen_start[link] = 1;
      end else if (tokens[0] == "drift" && count == 3 && parse_real(tokens[2])) begin
        link_drift_ps[link] = real_value;
      end else if (tokens[0] == "outage" && count == 4 && parse_int(tokens[2])) begin
        first = int_value;
        last = parse_int(tokens[3]) ? int_value : -1;
        if (first < 0 || last < first)
          fail(KIND_SETUP, $sformatf("%s line %0d: bad outage window", path, line_number));
        else if (outage_count[link] >= MAX_OUTAGES)
          fail(KIND_SETUP, $sformatf("%s line %0d: too many outages", path, line_number));
        else begin
          outage_first[link][outage_count[link]] = first;
          outage_last[link][outage_count[link]] = last;
          outage_count[link]++;
        end
      end else if (tokens[0] == "index" && count == 4 && parse_int(tokens[2])) begin
        first = int_value;
        last = parse_int(tokens[3]) ? int_value : -1;
        if (first < 0 || last <= 0 || step_count[link] >= MAX_STEPS
            || (step_count[link] > 0 && first <= step_line[link][step_count[link] - 1]))
          fail(KIND_SETUP, $sformatf("%s line %0d: bad index step", path, line_number));
        else begin
          step_line[link][step_count[link]] = first;
          step_amount[link][step_count[link]] = last;
          step_count[link]++;
        end
      end else if (tokens[0] == "delay" && count == 4 && parse_int(tokens[2])) begin
        // the clock runs on through the added bits, so they come in whole clock periods
        first = int_value;
        last = parse_int(tokens[3]) ? int_value : -1;
        if (first <= 0 || last <= 0 || last % 2 != 0 || delay_count[link] >= MAX_STEPS
            || (delay_count[link] > 0 && first <= delay_line[link][delay_count[link] - 1]))
          fail(KIND_SETUP, $sformatf("%s line %0d: bad delay step", path, line_number));
        else begin
          delay_line[link][delay_count[link]] = first;
          delay_bits[link][delay_count[link]] = last;
          delay_count[link]++;
        end
      end else if (tokens[0] == "anchor" && count == 4 && parse_int(tokens[2])) begin
        first = int_value;
        last = parse_int(tokens[3]) ? int_value : -1;
        if (first < 0 || last < first || anchor_count[link] >= MAX_STEPS)
          fail(KIND_SETUP, $sformatf("%s line %0d: bad anchor window", path, line_number));
        else begin
          anchor_first[link][anchor_count[link]] = first;
          anchor_last[link][anchor_count[link]] = last;
          anchor_count[link]++;
        end
      end else begin
        fail(KIND_SETUP, $sformatf("%s line %0d: unparsed line", path, line_number));
      end
    end
    $fclose(fd);
    for (int i = 0; i < 2; i++)
      if (!seen_start[i])
        fail(KIND_SETUP, $sformatf("%s: no start line for link %s", path, i == 0 ? "a" : "b"));
  endtask

  task automatic read_host(input string path);
    int fd;
    int line_number;
    int count;
    string text;
    logic [31:0] address;
    logic [31:0] data;
    host_count = 0;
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
      count = split(text);
      if (count == 0)
        continue;
      if (host_count < MAX_HOST)
        host_same[host_count] = 1'b0;
      if (count == 2 && (tokens[0] == "A" || tokens[0] == "U" || tokens[0] == "S" || tokens[0] == "D")
          && parse_hex(tokens[1])) begin
        tokens[2] = tokens[1];
        tokens[1] = "0";
      end else if (count == 3 && (tokens[0] == "M" || tokens[0] == "R") && tokens[2] == "=" && parse_hex(tokens[1])) begin
        host_same[host_count] = 1'b1;
        tokens[2] = "-";
      end else if (count != 3 || !(tokens[0] == "W" || tokens[0] == "T" || tokens[0] == "R" || tokens[0] == "M"
                                   || tokens[0] == "L" || tokens[0] == "E" || tokens[0] == "H" || tokens[0] == "P"
                                   || tokens[0] == "B")
          || !parse_hex(tokens[1]) || !(tokens[2] == "-" || parse_hex(tokens[2]))) begin
        fail(KIND_SETUP, $sformatf("%s line %0d: unparsed line", path, line_number));
        continue;
      end
      void'(parse_hex(tokens[1]));
      address = hex_value;
      if (tokens[2] != "-") begin
        void'(parse_hex(tokens[2]));
        data = hex_value;
      end
      if (host_count >= MAX_HOST) begin
        fail(KIND_SETUP, $sformatf("%s: more than %0d transactions", path, MAX_HOST));
        break;
      end
      text = tokens[0];
      host_kind[host_count] = text[0];
      host_address[host_count] = address;
      host_check[host_count] = tokens[2] != "-";
      host_data[host_count] = (tokens[2] == "-") ? 32'h0 : data;
      host_count++;
    end
    $fclose(fd);
  endtask

  // one record a line: the record number, then every word or - where not compared
  task automatic read_telemetry(input string path);
    int fd;
    int line_number;
    int length;
    int start;
    int i;
    int field;
    string text;
    string token;
    telemetry_records = 0;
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
      length = content_length(text);
      field = 0;
      i = 0;
      while (i < length) begin
        while (i < length && is_space(text[i]))
          i++;
        if (i >= length)
          break;
        start = i;
        while (i < length && !is_space(text[i]))
          i++;
        token = text.substr(start, i - 1);
        if (telemetry_records >= MAX_RECORDS || field > MAX_RECORD_WORDS) begin
          fail(KIND_SETUP, $sformatf("%s line %0d: too many records or words", path, line_number));
          break;
        end
        if (field == 0) begin
          if (!parse_hex(token))
            fail(KIND_SETUP, $sformatf("%s line %0d: bad record number", path, line_number));
          telemetry_number[telemetry_records] = hex_value;
        end else if (token == "-") begin
          telemetry_known[telemetry_records][field - 1] = 0;
          telemetry_word[telemetry_records][field - 1] = 32'h0;
        end else if (parse_hex(token)) begin
          telemetry_known[telemetry_records][field - 1] = 1;
          telemetry_word[telemetry_records][field - 1] = hex_value;
        end else begin
          fail(KIND_SETUP, $sformatf("%s line %0d: unparsed word %s", path, line_number, token));
        end
        field++;
      end
      if (field == 0)
        continue;
      telemetry_words[telemetry_records] = field - 1;
      telemetry_seen[telemetry_records] = 0;
      telemetry_records++;
    end
    $fclose(fd);
  endtask

  task automatic read_snapshot(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail(KIND_SETUP, {"cannot open ", path});
      return;
    end
    $fclose(fd);
    for (int n = 0; n < SNAPSHOT_WORDS; n++)
      snapshot_word[n] = 32'hx;
    $readmemh(path, snapshot_word);
    if ($isunknown(snapshot_word[SNAPSHOT_WORDS - 1]))
      fail(KIND_SETUP, {path, ": fewer than 1,024 lines of 32 words"});
  endtask

  // beam frames at the pins by index, for the checks of the timed command
  // sweep, which runs in a probe and must have ended by the end of the run
  logic [23:0] pin_index [0:4095];
  logic [7:0]  pin_status [0:4095];
  bit          pin_quiet [0:4095];
  bit          pin_good [0:4095];
  bit          sweep_expected = 1'b0;
  bit          sweep_finished = 1'b0;

  task automatic note_beam_frame(input logic [23:0] index, input logic [7:0] status, input bit quiet, input bit good);
    pin_index[index[11:0]] = index;
    pin_status[index[11:0]] = status;
    pin_quiet[index[11:0]] = quiet;
    pin_good[index[11:0]] = good;
  endtask

  task automatic finish_sweep();
    sweep_finished = 1'b1;
  endtask

  task automatic note_sweep(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd != 0) begin
      sweep_expected = 1'b1;
      $fclose(fd);
    end
  endtask

  task automatic sweep_report();
    if (sweep_expected)
      check(KIND_TIMED, sweep_finished, "the timed command sweep of sweep.txt did not finish (its probe runs in Verilator only)");
  endtask

  task automatic load_case(input string directory);
    case_dir = directory;
    read_timing({directory, "/timing.txt"});
    read_link(0, {directory, "/link_a.hex"});
    read_link(1, {directory, "/link_b.hex"});
    read_host({directory, "/host.txt"});
    for (int n = 0; n < host_count; n++)
      if (host_kind[n] == "S") begin
        read_snapshot({directory, "/snapshot.hex"});
        break;
      end
    read_expected({directory, "/expected.hex"});
    read_telemetry({directory, "/telemetry.txt"});
    note_sweep({directory, "/sweep.txt"});
    case_loaded = 1;
  endtask

  // index steps: from line step_line on, a link sends indices step_amount
  // higher, as a link whose delay became shorter

  function automatic int line_step(input int link, input longint line);
    int step;
    step = 0;
    for (int n = 0; n < step_count[link]; n++)
      if (line >= step_line[link][n])
        step += step_amount[link][n];
    return step;
  endfunction

  // period that sends the index at unstepped period PERIOD; an index skipped
  // by a step keeps the period it had before
  function automatic longint stepped_period(input int link, input longint period);
    for (int n = 0; n < step_count[link]; n++)
      if (period - step_amount[link][n] >= step_line[link][n])
        period -= step_amount[link][n];
    return period;
  endfunction

  // clk_dp resets seen inside the image, for the checks of the frame they cut
  // and of the relock that follows
  localparam int MAX_DP_RESETS = 16;
  int  dp_resets = 0;
  real dp_reset_ps [0:MAX_DP_RESETS-1];

endpackage
