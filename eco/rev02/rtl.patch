--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -31,7 +31,7 @@
 );
 
   localparam logic [23:0] IDENTIFIER = 24'h474D50;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [15:0] AM_INTERVAL_RESET = 16'd16384;
   localparam logic [15:0] AM_INTERVAL_MINIMUM = 16'd64;
   localparam int COUNTERS = 22;
@@ -61,6 +61,7 @@
   logic [COUNTERS-1:0] increment;
   logic [COUNTERS-1:0] clear;
   logic [15:0] count [COUNTERS];
+  logic align_lost;
 
   // Gate the port registers. The raw request opens the gate for the accepting edge, and the
   // acknowledge keeps it open for the edge that clears the read data.
@@ -97,7 +98,7 @@
       16'h0008: read_value = {16'd0, am_interval};
       16'h000C: read_value = {12'd0, block_lock_sync};
       16'h0010: read_value = {12'd0, am_lock_sync};
-      16'h0014: read_value = {30'd0, csf_sync, aligned_sync};
+      16'h0014: read_value = {29'd0, align_lost, csf_sync, aligned_sync};
       16'h0018: read_value = {6'd0, justification[23:14], 2'd0, justification[13:0]};
       16'h001C: read_value = {16'd0, count[STORE_COUNTER]};
       16'h0020: read_value = {16'd0, count[ALIGN_COUNTER]};
@@ -271,6 +272,15 @@
     end
   end
 
+  // Hold each loss of alignment until CORE_STATUS is read. A loss on the reading edge sets the bit again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      align_lost <= 1'b0;
+    end else begin
+      align_lost <= increment[ALIGN_COUNTER] || (align_lost && !(read_accept && reg_addr == 16'h0014));
+    end
+  end
+
   // Count with saturation. A read clears the count, and an event on the same edge leaves 1.
   for (genvar index = 0; index < COUNTERS; index++) begin : counter
     always_ff @(posedge clk) begin
