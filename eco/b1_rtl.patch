diff -ru a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -213,6 +213,15 @@
   logic [2:0] deal_unstarted;
   logic first_pulse;
   logic first_done;
+  logic first_open;
+  logic first_start;
+  logic first_above;
+
+  // B1 stepping: one record is followed at a time, as for FLUSH_MAX. A header
+  // starts a measurement only when none is open (waiting for its deal or for
+  // its first bin); headers accepted meanwhile are not measured.
+  assign first_open = first_wait_deal || first_wait_bin;
+  assign first_start = stat_accept && !first_open;
 
   // Each record gives its lane one first-bin pulse. A lane can still hold
   // dealt records whose pulses have not come, and those come before the
@@ -241,13 +250,17 @@
   assign first_pulse = first_wait_bin && |(lane_first_bin & first_lane);
   assign first_done = first_pulse && first_skip == 3'd0;
 
-  // cycles since the accept pulse, 1 in the cycle after it
+  // B1 stepping: a finished measurement replaces the held value only when it
+  // is larger (unsigned)
+  assign first_above = first_elapsed > first_bin;
+
+  // cycles since the measured accept pulse, 1 in the cycle after it
   event_counter #(
     .START (32'd1)
   ) u_first_elapsed (
     .clk       (clk),
     .rst       (rst),
-    .restart   (stat_accept),
+    .restart   (first_start),
     .increment (1'b1),
     .value     (first_elapsed)
   );
@@ -256,7 +269,7 @@
     if (rst) begin
       first_wait_deal <= 1'b0;
       first_wait_bin <= 1'b0;
-    end else if (stat_accept) begin
+    end else if (first_start) begin
       first_wait_deal <= 1'b1;
       first_wait_bin <= 1'b0;
     end else begin
@@ -283,10 +296,12 @@
     end
   end
 
+  // A clear meeting a finished measurement wins, and that value is lost. A
+  // clear does not end an open measurement.
   always_ff @(posedge clk) begin
     if (rst || clear_statistics) begin
       first_bin <= '0;
-    end else if (first_done) begin
+    end else if (first_done && first_above) begin
       first_bin <= first_elapsed;
     end
   end
diff -ru a/rtl/evaporite_pkg.sv b/rtl/evaporite_pkg.sv
--- a/rtl/evaporite_pkg.sv
+++ b/rtl/evaporite_pkg.sv
@@ -51,7 +51,8 @@
   localparam logic [7:0] REG_FLUSH_MAX = 8'h09;
   localparam logic [7:0] REG_SCRATCH = 8'h0a;
   localparam int SHADOW_COUNT = 10;
-  localparam logic [31:0] BLOCK_ID = 32'h4556_0001;
+  // B1 stepping: firmware tells B1 from A0 and B0 (0x45560001) by its ID
+  localparam logic [31:0] BLOCK_ID = 32'h4556_0002;
 
   // ring response status
   localparam logic [1:0] RING_OK = 2'd0;
