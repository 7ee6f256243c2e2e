--- a/tb/evaporite_tb.sv
+++ b/tb/evaporite_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [7:0] FLUSH_MAX = 8'h09;
   localparam logic [7:0] SCRATCH = 8'h0A;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4556_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4556_0002;
   localparam logic [1:0] OK = 2'd0;
   localparam logic [1:0] REFUSED = 2'd1;
   localparam logic [1:0] NOT_VALID = 2'd2;
@@ -392,6 +392,14 @@
     end
   end
 
+  // the edge at which the core logic first takes a reset once watched
+  bit watch_logic_reset = 1'b0;
+  int logic_reset_cycle = -1;
+
+  always @(posedge clk)
+    if (watch_logic_reset && core_logic_reset && logic_reset_cycle < 0)
+      logic_reset_cycle <= cycle - 1;
+
   always @(posedge ring_clk)
     if (check_enable && ring_port_reset && ring_out_valid)
       fail("ring_out_valid high while the ring port is in reset");
@@ -465,6 +473,36 @@
     return -1;
   endfunction
 
+  // A record whose operations hold no D or N codes its bins one a cycle from
+  // an idle lane, because it never jumps to new reference words.
+  function automatic bit plain_record(input int k);
+    logic [147:0] header;
+    logic [147:0] second;
+    int count;
+    logic [3:0] code;
+    header = u_records.word(record_start[k]);
+    second = u_records.word(record_start[k] + 1);
+    count = header[11:8];
+    for (int i = 0; i < count && i < 12; i++) begin
+      code = i < 4 ? header[64 + 16 * i +: 4] : second[16 * (i - 4) +: 4];
+      if (code == 4'd2 || code == 4'd3)
+        return 1'b0;
+    end
+    return u_sink.bin_count[k] != 0;
+  endfunction
+
+  // The whole reference loads before any record is let go.
+  task automatic reference_first();
+    start_streams(0);
+    for (int wait_cycles = 0; u_reference.moved != reference_beats; wait_cycles++) begin
+      if (wait_cycles == 20000) begin
+        abort($sformatf("%s: the reference did not load before the records", test_name));
+        return;
+      end
+      @(posedge clk);
+    end
+  endtask
+
   // F of the flush bound, with M the largest record predicted so far
   function automatic int flush_bound();
     return 10 + LANES * (4 + (u_sink.largest_bytes + 15) / 16);
@@ -1287,6 +1325,293 @@
                      values[0], first + 2, first, first + 1, BEHIND_LANE, low, high));
   endtask
 
+  // FIRST_BIN holds the largest latency since the last clear and follows one
+  // record at a time. Lane 0 alone takes the first five records of the context
+  // case with cod_tready high. Records 0 and 1 go back to back, so record 1 is
+  // accepted while record 0 is measured and must not count, although it waits
+  // for the lane. Record 3 is accepted once record 2 has started and waits for
+  // it, so it is measured late. Record 4 then finds the lane idle and is fast,
+  // and must not replace record 3's latency.
+  localparam int ALONE_RECORDS = 5;
+  localparam int FLUSH_MARGIN = 16;
+
+  function automatic int largest(input int a, input int b);
+    return a > b ? a : b;
+  endfunction
+
+  task automatic run_first_bin_held();
+    logic [31:0] values [$];
+    int end_floor [ALONE_RECORDS];
+    int flush_ceiling;
+    int first_step;
+    int expected;
+    int held;
+    int slow;
+    int fast;
+
+    if (records <= ALONE_RECORDS || !plain_record(2) || !plain_record(3)) begin
+      abort("context: records 2 and 3 must code without jumps, and more than five records are needed");
+      return;
+    end
+    for (int k = 0; k < ALONE_RECORDS; k++)
+      if (u_sink.bin_count[k] == 0) begin
+        abort($sformatf("context: record %0d has no bins", k));
+        return;
+      end
+    write_register(CONTROL, 32'h0000_0001);
+    reference_first();
+    if (finished)
+      return;
+
+    // an unmeasured header
+    @(posedge clk);
+    record_limit <= record_start[2];
+    wait_record_done(0);
+    wait_record_done(1);
+    end_floor[0] = header_cycle[0] + FIRST_BIN_CYCLES + u_sink.bin_count[0];
+    end_floor[1] = largest(header_cycle[1] + FIRST_BIN_CYCLES, end_floor[0] + 1) + u_sink.bin_count[1];
+    read_settled('{FIRST_BIN, RECORDS}, "records 0 and 1", values);
+    $display("records 0 and 1 accepted %0d cycles apart on lane %0d: FIRST_BIN %0d, record 1 alone would read at least %0d",
+             header_cycle[1] - header_cycle[0], u_sink.record_lane[1], values[0],
+             end_floor[1] - u_sink.bin_count[1] - header_cycle[1]);
+    if (header_cycle[1] - header_cycle[0] >= FIRST_BIN_CYCLES)
+      fail($sformatf("record 1 was accepted %0d cycles after record 0, not while record 0 was measured",
+                     header_cycle[1] - header_cycle[0]));
+    if (values[0] != FIRST_BIN_CYCLES)
+      fail($sformatf("FIRST_BIN reads %0d after record 1 was accepted while record 0 was measured, expected %0d",
+                     values[0], FIRST_BIN_CYCLES));
+    if (values[1] != 32'd2)
+      fail($sformatf("RECORDS reads %0d after records 0 and 1", values[1]));
+
+    // a slow record, accepted after record 2's first bin while lane 0 codes record 2
+    slow = 3;
+    @(posedge clk);
+    record_limit <= record_start[slow];
+    while (records_seen < slow)
+      @(posedge clk);
+    first_step = header_cycle[slow - 1] + FIRST_BIN_CYCLES + u_sink.bin_count[slow - 1];
+    while (cycle < header_cycle[slow - 1] + FIRST_BIN_CYCLES + 4)
+      @(posedge clk);
+    record_limit <= record_start[slow + 1];
+    while (records_seen < slow + 1)
+      @(posedge clk);
+    if (header_cycle[slow] + FIRST_BIN_CYCLES > first_step) begin
+      abort($sformatf("record %0d was accepted at cycle %0d, too late to wait for record %0d", slow,
+                      header_cycle[slow], slow - 1));
+      return;
+    end
+
+    // The output is held from record 2's last beat until after record 3's
+    // latest end step, so that record 3's flush is the largest since the
+    // reset and FLUSH_MAX gives it exactly.
+    wait_record_done(slow - 1);
+    flush_ceiling = 0;
+    for (int k = 0; k < slow; k++) begin
+      if (k == slow - 1)
+        end_floor[k] = first_step;
+      flush_ceiling = largest(flush_ceiling, u_sink.record_done_cycle[k] - end_floor[k]);
+    end
+    if (u_sink.record_done_cycle[slow - 1] > first_step + u_sink.bin_count[slow]) begin
+      abort($sformatf("record %0d left too late to hold the output over record %0d's end", slow - 1, slow));
+      return;
+    end
+    stall_mode = 4;
+    while (cycle < first_step + RECORD_GAP - 1 + u_sink.bin_count[slow] + flush_ceiling + FLUSH_MARGIN)
+      @(posedge clk);
+    stall_mode = 0;
+    wait_record_done(slow);
+    read_settled('{FLUSH_MAX, FIRST_BIN, RECORDS}, "slow record", values);
+    held = values[1];
+    expected = u_sink.record_done_cycle[slow] - header_cycle[slow] - u_sink.bin_count[slow] - values[0];
+    $display("record %0d: accepted at %0d, record %0d's end step at %0d, last beat at %0d; FLUSH_MAX %0d, FIRST_BIN %0d",
+             slow, header_cycle[slow], slow - 1, first_step, u_sink.record_done_cycle[slow], values[0], held);
+    if (values[0] <= flush_ceiling)
+      fail($sformatf("FLUSH_MAX reads %0d, not above the %0d cycles of the earlier flushes", values[0], flush_ceiling));
+    else if (held != expected)
+      fail($sformatf("FIRST_BIN reads %0d for record %0d, the pins give %0d - %0d - %0d bins - FLUSH_MAX %0d = %0d",
+                     held, slow, u_sink.record_done_cycle[slow], header_cycle[slow], u_sink.bin_count[slow],
+                     values[0], expected));
+    if (header_cycle[slow] + held <= first_step || header_cycle[slow] + held >= first_step + RECORD_GAP)
+      fail($sformatf("FIRST_BIN reads %0d: record %0d's first bin at cycle %0d, not within %0d cycles after record %0d's end step at %0d",
+                     held, slow, header_cycle[slow] + held, RECORD_GAP - 1, slow - 1, first_step));
+    if (values[2] != slow + 1)
+      fail($sformatf("RECORDS reads %0d after record %0d", values[2], slow));
+    $display("FIGURE first_bin_contended %0d", held);
+
+    // a fast record to the idle lane
+    fast = slow + 1;
+    @(posedge clk);
+    record_limit <= record_start[fast + 1];
+    wait_record_done(fast);
+    read_settled('{FIRST_BIN}, "fast record", values);
+    $display("record %0d on idle lane %0d: FIRST_BIN %0d", fast, u_sink.record_lane[fast], values[0]);
+    if (values[0] != held)
+      fail($sformatf("FIRST_BIN reads %0d after a fast record, expected record %0d's %0d to be held", values[0], slow, held));
+    for (int k = 0; k < ALONE_RECORDS; k++)
+      if (u_sink.record_lane[k] != 0)
+        fail($sformatf("record %0d came out on lane %0d with lane 0 alone enabled", k, u_sink.record_lane[k]));
+  endtask
+
+  task automatic run_context();
+    int stalls;
+    stalls = stall_mode;
+    stall_mode = 0;
+    run_first_bin_held();
+    if (finished)
+      return;
+    write_register(CONTROL, {24'd0, lane_mask});
+    stall_mode = stalls;
+    @(posedge clk);
+    record_limit <= RECORD_BEATS;
+    wait_case_done();
+    check_statistics(1'b1);
+  endtask
+
+  // A clear against a measurement that ends. The core clock is stopped a set
+  // number of edges after a record's header is accepted, a CONTROL write with
+  // bit 8 is handed to the ring while it stands, and the clock runs again. The
+  // write then reaches the core a fixed number of edges after the restart, so
+  // each trial moves the clear one cycle later against the record's first bin,
+  // 6 cycles after its header. The trials run from a stop at the header to one
+  // well after the first bin, so one of them has the clear and the first bin in
+  // the same cycle. Every trial must read RECORDS 0 (the clear came after the
+  // header), and FIRST_BIN 6 while the clear came before the first bin, then 0
+  // from the trial where they meet on.
+  localparam int CLEAR_TRIALS = 8;
+
+  int clear_record = -1;
+  int clear_stop_edge = 0;
+  int clear_edges = -1;
+
+  always @(posedge clk)
+    if (clear_record >= 0) begin
+      if (clear_edges < 0 && rec_tvalid && rec_tready && record_index == record_start[clear_record])
+        clear_edges = 0;
+      else if (clear_edges >= 0)
+        clear_edges++;
+      if (clear_edges == clear_stop_edge) begin
+        clock_stop = 1'b1;
+        clear_record = -1;
+        clear_edges = -1;
+      end
+    end
+
+  task automatic clear_trial(input int k, input int stop_edge, output logic [31:0] first_bin,
+                             output logic [31:0] records_value);
+    logic [31:0] values [$];
+    logic [47:0] reply;
+    int tag;
+
+    clear_stop_edge = stop_edge;
+    clear_record = k;
+    @(posedge clk);
+    record_limit <= record_start[k + 1];
+    while (!clock_stop)
+      @(posedge ring_clk);
+    tag = u_ring.post({WRITE, 6'd0, CONTROL, {23'd0, 1'b1, lane_mask}});
+    u_ring.wait_reply(tag, reply);
+    if (reply[45:44] != OK)
+      fail($sformatf("clear with clk held answered %h", reply));
+    repeat (4)
+      @(posedge ring_clk);
+    clock_stop = 1'b0;
+    wait_record_done(k);
+    read_settled('{FIRST_BIN, RECORDS}, $sformatf("clear trial %0d", stop_edge), values);
+    first_bin = values[0];
+    records_value = values[1];
+  endtask
+
+  // counters after the last clear, from the headers of the records after it
+  task automatic check_counts_from(input int first);
+    logic [31:0] values [$];
+    int no_reference;
+    int format_errors;
+    int flagged;
+    no_reference = 0;
+    format_errors = 0;
+    flagged = 0;
+    for (int k = 0; k < records; k++) begin
+      flagged += u_sink.headers[k][25];
+      if (k >= first) begin
+        no_reference += u_sink.headers[k][24];
+        format_errors += u_sink.headers[k][25];
+      end
+    end
+    if (flagged != summary[6]) begin
+      fail("the case's format errors are not all flagged in their headers, so they cannot be split at a clear");
+      return;
+    end
+    read_settled('{RECORDS, NO_REFERENCE, FORMAT_ERRORS, LOAD_ERRORS}, "counts after the last clear", values);
+    if (values[0] != records - first || values[1] != no_reference || values[2] != format_errors || values[3] != 0)
+      fail($sformatf("RECORDS, NO_REFERENCE, FORMAT_ERRORS and LOAD_ERRORS read %0d, %0d, %0d and %0d after the last clear, expected %0d, %0d, %0d and 0",
+                     values[0], values[1], values[2], values[3], records - first, no_reference, format_errors));
+  endtask
+
+  task automatic run_lanes();
+    logic [31:0] first_bin [CLEAR_TRIALS];
+    logic [31:0] records_value;
+    logic [7:0]  addresses [$];
+    logic [47:0] replies [$];
+    int meet;
+    int next;
+
+    set_lane_mask();
+    reference_first();
+    if (finished)
+      return;
+    repeat (SHADOW_SETTLE)
+      @(posedge ring_clk);
+    addresses = '{LOAD_ERRORS, WINDOWS};
+    read_many(addresses, replies);
+    foreach (addresses[i])
+      judge_final(addresses[i], replies[i][45:44], replies[i][31:0]);
+
+    // A record of more than four operations waits for its second beat, so it
+    // goes alone between the trials.
+    meet = -1;
+    next = 0;
+    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
+      while (next < records && (u_records.word(record_start[next])[11:8] > 4 || u_sink.bin_count[next] == 0)) begin
+        @(posedge clk);
+        record_limit <= record_start[next + 1];
+        wait_record_done(next);
+        next++;
+      end
+      if (next >= records) begin
+        abort("lanes: too few records of up to four operations for the clear trials");
+        return;
+      end
+      clear_trial(next, trial, first_bin[trial], records_value);
+      next++;
+      $display("clear trial %0d: record %0d, clk stopped %0d edges after the header, FIRST_BIN %0d, RECORDS %0d",
+               trial, next - 1, trial, first_bin[trial], records_value);
+      if (records_value != 32'd0)
+        fail($sformatf("clear trial %0d: RECORDS reads %0d, so the clear did not follow the header", trial, records_value));
+      if (first_bin[trial] != 32'd0 && first_bin[trial] != FIRST_BIN_CYCLES)
+        fail($sformatf("clear trial %0d: FIRST_BIN reads %0d, expected 0 or %0d", trial, first_bin[trial], FIRST_BIN_CYCLES));
+      if (meet < 0 && first_bin[trial] == 32'd0)
+        meet = trial;
+      if (meet >= 0 && first_bin[trial] != 32'd0)
+        fail($sformatf("clear trial %0d: FIRST_BIN reads %0d with the clear later than in trial %0d, which read 0",
+                       trial, first_bin[trial], meet));
+    end
+    if (meet <= 0)
+      fail($sformatf("clear trials: %s", meet < 0 ? "no clear met or followed the first bin"
+                                                 : "no measurement outlasted a clear"));
+    else if (meet > FIRST_BIN_CYCLES)
+      fail($sformatf("clear trials: FIRST_BIN kept its value with clk stopped at the first bin (trial %0d)",
+                     FIRST_BIN_CYCLES));
+    else
+      $display("clear trials: the measurement outlasted the clear in trials 0 to %0d, and was lost from trial %0d on",
+               meet - 1, meet);
+
+    @(posedge clk);
+    record_limit <= RECORD_BEATS;
+    wait_case_done();
+    check_statistics(1'b0);
+    check_counts_from(next);
+  endtask
+
   // Every record of this case outlasts the input of all eight, so each one is
   // dealt while the lanes before it still code and goes to the lowest idle
   // lane, record k to the k-th enabled lane.
@@ -1396,9 +1721,11 @@
   task automatic run_reset_core();
     int tags [$];
     logic [47:0] reply;
+    logic [31:0] values [$];
     string message;
     int hold_start;
     int last_load;
+    int measured;
 
     // Two more loads of the last window follow the case's reference. They
     // take only free banks and carry numbers above every window that a record
@@ -1413,21 +1740,48 @@
       return;
     end
 
+    // Once a third of the records have started, the records stop after the
+    // next whole one until every record taken has started on cod_*, so that no
+    // first bin is awaited. The reset follows the header of one more record,
+    // which is then measured and reaches its first bin only after the reset.
     start_streams(RECORD_BEATS);
-    while (!(rec_tvalid && ref_tvalid && u_sink.delivered_count >= records / 3)) begin
+    while (u_sink.delivered_count < records / 3) begin
       if (u_sink.complete()) begin
-        fail("reset_core: phase 0 ended before both streams were on offer together");
+        fail("reset_core: phase 0 ended before a third of its records had started");
         return;
       end
       @(posedge clk);
     end
+    @(posedge clk);
+    if (records_seen + 2 > records) begin
+      abort("reset_core: phase 0 has no record left to measure at the reset");
+      return;
+    end
+    record_limit <= record_start[records_seen + 1];
+    @(posedge clk);
+    while (u_records.moved < record_limit || u_sink.delivered_count < records_seen)
+      @(posedge clk);
+    measured = records_seen;
+    record_limit <= record_start[measured + 1];
+    while (records_seen <= measured)
+      @(posedge clk);
     #(period_ns / 4.0);
+    if (!(rec_tvalid && ref_tvalid))
+      fail("reset_core: a record beat and a reference beat are not both on offer as rst_n falls");
+    watch_logic_reset = 1'b1;
     rst_n = 1'b0;
     $display("core reset at cycle %0d: %0d of %0d records started on cod_*, %0d accepted",
              cycle, u_sink.delivered_count, records, records_seen);
     hold_start = u_ring.ring_cycle;
 
     // the ring answers for a core in reset
+    while (logic_reset_cycle < 0)
+      @(posedge clk);
+    $display("record %0d accepted at cycle %0d, the core logic reset at cycle %0d", measured,
+             header_cycle[measured], logic_reset_cycle);
+    if (logic_reset_cycle - header_cycle[measured] >= FIRST_BIN_CYCLES)
+      fail($sformatf("reset_core: the core logic was reset %0d cycles after record %0d's header, after its first bin",
+                     logic_reset_cycle - header_cycle[measured], measured));
     repeat (6)
       @(posedge ring_clk);
     tags.push_back(u_ring.post({READ, 6'd0, RECORDS, 32'd0}));
@@ -1453,24 +1807,50 @@
     while (u_ring.ring_cycle - hold_start < 200)
       @(posedge ring_clk);
 
+    // The reference is offered from the first cycle after the reset, the
+    // records only once FIRST_BIN has been read, so that no first bin can come
+    // before that read.
     @(posedge clk);
     #(period_ns / 4.0);
     rst_n = 1'b1;
     reset_release_ring_cycle = u_ring.ring_cycle;
     streams_on <= 1'b1;
-    record_limit <= RECORD_BEATS;
+    record_limit <= 0;
 
     // first ring cycle after the reset
     tags.delete();
     @(posedge ring_clk);
     tags.push_back(u_ring.post({READ, 6'd0, CONTROL, 32'd0}));
     tags.push_back(u_ring.post({READ, 6'd0, SCRATCH, 32'd0}));
+    tags.push_back(u_ring.post({READ, 6'd0, FIRST_BIN, 32'd0}));
     u_ring.wait_reply(tags[0], reply);
     if (!(reply[45:44] == NOT_VALID && reply[31:0] == 32'd0) && !(reply[45:44] == OK && reply[31:0] == 32'h0000_00FF))
       fail($sformatf("first read of CONTROL after the core reset answered %h", reply));
     u_ring.wait_reply(tags[1], reply);
     if (!(reply[45:44] inside {NOT_VALID, OK}) || reply[31:0] != 32'd0)
       fail($sformatf("first read of SCRATCH after the core reset answered %h", reply));
+    u_ring.wait_reply(tags[2], reply);
+    $display("first read of FIRST_BIN after the core reset answered status %0d, %0d", reply[45:44], reply[31:0]);
+    if (!(reply[45:44] inside {NOT_VALID, OK}) || reply[31:0] != 32'd0)
+      fail($sformatf("first read of FIRST_BIN after the core reset answered %h", reply));
+
+    // the first record of phase 1 alone, on an idle lane
+    while (loads_seen == 0)
+      @(posedge clk);
+    @(posedge clk);
+    record_limit <= record_start[1];
+    wait_record_done(0);
+    read_settled('{FIRST_BIN, FLUSH_MAX}, "first record after the core reset", values);
+    $display("first record after the core reset: FIRST_BIN %0d, FLUSH_MAX %0d", values[0], values[1]);
+    if (values[0] != FIRST_BIN_CYCLES)
+      fail($sformatf("FIRST_BIN reads %0d after the first record following the core reset, expected %0d",
+                     values[0], FIRST_BIN_CYCLES));
+    else if (plain_record(0)
+             && u_sink.record_done_cycle[0] - header_cycle[0] != values[0] + u_sink.bin_count[0] + values[1])
+      fail($sformatf("first record after the core reset: header to last beat took %0d cycles, FIRST_BIN %0d + %0d bins + FLUSH_MAX %0d",
+                     u_sink.record_done_cycle[0] - header_cycle[0], values[0], u_sink.bin_count[0], values[1]));
+    @(posedge clk);
+    record_limit <= RECORD_BEATS;
 
     wait_case_done();
     check_statistics(1'b1);
@@ -1784,6 +2164,8 @@
       "ring":            run_ring();
       "carry":           run_carry();
       "windows":         run_windows();
+      "context":         run_context();
+      "lanes":           run_lanes();
       default:           run_case();
     endcase
 
