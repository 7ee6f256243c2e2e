// Round-robin merge of beat streams into one registered stream
module packer_merge #(
  parameter int INPUTS = 4,
  parameter int WIDTH = 149
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [WIDTH*INPUTS-1:0] in_beat,
  output logic [INPUTS-1:0]       in_ready,
  output logic                    out_valid,
  output logic [WIDTH-1:0]        out_beat,
  input  logic                    out_ready
);

  logic [INPUTS-1:0] priority_mask;
  logic [INPUTS-1:0] masked_valid;
  logic [INPUTS-1:0] candidates;
  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] granted_below;
  logic [WIDTH-1:0] selected_beat;
  logic any_valid;
  logic buffer_ready;
  logic move;

  // arbitration
  assign masked_valid = in_valid & priority_mask;
  assign candidates = (|masked_valid) ? masked_valid : in_valid;
  assign grant = candidates & (~candidates + 1'b1);
  assign any_valid = |in_valid;
  assign move = any_valid && buffer_ready;
  assign in_ready = grant & {INPUTS{buffer_ready}};

  // the next search starts just above the granted input
  always_comb begin
    logic granted;
    granted = 1'b0;
    for (int index = 0; index < INPUTS; index++) begin
      granted_below[index] = granted;
      granted = granted | grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (move) begin
      priority_mask <= granted_below;
    end
  end

  // beat select
  always_comb begin
    selected_beat = '0;
    for (int index = 0; index < INPUTS; index++) begin
      selected_beat = selected_beat | (in_beat[WIDTH*index +: WIDTH] & {WIDTH{grant[index]}});
    end
  end

  // output register
  skid_buffer #(
    .WIDTH (WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_data   (selected_beat),
    .in_valid  (any_valid),
    .in_ready  (buffer_ready),
    .out_data  (out_beat),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

endmodule
