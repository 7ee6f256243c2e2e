// Reset synchronizer of one clock domain. The pin is sampled by two stages and
// delayed by two more, so port registers enter reset one cycle before the logic
// and leave it one cycle after; the first stage drives only the second.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic logic_rst,
  output logic port_rst
);

  logic sync_first;
  logic sync_last;
  logic delay_first;
  logic delay_second;

  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    sync_last <= sync_first;
    delay_first <= sync_last;
    delay_second <= delay_first;
  end

  // test_mode hands the resets to the tester's pin
  assign logic_rst = test_mode ? !rst_n : !delay_first;
  assign port_rst = test_mode ? !rst_n : !(sync_last && delay_first && delay_second);

endmodule
