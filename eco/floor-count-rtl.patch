diff -ruN a/rtl/top/rcb_ahb_front.sv b/rtl/top/rcb_ahb_front.sv
--- a/rtl/top/rcb_ahb_front.sv
+++ b/rtl/top/rcb_ahb_front.sv
@@ -21,7 +21,7 @@
   input  logic [31:0] read_data           // clk domain, stable while acknowledge is high
 );
 
-  localparam logic [9:0] LAST_INDEX = 10'd14;
+  localparam logic [9:0] LAST_INDEX = 10'd15;
 
   logic        core_running;
   logic        acknowledged;
diff -ruN a/rtl/top/rcb_floor_count.sv b/rtl/top/rcb_floor_count.sv
--- a/rtl/top/rcb_floor_count.sv
+++ b/rtl/top/rcb_floor_count.sv
@@ -0,0 +1,64 @@
+// Count of the segments that took the determinant floor, for the last read and for the sector.
+module rcb_floor_count
+  import rcb_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic [BANKS-1:0] bank_floor,
+  input  logic             read_done,       // the cycle in which STATUS counts the read
+  input  logic             sector_start,
+  output logic [6:0]       last,
+  output logic [9:0]       total
+);
+
+  logic [2:0] arriving;
+  logic [2:0] hits;                         // events of the cycle before
+  logic [6:0] running;                      // events of the read so far
+  logic [9:0] sector;                       // events of the sector so far
+  logic [6:0] running_next;
+  logic [9:0] sector_next;
+
+  // EVENTS
+  // The banks' pulses are counted and registered first, because a bank output arrives late in the
+  // cycle.
+  always_comb begin
+    arriving = 3'd0;
+    for (int b = 0; b < BANKS; b++) begin
+      arriving = arriving + 3'(bank_floor[b]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || sector_start) begin
+      hits <= 3'd0;
+    end else begin
+      hits <= arriving;
+    end
+  end
+
+  // COUNTS
+  // The read's and the sector's counts each take one adder, so that TOTAL never waits for LAST. An
+  // aborted read is never counted: its events stay in both running counts until the sector start
+  // that ends the abort clears them.
+  assign running_next = running + 7'(hits);
+  assign sector_next = sector + 10'(hits);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || sector_start) begin
+      running <= 7'd0;
+      sector <= 10'd0;
+      last <= 7'd0;
+      total <= 10'd0;
+    end else begin
+      sector <= sector_next;
+      if (read_done) begin
+        running <= 7'd0;
+        last <= running_next;
+        total <= sector_next;
+      end else begin
+        running <= running_next;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/rcb_host.sv b/rtl/top/rcb_host.sv
--- a/rtl/top/rcb_host.sv
+++ b/rtl/top/rcb_host.sv
@@ -36,6 +36,8 @@
   input  logic [3:0]                 st_reads,
   input  logic [3:0]                 st_bank_idle,
   input  logic [11:0]                st_loaded,
+  input  logic [6:0]                 st_floor_last,
+  input  logic [9:0]                 st_floor_total,
   input  logic [9:0]                 err_set
 );
 
@@ -119,6 +121,8 @@
     .st_reads      (st_reads),
     .st_bank_idle  (st_bank_idle),
     .st_loaded     (st_loaded),
+    .st_floor_last (st_floor_last),
+    .st_floor_total(st_floor_total),
     .err_set       (err_set)
   );
 
diff -ruN a/rtl/top/rcb_regs.sv b/rtl/top/rcb_regs.sv
--- a/rtl/top/rcb_regs.sv
+++ b/rtl/top/rcb_regs.sv
@@ -28,6 +28,8 @@
   input  logic [3:0]                 st_reads,
   input  logic [3:0]                 st_bank_idle,
   input  logic [11:0]                st_loaded,
+  input  logic [6:0]                 st_floor_last,
+  input  logic [9:0]                 st_floor_total,
   input  logic [9:0]                 err_set
 );
 
@@ -47,6 +49,7 @@
   localparam logic [3:0] REC_ADDR   = 4'd12;
   localparam logic [3:0] REC_DATA0  = 4'd13;
   localparam logic [3:0] REC_DATA1  = 4'd14;
+  localparam logic [3:0] FLOOR_COUNT = 4'd15;
 
   localparam logic [31:0] IDENTIFIER = 32'h5243_4231;
 
@@ -175,6 +178,7 @@
       REC_ADDR:   read_data = {24'd0, record_address};
       REC_DATA0:  read_data = record_data[31:0];
       REC_DATA1:  read_data = record_data[63:32];
+      FLOOR_COUNT: read_data = {6'd0, st_floor_total, 9'd0, st_floor_last};
       default:    read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/top/rcb_top.sv b/rtl/top/rcb_top.sv
--- a/rtl/top/rcb_top.sv
+++ b/rtl/top/rcb_top.sv
@@ -105,6 +105,10 @@
   logic        load_event;
   logic        drain_event;
   logic [11:0] loaded;
+  logic        read_done;
+  logic        sector_start;
+  logic [6:0]  floor_last;
+  logic [9:0]  floor_total;
 
   // bank buses
   logic [BANKS-1:0]        wr_valid;
@@ -219,6 +223,8 @@
     .st_reads      (reads),
     .st_bank_idle  (bank_idle),
     .st_loaded     (loaded),
+    .st_floor_last (floor_last),
+    .st_floor_total(floor_total),
     .err_set       (err_set)
   );
 
@@ -271,7 +277,19 @@
     .ninth_event   (ninth_event),
     .segment_event (segment_event),
     .sat_event     (sat_error),
-    .floor_event   (floor_error)
+    .floor_event   (floor_error),
+    .read_done     (read_done),
+    .sector_start  (sector_start)
+  );
+
+  rcb_floor_count u_floor_count (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .bank_floor   (floor_event),
+    .read_done    (read_done),
+    .sector_start (sector_start),
+    .last         (floor_last),
+    .total        (floor_total)
   );
 
   rcb_write_bus u_write_bus (
diff -ruN a/rtl/top/rcb_window.sv b/rtl/top/rcb_window.sv
--- a/rtl/top/rcb_window.sv
+++ b/rtl/top/rcb_window.sv
@@ -65,7 +65,9 @@
   output logic                  ninth_event,
   output logic                  segment_event,
   output logic                  sat_event,
-  output logic                  floor_event
+  output logic                  floor_event,
+  output logic                  read_done,
+  output logic                  sector_start
 );
 
   typedef enum logic [2:0] {
@@ -341,6 +343,8 @@
 
   assign state_code = state;
   assign window_open = state == OPEN;
+  assign read_done = prepare_now && state == CLOSE;
+  assign sector_start = entering_start;
 
   // RECORD CLEAR
   assign clear_valid = state == START && !preparing && clear_index != segments;
