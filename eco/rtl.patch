--- a/rtl/top/telesto_wau.sv
+++ b/rtl/top/telesto_wau.sv
@@ -121,6 +121,7 @@
     .query_active         (query_active),
     .rows                 (ctl_rows),
     .result_stall         (m_result_tvalid & ~m_result_tready),
+    .frame_stall          (query_active & s_frame_tvalid & ~s_frame_tready),
     .ctl_clear_errors     (ctl_clear_errors),
     .ctl_clear_round_trip (ctl_clear_round_trip),
     .ctl_range_error      (ctl_range_error),
--- a/rtl/top/wau_apb.sv
+++ b/rtl/top/wau_apb.sv
@@ -30,6 +30,7 @@
   input  logic        query_active,
   input  logic [12:0] rows,
   input  logic        result_stall,
+  input  logic        frame_stall,
 
   output logic        ctl_clear_errors,
   output logic        ctl_clear_round_trip,
@@ -38,7 +39,7 @@
   input  logic [7:0]  ctl_round_trip
 );
 
-  localparam logic [31:0] UNIT_ID = 32'h5741_5502;
+  localparam logic [31:0] UNIT_ID = 32'h5741_5503;
 
   localparam logic [9:0] WORD_CTRL       = 10'h000;
   localparam logic [9:0] WORD_STATUS     = 10'h001;
@@ -109,7 +110,7 @@
   logic        ack_sync;
   logic        start;
   logic [11:0] hold_addr_q;
-  logic [3:0]  hold_wdata_q;
+  logic [4:0]  hold_wdata_q;
   logic        hold_write_q;
   logic [31:0] core_rdata_q;
   logic        core_error_q;
@@ -182,7 +183,7 @@
   always_ff @(posedge pclk) begin
     if (start) begin
       hold_addr_q  <= apb_paddr;
-      hold_wdata_q <= apb_pwdata[3:0];
+      hold_wdata_q <= apb_pwdata[4:0];
       hold_write_q <= apb_pwrite;
     end
   end
@@ -244,6 +245,7 @@
   logic        range_error_q;
   logic        tlast_error_q;
   logic        stall_q;
+  logic        frame_stall_q;
   logic [7:0]  round_trip_q;
 
   assign word       = hold_addr_q[11:2];
@@ -253,7 +255,8 @@
   assign op_refused = hold_write_q & (word == WORD_CTRL) & (hold_wdata_q[1:0] == 2'd3);
   assign error      = ~mapped | op_refused;
 
-  assign status = {22'd0, build_active, query_active, 4'd0, stall_q, tlast_error_q, range_error_q, overflow_q};
+  assign status = {22'd0, build_active, query_active,
+                   3'd0, frame_stall_q, stall_q, tlast_error_q, range_error_q, overflow_q};
 
   always_comb begin
     case (word)
@@ -304,6 +307,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_local_n) begin
+      frame_stall_q <= 1'b0;
+    end else if (frame_stall) begin
+      frame_stall_q <= 1'b1;
+    end else if (write && word == WORD_STATUS && hold_wdata_q[4]) begin
+      frame_stall_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       ctl_clear_errors     <= 1'b0;
