// Reference buffer of a lane: three words of the record's bank, the word that
// holds the reference position (slot 0) and the two after it. The words stay
// in three registers used in turn, and slot 0 moves on to the next register
// when the position leaves a word. Every slot that lacks its word asks the hub
// for it, lowest slot first. A word is taken from the broadcast only for a
// slot that asked for it, or that the parser fetched for a record dealt to an
// idle lane. Positions past the window and records without a reference read
// base A and fetch nothing.
module lane_reference_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] start_position,
  input  logic        start_bank,
  input  logic        start_blank,
  input  logic        start_prefetched,
  input  logic        finish,
  input  logic        step,
  input  logic        jump,
  input  logic [11:0] jump_length,

  output logic        ref_ready,
  output logic [1:0]  ref_base,
  output logic [1:0]  ref_next_base,

  output logic        fetch_valid,
  output logic        fetch_bank,
  output logic [7:0]  fetch_word,
  input  logic        fetch_ready,

  input  logic        bcast_valid,
  input  logic        bcast_bank,
  input  logic [7:0]  bcast_word,
  input  logic [63:0] bcast_data
);

  localparam int SLOTS = 3;

  logic [16:0] position;
  logic bank;
  logic blank;
  logic active;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_asked;
  logic [1:0] head;
  logic [63:0] word_data [SLOTS];

  // words of the slots as they are
  logic [4:0] offset;
  logic [11:0] word_now [SLOTS];
  logic [SLOTS-1:0] zero_now;
  logic [SLOTS-1:0] capture_now;
  logic [SLOTS-1:0] accept_now;
  logic [1:0] register_now [SLOTS];
  logic fetch_accept;

  assign offset = position[4:0];
  assign fetch_accept = fetch_valid && fetch_ready;
  assign register_now[0] = head;
  assign register_now[1] = (head == 2'd2) ? 2'd0 : head + 2'd1;
  assign register_now[2] = (head == 2'd0) ? 2'd2 : head - 2'd1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_now
    assign word_now[slot] = position[16:5] + 12'(slot);
    assign zero_now[slot] = blank || (word_now[slot][11:8] != 4'd0);
    assign capture_now[slot] = active && bcast_valid && (bcast_bank == bank) && (bcast_word == word_now[slot][7:0])
                               && slot_asked[slot] && !slot_valid[slot] && !zero_now[slot];
    assign accept_now[slot] = active && fetch_accept && (fetch_bank == bank) && (fetch_word == word_now[slot][7:0])
                              && !zero_now[slot];
  end

  // the parser's first fetch can arrive in the start cycle itself
  logic [11:0] start_word [2];
  logic [1:0] capture_start;

  for (genvar slot = 0; slot < 2; slot++) begin : g_start
    assign start_word[slot] = {1'b0, start_position[15:5]} + 12'(slot);
    assign capture_start[slot] = start && start_prefetched && !start_blank && (start_word[slot][11:8] == 4'd0)
                                 && bcast_valid && (bcast_bank == start_bank) && (bcast_word == start_word[slot][7:0]);
  end

  // word registers, written only from the broadcast
  for (genvar index = 0; index < SLOTS; index++) begin : g_word
    logic write_now;
    logic write;
    logic word_clk;
    logic [63:0] stored;

    assign write_now = (capture_now[0] && (register_now[0] == 2'(index)))
                    || (capture_now[1] && (register_now[1] == 2'(index)))
                    || (capture_now[2] && (register_now[2] == 2'(index)));

    // a start puts slots 0 and 1 in registers 0 and 1
    if (index < 2) begin : g_first
      assign write = write_now || capture_start[index];
    end else begin : g_third
      assign write = write_now;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= bcast_data;
    end

    assign word_data[index] = stored;
  end

  // position update
  logic [7:0] jump_words;
  logic shift;
  logic refill;
  logic [16:0] position_next;
  logic bank_next;
  logic blank_next;
  logic active_next;

  assign jump_words = 8'(({8'b0, offset} + {1'b0, jump_length}) >> 5);
  assign shift = (step && (offset == 5'd31)) || (jump && (jump_words == 8'd1));
  assign refill = start || (jump && (jump_words > 8'd1));

  always_comb begin
    if (start) begin
      position_next = {1'b0, start_position};
    end else if (jump) begin
      position_next = position + {5'b0, jump_length};
    end else begin
      position_next = position + {16'b0, step};
    end
  end

  assign bank_next = start ? start_bank : bank;
  assign blank_next = start ? start_blank : blank;
  assign active_next = start ? !start_blank : (active && !finish);

  // slot flags move with slot 0
  logic [SLOTS-1:0] held_valid;
  logic [SLOTS-1:0] held_asked;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] asked_next;
  logic [1:0] head_next;

  assign held_valid = slot_valid | capture_now;
  assign held_asked = slot_asked | accept_now;

  always_comb begin
    if (start) begin
      valid_next = {1'b0, capture_start};
      asked_next = start_prefetched ? 3'b011 : 3'b000;
      head_next = 2'd0;
    end else if (refill) begin
      valid_next = '0;
      asked_next = '0;
      head_next = 2'd0;
    end else if (shift) begin
      valid_next = {1'b0, held_valid[2:1]};
      asked_next = {1'b0, held_asked[2:1]};
      head_next = register_now[1];
    end else begin
      valid_next = held_valid;
      asked_next = held_asked;
      head_next = head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      head <= 2'd0;
    end else begin
      active <= active_next;
      head <= head_next;
    end
  end

  // slot flags matter only while active, which every start sets up
  always_ff @(posedge clk) begin
    slot_valid <= valid_next;
    slot_asked <= asked_next;
    position <= position_next;
    bank <= bank_next;
    blank <= blank_next;
  end

  // refill requests, lowest slot first
  logic [11:0] word_next [SLOTS];
  logic [SLOTS-1:0] need;
  logic fetch_load;
  logic [7:0] word_wanted;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_need
    assign word_next[slot] = position_next[16:5] + 12'(slot);
    assign need[slot] = active_next && !blank_next && (word_next[slot][11:8] == 4'd0)
                        && !valid_next[slot] && !asked_next[slot];
  end

  assign fetch_load = !fetch_valid || fetch_ready;

  always_comb begin
    if (need[0]) begin
      word_wanted = word_next[0][7:0];
    end else if (need[1]) begin
      word_wanted = word_next[1][7:0];
    end else begin
      word_wanted = word_next[2][7:0];
    end
  end

  // A request still waiting at the record's end is withdrawn, because the bank
  // can be freed and reloaded as soon as the record is released.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else if (!active_next) begin
      fetch_valid <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid <= |need;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_bank <= bank_next;
      fetch_word <= word_wanted;
    end
  end

  // reference bases at the position and the one after it
  logic [63:0] word_here;
  logic [1:0] word_after;
  logic [65:0] window_now;
  logic [1:0] base_here;
  logic [1:0] base_after;
  logic after_zero;

  always_comb begin
    if (head == 2'd2) begin
      word_here = word_data[2];
      word_after = word_data[0][1:0];
    end else if (head == 2'd1) begin
      word_here = word_data[1];
      word_after = word_data[2][1:0];
    end else begin
      word_here = word_data[0];
      word_after = word_data[1][1:0];
    end
  end

  assign window_now = {word_after, word_here};
  assign base_here = window_now[2*offset +: 2];
  assign base_after = window_now[2*offset + 2 +: 2];

  assign ref_ready = (zero_now[0] || slot_valid[0]) && (zero_now[1] || slot_valid[1]);
  assign ref_base = zero_now[0] ? 2'd0 : base_here;
  assign after_zero = (offset == 5'd31) ? zero_now[1] : zero_now[0];
  assign ref_next_base = after_zero ? 2'd0 : base_after;

endmodule
