`timescale 1ps/1ps

// Frame period j of the case starts at start + j (Ts + drift), later by the
// bits of every delay step at or before j. Periods before frame 0 run the
// clock with the frame lane low, and so do the bits a delay step adds and
// every period after the last line of the file. With +link_jitter_ps=J every
// lane that changes holds a random level from J before to J after its edge,
// which closes the eye at the pins by 2J.
module tb_link_tx #(
  parameter int LINK = 0
) (
  output logic       clock,
  output logic       frame,
  output logic [3:0] data
);
  import tb_pkg::*;

  initial begin
    clock = 1'b0;
    frame = 1'b0;
    data = 4'b0;
  end

  task automatic wait_until(input real target);
    if (target > $realtime)
      #(target - $realtime);
  endtask

  initial begin : transmit
    longint period;
    real     start;
    real     unit;
    bit      sent;
    bit      stopped;
    int      word;
    int      position;
    logic    next_frame;
    logic [3:0] next_data;
    real     jitter;
    int      idle;
    jitter = 0.0;
    void'($value$plusargs("link_jitter_ps=%f", jitter));
    wait (case_loaded);
    period = 0;
    while (frame_start_ps(LINK, period - 1) >= 0.0)
      period--;
    while (frame_start_ps(LINK, period) < 0.0)
      period++;
    forever begin
      start = frame_start_ps(LINK, period);
      unit = (SAMPLE_PS + link_drift_ps[LINK]) / 120.0;
      sent = period >= 0 && period < link_frames[LINK] && link_sent[LINK][period];
      stopped = period >= 0 && in_outage(LINK, period);

      // idle bits that a delay step adds before this period
      idle = int'((start - frame_start_ps(LINK, period - 1)) / unit) - 120;
      for (int bit_number = 0; bit_number < idle; bit_number++) begin
        wait_until(start - (idle - bit_number) * unit);
        frame = 1'b0;
        data = 4'b0;
        wait_until(start - (idle - bit_number - 0.5) * unit);
        clock = stopped ? 1'b0 : (bit_number % 2 == 0);
      end

      for (int bit_number = 0; bit_number < 120; bit_number++) begin
        word = bit_number / 4;
        position = 3 - bit_number % 4;
        next_frame = 1'b0;
        next_data = 4'b0;
        if (sent && !stopped) begin
          next_frame = bit_number < 4;
          for (int lane = 0; lane < 4; lane++)
            next_data[lane] = link_word[LINK][period][word][4 * lane + position];
        end
        if (jitter > 0.0) begin
          wait_until(start + bit_number * unit - jitter);
          if (next_frame != frame)
            frame = 1'($urandom());
          for (int lane = 0; lane < 4; lane++)
            if (next_data[lane] != data[lane])
              data[lane] = 1'($urandom());
          wait_until(start + bit_number * unit + jitter);
        end else begin
          wait_until(start + bit_number * unit);
        end
        frame = next_frame;
        data = next_data;
        wait_until(start + (bit_number + 0.5) * unit);
        clock = stopped ? 1'b0 : (bit_number % 2 == 0);
      end
      period++;
    end
  end

endmodule
