// Lane choice for the head record. A lane can take it when it is enabled,
// holds fewer than two records, and holds none or has FIFO room for all the
// record's base beats. An idle lane wins, the lowest number first; otherwise
// the lane with the most free beats, whose current record ends soonest. A base
// beat still held in the parser's output register counts as taken.
module lane_dealer #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0]         lane_enable,
  input  logic [LANES-1:0]         lane_idle,
  input  logic [LANES-1:0]         lane_free,
  input  logic [4*LANES-1:0]       base_space,
  input  logic [LANES-1:0]         base_pending,
  input  logic [5:0]               needed_beats,
  output logic [$clog2(LANES)-1:0] chosen_lane,
  output logic                     chosen_valid
);

  localparam int INDEX_BITS = $clog2(LANES);
  localparam int LEAVES = 1 << INDEX_BITS;

  // A key orders the candidates: idle first, then free beats.
  logic [4:0] node_key [2*LEAVES-1];
  logic [INDEX_BITS-1:0] node_lane [2*LEAVES-1];
  logic node_valid [2*LEAVES-1];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      logic [3:0] space;
      logic fits;

      space = base_space[4*(i % LANES) +: 4];
      if (base_pending[i % LANES] && space != 4'd0) begin
        space = space - 4'd1;
      end
      fits = {2'b00, space} >= needed_beats;
      node_key[LEAVES - 1 + i] = {lane_idle[i % LANES], space};
      node_lane[LEAVES - 1 + i] = INDEX_BITS'(i);
      node_valid[LEAVES - 1 + i] = (i < LANES) && lane_enable[i % LANES] && lane_free[i % LANES]
                                   && (lane_idle[i % LANES] || fits);
    end

    for (int i = LEAVES - 2; i >= 0; i--) begin
      logic take_left;

      take_left = node_valid[2*i + 1] && (!node_valid[2*i + 2] || node_key[2*i + 1] >= node_key[2*i + 2]);
      node_key[i] = take_left ? node_key[2*i + 1] : node_key[2*i + 2];
      node_lane[i] = take_left ? node_lane[2*i + 1] : node_lane[2*i + 2];
      node_valid[i] = node_valid[2*i + 1] || node_valid[2*i + 2];
    end
  end

  assign chosen_lane = node_lane[0];
  assign chosen_valid = node_valid[0];

endmodule
