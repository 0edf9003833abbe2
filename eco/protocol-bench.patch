diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -26,7 +26,7 @@
 
 $(TB_BINARY): $(TB_LINT) $(TB_RTL) $(TB_FILES) $(TB_HEADERS) tb/tb.mk
 	mkdir -p $(TB_BUILD)/obj
-	verilator --binary --timing --threads 1 -j 3 -Wno-fatal -Wno-lint -Wno-style --quiet-stats \
+	verilator --binary --timing --assert --threads 1 -j 3 -Wno-fatal -Wno-lint -Wno-style --quiet-stats \
 	  --top-module rcb_tb -Itb -Mdir $(TB_BUILD)/obj -o Vrcb_tb \
 	  $(TB_LINT) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/obj/build.log 2>&1 \
 	  || (grep -m 20 "%Error" $(TB_BUILD)/obj/build.log; exit 1)
diff -ruN a/tb/unit/estimate/tb_estimate_order.sv b/tb/unit/estimate/tb_estimate_order.sv
--- a/tb/unit/estimate/tb_estimate_order.sv
+++ b/tb/unit/estimate/tb_estimate_order.sv
@@ -0,0 +1,93 @@
+// Drives one order that the estimate unit forbids, chosen by +order=.
+module tb_estimate_order;
+  import rcb_pkg::*;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic scan_en = 1'b0;
+  logic start = 1'b0;
+  logic [20:0] seed11 = 21'd2048;
+  logic [20:0] seed22 = 21'd2048;
+  logic [21:0] seed12 = 22'd0;
+  logic [7:0] tap0 = 8'd20;
+  logic [7:0] tap1 = 8'd10;
+  logic [7:0] tap2 = 8'd5;
+  logic [3:0] leak = 4'd6;
+  logic group_valid = 1'b0;
+  logic group_last = 1'b0;
+  logic [LANES*8-1:0] y1 = '0;
+  logic [LANES*8-1:0] y2 = '0;
+  logic [LANES+1:0] dec = '0;
+  logic [LANES+1:0] era = '0;
+  logic snap_valid;
+  logic [20:0] snap11;
+  logic [20:0] snap22;
+  logic [21:0] snap12;
+
+  rcb_estimate dut (.*);
+
+  always #5 clk = ~clk;
+
+  task automatic group(bit last);
+    y1 = (LANES * 8)'({$urandom(), $urandom()});
+    y2 = (LANES * 8)'({$urandom(), $urandom()});
+    dec = (LANES + 2)'($urandom());
+    group_valid = 1'b1;
+    group_last = last;
+    @(negedge clk);
+    group_valid = 1'b0;
+    group_last = 1'b0;
+  endtask
+
+  string order;
+
+  initial begin
+    if (!$value$plusargs("order=%s", order)) begin
+      $fatal(1, "no +order=");
+    end
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+
+    // one legal pass first
+    start = 1'b1;
+    @(negedge clk);
+    start = 1'b0;
+    for (int number = 0; number < 8; number++) begin
+      group(number == 7);
+    end
+    while (!snap_valid) begin
+      @(negedge clk);
+    end
+    repeat (4) @(negedge clk);
+
+    case (order)
+      // a new pass while the last pass's groups are in the pipe
+      "pass_order": begin
+        start = 1'b1;
+        @(negedge clk);
+        start = 1'b0;
+        for (int number = 0; number < 4; number++) begin
+          group(number == 3);
+        end
+        start = 1'b1;
+        @(negedge clk);
+        start = 1'b0;
+      end
+
+      // a group while no pass runs
+      "group_order": begin
+        group(1'b0);
+      end
+
+      default: begin
+        $fatal(1, "unknown order %s", order);
+      end
+    endcase
+
+    repeat (20) @(negedge clk);
+    $display("order %s driven", order);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/unit/unit.mk b/tb/unit/unit.mk
--- a/tb/unit/unit.mk
+++ b/tb/unit/unit.mk
@@ -37,6 +37,27 @@
 	$(ESTIMATE_VERILATOR) --Mdir $(@D)/invert -o ../tb_invert --top-module tb_invert \
 	  $< $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_invert.sv > $(@D)/invert.log 2>&1 || (tail -30 $(@D)/invert.log; exit 1)
 
+# FORBIDDEN ORDERS
+# Each run drives one order that the estimate unit's protocol checks forbid, once, and must stop on that
+# check. Without the checks both runs pass.
+ESTIMATE_ORDERS := pass_order group_order
+
+.PHONY: unit-estimate-order
+unit-estimate-order: $(ESTIMATE_DIR)/lanes2/tb_order
+	for order in $(ESTIMATE_ORDERS); do \
+	  log=$(ESTIMATE_DIR)/lanes2/order_$$order.log; \
+	  if $(ESTIMATE_DIR)/lanes2/tb_order +order=$$order > $$log 2>&1; then \
+	    echo "FAIL  $$order: the run ended without a failed check"; exit 1; \
+	  fi; \
+	  grep -q "Assertion failed in tb_estimate_order.dut.$$order" $$log \
+	    || { echo "FAIL  $$order: the run failed otherwise"; tail -5 $$log; exit 1; }; \
+	  echo "PASS  $$order: $$(grep -m 1 'Assertion failed' $$log)"; \
+	done
+
+$(ESTIMATE_DIR)/lanes2/tb_order: $(ESTIMATE_DIR)/lanes2/rcb_pkg.sv $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_estimate_order.sv rtl/bank/rcb_est_lint.vlt
+	$(ESTIMATE_VERILATOR) --Mdir $(@D)/order -o ../tb_order --top-module tb_estimate_order \
+	  $< $(ESTIMATE_RTL) $(ESTIMATE_TB)/tb_estimate_order.sv > $(@D)/order.log 2>&1 || (tail -30 $(@D)/order.log; exit 1)
+
 # REGISTER HOST
 HOST_DIR := build/unit_host
 HOST_RTL := rtl/rcb_pkg.sv rtl/common/rcb_sync.sv rtl/common/rcb_reset_sync.sv rtl/common/rcb_clock_gate.sv \
@@ -60,7 +81,7 @@
 	  rcb_ram_seg rcb_ram_sum rcb_ram_dec rcb_ram_rec; do \
 	  verilator --lint-only -Wall --top-module $$top rtl/top/rcb_host.vlt $(HOST_RTL) $(HOST_MODELS) || exit 1; \
 	done
-	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
+	verilator --binary --timing --assert -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
 	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -CFLAGS -O1 --Mdir $(HOST_DIR)/obj -o ../tb_host \
 	  --top-module tb_host rtl/top/rcb_host.vlt $(HOST_RTL) $(HOST_MODELS) $(HOST_TB) \
 	  > $(HOST_DIR)/build.log 2>&1 || (tail -30 $(HOST_DIR)/build.log; exit 1)
@@ -99,7 +120,7 @@
 $(UNIT_BANK_DIR)/lanes%/tb_bank: $(UNIT_BANK_DIR)/lanes%/rcb_pkg.sv $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) \
 	  $(UNIT_BANK_LINT) $(UNIT_BANK_TB)/tb_bank.sv
 	verilator --lint-only -Wall --top-module rcb_bank $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS)
-	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
+	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
 	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_bank --top-module tb_bank \
 	  $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) $(UNIT_BANK_TB)/tb_bank.sv \
 	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
@@ -128,7 +149,7 @@
 
 $(UNIT_TOP_DIR)/lanes%/tb_top: $(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_LINT) $(UNIT_TOP_TB)
 	verilator --lint-only -Wall --top-module rcb_top $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS)
-	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
+	verilator --binary --timing --assert -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
 	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_top --top-module tb_top \
 	  $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_TB) \
 	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
