--- a/tb/wau_tb.sv
+++ b/tb/wau_tb.sv
@@ -18,7 +18,7 @@
   localparam int RST_N_MIN_CLK = 4;
   localparam int ROUND_TRIP_NEAR = 7;
   localparam int ROUND_TRIP_FAR = 9;
-  localparam logic [31:0] ID_VALUE = 32'h5741_5501;
+  localparam logic [31:0] ID_VALUE = 32'h5741_5502;
 
   // The root is written after five aggregate returns of at least six cycles each, so no frame
   // can be accepted earlier than this after a partition's last row.
@@ -47,6 +47,7 @@
   localparam logic [11:0] ADDR_ROWS = 12'h008;
   localparam logic [11:0] ADDR_ROUND_TRIP = 12'h00C;
   localparam logic [11:0] ADDR_ID = 12'h010;
+  localparam logic [31:0] STATUS_STALL = 32'h8;
   localparam logic [31:0] STATUS_QUERY = 32'h100;
   localparam logic [31:0] STATUS_BUILD = 32'h200;
   localparam logic [11:0] UNMAPPED [10] = '{12'h014, 12'h018, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001,
@@ -188,6 +189,13 @@
   logic [31:0] status_expected = '0;
   int status_from = 0;
 
+  // STATUS bit 3, followed from the result port
+  bit stall_expected = 1'b0;
+  bit stall_known = 1'b1;
+  longint stall_total = 0;
+  bit stall_hold = 1'b0;
+  int stall_unchecked = 0;
+
   // run control
   string test_name;
   int seed = 1;
@@ -502,12 +510,24 @@
     bit row_fire;
     bit frame_fire;
     bit result_fire;
+    bit stalled;
     bit first;
 
     cycle = cycle + 1;
     row_fire = s_row_tvalid && s_row_tready;
     frame_fire = s_frame_tvalid && s_frame_tready;
     result_fire = m_result_tvalid && m_result_tready;
+    stalled = rst_n && m_result_tvalid === 1'b1 && m_result_tready === 1'b0;
+
+    // result stall bit
+    if (!rst_n) begin
+      stall_expected = 1'b0;
+      stall_known = 1'b1;
+    end else if (stalled) begin
+      stall_expected = 1'b1;
+      stall_known = 1'b1;
+      stall_total++;
+    end
 
     if (!rst_n) schedule_reset();
     else schedule_cycle();
@@ -592,6 +612,10 @@
     // result readiness
     if (first) begin
       m_result_tready <= 1'b1;
+    end else if (stall_hold) begin
+      // tready stays low until a result has waited one cycle
+      m_result_tready <= stalled;
+      if (stalled) stall_hold = 1'b0;
     end else begin
       case (ready_mode)
         READY_ALWAYS: m_result_tready <= 1'b1;
@@ -698,7 +722,24 @@
                              input logic [31:0] mask = '1, input bit expect_error = 1'b0);
     logic [31:0] value;
     bit error;
+    bit stall_before;
+    bit known_before;
+    longint stalls_before;
+    stall_before = stall_expected;
+    known_before = stall_known;
+    stalls_before = stall_total;
     apb_read(address, value, error);
+
+    // Bit 3 is left unchecked after a stall that met a clearing write, or one inside this read
+    // while the bit was clear, because the ports do not show the cycle in which the core cleared
+    // or sampled it.
+    if (address == ADDR_STATUS && mask[3]) begin
+      expected[3] = stall_expected;
+      if (!known_before || !stall_known || (!stall_before && stall_total != stalls_before)) begin
+        mask[3] = 1'b0;
+        stall_unchecked++;
+      end
+    end
     if (error !== expect_error)
       fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
     else if ((value & mask) !== (expected & mask))
@@ -707,10 +748,20 @@
 
   task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
     bit error;
+    longint stalls_before;
+    stalls_before = stall_total;
     apb_write(address, data, error);
     if (error !== expect_error)
       fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
     if (address == ADDR_CTRL && !error) ctrl_value = data[1:0];
+    if (address == ADDR_STATUS && data[3] && !error) begin
+      if (stall_total == stalls_before) begin
+        stall_expected = 1'b0;
+        stall_known = 1'b1;
+      end else begin
+        stall_known = 1'b0;
+      end
+    end
   endtask
 
   // Writes CTRL for the next partition once the current one has latched its operation.
@@ -817,15 +868,35 @@
     wait_through(p);
   endtask
 
+  // Holds m_result_tready low for exactly one cycle with a result waiting. The result stream
+  // must otherwise be always ready.
+  task automatic stall_once();
+    longint stalls_before;
+    stalls_before = stall_total;
+    stall_hold = 1'b1;
+    wait (!stall_hold);
+    wait_cycles(2);
+    if (stall_total != stalls_before + 1)
+      fail($sformatf("%0d stalled cycles where one was set up", stall_total - stalls_before));
+  endtask
+
+  // partition p with one stalled cycle after its first result
+  task automatic run_stalled(input int p);
+    open_through(p);
+    wait (result_ptr > part_result_start[p]);
+    stall_once();
+    wait_through(p);
+  endtask
+
   // Status and ROWS once the unit is idle after partition p.
   task automatic check_idle(input int p, input bit clear = 1'b1);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
     read_expect(ADDR_ROWS, part_rows[p]);
     if (clear) begin
       write_expect(ADDR_STATUS, 32'h7);
       status_expected = '0;
-      read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+      read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
     end
   endtask
 
@@ -884,6 +955,7 @@
     $display("FIGURE workload_cycles %0d", last_result_cycle - first_frame_cycle);
     $display("FIGURE workload_results %0d", result_total);
     drain();
+    if (stall_total != 0) fail($sformatf("the result stream stalled in %0d cycles", stall_total));
     check_idle(part_count - 1, 1'b0);
   endtask
 
@@ -967,8 +1039,11 @@
     load_case("errors");
     power_up();
     keeper_on = 1'b1;
+
+    // bit 3, set in partition 0, outlives every later clear of bits 0 to 2
     for (int p = 0; p < part_count; p++) begin
-      run_through(p);
+      if (p == 0) run_stalled(p);
+      else run_through(p);
       check_idle(p);
     end
     keeper_on = 1'b0;
@@ -993,6 +1068,9 @@
     read_expect(ADDR_ROWS, part_rows[part_count - 1]);
     write_expect(ADDR_ID, 32'h0);
     read_expect(ADDR_ID, ID_VALUE);
+
+    // writes elsewhere with bit 3 high leave STATUS
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
     drain();
   endtask
 
@@ -1021,10 +1099,15 @@
     wait (row_ptr >= 300);
     core_reset(2.0 * rst_n_min_ns(), 0, ADDR_ID, ID_VALUE);
     read_expect(ADDR_CTRL, 32'd0);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
     read_expect(ADDR_ROWS, 32'd0);
     read_expect(ADDR_ROUND_TRIP, 32'd0);
 
+    // one stalled result, for the next reset to clear
+    wait (result_ptr > 0);
+    stall_once();
+    read_expect(ADDR_STATUS, STATUS_STALL, STATUS_STALL);
+
     // in mid-query with the contexts busy, after partition 0's range error
     wait (frame_ptr >= part_frame_start[1] + 200);
     core_reset(rst_n_min_ns(), 1, ADDR_STATUS, STATUS_BUILD);
@@ -1083,7 +1166,7 @@
     power_up();
     read_expect(ADDR_ID, ID_VALUE);
     read_expect(ADDR_CTRL, 32'd0);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
     read_expect(ADDR_ROWS, 32'd0);
     read_expect(ADDR_ROUND_TRIP, 32'd0);
     for (int op = 2; op >= 0; op--) begin
@@ -1095,35 +1178,49 @@
     // phases seen in STATUS
     open_through(0);
     wait (row_ptr >= 1000);
-    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_BUILD | STATUS_QUERY);
+    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_BUILD | STATUS_QUERY | STATUS_STALL);
     ready_mode = READY_RANDOM;
     ready_pct = 0;
     wait (frame_ptr >= 100);
-    read_expect(ADDR_STATUS, STATUS_QUERY | 32'h1, STATUS_BUILD | STATUS_QUERY | 32'h1);
+    read_expect(ADDR_STATUS, STATUS_QUERY | 32'h1, STATUS_BUILD | STATUS_QUERY | STATUS_STALL | 32'h1);
     ready_mode = READY_ALWAYS;
     wait_through(0);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
     read_expect(ADDR_ROWS, 32'd4096);
 
-    // write one to clear
+    // write one to clear, with bit 3 set by the held results
     write_expect(ADDR_STATUS, 32'h0);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
     write_expect(ADDR_STATUS, 32'h6);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
+    write_expect(ADDR_STATUS, 32'h8);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
     write_expect(ADDR_STATUS, 32'h1);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
 
-    run_through(1);
+    // one stalled cycle sets bit 3
+    run_stalled(1);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
     read_expect(ADDR_ROWS, 32'd50);
+
+    // presetn alone leaves STATUS
+    apb_lock();
+    presetn = 1'b0;
+    #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
+    release_presetn();
+    apb_unlock();
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
+
     write_expect(ADDR_STATUS, 32'h1);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
     write_expect(ADDR_STATUS, 32'h2);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
     write_expect(ADDR_STATUS, 32'h4);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h307);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    write_expect(ADDR_STATUS, 32'h8);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
     status_expected = '0;
 
     // round trip kept and cleared
@@ -1201,8 +1298,9 @@
     load_case("apb_reset");
     power_up();
     keeper_on = 1'b1;
-    run_through(0);
+    run_stalled(0);
     keeper_on = 1'b0;
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
 
     apb_lock();
     @(posedge pclk);
@@ -1214,6 +1312,7 @@
 
     for (int write = 0; write < 2; write++)
       for (int offset = 0; offset < span; offset++) presetn_in_transfer(write[0], offset);
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
 
     for (int write = 0; write < 2; write++) begin
       for (int offset = 0; offset < span; offset++) begin
@@ -1243,6 +1342,8 @@
       end
     end
 
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+
     // the core still works
     rewind(1);
     ctrl_value = 0;
@@ -1338,6 +1439,8 @@
     if (errors == 0) begin
       $display("test %s: %0d results checked in %0d cycles, %0d builds ended on schedule", test_name, result_ptr,
                cycle, builds_timed);
+      if (stall_unchecked > 0)
+        $display("note: STATUS bit 3 unchecked in %0d reads, each with a stall during the access", stall_unchecked);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
