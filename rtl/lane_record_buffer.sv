// Record buffer of a lane: the current and next record descriptors and a FIFO
// of base beats that both records share. A record is dealt into the current
// slot when the lane holds none, else into the next slot. The current slot is
// released once its end step has issued; if its coded header is not written by
// then, the header waits in a hold register, and a second such release waits
// until the hold is free. The FIFO is circular, and the binarizer reads its
// base from the head beat at the read position's offset.
module lane_record_buffer
  import evaporite_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         deal_valid,
  input  record_t      deal_record,
  output logic         lane_idle,
  output logic         lane_free,
  output logic         busy,
  output logic [1:0]   bank_use,

  input  logic         base_valid,
  input  logic [127:0] base_data,
  output logic         base_ready,
  output logic [3:0]   base_space,

  output logic [15:0]  current_position,
  output logic         current_bank,
  output logic         current_blank,
  output logic         current_format_error,
  output logic [3:0]   current_op_count,
  output logic [MAX_OPS*16-1:0] current_ops,
  output logic         current_prefetched,
  output logic         record_start,
  input  logic         end_issue,
  output logic [63:0]  header,
  input  logic         header_emit,

  output logic         base_available,
  output logic [3:0]   base_code,
  input  logic [4:0]   base_offset,
  input  logic         base_pop
);

  localparam int DEPTH = 8;

  // record slots
  record_t current;
  record_t upcoming;
  logic current_valid;
  logic upcoming_valid;
  logic current_started;
  logic current_ended;
  logic current_header;

  logic release_current;
  logic deal_current;
  logic deal_upcoming;
  logic promote;
  logic current_load;
  logic current_clk;
  logic upcoming_clk;
  logic current_uses;
  logic upcoming_uses;
  logic idle_before;

  // coded headers, oldest first
  logic hold_valid;
  logic [63:0] hold_header;
  logic [63:0] current_word;
  logic hold_emit;
  logic current_emit;
  logic header_done;
  logic park;

  assign current_word[15:0] = current.sequence_number;
  assign current_word[23:16] = current.window;
  assign current_word[31:24] = {current.op_count, 2'b00, current.format_error, current.no_reference};
  assign current_word[47:32] = current.position;
  assign current_word[63:48] = current.length;
  assign header = hold_valid ? hold_header : current_word;
  assign hold_emit = header_emit && hold_valid;
  assign current_emit = header_emit && !hold_valid;
  assign header_done = current_header || current_emit;

  assign record_start = current_valid && !current_started;
  assign release_current = current_valid && (current_ended || end_issue) && (header_done || !hold_valid || hold_emit);
  assign park = release_current && !header_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= park || (hold_valid && !hold_emit);
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      hold_header <= current_word;
    end
  end

  // a deal goes to the current slot when that slot is empty or leaves in this cycle
  assign deal_current = deal_valid && (!current_valid || (release_current && !upcoming_valid));
  assign deal_upcoming = deal_valid && current_valid && !release_current;
  assign promote = release_current && upcoming_valid;
  assign current_load = deal_current || promote;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
      current_prefetched <= 1'b0;
      current_started <= 1'b0;
      current_ended <= 1'b0;
      current_header <= 1'b0;
    end else begin
      current_valid <= current_load || (current_valid && !release_current);
      upcoming_valid <= deal_upcoming || (upcoming_valid && !promote);
      if (current_load) begin
        current_prefetched <= deal_current && idle_before;
        current_started <= 1'b0;
        current_ended <= 1'b0;
        current_header <= 1'b0;
      end else begin
        current_started <= current_started || record_start;
        current_ended <= current_ended || end_issue;
        current_header <= header_done;
      end
    end
  end

  // The parser fetches the first two words only for a lane that was idle when it
  // chose the lane, the cycle before deal_valid. A record released in between
  // leaves the lane idle without that fetch.
  always_ff @(posedge clk) begin
    idle_before <= !current_valid;
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_upcoming_gate (
    .clk         (clk),
    .enable      (deal_upcoming),
    .test_enable (scan_en),
    .gated_clk   (upcoming_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= promote ? upcoming : deal_record;
  end

  always_ff @(posedge upcoming_clk) begin
    upcoming <= deal_record;
  end

  assign current_position = current.position;
  assign current_bank = current.bank;
  assign current_blank = current.no_reference || current.format_error;
  assign current_format_error = current.format_error;
  assign current_op_count = current.op_count;
  assign current_ops = current.ops;

  assign lane_idle = !current_valid;
  assign lane_free = !upcoming_valid;
  assign busy = current_valid;

  // banks in use
  assign current_uses = current_valid && !current.no_reference && !current.format_error;
  assign upcoming_uses = upcoming_valid && !upcoming.no_reference && !upcoming.format_error;
  assign bank_use[0] = (current_uses && !current.bank) || (upcoming_uses && !upcoming.bank);
  assign bank_use[1] = (current_uses && current.bank) || (upcoming_uses && upcoming.bank);

  // base FIFO, read at the binarizer's offset in the head beat
  logic [127:0] entry [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] head;
  logic [3:0] base_count;
  logic [3:0] base_count_next;
  logic base_push;

  assign base_push = base_valid && base_ready;
  assign base_count_next = base_count + {3'b0, base_push} - {3'b0, base_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      head <= '0;
      base_count <= '0;
      base_ready <= 1'b1;
      base_space <= 4'(DEPTH);
    end else begin
      write_pointer <= write_pointer + {2'b0, base_push};
      head <= head + {2'b0, base_pop};
      base_count <= base_count_next;
      base_ready <= !base_count_next[3];
      base_space <= 4'(DEPTH) - base_count_next;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [127:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (base_push && (write_pointer == 3'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= base_data;
    end

    assign entry[slot] = stored;
  end

  logic [127:0] head_beat;

  assign head_beat = entry[head];
  assign base_available = base_count != 4'd0;
  assign base_code = head_beat[4*base_offset +: 4];

endmodule
