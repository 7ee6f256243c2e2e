`timescale 1ns / 1ps

// Ring neighbours of the design, which send frames and check each one that returns
module ring_master (
  input  logic ring_clock,
  input  logic ring_reset_n,
  input  logic port_reset,
  input  logic port_runs,
  input  logic port_runs_next,
  input  logic check_enable,
  output logic in_valid,
  output logic in_data,
  input  logic out_valid,
  input  logic out_data
);

  localparam int NODE_DELAY = 50;

  typedef struct {
    logic [47:0] frame;
    int          bits;
    int          gap;
  } outgoing_t;

  typedef struct {
    logic [47:0] frame;
    int          start;
  } incoming_t;

  outgoing_t   send_queue [$];
  incoming_t   sent_frames [$];
  logic [47:0] replies [int];

  int ring_cycle = 0;
  int errors = 0;
  int frames_out = 0;
  int bits_in = 0;
  int posted = 0;
  int paired = 0;

  logic [47:0] send_shift = '0;
  int          send_left = 0;
  int          gap_left = 0;

  logic [47:0] in_shift = '0;
  int          in_count = 0;
  int          in_start = 0;

  logic [47:0] out_shift = '0;
  int          out_count = 0;
  int          out_start = 0;

  initial begin
    in_valid = 1'b0;
    in_data = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at ring cycle %0d: %s", ring_cycle, message);
  endfunction

  // Queues a frame and returns the tag of its reply. A frame cut short gets
  // no reply and returns -1.
  function automatic int post(input logic [47:0] frame, input int bits = 48, input int gap = 0);
    outgoing_t item;
    item.frame = frame;
    item.bits = bits;
    item.gap = (bits < 48 && gap < 1) ? 1 : gap;
    send_queue.push_back(item);
    if (bits < 48)
      return -1;
    posted++;
    return posted - 1;
  endfunction

  task automatic wait_reply(input int tag, output logic [47:0] frame);
    while (!replies.exists(tag))
      @(posedge ring_clock);
    frame = replies[tag];
    replies.delete(tag);
  endtask

  task automatic request(input logic [1:0] kind, input logic [5:0] hops, input logic [7:0] address,
                         input logic [31:0] data, output logic [47:0] frame);
    int tag;
    tag = post({kind, hops, address, data});
    wait_reply(tag, frame);
  endtask

  function automatic bit idle();
    return send_queue.size() == 0 && send_left == 0 && sent_frames.size() == 0;
  endfunction

  always @(posedge ring_clock)
    ring_cycle <= ring_cycle + 1;

  // Sender, most significant bit first, emptied by a ring reset. After a reset
  // the first bit is offered for the first edge at which the port runs.
  always @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
      send_left = 0;
      gap_left = 0;
      send_queue.delete();
      posted = 0;
    end else if (send_left > 0) begin
      in_valid <= 1'b1;
      in_data <= send_shift[47];
      send_shift = send_shift << 1;
      send_left = send_left - 1;
    end else if (gap_left > 0) begin
      in_valid <= 1'b0;
      gap_left = gap_left - 1;
    end else if (send_queue.size() > 0 && port_runs_next) begin
      outgoing_t item;
      item = send_queue.pop_front();
      in_valid <= 1'b1;
      in_data <= item.frame[47];
      send_shift = item.frame << 1;
      send_left = item.bits - 1;
      gap_left = item.gap;
    end else begin
      in_valid <= 1'b0;
    end
  end

  // frames as the node's port register takes them
  always @(posedge ring_clock) begin
    if (!port_runs) begin
      in_count = 0;
    end else if (in_valid) begin
      bits_in++;
      if (in_count == 0)
        in_start = ring_cycle;
      in_shift = {in_shift[46:0], in_data};
      in_count++;
      if (in_count == 48) begin
        incoming_t item;
        item.frame = in_shift;
        item.start = in_start;
        sent_frames.push_back(item);
        in_count = 0;
      end
    end else begin
      in_count = 0;
    end
  end

  // What the node must send for a frame that it received whole
  function automatic bit expected_output(input logic [47:0] sent, input logic [47:0] got);
    if (sent[47] == 1'b1)
      return got == sent;
    if (sent[45:40] != 6'd0)
      return got == {sent[47:46], sent[45:40] - 6'd1, sent[39:0]};
    if (got[47:46] != 2'b10 || got[43:40] != 4'h0 || got[39:32] != sent[39:32])
      return 1'b0;
    if (sent[46] && (got[45:44] == 2'd0 || got[45:44] == 2'd1))
      return got[31:0] == sent[31:0];
    if (!sent[46] && got[45:44] != 2'd0)
      return got[31:0] == 32'd0;
    return 1'b1;
  endfunction

  // Each frame that comes back must be whole and start 50 cycles after its own.
  // The port runs on for two cycles after ring_rst_n falls, so a frame that is
  // leaving must go on until the port enters reset, and the frames sent before
  // the reset are forgotten only then.
  always @(posedge ring_clock) begin
    if (port_reset) begin
      out_count = 0;
      sent_frames.delete();
      replies.delete();
      paired = 0;
    end else if (out_valid) begin
      if (out_count == 0)
        out_start = ring_cycle;
      out_shift = {out_shift[46:0], out_data};
      out_count++;
      if (out_count == 48) begin
        out_count = 0;
        frames_out++;
        if (sent_frames.size() == 0) begin
          if (check_enable)
            fail($sformatf("frame %h on ring_out with no frame sent for it", out_shift));
        end else begin
          incoming_t item;
          item = sent_frames.pop_front();
          if (out_start - item.start != NODE_DELAY)
            fail($sformatf("frame %h left %0d cycles after it came in, not %0d",
                           out_shift, out_start - item.start, NODE_DELAY));
          if (!expected_output(item.frame, out_shift))
            fail($sformatf("frame %h came back as %h", item.frame, out_shift));
          replies[paired] = out_shift;
          paired++;
        end
      end
    end else if (out_count != 0) begin
      if (check_enable)
        fail($sformatf("ring_out_valid fell after %0d bits of a frame", out_count));
      out_count = 0;
    end
  end

endmodule
