`timescale 1ns / 1ps

// Pin-level model of one domain's reset synchronizer and its two delay stages
module reset_monitor (
  input  logic clock,
  input  logic reset_n,
  output logic port_reset,
  output logic logic_reset,
  output logic port_runs,
  output logic port_runs_next,
  output int   cycles_running
);

  // stage[0] and stage[1] synchronize the pin, stage[2] and stage[3] delay it
  logic [3:0] stage = 4'b0000;

  initial begin
    port_reset = 1'b0;
    logic_reset = 1'b0;
    cycles_running = 0;
  end

  // After an edge, port_reset and logic_reset tell whether the design's port
  // registers and logic took a synchronous reset at that edge.
  always @(posedge clock) begin
    stage <= {stage[2:0], !reset_n};
    port_reset <= stage[1] | stage[2] | stage[3];
    logic_reset <= stage[2];
    cycles_running <= stage[2] ? 0 : cycles_running + 1;
  end

  // Read during an edge, these tell whether the port registers run normally at
  // that edge and at the one after it.
  assign port_runs = !(stage[1] | stage[2] | stage[3]);
  assign port_runs_next = !(stage[0] | stage[1] | stage[2]);

endmodule
