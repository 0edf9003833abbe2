diff -ruN a/rtl/bank/rcb_bank.sv b/rtl/bank/rcb_bank.sv
--- a/rtl/bank/rcb_bank.sv
+++ b/rtl/bank/rcb_bank.sv
@@ -386,20 +386,24 @@
   );
 
   // SUM MEMORIES
-  // Drain reads come only while the bank is idle, so they never meet a combine access.
-  for (genvar memory = 0; memory < 4; memory++) begin : g_sum
-    logic [127:0] rdata;
+  // Drain reads come only while the bank is idle, so they never meet a combine access. Memories 2p and
+  // 2p+1 are the low and high halves of macro p. The combine pass gives the two the same enable, write
+  // and address in every cycle, so the odd memory's controls are left unread, and a write of the whole
+  // word never overwrites the partner's sums with stale data.
+  for (genvar pair = 0; pair < 2; pair++) begin : g_sum
+    logic [255:0] rdata;
 
-    rcb_ram_sum u_ram (
+    rcb_ram_sum_pair u_ram (
       .clk   (clk),
-      .ce    (sum_ce[memory] | drain_valid),
-      .we    (sum_we[memory]),
-      .addr  (drain_valid ? drain_address : sum_address[memory]),
-      .wdata ({8'd0, sum_wdata[memory]}),
+      .ce    (sum_ce[2 * pair] | drain_valid),
+      .we    (sum_we[2 * pair]),
+      .addr  (drain_valid ? drain_address : sum_address[2 * pair]),
+      .wdata ({8'd0, sum_wdata[2 * pair + 1], 8'd0, sum_wdata[2 * pair]}),
       .rdata (rdata)
     );
 
-    assign sum_rdata[memory] = rdata[119:0];
+    assign sum_rdata[2 * pair] = rdata[119:0];
+    assign sum_rdata[2 * pair + 1] = rdata[247:128];
   end
 
   // DRAIN
diff -ruN a/rtl/bank/rcb_bank.vlt b/rtl/bank/rcb_bank.vlt
--- a/rtl/bank/rcb_bank.vlt
+++ b/rtl/bank/rcb_bank.vlt
@@ -10,4 +10,9 @@
 lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'scan_in'*"
 
-// Bits 127:120 of a sum word are written as zero and never read.
+// Bits 127:120 and 255:248 of a sum word are written as zero and never read.
 lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'rdata'*"
+
+// The odd sum memory of a pair shares the even one's enable, write and address.
+lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'sum_ce'*"
+lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'sum_we'*"
+lint_off -rule UNUSEDSIGNAL -file "*/rcb_bank.sv" -match "*'sum_address'*"
diff -ruN a/rtl/common/rcb_ram_sum.sv b/rtl/common/rcb_ram_sum.sv
--- a/rtl/common/rcb_ram_sum.sv
+++ /dev/null
@@ -1,20 +0,0 @@
-// Sum memory, 256 words of 128 bits.
-module rcb_ram_sum (
-  input  logic         clk,
-  input  logic         ce,
-  input  logic         we,
-  input  logic [7:0]   addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  fakeram_256x128 u_macro (
-    .clk     (clk),
-    .ce_in   (ce),
-    .we_in   (we),
-    .addr_in (addr),
-    .wd_in   (wdata),
-    .rd_out  (rdata)
-  );
-
-endmodule
diff -ruN a/rtl/common/rcb_ram_sum_pair.sv b/rtl/common/rcb_ram_sum_pair.sv
--- /dev/null
+++ b/rtl/common/rcb_ram_sum_pair.sv
@@ -0,0 +1,20 @@
+// Sum memory pair, 256 words of 256 bits: two sum memories side by side in one word.
+module rcb_ram_sum_pair (
+  input  logic         clk,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  fakeram7_256x256 u_macro (
+    .clk     (clk),
+    .ce_in   (ce),
+    .we_in   (we),
+    .addr_in (addr),
+    .wd_in   (wdata),
+    .rd_out  (rdata)
+  );
+
+endmodule
diff -ruN a/sim/models/fakeram7_256x256.sv b/sim/models/fakeram7_256x256.sv
--- /dev/null
+++ b/sim/models/fakeram7_256x256.sv
@@ -0,0 +1,24 @@
+// Behavioural model of the fakeram7_256x256 SRAM macro for simulation.
+module fakeram7_256x256 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [7:0]   addr_in,
+  input  logic [255:0] wd_in,
+  output logic [255:0] rd_out
+);
+
+  logic [255:0] memory [256];
+
+  // A write replaces the word, where the kit's own model ORs it in.
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end else begin
+        rd_out <= memory[addr_in];
+      end
+    end
+  end
+
+endmodule
