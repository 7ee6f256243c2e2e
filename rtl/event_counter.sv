// Counter in two halves, the upper one stepped from a registered carry
module event_counter #(
  parameter int WIDTH = 32,
  parameter int LOW_WIDTH = 16,
  parameter logic [WIDTH-1:0] START = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,
  input  logic             increment,
  output logic [WIDTH-1:0] value
);

  localparam logic [LOW_WIDTH-1:0] LOW_BEFORE_FULL = {{(LOW_WIDTH-1){1'b1}}, 1'b0};

  logic [LOW_WIDTH-1:0] low;
  logic [WIDTH-LOW_WIDTH-1:0] high;
  logic low_full;

  // low_full is kept equal to (low == all ones)
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      low <= START[LOW_WIDTH-1:0];
      high <= START[WIDTH-1:LOW_WIDTH];
      low_full <= &START[LOW_WIDTH-1:0];
    end else if (increment) begin
      low <= low + 1'b1;
      low_full <= low == LOW_BEFORE_FULL;
      if (low_full) begin
        high <= high + 1'b1;
      end
    end
  end

  assign value = {high, low};

endmodule
