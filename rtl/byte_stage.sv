// Byte stage of a lane: the value queue, carry resolution and beat assembly.
// Each value from the coder is taken as a held byte, counted as an outstanding
// 0xFF, or releases the held byte with its carry and the counted run. A run
// longer than the beat has room for is drained at up to 16 bytes a cycle
// before the next value is taken. A record's raw header goes into a fresh beat
// with its first value, and the last byte of its flush closes the beat.
module byte_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         step_issue,
  output logic         queue_room,
  input  logic         value_valid,
  input  logic         value_flush,
  input  logic [24:0]  value_data,
  input  logic         step_done,

  input  logic [63:0]  header,
  output logic         header_emit,

  input  logic         beat_room,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_top,
  output logic         beat_last
);

  localparam int QUEUE_DEPTH = 8;

  // value queue
  logic [25:0] queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic [3:0] credits;
  logic queue_pop;
  logic [25:0] head;
  logic head_valid;

  assign head = queue[read_pointer];
  assign head_valid = queue_count != 4'd0;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic entry_clk;
    logic [25:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (value_valid && (write_pointer == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {value_flush, value_data};
    end

    assign queue[slot] = stored;
  end

  // Every issued step takes a credit, given back when the step leaves the coder
  // without a value or when its value leaves the queue. The binarizer issues only
  // while a credit is left, so the queue never overflows and the coder never waits.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      credits <= 4'(QUEUE_DEPTH);
    end else begin
      write_pointer <= write_pointer + {2'b0, value_valid};
      read_pointer <= read_pointer + {2'b0, queue_pop};
      queue_count <= queue_count + {3'b0, value_valid} - {3'b0, queue_pop};
      credits <= credits - {3'b0, step_issue} + {3'b0, step_done && !value_valid} + {3'b0, queue_pop};
    end
  end

  assign queue_room = credits != 4'd0;

  // byte stage state
  logic header_pending;
  logic held_valid;
  logic [7:0] held;
  logic [12:0] run_count;
  logic [12:0] drain_count;
  logic drain_ones;
  logic drain_last;
  logic [1:0] flush_step;
  logic [3:0] beat_position;

  // the value at the head, one of three for a flush
  logic head_flush;
  logic final_step;
  logic [8:0] value;
  logic carry;
  logic absorb;
  logic count_ones;
  logic release_held;

  assign head_flush = head[25];
  assign final_step = head_flush && (flush_step == 2'd3);

  always_comb begin
    if (!head_flush) begin
      value = head[8:0];
    end else if (flush_step == 2'd0) begin
      value = head[24:16];
    end else if (flush_step == 2'd1) begin
      value = {1'b0, head[15:8]};
    end else begin
      value = {1'b0, head[7:0]};
    end
  end

  assign carry = value[8];
  assign absorb = !final_step && !held_valid;
  assign count_ones = !final_step && held_valid && (value == 9'h0ff);
  assign release_held = !final_step && held_valid && (value != 9'h0ff);

  // one action a cycle while the output buffer has room
  logic draining;
  logic entry_action;
  logic drain_action;
  logic emit_active;
  logic emit_header;
  logic emit_lead;
  logic [7:0] lead_byte;
  logic [12:0] emit_run;
  logic emit_ones;
  logic emit_record_end;

  assign draining = drain_count != 13'd0;
  assign entry_action = beat_room && !draining && head_valid;
  assign drain_action = beat_room && draining;
  assign emit_active = entry_action || drain_action;
  assign queue_pop = entry_action && (!head_flush || final_step);
  assign header_emit = entry_action && header_pending;

  always_comb begin
    if (draining) begin
      emit_header = 1'b0;
      emit_lead = 1'b0;
      emit_run = drain_count;
      emit_ones = drain_ones;
      emit_record_end = drain_last;
    end else begin
      emit_header = header_pending;
      emit_lead = release_held || final_step;
      emit_run = (release_held || final_step) ? run_count : 13'd0;
      emit_ones = final_step || !carry;
      emit_record_end = final_step;
    end
  end

  assign lead_byte = final_step ? held : held + {7'd0, carry};

  // placement in the beat
  logic [4:0] lead_position;
  logic [4:0] run_start;
  logic [4:0] run_space;
  logic [4:0] run_now;
  logic [4:0] end_position;
  logic [12:0] run_left;
  logic beat_close;
  logic [7:0] header_bytes [8];
  logic [7:0] run_byte;
  logic [7:0] beat_next [16];
  logic [15:0] beat_keep;

  assign lead_position = emit_header ? 5'd8 : {1'b0, beat_position};
  assign run_start = lead_position + {4'd0, emit_lead};
  assign run_space = 5'd16 - run_start;
  assign run_now = (emit_run < {8'd0, run_space}) ? emit_run[4:0] : run_space;
  assign end_position = run_start + run_now;
  assign run_left = emit_run - {8'd0, run_now};
  assign beat_close = end_position[4] || (emit_record_end && (run_left == 13'd0));
  assign run_byte = {8{emit_ones}};

  for (genvar header_byte = 0; header_byte < 8; header_byte++) begin : g_header_byte
    assign header_bytes[header_byte] = header[8*header_byte +: 8];
  end

  // each byte of the beat is written only when this cycle places a byte there
  for (genvar lane_byte = 0; lane_byte < 16; lane_byte++) begin : g_byte
    logic at_lead;
    logic [7:0] placed;

    assign at_lead = emit_lead && (lead_position == 5'(lane_byte));

    if (lane_byte < 8) begin : g_header
      assign placed = emit_header ? header_bytes[lane_byte] : (at_lead ? lead_byte : run_byte);
    end else begin : g_body
      assign placed = at_lead ? lead_byte : run_byte;
    end

    // The last byte needs no register: a beat is full only in the cycle that
    // places its byte 15.
    if (lane_byte < 15) begin : g_stored
      logic in_run;
      logic placing;
      logic byte_clk;
      logic [7:0] stored;

      assign in_run = (5'(lane_byte) >= run_start) && (5'(lane_byte) < end_position);
      assign placing = ((lane_byte < 8) && emit_header) || at_lead || in_run;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (emit_active && placing),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= placed;
      end

      assign beat_next[lane_byte] = placing ? placed : stored;
    end else begin : g_last
      assign beat_next[lane_byte] = placed;
    end

    // bytes past the end of a record's last beat leave as zeros
    assign beat_keep[lane_byte] = 5'(lane_byte) < end_position;
    assign beat_data[8*lane_byte +: 8] = beat_keep[lane_byte] ? beat_next[lane_byte] : 8'd0;
  end

  assign beat_valid = emit_active && beat_close;
  assign beat_top = 4'(end_position - 5'd1);
  assign beat_last = emit_record_end && (run_left == 13'd0);

  // byte stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b1;
      held_valid <= 1'b0;
      run_count <= '0;
      drain_count <= '0;
      flush_step <= '0;
      beat_position <= '0;
    end else begin
      if (emit_active) begin
        drain_count <= run_left;
        beat_position <= beat_close ? 4'd0 : end_position[3:0];
      end
      if (entry_action) begin
        header_pending <= final_step;
        held_valid <= !final_step;
        if (count_ones) begin
          run_count <= run_count + 13'd1;
        end else if (release_held || final_step) begin
          run_count <= '0;
        end
        if (head_flush) begin
          flush_step <= flush_step + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_active) begin
      drain_ones <= emit_ones;
      drain_last <= emit_record_end;
    end
    if (entry_action && (absorb || release_held)) begin
      held <= value[7:0];
    end
  end

endmodule
