// Register host: AHB-Lite front end, clock crossing and the core register file.
module rcb_host
  import rcb_pkg::*;
(
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       scan_mode,
  input  logic                       ahb_hsel,
  input  logic [31:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hresp,
  input  logic                       clk,
  input  logic                       core_rst_n,
  output logic [6:0]                 cfg_segments,
  output logic [7:0]                 cfg_tap0,
  output logic [7:0]                 cfg_tap1,
  output logic [7:0]                 cfg_tap2,
  output logic [3:0]                 cfg_leak,
  output logic [15:0]                cfg_vref,
  output logic [31:0]                cfg_det_floor,
  output logic [COV_DIAG_REC_W-1:0]  cfg_cov11,
  output logic [COV_DIAG_REC_W-1:0]  cfg_cov22,
  output logic [COV_CROSS_REC_W-1:0] cfg_cov12,
  output logic                       start_pulse,
  output logic                       rec_rd_req,
  output logic [7:0]                 rec_rd_addr,
  input  logic                       rec_rd_valid,
  input  logic [63:0]                rec_rd_data,
  input  logic [2:0]                 st_state,
  input  logic [3:0]                 st_reads,
  input  logic [3:0]                 st_bank_idle,
  input  logic [11:0]                st_loaded,
  input  logic [9:0]                 err_set
);

  logic        fabric_rst_n;
  logic        request;
  logic        acknowledge;
  logic [3:0]  index;
  logic        write;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic        access;
  logic [31:0] register_data;

  // FABRIC RESET
  rcb_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .scan_mode (scan_mode),
    .rst_n     (fabric_rst_n)
  );

  // FABRIC SIDE
  rcb_ahb_front u_front (
    .hclk          (hclk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_rst_n    (core_rst_n),
    .request       (request),
    .index         (index),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data)
  );

  // CORE SIDE
  rcb_ahb_core u_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (request),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .access        (access),
    .write         (write),
    .register_data (register_data)
  );

  rcb_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access        (access),
    .write         (write),
    .index         (index),
    .write_data    (write_data),
    .read_data     (register_data),
    .cfg_segments  (cfg_segments),
    .cfg_tap0      (cfg_tap0),
    .cfg_tap1      (cfg_tap1),
    .cfg_tap2      (cfg_tap2),
    .cfg_leak      (cfg_leak),
    .cfg_vref      (cfg_vref),
    .cfg_det_floor (cfg_det_floor),
    .cfg_cov11     (cfg_cov11),
    .cfg_cov22     (cfg_cov22),
    .cfg_cov12     (cfg_cov12),
    .start_pulse   (start_pulse),
    .rec_rd_req    (rec_rd_req),
    .rec_rd_addr   (rec_rd_addr),
    .rec_rd_valid  (rec_rd_valid),
    .rec_rd_data   (rec_rd_data),
    .st_state      (st_state),
    .st_reads      (st_reads),
    .st_bank_idle  (st_bank_idle),
    .st_loaded     (st_loaded),
    .err_set       (err_set)
  );

endmodule
