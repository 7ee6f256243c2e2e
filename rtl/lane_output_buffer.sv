// Output buffer of a lane: four coded beats, an output register that drives
// the packer and three more in a circular FIFO behind it. A beat goes straight
// to the output register when the FIFO is empty. Each beat keeps the index of
// its last byte, and out_keep is decoded from that of the output register.
module lane_output_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [127:0] push_data,
  input  logic [3:0]   push_top,
  input  logic         push_last,
  output logic         room,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  input  logic         out_ready
);

  localparam int DEPTH = 3;
  localparam int WIDTH = 128 + 4 + 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic out_free;
  logic out_load;
  logic from_fifo;
  logic fifo_write;
  logic [WIDTH-1:0] pushed;
  logic [WIDTH-1:0] out_next;

  assign pushed = {push_last, push_top, push_data};
  assign out_free = !out_valid || out_ready;
  assign from_fifo = out_free && (count != 2'd0);
  assign out_load = from_fifo || (out_free && push);
  assign fifo_write = push && !(out_free && (count == 2'd0));
  logic [WIDTH-1:0] fifo_head;

  always_comb begin
    if (read_pointer == 2'd2) begin
      fifo_head = entry[2];
    end else if (read_pointer == 2'd1) begin
      fifo_head = entry[1];
    end else begin
      fifo_head = entry[0];
    end
  end

  assign out_next = from_fifo ? fifo_head : pushed;
  assign room = !(out_valid && (count == 2'(DEPTH)));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (from_fifo) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, fifo_write} - {1'b0, from_fifo};
      if (out_free) begin
        out_valid <= out_load;
      end
    end
  end

  // FIFO entries
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pushed;
    end

    assign entry[slot] = stored;
  end

  // output register
  logic out_clk;
  logic [WIDTH-1:0] out_entry;
  logic [3:0] out_top;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= out_next;
  end

  assign out_data = out_entry[127:0];
  assign out_top = out_entry[131:128];
  assign out_last = out_entry[132];

  // byte 0 of a beat is always valid
  assign out_keep[0] = out_valid;

  for (genvar byte_index = 1; byte_index < 16; byte_index++) begin : g_keep
    assign out_keep[byte_index] = 4'(byte_index) <= out_top;
  end

endmodule
