diff -ruN a/rtl/bank/rcb_est_lint.vlt b/rtl/bank/rcb_est_lint.vlt
--- a/rtl/bank/rcb_est_lint.vlt
+++ b/rtl/bank/rcb_est_lint.vlt
@@ -7,3 +7,5 @@
 // Bit 1 of a square is zero and is not stored.
 lint_off -rule UNUSEDSIGNAL -file "*/rcb_est_square.sv" -match "*'low_product'*"
 lint_off -rule UNUSEDSIGNAL -file "*/rcb_est_square.sv" -match "*'total'*"
+// The protocol checks' flag starts low by its declaration, since no reset can say whether one was seen.
+lint_off -rule PROCASSINIT -file "*/rcb_estimate.sv" -match "*'reset_seen'*"
diff -ruN a/rtl/bank/rcb_estimate.sv b/rtl/bank/rcb_estimate.sv
--- a/rtl/bank/rcb_estimate.sv
+++ b/rtl/bank/rcb_estimate.sv
@@ -240,4 +240,21 @@
     end
   end
 
+  // PROTOCOL
+  // Judged only once a reset has been seen, since every register powers up at random.
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && rst_n) begin
+      pass_order: assert (!(start && |stage_valid));       // a new pass with groups still in the pipe
+      group_order: assert (!group_valid || busy || start); // a group with no pass running
+    end
+  end
+
 endmodule
