// The packer merges the lanes' coded beats onto cod_*, each tagged with its lane.
// Lanes whose index has bit 1 clear (0, 1, 4, 5) feed the west merge stage and
// the others (2, 3, 6, 7) the east one. The final stage alternates between the
// two and drives the output skid buffer, so eight busy lanes get one beat in eight.
module packer #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,
  input  logic [LANES-1:0]   in_valid,
  input  logic [128*LANES-1:0] in_data,
  input  logic [16*LANES-1:0] in_keep,
  input  logic [LANES-1:0]   in_last,
  output logic [LANES-1:0]   in_ready,
  output logic [127:0]       cod_tdata,
  output logic [15:0]        cod_tkeep,
  output logic [3:0]         cod_tid,
  output logic               cod_tlast,
  output logic               cod_tvalid,
  input  logic               cod_tready
);

  localparam int BEAT_BITS = 4 + 1 + 16 + 128;
  localparam int WEST_LANES = (LANES / 4) * 2 + ((LANES % 4 > 2) ? 2 : LANES % 4);
  localparam int EAST_LANES = LANES - WEST_LANES;

  // cod_tid has four bits, and each side needs at least one lane
  if (LANES < 3 || LANES > 16) begin : g_unsupported
    packer_needs_three_to_sixteen_lanes u_unsupported ();
  end

  // lane beats, tagged with their lane
  logic [BEAT_BITS*LANES-1:0] lane_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    assign lane_beat[BEAT_BITS*lane +: BEAT_BITS] = {
      4'(lane),
      in_last[lane],
      in_keep[16*lane +: 16],
      in_data[128*lane +: 128]
    };
  end

  // west and east lane groups
  logic [WEST_LANES-1:0] west_valid;
  logic [BEAT_BITS*WEST_LANES-1:0] west_beat;
  logic [WEST_LANES-1:0] west_ready;
  logic [EAST_LANES-1:0] east_valid;
  logic [BEAT_BITS*EAST_LANES-1:0] east_beat;
  logic [EAST_LANES-1:0] east_ready;

  for (genvar slot = 0; slot < WEST_LANES; slot++) begin : g_west
    localparam int LANE = (slot / 2) * 4 + slot % 2;
    assign west_valid[slot] = in_valid[LANE];
    assign west_beat[BEAT_BITS*slot +: BEAT_BITS] = lane_beat[BEAT_BITS*LANE +: BEAT_BITS];
    assign in_ready[LANE] = west_ready[slot];
  end

  for (genvar slot = 0; slot < EAST_LANES; slot++) begin : g_east
    localparam int LANE = (slot / 2) * 4 + 2 + slot % 2;
    assign east_valid[slot] = in_valid[LANE];
    assign east_beat[BEAT_BITS*slot +: BEAT_BITS] = lane_beat[BEAT_BITS*LANE +: BEAT_BITS];
    assign in_ready[LANE] = east_ready[slot];
  end

  // merge stages
  logic [1:0] side_valid;
  logic [2*BEAT_BITS-1:0] side_beat;
  logic [1:0] side_ready;

  packer_merge #(
    .INPUTS (WEST_LANES),
    .WIDTH  (BEAT_BITS)
  ) u_merge_west (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (west_valid),
    .in_beat   (west_beat),
    .in_ready  (west_ready),
    .out_valid (side_valid[0]),
    .out_beat  (side_beat[0 +: BEAT_BITS]),
    .out_ready (side_ready[0])
  );

  packer_merge #(
    .INPUTS (EAST_LANES),
    .WIDTH  (BEAT_BITS)
  ) u_merge_east (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (east_valid),
    .in_beat   (east_beat),
    .in_ready  (east_ready),
    .out_valid (side_valid[1]),
    .out_beat  (side_beat[BEAT_BITS +: BEAT_BITS]),
    .out_ready (side_ready[1])
  );

  // Final stage and output register. It is reset with the port, so cod_tvalid
  // stays low from one cycle before the logic enters reset to one cycle after.
  logic [BEAT_BITS-1:0] output_beat;

  packer_merge #(
    .INPUTS (2),
    .WIDTH  (BEAT_BITS)
  ) u_merge_final (
    .clk       (clk),
    .rst       (port_rst),
    .in_valid  (side_valid),
    .in_beat   (side_beat),
    .in_ready  (side_ready),
    .out_valid (cod_tvalid),
    .out_beat  (output_beat),
    .out_ready (cod_tready)
  );

  assign cod_tid = output_beat[148:145];
  assign cod_tlast = output_beat[144];
  assign cod_tkeep = output_beat[143:128];
  assign cod_tdata = output_beat[127:0];

endmodule
