// Two-entry skid buffer with a registered ready, for the stream ports
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic main_valid;
  logic skid_valid;
  logic ready_q;
  logic take;
  logic advance;
  logic skid_valid_next;

  assign take = in_valid && ready_q;
  assign advance = out_ready || !main_valid;

  always_comb begin
    skid_valid_next = skid_valid;
    if (advance) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
      if (advance) begin
        main_valid <= skid_valid || take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : in_data;
    end else if (take) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_data = main_data;
  assign out_valid = main_valid;

endmodule
