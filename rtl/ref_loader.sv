// Reference loader: writes the windows from ref_* into the two banks.
// A load takes a free bank (bank 0 first), numbers it N + 1, writes up to 256
// words until tlast and marks the bank ready after its last write. A ready bank
// older than the head record's window, or 128 or more loads behind N, drains,
// and it is freed once no lane and no deal uses it.
module ref_loader
  import evaporite_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,

  input  logic [63:0]        ref_tdata,
  input  logic               ref_tlast,
  input  logic               ref_tvalid,
  output logic               ref_tready,

  input  logic               head_valid,
  input  logic [7:0]         head_window,
  input  logic [1:0]         deal_bank_use,
  input  logic [2*LANES-1:0] lane_bank_use,
  output logic [1:0]         bank_ready,
  output logic [15:0]        bank_window,
  output logic               newest_valid,
  output logic [7:0]         newest_window,

  output logic               load_valid,
  output logic               load_bank,
  output logic [7:0]         load_word,
  output logic [63:0]        load_data,

  output logic [3:0]         bank_state,
  output logic               stat_window_loaded,
  output logic               stat_load_error
);

  // input port
  logic open_q;
  logic input_ready;
  logic [63:0] word_data;
  logic word_last;
  logic word_valid;
  logic word_take;

  skid_buffer #(
    .WIDTH (65)
  ) u_input (
    .clk       (clk),
    .rst       (port_rst),
    .in_data   ({ref_tlast, ref_tdata}),
    .in_valid  (ref_tvalid && open_q),
    .in_ready  (input_ready),
    .out_data  ({word_last, word_data}),
    .out_valid (word_valid),
    .out_ready (word_take)
  );

  assign ref_tready = input_ready && open_q;

  // bank states and numbers
  logic [1:0] state [2];
  logic [7:0] window [2];
  logic [1:0] lane_use;

  always_comb begin
    lane_use = 2'b00;
    for (int i = 0; i < LANES; i++) begin
      lane_use = lane_use | lane_bank_use[2*i +: 2];
    end
  end

  // load in progress
  logic loading_q;
  logic target_q;
  logic [7:0] count_q;
  logic full_q;
  logic finish_q;
  logic room_q;
  logic start;
  logic active_bank;
  logic [7:0] word_index;
  logic words_full;
  logic write;

  assign word_take = word_valid && room_q;
  assign start = word_take && !loading_q;
  assign active_bank = loading_q ? target_q : state[0] != BANK_FREE;
  assign word_index = loading_q ? count_q : 8'd0;
  assign words_full = loading_q && full_q;
  assign write = word_take && !words_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading_q <= 1'b0;
      finish_q <= 1'b0;
      stat_load_error <= 1'b0;
    end else begin
      finish_q <= word_take && word_last;
      stat_load_error <= word_take && word_last && (words_full || word_index != 8'd255);
      if (word_take) begin
        loading_q <= !word_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      target_q <= active_bank;
      count_q <= word_index + 8'd1;
      full_q <= words_full || word_index == 8'd255;
    end
  end

  // the write, one cycle after the word leaves the buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      load_bank <= active_bank;
      load_word <= word_index;
      load_data <= word_data;
    end
  end

  // newest window N
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
      newest_window <= 8'd0;
    end else if (finish_q) begin
      newest_valid <= 1'b1;
      newest_window <= window[target_q];
    end
  end

  assign stat_window_loaded = finish_q;

  // per-bank state machines
  logic [1:0] state_next [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] head_distance;
    logic older_than_head;
    logic [7:0] newest_distance;
    logic retired;

    assign head_distance = head_window - window[b];
    assign older_than_head = head_valid && head_distance != 8'd0 && !head_distance[7];

    // A number 128 or more loads behind N reads as a newer window's, so its
    // bank drains as soon as N gets that far.
    assign newest_distance = newest_window - window[b];
    assign retired = newest_distance[7];

    always_comb begin
      state_next[b] = state[b];
      case (state[b])
        BANK_FREE: begin
          if (start && active_bank == 1'(b)) begin
            state_next[b] = BANK_LOADING;
          end
        end
        BANK_LOADING: begin
          if (finish_q && target_q == 1'(b)) begin
            state_next[b] = BANK_READY;
          end
        end
        BANK_READY: begin
          if (older_than_head || retired) begin
            state_next[b] = BANK_DRAINING;
          end
        end
        BANK_DRAINING: begin
          if (!lane_use[b] && !deal_bank_use[b]) begin
            state_next[b] = BANK_FREE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[b] <= BANK_FREE;
        window[b] <= 8'd0;
      end else begin
        state[b] <= state_next[b];
        if (start && active_bank == 1'(b)) begin
          window[b] <= newest_valid ? newest_window + 8'd1 : 8'd0;
        end
      end
    end

    assign bank_ready[b] = state[b] == BANK_READY;
    assign bank_state[2*b +: 2] = state[b];
    assign bank_window[8*b +: 8] = window[b];
  end

  // room for a word next cycle, in a running load or a free bank
  logic loading_next;
  logic room_next;

  assign loading_next = word_take ? !word_last : loading_q;
  assign room_next = loading_next || state_next[0] == BANK_FREE || state_next[1] == BANK_FREE;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
    end else begin
      room_q <= room_next;
    end
  end

  // The port closes after a tlast until that load has ended in the core and a
  // bank is free for the next one, so ref_tready is never high while no bank
  // can take the beat.
  logic tlast_pending_q;
  logic tlast_pending_next;

  assign tlast_pending_next = (tlast_pending_q && !(word_take && word_last)) || (ref_tvalid && ref_tready && ref_tlast);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      tlast_pending_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      tlast_pending_q <= tlast_pending_next;
      open_q <= !tlast_pending_next && room_next;
    end
  end

endmodule
