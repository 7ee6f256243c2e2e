// Two-stage synchronizer for one level signal from another clock domain
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic async_in,
  output logic sync_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= RESET_VALUE;
      stage_last <= RESET_VALUE;
    end else begin
      stage_first <= async_in;
      stage_last <= stage_first;
    end
  end

  assign sync_out = stage_last;

endmodule
