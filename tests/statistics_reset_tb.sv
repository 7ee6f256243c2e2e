`timescale 1ns / 1ps

// Self-checking bench of Evaporite-ARE at its pins, beside the main bench: a
// core reset clears every statistic, even one whose count is under way as the
// reset comes.
//
// A statistic is counted from a one-cycle event pulse that follows the
// transfer which makes it: a record's header (format error, no reference) or
// a load's last beat (window loaded, load error). For each such transfer a
// first pass, with no reset under test, reads the counts and measures the
// cycle in which a fresh core accepts the transfer. Then, for each cycle from
// RESET_LEAD cycles before that acceptance to the end of a span after it, a
// fresh core takes the same inputs with cod_tready held low, rst_n falls just
// after that cycle, and every counter must read 0 once the core has left
// reset. A reset that falls just after edge e reaches the logic at edge e + 4,
// so one of these resets meets the pulse in the cycle after it is made, when
// it is due to fall.
//
// Three stimuli:
// - FORMAT: one header beat that is a format error. Its span ends at the
//   record's first coded beat, which comes after the record is dealt and
//   counted.
// - REFERENCE: a short load of window 0 (LOAD_BEATS beats) and a record that
//   names window 255, older than N and loaded nowhere, so it is coded without
//   a reference. Swept around the record's header, with a span that ends at
//   its first coded beat.
// - WAITING LOAD: one-beat loads of windows 0 and 1 fill both banks, so a
//   third one-beat load waits on offer with ref_tready low until a record for
//   window 1 drains bank 0. Swept around the acceptance of that beat, which
//   is on offer throughout, with a span of LOAD_SPAN cycles. A load's last
//   beat that comes only after earlier beats of its load would not be on
//   offer early enough for the resets that matter.
// One stream of the bench: offers beats 0 to count - 1 once in each trial,
// from the first cycle in which the core port runs. Each beat stays on offer
// until it moves or the port is reset, and once reset_n has fallen a beat that
// moves is the last one offered. The trial and cycle in which beat watch moved
// last are kept.
module held_source (
  input  logic clock,
  input  logic reset_n,
  input  logic port_reset,
  input  int   trial,
  input  int   cycle,
  input  int   count,
  input  int   watch,
  input  logic ready,
  output logic valid,
  output int   index,
  output int   offered_trial,
  output int   watch_trial,
  output int   watch_cycle
);

  initial begin
    valid = 1'b0;
    index = 0;
    offered_trial = 0;
    watch_trial = 0;
    watch_cycle = 0;
  end

  always @(posedge clock) begin
    if (valid && ready) begin
      if (index == watch) begin
        watch_trial <= trial;
        watch_cycle <= cycle;
      end
      if (index == count - 1 || !reset_n)
        valid <= 1'b0;
      else
        index <= index + 1;
    end else if (port_reset) begin
      valid <= 1'b0;
    end else if (offered_trial != trial && count > 0) begin
      valid <= 1'b1;
      index <= 0;
      offered_trial <= trial;
    end
  end

endmodule

module statistics_reset_tb;

  localparam logic [7:0] RECORDS = 8'h03;
  localparam logic [7:0] NO_REFERENCE = 8'h04;
  localparam logic [7:0] FORMAT_ERRORS = 8'h05;
  localparam logic [7:0] WINDOWS = 8'h06;
  localparam logic [7:0] LOAD_ERRORS = 8'h07;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] READ = 2'b00;

  // A read may answer NOT_VALID for 170 ring cycles after a core reset.
  localparam int NOT_VALID_GRACE = 170;
  localparam int RESET_LEAD = 4;
  localparam int BUDGET_CYCLES = 1000000;

  // The loader takes a beat from its input buffer one cycle after the port
  // accepts it at the earliest, and makes its end-of-load pulses in the cycle
  // after it takes the last beat. A span of 8 cycles past the acceptance of
  // the last beat leaves room for a deeper buffer.
  localparam int LOAD_SPAN = 8;
  localparam int LOAD_BEATS = 8;

  // Header beats below are written field by field from bit 127 down: ops 4
  // to 2, op 1 (length 15:4, code 3:0), reserved 63:48, length 47:32,
  // position 31:16, reserved 15:12, op_count 11:8, window 7:0. Coded headers
  // from bit 63 down: length, position, flags and op_count, window, sequence
  // number 0.

  // FORMAT: one M operation of 4 bases, with a length field of 1024, beyond
  // the largest record, so the header is a format error and is coded raw with
  // flags 0x12 (format error, one operation).
  localparam logic [15:0] ERROR_LENGTH = 16'd1024;
  localparam logic [127:0] ERROR_HEADER = {48'd0, 12'd4, 4'd0, 16'd0, ERROR_LENGTH, 16'd0, 4'd0, 4'd1, 8'd0};
  localparam logic [63:0] ERROR_CODED = {ERROR_LENGTH, 16'd0, 8'h12, 8'd0, 16'd0};

  // REFERENCE: one M operation of 40 bases (a header and two base beats, all
  // A) for window 255 at position 100, coded with flags 0x11 (no reference,
  // one operation).
  localparam logic [15:0] NO_REF_LENGTH = 16'd40;
  localparam logic [15:0] NO_REF_POSITION = 16'd100;
  localparam logic [7:0] NO_REF_WINDOW = 8'd255;
  localparam logic [127:0] NO_REF_HEADER = {48'd0, 12'd40, 4'd0, 16'd0, NO_REF_LENGTH, NO_REF_POSITION, 4'd0, 4'd1, NO_REF_WINDOW};
  localparam logic [63:0] NO_REF_CODED = {NO_REF_LENGTH, NO_REF_POSITION, 8'h11, NO_REF_WINDOW, 16'd0};
  localparam logic [127:0] BASES_A = {32{4'h1}};

  // WAITING LOAD: a record for window 1 with no operations and no bases, a
  // header beat alone, coded with flags 0x00.
  localparam logic [127:0] EMPTY_HEADER = {112'd0, 4'd0, 4'd0, 8'd1};
  localparam logic [63:0] EMPTY_CODED = {16'd0, 16'd0, 8'h00, 8'd1, 16'd0};

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // design ports, connected by name; scan is off
  logic [127:0] rec_tdata;
  logic [15:0]  rec_tkeep;
  logic         rec_tlast;
  logic         rec_tvalid;
  logic         rec_tready;
  logic [63:0]  ref_tdata;
  logic         ref_tlast;
  logic         ref_tvalid;
  logic         ref_tready;
  logic [127:0] cod_tdata;
  logic [15:0]  cod_tkeep;
  logic [3:0]   cod_tid;
  logic         cod_tlast;
  logic         cod_tvalid;
  logic         cod_tready;
  logic         ring_in_valid;
  logic         ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  evaporite dut (.*);

  // reset models
  logic core_port_reset;
  logic ring_port_reset;
  logic ring_port_runs;
  logic ring_port_runs_next;

  reset_monitor u_core_reset (
    .clock          (clk),
    .reset_n        (rst_n),
    .port_reset     (core_port_reset),
    .logic_reset    (),
    .port_runs      (),
    .port_runs_next (),
    .cycles_running ()
  );

  reset_monitor u_ring_reset (
    .clock          (ring_clk),
    .reset_n        (ring_rst_n),
    .port_reset     (ring_port_reset),
    .logic_reset    (),
    .port_runs      (ring_port_runs),
    .port_runs_next (ring_port_runs_next),
    .cycles_running ()
  );

  ring_master u_ring (
    .ring_clock     (ring_clk),
    .ring_reset_n   (ring_rst_n),
    .port_reset     (ring_port_reset),
    .port_runs      (ring_port_runs),
    .port_runs_next (ring_port_runs_next),
    .check_enable   (1'b1),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data)
  );

  // failures
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run(input bit all_checked);
    if (errors + u_ring.errors == 0 && all_checked)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors + u_ring.errors);
    $finish;
  endtask

  // The inputs of a trial: up to 4 record beats and LOAD_BEATS load beats,
  // each packet ending with tlast on its last beat.
  logic [127:0] rec_beats [4];
  logic         rec_lasts [4];
  int           rec_count = 0;
  logic [63:0]  ref_beats [LOAD_BEATS];
  logic         ref_lasts [LOAD_BEATS];
  int           ref_count = 0;

  // Trial k offers each stream once (held_source). The transfer under test
  // is the header, beat 0 of the record, or the last beat of the loads.
  int         trial = 0;
  int         rec_index;
  int         ref_index;
  int         rec_offered_trial;
  int         ref_offered_trial;
  int         header_trial;
  int         header_cycle;
  int         load_end_trial;
  int         load_end_cycle;
  int         out_trial = 0;
  int         out_cycle = 0;
  logic [63:0] out_header = '0;
  logic       cod_ready = 1'b0;

  assign cod_tready = cod_ready;
  assign rec_tdata = rec_beats[rec_index];
  assign rec_tkeep = 16'hFFFF;
  assign rec_tlast = rec_lasts[rec_index];
  assign ref_tdata = ref_beats[ref_index];
  assign ref_tlast = ref_lasts[ref_index];

  initial begin
    foreach (rec_beats[i]) rec_beats[i] = '0;
    foreach (ref_beats[i]) ref_beats[i] = '0;
    foreach (rec_lasts[i]) rec_lasts[i] = 1'b0;
    foreach (ref_lasts[i]) ref_lasts[i] = 1'b0;
  end

  held_source u_records (
    .clock         (clk),
    .reset_n       (rst_n),
    .port_reset    (core_port_reset),
    .trial         (trial),
    .cycle         (cycle),
    .count         (rec_count),
    .watch         (0),
    .ready         (rec_tready),
    .valid         (rec_tvalid),
    .index         (rec_index),
    .offered_trial (rec_offered_trial),
    .watch_trial   (header_trial),
    .watch_cycle   (header_cycle)
  );

  held_source u_loads (
    .clock         (clk),
    .reset_n       (rst_n),
    .port_reset    (core_port_reset),
    .trial         (trial),
    .cycle         (cycle),
    .count         (ref_count),
    .watch         (ref_count - 1),
    .ready         (ref_tready),
    .valid         (ref_tvalid),
    .index         (ref_index),
    .offered_trial (ref_offered_trial),
    .watch_trial   (load_end_trial),
    .watch_cycle   (load_end_cycle)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (cod_tvalid && cod_tready && out_trial != trial) begin
      out_trial <= trial;
      out_cycle <= cycle;
      out_header <= cod_tdata[63:0];
    end
    if (core_port_reset && cod_tvalid)
      fail("cod_tvalid high while the core port is in reset");
    if (cycle > BUDGET_CYCLES) begin
      fail($sformatf("watchdog: more than %0d cycles", BUDGET_CYCLES));
      finish_run(1'b0);
    end
  end

  int release_ring_cycle = 0;
  int release_cycle = 0;

  // Holds rst_n low from now until 60 ns after the core port is in reset, and
  // releases it a quarter period after an edge.
  task automatic core_reset();
    rst_n = 1'b0;
    wait (core_port_reset);
    #60.0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_ring_cycle = u_ring.ring_cycle;
    release_cycle = cycle;
  endtask

  // Reads the counters once a read may no longer answer NOT_VALID.
  task automatic expect_counters(input logic [31:0] records, input logic [31:0] no_reference,
                                 input logic [31:0] format_errors, input logic [31:0] load_errors,
                                 input logic [31:0] windows, input string what);
    logic [7:0]  addresses [5];
    logic [31:0] want [5];
    int          tags [5];
    logic [47:0] reply;

    while (u_ring.ring_cycle - release_ring_cycle <= NOT_VALID_GRACE)
      @(posedge ring_clk);
    addresses = '{RECORDS, NO_REFERENCE, FORMAT_ERRORS, LOAD_ERRORS, WINDOWS};
    want = '{records, no_reference, format_errors, load_errors, windows};
    foreach (addresses[i])
      tags[i] = u_ring.post({READ, 6'd0, addresses[i], 32'd0});
    foreach (tags[i]) begin
      u_ring.wait_reply(tags[i], reply);
      if (reply[45:44] != OK || reply[31:0] != want[i])
        fail($sformatf("%s: register %h answered status %0d, %h; expected OK, %h",
                       what, addresses[i], reply[45:44], reply[31:0], want[i]));
    end
  endtask

  // Acceptance of the transfer under test in the current trial: the header
  // (beat 0 of the record) or the load's last beat.
  function automatic bit taken_now(input bit on_load, output int taken_at);
    if (on_load) begin
      taken_at = load_end_cycle - release_cycle;
      return load_end_trial == trial;
    end
    taken_at = header_cycle - release_cycle;
    return header_trial == trial;
  endfunction

  // The sweep: for d from -RESET_LEAD to span, a fresh core takes the trial's
  // inputs with cod_tready low, rst_n falls a quarter period after the edge
  // that ends the cycle accept + d after rst_n rose, and after the reset all
  // five counters must read 0.
  task automatic sweep(input string what, input bit on_load, input int accept, input int span);
    int resets;
    int taken;
    int taken_at;

    cod_ready = 1'b0;
    resets = 0;
    taken = 0;
    for (int d = -RESET_LEAD; d <= span; d++) begin
      core_reset();
      trial++;
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle <= release_cycle + accept + d);
      if ((on_load ? ref_offered_trial : rec_offered_trial) != trial)
        fail($sformatf("%s, reset %0d cycles after the acceptance: the stream was not yet offered", what, d));
      rst_n = 1'b0;

      // the transfer is taken before the port reset or not at all
      wait (core_port_reset);
      #(period_ns / 4.0);
      if (taken_now(on_load, taken_at)) begin
        taken++;
        if (taken_at != accept)
          fail($sformatf("%s, reset %0d cycles after the acceptance: accepted %0d cycles after rst_n rose, %0d in the first pass",
                         what, d, taken_at, accept));
      end else if (d >= 0) begin
        fail($sformatf("%s, reset %0d cycles after the acceptance: not accepted", what, d));
      end
      core_reset();
      resets++;
      expect_counters(0, 0, 0, 0, 0, $sformatf("core reset %0d cycles after the acceptance of the %s", d, what));
    end
    $display("%s: %0d core resets from %0d cycles before its acceptance to %0d after, taken before %0d of them",
             what, resets, RESET_LEAD, span, taken);
  endtask

  // First pass of a stimulus: a fresh core with cod_tready high. Returns the
  // cycles, after rst_n rose, of the header's acceptance, the load's last
  // beat's acceptance (0 with no load) and the first coded beat.
  task automatic first_pass(input string what, output int header_at, output int load_at, output int out_at);
    core_reset();
    cod_ready = 1'b1;
    trial++;
    while (out_trial != trial || (ref_count > 0 && load_end_trial != trial))
      @(posedge clk);
    #(period_ns / 4.0);
    if (!taken_now(1'b0, header_at))
      fail($sformatf("%s: a coded beat came out but the header was not seen accepted", what));
    load_at = 0;
    if (ref_count > 0)
      void'(taken_now(1'b1, load_at));
    out_at = out_cycle - release_cycle;
    $display("%s after a core reset: header accepted %0d, load's last beat %0d and first coded beat %0d cycles after rst_n rose, header %h",
             what, header_at, load_at, out_at, out_header);
    if (out_at <= header_at)
      fail($sformatf("%s: the first coded beat is not after the acceptance of its header", what));
  endtask

  initial begin
    int header_at;
    int load_at;
    int out_at;

    // both domains from reset
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    wait (core_port_reset && ring_port_reset);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;

    // FORMAT: the header is coded raw and counted as a format error
    rec_beats[0] = ERROR_HEADER;
    rec_count = 1;
    ref_count = 0;
    first_pass("length error", header_at, load_at, out_at);
    if (out_header != ERROR_CODED)
      fail($sformatf("length error: coded header %h, expected %h", out_header, ERROR_CODED));
    expect_counters(1, 0, 1, 0, 0, "length error after a core reset");
    sweep("length error", 1'b0, header_at, out_at - header_at);

    // REFERENCE: an 8-beat load of window 0 (a load error, N = 0, bank 0
    // holds window 0) and a record for window 255, coded without a reference
    rec_beats[0] = NO_REF_HEADER;
    rec_beats[1] = BASES_A;
    rec_beats[2] = BASES_A;
    rec_lasts[2] = 1'b1;
    rec_count = 3;
    for (int j = 0; j < LOAD_BEATS; j++) begin
      ref_beats[j] = {8{8'(8'h11 * (j + 1))}};
      ref_lasts[j] = j == LOAD_BEATS - 1;
    end
    ref_count = LOAD_BEATS;
    first_pass("no-reference record", header_at, load_at, out_at);
    if (out_header != NO_REF_CODED)
      fail($sformatf("no-reference record: coded header %h, expected %h", out_header, NO_REF_CODED));
    if (load_at >= header_at)
      fail("no-reference record: the load did not end before the header was accepted");
    // WINDOWS: one window loaded, bank 1 free, bank 0 and N window 0
    expect_counters(1, 1, 0, 1, 32'h0100_0000, "short load and no-reference record after a core reset");
    sweep("no-reference header", 1'b0, header_at, out_at - header_at);

    // WAITING LOAD: one-beat loads of windows 0 and 1 fill both banks, and a
    // third one-beat load waits on offer until the record for window 1, which
    // has no operations, drains bank 0
    rec_beats[0] = EMPTY_HEADER;
    rec_lasts[0] = 1'b1;
    rec_lasts[2] = 1'b0;
    rec_count = 1;
    for (int j = 0; j < 3; j++) begin
      ref_beats[j] = {8{8'(8'h21 * (j + 1))}};
      ref_lasts[j] = 1'b1;
    end
    ref_count = 3;
    first_pass("waiting load", header_at, load_at, out_at);
    if (out_header != EMPTY_CODED)
      fail($sformatf("waiting load: coded header %h, expected %h", out_header, EMPTY_CODED));
    if (load_at <= header_at)
      fail("waiting load: the third load was accepted before the record's header, so it did not wait");
    // WINDOWS: three windows loaded, bank 1 window 1, bank 0 and N window 2
    expect_counters(1, 0, 0, 3, 32'h0301_0202, "three short loads after a core reset");
    sweep("waiting load's beat", 1'b1, load_at, LOAD_SPAN);
    finish_run(1'b1);
  end

endmodule
