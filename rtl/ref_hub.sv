// Reference hub: the two banks, their writes from the loader and one read a
// cycle for the parser's first fetch or a lane. The first fetch has priority
// and the lanes take turns round robin. The word read is broadcast to every
// lane from the output register in the cycle after the macro's read.
module ref_hub #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               load_valid,
  input  logic               load_bank,
  input  logic [7:0]         load_word,
  input  logic [63:0]        load_data,

  input  logic               first_fetch_valid,
  input  logic               first_fetch_bank,
  input  logic [7:0]         first_fetch_word,

  input  logic [LANES-1:0]   fetch_valid,
  input  logic [LANES-1:0]   fetch_bank,
  input  logic [8*LANES-1:0] fetch_word,
  output logic [LANES-1:0]   fetch_ready,

  output logic               bcast_valid,
  output logic               bcast_bank,
  output logic [7:0]         bcast_word,
  output logic [63:0]        bcast_data
);

  localparam int LANE_BITS = $clog2(LANES);

  // round robin over the lanes, starting after the last one served
  logic [LANE_BITS-1:0] last_q;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] later_requests;
  logic [LANES-1:0] pick_from;
  logic [LANES-1:0] grant;

  assign after_last = ~((LANES'(2) << last_q) - LANES'(1));
  assign later_requests = fetch_valid & after_last;
  assign pick_from = (|later_requests) ? later_requests : fetch_valid;
  assign grant = pick_from & (~pick_from + LANES'(1));
  assign fetch_ready = first_fetch_valid ? '0 : grant;

  logic [LANE_BITS-1:0] grant_lane;
  logic lane_bank;
  logic [7:0] lane_word;

  always_comb begin
    grant_lane = '0;
    lane_bank = 1'b0;
    lane_word = 8'd0;
    for (int i = 0; i < LANES; i++) begin
      grant_lane = grant_lane | (grant[i] ? LANE_BITS'(i) : '0);
      lane_bank = lane_bank | (grant[i] && fetch_bank[i]);
      lane_word = lane_word | (grant[i] ? fetch_word[8*i +: 8] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= LANE_BITS'(LANES - 1);
    end else if (|fetch_ready) begin
      last_q <= grant_lane;
    end
  end

  // the read of this cycle
  logic read_valid;
  logic read_bank;
  logic [7:0] read_word;

  assign read_valid = first_fetch_valid || |fetch_valid;
  assign read_bank = first_fetch_valid ? first_fetch_bank : lane_bank;
  assign read_word = first_fetch_valid ? first_fetch_word : lane_word;

  // A loading bank is never read, so a write simply takes the bank's port.
  logic [1:0] bank_write;
  logic [1:0] bank_enable;
  logic [7:0] bank_address [2];
  logic [63:0] bank_data [2];

  assign bank_write[0] = load_valid && !load_bank;
  assign bank_write[1] = load_valid && load_bank;
  assign bank_enable[0] = bank_write[0] || (read_valid && !read_bank);
  assign bank_enable[1] = bank_write[1] || (read_valid && read_bank);
  assign bank_address[0] = bank_write[0] ? load_word : read_word;
  assign bank_address[1] = bank_write[1] ? load_word : read_word;

  ref_bank u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (load_data),
    .read_data  (bank_data[0])
  );

  ref_bank u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (load_data),
    .read_data  (bank_data[1])
  );

  // read tag, then the output register
  logic tag_valid_q;
  logic tag_bank_q;
  logic [7:0] tag_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      tag_valid_q <= read_valid;
      bcast_valid <= tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tag_bank_q <= read_bank;
      tag_word_q <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid_q) begin
      bcast_bank <= tag_bank_q;
      bcast_word <= tag_word_q;
      bcast_data <= tag_bank_q ? bank_data[1] : bank_data[0];
    end
  end

endmodule
