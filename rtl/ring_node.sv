// Control ring node. It shifts in 48-bit frames, answers requests whose hops
// field is zero in their place and forwards the rest, each leaving two cycles
// after its last bit came in. Reads are served from shadows that the core
// refreshes through one handshake, and writes go to the core through another.
module ring_node
  import evaporite_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        port_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_data,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  input  logic        write_ack,
  input  logic        shadow_request,
  input  logic [7:0]  shadow_address,
  input  logic [31:0] shadow_data,
  output logic        shadow_ack,
  input  logic        core_in_reset
);

  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_RESPONSE = 2'b10;

  // synchronizers from the core, left without reset so they always show the
  // core's real levels
  logic write_ack_seen;
  logic shadow_request_seen;
  logic core_reset_seen;

  sync_bit u_write_ack_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (write_ack),
    .sync_out (write_ack_seen)
  );

  sync_bit u_shadow_request_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (shadow_request),
    .sync_out (shadow_request_seen)
  );

  sync_bit u_core_reset_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (core_in_reset),
    .sync_out (core_reset_seen)
  );

  // input port registers
  logic in_valid;
  logic in_data;

  always_ff @(posedge ring_clk) begin
    if (port_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // frame receive, restarted by any gap in valid
  logic [47:0] receive_bits;
  logic [5:0] receive_count;
  logic frame_done;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      receive_count <= '0;
      frame_done <= 1'b0;
    end else if (in_valid) begin
      receive_count <= (receive_count == 6'd47) ? 6'd0 : receive_count + 1'b1;
      frame_done <= receive_count == 6'd47;
    end else begin
      receive_count <= '0;
      frame_done <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      receive_bits <= {receive_bits[46:0], in_data};
    end
  end

  // The frame stays whole in receive_bits for the cycle after its last bit,
  // even when the next frame follows back to back.
  logic [1:0] frame_kind;
  logic [5:0] frame_hops;
  logic [7:0] frame_address;
  logic [31:0] frame_data;
  logic frame_request;
  logic frame_for_us;
  logic frame_write;

  assign frame_kind = receive_bits[47:46];
  assign frame_hops = receive_bits[45:40];
  assign frame_address = receive_bits[39:32];
  assign frame_data = receive_bits[31:0];
  assign frame_request = frame_kind == KIND_READ || frame_kind == KIND_WRITE;
  assign frame_for_us = frame_done && frame_request && frame_hops == '0;
  assign frame_write = frame_kind == KIND_WRITE;

  // shadows
  logic [31:0] shadow [SHADOW_COUNT];
  logic [SHADOW_COUNT-1:0] shadow_valid;
  logic shadow_capturing;
  logic [7:0] capture_address;

  always_ff @(posedge ring_clk) begin
    if (rst || core_reset_seen) begin
      shadow_capturing <= 1'b0;
      shadow_ack <= 1'b0;
    end else begin
      shadow_capturing <= shadow_request_seen && !shadow_ack && !shadow_capturing;
      if (shadow_capturing) begin
        shadow_ack <= 1'b1;
      end else if (!shadow_request_seen) begin
        shadow_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (shadow_request_seen && !shadow_ack && !shadow_capturing) begin
      capture_address <= shadow_address;
    end
  end

  // the core holds shadow_data until it sees the acknowledge
  for (genvar index = 0; index < SHADOW_COUNT; index++) begin : g_shadow
    logic shadow_write;

    assign shadow_write = shadow_capturing && !core_reset_seen && capture_address == 8'(index + 1);

    always_ff @(posedge ring_clk) begin
      if (shadow_write) begin
        shadow[index] <= shadow_data;
      end
    end

    always_ff @(posedge ring_clk) begin
      if (rst || core_reset_seen) begin
        shadow_valid[index] <= 1'b0;
      end else if (shadow_write) begin
        shadow_valid[index] <= 1'b1;
      end
    end
  end

  // Write handshake. The request rises a cycle after the address and data, so
  // that they have a ring cycle to settle before the core can see it.
  logic write_loaded;
  logic write_busy;
  logic write_writable;
  logic write_accept;

  assign write_busy = write_loaded || write_request || write_ack_seen;
  assign write_writable = frame_address == REG_CONTROL || frame_address == REG_SCRATCH;
  assign write_accept = frame_for_us && frame_write && write_writable && !core_reset_seen && !write_busy;

  always_ff @(posedge ring_clk) begin
    if (rst || core_reset_seen) begin
      write_loaded <= 1'b0;
      write_request <= 1'b0;
    end else if (write_accept) begin
      write_loaded <= 1'b1;
    end else if (write_loaded) begin
      write_loaded <= 1'b0;
      write_request <= 1'b1;
    end else if (write_ack_seen) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_accept) begin
      write_address <= frame_address;
      write_data <= frame_data;
    end
  end

  // response to a request for this node
  logic [1:0] response_status;
  logic [31:0] response_data;
  logic [31:0] shadow_selected;
  logic shadow_selected_valid;
  logic shadow_known;

  always_comb begin
    shadow_selected = '0;
    shadow_selected_valid = 1'b0;
    shadow_known = 1'b0;
    for (int index = 0; index < SHADOW_COUNT; index++) begin
      if (frame_address == 8'(index + 1)) begin
        shadow_selected = shadow[index];
        shadow_selected_valid = shadow_valid[index];
        shadow_known = 1'b1;
      end
    end
  end

  always_comb begin
    response_status = RING_OK;
    response_data = frame_data;
    if (frame_address == REG_ID) begin
      if (!frame_write) begin
        response_data = BLOCK_ID;
      end
    end else if (core_reset_seen) begin
      response_status = RING_CORE_RESET;
      if (!frame_write) begin
        response_data = '0;
      end
    end else if (frame_write) begin
      if (write_writable && write_busy) begin
        response_status = RING_REFUSED;
      end
    end else if (!shadow_known) begin
      response_data = '0;
    end else if (!shadow_selected_valid) begin
      response_status = RING_NOT_VALID;
      response_data = '0;
    end else begin
      response_data = shadow_selected;
    end
  end

  // outgoing frame
  logic [47:0] outgoing_frame;

  always_comb begin
    if (frame_for_us) begin
      outgoing_frame = {KIND_RESPONSE, response_status, 4'd0, frame_address, response_data};
    end else if (frame_request) begin
      outgoing_frame = {frame_kind, frame_hops - 1'b1, frame_address, frame_data};
    end else begin
      outgoing_frame = receive_bits;
    end
  end

  // frame transmit
  logic [47:0] transmit_bits;
  logic [5:0] transmit_remaining;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      transmit_remaining <= '0;
    end else if (frame_done) begin
      transmit_remaining <= 6'd47;
    end else if (transmit_remaining != '0) begin
      transmit_remaining <= transmit_remaining - 1'b1;
    end
  end

  // Reset, so that ring_out_data is never unknown once the ring is out of reset.
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      transmit_bits <= '0;
    end else if (frame_done) begin
      transmit_bits <= outgoing_frame;
    end else begin
      transmit_bits <= {transmit_bits[46:0], 1'b0};
    end
  end

  // output port registers
  always_ff @(posedge ring_clk) begin
    if (port_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= frame_done || transmit_remaining != '0;
    end
  end

  assign ring_out_data = transmit_bits[47];

endmodule
