--- a/tb/wau_tb.sv
+++ b/tb/wau_tb.sv
@@ -18,7 +18,7 @@
   localparam int RST_N_MIN_CLK = 4;
   localparam int ROUND_TRIP_NEAR = 7;
   localparam int ROUND_TRIP_FAR = 9;
-  localparam logic [31:0] ID_VALUE = 32'h5741_5502;
+  localparam logic [31:0] ID_VALUE = 32'h5741_5503;
 
   // The root is written after five aggregate returns of at least six cycles each, so no frame
   // can be accepted earlier than this after a partition's last row.
@@ -30,6 +30,10 @@
   localparam int FRAMES_AFTER_ROOT = 4;
   localparam int BUS_HISTORY = 16;
 
+  // STATUS bit 8 is high from the cycle after the root word is on the bus, two cycles before
+  // s_frame_tready rises
+  localparam int QUERY_AFTER_ROOT = 2;
+
   // Results that can still wait at the port when the next partition's first row is taken:
   // the 128 buffer slots and the four that the reader keeps in flight up to the skid register.
   localparam int RESULTS_HELD_MAX = 132;
@@ -48,6 +52,7 @@
   localparam logic [11:0] ADDR_ROUND_TRIP = 12'h00C;
   localparam logic [11:0] ADDR_ID = 12'h010;
   localparam logic [31:0] STATUS_STALL = 32'h8;
+  localparam logic [31:0] STATUS_FRAME_STALL = 32'h10;
   localparam logic [31:0] STATUS_QUERY = 32'h100;
   localparam logic [31:0] STATUS_BUILD = 32'h200;
   localparam logic [11:0] UNMAPPED [10] = '{12'h014, 12'h018, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001,
@@ -196,6 +201,20 @@
   bit stall_hold = 1'b0;
   int stall_unchecked = 0;
 
+  // STATUS bit 4, followed from the frame port and the query phase
+  bit query_phase = 1'b0;
+  longint query_from = -1;
+  int query_part = 0;
+  bit frame_stall_expected = 1'b0;
+  bit frame_stall_known = 1'b1;
+  longint frame_stall_total = 0;
+  longint frame_build_waits = 0;
+  longint frame_stalls_held = 0;
+  int held_frame = -1;
+  bit frame_unstalled = 1'b0;
+  bit frame_hold = 1'b0;
+  int frame_stall_unchecked = 0;
+
   // run control
   string test_name;
   int seed = 1;
@@ -476,6 +495,7 @@
     if (issue_parent && p == 4) begin
       for (int level = 0; level < 4; level++) parent_count[level] = 0;
       frames_open_cycle = cycle + FRAMES_AFTER_ROOT;
+      query_from = cycle + QUERY_AFTER_ROOT;
     end else if (issue_parent) begin
       parent_count[p] = (parent_count[p] + 1) % (256 >> (2 * p));
     end
@@ -511,6 +531,7 @@
     bit frame_fire;
     bit result_fire;
     bit stalled;
+    bit frame_waiting;
     bit first;
 
     cycle = cycle + 1;
@@ -532,6 +553,37 @@
     if (!rst_n) schedule_reset();
     else schedule_cycle();
 
+    // Query phase as STATUS bit 8 shows it. It ends in the cycle in which s_row_tready rises,
+    // unless that is a row discard of the same partition.
+    if (!rst_n) begin
+      query_phase = 1'b0;
+      query_from = -1;
+    end else if (query_from >= 0 && cycle >= query_from) begin
+      query_phase = 1'b1;
+      query_part = part_of_row(row_ptr - 1);
+      query_from = -1;
+    end else if (query_phase && s_row_tready === 1'b1 && row_ptr >= part_row_start[query_part + 1]) begin
+      query_phase = 1'b0;
+    end
+
+    // frame stall bit
+    frame_waiting = rst_n && s_frame_tvalid === 1'b1 && s_frame_tready === 1'b0;
+    if (!rst_n) begin
+      frame_stall_expected = 1'b0;
+      frame_stall_known = 1'b1;
+    end else if (frame_waiting && query_phase && frame_ptr >= part_frame_start[query_part + 1]
+                 && row_ptr < part_row_start[query_part + 1]) begin
+      // While rows are still discarded, s_row_tready cannot show the phase end, so this frame
+      // may be waiting after it.
+      frame_stall_known = 1'b0;
+    end else if (frame_waiting && query_phase) begin
+      frame_stall_expected = 1'b1;
+      frame_stall_known = 1'b1;
+      frame_stall_total++;
+    end else if (frame_waiting) begin
+      frame_build_waits++;
+    end
+
     // frames are first taken in the cycle that the build schedule gives
     if (rst_n && build_open) begin
       if (cycle == frames_open_cycle) begin
@@ -600,10 +652,31 @@
       if (frame_wait > 0) begin
         frame_wait--;
         s_frame_tvalid <= 1'b0;
+      end else if (frame_hold) begin
+        // the held frame waits exactly one cycle, the last before s_frame_tready rises
+        if (frame_ptr < frame_limit && build_open && cycle == frames_open_cycle - 2) begin
+          s_frame_tvalid <= 1'b1;
+          s_frame_tdata <= frame_mem[frame_ptr][31:0];
+          s_frame_tlast <= frame_mem[frame_ptr][32];
+          held_frame = frame_ptr;
+          frame_hold = 1'b0;
+        end else begin
+          s_frame_tvalid <= 1'b0;
+        end
       end else if (frame_ptr < frame_limit && (first || !chance(frame_gap_pct))) begin
-        s_frame_tvalid <= 1'b1;
+        s_frame_tvalid <= !frame_unstalled;
         s_frame_tdata <= frame_mem[frame_ptr][31:0];
         s_frame_tlast <= frame_mem[frame_ptr][32];
+
+        // An unstalled frame goes out in mid-cycle once s_frame_tready is seen high, so it is taken
+        // at the same edge as from a source that always offers. The readies never depend on tvalid.
+        if (frame_unstalled)
+          fork
+            begin
+              @(negedge clk);
+              if (rst_n && s_frame_tready === 1'b1) s_frame_tvalid <= 1'b1;
+            end
+          join_none
       end else begin
         s_frame_tvalid <= 1'b0;
       end
@@ -725,14 +798,20 @@
     bit stall_before;
     bit known_before;
     longint stalls_before;
+    bit frame_before;
+    bit frame_known_before;
+    longint frame_stalls_before;
     stall_before = stall_expected;
     known_before = stall_known;
     stalls_before = stall_total;
+    frame_before = frame_stall_expected;
+    frame_known_before = frame_stall_known;
+    frame_stalls_before = frame_stall_total;
     apb_read(address, value, error);
 
-    // Bit 3 is left unchecked after a stall that met a clearing write, or one inside this read
-    // while the bit was clear, because the ports do not show the cycle in which the core cleared
-    // or sampled it.
+    // Bits 3 and 4 are left unchecked after a stall that met a clearing write, or one inside this
+    // read while the bit was clear, because the ports do not show the cycle in which the core
+    // cleared or sampled it.
     if (address == ADDR_STATUS && mask[3]) begin
       expected[3] = stall_expected;
       if (!known_before || !stall_known || (!stall_before && stall_total != stalls_before)) begin
@@ -740,16 +819,26 @@
         stall_unchecked++;
       end
     end
+    if (address == ADDR_STATUS && mask[4]) begin
+      expected[4] = frame_stall_expected;
+      if (!frame_known_before || !frame_stall_known || (!frame_before && frame_stall_total != frame_stalls_before)) begin
+        mask[4] = 1'b0;
+        frame_stall_unchecked++;
+      end
+    end
     if (error !== expect_error)
       fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
     else if ((value & mask) !== (expected & mask))
-      fail($sformatf("APB read of %h: %h, expected %h (mask %h)", address, value, expected, mask));
+      fail($sformatf("APB read of %h: %h, expected %h (mask %h), bits %h differ", address, value, expected, mask,
+                     (value ^ expected) & mask));
   endtask
 
   task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
     bit error;
     longint stalls_before;
+    longint frame_stalls_before;
     stalls_before = stall_total;
+    frame_stalls_before = frame_stall_total;
     apb_write(address, data, error);
     if (error !== expect_error)
       fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
@@ -762,6 +851,14 @@
         stall_known = 1'b0;
       end
     end
+    if (address == ADDR_STATUS && data[4] && !error) begin
+      if (frame_stall_total == frame_stalls_before) begin
+        frame_stall_expected = 1'b0;
+        frame_stall_known = 1'b1;
+      end else begin
+        frame_stall_known = 1'b0;
+      end
+    end
   endtask
 
   // Writes CTRL for the next partition once the current one has latched its operation.
@@ -880,23 +977,46 @@
       fail($sformatf("%0d stalled cycles where one was set up", stall_total - stalls_before));
   endtask
 
-  // partition p with one stalled cycle after its first result
+  // Holds frames back until the cycle before s_frame_tready rises for the next build, so that
+  // exactly one frame cycle stalls in the query phase. Frames go out unstalled from now on.
+  task automatic hold_frames();
+    frame_unstalled = 1'b1;
+    frame_hold = 1'b1;
+    frame_stalls_held = frame_stall_total;
+  endtask
+
+  task automatic frame_stall_once();
+    wait (!frame_hold && frame_ptr > held_frame);
+    if (frame_stall_total != frame_stalls_held + 1)
+      fail($sformatf("%0d stalled frame cycles where one was set up", frame_stall_total - frame_stalls_held));
+  endtask
+
+  // partition p with one stalled frame cycle as its query phase opens and one stalled result
+  // cycle after its first result
   task automatic run_stalled(input int p);
+    bit unstalled;
+    unstalled = frame_unstalled;
+    hold_frames();
     open_through(p);
+    frame_stall_once();
     wait (result_ptr > part_result_start[p]);
     stall_once();
     wait_through(p);
+    if (frame_stall_total != frame_stalls_held + 1)
+      fail($sformatf("partition %0d: %0d stalled frame cycles where one was set up", p,
+                     frame_stall_total - frame_stalls_held));
+    frame_unstalled = unstalled;
   endtask
 
   // Status and ROWS once the unit is idle after partition p.
   task automatic check_idle(input int p, input bit clear = 1'b1);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
     read_expect(ADDR_ROWS, part_rows[p]);
     if (clear) begin
       write_expect(ADDR_STATUS, 32'h7);
       status_expected = '0;
-      read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+      read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     end
   endtask
 
@@ -950,12 +1070,15 @@
   task automatic test_workload();
     load_case("workload");
     power_up();
+    frame_unstalled = 1'b1;
     open_through(part_count - 1);
     wait_through(part_count - 1);
     $display("FIGURE workload_cycles %0d", last_result_cycle - first_frame_cycle);
     $display("FIGURE workload_results %0d", result_total);
     drain();
     if (stall_total != 0) fail($sformatf("the result stream stalled in %0d cycles", stall_total));
+    if (frame_stall_total + frame_build_waits != 0)
+      fail($sformatf("the frame stream stalled in %0d cycles", frame_stall_total + frame_build_waits));
     check_idle(part_count - 1, 1'b0);
   endtask
 
@@ -1040,7 +1163,7 @@
     power_up();
     keeper_on = 1'b1;
 
-    // bit 3, set in partition 0, outlives every later clear of bits 0 to 2
+    // bits 3 and 4, set in partition 0, outlive every later clear of bits 0 to 2
     for (int p = 0; p < part_count; p++) begin
       if (p == 0) run_stalled(p);
       else run_through(p);
@@ -1069,8 +1192,8 @@
     write_expect(ADDR_ID, 32'h0);
     read_expect(ADDR_ID, ID_VALUE);
 
-    // writes elsewhere with bit 3 high leave STATUS
-    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
+    // writes elsewhere with bits 3 and 4 high leave STATUS
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
     drain();
   endtask
 
@@ -1095,18 +1218,21 @@
     keeper_on = 1'b1;
     open_through(part_count - 1);
 
-    // in mid-build
+    // in mid-build, with partition 0's frames held back from the restart on
     wait (row_ptr >= 300);
+    hold_frames();
     core_reset(2.0 * rst_n_min_ns(), 0, ADDR_ID, ID_VALUE);
     read_expect(ADDR_CTRL, 32'd0);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     read_expect(ADDR_ROWS, 32'd0);
     read_expect(ADDR_ROUND_TRIP, 32'd0);
 
-    // one stalled result, for the next reset to clear
+    // one stalled frame and one stalled result, for the next reset to clear
+    frame_stall_once();
     wait (result_ptr > 0);
     stall_once();
-    read_expect(ADDR_STATUS, STATUS_STALL, STATUS_STALL);
+    read_expect(ADDR_STATUS, STATUS_STALL | STATUS_FRAME_STALL, STATUS_STALL | STATUS_FRAME_STALL);
+    frame_unstalled = 1'b0;
 
     // in mid-query with the contexts busy, after partition 0's range error
     wait (frame_ptr >= part_frame_start[1] + 200);
@@ -1166,7 +1292,7 @@
     power_up();
     read_expect(ADDR_ID, ID_VALUE);
     read_expect(ADDR_CTRL, 32'd0);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     read_expect(ADDR_ROWS, 32'd0);
     read_expect(ADDR_ROUND_TRIP, 32'd0);
     for (int op = 2; op >= 0; op--) begin
@@ -1175,34 +1301,38 @@
     end
     keeper_on = 1'b1;
 
-    // phases seen in STATUS
+    // phases seen in STATUS, and frames held back in the build phase leave bit 4
     open_through(0);
     wait (row_ptr >= 1000);
-    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_BUILD | STATUS_QUERY | STATUS_STALL);
+    if (frame_build_waits == 0) fail("no frame waited in the build phase before the STATUS read");
+    read_expect(ADDR_STATUS, STATUS_BUILD, STATUS_BUILD | STATUS_QUERY | STATUS_STALL | STATUS_FRAME_STALL);
     ready_mode = READY_RANDOM;
     ready_pct = 0;
     wait (frame_ptr >= 100);
-    read_expect(ADDR_STATUS, STATUS_QUERY | 32'h1, STATUS_BUILD | STATUS_QUERY | STATUS_STALL | 32'h1);
+    read_expect(ADDR_STATUS, STATUS_QUERY | 32'h1,
+                STATUS_BUILD | STATUS_QUERY | STATUS_STALL | STATUS_FRAME_STALL | 32'h1);
     ready_mode = READY_ALWAYS;
     wait_through(0);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
     read_expect(ADDR_ROWS, 32'd4096);
 
-    // write one to clear, with bit 3 set by the held results
+    // write one to clear, with bits 3 and 4 set by the held results and frames
     write_expect(ADDR_STATUS, 32'h0);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
     write_expect(ADDR_STATUS, 32'h6);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
+    write_expect(ADDR_STATUS, 32'h10);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
     write_expect(ADDR_STATUS, 32'h8);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h1, 32'h31F);
     write_expect(ADDR_STATUS, 32'h1);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
 
-    // one stalled cycle sets bit 3
+    // one stalled cycle sets bit 3, and one stalled frame cycle bit 4
     run_stalled(1);
     wait_cycles(20);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);
     read_expect(ADDR_ROWS, 32'd50);
 
     // presetn alone leaves STATUS
@@ -1211,16 +1341,18 @@
     #(PCLK_PERIOD_NS * PRESETN_MIN_PCLK);
     release_presetn();
     apb_unlock();
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);
 
     write_expect(ADDR_STATUS, 32'h1);
-    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD | 32'h6, 32'h31F);
     write_expect(ADDR_STATUS, 32'h2);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     write_expect(ADDR_STATUS, 32'h4);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     write_expect(ADDR_STATUS, 32'h8);
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
+    write_expect(ADDR_STATUS, 32'h10);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
     status_expected = '0;
 
     // round trip kept and cleared
@@ -1300,7 +1432,7 @@
     keeper_on = 1'b1;
     run_stalled(0);
     keeper_on = 1'b0;
-    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
 
     apb_lock();
     @(posedge pclk);
@@ -1312,7 +1444,7 @@
 
     for (int write = 0; write < 2; write++)
       for (int offset = 0; offset < span; offset++) presetn_in_transfer(write[0], offset);
-    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, status_expected | STATUS_BUILD, 32'h31F);
 
     for (int write = 0; write < 2; write++) begin
       for (int offset = 0; offset < span; offset++) begin
@@ -1342,7 +1474,7 @@
       end
     end
 
-    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h30F);
+    read_expect(ADDR_STATUS, STATUS_BUILD, 32'h31F);
 
     // the core still works
     rewind(1);
@@ -1441,6 +1573,9 @@
                cycle, builds_timed);
       if (stall_unchecked > 0)
         $display("note: STATUS bit 3 unchecked in %0d reads, each with a stall during the access", stall_unchecked);
+      if (frame_stall_unchecked > 0)
+        $display("note: STATUS bit 4 unchecked in %0d reads, each with a frame stall during the access",
+                 frame_stall_unchecked);
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
