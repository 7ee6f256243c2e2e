// Binarizer of a lane. It walks the current record's CIGAR and issues one step
// a cycle: a context bin, a bypass bin or the record's end step. Each operation
// codes its kind and length and then its bases, one base taking one to seven
// bins. The context index is decoded from the reference buffer and the
// preceding base and goes straight to the context macros. A step issues only
// while the value queue has room for it and the reference words and base that
// it needs are in the lane.
module binarizer
  import evaporite_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        record_start,
  input  logic        record_format_error,
  input  logic [3:0]  record_op_count,
  input  logic [MAX_OPS*16-1:0] record_ops,

  input  logic        init_done,
  input  logic        queue_room,

  input  logic        ref_ready,
  input  logic [1:0]  ref_base,
  input  logic [1:0]  ref_next_base,
  output logic        ref_step,
  output logic        ref_jump,
  output logic [11:0] jump_length,

  input  logic        base_available,
  input  logic [3:0]  base_code,
  output logic [4:0]  base_offset,
  output logic        base_pop,

  output logic        issue_valid,
  output logic        issue_end,
  output logic        issue_context,
  output logic        issue_value,
  output logic [2:0]  issue_type,
  output logic [7:0]  issue_index,
  output logic        issue_first
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_KIND = 3'd1;
  localparam logic [2:0] PHASE_CODE = 3'd2;
  localparam logic [2:0] PHASE_LENGTH = 3'd3;
  localparam logic [2:0] PHASE_LENGTH_BITS = 3'd4;
  localparam logic [2:0] PHASE_BASES = 3'd5;
  localparam logic [2:0] PHASE_END = 3'd6;

  // steps of one base
  localparam logic [1:0] STEP_FIRST = 2'd0;
  localparam logic [1:0] STEP_HIGH = 2'd1;
  localparam logic [1:0] STEP_LOW = 2'd2;
  localparam logic [1:0] STEP_BYPASS = 2'd3;

  logic [2:0] phase;
  logic [3:0] op_index;
  logic [3:0] op_code;
  logic [11:0] op_length;
  logic [3:0] bit_count;
  logic [1:0] base_step;
  logic [9:0] read_position;
  logic [1:0] previous_base;
  logic first_step;

  logic [2:0] phase_next;
  logic [3:0] op_index_next;
  logic [3:0] op_code_next;
  logic [11:0] op_length_next;
  logic [3:0] bit_count_next;
  logic [1:0] base_step_next;
  logic [9:0] read_position_next;
  logic [1:0] previous_base_next;

  // operation fetch
  logic [255:0] ops_padded;
  logic [3:0] op_select;
  logic [15:0] op_selected;
  logic last_op;

  assign ops_padded = {{(256 - MAX_OPS*16){1'b0}}, record_ops};
  assign op_select = record_start ? 4'd0 : op_index + 4'd1;
  assign op_selected = ops_padded[16*op_select +: 16];
  assign last_op = (op_index + 4'd1) == record_op_count;

  // operation classes
  logic match_op;
  logic insert_op;
  logic skip_op;

  assign match_op = (op_code == OP_M) || (op_code == OP_EQ) || (op_code == OP_X);
  assign insert_op = (op_code == OP_I) || (op_code == OP_S);
  assign skip_op = (op_code == OP_D) || (op_code == OP_N);

  // base decode
  logic base_acgt;
  logic [1:0] base_index;
  logic base_match;
  logic [1:0] substitution;
  logic [3:0] code_minus_one;
  logic [15:0] length_minus_five;
  logic [1:0] band;

  assign base_acgt = (base_code == 4'd1) || (base_code == 4'd2) || (base_code == 4'd4) || (base_code == 4'd8);
  assign base_index = {base_code[3] || base_code[2], base_code[3] || base_code[1]};
  assign base_match = base_code == (4'd1 << ref_base);
  assign substitution = base_acgt ? (base_index - ref_base - 2'd1) : 2'd3;
  assign code_minus_one = op_code - 4'd1;
  assign length_minus_five = {4'd0, op_length - 12'd5};
  assign band = (read_position[9:8] != 2'd0) ? 2'd3 : read_position[7:6];

  // context index of the current position
  assign issue_index = {ref_base, previous_base, ref_next_base, band};
  assign issue_first = first_step;

  logic step_ready;

  assign step_ready = (phase == PHASE_END) || (ref_ready && ((phase != PHASE_BASES) || base_available));
  assign issue_valid = (phase != PHASE_IDLE) && init_done && queue_room && step_ready;
  assign issue_end = phase == PHASE_END;

  // step decode and sequencing
  logic op_body;
  logic base_done;
  logic op_done;

  assign ref_jump = issue_valid && op_body && skip_op;
  assign jump_length = op_length;
  assign ref_step = issue_valid && base_done && match_op;
  assign base_offset = read_position[4:0];
  assign base_pop = issue_valid && ((base_done && (read_position[4:0] == 5'd31)) || (issue_end && (read_position[4:0] != 5'd0)));

  always_comb begin
    issue_context = 1'b0;
    issue_value = 1'b0;
    issue_type = BIN_MATCH;
    op_body = 1'b0;
    base_done = 1'b0;
    phase_next = phase;
    bit_count_next = bit_count;
    base_step_next = base_step;
    op_index_next = op_index;
    op_code_next = op_code;
    op_length_next = op_length;
    read_position_next = read_position;
    previous_base_next = previous_base;

    case (phase)
      PHASE_KIND: begin
        issue_context = 1'b1;
        issue_type = BIN_KIND;
        issue_value = op_code != OP_M;
        if (op_code == OP_M) begin
          phase_next = PHASE_LENGTH;
          bit_count_next = 4'd0;
        end else begin
          phase_next = PHASE_CODE;
          bit_count_next = 4'd2;
        end
      end

      PHASE_CODE: begin
        issue_value = code_minus_one[bit_count[1:0]];
        if (bit_count == 4'd0) begin
          phase_next = PHASE_LENGTH;
          bit_count_next = 4'd0;
        end else begin
          bit_count_next = bit_count - 4'd1;
        end
      end

      PHASE_LENGTH: begin
        issue_context = 1'b1;
        issue_type = BIN_LENGTH;
        issue_value = op_length > {8'd0, bit_count} + 12'd1;
        bit_count_next = bit_count + 4'd1;
        if (!issue_value) begin
          op_body = 1'b1;
        end else if (bit_count == 4'd3) begin
          phase_next = PHASE_LENGTH_BITS;
          bit_count_next = 4'd11;
        end
      end

      PHASE_LENGTH_BITS: begin
        issue_value = length_minus_five[bit_count];
        bit_count_next = bit_count - 4'd1;
        if (bit_count == 4'd0) begin
          op_body = 1'b1;
        end
      end

      PHASE_BASES: begin
        issue_context = base_step != STEP_BYPASS;
        case (base_step)
          STEP_FIRST: begin
            if (match_op) begin
              issue_type = BIN_MATCH;
              issue_value = base_match;
              base_done = base_match;
              base_step_next = STEP_HIGH;
            end else begin
              issue_type = BIN_ESCAPE;
              issue_value = !base_acgt;
              base_step_next = base_acgt ? STEP_HIGH : STEP_BYPASS;
              bit_count_next = 4'd3;
            end
          end
          STEP_HIGH: begin
            issue_type = match_op ? BIN_SUB_HIGH : BIN_BASE_HIGH;
            issue_value = match_op ? substitution[1] : base_index[1];
            base_step_next = STEP_LOW;
          end
          STEP_LOW: begin
            issue_type = match_op ? BIN_SUB_LOW : BIN_BASE_LOW;
            issue_value = match_op ? substitution[0] : base_index[0];
            base_done = !match_op || (substitution != 2'd3);
            base_step_next = STEP_BYPASS;
            bit_count_next = 4'd3;
          end
          default: begin
            issue_value = base_code[bit_count[1:0]];
            bit_count_next = bit_count - 4'd1;
            base_done = bit_count == 4'd0;
          end
        endcase
      end

      PHASE_END: begin
        phase_next = PHASE_IDLE;
      end

      default: begin
      end
    endcase

    // end of a base
    if (base_done) begin
      base_step_next = STEP_FIRST;
      read_position_next = read_position + 10'd1;
      previous_base_next = base_acgt ? base_index : 2'd0;
      op_length_next = op_length - 12'd1;
    end

    // bases of the operation, or straight on to the next one
    if (op_body && (match_op || insert_op)) begin
      phase_next = PHASE_BASES;
      base_step_next = STEP_FIRST;
    end

    op_done = (op_body && !match_op && !insert_op) || (base_done && (op_length == 12'd1));
    if (op_done) begin
      op_index_next = op_index + 4'd1;
      op_code_next = op_selected[3:0];
      op_length_next = op_selected[15:4];
      phase_next = last_op ? PHASE_END : PHASE_KIND;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (record_start) begin
      phase <= (record_format_error || (record_op_count == 4'd0)) ? PHASE_END : PHASE_KIND;
    end else if (issue_valid) begin
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_start) begin
      op_index <= 4'd0;
      op_code <= op_selected[3:0];
      op_length <= op_selected[15:4];
      read_position <= '0;
      previous_base <= 2'd0;
      first_step <= 1'b1;
    end else if (issue_valid) begin
      op_index <= op_index_next;
      op_code <= op_code_next;
      op_length <= op_length_next;
      bit_count <= bit_count_next;
      base_step <= base_step_next;
      read_position <= read_position_next;
      previous_base <= previous_base_next;
      first_step <= 1'b0;
    end
  end

endmodule
