// Record parser: checks each record on rec_* and deals it to a coding lane.
// The header (and beat 1 when the record has more than four operations) is
// decoded straight at the output of the input skid buffer, and the record is
// dealt in that cycle once its window and its lane allow. For an idle lane the
// bank address of the first reference word goes combinationally to the hub in
// the same cycle. The base beats that follow are passed to the lane, padded
// with zero beats or cut at the length given in the header.
module record_parser
  import evaporite_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  input  logic [127:0]     rec_tdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]      rec_tkeep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             rec_tlast,
  input  logic             rec_tvalid,
  output logic             rec_tready,

  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_init_done,
  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] lane_free,
  output logic [LANES-1:0] deal_valid,
  output record_t          deal_record,
  output logic [LANES-1:0] base_valid,
  output logic [127:0]     base_data,
  input  logic [LANES-1:0] base_ready,
  input  logic [4*LANES-1:0] base_space,

  input  logic [1:0]       bank_ready,
  input  logic [15:0]      bank_window,
  input  logic             newest_valid,
  input  logic [7:0]       newest_window,
  output logic             head_valid,
  output logic [7:0]       head_window,
  output logic [1:0]       deal_bank_use,

  output logic             first_fetch_valid,
  output logic             first_fetch_bank,
  output logic [7:0]       first_fetch_word,

  output logic             stat_accept,
  output logic             stat_record,
  output logic             stat_no_reference,
  output logic             stat_format_error
);

  localparam int LANE_BITS = $clog2(LANES);

  typedef enum logic [1:0] {
    HEADER,
    EXTRA,
    BASES
  } parse_state_t;

  // input port, held closed until every lane has cleared its contexts
  logic contexts_ready_q;
  logic input_ready;
  logic [127:0] beat_data;
  logic beat_last;
  logic beat_valid;
  logic beat_take;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      contexts_ready_q <= 1'b0;
    end else begin
      contexts_ready_q <= &lane_init_done;
    end
  end

  skid_buffer #(
    .WIDTH (129)
  ) u_input (
    .clk       (clk),
    .rst       (port_rst),
    .in_data   ({rec_tlast, rec_tdata}),
    .in_valid  (rec_tvalid && contexts_ready_q),
    .in_ready  (input_ready),
    .out_data  ({beat_last, beat_data}),
    .out_valid (beat_valid),
    .out_ready (beat_take)
  );

  assign rec_tready = input_ready && contexts_ready_q;

  // Header beats accepted at the pins. RECORDS counts these, so stat_record
  // is the same pulse as stat_accept.
  logic pin_header_q;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      pin_header_q <= 1'b1;
      stat_accept <= 1'b0;
    end else begin
      stat_accept <= rec_tvalid && rec_tready && pin_header_q;
      if (rec_tvalid && rec_tready) begin
        pin_header_q <= rec_tlast;
      end
    end
  end

  assign stat_record = stat_accept;

  // record fields, from the beat itself or from the held header
  parse_state_t state;
  logic [7:0] held_window;
  logic [3:0] held_op_count;
  logic [15:0] held_position;
  logic [15:0] held_length;
  logic [63:0] held_ops;
  logic [15:0] held_query;
  logic held_error;

  logic in_extra;
  logic [7:0] window;
  logic [3:0] op_count;
  logic [15:0] position;
  logic [15:0] length;
  logic [63:0] low_ops;
  logic [127:0] high_ops;

  assign in_extra = state == EXTRA;
  assign window = in_extra ? held_window : beat_data[7:0];
  assign op_count = in_extra ? held_op_count : beat_data[11:8];
  assign position = in_extra ? held_position : beat_data[31:16];
  assign length = in_extra ? held_length : beat_data[47:32];
  assign low_ops = in_extra ? held_ops : beat_data[127:64];
  assign high_ops = in_extra ? beat_data : 128'd0;

  // format checks
  logic [15:0] low_query;
  logic low_error;
  logic [15:0] high_query;
  logic high_error;

  operation_checker #(
    .COUNT (4),
    .FIRST (1)
  ) u_low_check (
    .operations   (beat_data[127:64]),
    .op_count     (beat_data[11:8]),
    .query_length (low_query),
    .error        (low_error)
  );

  operation_checker #(
    .COUNT (8),
    .FIRST (5)
  ) u_high_check (
    .operations   (beat_data),
    .op_count     (held_op_count),
    .query_length (high_query),
    .error        (high_error)
  );

  logic query_mismatch;
  logic op_error;
  logic format_error;

  // A header that ends the packet before its beat 1 has zero operations 5 on,
  // so it fails on the operation length.
  assign query_mismatch = (in_extra ? held_query + high_query : low_query) != length;
  assign op_error = in_extra ? (held_error || high_error) : (low_error || op_count > 4'd4);
  assign format_error = op_count > 4'd12 || length[15:10] != 6'd0 || op_error || query_mismatch;

  logic needs_extra;
  logic record_ready;
  logic capture;

  assign needs_extra = beat_data[11:8] > 4'd4 && beat_data[11:8] <= 4'd12;
  assign record_ready = beat_valid && (in_extra || (state == HEADER && (!needs_extra || beat_last)));
  assign capture = beat_valid && state == HEADER && needs_extra && !beat_last;

  // operations 1 to 4 are checked when the header is held
  always_ff @(posedge clk) begin
    if (capture) begin
      held_window <= beat_data[7:0];
      held_op_count <= beat_data[11:8];
      held_position <= beat_data[31:16];
      held_length <= beat_data[47:32];
      held_ops <= beat_data[127:64];
      held_query <= low_query;
      held_error <= low_error;
    end
  end

  // window rules
  logic [1:0] bank_match;
  logic [7:0] window_distance;
  logic must_wait;
  logic has_reference;
  logic no_reference;
  logic error_seen_q;
  logic window_settled;
  logic deal_bank;

  assign bank_match[0] = bank_ready[0] && bank_window[7:0] == window;
  assign bank_match[1] = bank_ready[1] && bank_window[15:8] == window;
  assign window_distance = window - newest_window;
  assign must_wait = !newest_valid || (window_distance != 8'd0 && !window_distance[7]);
  assign has_reference = !format_error && |bank_match;
  assign no_reference = !format_error && !(|bank_match);

  // The query-length sum is too slow for the deal decision, so a format error
  // that would otherwise wait for its window is dealt one cycle later, from
  // error_seen_q.
  assign window_settled = |bank_match || !must_wait || error_seen_q;
  assign deal_bank = !bank_match[0];

  // lane choice
  logic [LANE_BITS-1:0] chosen_lane;
  logic chosen_valid;
  logic deal_now;

  assign deal_now = record_ready && window_settled && chosen_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen_q <= 1'b0;
    end else begin
      error_seen_q <= record_ready && format_error && !deal_now;
    end
  end

  // A record's base beats, for the room it needs in a lane's FIFO. A length
  // above 1,023 is a format error that needs none, but asks for an idle lane.
  logic [5:0] needed_beats;
  logic dealer_valid;
  logic dealt_q;

  assign needed_beats = (|length[15:10]) ? 6'd63 : 6'({1'b0, length[9:0]} + 11'd31 >> 5);

  lane_dealer #(
    .LANES (LANES)
  ) u_dealer (
    .lane_enable  (lane_enable),
    .lane_idle    (lane_idle),
    .lane_free    (lane_free),
    .base_space   (base_space),
    .base_pending (base_valid),
    .needed_beats (needed_beats),
    .chosen_lane  (chosen_lane),
    .chosen_valid (dealer_valid)
  );

  // A lane shows a deal two cycles later, so no deal follows another at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      dealt_q <= 1'b0;
    end else begin
      dealt_q <= deal_now;
    end
  end

  assign chosen_valid = dealer_valid && !dealt_q;

  // First fetch, words k and k+1 in the deal cycle and the next. It leaves out
  // the format check for speed, so a format error that names a ready window
  // also reads its two words, which the lane ignores.
  logic fetch_first;
  logic second_q;
  logic second_bank_q;
  logic [7:0] second_word_q;

  // The dealer picks an idle lane whenever one can take the record, so the
  // fetch looks for such a lane directly and keeps the dealer's tree off the
  // path into the banks.
  assign fetch_first = record_ready && !dealt_q && |(lane_enable & lane_free & lane_idle)
                       && |bank_match && position[15:13] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= fetch_first && position[12:5] != 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    second_bank_q <= deal_bank;
    second_word_q <= position[12:5] + 8'd1;
  end

  assign first_fetch_valid = fetch_first || second_q;
  assign first_fetch_bank = second_q ? second_bank_q : deal_bank;
  assign first_fetch_word = second_q ? second_word_q : position[12:5];

  // bank of this cycle's deal
  assign deal_bank_use = (deal_now && |bank_match) ? (deal_bank ? 2'b10 : 2'b01) : 2'b00;

  // The sequence number steps in the deal_valid cycle, which is early enough
  // because deals are at least two cycles apart.
  logic [15:0] sequence_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      deal_valid <= '0;
      sequence_q <= 16'd0;
    end else begin
      deal_valid <= deal_now ? LANES'(1) << chosen_lane : '0;
      if (|deal_valid) begin
        sequence_q <= sequence_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_ready) begin
      deal_record.sequence_number <= sequence_q;
      deal_record.window <= window;
      deal_record.bank <= has_reference && deal_bank;
      deal_record.no_reference <= no_reference;
      deal_record.format_error <= format_error;
      deal_record.position <= position;
      deal_record.length <= length;
      deal_record.op_count <= op_count;
      deal_record.ops <= {high_ops, low_ops};
    end
  end

  // base beats
  logic [5:0] beats_needed;
  logic [5:0] beats_left_q;
  logic ended_q;
  logic record_error_q;
  logic [LANE_BITS-1:0] base_lane_q;
  logic base_leaving;
  logic sending;
  logic from_input;
  logic dropping;
  logic bases_done;

  assign beats_needed = format_error ? 6'd0 : {1'b0, length[9:5]} + {5'd0, length[4:0] != 5'd0};
  assign base_leaving = |(base_valid & base_ready);
  assign sending = state == BASES && beats_left_q != 6'd0 && (!(|base_valid) || base_leaving) && (ended_q || beat_valid);
  assign from_input = sending && !ended_q;
  assign dropping = state == BASES && beats_left_q == 6'd0 && !ended_q && beat_valid;
  assign bases_done = (beats_left_q == 6'd0 || (beats_left_q == 6'd1 && sending)) && (ended_q || ((from_input || dropping) && beat_last));
  assign beat_take = deal_now || capture || from_input || dropping;

  always_ff @(posedge clk) begin
    if (deal_now) begin
      beats_left_q <= beats_needed;
      ended_q <= beat_last;
      record_error_q <= format_error;
      base_lane_q <= chosen_lane;
    end else begin
      if (sending) begin
        beats_left_q <= beats_left_q - 6'd1;
      end
      if ((from_input || dropping) && beat_last) begin
        ended_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= '0;
    end else if (sending) begin
      base_valid <= LANES'(1) << base_lane_q;
    end else if (base_leaving) begin
      base_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (sending) begin
      base_data <= ended_q ? 128'd0 : beat_data;
    end
  end

  // parse state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else begin
      if (state == BASES) begin
        if (bases_done) begin
          state <= HEADER;
        end
      end else if (deal_now) begin
        state <= (beats_needed == 6'd0 && beat_last) ? HEADER : BASES;
      end else if (capture) begin
        state <= EXTRA;
      end
    end
  end

  // head record for the drain rule, which ignores format errors
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= record_ready && !format_error;
    end
  end

  always_ff @(posedge clk) begin
    head_window <= window;
  end

  // statistics, with a short or long packet counted once at its last beat
  logic short_at_deal;
  logic short_late;
  logic long_end;

  assign short_at_deal = deal_now && !format_error && beat_last && beats_needed != 6'd0;
  assign short_late = from_input && beat_last && beats_left_q > 6'd1;
  assign long_end = dropping && beat_last && !record_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_no_reference <= 1'b0;
      stat_format_error <= 1'b0;
    end else begin
      stat_no_reference <= deal_now && no_reference;
      stat_format_error <= (deal_now && format_error) || short_at_deal || short_late || long_end;
    end
  end

endmodule
