--- a/rtl/top/telesto_wau.sv
+++ b/rtl/top/telesto_wau.sv
@@ -120,6 +120,7 @@
     .build_active         (build_active),
     .query_active         (query_active),
     .rows                 (ctl_rows),
+    .result_stall         (m_result_tvalid & ~m_result_tready),
     .ctl_clear_errors     (ctl_clear_errors),
     .ctl_clear_round_trip (ctl_clear_round_trip),
     .ctl_range_error      (ctl_range_error),
--- a/rtl/top/wau_apb.sv
+++ b/rtl/top/wau_apb.sv
@@ -29,6 +29,7 @@
   input  logic        build_active,
   input  logic        query_active,
   input  logic [12:0] rows,
+  input  logic        result_stall,
 
   output logic        ctl_clear_errors,
   output logic        ctl_clear_round_trip,
@@ -37,7 +38,7 @@
   input  logic [7:0]  ctl_round_trip
 );
 
-  localparam logic [31:0] UNIT_ID = 32'h5741_5501;
+  localparam logic [31:0] UNIT_ID = 32'h5741_5502;
 
   localparam logic [9:0] WORD_CTRL       = 10'h000;
   localparam logic [9:0] WORD_STATUS     = 10'h001;
@@ -108,7 +109,7 @@
   logic        ack_sync;
   logic        start;
   logic [11:0] hold_addr_q;
-  logic [2:0]  hold_wdata_q;
+  logic [3:0]  hold_wdata_q;
   logic        hold_write_q;
   logic [31:0] core_rdata_q;
   logic        core_error_q;
@@ -181,7 +182,7 @@
   always_ff @(posedge pclk) begin
     if (start) begin
       hold_addr_q  <= apb_paddr;
-      hold_wdata_q <= apb_pwdata[2:0];
+      hold_wdata_q <= apb_pwdata[3:0];
       hold_write_q <= apb_pwrite;
     end
   end
@@ -242,6 +243,7 @@
   logic        overflow_q;
   logic        range_error_q;
   logic        tlast_error_q;
+  logic        stall_q;
   logic [7:0]  round_trip_q;
 
   assign word       = hold_addr_q[11:2];
@@ -251,7 +253,7 @@
   assign op_refused = hold_write_q & (word == WORD_CTRL) & (hold_wdata_q[1:0] == 2'd3);
   assign error      = ~mapped | op_refused;
 
-  assign status = {22'd0, build_active, query_active, 5'd0, tlast_error_q, range_error_q, overflow_q};
+  assign status = {22'd0, build_active, query_active, 4'd0, stall_q, tlast_error_q, range_error_q, overflow_q};
 
   always_comb begin
     case (word)
@@ -292,6 +294,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_local_n) begin
+      stall_q <= 1'b0;
+    end else if (result_stall) begin
+      stall_q <= 1'b1;
+    end else if (write && word == WORD_STATUS && hold_wdata_q[3]) begin
+      stall_q <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       ctl_clear_errors     <= 1'b0;
