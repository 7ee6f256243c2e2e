// Format check and query length of a group of CIGAR operations
module operation_checker
  import evaporite_pkg::*;
#(
  parameter int COUNT = 4,
  parameter int FIRST = 1
) (
  input  logic [16*COUNT-1:0] operations,
  input  logic [3:0]          op_count,
  output logic [15:0]         query_length,
  output logic                error
);

  // COUNT must be a power of two for this heap-ordered adder tree
  logic [15:0] node [2*COUNT-1];
  logic [COUNT-1:0] bad;

  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      logic present;
      logic [3:0] code;
      logic [11:0] length;
      logic consumes_query;

      present = 5'(FIRST + j) <= {1'b0, op_count};
      code = operations[16*j +: 4];
      length = operations[16*j + 4 +: 12];
      consumes_query = code == OP_M || code == OP_I || code == OP_S || code == OP_EQ || code == OP_X;
      bad[j] = present && (code > OP_X || length == 12'd0);
      node[COUNT - 1 + j] = (present && consumes_query) ? {4'd0, length} : 16'd0;
    end

    for (int i = COUNT - 2; i >= 0; i--) begin
      node[i] = node[2*i + 1] + node[2*i + 2];
    end
  end

  assign query_length = node[0];
  assign error = |bad;

endmodule
