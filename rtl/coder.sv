// Arithmetic coder of a lane. In the cycle after a bin issues, the coder takes
// its state from the context macros, or from one of the two updates still on
// their way into them, and updates range and state in one cycle. The low
// register follows a cycle later from the registered addend and shift, and
// sends each whole byte, and the 25-bit flush of an end step, to the value
// queue.
module coder (
  input  logic        clk,
  input  logic        rst,

  input  logic        issue_valid,
  input  logic        issue_end,
  input  logic        issue_context,
  input  logic        issue_value,
  input  logic [2:0]  issue_type,
  input  logic [7:0]  issue_index,
  input  logic        issue_first,

  input  logic [63:0] lower_data,
  input  logic [63:0] upper_data,
  input  logic        stored_valid,
  input  logic [7:0]  stored_index,
  input  logic [2:0]  stored_type,

  output logic        write_valid,
  output logic [7:0]  write_index,
  output logic [2:0]  write_type,
  output logic [7:0]  write_state,

  output logic        value_valid,
  output logic        value_flush,
  output logic [24:0] value_data,
  output logic        step_done,

  output logic        first_bin,
  output logic        record_end
);

  localparam logic [8:0] RANGE_START = 9'd510;

  // bin registers
  logic bin_valid;
  logic bin_end;
  logic bin_context;
  logic bin_value;
  logic [2:0] bin_type;
  logic [7:0] bin_index;
  logic bin_first;
  logic hit_newer;
  logic hit_older;

  logic [7:0] newer_state;
  logic [7:0] older_state;

  // the two bins before this one are still being written, newest first
  logic match_newer;
  logic match_older;

  assign match_newer = issue_context && bin_valid && bin_context && (bin_index == issue_index) && (bin_type == issue_type);
  assign match_older = issue_context && stored_valid && (stored_index == issue_index) && (stored_type == issue_type);

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_end <= issue_end;
    bin_context <= issue_context;
    bin_value <= issue_value;
    bin_type <= issue_type;
    bin_index <= issue_index;
    bin_first <= issue_first;
    hit_newer <= match_newer;
    hit_older <= match_older;
    older_state <= newer_state;
  end

  // state select
  logic [63:0] read_word;
  logic [7:0] read_state;
  // bit 6 of a state byte is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] state;
  /* verilator lint_on UNUSEDSIGNAL */
  logic mps;
  logic [5:0] sigma;

  assign read_word = bin_index[7] ? upper_data : lower_data;
  assign read_state = read_word[8*bin_type +: 8];
  assign state = hit_newer ? newer_state : (hit_older ? older_state : read_state);
  assign mps = bin_context && state[7];
  assign sigma = state[5:0];

  // interval split
  logic [8:0] range;
  logic [7:0] table_range;
  logic [5:0] table_index;
  logic [7:0] range_lps;
  logic [8:0] range_mps;
  logic lps;

  lps_range_table u_range_table (
    .index     (sigma),
    .quarter   (range[7:6]),
    .range_lps (table_range)
  );

  lps_state_table u_state_table (
    .index      (sigma),
    .next_index (table_index)
  );

  assign range_lps = bin_context ? table_range : range[8:1];
  assign range_mps = range - {1'b0, range_lps};
  assign lps = bin_value != mps;

  // renormalization of both intervals, chosen last
  logic [2:0] lps_shift;
  logic [2:0] mps_shift;
  logic [2:0] shift;
  logic [8:0] range_next;

  always_comb begin
    casez (range_lps)
      8'b1???????: lps_shift = 3'd1;
      8'b01??????: lps_shift = 3'd2;
      8'b001?????: lps_shift = 3'd3;
      8'b0001????: lps_shift = 3'd4;
      8'b00001???: lps_shift = 3'd5;
      default: lps_shift = 3'd6;
    endcase
  end

  assign mps_shift = range_mps[8] ? 3'd0 : (range_mps[7] ? 3'd1 : 3'd2);
  assign shift = lps ? lps_shift : mps_shift;
  assign range_next = lps ? ({1'b0, range_lps} << lps_shift) : (range_mps << mps_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      range <= RANGE_START;
    end else if (bin_valid && bin_end) begin
      range <= RANGE_START;
    end else if (bin_valid) begin
      range <= range_next;
    end
  end

  // state update
  logic [5:0] sigma_next;

  assign sigma_next = lps ? table_index : ((sigma >= 6'd62) ? 6'd62 : sigma + 6'd1);
  assign write_valid = bin_valid && bin_context;
  assign write_index = bin_index;
  assign write_type = bin_type;
  assign write_state = {state[7] ^ (lps && (sigma == 6'd0)), 1'b0, sigma_next};

  // The loop keeps its own copy of the newest update, because the context
  // store's write register also drives 128 write-data pins of the macros.
  always_ff @(posedge clk) begin
    newer_state <= write_state;
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      first_bin <= 1'b0;
      record_end <= 1'b0;
    end else begin
      first_bin <= bin_valid && bin_first;
      record_end <= bin_valid && bin_end;
    end
  end

  // low stage registers
  logic step_valid;
  logic step_end;
  logic [8:0] addend;
  logic [2:0] step_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_end <= bin_end;
    addend <= lps ? range_mps : 9'd0;
    step_shift <= shift;
  end

  // low and its pending bits
  logic [17:0] low;
  logic [3:0] pending;
  logic [18:0] low_sum;
  logic [26:0] low_shifted;
  logic [3:0] pending_sum;
  logic emit_byte;
  logic [2:0] byte_offset;
  logic [8:0] byte_value;
  logic [14:0] keep_mask;
  logic [24:0] flush;

  assign low_sum = {1'b0, low} + {10'd0, addend};
  assign low_shifted = {8'd0, low_sum} << step_shift;
  assign pending_sum = pending + {1'b0, step_shift};
  assign emit_byte = pending_sum[3];
  assign byte_offset = pending_sum[2:0];
  assign byte_value = low_shifted[5'd10 + {2'b0, byte_offset} +: 9];
  assign keep_mask = ~(15'h7fff << (4'd10 + {1'b0, byte_offset}));
  assign flush = {7'd0, low} << (4'd14 - pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      low <= '0;
      pending <= '0;
    end else if (step_valid && step_end) begin
      low <= '0;
      pending <= '0;
    end else if (step_valid && emit_byte) begin
      low <= {3'd0, low_shifted[14:0] & keep_mask};
      pending <= {1'b0, byte_offset};
    end else if (step_valid) begin
      low <= low_shifted[17:0];
      pending <= pending_sum;
    end
  end

  assign value_valid = step_valid && (step_end || emit_byte);
  assign value_flush = step_end;
  assign value_data = step_end ? flush : {16'd0, byte_value};
  assign step_done = step_valid;

endmodule
