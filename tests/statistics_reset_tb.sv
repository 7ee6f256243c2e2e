`timescale 1ns / 1ps

// Self-checking bench of Evaporite-ARE at its pins, beside the main bench: a
// core reset clears every statistic, even one whose count is under way as the
// reset comes.
//
// A header format error is counted when its record is dealt. That is not
// before its header is accepted, and it is before the record's first coded
// beat. A first pass, with no reset under test, reads the count and measures
// both cycles from the release of a fresh core, which accepts the header as
// soon as it is ready. Then, for each cycle from RESET_LEAD cycles before the
// acceptance to the first coded beat, a fresh core takes the same header with
// cod_tready held low, rst_n falls just after that cycle, and every counter
// must read 0 once the core has left reset. The logic takes a reset in the
// third cycle after rst_n falls, so one of these resets meets the count in
// the cycle after it is made.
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
  localparam int BUDGET_CYCLES = 400000;

  // one M operation of 4 bases with a length field of 1024, beyond the largest
  // record, so the header is a format error and is coded raw with flags 0x12
  localparam logic [15:0] ERROR_LENGTH = 16'd1024;
  localparam logic [7:0] ERROR_FLAGS = 8'h12;
  localparam logic [127:0] ERROR_HEADER = {48'd0, 12'd4, 4'd0, ERROR_LENGTH, 16'd0, 4'd0, 4'd1, 8'd0};
  localparam logic [63:0] ERROR_CODED = {ERROR_LENGTH, 16'd0, ERROR_FLAGS, 8'd0, 16'd0};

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

  // design ports, connected by name; no reference is offered, and scan is off
  logic [127:0] rec_tdata;
  logic [15:0]  rec_tkeep;
  logic         rec_tlast;
  logic         rec_tvalid = 1'b0;
  logic         rec_tready;
  logic [63:0]  ref_tdata = '0;
  logic         ref_tlast = 1'b0;
  logic         ref_tvalid = 1'b0;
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

  assign rec_tdata = ERROR_HEADER;
  assign rec_tkeep = 16'hFFFF;
  assign rec_tlast = 1'b1;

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

  // Trial k offers the header once, from the first cycle in which the core
  // port runs, until it moves or the port is reset. The cycles of its
  // acceptance and of its first coded beat are kept with the trial's number.
  int         trial = 0;
  int         offered_trial = 0;
  int         taken_trial = 0;
  int         taken_cycle = 0;
  int         out_trial = 0;
  int         out_cycle = 0;
  logic [63:0] out_header = '0;
  logic       out_last = 1'b0;
  logic       cod_ready = 1'b0;

  assign cod_tready = cod_ready;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rec_tvalid && rec_tready) begin
      rec_tvalid <= 1'b0;
      taken_trial <= trial;
      taken_cycle <= cycle;
    end else if (core_port_reset) begin
      rec_tvalid <= 1'b0;
    end else if (offered_trial != trial) begin
      rec_tvalid <= 1'b1;
      offered_trial <= trial;
    end
    if (cod_tvalid && cod_tready && out_trial != trial) begin
      out_trial <= trial;
      out_cycle <= cycle;
      out_header <= cod_tdata[63:0];
      out_last <= cod_tlast;
    end
    if (core_port_reset && cod_tvalid)
      fail("cod_tvalid high while the core port is in reset");
    if (cycle > BUDGET_CYCLES) begin
      fail($sformatf("watchdog: more than %0d cycles", BUDGET_CYCLES));
      finish_run(1'b0);
    end
  end

  int release_ring_cycle = 0;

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
  endtask

  // Reads the counters once a read may no longer answer NOT_VALID.
  task automatic expect_counters(input int records, input int format_errors, input string what);
    logic [7:0]  addresses [5];
    logic [31:0] want [5];
    int          tags [5];
    logic [47:0] reply;

    while (u_ring.ring_cycle - release_ring_cycle <= NOT_VALID_GRACE)
      @(posedge ring_clk);
    addresses = '{RECORDS, NO_REFERENCE, FORMAT_ERRORS, LOAD_ERRORS, WINDOWS};
    want = '{32'(records), 32'd0, 32'(format_errors), 32'd0, 32'd0};
    foreach (addresses[i])
      tags[i] = u_ring.post({READ, 6'd0, addresses[i], 32'd0});
    foreach (tags[i]) begin
      u_ring.wait_reply(tags[i], reply);
      if (reply[45:44] != OK || reply[31:0] != want[i])
        fail($sformatf("%s: register %h answered status %0d, %0d; expected OK, %0d",
                       what, addresses[i], reply[45:44], reply[31:0], want[i]));
    end
  endtask

  initial begin
    int release_cycle;
    int accept;
    int first_out;
    int resets;
    int taken;

    // both domains from reset
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    wait (core_port_reset && ring_port_reset);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;

    // first pass: the header is coded and counted
    core_reset();
    release_cycle = cycle;
    cod_ready = 1'b1;
    trial++;
    while (out_trial != trial)
      @(posedge clk);
    #(period_ns / 4.0);
    accept = taken_cycle - release_cycle;
    first_out = out_cycle - release_cycle;
    $display("length error after a core reset: accepted %0d and first coded beat %0d cycles after rst_n rose, header %h",
             accept, first_out, out_header);
    if (taken_trial != trial)
      fail("the header came out but was not seen accepted");
    if (out_header != ERROR_CODED)
      fail($sformatf("coded header %h, expected %h", out_header, ERROR_CODED));
    if (first_out <= accept)
      fail("the first coded beat is not after the acceptance of its header");
    expect_counters(1, 1, "length error after a core reset");

    // the sweep of the reset under test
    cod_ready = 1'b0;
    resets = 0;
    taken = 0;
    for (int d = -RESET_LEAD; d <= first_out - accept; d++) begin
      core_reset();
      release_cycle = cycle;
      trial++;
      do begin
        @(posedge clk);
        #(period_ns / 4.0);
      end while (cycle <= release_cycle + accept + d);
      if (offered_trial != trial)
        fail($sformatf("reset %0d cycles after the acceptance: the header was not yet offered", d));
      rst_n = 1'b0;

      // the header is taken before the port reset or not at all
      wait (core_port_reset);
      #(period_ns / 4.0);
      if (taken_trial == trial) begin
        taken++;
        if (taken_cycle - release_cycle != accept)
          fail($sformatf("reset %0d cycles after the acceptance: header accepted %0d cycles after rst_n rose, %0d in the first pass",
                         d, taken_cycle - release_cycle, accept));
      end else if (d >= 0) begin
        fail($sformatf("reset %0d cycles after the acceptance: the header was not accepted", d));
      end
      core_reset();
      resets++;
      expect_counters(0, 0, $sformatf("core reset %0d cycles after the acceptance of a length error", d));
    end
    $display("length error: %0d core resets from %0d cycles before its acceptance to its first coded beat, the header taken before %0d of them",
             resets, RESET_LEAD, taken);
    if (resets < RESET_LEAD + 2)
      fail("the sweep made too few resets");
    finish_run(1'b1);
  end

endmodule
