diff -ruN a/tb/bank/gate.mk b/tb/bank/gate.mk
--- a/tb/bank/gate.mk
+++ b/tb/bank/gate.mk
@@ -4,7 +4,7 @@
 # $finish line, so a run's verdict is the last line before that one.
 GATE_BUILD := build/tb/gate
 GATE_BENCH := $(GATE_BUILD)/obj/bench
-GATE_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv
+GATE_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram7_256x256.sv
 GATE_FILES := tb/bank/rcb_bank_tb.sv tb/bank/rcb_gate_check.sv
 GATE_PERIOD_NS := 1.25
 GATE_RTL := python3 -c "import json; print(' '.join(json.load(open('designs/rcb_bank.json'))['files']))"
diff -ruN a/tb/bank/rcb_sum_pair_check.sv b/tb/bank/rcb_sum_pair_check.sv
--- a/tb/bank/rcb_sum_pair_check.sv
+++ b/tb/bank/rcb_sum_pair_check.sv
@@ -0,0 +1,83 @@
+module rcb_sum_pair_check (
+  input wire            clk,
+  input wire            rst_n,
+  input wire            scan_en,
+  input wire [3:0]      sum_ce,
+  input wire [3:0]      sum_we,
+  input wire [3:0][7:0] sum_address
+);
+
+  string bank;
+  bit armed = 1'b0;                                  // a reset edge since the start or the last scan
+  int cycle = 0;
+  int unsigned enabled [2] = '{0, 0};
+  int unsigned writes [2] = '{0, 0};
+
+  // BANK NAME
+  function automatic string parent(input string path);
+    int cut;
+    cut = 0;
+    for (int index = 0; index < path.len(); index++) begin
+      if (path.getc(index) == ".") cut = index;
+    end
+    return path.substr(0, cut - 1);
+  endfunction
+
+  initial bank = parent($sformatf("%m"));
+
+  function automatic void breach(input int pair, input string rule);
+    $fatal(1, "sum pair %0d (memories %0d and %0d) in %s, cycle %0d: %s", pair, 2 * pair, 2 * pair + 1,
+           bank, cycle, rule);
+  endfunction
+
+  // ONE PAIR
+  function automatic void judge(input int pair);
+    int even;
+    int odd;
+    even = 2 * pair;
+    odd = even + 1;
+    if (sum_ce[even] !== sum_ce[odd]) begin
+      breach(pair, $sformatf("sum_ce %b and %b", sum_ce[even], sum_ce[odd]));
+    end else if (sum_ce[even]) begin
+      enabled[pair]++;
+      if (sum_we[even] !== sum_we[odd]) begin
+        breach(pair, $sformatf("sum_we %b and %b", sum_we[even], sum_we[odd]));
+      end
+      if (sum_address[even] !== sum_address[odd]) begin
+        breach(pair, $sformatf("sum_address %0d and %0d", sum_address[even], sum_address[odd]));
+      end
+      if (sum_we[even]) writes[pair]++;
+    end
+  endfunction
+
+  // EDGES
+  // Scan shifting leaves the combine pass in any state, so judging stops until the next reset.
+  always @(posedge clk) begin
+    cycle++;
+    if (scan_en) begin
+      if (armed) $display("sum pair check in %s: scan_en high at cycle %0d, judged again after a reset", bank, cycle);
+      armed = 1'b0;
+    end else begin
+      if (armed) begin
+        for (int pair = 0; pair < 2; pair++) judge(pair);
+      end
+      if (!rst_n) armed = 1'b1;
+    end
+  end
+
+  // SUMMARY
+  final begin
+    $display("sum pairs in %s: pair 0 enabled at %0d edges (%0d writes), pair 1 enabled at %0d edges (%0d writes), %0d cycles",
+             bank, enabled[0], writes[0], enabled[1], writes[1], cycle);
+  end
+
+endmodule
+
+bind rcb_bank rcb_sum_pair_check u_sum_pair_check (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .scan_en     (scan_en),
+  .sum_ce      (sum_ce),
+  .sum_we      (sum_we),
+  .sum_address (sum_address)
+);
diff -ruN a/tb/unit/bank/tb_bank.sv b/tb/unit/bank/tb_bank.sv
--- a/tb/unit/bank/tb_bank.sv
+++ b/tb/unit/bank/tb_bank.sv
@@ -119,6 +119,19 @@
     end
   endtask
 
+  // Sum memory m is the low (m even) or high (m odd) half of macro m / 2, with bits 127:120 of each
+  // half zero.
+  function automatic logic [255:0] pair_word(input logic [127:0] sums [1024], input int pair, input int word);
+    return {8'd0, sums[(2 * pair + 1) * 256 + word][119:0], 8'd0, sums[2 * pair * 256 + word][119:0]};
+  endfunction
+
+  task automatic check_macro(input int pair, input int word, input logic [255:0] contents);
+    logic [255:0] expected;
+    expected = pair_word(sums_expected, pair, word);
+    check(contents == expected,
+          $sformatf("sum macro %0d word %0d: %064x, expected %064x", pair, word, contents, expected));
+  endtask
+
   // DECISION MEMORY
   // Answers in request order, 3 to dec_latency_max cycles after the request.
   int dec_due [$];
@@ -252,10 +265,8 @@
     job_count = int'(expect_words[0]);
 
     for (int word = 0; word < 256; word++) begin
-      dut.g_sum[0].u_ram.u_macro.memory[word] = sums_init[word];
-      dut.g_sum[1].u_ram.u_macro.memory[word] = sums_init[256 + word];
-      dut.g_sum[2].u_ram.u_macro.memory[word] = sums_init[512 + word];
-      dut.g_sum[3].u_ram.u_macro.memory[word] = sums_init[768 + word];
+      dut.g_sum[0].u_ram.u_macro.memory[word] = pair_word(sums_init, 0, word);
+      dut.g_sum[1].u_ram.u_macro.memory[word] = pair_word(sums_init, 1, word);
     end
 
     cfg_tap0 = config_words[0][7:0];
@@ -336,6 +347,20 @@
         while (cycle < first_cycle + delay) begin
           step();
         end
+        // An abort in the combine pass waits for the pass's first sum write and then for a sum read.
+        // The bank registers abort, so it meets the access in the cycle after that read (the other
+        // part's read at two lanes, the previous word's write at four). The segment is combined again
+        // with W still zero, so the expected sums stay as they are.
+        if (delay >= SEGMENT_BEATS + SEGMENT_POSITIONS / LANES) begin
+          bit written;
+          int held;
+          written = 1'b0;
+          for (held = 0; held < 1000 && !(written && dut.sum_ce != 4'b0 && dut.sum_we == 4'b0); held++) begin
+            written |= (dut.sum_we != 4'b0);
+            step();
+          end
+          check(held < 1000, "no sum read for the abort in the combine pass");
+        end
         abort = 1'b1;
         abort_cycle = cycle;
         abort_watch = 1'b1;
@@ -382,6 +407,12 @@
     end
     drn_valid = 1'b0;
 
+    // MACRO CONTENTS
+    for (int word = 0; word < 256; word++) begin
+      check_macro(0, word, dut.g_sum[0].u_ram.u_macro.memory[word]);
+      check_macro(1, word, dut.g_sum[1].u_ram.u_macro.memory[word]);
+    end
+
     // RECORDS AND EVENTS
     for (int word = 0; word < 256; word++) begin
       check(rec_mem[word] == rec_expected[word],
diff -ruN a/tb/unit/host/tb_common.sv b/tb/unit/host/tb_common.sv
--- a/tb/unit/host/tb_common.sv
+++ b/tb/unit/host/tb_common.sv
@@ -93,13 +93,13 @@
   logic         ram_ce = 1'b0;
   logic         ram_we = 1'b0;
   logic [10:0]  ram_addr = '0;
-  logic [127:0] ram_wdata = '0;
+  logic [255:0] ram_wdata = '0;
   logic [63:0]  seg_rdata;
-  logic [127:0] sum_rdata;
+  logic [255:0] sum_rdata;
   logic [38:0]  dec_rdata;
   logic [63:0]  rec_rdata;
   logic [63:0]  seg_model [128];
-  logic [127:0] sum_model [256];
+  logic [255:0] sum_model [256];
   logic [38:0]  dec_model [2048];
   logic [63:0]  rec_model [256];
   logic [7:0]   written [2048];
@@ -116,7 +116,7 @@
     .rdata (seg_rdata)
   );
 
-  rcb_ram_sum u_sum (
+  rcb_ram_sum_pair u_sum (
     .clk   (clk),
     .ce    (ram_ce),
     .we    (ram_we),
@@ -166,7 +166,7 @@
     ram_ce <= ce;
     ram_we <= we;
     ram_addr <= addr;
-    ram_wdata <= {4{$urandom()}};
+    ram_wdata <= {8{$urandom()}};
     @(posedge clk);
   endtask
 
diff -ruN a/tb/unit/unit.mk b/tb/unit/unit.mk
--- a/tb/unit/unit.mk
+++ b/tb/unit/unit.mk
@@ -61,9 +61,9 @@
 # REGISTER HOST
 HOST_DIR := build/unit_host
 HOST_RTL := rtl/rcb_pkg.sv rtl/common/rcb_sync.sv rtl/common/rcb_reset_sync.sv rtl/common/rcb_clock_gate.sv \
-	rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum.sv rtl/common/rcb_ram_dec.sv rtl/common/rcb_ram_rec.sv \
+	rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum_pair.sv rtl/common/rcb_ram_dec.sv rtl/common/rcb_ram_rec.sv \
 	rtl/top/rcb_host.sv rtl/top/rcb_ahb_front.sv rtl/top/rcb_ahb_core.sv rtl/top/rcb_regs.sv rtl/top/rcb_ldpc_station.sv
-HOST_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv sim/models/INVx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv \
+HOST_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/AO22x1_ASAP7_75t_R.sv sim/models/INVx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram7_256x256.sv \
 	sim/models/fakeram7_2048x39.sv sim/models/fakeram_256x64.sv
 HOST_TB := tb/unit/host/tb_common.sv tb/unit/host/tb_host.sv
 HOST_SEEDS := 1 2 3
@@ -85,7 +85,7 @@
 $(HOST_DIR)/tb_host: $(HOST_RTL) $(HOST_MODELS) $(HOST_TB) rtl/top/rcb_host.vlt
 	mkdir -p $(HOST_DIR)
 	for top in rcb_host rcb_ldpc_station rcb_clock_gate rcb_reset_sync rcb_sync \
-	  rcb_ram_seg rcb_ram_sum rcb_ram_dec rcb_ram_rec; do \
+	  rcb_ram_seg rcb_ram_sum_pair rcb_ram_dec rcb_ram_rec; do \
 	  verilator --lint-only -Wall --top-module $$top rtl/top/rcb_host.vlt $(HOST_RTL) $(HOST_MODELS) || exit 1; \
 	done
 	verilator --binary --timing --assert -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
@@ -103,12 +103,14 @@
 # BANK
 # Smoke test of one bank against simple models of the top's decision and record memories, bit exact
 # against the reference model, at two and four lanes, at line rate and with segments back to back.
+# The sum pair checker is bound into the bank.
 UNIT_BANK_DIR := build/unit_bank
-UNIT_BANK_RTL := rtl/common/rcb_clock_gate.sv rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum.sv \
+UNIT_BANK_RTL := rtl/common/rcb_clock_gate.sv rtl/common/rcb_ram_seg.sv rtl/common/rcb_ram_sum_pair.sv \
 	$(sort $(wildcard rtl/bank/*.sv))
-UNIT_BANK_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram_256x128.sv
+UNIT_BANK_MODELS := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram7_128x64.sv sim/models/fakeram7_256x256.sv
 UNIT_BANK_LINT := $(sort $(wildcard rtl/bank/*.vlt))
 UNIT_BANK_TB := tb/unit/bank
+UNIT_BANK_CHECKS := tb/bank/rcb_sum_pair_check.sv
 UNIT_BANK_RUNS := gap=512,dec_latency=8,rec_latency=8 gap=512,dec_latency=24,rec_latency=24 \
 	gap=128,dec_latency=24,rec_latency=24
 
@@ -132,20 +134,22 @@
 	grep -q 'localparam int LANES = $*;' $@
 
 $(UNIT_BANK_DIR)/lanes%/tb_bank: $(UNIT_BANK_DIR)/lanes%/rcb_pkg.sv $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) \
-	  $(UNIT_BANK_LINT) $(UNIT_BANK_TB)/tb_bank.sv
+	  $(UNIT_BANK_LINT) $(UNIT_BANK_TB)/tb_bank.sv $(UNIT_BANK_CHECKS)
 	verilator --lint-only -Wall --top-module rcb_bank $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS)
 	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
 	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_bank --top-module tb_bank \
-	  $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) $(UNIT_BANK_TB)/tb_bank.sv \
+	  $(UNIT_BANK_LINT) $< $(UNIT_BANK_RTL) $(UNIT_BANK_MODELS) $(UNIT_BANK_TB)/tb_bank.sv $(UNIT_BANK_CHECKS) \
 	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
 
 # TOP LEVEL
-# Smoke test of rcb_top with the real banks, built and run at two and four lanes.
+# Smoke test of rcb_top with the real banks, built and run at two and four lanes, with the sum pair
+# checker bound into each bank.
 UNIT_TOP_DIR := build/unit_top
 UNIT_TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
 UNIT_TOP_MODELS := $(sort $(wildcard sim/models/*.sv))
 UNIT_TOP_LINT := $(sort $(wildcard rtl/top/*.vlt rtl/bank/*.vlt))
 UNIT_TOP_TB := tb/unit/top/tb_top.sv
+UNIT_TOP_CHECKS := tb/bank/rcb_sum_pair_check.sv
 
 .PHONY: unit-top
 unit-top: $(UNIT_TOP_DIR)/lanes2/tb_top $(UNIT_TOP_DIR)/lanes4/tb_top
@@ -161,11 +165,12 @@
 	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
 	grep -q 'localparam int LANES = $*;' $@
 
-$(UNIT_TOP_DIR)/lanes%/tb_top: $(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_LINT) $(UNIT_TOP_TB)
+$(UNIT_TOP_DIR)/lanes%/tb_top: $(UNIT_TOP_DIR)/lanes%/rcb_pkg.sv $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_LINT) $(UNIT_TOP_TB) \
+	  $(UNIT_TOP_CHECKS)
 	verilator --lint-only -Wall --top-module rcb_top $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS)
 	verilator --binary --timing --assert -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
 	  -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 --Mdir $(@D)/obj -o ../tb_top --top-module tb_top \
-	  $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_TB) \
+	  $(UNIT_TOP_LINT) $< $(UNIT_TOP_RTL) $(UNIT_TOP_MODELS) $(UNIT_TOP_TB) $(UNIT_TOP_CHECKS) \
 	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
 
 # FLOOR COUNT
