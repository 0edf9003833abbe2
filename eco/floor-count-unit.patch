diff -ruN a/tb/unit/floor/tb_floor_close.sv b/tb/unit/floor/tb_floor_close.sv
--- a/tb/unit/floor/tb_floor_close.sv
+++ b/tb/unit/floor/tb_floor_close.sv
@@ -0,0 +1,401 @@
+module tb_floor_close;
+  import rcb_pkg::*;
+
+  // CLOCK
+  logic clk = 1'b0;
+  int   edges = 0;                       // rising edges since the reset was released
+
+  always #625 clk = !clk;
+
+  // WINDOW AND COUNTER
+  localparam logic [2:0] STATE_OPEN  = 3'd2;
+  localparam logic [2:0] STATE_CLOSE = 3'd4;
+  localparam logic [2:0] STATE_ABORT = 3'd5;
+
+  logic             rst_n = 1'b0;
+  logic             beat_valid = 1'b0;
+  logic             beat_start = 1'b0;
+  logic             start_pulse = 1'b0;
+  logic [BANKS-1:0] send_valid;
+  logic             send_first;
+  logic             send_abort;
+  logic [BANKS-1:0] bank_idle;
+  logic [BANKS-1:0] bank_done;
+  logic [BANKS-1:0] bank_floor;
+  logic             window_open;
+  logic             restart;
+  logic             prepare;
+  logic             recip_ready;
+  logic             clear_valid;
+  logic             clear_grant;
+  logic [2:0]       state_code;
+  logic [3:0]       reads;
+  logic             read_done;
+  logic             sector_start;
+  logic [6:0]       last;
+  logic [9:0]       total;
+
+  rcb_window u_window (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .beat_valid    (beat_valid),
+    .beat_start    (beat_start),
+    .start_pulse   (start_pulse),
+    .cfg_segments  (7'd4),
+    .cfg_tap0      (8'd0),
+    .cfg_tap1      (8'd0),
+    .cfg_tap2      (8'd0),
+    .cfg_leak      (4'd6),
+    .cfg_vref      (16'd256),
+    .cfg_det_floor (32'd0),
+    .cfg_cov11     (21'd2048),
+    .cfg_cov22     (21'd2048),
+    .cfg_cov12     (22'd0),
+    .segments      (),
+    .tap0          (),
+    .tap1          (),
+    .tap2          (),
+    .leak          (),
+    .vref          (),
+    .det_floor     (),
+    .cov11         (),
+    .cov22         (),
+    .cov12         (),
+    .send_valid    (send_valid),
+    .send_first    (send_first),
+    .send_segment  (),
+    .send_drop     (),
+    .send_abort    (send_abort),
+    .bank_idle     (bank_idle),
+    .bank_done     (bank_done),
+    .bank_sat      ('0),
+    .bank_floor    (bank_floor),
+    .window_open   (window_open),
+    .restart       (restart),
+    .prepare       (prepare),
+    .recip_ready   (recip_ready),
+    .clear_valid   (clear_valid),
+    .clear_addr    (),
+    .clear_grant   (clear_grant),
+    .state_code    (state_code),
+    .reads         (reads),
+    .beat_event    (),
+    .ninth_event   (),
+    .segment_event (),
+    .sat_event     (),
+    .floor_event   (),
+    .read_done     (read_done),
+    .sector_start  (sector_start)
+  );
+
+  rcb_floor_count u_floor_count (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .bank_floor   (bank_floor),
+    .read_done    (read_done),
+    .sector_start (sector_start),
+    .last         (last),
+    .total        (total)
+  );
+
+  // BANK MODELS
+  // The hub registers the window's sends before a bank sees them. A bank finishes a full segment a
+  // fixed time after its last beat, later for each higher bank, so bank 3 ends every close. Its floor
+  // event comes three cycles before its seg_done, and idle follows its state one cycle late.
+  localparam int WORK_CYCLES = 40;
+
+  logic [BANKS-1:0] floor_plan = '0;     // banks whose segment takes the floor in this read
+  logic [BANKS-1:0] first_sent;
+  logic [BANKS-1:0] beat_sent;
+  logic             abort_sent;
+  logic [BANKS-1:0] busy;
+  int               beats [BANKS];
+  int               countdown [BANKS];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_sent <= '0;
+      beat_sent <= '0;
+      abort_sent <= 1'b0;
+    end else begin
+      first_sent <= send_valid & {BANKS{send_first}};
+      beat_sent <= send_valid & {BANKS{!send_first}};
+      abort_sent <= send_abort;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < BANKS; b++) begin
+      if (!rst_n || abort_sent) begin
+        busy[b] <= 1'b0;
+        beats[b] <= 0;
+        countdown[b] <= 0;
+      end else if (first_sent[b]) begin
+        busy[b] <= 1'b1;
+        beats[b] <= 1;
+      end else if (beat_sent[b]) begin
+        beats[b] <= beats[b] + 1;
+        if (beats[b] + 1 == SEGMENT_BEATS)
+          countdown[b] <= WORK_CYCLES + 9 * b;
+      end else if (countdown[b] != 0) begin
+        countdown[b] <= countdown[b] - 1;
+        if (countdown[b] == 1)
+          busy[b] <= 1'b0;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      bank_floor[b] = floor_plan[b] && countdown[b] == 4;
+      bank_done[b] = countdown[b] == 1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      bank_idle <= '1;
+    else
+      bank_idle <= ~busy;
+  end
+
+  // NORMALIZER AND RECORD ARBITER MODELS
+  // Ready drops on the prepare pulse and returns a fixed time later. The clear has the record memory
+  // to itself, as it does in the start state.
+  localparam int PREPARE_CYCLES = 12;
+
+  int prepare_left;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      recip_ready <= 1'b0;
+      prepare_left <= 0;
+    end else if (prepare) begin
+      recip_ready <= 1'b0;
+      prepare_left <= PREPARE_CYCLES;
+    end else if (prepare_left == 1) begin
+      recip_ready <= 1'b1;
+      prepare_left <= 0;
+    end else if (prepare_left != 0) begin
+      prepare_left <= prepare_left - 1;
+    end
+  end
+
+  assign clear_grant = clear_valid;
+
+  // CHECKS
+  int passed = 0;
+  int failed = 0;
+
+  function automatic void check(bit condition, string message);
+    if (condition) begin
+      passed++;
+    end else begin
+      failed++;
+      $display("FAIL edge %0d: %s", edges, message);
+    end
+  endfunction
+
+  function automatic void check_fields(int reads_value, int last_value, int total_value, string what);
+    check(reads === 4'(reads_value) && last === 7'(last_value) && total === 10'(total_value),
+          $sformatf("%0s: reads %0d LAST %0d TOTAL %0d, expected %0d, %0d and %0d", what, reads, last,
+                    total, reads_value, last_value, total_value));
+  endfunction
+
+  // The case is void unless START really met the counting cycle, so a miss stops the run.
+  function automatic void scenario(bit condition, string message);
+    if (!condition)
+      $fatal(1, "floor close: scenario not reached at edge %0d: %s", edges, message);
+  endfunction
+
+  // TRACE
+  // Everything the bench drives and every registered output of the window and the counter, as they
+  // stand before each rising edge. The window's outputs from flops without reset (clear_addr,
+  // send_segment) are left out, because they differ between passes until the first START.
+  typedef struct packed {
+    logic [2:0]       state_code;
+    logic [3:0]       reads;
+    logic             window_open;
+    logic             prepare;
+    logic             restart;
+    logic             clear_valid;
+    logic [6:0]       last;
+    logic [9:0]       total;
+    logic             beat_valid;
+    logic             beat_start;
+    logic [BANKS-1:0] bank_idle;
+    logic [BANKS-1:0] bank_done;
+    logic [BANKS-1:0] bank_floor;
+    logic             recip_ready;
+  } trace_t;
+
+  trace_t     rehearsal [int];
+  bit         recording = 1'b0;
+  bit         comparing = 1'b0;
+  int         start_edge = 0;
+  logic [2:0] state_at_start;
+  int         first_departure = 0;
+
+  always @(posedge clk) begin
+    trace_t now;
+    now = '{state_code, reads, window_open, prepare, restart, clear_valid, last, total, beat_valid,
+            beat_start, bank_idle, bank_done, bank_floor, recip_ready};
+    if (rst_n) begin
+      edges++;
+      if (recording)
+        rehearsal[edges] = now;
+      if (comparing) begin
+        if (first_departure == 0 && (!rehearsal.exists(edges) || rehearsal[edges] !== now))
+          first_departure = edges;
+        if (start_pulse) begin
+          start_edge = edges;
+          state_at_start = state_code;
+        end
+      end
+    end
+  end
+
+  // STIMULUS
+  // Each task starts and ends at a falling clock edge.
+  localparam int SEGMENTS = 4;
+  localparam int QUIET_GAP = QUIET_CYCLES + 40;
+
+  task automatic idle(int cycles);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic wait_state(logic [2:0] code, string what);
+    for (int waited = 0; state_code !== code; waited++) begin
+      if (waited == 1000)
+        $fatal(1, "floor close: no %0s after 1000 cycles, state %0d", what, state_code);
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic start();
+    start_pulse = 1'b1;
+    @(negedge clk);
+    start_pulse = 1'b0;
+  endtask
+
+  task automatic read(logic [BANKS-1:0] floors);
+    floor_plan = floors;
+    for (int segment = 0; segment < SEGMENTS; segment++) begin
+      for (int beat = 0; beat < SEGMENT_BEATS; beat++) begin
+        beat_valid = 1'b1;
+        beat_start = beat == 0;
+        @(negedge clk);
+      end
+    end
+    beat_valid = 1'b0;
+    beat_start = 1'b0;
+  endtask
+
+  // One sector from a core reset: a first read that closes with three floored segments, then a
+  // second read with four, up to its last beat.
+  task automatic two_reads();
+    rst_n = 1'b0;
+    floor_plan = '0;
+    idle(4);
+    edges = 0;
+    rst_n = 1'b1;
+    idle(QUIET_GAP);
+    start();
+    wait_state(STATE_OPEN, "open window after START");
+    check_fields(0, 0, 0, "open window of a new sector");
+
+    idle(QUIET_GAP);
+    read(4'b1011);
+    wait_state(STATE_OPEN, "open window after the first read");
+    check_fields(1, 3, 3, "first read closed");
+
+    idle(QUIET_GAP);
+    read(4'b1111);
+    wait_state(STATE_CLOSE, "close of the second read");
+  endtask
+
+  // REHEARSAL
+  // The second read closes undisturbed. The edge at which reads goes from 1 to 2 is the counting
+  // cycle, and LAST and TOTAL must load at that same edge.
+  int counting_edge = 0;
+
+  task automatic rehearse();
+    recording = 1'b1;
+    two_reads();
+    while (reads === 4'd1) begin
+      check_fields(1, 3, 3, "close before the count");
+      scenario(edges < 10000, "the second read is never counted");
+      @(negedge clk);
+    end
+    counting_edge = edges;
+    check_fields(2, 4, 7, "second read counted");
+    wait_state(STATE_OPEN, "open window after the second read");
+    idle(4);
+    recording = 1'b0;
+    $display("rehearsal: second read counted at edge %0d", counting_edge);
+  endtask
+
+  // START NEAR THE COUNT
+  // The same sector again, with START at the counting edge moved by `offset`. Up to that edge the run
+  // must match the rehearsal. START in the close aborts the read. At or before the counting edge the
+  // read is not counted. One edge later it has been counted, and the abort keeps its fields, because
+  // the close state lasts until the reciprocal is ready.
+  task automatic start_near_count(int offset);
+    int target = counting_edge + offset;
+    bit counted = offset > 0;
+    int expected_reads = counted ? 2 : 1;
+    int expected_last = counted ? 4 : 3;
+    int expected_total = counted ? 7 : 3;
+    string name = $sformatf("START at offset %0d from the count", offset);
+
+    start_edge = 0;
+    first_departure = 0;
+    comparing = 1'b1;
+    two_reads();
+    while (edges < target - 1) begin
+      check_fields(1, 3, 3, {name, ", close before the count"});
+      @(negedge clk);
+    end
+    scenario(edges == target - 1, $sformatf("close entered after edge %0d", target));
+    start();
+    comparing = 1'b0;
+
+    scenario(start_edge == target, $sformatf("START seen at edge %0d, meant for %0d", start_edge, target));
+    scenario(first_departure == 0, $sformatf("run departs from the rehearsal at edge %0d", first_departure));
+    scenario(state_at_start == STATE_CLOSE, $sformatf("state %0d when START arrived", state_at_start));
+    check(state_code === STATE_ABORT, $sformatf("%0s: state %0d after START, expected abort", name, state_code));
+
+    // fields held until the sector start, cleared by it
+    for (int waited = 0; reads !== 4'd0; waited++) begin
+      scenario(waited < 200, "no sector start after START");
+      check_fields(expected_reads, expected_last, expected_total, {name, ", before the sector start"});
+      @(negedge clk);
+    end
+    check_fields(0, 0, 0, {name, ", sector start"});
+
+    // the aborted read's events must not reach the next sector
+    wait_state(STATE_OPEN, "open window after the sector start");
+    check_fields(0, 0, 0, {name, ", open window of the new sector"});
+    idle(QUIET_GAP);
+    read(4'b0100);
+    wait_state(STATE_OPEN, "open window after the new sector's first read");
+    check_fields(1, 1, 1, {name, ", first read of the new sector"});
+  endtask
+
+  initial begin
+    rehearse();
+    for (int offset = -1; offset <= 1; offset++)
+      start_near_count(offset);
+
+    $display("floor close: %0d passed, %0d failed", passed, failed);
+    if (failed != 0)
+      $fatal(1, "floor close: unit test failed");
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    $fatal(1, "floor close: time-out");
+  end
+
+endmodule
diff -ruN a/tb/unit/host/tb_host.sv b/tb/unit/host/tb_host.sv
--- a/tb/unit/host/tb_host.sv
+++ b/tb/unit/host/tb_host.sv
@@ -69,6 +69,8 @@
   logic [3:0]  st_reads = '0;
   logic [3:0]  st_bank_idle = '0;
   logic [11:0] st_loaded = '0;
+  logic [6:0]  st_floor_last = '0;
+  logic [9:0]  st_floor_total = '0;
   logic [9:0]  err_set = '0;
 
   rcb_host u_dut (
@@ -106,6 +108,8 @@
     .st_reads      (st_reads),
     .st_bank_idle  (st_bank_idle),
     .st_loaded     (st_loaded),
+    .st_floor_last (st_floor_last),
+    .st_floor_total(st_floor_total),
     .err_set       (err_set)
   );
 
@@ -155,6 +159,8 @@
   int error_count = 0;
   int access_count = 0;
   int max_wait = 0;
+  int floor_draws = 0;                  // random transfers to FLOOR_COUNT
+  int floor_reads = 0;
   int run_shortest = 0;                 // OKAY data phase in fabric cycles, one run
   int run_longest = 0;
 
@@ -192,7 +198,7 @@
   int     gap = 0;
 
   function automatic bit is_illegal(operation_t operation);
-    return (operation.size != 3'b010) || (operation.address[1:0] != 2'b00) || (operation.address[11:2] > 10'd14);
+    return (operation.size != 3'b010) || (operation.address[1:0] != 2'b00) || (operation.address[11:2] > 10'd15);
   endfunction
 
   task automatic complete(int id, logic response, logic [31:0] read_data);
@@ -224,6 +230,10 @@
       fail($sformatf("read of 0x%03h gave %08h, expected %08h", transfers[id].address[11:0], read_data,
                      transfers[id].expected));
     end
+    if (!response && !transfers[id].write && transfers[id].accesses == 1
+        && transfers[id].address[11:0] == 12'h03c) begin
+      floor_reads++;
+    end
   endtask
 
   always @(posedge hclk) begin
@@ -384,6 +394,7 @@
       4'd12: return {24'd0, model_rec_addr};
       4'd13: return model_rec_data[31:0];
       4'd14: return model_rec_data[63:32];
+      4'd15: return {6'd0, st_floor_total, 9'd0, st_floor_last};
       default: return 32'd0;
     endcase
   endfunction
@@ -522,6 +533,7 @@
     end
     if (status_rate > 0 && $urandom_range(0, status_rate - 1) == 0) begin
       {st_state, st_reads, st_bank_idle, st_loaded} <= 23'($urandom());
+      {st_floor_total, st_floor_last} <= 17'($urandom());
     end
   end
 
@@ -548,18 +560,18 @@
     operation.address = {$urandom(), 2'b00} & 32'hffff_f03c;
     operation.data = '0;
     operation.idle = 0;
-    if (operation.address[5:2] == 4'd15) begin
-      operation.address[5:2] = 4'd11;
-    end
     if (!legal_only && pick < 6) begin
       operation.size = 3'($urandom_range(0, 1));
     end else if (!legal_only && pick < 12) begin
       operation.address[1:0] = 2'($urandom_range(1, 3));
     end else if (!legal_only && pick < 18) begin
-      operation.address[11:2] = 10'($urandom_range(15, 1023));
+      operation.address[11:2] = 10'($urandom_range(16, 1023));
     end else if (!legal_only && pick < 24) begin
       operation.trans = 2'($urandom_range(0, 1));
     end
+    if (operation.address[11:0] == 12'h03c) begin
+      floor_draws++;
+    end
     return operation;
   endfunction
 
@@ -582,7 +594,7 @@
   endtask
 
   task automatic read_back_all();
-    for (int index = 0; index < 15; index++) begin
+    for (int index = 0; index < 16; index++) begin
       push(32'(index * 4), 1'b0);
     end
     wait_idle();
@@ -631,6 +643,8 @@
         push(32'(index * 4), 1'b0);
       end
     end
+    push(32'h03c, 1'b1);
+    push(32'h03c, 1'b0);
     wait_idle();
     for (int value = 0; value < 16; value++) begin
       push(32'h010, 1'b1);
@@ -775,6 +789,7 @@
 
     $display("transfers %0d, OKAY %0d, ERROR %0d, core accesses %0d, checks %0d, longest wait %0d cycles",
              transfers.size(), okay_count, error_count, access_count, checks, max_wait);
+    $display("FLOOR_COUNT: %0d random transfers to 0x03C, %0d reads checked", floor_draws, floor_reads);
     $display("host: %0d passed, %0d failed", scenarios - scenario_failures, scenario_failures);
     if (failures != 0) begin
       $fatal(1, "%0d checks failed", failures);
diff -ruN a/tb/unit/unit.mk b/tb/unit/unit.mk
--- a/tb/unit/unit.mk
+++ b/tb/unit/unit.mk
@@ -141,10 +141,21 @@
 UNIT_FLOOR_LINT := $(sort $(wildcard rtl/top/*.vlt))
 UNIT_FLOOR_TB := tb/unit/floor/tb_floor_count.sv
 
-.PHONY: unit-floor
-unit-floor: $(UNIT_FLOOR_DIR)/tb_floor_count
+# The window logic drives the counter in a second bench, so that START can meet the cycle in which a
+# close counts its read. unit-floor runs both benches.
+UNIT_FLOOR_CLOSE_RTL := rtl/rcb_pkg.sv rtl/top/rcb_window.sv rtl/top/rcb_floor_count.sv
+UNIT_FLOOR_CLOSE_TB := tb/unit/floor/tb_floor_close.sv
+UNIT_FLOOR_CLOSE_RUN = $(UNIT_FLOOR_DIR)/tb_floor_close +verilator+seed+1 +verilator+rand+reset+2 \
+	  > $(UNIT_FLOOR_DIR)/close.log 2>&1; status=$$?; grep -v '^-' $(UNIT_FLOOR_DIR)/close.log; [ $$status -eq 0 ]
+
+.PHONY: unit-floor unit-floor-close
+unit-floor: $(UNIT_FLOOR_DIR)/tb_floor_count $(UNIT_FLOOR_DIR)/tb_floor_close
 	$(UNIT_FLOOR_DIR)/tb_floor_count +verilator+seed+1 > $(UNIT_FLOOR_DIR)/run.log 2>&1; \
 	  status=$$?; grep -v '^-' $(UNIT_FLOOR_DIR)/run.log; [ $$status -eq 0 ]
+	$(UNIT_FLOOR_CLOSE_RUN)
+
+unit-floor-close: $(UNIT_FLOOR_DIR)/tb_floor_close
+	$(UNIT_FLOOR_CLOSE_RUN)
 
 $(UNIT_FLOOR_DIR)/tb_floor_count: $(UNIT_FLOOR_RTL) $(UNIT_FLOOR_LINT) $(UNIT_FLOOR_TB)
 	mkdir -p $(@D)
@@ -153,6 +164,14 @@
 	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D)/obj -o ../tb_floor_count --top-module tb_floor_count \
 	  $(UNIT_FLOOR_LINT) $(UNIT_FLOOR_RTL) $(UNIT_FLOOR_TB) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)
 
+$(UNIT_FLOOR_DIR)/tb_floor_close: $(UNIT_FLOOR_CLOSE_RTL) $(UNIT_FLOOR_LINT) $(UNIT_FLOOR_CLOSE_TB)
+	mkdir -p $(@D)
+	verilator --lint-only -Wall --top-module rcb_window $(UNIT_FLOOR_LINT) $(UNIT_FLOOR_CLOSE_RTL)
+	verilator --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
+	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D)/close --top-module tb_floor_close -o ../tb_floor_close \
+	  $(UNIT_FLOOR_LINT) $(UNIT_FLOOR_CLOSE_RTL) $(UNIT_FLOOR_CLOSE_TB) > $(@D)/close_build.log 2>&1 \
+	  || (tail -30 $(@D)/close_build.log; exit 1)
+
 # Depth estimate of the estimate and inversion units at the slow corner: yosys, no wires.
 # make -f tb/unit/unit.mk unit-estimate-depth DEPTH_VT=SLVT for the fastest cells.
 DEPTH_VT ?= LVT
