--- a/constraints/telesto_wau.func.sdc
+++ b/constraints/telesto_wau.func.sdc
@@ -107,6 +107,21 @@
 set apb_request [get_cells {u_apb.req_q* u_apb.hold_addr_q* u_apb.hold_wdata_q* u_apb.hold_write_q*}]
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
     u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.ctl_clear_errors* u_apb.ctl_clear_round_trip*}]
+# The frame stall flag is a core-side capture register too. After synthesis it goes by its name. In
+# the ECO's layout it and write data bit 4's holding register are spare flops, found by the nets on
+# their outputs; the holding register's name is matched above after synthesis.
+set frame_stall [get_cells -quiet u_apb.frame_stall_q*]
+if {![llength $frame_stall]} {
+    set frame_stall [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+        [get_nets -quiet eco2_frame_stall_n] -filter "direction == output"]]
+    set hold_wdata4 [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+        [get_nets -quiet eco2_hold_wdata4_n] -filter "direction == output"]]
+    if {[llength $frame_stall] != 1 || [llength $hold_wdata4] != 1} {
+        error "frame stall flag or write data bit 4: no register, and no spare flop on its net"
+    }
+    set apb_request [concat $apb_request $hold_wdata4]
+}
+set core_capture [concat $core_capture $frame_stall]
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
--- a/constraints/telesto_wau.shift.sdc
+++ b/constraints/telesto_wau.shift.sdc
@@ -70,6 +70,21 @@
 set apb_request [get_cells {u_apb.req_q* u_apb.hold_addr_q* u_apb.hold_wdata_q* u_apb.hold_write_q*}]
 set core_capture [get_cells {u_apb.u_req_sync.sync_q1* u_apb.core_rdata_q* u_apb.core_error_q* \
     u_apb.ctrl_op* u_apb.overflow_q* u_apb.stall_q* u_apb.ctl_clear_errors* u_apb.ctl_clear_round_trip*}]
+# The frame stall flag is a core-side capture register too. After synthesis it goes by its name. In
+# the ECO's layout it and write data bit 4's holding register are spare flops, found by the nets on
+# their outputs; the holding register's name is matched above after synthesis.
+set frame_stall [get_cells -quiet u_apb.frame_stall_q*]
+if {![llength $frame_stall]} {
+    set frame_stall [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+        [get_nets -quiet eco2_frame_stall_n] -filter "direction == output"]]
+    set hold_wdata4 [get_cells -quiet -of_objects [get_pins -quiet -of_objects \
+        [get_nets -quiet eco2_hold_wdata4_n] -filter "direction == output"]]
+    if {[llength $frame_stall] != 1 || [llength $hold_wdata4] != 1} {
+        error "frame stall flag or write data bit 4: no register, and no spare flop on its net"
+    }
+    set apb_request [concat $apb_request $hold_wdata4]
+}
+set core_capture [concat $core_capture $frame_stall]
 set_max_delay $period -ignore_clock_latency -from $apb_request -to $core_capture
 # Asynchronous crossing: no hold relation between pclk and clk
 set_false_path -hold -from $apb_request -to $core_capture
