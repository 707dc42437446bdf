--- a/constraints/telesto_wau.func.sdc
+++ b/constraints/telesto_wau.func.sdc
@@ -108,6 +108,16 @@
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
     u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.frame_stall_q* u_apb.ctl_clear_errors* \
     u_apb.ctl_clear_round_trip*}]
+# In the ECO's layout the two new registers are spare flops, found by the nets that they drive,
+# which carry the registers' names.
+set spare_frame_stall [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+    [get_nets -quiet {u_apb.frame_stall_q}] -filter "direction == output"]]
+set spare_hold_wdata [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+    [get_nets -quiet {u_apb.hold_wdata_q[4]}] -filter "direction == output"]]
+if {[llength $spare_frame_stall] && [llength $spare_hold_wdata]} {
+    set apb_request [concat $apb_request $spare_hold_wdata]
+    set core_capture [concat $core_capture $spare_frame_stall]
+}
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
--- a/constraints/telesto_wau.shift.sdc
+++ b/constraints/telesto_wau.shift.sdc
@@ -71,6 +71,16 @@
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
     u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.frame_stall_q* u_apb.ctl_clear_errors* \
     u_apb.ctl_clear_round_trip*}]
+# In the ECO's layout the two new registers are spare flops, found by the nets that they drive,
+# which carry the registers' names.
+set spare_frame_stall [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+    [get_nets -quiet {u_apb.frame_stall_q}] -filter "direction == output"]]
+set spare_hold_wdata [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+    [get_nets -quiet {u_apb.hold_wdata_q[4]}] -filter "direction == output"]]
+if {[llength $spare_frame_stall] && [llength $spare_hold_wdata]} {
+    set apb_request [concat $apb_request $spare_hold_wdata]
+    set core_capture [concat $core_capture $spare_frame_stall]
+}
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
