// Core-side register block. It holds CONTROL, SCRATCH and the statistics, takes
// ring writes through a four-phase handshake, and sends every readable register
// in turn to the ring node's shadows through a second one. Each handshake moves
// data that the sender holds still until it sees the acknowledge.
module csr
  import evaporite_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_request,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  output logic             write_ack,
  output logic             shadow_request,
  output logic [7:0]       shadow_address,
  output logic [31:0]      shadow_data,
  input  logic             shadow_ack,
  output logic             core_in_reset,

  output logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_init_done,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_first_bin,
  input  logic [LANES-1:0] lane_record_end,
  input  logic [LANES-1:0] deal_valid,
  input  logic [3:0]       bank_state,
  input  logic [15:0]      bank_window,
  input  logic [7:0]       newest_window,
  input  logic             stat_accept,
  input  logic             stat_record,
  input  logic             stat_no_reference,
  input  logic             stat_format_error,
  input  logic             stat_window_loaded,
  input  logic             stat_load_error,
  input  logic             cod_tvalid,
  input  logic             cod_tready,
  input  logic             cod_tlast,
  input  logic [3:0]       cod_tid
);

  // CONTROL and STATUS have eight lane bits
  if (LANES > 8) begin : g_unsupported
    csr_needs_eight_lanes_or_fewer u_unsupported ();
  end

  // Core reset state for the ring. It is a copy of the reset itself, so it stays
  // high for as long as the logic is held, whatever reset clears.
  always_ff @(posedge clk) begin
    core_in_reset <= rst;
  end

  // Handshake synchronizers. They are not reset, so that just after a reset
  // they show the ring's real levels and a stale request is not taken.
  logic write_request_seen;
  logic shadow_ack_seen;

  sync_bit u_write_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (write_request),
    .sync_out (write_request_seen)
  );

  sync_bit u_shadow_ack_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (shadow_ack),
    .sync_out (shadow_ack_seen)
  );

  // ring writes
  logic write_armed;
  logic write_applying;
  logic [7:0] write_target;
  logic write_clear;
  logic write_take;
  logic control_write;
  logic scratch_write;
  logic clear_statistics;

  // A request that is already high when the core leaves reset is older than the
  // reset, so writes are taken only after the request has been seen low.
  assign write_take = write_armed && write_request_seen && !write_applying && !write_ack;
  assign control_write = write_applying && write_target == REG_CONTROL;
  assign scratch_write = write_applying && write_target == REG_SCRATCH;
  assign clear_statistics = control_write && write_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_armed <= 1'b0;
      write_applying <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      if (!write_request_seen) begin
        write_armed <= 1'b1;
      end
      write_applying <= write_take;
      if (write_applying) begin
        write_ack <= 1'b1;
      end else if (!write_request_seen) begin
        write_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_target <= write_address;
      write_clear <= write_data[8];
    end
  end

  // CONTROL and SCRATCH, from write_data, which the ring holds until it sees
  // the acknowledge
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '1;
    end else if (control_write) begin
      lane_enable <= write_data[LANES-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= write_data;
    end
  end

  // Event counters. The pulses are registered first, so that each counter's
  // carry chain starts at a flop.
  logic record_seen;
  logic no_reference_seen;
  logic format_error_seen;
  logic load_error_seen;
  logic window_loaded_seen;
  logic [31:0] records;
  logic [31:0] no_reference;
  logic [31:0] format_errors;
  logic [31:0] load_errors;
  logic [7:0] windows_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_seen <= 1'b0;
      no_reference_seen <= 1'b0;
      format_error_seen <= 1'b0;
      load_error_seen <= 1'b0;
      window_loaded_seen <= 1'b0;
    end else begin
      record_seen <= stat_record;
      no_reference_seen <= stat_no_reference;
      format_error_seen <= stat_format_error;
      load_error_seen <= stat_load_error;
      window_loaded_seen <= stat_window_loaded;
    end
  end

  event_counter u_records (
    .clk       (clk),
    .rst       (rst),
    .restart   (clear_statistics),
    .increment (record_seen),
    .value     (records)
  );

  event_counter u_no_reference (
    .clk       (clk),
    .rst       (rst),
    .restart   (clear_statistics),
    .increment (no_reference_seen),
    .value     (no_reference)
  );

  event_counter u_format_errors (
    .clk       (clk),
    .rst       (rst),
    .restart   (clear_statistics),
    .increment (format_error_seen),
    .value     (format_errors)
  );

  event_counter u_load_errors (
    .clk       (clk),
    .rst       (rst),
    .restart   (clear_statistics),
    .increment (load_error_seen),
    .value     (load_errors)
  );

  always_ff @(posedge clk) begin
    if (rst || clear_statistics) begin
      windows_loaded <= '0;
    end else if (window_loaded_seen) begin
      windows_loaded <= windows_loaded + 1'b1;
    end
  end

  // FIRST_BIN
  logic [31:0] first_bin;
  logic [31:0] first_elapsed;
  logic first_wait_deal;
  logic first_wait_bin;
  logic [LANES-1:0] first_lane;
  logic [2:0] first_skip;
  logic [2:0] lane_unstarted [LANES];
  logic [2:0] deal_unstarted;
  logic first_pulse;
  logic first_done;

  // Each record gives its lane one first-bin pulse. A lane can still hold
  // dealt records whose pulses have not come, and those come before the
  // measured record's, so they are counted per lane and skipped.
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_unstarted
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_unstarted[lane_index] <= 3'd0;
      end else begin
        lane_unstarted[lane_index] <= lane_unstarted[lane_index] + 3'(deal_valid[lane_index])
                                      - 3'(lane_first_bin[lane_index]);
      end
    end
  end

  always_comb begin
    deal_unstarted = 3'd0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      if (deal_valid[lane_index]) begin
        deal_unstarted = lane_unstarted[lane_index] - 3'(lane_first_bin[lane_index]);
      end
    end
  end

  // A deal in the cycle of the accept pulse is an older record's.
  assign first_pulse = first_wait_bin && |(lane_first_bin & first_lane);
  assign first_done = first_pulse && first_skip == 3'd0;

  // cycles since the accept pulse, 1 in the cycle after it
  event_counter #(
    .START (32'd1)
  ) u_first_elapsed (
    .clk       (clk),
    .rst       (rst),
    .restart   (stat_accept),
    .increment (1'b1),
    .value     (first_elapsed)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_wait_deal <= 1'b0;
      first_wait_bin <= 1'b0;
    end else if (stat_accept) begin
      first_wait_deal <= 1'b1;
      first_wait_bin <= 1'b0;
    end else begin
      if (first_wait_deal && |deal_valid) begin
        first_wait_deal <= 1'b0;
        first_wait_bin <= 1'b1;
      end else if (first_done) begin
        first_wait_bin <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_wait_deal && |deal_valid) begin
      first_lane <= deal_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_wait_deal && |deal_valid) begin
      first_skip <= deal_unstarted;
    end else if (first_pulse && first_skip != 3'd0) begin
      first_skip <= first_skip - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_statistics) begin
      first_bin <= '0;
    end else if (first_done) begin
      first_bin <= first_elapsed;
    end
  end

  // FLUSH_MAX
  logic [31:0] cycle_count;
  logic last_beat_moved;
  logic [3:0] last_beat_lane;
  logic [LANES-1:0] last_beat_hit;
  logic [LANES-1:0] flush_measuring;
  logic [LANES-1:0] flush_finish;
  logic [LANES-1:0] flush_finished;
  logic [LANES-1:0] flush_starting;
  logic [LANES-1:0] flush_stamping;
  logic [4:0] flush_outstanding [LANES];
  logic [4:0] flush_skip [LANES];
  logic [31:0] flush_start [LANES];
  logic [31:0] flush_start_selected;

  event_counter u_cycle_count (
    .clk       (clk),
    .rst       (rst),
    .restart   (1'b0),
    .increment (1'b1),
    .value     (cycle_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_beat_moved <= 1'b0;
    end else begin
      last_beat_moved <= cod_tvalid && cod_tready && cod_tlast;
    end
  end

  always_ff @(posedge clk) begin
    last_beat_lane <= cod_tid;
  end

  // Each lane counts its ended records whose last beat has not moved. A record
  // that starts a measurement waits for that many last beats before its own.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush
    assign last_beat_hit[lane] = last_beat_moved && last_beat_lane == 4'(lane);
    assign flush_finish[lane] = flush_measuring[lane] && last_beat_hit[lane] && flush_skip[lane] == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_outstanding[lane] <= '0;
        flush_measuring[lane] <= 1'b0;
        flush_skip[lane] <= '0;
      end else begin
        flush_outstanding[lane] <= flush_outstanding[lane] + 5'(lane_record_end[lane]) - 5'(last_beat_hit[lane]);
        if (!flush_measuring[lane] && lane_record_end[lane]) begin
          flush_measuring[lane] <= 1'b1;
          flush_skip[lane] <= flush_outstanding[lane] - 5'(last_beat_hit[lane]);
        end else if (flush_measuring[lane] && last_beat_hit[lane]) begin
          if (flush_skip[lane] == '0) begin
            flush_measuring[lane] <= 1'b0;
          end else begin
            flush_skip[lane] <= flush_skip[lane] - 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        flush_starting[lane] <= 1'b0;
        flush_stamping[lane] <= 1'b0;
      end else begin
        flush_starting[lane] <= !flush_measuring[lane] && lane_record_end[lane];
        flush_stamping[lane] <= flush_starting[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (flush_stamping[lane]) begin
        flush_start[lane] <= cycle_count;
      end
    end
  end

  // Both stamps are taken two cycles late. The end pulse comes a cycle after
  // the end step and the transfer is seen a cycle after it moved, so the
  // difference of the stamps is the latency itself.
  logic flush_picked_valid;
  logic [31:0] flush_picked_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_finished <= '0;
      flush_picked_valid <= 1'b0;
    end else begin
      flush_finished <= flush_finish;
      flush_picked_valid <= |flush_finished;
    end
  end

  always_comb begin
    flush_start_selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      flush_start_selected = flush_start_selected | (flush_start[lane] & {32{flush_finished[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    flush_picked_start <= flush_start_selected;
  end

  // the difference, in two halves over two cycles
  logic flush_low_valid;
  logic [16:0] flush_low_difference;
  logic [15:0] flush_high_start;
  logic [15:0] flush_high_now;
  logic flush_latency_valid;
  logic [31:0] flush_latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_low_valid <= 1'b0;
      flush_latency_valid <= 1'b0;
    end else begin
      flush_low_valid <= flush_picked_valid;
      flush_latency_valid <= flush_low_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_low_difference <= {1'b0, cycle_count[15:0]} - {1'b0, flush_picked_start[15:0]};
    flush_high_start <= flush_picked_start[31:16];
    flush_high_now <= cycle_count[31:16];
    flush_latency <= {flush_high_now - flush_high_start - 16'(flush_low_difference[16]), flush_low_difference[15:0]};
  end

  // The comparison with FLUSH_MAX is made in halves, a cycle before the write.
  // A latency written in that cycle, or a clear, replaces the maximum it was
  // compared with, so it is compared with that latency as well.
  logic [31:0] flush_max;
  logic above_max;
  logic above_writing;
  logic writing_valid;
  logic [31:0] writing_latency;
  logic writing_above_max;
  logic writing_above_previous;
  logic writing_after_write;
  logic writing_after_clear;
  logic writing_above;
  logic flush_write;

  assign above_max = flush_latency[31:16] > flush_max[31:16]
                  || (flush_latency[31:16] == flush_max[31:16] && flush_latency[15:0] > flush_max[15:0]);
  assign above_writing = flush_latency[31:16] > writing_latency[31:16]
                      || (flush_latency[31:16] == writing_latency[31:16] && flush_latency[15:0] > writing_latency[15:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      writing_valid <= 1'b0;
      writing_after_write <= 1'b0;
      writing_after_clear <= 1'b0;
    end else begin
      writing_valid <= flush_latency_valid;
      writing_after_write <= flush_write;
      writing_after_clear <= clear_statistics;
    end
  end

  always_ff @(posedge clk) begin
    writing_latency <= flush_latency;
    writing_above_max <= above_max;
    writing_above_previous <= above_writing;
  end

  always_comb begin
    if (writing_after_clear) begin
      writing_above = 1'b1;
    end else if (writing_after_write) begin
      writing_above = writing_above_previous;
    end else begin
      writing_above = writing_above_max;
    end
  end

  assign flush_write = writing_valid && writing_above;

  always_ff @(posedge clk) begin
    if (rst || clear_statistics) begin
      flush_max <= '0;
    end else if (flush_write) begin
      flush_max <= writing_latency;
    end
  end

  // readable registers, as the shadows hold them
  logic [31:0] register_value [SHADOW_COUNT];
  logic [7:0] lane_enable_padded;
  logic [7:0] lane_busy_padded;

  assign lane_enable_padded = 8'(lane_enable);
  assign lane_busy_padded = 8'(lane_busy);

  assign register_value[0] = {24'd0, lane_enable_padded};
  assign register_value[1] = {19'd0, &lane_init_done, bank_state, lane_busy_padded};
  assign register_value[2] = records;
  assign register_value[3] = no_reference;
  assign register_value[4] = format_errors;
  assign register_value[5] = {windows_loaded, bank_window, newest_window};
  assign register_value[6] = load_errors;
  assign register_value[7] = first_bin;
  assign register_value[8] = flush_max;
  assign register_value[9] = scratch;

  // shadow refresh, one register per handshake
  logic [3:0] shadow_index;
  logic shadow_loaded;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_index <= '0;
      shadow_loaded <= 1'b0;
      shadow_request <= 1'b0;
    end else if (!shadow_loaded && !shadow_ack_seen) begin
      shadow_loaded <= 1'b1;
    end else if (shadow_loaded && !shadow_request) begin
      shadow_request <= 1'b1;
    end else if (shadow_request && shadow_ack_seen) begin
      shadow_request <= 1'b0;
      shadow_loaded <= 1'b0;
      if (shadow_index == 4'(SHADOW_COUNT - 1)) begin
        shadow_index <= '0;
      end else begin
        shadow_index <= shadow_index + 1'b1;
      end
    end
  end

  // Address and data are set a cycle before the request rises. They are also
  // held through a reset, which drops the request while the ring may still be
  // taking them.
  always_ff @(posedge clk) begin
    if (!rst && !shadow_loaded && !shadow_ack_seen) begin
      shadow_address <= 8'(shadow_index) + 8'd1;
      shadow_data <= register_value[shadow_index];
    end
  end

endmodule
