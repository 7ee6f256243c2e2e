`timescale 1ns / 1ps

// Self-checking bench of Evaporite-ARE at its pins, one run per +test=NAME
module evaporite_tb;

  localparam int LANES = 8;
  localparam int RECORD_BEATS = 65536;
  localparam int REFERENCE_BEATS = 16384;
  localparam int BIN_LINES = 262144;
  localparam int RECORDS_MAX = 16384;

  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] RECORDS = 8'h03;
  localparam logic [7:0] NO_REFERENCE = 8'h04;
  localparam logic [7:0] FORMAT_ERRORS = 8'h05;
  localparam logic [7:0] WINDOWS = 8'h06;
  localparam logic [7:0] LOAD_ERRORS = 8'h07;
  localparam logic [7:0] FIRST_BIN = 8'h08;
  localparam logic [7:0] FLUSH_MAX = 8'h09;
  localparam logic [7:0] SCRATCH = 8'h0A;

  localparam logic [31:0] BLOCK_ID = 32'h4556_0001;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;
  localparam logic [1:0] NOT_VALID = 2'd2;
  localparam logic [1:0] CORE_RESET = 2'd3;
  localparam logic [1:0] READ = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;

  localparam int FIRST_BIN_CYCLES = 6;
  localparam int RECORD_GAP = 8;
  localparam int MIN_BINS_PER_CYCLE_X1000 = 7500;
  localparam int CONTEXT_CLEAR_CYCLES = 128;
  localparam int SHADOW_SETTLE = 120;
  localparam int RECORD_SETTLE = 70;
  localparam int NOT_VALID_GRACE = 170;
  localparam int QUIET_LIMIT = 5000;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clock_stop = 1'b0;
  real  period_ns = 1.176;
  real  clock_scale = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns * clock_scale / 2.0);
      if (clk || !clock_stop)
        clk = !clk;
    end
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = !ring_clk;
  end

  // design ports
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
  logic [15:0]  scan_out;

  evaporite dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_tdata      (rec_tdata),
    .rec_tkeep      (rec_tkeep),
    .rec_tlast      (rec_tlast),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .ref_tdata      (ref_tdata),
    .ref_tlast      (ref_tlast),
    .ref_tvalid     (ref_tvalid),
    .ref_tready     (ref_tready),
    .cod_tdata      (cod_tdata),
    .cod_tkeep      (cod_tkeep),
    .cod_tid        (cod_tid),
    .cod_tlast      (cod_tlast),
    .cod_tvalid     (cod_tvalid),
    .cod_tready     (cod_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // reset models
  logic core_port_reset;
  logic core_logic_reset;
  int   core_cycles_running;
  logic ring_port_reset;
  logic ring_logic_reset;
  logic ring_port_runs;
  logic ring_port_runs_next;
  int   ring_cycles_running;

  reset_monitor u_core_reset (
    .clock          (clk),
    .reset_n        (rst_n),
    .port_reset     (core_port_reset),
    .logic_reset    (core_logic_reset),
    .port_runs      (),
    .port_runs_next (),
    .cycles_running (core_cycles_running)
  );

  reset_monitor u_ring_reset (
    .clock          (ring_clk),
    .reset_n        (ring_rst_n),
    .port_reset     (ring_port_reset),
    .logic_reset    (ring_logic_reset),
    .port_runs      (ring_port_runs),
    .port_runs_next (ring_port_runs_next),
    .cycles_running (ring_cycles_running)
  );

  // stream sources
  logic         check_enable = 1'b0;
  logic         stream_restart = 1'b0;
  logic         streams_on = 1'b0;
  int           record_limit = 0;
  int           record_gap = 0;
  int           reference_gap = 0;
  int           stall_mode = 0;
  logic [7:0]   lane_mask = 8'hFF;
  logic [147:0] record_beat;
  logic [67:0]  reference_beat;

  stream_source #(.WIDTH(148), .DEPTH(RECORD_BEATS)) u_records (
    .clock       (clk),
    .restart     (stream_restart),
    .active      (streams_on && !core_port_reset),
    .limit       (record_limit),
    .gap_percent (record_gap),
    .tvalid      (rec_tvalid),
    .beat        (record_beat),
    .tready      (rec_tready),
    .moved       ()
  );

  assign rec_tdata = record_beat[127:0];
  assign rec_tkeep = record_beat[143:128];
  assign rec_tlast = record_beat[144];

  stream_source #(.WIDTH(68), .DEPTH(REFERENCE_BEATS)) u_reference (
    .clock       (clk),
    .restart     (stream_restart),
    .active      (streams_on && !core_port_reset),
    .limit       (REFERENCE_BEATS),
    .gap_percent (reference_gap),
    .tvalid      (ref_tvalid),
    .beat        (reference_beat),
    .tready      (ref_tready),
    .moved       ()
  );

  assign ref_tdata = reference_beat[63:0];
  assign ref_tlast = reference_beat[64];

  // coded output and ring
  int cycle = 0;

  stream_sink #(.LANES(LANES), .BIN_DEPTH(BIN_LINES), .RECORD_DEPTH(RECORDS_MAX)) u_sink (
    .clock        (clk),
    .cycle        (cycle),
    .check_enable (check_enable),
    .reset_exempt (core_port_reset),
    .stall_mode   (stall_mode),
    .lane_mask    (lane_mask),
    .cod_tdata    (cod_tdata),
    .cod_tkeep    (cod_tkeep),
    .cod_tid      (cod_tid),
    .cod_tlast    (cod_tlast),
    .cod_tvalid   (cod_tvalid),
    .cod_tready   (cod_tready)
  );

  ring_master u_ring (
    .ring_clock     (ring_clk),
    .ring_reset_n   (ring_rst_n),
    .port_reset     (ring_port_reset),
    .port_runs      (ring_port_runs),
    .port_runs_next (ring_port_runs_next),
    .check_enable   (check_enable),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data)
  );

  // failures
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_sink.errors + u_ring.errors;
  endfunction

  // case data
  string       test_name = "workload";
  string       case_folder = "";
  logic [31:0] summary [16];
  int          record_start [RECORDS_MAX + 1];
  int          records = 0;
  int          record_beats = 0;
  int          reference_beats = 0;
  int          budget_cycles = 200000;

  function automatic string load_case(input string folder);
    string message;
    int file;
    int ends;
    int bin_total;
    int no_reference;
    int format_errors;
    int loads;

    file = $fopen({folder, "/summary.hex"}, "r");
    if (file == 0)
      return {folder, "/summary.hex: cannot open"};
    $fclose(file);
    for (int i = 0; i < 16; i++)
      summary[i] = '1;
    $readmemh({folder, "/summary.hex"}, summary);
    for (int i = 0; i < 12; i++)
      if (summary[i] == '1)
        return $sformatf("%s/summary.hex: word %0d missing", folder, i);
    for (int i = 12; i < 16; i++)
      if (summary[i] != 32'd0)
        return $sformatf("%s/summary.hex: word %0d is not zero", folder, i);

    records = summary[3];
    record_beats = summary[0];
    reference_beats = summary[1];
    if (records > RECORDS_MAX)
      return $sformatf("%s: %0d records, bench holds at most %0d", folder, records, RECORDS_MAX);

    message = u_records.load({folder, "/records.hex"}, record_beats);
    if (message != "")
      return message;
    message = u_reference.load({folder, "/reference.hex"}, reference_beats);
    if (message != "")
      return message;
    if (summary[9][31:8] != 24'd0 || summary[9][7:0] == 8'd0)
      return $sformatf("%s: lane mask %h", folder, summary[9]);
    message = u_sink.load(folder, records, summary[2], summary[9][7:0]);
    if (message != "")
      return {folder, ": ", message};

    // record boundaries of the input stream
    ends = 0;
    record_start[0] = 0;
    for (int i = 0; i < record_beats; i++)
      if (u_records.word(i)[144]) begin
        ends++;
        if (ends <= RECORDS_MAX)
          record_start[ends] = i + 1;
      end
    if (ends != records)
      return $sformatf("%s: records.hex holds %0d records, summary says %0d", folder, ends, records);
    if (records > 0 && !u_records.word(record_beats - 1)[144])
      return $sformatf("%s: records.hex does not end with tlast", folder);

    // totals of the case against its summary
    bin_total = 0;
    no_reference = 0;
    format_errors = 0;
    for (int k = 0; k < records; k++) begin
      bin_total += u_sink.bin_count[k];
      no_reference += u_sink.headers[k][24];
      format_errors += u_sink.headers[k][25];
    end
    if (bin_total != summary[4])
      return $sformatf("%s: bins add up to %0d, summary says %0d", folder, bin_total, summary[4]);
    if (records > 0 && u_sink.largest_bytes != summary[8])
      return $sformatf("%s: largest record is %0d bytes under round robin, summary says %0d",
                       folder, u_sink.largest_bytes, summary[8]);
    // Records whose base beats end early or late count as format errors but
    // are coded in full, without the flag.
    if (no_reference != summary[5] || format_errors > summary[6])
      return $sformatf("%s: headers flag %0d no-reference and %0d format errors, summary says %0d and %0d",
                       folder, no_reference, format_errors, summary[5], summary[6]);
    loads = 0;
    for (int i = 0; i < reference_beats; i++)
      loads += u_reference.word(i)[64];
    if (loads != summary[10])
      return $sformatf("%s: reference.hex holds %0d loads, summary says %0d", folder, loads, summary[10]);

    lane_mask = summary[9][7:0];
    budget_cycles += 2 * summary[4] + 40 * records + 4 * (record_beats + reference_beats)
                     + (test_name == "latency_offsets" ? 8000 * records : 0);
    return "";
  endfunction

  // pin activity in the core domain
  int records_seen = 0;
  int loads_seen = 0;
  int record_index = 0;
  int header_cycle [RECORDS_MAX];
  int activity = 0;
  logic rec_ready_seen = 1'b0;
  logic ref_ready_seen = 1'b0;
  int   port_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (stream_restart) begin
      record_index <= 0;
      records_seen <= 0;
      loads_seen <= 0;
    end else begin
      if (rec_tvalid && rec_tready) begin
        if (records_seen < records && record_index == record_start[records_seen]) begin
          header_cycle[records_seen] <= cycle;
          records_seen <= records_seen + 1;
        end
        record_index <= record_index + 1;
      end
      if (ref_tvalid && ref_tready && ref_tlast)
        loads_seen <= loads_seen + 1;
    end

    if ((rec_tvalid && rec_tready) || (ref_tvalid && ref_tready) || (cod_tvalid && cod_tready))
      activity <= activity + 1;
  end

  // Port rules around a core reset. The synchronizer is taken as exact. The
  // pin passes two synchronizing and two delay stages, the logic is reset by
  // the third and the port registers by the second to fourth.
  always @(posedge clk) begin
    port_cycles <= core_port_reset ? 0 : port_cycles + 1;
    if (core_logic_reset) begin
      rec_ready_seen <= 1'b0;
      ref_ready_seen <= 1'b0;
    end else begin
      if (rec_tready)
        rec_ready_seen <= 1'b1;
      if (ref_tready)
        ref_ready_seen <= 1'b1;
    end

    if (check_enable) begin
      if (core_port_reset && rec_tready)
        fail("rec_tready high while the core port is in reset");
      if (core_port_reset && ref_tready)
        fail("ref_tready high while the core port is in reset");
      if (core_port_reset && cod_tvalid)
        fail("cod_tvalid high while the core port is in reset");
      if (rec_tready && core_cycles_running < CONTEXT_CLEAR_CYCLES)
        fail($sformatf("rec_tready high %0d cycles after the core left reset, too early to have cleared the contexts",
                       core_cycles_running));
      if (!core_port_reset && port_cycles == 3 && !ref_ready_seen && !ref_tready)
        fail("ref_tready still low three cycles after the core port left reset");
      if (!core_logic_reset && core_cycles_running == CONTEXT_CLEAR_CYCLES + 32 && !rec_ready_seen && !rec_tready)
        fail("rec_tready still low 160 cycles after the core left reset");
    end
  end

  always @(posedge ring_clk)
    if (check_enable && ring_port_reset && ring_out_valid)
      fail("ring_out_valid high while the ring port is in reset");

  // watchdog and end of run
  int  quiet = 0;
  int  last_progress = 0;
  bit  finished = 1'b0;

  task automatic finish_run(input bit all_checked);
    if (finished)
      return;
    finished = 1'b1;
    $display("coded beats: %0d received, %0d cycles with a beat held by cod_tready", u_sink.received, u_sink.held);
    if (all_checked)
      $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0 && all_checked)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in run %s", total_errors(), test_name);
    $finish;
  endtask

  task automatic abort(input string message);
    fail(message);
    finish_run(1'b0);
  endtask

  always @(posedge ring_clk) begin
    automatic int progress = activity + u_ring.frames_out + u_ring.bits_in;
    if (progress != last_progress) begin
      last_progress = progress;
      quiet = 0;
    end else begin
      quiet++;
    end
    if (check_enable && quiet > QUIET_LIMIT)
      abort($sformatf("watchdog: nothing moved on any port for %0d ring cycles", quiet));
    if (cycle > budget_cycles)
      abort($sformatf("watchdog: run %s took more than its budget of %0d cycles", test_name, budget_cycles));
    if (total_errors() > 50)
      abort("too many failures, run stopped");
  end

  // register access over the ring
  int reset_release_ring_cycle = 0;
  logic [31:0] scratch_value = 32'd0;

  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value);
    logic [47:0] reply;
    u_ring.request(kind, 6'd0, address, data, reply);
    status = reply[45:44];
    value = reply[31:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(WRITE, address, data, status, value);
    if (status != OK)
      fail($sformatf("write of %h to register %h answered with status %0d", data, address, status));
    repeat (8)
      @(posedge ring_clk);
  endtask

  function automatic int lowest_lane();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane])
        return lane;
    return -1;
  endfunction

  // F of the flush bound, with M the largest record predicted so far
  function automatic int flush_bound();
    return 10 + LANES * (4 + (u_sink.largest_bytes + 15) / 16);
  endfunction

  function automatic bit in_grace();
    return u_ring.ring_cycle - reset_release_ring_cycle <= NOT_VALID_GRACE;
  endfunction

  // A settled read answers OK with the value given, or NOT_VALID (data 0) just
  // after a reset.
  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [1:0]  status;
    logic [31:0] value;
    ring_access(READ, address, 32'd0, status, value);
    if (status == NOT_VALID && in_grace() && address != ID)
      return;
    if (status != OK)
      fail($sformatf("read of %s answered with status %0d", name, status));
    else if (value != want)
      fail($sformatf("%s reads %h, expected %h", name, value, want));
  endtask

  // While coding goes on, each value read must lie between what the pins had
  // shown when the lower bounds were taken and what they show now.
  int records_floor = 0;
  int loads_floor = 0;

  function automatic void judge_live(input logic [7:0] address, input logic [1:0] status,
                                     input logic [31:0] value, input bit allow_not_valid);
    if (address == ID) begin
      if (status != OK || value != BLOCK_ID)
        fail($sformatf("ID read answered status %0d, %h", status, value));
      return;
    end
    if (status == NOT_VALID && allow_not_valid) begin
      if (value != 32'd0)
        fail($sformatf("NOT_VALID answer for register %h carries data %h", address, value));
      return;
    end
    if (status != OK) begin
      fail($sformatf("read of register %h answered with status %0d", address, status));
      return;
    end
    case (address)
      CONTROL:
        if (value != {24'd0, lane_mask})
          fail($sformatf("CONTROL reads %h, expected %h", value, lane_mask));
      STATUS:
        if (value[31:13] != 19'd0 || !value[12])
          fail($sformatf("STATUS reads %h: contexts not shown cleared or reserved bits set", value));
      RECORDS:
        if (value < records_floor || value > records_seen)
          fail($sformatf("RECORDS reads %0d, pins show %0d to %0d", value, records_floor, records_seen));
      NO_REFERENCE:
        if (value > summary[5])
          fail($sformatf("NO_REFERENCE reads %0d, above the case's %0d", value, summary[5]));
      FORMAT_ERRORS:
        if (value > summary[6])
          fail($sformatf("FORMAT_ERRORS reads %0d, above the case's %0d", value, summary[6]));
      WINDOWS:
        if (value[31:24] < loads_floor[7:0] || value[31:24] > loads_seen[7:0]
            || (value[31:24] != 8'd0 && value[7:0] != value[31:24] - 8'd1))
          fail($sformatf("WINDOWS reads %h, pins show %0d to %0d loads", value, loads_floor, loads_seen));
      LOAD_ERRORS:
        if (value > summary[7])
          fail($sformatf("LOAD_ERRORS reads %0d, above the case's %0d", value, summary[7]));
      FLUSH_MAX:
        if (stall_mode == 0 && value > flush_bound())
          fail($sformatf("FLUSH_MAX reads %0d, above the bound %0d", value, flush_bound()));
      SCRATCH:
        if (value != scratch_value)
          fail($sformatf("SCRATCH reads %h, expected %h", value, scratch_value));
      FIRST_BIN: ;
      default:
        if (value != 32'd0)
          fail($sformatf("unused register %h reads %h", address, value));
    endcase
  endfunction

  // Posts reads of the given registers back to back, then judges the answers.
  task automatic read_live(input logic [7:0] addresses [$], input bit allow_not_valid);
    int tags [$];
    int not_valid;
    logic [47:0] reply;
    foreach (addresses[i])
      tags.push_back(u_ring.post({READ, 6'd0, addresses[i], 32'd0}));
    not_valid = 0;
    foreach (tags[i]) begin
      u_ring.wait_reply(tags[i], reply);
      not_valid += reply[45:44] == NOT_VALID;
      judge_live(addresses[i], reply[45:44], reply[31:0], allow_not_valid);
    end
    $display("%0d of %0d register reads answered NOT_VALID", not_valid, addresses.size());
  endtask

  // run steps
  task automatic apply_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait (core_port_reset && ring_port_reset);
    check_enable = 1'b1;
    #60.0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    reset_release_ring_cycle = u_ring.ring_cycle;
  endtask

  task automatic wait_record_ready();
    while (!rec_tready)
      @(posedge clk);
  endtask

  task automatic restart_streams();
    @(posedge clk);
    stream_restart <= 1'b1;
    streams_on <= 1'b0;
    @(posedge clk);
    stream_restart <= 1'b0;
  endtask

  task automatic start_streams(input int limit);
    @(posedge clk);
    record_limit <= limit;
    streams_on <= 1'b1;
  endtask

  task automatic set_lane_mask();
    if (lane_mask != 8'hFF) begin
      write_register(CONTROL, {24'd0, lane_mask});
      repeat (SHADOW_SETTLE)
        @(posedge ring_clk);
      expect_register(CONTROL, {24'd0, lane_mask}, "CONTROL");
    end
  endtask

  function automatic bit case_done();
    return u_records.moved == record_beats && u_reference.moved == reference_beats && u_sink.complete();
  endfunction

  task automatic wait_case_done();
    while (!case_done())
      @(posedge clk);
  endtask

  task automatic read_many(input logic [7:0] addresses [$], output logic [47:0] replies [$]);
    int tags [$];
    logic [47:0] reply;
    replies.delete();
    foreach (addresses[i])
      tags.push_back(u_ring.post({READ, 6'd0, addresses[i], 32'd0}));
    foreach (tags[i]) begin
      u_ring.wait_reply(tags[i], reply);
      replies.push_back(reply);
    end
  endtask

  int flush_max = 0;

  // Only the count and N of WINDOWS follow from the case. The windows of the
  // banks depend on which bank each load took.
  function automatic void judge_final(input logic [7:0] address, input logic [1:0] status,
                                      input logic [31:0] value);
    logic [7:0] loads;
    if (status != OK) begin
      fail($sformatf("read of register %h answered with status %0d", address, status));
      return;
    end
    loads = summary[10][7:0];
    case (address)
      CONTROL:
        if (value != {24'd0, lane_mask})
          fail($sformatf("CONTROL reads %h, expected %h", value, lane_mask));
      STATUS:
        if (value[7:0] != 8'd0 || !value[12] || value[31:13] != 19'd0)
          fail($sformatf("STATUS reads %h at the end: expected no busy lane and contexts cleared", value));
      SCRATCH:
        if (value != scratch_value)
          fail($sformatf("SCRATCH reads %h, expected %h", value, scratch_value));
      RECORDS:
        if (value != records)
          fail($sformatf("RECORDS reads %0d, expected %0d", value, records));
      NO_REFERENCE:
        if (value != summary[5])
          fail($sformatf("NO_REFERENCE reads %0d, expected %0d", value, summary[5]));
      FORMAT_ERRORS:
        if (value != summary[6])
          fail($sformatf("FORMAT_ERRORS reads %0d, expected %0d", value, summary[6]));
      LOAD_ERRORS:
        if (value != summary[7])
          fail($sformatf("LOAD_ERRORS reads %0d, expected %0d", value, summary[7]));
      WINDOWS:
        if (value[31:24] != loads || (loads != 8'd0 && value[7:0] != loads - 8'd1))
          fail($sformatf("WINDOWS reads %h, expected count %0d and newest %0d", value, loads, loads - 8'd1));
      FLUSH_MAX: begin
        flush_max = value;
        if (value == 32'd0 || value > flush_bound())
          fail($sformatf("FLUSH_MAX reads %0d, expected 1 to %0d", value, flush_bound()));
      end
      default:
        fail($sformatf("no final value known for register %h", address));
    endcase
  endfunction

  // After the last beat, counters reach their shadows within 100 ring cycles.
  task automatic check_statistics(input bit counters);
    logic [7:0]  addresses [$];
    logic [47:0] replies [$];
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    addresses = '{CONTROL, STATUS, SCRATCH};
    if (stall_mode == 0 && records > 0)
      addresses.push_back(FLUSH_MAX);
    if (counters) begin
      addresses.push_back(RECORDS);
      addresses.push_back(NO_REFERENCE);
      addresses.push_back(FORMAT_ERRORS);
      addresses.push_back(LOAD_ERRORS);
      addresses.push_back(WINDOWS);
    end
    read_many(addresses, replies);
    foreach (addresses[i])
      judge_final(addresses[i], replies[i][45:44], replies[i][31:0]);
  endtask

  task automatic wait_record_done(input int k);
    while (u_sink.record_done_cycle[k] < 0)
      @(posedge clk);
  endtask

  // Reads registers once the shadows have followed the last record, all
  // answered OK.
  task automatic read_settled(input logic [7:0] addresses [$], input string what,
                              output logic [31:0] values [$]);
    logic [47:0] replies [$];
    repeat (RECORD_SETTLE)
      @(posedge ring_clk);
    read_many(addresses, replies);
    values.delete();
    foreach (replies[i]) begin
      values.push_back(replies[i][31:0]);
      if (replies[i][45:44] != OK)
        fail($sformatf("%s: read of register %h answered with status %0d", what, addresses[i], replies[i][45:44]));
    end
  endtask

  // Records built by the bench. Each is one M operation, and its bins are
  // found here from the words of its window, as the case generator would.
  localparam int MATCH_BIN = 0;
  localparam int SUB_HIGH_BIN = 1;
  localparam int SUB_LOW_BIN = 2;
  localparam int KIND_BIN = 3;
  localparam int LENGTH_BIN = 4;
  localparam logic [3:0] BASE_N = 4'd15;

  typedef logic [63:0] window_t [256];
  typedef logic [3:0] base_queue_t [$];
  typedef logic [15:0] line_queue_t [$];

  function automatic int reference_base(input window_t words, input int position);
    return position < 8192 ? int'(words[position / 32][2 * (position % 32) +: 2]) : 0;
  endfunction

  function automatic logic [7:0] context_index(input window_t words, input int reference_position,
                                               input int previous, input int read_position);
    int band;
    band = read_position / 64 > 3 ? 3 : read_position / 64;
    return {2'(reference_base(words, reference_position)), 2'(previous),
            2'(reference_base(words, reference_position + 1)), 2'(band)};
  endfunction

  function automatic logic [15:0] context_bin(input int kind, input bit value, input logic [7:0] index);
    return {2'b01, value, 3'(kind), 2'b00, index};
  endfunction

  function automatic logic [15:0] bypass_bin(input bit value);
    return {2'b00, value, 13'd0};
  endfunction

  function automatic line_queue_t match_bins(input window_t words, input int position, input base_queue_t bases);
    line_queue_t lines;
    logic [7:0] index;
    int length;
    int reference;
    int base_index;
    int previous;
    int symbol;

    // kind and length
    length = bases.size();
    index = context_index(words, position, 0, 0);
    lines.push_back(context_bin(KIND_BIN, 1'b0, index));
    for (int i = 0; i < 4; i++) begin
      lines.push_back(context_bin(LENGTH_BIN, length - 1 > i, index));
      if (length - 1 <= i)
        break;
    end
    if (length >= 5)
      for (int b = 11; b >= 0; b--)
        lines.push_back(bypass_bin(((length - 5) >> b) % 2 == 1));

    // bases
    previous = 0;
    for (int i = 0; i < length; i++) begin
      index = context_index(words, position + i, previous, i);
      reference = reference_base(words, position + i);
      case (bases[i])
        4'd1: base_index = 0;
        4'd2: base_index = 1;
        4'd4: base_index = 2;
        4'd8: base_index = 3;
        default: base_index = -1;
      endcase
      lines.push_back(context_bin(MATCH_BIN, base_index == reference, index));
      if (base_index != reference) begin
        symbol = base_index < 0 ? 3 : (base_index - reference + 4) % 4 - 1;
        lines.push_back(context_bin(SUB_HIGH_BIN, symbol >= 2, index));
        lines.push_back(context_bin(SUB_LOW_BIN, symbol % 2 == 1, index));
        if (symbol == 3)
          for (int b = 3; b >= 0; b--)
            lines.push_back(bypass_bin(bases[i][b]));
      end
      previous = base_index < 0 ? 0 : base_index;
    end
    return lines;
  endfunction

  function automatic base_queue_t matching_bases(input window_t words, input int position, input int length);
    base_queue_t bases;
    for (int i = 0; i < length; i++)
      bases.push_back(4'd1 << reference_base(words, position + i));
    return bases;
  endfunction

  function automatic base_queue_t unknown_bases(input int length);
    base_queue_t bases;
    for (int i = 0; i < length; i++)
      bases.push_back(BASE_N);
    return bases;
  endfunction

  // the window of a case's reference whose load starts at the given beat
  function automatic window_t case_window(input int first);
    window_t words;
    for (int j = 0; j < 256; j++)
      words[j] = first + j < reference_beats ? u_reference.word(first + j)[63:0] : 64'd0;
    return words;
  endfunction

  function automatic window_t pattern_window(input int load);
    window_t words;
    for (int j = 0; j < 256; j++)
      words[j] = {32'(load) * 32'h9E37_79B9 ^ 32'(j) * 32'h85EB_CA6B,
                  32'(j) * 32'hC2B2_AE35 + 32'(load + 1) * 32'h27D4_EB2F};
    return words;
  endfunction

  function automatic bit same_lines(input line_queue_t a, input line_queue_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Appends a record to the record stream, and its coded header and bins to
  // the sink, numbered after the records before it.
  task automatic add_match_record(input logic [7:0] window, input int position, input base_queue_t bases,
                                  input window_t words);
    logic [127:0] data;
    string message;
    int beats;

    beats = 1 + (bases.size() + 31) / 32;
    if (u_records.count + beats > RECORD_BEATS || records >= RECORDS_MAX) begin
      abort("the record stream is full");
      return;
    end
    data = '0;
    data[7:0] = window;
    data[11:8] = 4'd1;
    data[31:16] = 16'(position);
    data[47:32] = 16'(bases.size());
    data[79:64] = {12'(bases.size()), 4'd0};
    for (int beat = 0; beat < beats; beat++) begin
      if (beat > 0) begin
        data = '0;
        for (int i = 0; i < 32 && 32 * (beat - 1) + i < bases.size(); i++)
          data[4 * i +: 4] = bases[32 * (beat - 1) + i];
      end
      u_records.memory[u_records.count] = {3'b000, beat == beats - 1, 16'hFFFF, data};
      u_records.count++;
    end

    message = u_sink.add_record({16'(bases.size()), 16'(position), 8'h10, window, 16'(records)},
                                match_bins(words, position, bases));
    if (message != "") begin
      abort(message);
      return;
    end
    records++;
    record_start[records] = u_records.count;
    record_beats = u_records.count;
  endtask

  // Appends a load of the first beats of a window to the reference stream.
  task automatic add_load(input window_t words, input int beats);
    if (u_reference.count + beats > REFERENCE_BEATS) begin
      abort("the reference stream is full");
      return;
    end
    for (int j = 0; j < beats; j++) begin
      u_reference.memory[u_reference.count] = {3'b000, j == beats - 1, words[j]};
      u_reference.count++;
    end
    reference_beats = u_reference.count;
  endtask

  // lets every record built so far go
  task automatic release_records();
    @(posedge clk);
    record_limit <= record_start[records];
  endtask

  task automatic run_case();
    set_lane_mask();
    start_streams(RECORD_BEATS);
    wait_case_done();
    check_statistics(1'b1);
  endtask

  // Window numbers wrap at 256, so a ready bank that N has moved 128 or more
  // loads past must be drained, and a later record that names its number must
  // wait for the next load of that number. After the case, a fresh core loads
  // window 0 in full and keeps it ready while records for windows 128 and 255
  // drain the other bank and N moves on through short loads. A record for
  // window 0 sent while N is 255 must then wait for the 257th load, whose
  // words differ from those of the first.
  localparam int WRAP_LOADS = 257;
  localparam int WRAP_HOLD = 300;
  localparam int WRAP_BASES = 40;

  task automatic run_windows();
    run_case();
    if (!finished)
      window_wrap();
  endtask

  task automatic window_wrap();
    window_t first_words;
    window_t last_words;
    int held;
    int load_end;

    // a fresh core with empty streams
    restart_streams();
    rst_n = 1'b0;
    wait (core_port_reset);
    #60.0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reset_release_ring_cycle = u_ring.ring_cycle;
    u_sink.clear_records();
    records = 0;
    record_start[0] = 0;
    u_records.count = 0;
    u_reference.count = 0;
    record_beats = 0;
    reference_beats = 0;
    budget_cycles = cycle + 30000;
    wait_record_ready();
    start_streams(0);

    // window 0 in full and a record for it, window 1 short
    first_words = pattern_window(0);
    add_load(first_words, 256);
    add_load(pattern_window(1), 2);
    add_match_record(8'd0, 0, matching_bases(first_words, 0, WRAP_BASES), first_words);
    release_records();
    wait_case_done();

    // records for windows 128 and 255, each sent before its window is loaded
    for (int step = 0; step < 2; step++) begin
      automatic int newest = step == 0 ? 128 : 255;
      automatic window_t words = pattern_window(newest);
      if (finished)
        return;
      add_match_record(8'(newest), 0, matching_bases(words, 0, WRAP_BASES), words);
      release_records();
      while (records_seen < records)
        @(posedge clk);
      repeat (20)
        @(posedge clk);
      for (int load = loads_seen; load < newest; load++)
        add_load(pattern_window(load), 1);
      add_load(words, 4);
      wait_case_done();
    end

    // a record for window 0 while N is 255, then the 257th load
    last_words = pattern_window(WRAP_LOADS - 1);
    if (same_lines(match_bins(first_words, 0, matching_bases(last_words, 0, WRAP_BASES)),
                   match_bins(last_words, 0, matching_bases(last_words, 0, WRAP_BASES)))) begin
      abort("windows: the first and the 257th load give the same bins");
      return;
    end
    held = records;
    add_match_record(8'd0, 0, matching_bases(last_words, 0, WRAP_BASES), last_words);
    release_records();
    while (records_seen < records)
      @(posedge clk);
    repeat (WRAP_HOLD)
      @(posedge clk);
    add_load(last_words, 4);
    while (loads_seen < WRAP_LOADS)
      @(posedge clk);
    load_end = cycle;
    wait_case_done();

    $display("record %0d for window 0, accepted at cycle %0d while N was 255: first beat at cycle %0d, flags %h; the 257th load ended at cycle %0d",
             held, header_cycle[held], u_sink.record_first_cycle[held], u_sink.record_flags[held], load_end);
    if (u_sink.record_first_cycle[held] <= load_end)
      fail($sformatf("record %0d for window 0, accepted while N was 255, came out at cycle %0d before the 257th load (window 0 again) ended at cycle %0d, so it did not wait for that load",
                     held, u_sink.record_first_cycle[held], load_end));
    if (u_sink.record_flags[held][0])
      fail($sformatf("record %0d for window 0, accepted while N was 255, carries the no-reference flag", held));
  endtask

  // The output is stalled ahead of every long run, and the case has at least one.
  task automatic run_carry();
    run_case();
    $display("%0d stalls ahead of long runs", u_sink.run_stalls);
    if (u_sink.run_stalls == 0)
      fail("carry: no packet had a run long enough to stall the output for");
  endtask

  task automatic run_workload();
    int span;
    int rate;
    run_case();
    span = u_sink.last_cycle - header_cycle[0];
    if (records == 0 || span <= 0) begin
      fail("workload: no span to measure");
      return;
    end
    rate = (summary[4] * 1000 + span / 2) / span;
    $display("workload: %0d bins in %0d cycles", summary[4], span);
    $display("FIGURE bins_per_cycle %0d.%03d", rate / 1000, rate % 1000);
    if (rate < MIN_BINS_PER_CYCLE_X1000)
      fail($sformatf("workload codes %0d.%03d bins per cycle, below 7.5", rate / 1000, rate % 1000));
  endtask

  // Lanes for latency_offsets: record k goes to the k-th enabled lane in turn,
  // with that lane alone enabled, so that every lane starts records from idle.
  function automatic logic [7:0] offset_lanes(input int k);
    int enabled [$];
    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane])
        enabled.push_back(lane);
    return 8'd1 << enabled[k % enabled.size()];
  endfunction

  // Statistics after a record: FLUSH_MAX, FIRST_BIN, RECORDS, NO_REFERENCE and
  // FORMAT_ERRORS. A read is answered as its frame ends, 48 cycles after it is
  // posted, so after 70 cycles every shadow has had over 100 cycles to follow.
  // FLUSH_MAX changed last and goes first. The CONTROL write for the next
  // record, when there is one, follows the reads on the ring.
  task automatic read_record_statistics(input int k, input bit write_control, input logic [31:0] control,
                                        output logic [31:0] values [5]);
    logic [7:0] addresses [5];
    logic [47:0] reply;
    int tags [$];
    addresses = '{FLUSH_MAX, FIRST_BIN, RECORDS, NO_REFERENCE, FORMAT_ERRORS};
    repeat (RECORD_SETTLE)
      @(posedge ring_clk);
    foreach (addresses[i])
      tags.push_back(u_ring.post({READ, 6'd0, addresses[i], 32'd0}));
    if (write_control)
      tags.push_back(u_ring.post({WRITE, 6'd0, CONTROL, control}));
    foreach (addresses[i]) begin
      u_ring.wait_reply(tags[i], reply);
      values[i] = reply[31:0];
      if (reply[45:44] != OK)
        fail($sformatf("record %0d: read of register %h answered with status %0d", k, addresses[i], reply[45:44]));
    end
    if (write_control) begin
      u_ring.wait_reply(tags[5], reply);
      if (reply[45:44] != OK)
        fail($sformatf("write of CONTROL with %h answered with status %0d", control, reply[45:44]));
      repeat (8)
        @(posedge ring_clk);
    end
  endtask

  // Records 2p and 2p + 1 go back to back to the p-th lane in turn, with
  // cod_tready held low until both have ended. The second ends while the first
  // is measured, so it is not measured, and FLUSH_MAX is the first one's
  // latency alone. The first is coded from an idle lane and is never stopped,
  // because both records fit in the output path, so its end step follows
  // from its header.
  task automatic send_overlapping_pair(input int pair, inout int no_reference, inout int format_errors);
    logic [31:0] values [5];
    int first;
    int hold_end;
    int end_step;
    logic [7:0] lanes;

    first = 2 * pair;
    lanes = offset_lanes(pair);
    stall_mode = 4;
    @(posedge clk);
    record_limit <= record_start[first + 2];
    while (records_seen < first + 2)
      @(posedge clk);
    end_step = header_cycle[first] + FIRST_BIN_CYCLES + u_sink.bin_count[first];
    hold_end = end_step + RECORD_GAP + u_sink.bin_count[first + 1] + 40;
    while (cycle < hold_end)
      @(posedge clk);
    stall_mode = 0;
    while (u_sink.record_done_cycle[first + 1] < 0)
      @(posedge clk);

    read_record_statistics(first, 1'b1, {23'd0, 1'b1, offset_lanes(pair + 1)}, values);
    $display("records %0d and %0d on lane %0d with the output held until cycle %0d: FLUSH_MAX %0d",
             first, first + 1, u_sink.record_lane[first], hold_end, values[0]);
    if (u_sink.record_lane[first] != u_sink.record_lane[first + 1] || !lanes[u_sink.record_lane[first]])
      fail($sformatf("records %0d and %0d came out on lanes %0d and %0d with only lanes %b enabled",
                     first, first + 1, u_sink.record_lane[first], u_sink.record_lane[first + 1], lanes));
    if (values[0] != u_sink.record_done_cycle[first] - end_step)
      fail($sformatf("FLUSH_MAX reads %0d after records %0d and %0d overlapped on one lane, the first flushed in %0d",
                     values[0], first, first + 1, u_sink.record_done_cycle[first] - end_step));
    if (values[2] != 32'd2)
      fail($sformatf("RECORDS reads %0d after a clear and records %0d and %0d", values[2], first, first + 1));
    no_reference += values[3];
    format_errors += values[4];
  endtask

  // One record at a time after the pairs, with the statistics cleared before
  // each. The pins and the registers must agree that last beat - header =
  // FIRST_BIN + bins + FLUSH_MAX. One record is held back so that its flush
  // spans core cycle 65,536, where the low half of the cycle count behind
  // FLUSH_MAX wraps.
  localparam int COUNTER_WRAP = 65536;
  localparam int WRAP_LEAD = 6;
  localparam int RECORD_SPACING = 8000;

  task automatic run_latency_offsets();
    int largest_first_bin;
    int no_reference;
    int format_errors;
    int measured;
    int pairs;
    int wrap_record;
    int wrap_header;
    int core_offset;
    int flush_start;
    int flush_end;
    logic [31:0] values [5];
    logic [31:0] first_bin;
    logic [31:0] flush;
    logic [7:0]  addresses [$];
    logic [47:0] replies [$];

    pairs = $countones(lane_mask);
    if (records <= 2 * pairs) begin
      abort($sformatf("latency_offsets: the case needs %0d pairs of records and at least one more", pairs));
      return;
    end
    set_lane_mask();
    start_streams(0);
    for (int wait_cycles = 0; u_reference.moved != reference_beats; wait_cycles++) begin
      if (wait_cycles == 20000) begin
        abort("latency_offsets: the reference did not load before the records; the case needs no more windows than banks");
        return;
      end
      @(posedge clk);
    end
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    addresses = '{LOAD_ERRORS, WINDOWS};
    read_many(addresses, replies);
    foreach (addresses[i])
      judge_final(addresses[i], replies[i][45:44], replies[i][31:0]);

    no_reference = 0;
    format_errors = 0;
    write_register(CONTROL, {23'd0, 1'b1, offset_lanes(0)});
    for (int pair = 0; pair < pairs; pair++)
      send_overlapping_pair(pair, no_reference, format_errors);

    largest_first_bin = 0;
    measured = 0;
    wrap_record = -1;
    for (int k = 2 * pairs; k < records; k++) begin
      @(posedge clk);
      if (wrap_record < 0 && u_sink.bin_count[k] != 0) begin
        wrap_header = COUNTER_WRAP - WRAP_LEAD - FIRST_BIN_CYCLES - u_sink.bin_count[k];
        if (core_cycles_running < wrap_header - 2 && core_cycles_running + RECORD_SPACING > wrap_header) begin
          while (core_cycles_running < wrap_header - 2)
            @(posedge clk);
          wrap_record = k;
        end
      end
      record_limit <= record_start[k+1];
      while (u_sink.record_done_cycle[k] < 0)
        @(posedge clk);

      read_record_statistics(k, k + 1 < records, {23'd0, 1'b1, offset_lanes(k + 1)}, values);
      flush = values[0];
      first_bin = values[1];
      if (values[2] != 32'd1)
        fail($sformatf("record %0d: RECORDS after a clear reads %0d, expected 1", k, values[2]));
      no_reference += values[3];
      format_errors += values[4];

      // the one enabled lane is idle when the record arrives
      if (u_sink.record_lane[k] < 0 || !offset_lanes(k)[u_sink.record_lane[k]])
        fail($sformatf("record %0d came out on lane %0d, not on the one enabled lane (mask %b)",
                       k, u_sink.record_lane[k], offset_lanes(k)));
      if (u_sink.bin_count[k] == 16'd0) begin
        $display("record %0d has no bins: latency not measured", k);
      end else begin
        measured++;
        if (first_bin > largest_first_bin)
          largest_first_bin = first_bin;
        if (first_bin != FIRST_BIN_CYCLES)
          fail($sformatf("record %0d (offset %0d): FIRST_BIN reads %0d, expected %0d",
                         k, u_records.word(record_start[k])[20:16], first_bin, FIRST_BIN_CYCLES));
        if (u_sink.record_done_cycle[k] - header_cycle[k] != first_bin + u_sink.bin_count[k] + flush)
          fail($sformatf("record %0d: header to last beat took %0d cycles, FIRST_BIN %0d + %0d bins + FLUSH_MAX %0d",
                         k, u_sink.record_done_cycle[k] - header_cycle[k], first_bin,
                         u_sink.bin_count[k], flush));
      end

      // the held-back record's flush, in core cycles since the reset
      if (k == wrap_record) begin
        core_offset = cycle - core_cycles_running;
        flush_start = header_cycle[k] - core_offset + FIRST_BIN_CYCLES + u_sink.bin_count[k];
        flush_end = u_sink.record_done_cycle[k] - core_offset;
        $display("record %0d flushes from core cycle %0d to %0d, FLUSH_MAX %0d", k, flush_start, flush_end, flush);
        if (flush_start >= COUNTER_WRAP || flush_end < COUNTER_WRAP)
          fail($sformatf("record %0d was held back to flush across core cycle %0d, but flushed from %0d to %0d",
                         k, COUNTER_WRAP, flush_start, flush_end));
      end
    end
    if (wrap_record < 0)
      fail($sformatf("latency_offsets: no record was held back to flush across core cycle %0d", COUNTER_WRAP));

    if (no_reference != summary[5] || format_errors != summary[6])
      fail($sformatf("NO_REFERENCE and FORMAT_ERRORS add up to %0d and %0d, expected %0d and %0d",
                     no_reference, format_errors, summary[5], summary[6]));
    if (measured == 0)
      fail("latency_offsets: no record with bins to measure");
    wait_case_done();
    write_register(CONTROL, {24'd0, lane_mask});
    check_statistics(1'b0);
    $display("FIGURE first_bin_cycles %0d", largest_first_bin);
    first_bin_behind_two();
  endtask

  // FIRST_BIN of a record that waits behind two others on one lane. Records
  // of 66 and 96 bins go back to back to lane 3 alone, and a short third one
  // follows while the lane holds both, so its first bin comes only after the
  // second record's bins. The first bin of the second record must not end the
  // third record's count. The clear before them makes the B1 rule (the largest
  // count since the clear) give the same value as the A0 rule (the latest
  // header).
  localparam int BEHIND_LANE = 3;

  task automatic first_bin_behind_two();
    window_t words;
    logic [31:0] values [$];
    int first;
    int accepted [3];
    int bin_counts [3];
    int low;
    int high;

    words = case_window(0);
    first = records;
    write_register(CONTROL, {23'd0, 1'b1, 8'd1 << BEHIND_LANE});
    add_match_record(8'd0, 1000, matching_bases(words, 1000, 49), words);
    add_match_record(8'd0, 2000, matching_bases(words, 2000, 79), words);
    add_match_record(8'd0, 3000, matching_bases(words, 3000, 20), words);
    if (finished)
      return;
    budget_cycles += 2000;
    release_records();
    wait_record_done(first + 2);
    read_settled('{FIRST_BIN}, "record behind two on one lane", values);
    write_register(CONTROL, {24'd0, lane_mask});

    for (int i = 0; i < 3; i++) begin
      accepted[i] = header_cycle[first + i];
      bin_counts[i] = u_sink.bin_count[first + i];
      if (u_sink.record_lane[first + i] != BEHIND_LANE)
        fail($sformatf("record %0d came out on lane %0d with lane %0d alone enabled",
                       first + i, u_sink.record_lane[first + i], BEHIND_LANE));
    end

    // The first record starts on an idle lane, each later one within the
    // record gap after the end step before it.
    low = accepted[0] + FIRST_BIN_CYCLES + bin_counts[0] + 1 + bin_counts[1] + 1 - accepted[2];
    high = accepted[0] + FIRST_BIN_CYCLES + bin_counts[0] - 1 + RECORD_GAP + bin_counts[1] - 1 + RECORD_GAP - accepted[2];
    $display("records %0d to %0d (%0d, %0d and %0d bins) accepted at cycles %0d, %0d and %0d on lane %0d: FIRST_BIN %0d, expected %0d to %0d",
             first, first + 2, bin_counts[0], bin_counts[1], bin_counts[2], accepted[0], accepted[1], accepted[2], BEHIND_LANE,
             values[0], low, high);
    if (accepted[1] - accepted[0] >= FIRST_BIN_CYCLES || accepted[2] - accepted[0] <= FIRST_BIN_CYCLES
        || accepted[2] >= accepted[0] + FIRST_BIN_CYCLES + bin_counts[0])
      fail($sformatf("records %0d to %0d were accepted at cycles %0d, %0d and %0d, not the second before the first one's first bin and the third between that and its end step",
                     first, first + 2, accepted[0], accepted[1], accepted[2]));
    else if (values[0] < low || values[0] > high)
      fail($sformatf("FIRST_BIN reads %0d for record %0d, which waited behind records %0d and %0d on lane %0d; its own first bin gives %0d to %0d",
                     values[0], first + 2, first, first + 1, BEHIND_LANE, low, high));
  endtask

  // Every record of this case outlasts the input of all eight, so each one is
  // dealt while the lanes before it still code and goes to the lowest idle
  // lane, record k to the k-th enabled lane.
  task automatic run_latency_flush();
    int enabled [$];
    int busy;
    logic [1:0]  status;
    logic [31:0] value;

    for (int lane = 0; lane < LANES; lane++)
      if (lane_mask[lane])
        enabled.push_back(lane);
    busy = records < enabled.size() ? records : enabled.size();
    set_lane_mask();
    start_streams(RECORD_BEATS);

    // Thirty cycles after the last header is accepted, every lane is in the
    // middle of its record. The core clock then runs 17 times slower while
    // STATUS is read, so that the shadow still shows all of them busy.
    // Latencies count cycles and do not change.
    while (records_seen < records)
      @(posedge clk);
    repeat (30)
      @(posedge clk);
    clock_scale = 17.0;
    repeat (250)
      @(posedge ring_clk);
    ring_access(READ, STATUS, 32'd0, status, value);
    clock_scale = 1.0;
    for (int k = 0; k < busy; k++)
      if (status != OK || !value[enabled[k]])
        fail($sformatf("STATUS reads %h (status %0d) while lane %0d codes record %0d",
                       value, status, enabled[k], k));

    wait_case_done();
    check_statistics(1'b1);
    for (int k = 0; k < busy; k++)
      if (u_sink.record_lane[k] != enabled[k])
        fail($sformatf("record %0d came out on lane %0d, not on the lowest idle lane %0d",
                       k, u_sink.record_lane[k], enabled[k]));
    $display("flush bound %0d cycles for records of up to %0d bytes", flush_bound(), u_sink.largest_bytes);
    $display("FIGURE flush_cycles %0d", flush_max);
    deal_after_full_lanes('{8, 8, 8, 8, 8, 8, 8, 8}, 1'b1);
    deal_after_full_lanes('{1, 3, 1, 3, 3, 3, 3, 1}, 1'b0);
  endtask

  // Dealing against FIFO room. Records A0 to A7 of unknown bases, with the
  // given number of base beats each, go back to back to the idle lanes 0 to 7,
  // and record X of one base beat follows in the cycle after A7's last beat,
  // while that beat can still be on its way into lane 7. X must go to the
  // lowest lane with the most free FIFO beats, counting lane 7's last beat as
  // taken, and that is lane 0 in both layouts used here. With every lane full,
  // X waits for lane 0 to free a beat, not for lane 7.
  localparam int DEAL_RECORD = LANES;

  task automatic deal_after_full_lanes(input int base_beats [LANES], input bit all_full);
    window_t words;
    logic [31:0] values [$];
    string layout;
    int first;
    int lane_end_step;
    int started;

    words = case_window(0);
    first = records;
    write_register(CONTROL, {23'd0, 1'b1, lane_mask});
    for (int lane = 0; lane < LANES; lane++)
      add_match_record(8'd0, 512 * lane, unknown_bases(32 * base_beats[lane]), words);
    add_match_record(8'd0, 5000, matching_bases(words, 5000, 20), words);
    if (finished)
      return;
    budget_cycles += 5000;
    release_records();
    wait_case_done();

    for (int lane = 0; lane < LANES; lane++)
      if (u_sink.record_lane[first + lane] != lane)
        fail($sformatf("record %0d came out on lane %0d, not on the lowest idle lane %0d",
                       first + lane, u_sink.record_lane[first + lane], lane));
    layout = "";
    foreach (base_beats[lane])
      layout = {layout, lane == 0 ? "" : ", ", $sformatf("%0d", base_beats[lane])};
    $display("record %0d after records of %s base beats on lanes 0 to 7: lane %0d, first beat at cycle %0d",
             first + DEAL_RECORD, layout, u_sink.record_lane[first + DEAL_RECORD],
             u_sink.record_first_cycle[first + DEAL_RECORD]);
    if (u_sink.record_lane[first + DEAL_RECORD] != 0)
      fail($sformatf("record %0d of one base beat came out on lane %0d after records of %s base beats, expected lane 0",
                     first + DEAL_RECORD, u_sink.record_lane[first + DEAL_RECORD], layout));

    // X is the latest header, and on B1 the only slow one since the clear, so
    // FIRST_BIN gives its first bin. That must follow A0's end step on lane 0
    // within the record gap.
    if (all_full) begin
      read_settled('{FIRST_BIN}, "record after full lanes", values);
      lane_end_step = header_cycle[first] + FIRST_BIN_CYCLES + u_sink.bin_count[first];
      started = header_cycle[first + DEAL_RECORD] + values[0];
      $display("record %0d: FIRST_BIN %0d, first bin at cycle %0d, record %0d's end step on lane 0 at cycle %0d",
               first + DEAL_RECORD, values[0], started, first, lane_end_step);
      if (started <= lane_end_step || started >= lane_end_step + RECORD_GAP)
        fail($sformatf("record %0d coded its first bin at cycle %0d (FIRST_BIN %0d), not within %0d cycles after record %0d's end step on lane 0 at cycle %0d",
                       first + DEAL_RECORD, started, values[0], RECORD_GAP - 1, first, lane_end_step));
    end
  endtask

  // A core reset in mid-traffic, with a record beat and a reference beat on
  // offer as rst_n falls. Phase 0 may stop anywhere, phase 1 must be whole.
  task automatic run_reset_core();
    int tags [$];
    logic [47:0] reply;
    string message;
    int hold_start;
    int last_load;

    // Two more loads of the last window follow the case's reference. They
    // take only free banks and carry numbers above every window that a record
    // names, so the outcome of the records stays the same, and the second
    // one waits for a bank and is still on offer when the reset comes.
    last_load = reference_beats - 1;
    while (last_load > 0 && !u_reference.word(last_load - 1)[64])
      last_load--;
    if (reference_beats == 0 || !u_reference.append_copy(last_load, reference_beats - last_load)
        || !u_reference.append_copy(last_load, reference_beats - last_load)) begin
      abort("reset_core: phase 0 reference cannot be extended");
      return;
    end

    start_streams(RECORD_BEATS);
    while (!(rec_tvalid && ref_tvalid && u_sink.delivered_count >= records / 3)) begin
      if (u_sink.complete()) begin
        fail("reset_core: phase 0 ended before both streams were on offer together");
        return;
      end
      @(posedge clk);
    end
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("core reset at cycle %0d: %0d of %0d records started on cod_*, %0d accepted",
             cycle, u_sink.delivered_count, records, records_seen);
    hold_start = u_ring.ring_cycle;

    // the ring answers for a core in reset
    repeat (6)
      @(posedge ring_clk);
    tags.push_back(u_ring.post({READ, 6'd0, RECORDS, 32'd0}));
    tags.push_back(u_ring.post({WRITE, 6'd0, SCRATCH, 32'hA5A5_0F0F}));
    tags.push_back(u_ring.post({READ, 6'd0, ID, 32'd0}));
    u_ring.wait_reply(tags[0], reply);
    if (reply[45:44] != CORE_RESET || reply[31:0] != 32'd0)
      fail($sformatf("read of RECORDS in a core reset answered %h", reply));
    u_ring.wait_reply(tags[1], reply);
    if (reply[45:44] != CORE_RESET)
      fail($sformatf("write of SCRATCH in a core reset answered %h", reply));
    u_ring.wait_reply(tags[2], reply);
    if (reply[45:44] != OK || reply[31:0] != BLOCK_ID)
      fail($sformatf("read of ID in a core reset answered %h", reply));

    // phase 1 is loaded while the ports are held in reset
    restart_streams();
    message = load_case("tests/cases/reset_core/phase1");
    if (message != "") begin
      abort(message);
      return;
    end
    while (u_ring.ring_cycle - hold_start < 200)
      @(posedge ring_clk);

    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reset_release_ring_cycle = u_ring.ring_cycle;
    streams_on <= 1'b1;
    record_limit <= RECORD_BEATS;

    // first ring cycle after the reset
    tags.delete();
    @(posedge ring_clk);
    tags.push_back(u_ring.post({READ, 6'd0, CONTROL, 32'd0}));
    tags.push_back(u_ring.post({READ, 6'd0, SCRATCH, 32'd0}));
    u_ring.wait_reply(tags[0], reply);
    if (!(reply[45:44] == NOT_VALID && reply[31:0] == 32'd0) && !(reply[45:44] == OK && reply[31:0] == 32'h0000_00FF))
      fail($sformatf("first read of CONTROL after the core reset answered %h", reply));
    u_ring.wait_reply(tags[1], reply);
    if (!(reply[45:44] inside {NOT_VALID, OK}) || reply[31:0] != 32'd0)
      fail($sformatf("first read of SCRATCH after the core reset answered %h", reply));

    wait_case_done();
    check_statistics(1'b1);
    open_write_reset();
  endtask

  // A SCRATCH write whose handshake is open when the core enters reset must be
  // dropped. The write goes in with clk held, so the core has not seen it. The
  // clock then runs at 40 ns, so that a reset of just over 40 ns takes the
  // logic for a single cycle and the core leaves reset before the ring, which
  // sees the reset a few ring cycles late, has withdrawn the request.
  localparam real OPEN_WRITE_SCALE = 34.0;
  localparam logic [31:0] OPEN_WRITE_DATA = 32'h6B6B_9494;

  task automatic open_write_reset();
    logic [47:0] reply;
    int tag;

    @(posedge clk);
    clock_stop = 1'b1;
    tag = u_ring.post({WRITE, 6'd0, SCRATCH, OPEN_WRITE_DATA});
    u_ring.wait_reply(tag, reply);
    if (reply[45:44] != OK)
      fail($sformatf("write of SCRATCH with clk held answered %h", reply));

    rst_n = 1'b0;
    #5.0;
    clock_scale = OPEN_WRITE_SCALE;
    clock_stop = 1'b0;
    @(posedge clk);
    #36.0;
    rst_n = 1'b1;
    reset_release_ring_cycle = u_ring.ring_cycle;
    $display("core reset of one slow cycle at cycle %0d with a SCRATCH write open", cycle);
    repeat (12)
      @(posedge clk);
    clock_scale = 1.0;

    scratch_value = 32'd0;
    wait_record_ready();
    while (in_grace())
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH after a core reset that met an open write");
    expect_register(CONTROL, 32'h0000_00FF, "CONTROL after a core reset that met an open write");
    write_register(SCRATCH, ~OPEN_WRITE_DATA);
    scratch_value = ~OPEN_WRITE_DATA;
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH written after that reset");
  endtask

  // A ring reset in mid-traffic with a frame in flight, while coding goes on
  task automatic run_reset_ring();
    logic [7:0] readable [$];
    logic [47:0] replies [$];
    int refreshed;
    int bits_before;

    readable = '{CONTROL, STATUS, RECORDS, WINDOWS, SCRATCH, ID, NO_REFERENCE, FORMAT_ERRORS,
                 LOAD_ERRORS, FIRST_BIN, FLUSH_MAX};
    start_streams(RECORD_BEATS);
    while (u_sink.delivered_count < records / 3)
      @(posedge clk);
    records_floor = records_seen;
    loads_floor = loads_seen;

    // The core clock is held from just before the ring reset until every
    // register has been read once, so that no shadow can be refreshed and
    // each must answer NOT_VALID. The ring domain resets on ring_clk alone.
    // Two reads go back to back, and the reset comes when the second is half
    // sent and the answer to the first is half out.
    bits_before = u_ring.bits_in;
    void'(u_ring.post({READ, 6'd0, RECORDS, 32'd0}));
    void'(u_ring.post({READ, 6'd0, WINDOWS, 32'd0}));
    while (u_ring.bits_in - bits_before < 72)
      @(posedge ring_clk);
    @(posedge clk);
    clock_stop = 1'b1;
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    $display("ring reset at cycle %0d with a frame in flight each way", cycle);
    repeat (5)
      @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b1;
    reset_release_ring_cycle = u_ring.ring_cycle;

    // Every readable register first thing, then again once refreshed. The
    // one refresh that may have been in flight at the reset can complete, so
    // one register may already answer OK with its value.
    read_many(readable, replies);
    refreshed = 0;
    foreach (readable[i]) begin
      if (readable[i] != ID && replies[i][45:44] == OK) begin
        refreshed++;
        judge_live(readable[i], OK, replies[i][31:0], 1'b0);
      end else if (readable[i] == ID ? replies[i][45:0] != {OK, 4'd0, ID, BLOCK_ID}
                                     : replies[i][45:0] != {NOT_VALID, 4'd0, readable[i], 32'd0}) begin
        fail($sformatf("register %h answered %h after the ring reset, before any refresh",
                       readable[i], replies[i]));
      end
    end
    $display("%0d registers answered OK after the ring reset with the core clock held", refreshed);
    if (refreshed > 1)
      fail($sformatf("%0d registers were refreshed after the ring reset with the core clock held", refreshed));
    clock_stop = 1'b0;
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    records_floor = records_seen;
    loads_floor = loads_seen;
    read_live(readable, 1'b0);

    wait_case_done();
    check_statistics(1'b1);
  endtask

  // Writes each pattern and reads it back in one stream of frames. A read
  // follows its write after a gap that leaves the core time to take the write
  // and the shadow time to be refreshed before the read is answered.
  localparam int PATTERN_GAP = 70;

  task automatic check_patterns(input logic [7:0] address, input logic [31:0] patterns [$],
                                input string name);
    int writes [$];
    int reads [$];
    logic [47:0] reply;
    foreach (patterns[i]) begin
      writes.push_back(u_ring.post({WRITE, 6'd0, address, patterns[i]}, 48, PATTERN_GAP));
      reads.push_back(u_ring.post({READ, 6'd0, address, 32'd0}));
    end
    foreach (patterns[i]) begin
      u_ring.wait_reply(writes[i], reply);
      if (reply[45:44] != OK)
        fail($sformatf("write of %h to %s answered %h", patterns[i], name, reply));
      u_ring.wait_reply(reads[i], reply);
      if (reply[45:44] != OK || reply[31:0] != patterns[i])
        fail($sformatf("%s written with %h reads back %h", name, patterns[i], reply));
    end
  endtask

  // Ring traffic alongside coding.
  task automatic run_ring();
    logic [47:0] reply;
    logic [7:0] everything [$];
    logic [31:0] control_patterns [$];
    logic [31:0] scratch_patterns [$];
    int tags [$];

    // every bit set and cleared, and walking ones in every byte at once
    control_patterns = '{32'h0000_0000, 32'h0000_003C, 32'h0000_00C3};
    scratch_patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'hAAAA_5555};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      control_patterns.push_back(32'h0000_0001 << bit_index);
      scratch_patterns.push_back(32'h0101_0101 << bit_index);
    end
    control_patterns.push_back(32'h0000_00FF);

    while (u_ring.ring_cycle - reset_release_ring_cycle <= NOT_VALID_GRACE)
      @(posedge ring_clk);
    expect_register(ID, BLOCK_ID, "ID");

    // lane enable and scratch patterns, before records flow
    check_patterns(CONTROL, control_patterns, "CONTROL");
    check_patterns(SCRATCH, scratch_patterns, "SCRATCH");
    scratch_value = scratch_patterns[$];

    start_streams(RECORD_BEATS);
    while (u_sink.delivered_count < records / 8)
      @(posedge clk);

    // every register and some unused addresses
    everything = '{ID, CONTROL, STATUS, RECORDS, NO_REFERENCE, FORMAT_ERRORS, WINDOWS, LOAD_ERRORS,
                   FIRST_BIN, FLUSH_MAX, SCRATCH, 8'h0B, 8'h80, 8'hFF};
    records_floor = records_seen;
    loads_floor = loads_seen;
    read_live(everything, 1'b0);

    // scratch write and read back
    write_register(SCRATCH, 32'hC3A5_5A3C);
    scratch_value = 32'hC3A5_5A3C;
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH");

    // The core clock is held so that the first write cannot be acknowledged
    // before the second arrives, which must then be refused.
    @(posedge clk);
    clock_stop = 1'b1;
    tags.delete();
    tags.push_back(u_ring.post({WRITE, 6'd0, SCRATCH, 32'h1357_9BDF}));
    tags.push_back(u_ring.post({WRITE, 6'd0, SCRATCH, 32'h2468_ACE0}));
    u_ring.wait_reply(tags[0], reply);
    if (reply[45:44] != OK)
      fail($sformatf("first of two writes answered %h", reply));
    u_ring.wait_reply(tags[1], reply);
    if (reply[45:44] != REFUSED)
      fail($sformatf("second write before the first was acknowledged answered %h, not REFUSED", reply));
    clock_stop = 1'b0;
    scratch_value = 32'h1357_9BDF;
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH after a refused write");

    // two writes back to back, the second after the first is acknowledged
    tags.delete();
    tags.push_back(u_ring.post({WRITE, 6'd0, SCRATCH, 32'h0F1E_2D3C}));
    tags.push_back(u_ring.post({WRITE, 6'd0, CONTROL, 32'h0000_00FF}));
    foreach (tags[i]) begin
      u_ring.wait_reply(tags[i], reply);
      if (reply[45:44] != OK)
        fail($sformatf("write %0d of two back to back answered %h", i, reply));
    end
    scratch_value = 32'h0F1E_2D3C;
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH after two writes back to back");

    // writes that change nothing
    write_register(ID, 32'h0000_0000);
    write_register(RECORDS, 32'hFFFF_FFFF);
    write_register(8'h40, 32'h1234_5678);
    expect_register(ID, BLOCK_ID, "ID after a write");

    // frames for other nodes and frames that are not requests
    tags.delete();
    tags.push_back(u_ring.post({READ, 6'd1, SCRATCH, 32'd0}));
    tags.push_back(u_ring.post({WRITE, 6'd63, SCRATCH, 32'hDEAD_BEEF}));
    tags.push_back(u_ring.post({2'b10, 2'd1, 4'd0, SCRATCH, 32'h0BAD_F00D}));
    tags.push_back(u_ring.post({2'b11, 6'd5, 8'h77, 32'h8765_4321}));
    u_ring.wait_reply(tags[0], reply);
    if (reply != {READ, 6'd0, SCRATCH, 32'd0})
      fail($sformatf("read with hops 1 came back as %h", reply));
    u_ring.wait_reply(tags[1], reply);
    if (reply != {WRITE, 6'd62, SCRATCH, 32'hDEAD_BEEF})
      fail($sformatf("write with hops 63 came back as %h", reply));
    u_ring.wait_reply(tags[2], reply);
    if (reply != {2'b10, 2'd1, 4'd0, SCRATCH, 32'h0BAD_F00D})
      fail($sformatf("response frame came back as %h", reply));
    u_ring.wait_reply(tags[3], reply);
    if (reply != {2'b11, 6'd5, 8'h77, 32'h8765_4321})
      fail($sformatf("kind 11 frame came back as %h", reply));

    // frames cut short are dropped
    void'(u_ring.post({WRITE, 6'd0, SCRATCH, 32'hFFFF_FFFF}, 47, 3));
    void'(u_ring.post({WRITE, 6'd0, SCRATCH, 32'hEEEE_EEEE}, 12, 1));
    repeat (SHADOW_SETTLE)
      @(posedge ring_clk);
    expect_register(SCRATCH, scratch_value, "SCRATCH after cut frames");

    records_floor = records_seen;
    loads_floor = loads_seen;
    read_live(everything, 1'b0);

    wait_case_done();
    check_statistics(1'b1);
    if (!u_ring.idle())
      fail("ring frames still unanswered at the end");
  endtask

  // run selection
  task automatic run_selected();
    string message;
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "windows": begin
        record_gap = 10;
        reference_gap = 30;
      end
      "backpressure": begin
        record_gap = 25;
        reference_gap = 25;
        stall_mode = 1;
      end
      "alphabet", "context":
        stall_mode = 2;
      "carry":
        stall_mode = 3;
      "workload", "latency_offsets", "latency_flush", "reset_core", "reset_ring",
      "ring", "lanes": ;
      default: begin
        abort($sformatf("unknown run %s", test_name));
        return;
      end
    endcase

    case_folder = {"tests/cases/", test_name, test_name == "reset_core" ? "/phase0" : ""};
    message = load_case(case_folder);
    if (message != "") begin
      abort($sformatf("case %s not loaded: %s", case_folder, message));
      return;
    end
    $display("run %s: %0d records, %0d record beats, %0d reference beats, %0d bins",
             test_name, records, record_beats, reference_beats, summary[4]);

    apply_reset();
    wait_record_ready();

    case (test_name)
      "workload":        run_workload();
      "latency_offsets": run_latency_offsets();
      "latency_flush":   run_latency_flush();
      "reset_core":      run_reset_core();
      "reset_ring":      run_reset_ring();
      "ring":            run_ring();
      "carry":           run_carry();
      "windows":         run_windows();
      default:           run_case();
    endcase

    // nothing may follow the last expected beat
    repeat (200)
      @(posedge clk);
    if (!u_sink.complete())
      fail($sformatf("%0d records never came out whole", u_sink.outstanding()));
    if (records > 0 && u_sink.record_lane[0] != lowest_lane())
      fail($sformatf("the first record came out on lane %0d, not on the lowest enabled lane %0d",
                     u_sink.record_lane[0], lowest_lane()));
    finish_run(1'b1);
  endtask

  initial
    run_selected();

endmodule
