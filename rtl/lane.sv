// Coding lane: buffers, binarizer, context store, coder and byte stage
module lane
  import evaporite_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE_ID = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         deal_valid,
  input  record_t      deal_record,
  output logic         lane_idle,
  output logic         lane_free,

  input  logic         base_valid,
  input  logic [127:0] base_data,
  output logic         base_ready,
  output logic [3:0]   base_space,

  output logic         fetch_valid,
  output logic         fetch_bank,
  output logic [7:0]   fetch_word,
  input  logic         fetch_ready,

  input  logic         bcast_valid,
  input  logic         bcast_bank,
  input  logic [7:0]   bcast_word,
  input  logic [63:0]  bcast_data,

  output logic [1:0]   bank_use,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  input  logic         out_ready,

  output logic         init_done,
  output logic         first_bin,
  output logic         record_end,
  output logic         busy
);

  // records and bases
  logic [15:0] current_position;
  logic current_bank;
  logic current_blank;
  logic current_format_error;
  logic [3:0] current_op_count;
  logic [MAX_OPS*16-1:0] current_ops;
  logic current_prefetched;
  logic record_start;
  logic end_issue;
  logic [63:0] header;
  logic header_emit;
  logic base_available;
  logic [3:0] base_code;
  logic [4:0] base_offset;
  logic base_pop;

  lane_record_buffer u_record_buffer (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .deal_valid           (deal_valid),
    .deal_record          (deal_record),
    .lane_idle            (lane_idle),
    .lane_free            (lane_free),
    .busy                 (busy),
    .bank_use             (bank_use),
    .base_valid           (base_valid),
    .base_data            (base_data),
    .base_ready           (base_ready),
    .base_space           (base_space),
    .current_position     (current_position),
    .current_bank         (current_bank),
    .current_blank        (current_blank),
    .current_format_error (current_format_error),
    .current_op_count     (current_op_count),
    .current_ops          (current_ops),
    .current_prefetched   (current_prefetched),
    .record_start         (record_start),
    .end_issue            (end_issue),
    .header               (header),
    .header_emit          (header_emit),
    .base_available       (base_available),
    .base_code            (base_code),
    .base_offset          (base_offset),
    .base_pop             (base_pop)
  );

  // reference words
  logic ref_ready;
  logic [1:0] ref_base;
  logic [1:0] ref_next_base;
  logic ref_step;
  logic ref_jump;
  logic [11:0] jump_length;

  lane_reference_buffer u_reference_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (record_start),
    .start_position   (current_position),
    .start_bank       (current_bank),
    .start_blank      (current_blank),
    .start_prefetched (current_prefetched),
    .finish           (end_issue),
    .step             (ref_step),
    .jump             (ref_jump),
    .jump_length      (jump_length),
    .ref_ready        (ref_ready),
    .ref_base         (ref_base),
    .ref_next_base    (ref_next_base),
    .fetch_valid      (fetch_valid),
    .fetch_bank       (fetch_bank),
    .fetch_word       (fetch_word),
    .fetch_ready      (fetch_ready),
    .bcast_valid      (bcast_valid),
    .bcast_bank       (bcast_bank),
    .bcast_word       (bcast_word),
    .bcast_data       (bcast_data)
  );

  // bins
  logic queue_room;
  logic issue_valid;
  logic issue_end;
  logic issue_context;
  logic issue_value;
  logic [2:0] issue_type;
  logic [7:0] issue_index;
  logic issue_first;

  binarizer u_binarizer (
    .clk                 (clk),
    .rst                 (rst),
    .record_start        (record_start),
    .record_format_error (current_format_error),
    .record_op_count     (current_op_count),
    .record_ops          (current_ops),
    .init_done           (init_done),
    .queue_room          (queue_room),
    .ref_ready           (ref_ready),
    .ref_base            (ref_base),
    .ref_next_base       (ref_next_base),
    .ref_step            (ref_step),
    .ref_jump            (ref_jump),
    .jump_length         (jump_length),
    .base_available      (base_available),
    .base_code           (base_code),
    .base_offset         (base_offset),
    .base_pop            (base_pop),
    .issue_valid         (issue_valid),
    .issue_end           (issue_end),
    .issue_context       (issue_context),
    .issue_value         (issue_value),
    .issue_type          (issue_type),
    .issue_index         (issue_index),
    .issue_first         (issue_first)
  );

  assign end_issue = issue_valid && issue_end;

  // contexts and coder
  logic [63:0] lower_data;
  logic [63:0] upper_data;
  logic write_valid;
  logic [7:0] write_index;
  logic [2:0] write_type;
  logic [7:0] write_state;
  logic stored_valid;
  logic [7:0] stored_index;
  logic [2:0] stored_type;

  context_store u_context_store (
    .clk          (clk),
    .rst          (rst),
    .read_valid   (issue_valid && issue_context),
    .read_index   (issue_index),
    .lower_data   (lower_data),
    .upper_data   (upper_data),
    .write_valid  (write_valid),
    .write_index  (write_index),
    .write_type   (write_type),
    .write_state  (write_state),
    .stored_valid (stored_valid),
    .stored_index (stored_index),
    .stored_type  (stored_type),
    .init_done    (init_done)
  );

  logic value_valid;
  logic value_flush;
  logic [24:0] value_data;
  logic step_done;

  coder u_coder (
    .clk           (clk),
    .rst           (rst),
    .issue_valid   (issue_valid),
    .issue_end     (issue_end),
    .issue_context (issue_context),
    .issue_value   (issue_value),
    .issue_type    (issue_type),
    .issue_index   (issue_index),
    .issue_first   (issue_first),
    .lower_data    (lower_data),
    .upper_data    (upper_data),
    .stored_valid  (stored_valid),
    .stored_index  (stored_index),
    .stored_type   (stored_type),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_type    (write_type),
    .write_state   (write_state),
    .value_valid   (value_valid),
    .value_flush   (value_flush),
    .value_data    (value_data),
    .step_done     (step_done),
    .first_bin     (first_bin),
    .record_end    (record_end)
  );

  // coded bytes
  logic beat_room;
  logic beat_valid;
  logic [127:0] beat_data;
  logic [3:0] beat_top;
  logic beat_last;

  byte_stage u_byte_stage (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .step_issue  (issue_valid),
    .queue_room  (queue_room),
    .value_valid (value_valid),
    .value_flush (value_flush),
    .value_data  (value_data),
    .step_done   (step_done),
    .header      (header),
    .header_emit (header_emit),
    .beat_room   (beat_room),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_top    (beat_top),
    .beat_last   (beat_last)
  );

  lane_output_buffer u_output_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (beat_valid),
    .push_data (beat_data),
    .push_top  (beat_top),
    .push_last (beat_last),
    .room      (beat_room),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_last  (out_last),
    .out_ready (out_ready)
  );

endmodule
