`timescale 1ns / 1ps

// Arithmetic coder and byte stage of one lane, as the bench predicts them
package coder_model;

  typedef byte unsigned byte_queue_t [$];

  localparam int LAST_INDEX = 62;

  int lps_range [LAST_INDEX + 1][4];
  int lps_next [LAST_INDEX + 1];

  // probability tables, in double precision
  function automatic void build_tables();
    real alpha;
    real probability;
    real updated;
    int nearest;
    alpha = $pow(0.01875 / 0.5, 1.0 / LAST_INDEX);
    for (int index = 0; index <= LAST_INDEX; index++) begin
      probability = 0.5 * $pow(alpha, index);
      for (int quarter = 0; quarter < 4; quarter++) begin
        nearest = int'($floor(probability * (288 + 64 * quarter) + 0.5));
        lps_range[index][quarter] = nearest < 2 ? 2 : nearest;
      end
      if (index == 0) begin
        lps_next[index] = 0;
      end else begin
        updated = alpha * probability + (1.0 - alpha);
        nearest = int'($floor($ln(updated / 0.5) / $ln(alpha) + 0.5));
        lps_next[index] = nearest < 0 ? 0 : (nearest > index ? index : nearest);
      end
    end
  endfunction

  class lane_coder;
    byte unsigned state [256][8];
    int          range_value;
    longint      low;
    int          pending;
    bit          holding;
    int          held;
    int          run;
    byte_queue_t bytes;

    function new();
      clear();
    endfunction

    // contexts as a core reset leaves them
    function void clear();
      for (int word = 0; word < 256; word++)
        for (int kind = 0; kind < 8; kind++)
          state[word][kind] = 8'd0;
      restart();
    endfunction

    function void restart();
      range_value = 510;
      low = 0;
      pending = 0;
      holding = 1'b0;
      run = 0;
    endfunction

    // byte stage, one 9-bit value at a time
    function void take(input int value);
      int carry;
      carry = value >> 8;
      if (!holding) begin
        held = value & 8'hFF;
        holding = 1'b1;
      end else if (value == 9'h0FF) begin
        run++;
      end else begin
        bytes.push_back(byte'((held + carry) & 8'hFF));
        repeat (run)
          bytes.push_back(carry ? 8'h00 : 8'hFF);
        run = 0;
        held = value & 8'hFF;
      end
    endfunction

    function void renormalize();
      int shift;
      shift = 0;
      while ((range_value << shift) < 256)
        shift++;
      range_value = range_value << shift;
      low = low << shift;
      pending += shift;
      if (pending >= 8) begin
        take(int'(low >> (pending + 2)));
        low = low & ((longint'(1) << (pending + 2)) - 1);
        pending -= 8;
      end
    endfunction

    function void context_bin(input logic [7:0] index, input logic [2:0] kind, input bit value);
      bit more_probable;
      int sigma;
      int range_lps;
      more_probable = state[index][kind][7];
      sigma = state[index][kind][5:0];
      if (sigma > LAST_INDEX)
        sigma = LAST_INDEX;
      range_lps = lps_range[sigma][(range_value >> 6) & 3];
      if (value == more_probable) begin
        range_value = range_value - range_lps;
        if (sigma < LAST_INDEX)
          sigma++;
      end else begin
        low = low + (range_value - range_lps);
        range_value = range_lps;
        if (sigma == 0)
          more_probable = !more_probable;
        else
          sigma = lps_next[sigma];
      end
      state[index][kind] = {more_probable, 1'b0, 6'(sigma)};
      renormalize();
    endfunction

    function void bypass_bin(input bit value);
      int half;
      half = range_value >> 1;
      if (value) begin
        low = low + (range_value - half);
        range_value = half;
      end else begin
        range_value = range_value - half;
      end
      renormalize();
    endfunction

    function void end_step();
      longint flushed;
      flushed = low << (14 - pending);
      take(int'((flushed >> 16) & 9'h1FF));
      take(int'((flushed >> 8) & 8'hFF));
      take(int'(flushed & 8'hFF));
      if (holding) begin
        bytes.push_back(byte'(held));
        repeat (run)
          bytes.push_back(8'hFF);
      end
      restart();
    endfunction

    // one line of bins.hex, {end, context, value, type[2:0], 2'b00, index[7:0]}
    function void code_line(input logic [15:0] line);
      if (line[15])
        end_step();
      else if (line[14])
        context_bin(line[7:0], line[12:10], line[13]);
      else
        bypass_bin(line[13]);
    endfunction

    // Header bytes followed by the coded bytes of one record.
    function byte_queue_t code_record(input logic [63:0] header, input logic [15:0] lines [$]);
      bytes.delete();
      for (int i = 0; i < 8; i++)
        bytes.push_back(header[8*i+:8]);
      foreach (lines[i])
        code_line(lines[i]);
      return bytes;
    endfunction
  endclass

endpackage
