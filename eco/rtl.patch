--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -52,7 +52,8 @@
   input  logic [31:0] lim_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4158_5401;
+  // Revision 02 in the low byte: release 1.1, with STATUS bit 11
+  localparam logic [31:0] ID_VALUE = 32'h4158_5402;
 
   // HANDSHAKE
   // Everything that decides a limit access runs on srst_n, so an rst_n
@@ -299,6 +300,27 @@
     end
   end
 
+  // REJECTED FLAG
+  // Set with the first counted reject and cleared with the counters, so that
+  // at every clk edge it equals the OR of "counter is non-zero" over the tag,
+  // repeat and window counters. A counter leaves zero only by counting a
+  // reject, never wraps, and returns to zero only when meas_start or rst_n
+  // clears it, which clear the flag at the same edge.
+  logic rejected;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rejected <= 1'b0;
+    end else if (meas_start) begin
+      rejected <= 1'b0;
+    end else if (tag_reject || repeat_reject || window_reject) begin
+      rejected <= 1'b1;
+    end
+  end
+
+  rejected_is_counters: assert property (@(posedge clk) disable iff (!rst_n)
+    rejected == ((tag_count != 16'd0) || (repeat_count != 16'd0) || (window_count != 16'd0)));
+
   // LAST-FRAME ACCEPTED COUNTS
   // Kept as accepted beats, so a cleared entry reads 512 misses
   logic [9:0] last_accepted [24];
@@ -325,7 +347,7 @@
   logic [4:0]  miss_comb;
   logic [9:0]  misses;
 
-  assign status_value = {11'd0, meas_comb, 5'd0, bist_refused, cfg_refused, limit_refused,
+  assign status_value = {11'd0, meas_comb, 4'd0, rejected, bist_refused, cfg_refused, limit_refused,
                          start_refused, limit_loaded, |bist_fail, bist_done, bist_busy,
                          meas_armed, meas_done, meas_busy};
 
