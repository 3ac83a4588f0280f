--- a/tb/gmp_mapper_tb.sv
+++ b/tb/gmp_mapper_tb.sv
@@ -18,7 +18,7 @@
   localparam bit [15:0] ADDRESS_STORE_ERRORS = 16'h001C;
   localparam bit [15:0] ADDRESS_ALIGN_LOSS = 16'h0020;
   localparam bit [15:0] ADDRESS_BIP_ERRORS = 16'h0040;
-  localparam bit [31:0] ID_VALUE = 32'h474D_5001;
+  localparam bit [31:0] ID_VALUE = 32'h474D_5002;
   localparam bit [19:0] ALL_STREAMS = 20'hFFFFF;
 
   // Client block time and replacement pace
@@ -39,6 +39,7 @@
   real nominal_core_period;
   real rx_period = RX_NOMINAL_NS;
   real reg_period = 4.0;
+  bit reg_clock_stopped = 0;
 
   // Ports
   logic [159:0] rx_data = 0;
@@ -124,13 +125,14 @@
     end
   end
 
+  // clk_reg stays low while stopped and restarts at its next scheduled rising edge
   initial begin
     realtime edge_time;
     edge_time = 0.41;
     #(0.41);
     forever begin
       edge_time += reg_period / 2.0;
-      #(edge_time - $realtime) clk_reg = ~clk_reg;
+      #(edge_time - $realtime) if (clk_reg || !reg_clock_stopped) clk_reg = ~clk_reg;
     end
   end
 
@@ -296,13 +298,19 @@
 
   // Edge that accepted the last request, for reads held against a time
   realtime reg_accept_time = 0;
+  longint reg_edge = 0;
+  longint reg_accept_edge = -1;
 
   always @(posedge clk_reg) begin
+    reg_edge++;
     reg_request_at_edge = reg_req;
     reg_release_count = rst_reg_n ? (reg_release_count < 3 ? reg_release_count + 1 : 3) : 0;
     reg_reset_at_edge = reg_release_count < 3;
     reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
-    if (reg_req && !reg_reset_at_edge && !reg_ack_before) reg_accept_time = $realtime;
+    if (reg_req && !reg_reset_at_edge && !reg_ack_before) begin
+      reg_accept_time = $realtime;
+      reg_accept_edge = reg_edge;
+    end
   end
 
   always @(negedge clk_reg) begin
@@ -317,6 +325,60 @@
     reg_ack_before = reg_ack && !reg_reset_at_edge;
   end
 
+  // Expected ALIGN_LOST
+  // A loss that the bench causes is noted as open until it has surely reached the management domain,
+  // and a read in that time may show it or not. A possible loss, after a core reset, stays open until
+  // a read after its settling time or a read of ALIGN_LOSS tells.
+  localparam real LOSS_SETTLE_NS = 500.0;
+
+  bit lost_set = 0;
+  bit lost_open = 0;
+  bit lost_certain = 0;
+  realtime lost_settle_time = 0;
+  int status_bit_expected = 0;
+  longint status_read_edge = -1;
+  longint align_loss_read_edge = -1;
+  int align_loss_carry = 0;
+
+  function automatic void settle_open_loss(realtime now);
+    if (lost_open && lost_certain && now >= lost_settle_time) begin
+      lost_set = 1;
+      lost_open = 0;
+      lost_certain = 0;
+    end
+  endfunction
+
+  function automatic void note_loss(bit certain, real settle_ns);
+    settle_open_loss($realtime);
+    lost_open = 1;
+    lost_certain |= certain;
+    if ($realtime + settle_ns > lost_settle_time) lost_settle_time = $realtime + settle_ns;
+  endfunction
+
+  function automatic void loss_settles_in(real settle_ns);
+    lost_settle_time = $realtime + settle_ns;
+  endfunction
+
+  function automatic void clear_losses();
+    lost_set = 0;
+    lost_open = 0;
+    lost_certain = 0;
+  endfunction
+
+  // Bit 2 that a read of CORE_STATUS must show, or -1 when either value is right
+  function automatic int align_lost_read(bit seen, realtime accepted);
+    int expected;
+    settle_open_loss(accepted);
+    expected = lost_set ? 1 : lost_open ? -1 : 0;
+    if ((!lost_set && seen) || accepted >= lost_settle_time) begin
+      lost_open = 0;
+      lost_certain = 0;
+    end
+    lost_set = 0;
+    status_read_edge = reg_accept_edge;
+    return expected;
+  endfunction
+
   // Register master
   realtime reg_bus_time = -1.0;
 
@@ -334,6 +396,8 @@
     end while (!reg_ack && waited < 40);
     if (!reg_ack) fail($sformatf("no reg_ack for address %h", address));
     read_data = reg_rdata;
+    if (!write && address == ADDRESS_CORE_STATUS) status_bit_expected = align_lost_read(read_data[2], reg_accept_time);
+    if (!write && address == ADDRESS_ALIGN_LOSS) align_loss_read_edge = reg_accept_edge;
     if (write && reg_rdata != 0) fail($sformatf("write to %h acknowledged with data %h", address, reg_rdata));
 
     // Hold the request over the edge after the acknowledge
@@ -364,6 +428,28 @@
     if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
   endtask
 
+  // CORE_STATUS with bits 1 and 0 given and ALIGN_LOST as the bench expects it
+  task automatic expect_status(input bit [1:0] status, input string name);
+    bit [31:0] value, count;
+
+    // Settle a possible loss from ALIGN_LOSS, when no status read came since that counter was last read
+    if (lost_open && !lost_certain) begin
+      if (align_loss_read_edge < status_read_edge) begin
+        fail($sformatf("%s: ALIGN_LOST unknown to the bench, CORE_STATUS read since ALIGN_LOSS", name));
+      end else begin
+        reg_read_word(ADDRESS_ALIGN_LOSS, count);
+        align_loss_carry += int'(count);
+        if (count != 0) lost_set = 1;
+        lost_open = 0;
+      end
+    end
+
+    reg_read_word(ADDRESS_CORE_STATUS, value);
+    if (status_bit_expected < 0) fail($sformatf("%s: ALIGN_LOST unknown to the bench at this read", name));
+    else if (value !== {29'd0, status_bit_expected[0], status})
+      fail($sformatf("%s reads %h, expected %h", name, value, {29'd0, status_bit_expected[0], status}));
+  endtask
+
   task automatic read_justification();
     bit [31:0] value;
     reg_read_word(ADDRESS_JUSTIFICATION, value);
@@ -434,6 +520,8 @@
     limit = $realtime + timeout_ns;
     do begin
       reg_read_word(address, data);
+      if (address == ADDRESS_CORE_STATUS && (data[31:3] != 0 || (status_bit_expected >= 0 && data[2] != status_bit_expected[0])))
+        fail($sformatf("%s reads %h, ALIGN_LOST expected %0d", name, data, status_bit_expected));
     end while ((data & mask) != value && $realtime < limit);
     if ((data & mask) != value) fail($sformatf("%s reads %h, expected %h under mask %h within %0.0f ns", name, data, value, mask, timeout_ns));
   endtask
@@ -454,6 +542,7 @@
     if ($realtime != reg_bus_time) @(negedge clk_reg);
     rst_reg_n = 1;
     reg_bus_time = $realtime;
+    clear_losses();
   endtask
 
   // Management reset of 32 ns with a write held from inside it
@@ -469,17 +558,22 @@
     repeat (7) @(negedge clk_reg);
     rst_reg_n = 1;
     reg_bus_time = $realtime;
+    clear_losses();
     reg_access(1, address, data, value);
   endtask
 
+  // Whether a core reset counts a loss is left open, so each one is noted as a possible loss
   task automatic pulse_core(bit [1:0] request);
     rst_core_n = 0;
     wait_ns(32.0);
     release_core(request);
+    note_loss(0, LOSS_SETTLE_NS);
   endtask
 
+  // Called while aligned, so each client reset is a loss
   task automatic pulse_client();
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     wait_ns(32.0);
     release_rx();
   endtask
@@ -630,6 +724,8 @@
   task automatic check_counters(string what);
     bit [31:0] value;
     reg_read_word(ADDRESS_ALIGN_LOSS, value);
+    value += align_loss_carry;
+    align_loss_carry = 0;
     if (value < expected_align_loss || value > expected_align_loss + align_loss_slack)
       fail($sformatf("%s: ALIGN_LOSS reads %0d, expected %0d to %0d", what, value, expected_align_loss, expected_align_loss + align_loss_slack));
     reg_read_word(ADDRESS_STORE_ERRORS, value);
@@ -652,7 +748,7 @@
   task automatic check_locked(string what);
     expect_register(ADDRESS_BLOCK_LOCK, ALL_STREAMS, $sformatf("%s: LANE_BLOCK_LOCK", what));
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS, $sformatf("%s: LANE_AM_LOCK", what));
-    expect_register(ADDRESS_CORE_STATUS, 1, $sformatf("%s: CORE_STATUS", what));
+    expect_status(1, $sformatf("%s: CORE_STATUS", what));
   endtask
 
   // Round safely ahead of the generator
@@ -684,6 +780,7 @@
 
     // Reverse the skew during a client reset
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     for (int lane = 0; lane < LANES; lane++) profile[lane] = 928 - lane * 928 / (LANES - 1);
     source.set_skew_profile(profile);
     wait_ns(40.0);
@@ -718,7 +815,7 @@
     expect_register(ADDRESS_BLOCK_LOCK, ALL_STREAMS, "late lanes: LANE_BLOCK_LOCK");
     wait_round(512 + 200);
     expect_register(ADDRESS_AM_LOCK, late_mask, "late lanes: LANE_AM_LOCK");
-    expect_register(ADDRESS_CORE_STATUS, 2, "late lanes: CORE_STATUS");
+    expect_status(2, "late lanes: CORE_STATUS");
     wait_lane_round(late, 768 + 8);
     wait_reg(6);
     expect_register(ADDRESS_AM_LOCK, later_mask, "late lanes after round 768: LANE_AM_LOCK");
@@ -732,6 +829,7 @@
 
     // Shorten the interval during a client reset
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     source.interval = 64;
     reg_write_word(ADDRESS_AM_INTERVAL, 64);
     wait_ns(32.0);
@@ -748,9 +846,10 @@
     source.header_fault_to[faulty] = round + 64;
     $display("%0.3f ns lock: invalid headers on lane %0d (stream %0d) from round %0d", $realtime, faulty, stream, round);
     wait_lane_round(faulty, round + 100);
+    note_loss(1, 0.0);
     expect_register(ADDRESS_BLOCK_LOCK, ALL_STREAMS & ~(20'd1 << stream), "block lock lost: LANE_BLOCK_LOCK");
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS & ~(20'd1 << stream), "block lock lost: LANE_AM_LOCK");
-    expect_register(ADDRESS_CORE_STATUS, 2, "block lock lost: CORE_STATUS");
+    expect_status(2, "block lock lost: CORE_STATUS");
     wait_client(lock_ns(), "block lock regained");
     check_locked("block lock regained");
     expect_register(ADDRESS_ALIGN_LOSS, 1, "block lock regained: ALIGN_LOSS");
@@ -765,8 +864,9 @@
     source.decoy_marker_to[faulty] = marker + 3 * 64 + 1;
     $display("%0.3f ns lock: markers of lane %0d (stream %0d) broken from round %0d", $realtime, faulty, stream, marker);
     wait_lane_round(faulty, marker + 2 * 64 + 32);
+    note_loss(1, 0.0);
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS, "three markers missed: LANE_AM_LOCK");
-    expect_register(ADDRESS_CORE_STATUS, 2, "three markers missed: CORE_STATUS");
+    expect_status(2, "three markers missed: CORE_STATUS");
     wait_lane_round(faulty, marker + 3 * 64 + 32);
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS & ~(20'd1 << stream), "four markers missed: LANE_AM_LOCK");
     expect_register(ADDRESS_BLOCK_LOCK, ALL_STREAMS, "four markers missed: LANE_BLOCK_LOCK");
@@ -808,8 +908,9 @@
 
       // Check that only this stream dropped out
       wait_lane_round(lane, round + 60);
+      note_loss(1, 0.0);
       expect_register(ADDRESS_BLOCK_LOCK, ALL_STREAMS & ~(20'd1 << stream), $sformatf("stream %0d out: LANE_BLOCK_LOCK", stream));
-      expect_register(ADDRESS_CORE_STATUS, 2, $sformatf("stream %0d out: CORE_STATUS", stream));
+      expect_status(2, $sformatf("stream %0d out: CORE_STATUS", stream));
 
       // Realign with this stream last and map two intervals unbroken
       wait_client(lock_ns(), $sformatf("stream %0d back", stream));
@@ -891,7 +992,7 @@
     expect_register(ADDRESS_BLOCK_LOCK, 0, "LANE_BLOCK_LOCK");
     expect_register(ADDRESS_AM_LOCK, 0, "LANE_AM_LOCK");
     wait_core(100);
-    expect_register(ADDRESS_CORE_STATUS, 2, "CORE_STATUS");
+    expect_status(2, "CORE_STATUS");
     expect_register(ADDRESS_STORE_ERRORS, 0, "STORE_ERRORS");
     expect_register(ADDRESS_ALIGN_LOSS, 0, "ALIGN_LOSS");
     for (int s = 0; s < LANES; s++) expect_register(ADDRESS_BIP_ERRORS + 16'(4 * s), 0, $sformatf("BIP_ERRORS %0d", s));
@@ -953,14 +1054,14 @@
     while (pay_csf !== 1 && $realtime < written + 16 * reg_period + 20 * core_period) @(posedge clk_core);
     if (pay_csf !== 1) fail("pay_csf not raised by FORCE_REPLACEMENT within 16 clk_reg cycles");
     wait_reg(8);
-    expect_register(ADDRESS_CORE_STATUS, 3, "forced: CORE_STATUS");
+    expect_status(3, "forced: CORE_STATUS");
     expect_register(ADDRESS_CONTROL, 1, "forced: CONTROL");
     wait_frames(1);
     if (!demapper.in_client() && demapper.state != STREAM_REPLACEMENT) fail("stream lost under FORCE_REPLACEMENT");
     reg_write_word(ADDRESS_CONTROL, 0);
     wait_client(interval_ns() + 3000.0, "released");
     if (pay_csf !== 0) fail("pay_csf still set after FORCE_REPLACEMENT cleared");
-    expect_register(ADDRESS_CORE_STATUS, 1, "released: CORE_STATUS");
+    expect_status(1, "released: CORE_STATUS");
     read_justification();
 
     // Set and clear at once from a quiet port; the set must still reach the core
@@ -974,7 +1075,7 @@
       wait_client(interval_ns() + 3000.0, $sformatf("set and clear %0d", k));
     end
     expect_register(ADDRESS_CONTROL, 0, "set and clear: CONTROL");
-    expect_register(ADDRESS_CORE_STATUS, 1, "set and clear: CORE_STATUS");
+    expect_status(1, "set and clear: CORE_STATUS");
 
     // Read back to back while planted errors arrive
     lane = 5;
@@ -1014,13 +1115,13 @@
     wait_register(ADDRESS_CORE_STATUS, 1, 1, lock_ns(), $sformatf("%s: CORE_STATUS", what));
     if (force_value) begin
       wait_ns(interval_ns() + 1000.0);
-      expect_register(ADDRESS_CORE_STATUS, 3, $sformatf("%s: CORE_STATUS", what));
+      expect_status(3, $sformatf("%s: CORE_STATUS", what));
       if (pay_csf !== 1) fail($sformatf("%s: pay_csf clear under FORCE_REPLACEMENT", what));
       if (demapper.segments_started != segments) fail($sformatf("%s: client mapped under FORCE_REPLACEMENT", what));
     end else begin
       wait_client(2.0 * interval_ns() + 2000.0, what);
       wait_reg(8);
-      expect_register(ADDRESS_CORE_STATUS, 1, $sformatf("%s: CORE_STATUS", what));
+      expect_status(1, $sformatf("%s: CORE_STATUS", what));
     end
   endtask
 
@@ -1051,6 +1152,7 @@
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS, "in core reset: LANE_AM_LOCK");
     wait_ns(32.0);
     release_core(2'b11);
+    note_loss(0, LOSS_SETTLE_NS);
     expect_register(ADDRESS_AM_LOCK, ALL_STREAMS, "after core reset: LANE_AM_LOCK");
     wait_client(lock_ns(), "after core reset");
     expect_register(ADDRESS_AM_INTERVAL, 128, "core reset: AM_INTERVAL");
@@ -1062,6 +1164,7 @@
     // Reset the client alone, with every lane starting a block at the first bit that the lock search takes
     #(0.7);
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     wait_ns(32.0);
     release_rx();
     check_first_lock("after client reset");
@@ -1089,6 +1192,7 @@
         release_rx();
       end
     join
+    note_loss(0, LOSS_SETTLE_NS);
     expect_register(ADDRESS_CONTROL, 0, "all resets: CONTROL");
     wait_client(lock_ns(), "after all resets");
     check_locked("all resets");
@@ -1103,14 +1207,16 @@
     reg_write_word(ADDRESS_CONTROL, 0);
     wait_ns(32.0);
     release_core(2'b01);
+    note_loss(0, LOSS_SETTLE_NS);
     wait_client(lock_ns(), "two writes in core reset");
-    expect_register(ADDRESS_CORE_STATUS, 1, "two writes in core reset: CORE_STATUS");
+    expect_status(1, "two writes in core reset: CORE_STATUS");
     rst_core_n = 0;
     reg_write_word(ADDRESS_CONTROL, 1);
     reg_write_word(ADDRESS_CONTROL, 0);
     reg_write_word(ADDRESS_CONTROL, 1);
     wait_ns(32.0);
     release_core(2'b11);
+    note_loss(0, LOSS_SETTLE_NS);
     check_force(1, "three writes in core reset");
     reg_write_word(ADDRESS_CONTROL, 0);
     wait_client(lock_ns(), "force cleared");
@@ -1118,12 +1224,14 @@
 
     // Write twice, then three times, in client reset
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     reg_write_word(ADDRESS_AM_INTERVAL, 300);
     reg_write_word(ADDRESS_AM_INTERVAL, 128);
     wait_ns(32.0);
     release_rx();
     wait_client(lock_ns(), "two writes in client reset");
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     reg_write_word(ADDRESS_AM_INTERVAL, 300);
     reg_write_word(ADDRESS_AM_INTERVAL, 200);
     reg_write_word(ADDRESS_AM_INTERVAL, 128);
@@ -1150,10 +1258,11 @@
     @(negedge clk_reg);
     rst_reg_n = 1;
     reg_bus_time = $realtime;
+    clear_losses();
     reg_write_word(ADDRESS_AM_INTERVAL, 128);
     expect_register(ADDRESS_CONTROL, 0, "long management reset: CONTROL");
     wait_client(2.0 * interval_ns() + 2000.0, "after a long management reset");
-    expect_register(ADDRESS_CORE_STATUS, 1, "long management reset: CORE_STATUS");
+    expect_status(1, "long management reset: CORE_STATUS");
     check_counters("long management reset");
     $display("%0.3f ns resets: long management reset passed", $realtime);
   endtask
@@ -1211,7 +1320,7 @@
     while (pay_csf !== 1 && $realtime < written + 16 * reg_period + 20 * core_period) @(posedge clk_core);
     if (pay_csf !== 1) fail("pay_csf not raised by FORCE_REPLACEMENT within 16 clk_reg cycles");
     wait_reg(8);
-    expect_register(ADDRESS_CORE_STATUS, 3, "forced: CORE_STATUS");
+    expect_status(3, "forced: CORE_STATUS");
     wait_frames(1);
     measure_window(40, 1, REPLACEMENT_BITS_PER_CYCLE, "replacement");
     $display("FIGURE replacement_gbps %0.4f", window_gbps);
@@ -1236,6 +1345,7 @@
     framer_credit = 0;
     pattern = NOMINAL;
     wait_client(lock_ns(), "after underflow");
+    note_loss(1, 0.0);
     if (demapper.store_restarts != 1) fail($sformatf("%0d store restarts after an underflow", demapper.store_restarts));
     expected_store_errors = 1;
     expected_align_loss = 1;
@@ -1247,6 +1357,7 @@
     framer_credit = 0;
     pattern = RANDOM;
     wait_client(lock_ns(), "after overflow");
+    note_loss(1, 0.0);
     if (demapper.store_restarts != 2) fail($sformatf("%0d store restarts after an overflow", demapper.store_restarts));
     demapper.store_error_allowed = 0;
     measure_window(4, 0, 160.0 * core_period / rx_period, "after overflow");
@@ -1260,12 +1371,14 @@
     // The framer asks for two words in seven cycles of eight to match the slowed rounds, and pauses
     // after the loss to give the payload store back the words that the replacement did not bring.
     rst_rx_n = 0;
+    note_loss(1, LOSS_SETTLE_NS);
     source.interval = 64;
     reg_write_word(ADDRESS_AM_INTERVAL, 64);
     for (int stream = 0; stream < LANES; stream++) begin
       // Realign with this stream ahead
       for (int lane = 0; lane < LANES; lane++) profile[lane] = lane == source.lane_of_stream[stream] ? 0 : 640;
       rst_rx_n = 0;
+      note_loss(0, LOSS_SETTLE_NS);
       source.set_skew_profile(profile);
       wait_ns(32.0);
       release_rx();
@@ -1274,7 +1387,9 @@
       // Slow the core until the alignment ends, then give the store its words back
       pattern = HEAVY;
       core_period = 5.0;
+      note_loss(1, 1.0e9);
       wait_register(ADDRESS_CORE_STATUS, 1, 0, 3000.0, $sformatf("clk_core slowed, stream %0d earliest: CORE_STATUS", stream));
+      loss_settles_in(LOSS_SETTLE_NS);
       core_period = nominal_core_period;
       pattern = PAUSE;
       wait_core(36);
@@ -1288,6 +1403,203 @@
     $display("%0.3f ns store: %0d resynchronizations", $realtime, demapper.resyncs);
   endtask
 
+  // Register read accepted at a given clk_reg edge, restarting a stopped clock
+  task automatic read_at_edge(input longint target, input bit [15:0] address, output bit [31:0] data);
+    if (reg_edge >= target) fail($sformatf("read of %h for edge %0d comes after edge %0d", address, target, reg_edge));
+    if (reg_clock_stopped && target > reg_edge + 1) reg_clock_stopped = 0;
+    wait (reg_edge >= target - 1);
+    if (clk_reg) @(negedge clk_reg);
+    reg_bus_time = $realtime;
+
+    // Restart a picosecond after the request is driven, so that the first edge never shares its time step
+    if (reg_clock_stopped) fork
+      begin
+        #(0.001);
+        reg_clock_stopped = 0;
+      end
+    join_none
+    reg_read_word(address, data);
+    if (reg_accept_edge != target) fail($sformatf("read of %h accepted at edge %0d, not at %0d", address, reg_accept_edge, target));
+  endtask
+
+  // Break one marker of one lane, a round with markers on some lanes only, and wait for pay_csf
+  task automatic lose_alignment(input int lane);
+    int marker;
+    realtime limit;
+    marker = source.marker_after(future_round(4));
+    source.marker_fault_from[lane] = marker;
+    source.marker_fault_to[lane] = marker + 1;
+    wait_lane_round(lane, marker - 2);
+    limit = $realtime + 2000.0;
+    while (pay_csf !== 1 && $realtime < limit) @(posedge clk_core);
+    if (pay_csf !== 1) fail($sformatf("no pay_csf after the broken marker of lane %0d in round %0d", lane, marker));
+  endtask
+
+  // Lose alignment with clk_reg stopped until the client is mapped again, and leave the restart to the first read
+  // The loss then waits at the synchronizer as a steady toggle, so it reaches the register file a fixed
+  // number of edges after the restart, and ALIGNED and CSF read as before the stop.
+  task automatic lose_alignment_stopped(input int lane, output longint restart);
+    realtime limit;
+
+    // Let configuration still on its way land first, since its handshake needs clk_reg
+    wait_reg(16);
+    @(negedge clk_reg);
+    reg_clock_stopped = 1;
+    lose_alignment(lane);
+    limit = $realtime + lock_ns();
+    while (pay_csf !== 0 && $realtime < limit) @(posedge clk_core);
+    if (pay_csf !== 0) fail($sformatf("client not mapped again after the broken marker of lane %0d", lane));
+    wait_ns(20.0);
+    restart = reg_edge + 1;
+    note_loss(1, 1.0e9);
+  endtask
+
+  // Offset of the first read after an edge, with reads on the edges of one parity
+  function automatic longint first_read_after(int parity, longint offset);
+    longint result;
+    result = offset + 1;
+    if ((result - parity) % 2 != 0) result++;
+    return result;
+  endfunction
+
+  // ALIGN_LOST in CORE_STATUS, revision 0x02
+  task automatic test_align_lost();
+    bit [31:0] value, expected;
+    bit [31:0] probe[16];
+    longint restart, arrival, shown, expected_shown, first_count[2];
+    int reads, attempts;
+    bit single, retry;
+    realtime limit;
+    start_up(64, 100.0, 200, 1, NOMINAL);
+
+    // Check the identifier and revision
+    expect_register(ADDRESS_ID, ID_VALUE, "ID");
+    $display("%0.3f ns align_lost: ID reads %h", $realtime, ID_VALUE);
+
+    // Read through lock and alignment, with no loss yet
+    reads = 0;
+    limit = $realtime + lock_ns();
+    while (!demapper.in_client() && $realtime < limit) begin
+      reg_read_word(ADDRESS_CORE_STATUS, value);
+      if (value[31:2] != 0) fail($sformatf("start: CORE_STATUS reads %h before any loss", value));
+      reads++;
+    end
+    wait_client(1.0, "align_lost", 0);
+    wait_reg(8);
+    for (int k = 0; k < 250; k++) begin
+      expect_register(ADDRESS_CORE_STATUS, 1, "aligned: CORE_STATUS");
+      reads++;
+    end
+
+    // Force the replacement and release it, which loses nothing
+    reg_write_word(ADDRESS_CONTROL, 1);
+    limit = $realtime + 16 * reg_period + 20 * core_period;
+    while (pay_csf !== 1 && $realtime < limit) @(posedge clk_core);
+    wait_reg(8);
+    for (int k = 0; k < 100; k++) begin
+      expect_register(ADDRESS_CORE_STATUS, 3, "forced: CORE_STATUS");
+      reads++;
+    end
+    reg_write_word(ADDRESS_CONTROL, 0);
+    wait_client(interval_ns() + 3000.0, "released");
+    wait_reg(8);
+    for (int k = 0; k < 100; k++) begin
+      expect_register(ADDRESS_CORE_STATUS, 1, "released: CORE_STATUS");
+      reads++;
+    end
+    expect_register(ADDRESS_ALIGN_LOSS, 0, "quiet: ALIGN_LOSS");
+    $display("%0.3f ns align_lost: %0d reads without a loss, ALIGN_LOST clear in each", $realtime, reads);
+
+    // Set by a loss, kept through a write, read while the alignment is still lost, and cleared by that read
+    lose_alignment(3);
+    wait_reg(10);
+    note_loss(1, 0.0);
+    reg_write_word(ADDRESS_CORE_STATUS, 32'hFFFF_FFFF);
+    expect_register(ADDRESS_CORE_STATUS, 6, "loss: CORE_STATUS");
+    expect_register(ADDRESS_CORE_STATUS, 2, "loss, second read: CORE_STATUS");
+    wait_client(lock_ns(), "after the loss");
+    wait_reg(8);
+    expect_register(ADDRESS_CORE_STATUS, 1, "realigned: CORE_STATUS");
+    expect_register(ADDRESS_ALIGN_LOSS, 1, "loss: ALIGN_LOSS");
+    $display("%0.3f ns align_lost: set by a loss and cleared by the first read", $realtime);
+
+    // Clear by the management reset, in mid-interval so that the client keeps its marker interval
+    lose_alignment(8);
+    wait_client(lock_ns(), "before the management reset");
+    wait_reg(8);
+    note_loss(1, 0.0);
+    expect_register(ADDRESS_ALIGN_LOSS, 1, "before the management reset: ALIGN_LOSS");
+    wait_round(source.marker_after(source.newest_round()) + 20);
+    pulse_management(ADDRESS_AM_INTERVAL, 64);
+    expect_register(ADDRESS_CORE_STATUS, 1, "after the management reset: CORE_STATUS");
+    expect_register(ADDRESS_ALIGN_LOSS, 0, "after the management reset: ALIGN_LOSS");
+    expect_register(ADDRESS_AM_INTERVAL, 64, "after the management reset: AM_INTERVAL");
+    $display("%0.3f ns align_lost: cleared by the management reset", $realtime);
+
+    // Find the edge after the restart at which ALIGN_LOSS counts the loss, from reads on even and odd edges
+    for (int parity = 0; parity < 2; parity++) begin
+      lose_alignment_stopped(11 + parity, restart);
+      first_count[parity] = -1;
+      for (int k = 0; k < 10 && first_count[parity] < 0; k++) begin
+        read_at_edge(restart + parity + 2 * k, ADDRESS_ALIGN_LOSS, value);
+        if (value != 0) first_count[parity] = parity + 2 * k;
+        if (value > 1) fail($sformatf("ALIGN_LOSS reads %0d after one loss", value));
+      end
+      if (first_count[parity] < 0) fail($sformatf("ALIGN_LOSS did not count the loss within %0d edges of the restart", parity + 18));
+      expect_register(ADDRESS_CORE_STATUS, 5, "after a stopped clock: CORE_STATUS");
+      expect_register(ADDRESS_CORE_STATUS, 1, "after a stopped clock, second read: CORE_STATUS");
+    end
+    if (first_count[0] - first_count[1] != 1 && first_count[1] - first_count[0] != 1)
+      fail($sformatf("ALIGN_LOSS counted the loss at different edges: first read with the count at %0d and %0d",
+                     first_count[0], first_count[1]));
+    arrival = (first_count[0] < first_count[1] ? first_count[0] : first_count[1]) - 1;
+    $display("%0.3f ns align_lost: ALIGN_LOSS counts the loss at edge %0d after the restart", $realtime, arrival);
+
+    // Read CORE_STATUS on the counting edge and on the edge after it
+    // Only the first read after the counting edge may show the bit, so a read on that edge returns the value
+    // before it. A synchronizer model that resolves a cycle late can move the loss by an edge, so an outcome
+    // that fits a loss one edge early or late is tried again, up to six times. The plain synchronizer
+    // fixes the edge, and a wrong bit then gives the same outcome every time.
+    for (int parity = 0; parity < 2; parity++) begin
+      attempts = 0;
+      do begin
+        attempts++;
+        lose_alignment_stopped((13 + parity + 2 * attempts) % LANES, restart);
+        reads = 0;
+        shown = -1;
+        single = 1;
+        for (int offset = parity; offset <= arrival + 5; offset += 2) begin
+          read_at_edge(restart + offset, ADDRESS_CORE_STATUS, probe[reads]);
+          if (probe[reads] == 5 && shown < 0) shown = offset;
+          else if (probe[reads] != 1) single = 0;
+          reads++;
+        end
+        expect_register(ADDRESS_ALIGN_LOSS, 1, "stopped clock: ALIGN_LOSS");
+        expected_shown = first_read_after(parity, arrival);
+        retry = single && shown != expected_shown && attempts < 6 &&
+                (shown == first_read_after(parity, arrival - 1) || shown == first_read_after(parity, arrival + 1));
+        if (retry) $display("%0.3f ns align_lost: CORE_STATUS shows the loss on edge %0d, as for a loss counted one edge %s, trying again",
+                            $realtime, shown, shown < expected_shown ? "early" : "late");
+      end while (retry);
+      for (int k = 0; k < reads; k++) begin
+        expected = parity + 2 * k == expected_shown ? 5 : 1;
+        if (probe[k] !== expected)
+          fail($sformatf("CORE_STATUS read at edge %0d after the restart, loss counted at %0d%s, reads %h, expected %h",
+                         parity + 2 * k, arrival, parity + 2 * k == arrival ? " (same edge)" : "", probe[k], expected));
+      end
+      if ((arrival - parity) % 2 == 0)
+        $display("%0.3f ns align_lost: a read on edge %0d meets the loss, returns %h, and the next returns %h (%0d attempts)",
+                 $realtime, arrival, probe[(arrival - parity) / 2], probe[(arrival - parity) / 2 + 1], attempts);
+      else
+        $display("%0.3f ns align_lost: a read on edge %0d, the first after the loss, returns %h (%0d attempts)",
+                 $realtime, arrival + 1, probe[(arrival + 1 - parity) / 2], attempts);
+    end
+
+    // Check the counters at the end
+    expected_align_loss = 0;
+    check_counters("align_lost");
+  endtask
+
   // Register reads of JUSTIFICATION against the JC bytes sent
   task automatic check_justification_reads();
     foreach (justification_reads[i])
@@ -1353,6 +1665,7 @@
       "replacement": test_replacement();
       "store": test_store();
       "streams": test_streams();
+      "align_lost": test_align_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     read_justification();
