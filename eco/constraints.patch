--- a/constraints/telesto_wau.func.sdc
+++ b/constraints/telesto_wau.func.sdc
@@ -106,7 +106,8 @@
 # than a synchronizer stage.
 set apb_request [get_cells {u_apb.req_q* u_apb.hold_addr_q* u_apb.hold_wdata_q* u_apb.hold_write_q*}]
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
-    u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.ctl_clear_errors* u_apb.ctl_clear_round_trip*}]
+    u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.frame_stall_q* u_apb.ctl_clear_errors* \
+    u_apb.ctl_clear_round_trip*}]
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
--- a/constraints/telesto_wau.shift.sdc
+++ b/constraints/telesto_wau.shift.sdc
@@ -69,7 +69,8 @@
 # than a synchronizer stage.
 set apb_request [get_cells {u_apb.req_q* u_apb.hold_addr_q* u_apb.hold_wdata_q* u_apb.hold_write_q*}]
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
-    u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.ctl_clear_errors* u_apb.ctl_clear_round_trip*}]
+    u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.frame_stall_q* u_apb.ctl_clear_errors* \
+    u_apb.ctl_clear_round_trip*}]
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
