--- a/tests/formal/formal.mk
+++ b/tests/formal/formal.mk
@@ -10,7 +10,7 @@
 FORMAL_SBY_arrival := write_arrival
 FORMAL_SBY_apb := stall_flag
 FORMAL_BAD := issue.slow_bank gather.no_store arrival.two_banks arrival.early_arrival \
-  apb.clear_wins apb.not_sticky
+  apb.clear_wins apb.not_sticky apb.frame_clear_wins
 
 # Checked copies are made from the RTL at every run. A patch whose context no longer matches
 # the RTL is refused (no fuzz), and the run fails. The copy goes to standard output because
@@ -41,6 +41,7 @@
 	$(FORMAL_PATCH) rtl/top/wau_apb.sv tests/formal/apb/wau_apb.patch > $(1)/wau_apb.sv
 	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/clear_wins.patch > $(1)/wau_apb_clear_wins.sv
 	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/not_sticky.patch > $(1)/wau_apb_not_sticky.sv
+	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/frame_clear_wins.patch > $(1)/wau_apb_frame_clear_wins.sv
 	cp rtl/common/wau_pkg.sv rtl/common/wau_sync.sv $(1)/
 endef
 
--- a/tests/formal/apb/clear_wins.patch
+++ b/tests/formal/apb/clear_wins.patch
@@ -1,6 +1,6 @@
 --- a/wau_apb.sv
 +++ b/wau_apb.sv
-@@ -297,10 +297,10 @@
+@@ -300,10 +300,10 @@
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        stall_q <= 1'b0;
--- /dev/null
+++ b/tests/formal/apb/frame_clear_wins.patch
@@ -0,0 +1,15 @@
+--- a/wau_apb.sv
++++ b/wau_apb.sv
+@@ -310,10 +310,10 @@
+   always_ff @(posedge clk) begin
+     if (!rst_local_n) begin
+       frame_stall_q <= 1'b0;
+-    end else if (frame_stall) begin
+-      frame_stall_q <= 1'b1;
+     end else if (write && word == WORD_STATUS && hold_wdata_q[4]) begin
+       frame_stall_q <= 1'b0;
++    end else if (frame_stall) begin
++      frame_stall_q <= 1'b1;
+     end
+   end
+ 
--- a/tests/formal/apb/not_sticky.patch
+++ b/tests/formal/apb/not_sticky.patch
@@ -1,6 +1,6 @@
 --- a/wau_apb.sv
 +++ b/wau_apb.sv
-@@ -297,10 +297,8 @@
+@@ -300,10 +300,8 @@
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        stall_q <= 1'b0;
--- a/tests/formal/apb/stall_flag.sby
+++ b/tests/formal/apb/stall_flag.sby
@@ -1,10 +1,12 @@
-# The result stall flag of the APB slave follows its next-state relation at every clk edge, with
-# both clocks and both resets free (proof). A clearing write that wins over a stall (clear_wins)
-# and a flag that only follows the stall (not_sticky) must fail.
+# The result stall and frame stall flags of the APB slave follow their next-state relations at
+# every clk edge, with both clocks and both resets free (proof). A clearing write that wins over a
+# stall (clear_wins) or over a frame stall (frame_clear_wins), and a stall flag that only follows
+# the stall (not_sticky), must fail.
 [tasks]
 proof
 clear_wins
 not_sticky
+frame_clear_wins
 
 [options]
 multiclock on
@@ -13,17 +15,21 @@
 clear_wins: depth 8
 not_sticky: mode bmc
 not_sticky: depth 8
+frame_clear_wins: mode bmc
+frame_clear_wins: depth 8
 timeout 300
 
 [engines]
 proof: abc pdr
 clear_wins: smtbmc yices
 not_sticky: smtbmc yices
+frame_clear_wins: smtbmc yices
 
 [script]
 proof: read_slang --top wau_apb --single-unit wau_pkg.sv wau_sync.sv wau_apb.sv
 clear_wins: read_slang --top wau_apb --single-unit wau_pkg.sv wau_sync.sv wau_apb_clear_wins.sv
 not_sticky: read_slang --top wau_apb --single-unit wau_pkg.sv wau_sync.sv wau_apb_not_sticky.sv
+frame_clear_wins: read_slang --top wau_apb --single-unit wau_pkg.sv wau_sync.sv wau_apb_frame_clear_wins.sv
 prep -top wau_apb
 
 [files]
@@ -32,3 +38,4 @@
 proof: wau_apb.sv
 clear_wins: wau_apb_clear_wins.sv
 not_sticky: wau_apb_not_sticky.sv
+frame_clear_wins: wau_apb_frame_clear_wins.sv
--- a/tests/formal/apb/wau_apb.patch
+++ b/tests/formal/apb/wau_apb.patch
@@ -1,6 +1,6 @@
 --- a/rtl/top/wau_apb.sv
 +++ b/rtl/top/wau_apb.sv
-@@ -320,4 +320,33 @@
+@@ -333,4 +333,56 @@
      end
    end
  
@@ -33,4 +33,27 @@
 +    end
 +  end
 +
++  // frame stall flag
++  // The same four checks with the frame stall and a clearing write with bit 4. The first edge
++  // and the reset operand are the stall flag's.
++  logic frame_set_q;
++  logic frame_clear_q;
++  logic frame_before_q;
++
++  always_ff @(posedge clk) begin
++    frame_set_q    <= frame_stall;
++    frame_clear_q  <= write && word == WORD_STATUS && hold_wdata_q[4];
++    frame_before_q <= frame_stall_q;
++  end
++
++  always_comb begin
++    if (stall_edge_seen) begin
++      frame_reset: assert (!stall_reset_q || !frame_stall_q);
++      frame_wins: assert (stall_reset_q || !frame_set_q || frame_stall_q);
++      frame_clear: assert (stall_reset_q || frame_set_q || !frame_clear_q || !frame_stall_q);
++      frame_hold: assert (stall_reset_q || frame_set_q || frame_clear_q
++                          || frame_stall_q == frame_before_q);
++    end
++  end
++
  endmodule
