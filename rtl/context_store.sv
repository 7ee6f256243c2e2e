// Context store of a lane: two context macros selected by index bit 7, with the
// write port driven from registers. After reset every word of both macros is
// written with zeros, one word a cycle, before init_done rises. The index and
// type of the registered write also go back to the coder for its bypass match.
module context_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_valid,
  input  logic [7:0]  read_index,
  output logic [63:0] lower_data,
  output logic [63:0] upper_data,

  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [2:0]  write_type,
  input  logic [7:0]  write_state,

  output logic        stored_valid,
  output logic [7:0]  stored_index,
  output logic [2:0]  stored_type,

  output logic        init_done
);

  logic [7:0] clear_count;
  logic clearing;

  logic [1:0] enable_q;
  logic [6:0] address_q;
  logic [7:0] byte_mask_q;
  logic [7:0] state_q;
  logic [2:0] type_q;
  logic bin_q;

  logic [1:0] enable_next;
  logic [6:0] address_next;
  logic [7:0] byte_mask_next;
  logic [7:0] state_next;

  logic [63:0] write_data;
  logic [63:0] write_mask;

  // clearing after reset
  assign clearing = !init_done && !clear_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      init_done <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 8'd1;
    end else begin
      init_done <= 1'b1;
    end
  end

  // write registers
  always_comb begin
    if (clearing) begin
      enable_next = 2'b11;
      address_next = clear_count[6:0];
      byte_mask_next = 8'hff;
      state_next = 8'h00;
    end else begin
      enable_next = {write_valid && write_index[7], write_valid && !write_index[7]};
      address_next = write_index[6:0];
      byte_mask_next = 8'b1 << write_type;
      state_next = write_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
      bin_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
      bin_q <= write_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address_next;
    byte_mask_q <= byte_mask_next;
    state_q <= state_next;
    type_q <= write_type;
  end

  assign write_data = {8{state_q}};

  for (genvar state_index = 0; state_index < 8; state_index++) begin : g_mask
    assign write_mask[8*state_index +: 8] = {8{byte_mask_q[state_index]}};
  end

  assign stored_valid = bin_q;
  assign stored_index = {enable_q[1], address_q};
  assign stored_type = type_q;

  // macros
  context_ram u_lower (
    .clk           (clk),
    .read_enable   (read_valid && !read_index[7]),
    .read_address  (read_index[6:0]),
    .read_data     (lower_data),
    .write_enable  (enable_q[0]),
    .write_address (address_q),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  context_ram u_upper (
    .clk           (clk),
    .read_enable   (read_valid && read_index[7]),
    .read_address  (read_index[6:0]),
    .read_data     (upper_data),
    .write_enable  (enable_q[1]),
    .write_address (address_q),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

endmodule
