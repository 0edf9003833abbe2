diff -ruN a/rtl/top/rcb_host.sv b/rtl/top/rcb_host.sv
--- a/rtl/top/rcb_host.sv
+++ b/rtl/top/rcb_host.sv
@@ -38,7 +38,7 @@
   input  logic [11:0]                st_loaded,
   input  logic [6:0]                 st_floor_last,
   input  logic [9:0]                 st_floor_total,
-  input  logic [9:0]                 err_set
+  input  logic [10:0]                err_set
 );
 
   logic        fabric_rst_n;
diff -ruN a/rtl/top/rcb_regs.sv b/rtl/top/rcb_regs.sv
--- a/rtl/top/rcb_regs.sv
+++ b/rtl/top/rcb_regs.sv
@@ -30,7 +30,7 @@
   input  logic [11:0]                st_loaded,
   input  logic [6:0]                 st_floor_last,
   input  logic [9:0]                 st_floor_total,
-  input  logic [9:0]                 err_set
+  input  logic [10:0]                err_set
 );
 
   // OFFSETS
@@ -60,6 +60,7 @@
   logic [7:0]  error_set;
   logic [7:0]  error_clear;
   logic [7:0]  error;               // ERROR bits 9:8 and 5:0
+  logic        error_abort;         // ERROR bit 10
   logic [7:0]  record_address;
   logic [4:0]  segments;            // SEGMENTS / 4
   logic [63:0] record_data;
@@ -137,6 +138,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_abort <= 1'b0;
+    end else begin
+      error_abort <= (error_abort & ~(write_access & (index == ERROR) & write_data[10])) | err_set[10];
+    end
+  end
+
   // RECORD READ
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -174,7 +183,7 @@
       COV_INIT22: read_data = 32'(cfg_cov22);
       COV_INIT12: read_data = 32'(cfg_cov12);
       STATUS:     read_data = {8'd0, st_loaded, st_bank_idle, st_reads, 1'b0, st_state};
-      ERROR:      read_data = {22'd0, error[7:6], 2'b00, error[5:0]};
+      ERROR:      read_data = {21'd0, error_abort, error[7:6], 2'b00, error[5:0]};
       REC_ADDR:   read_data = {24'd0, record_address};
       REC_DATA0:  read_data = record_data[31:0];
       REC_DATA1:  read_data = record_data[63:32];
diff -ruN a/rtl/top/rcb_top.sv b/rtl/top/rcb_top.sv
--- a/rtl/top/rcb_top.sv
+++ b/rtl/top/rcb_top.sv
@@ -69,7 +69,7 @@
   logic        host_req;
   logic [7:0]  host_addr;
   logic        host_rvalid;
-  logic [9:0]  err_set;
+  logic [10:0] err_set;
 
   // active configuration
   logic [6:0]  active_segments;
@@ -186,7 +186,7 @@
   end
 
   // HOST
-  assign err_set = {floor_error, sat_error, 3'b000, segment_event, ninth_event, drain_event, load_event, beat_event};
+  assign err_set = {send_abort, floor_error, sat_error, 3'b000, segment_event, ninth_event, drain_event, load_event, beat_event};
 
   rcb_host u_host (
     .hclk          (hclk),
