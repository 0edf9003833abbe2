// Top level of the retry combiner: port registers, hub units and the four banks.
module rcb_top
  import rcb_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // read channel, west
  input  logic         rc_valid,
  input  logic         rc_seg_start,
  input  logic [63:0]  rc_data,

  // detector, east
  input  logic         det_dec_valid,
  input  logic [35:0]  det_dec_data,
  input  logic         det_drain_req,
  output logic         det_soft_valid,
  output logic [31:0]  det_soft_data,

  // register bus, north
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // LDPC pass-through, north to south
  input  logic [255:0] ldpc_n_data,
  input  logic [31:0]  ldpc_n_ctrl,
  output logic [255:0] ldpc_s_data,
  output logic [31:0]  ldpc_s_ctrl,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic core_rst_n;

  // port registers
  logic        beat_valid;
  logic        beat_start;
  logic [63:0] beat_data;
  logic        load_valid;
  logic [35:0] load_data;
  logic        drain_req;

  // register file
  logic [6:0]  cfg_segments;
  logic [7:0]  cfg_tap0;
  logic [7:0]  cfg_tap1;
  logic [7:0]  cfg_tap2;
  logic [3:0]  cfg_leak;
  logic [15:0] cfg_vref;
  logic [31:0] cfg_det_floor;
  logic [20:0] cfg_cov11;
  logic [20:0] cfg_cov22;
  logic [21:0] cfg_cov12;
  logic        start_pulse;
  logic        host_req;
  logic [7:0]  host_addr;
  logic        host_rvalid;
  logic [9:0]  err_set;

  // active configuration
  logic [6:0]  active_segments;
  logic [7:0]  active_tap0;
  logic [7:0]  active_tap1;
  logic [7:0]  active_tap2;
  logic [3:0]  active_leak;
  logic [15:0] active_vref;
  logic [31:0] active_det_floor;
  logic [20:0] active_cov11;
  logic [20:0] active_cov22;
  logic [21:0] active_cov12;

  // window
  logic [BANKS-1:0] send_valid;
  logic        send_first;
  logic [6:0]  send_segment;
  logic [BANKS-1:0] send_drop;
  logic        send_abort;
  logic        window_open;
  logic        restart;
  logic        prepare;
  logic        clear_valid;
  logic [7:0]  clear_addr;
  logic        clear_grant;
  logic [2:0]  state_code;
  logic [3:0]  reads;
  logic        beat_event;
  logic        ninth_event;
  logic        segment_event;
  logic        sat_error;
  logic        floor_error;
  logic        load_event;
  logic        drain_event;
  logic [11:0] loaded;

  // bank buses
  logic [BANKS-1:0]        wr_valid;
  logic                    wr_first;
  logic [6:0]              wr_seg;
  logic [63:0]             wr_data;
  logic [BANKS-1:0]        wr_drop;
  logic                    abort;
  logic [BANKS-1:0]        seg_done;
  logic [BANKS-1:0]        bank_idle;
  logic [BANKS-1:0]        dec_req;
  logic [BANKS-1:0][10:0]  dec_addr;
  logic [BANKS-1:0]        dec_rvalid;
  logic [35:0]             dec_rdata;
  logic [BANKS-1:0]        rec_req;
  logic [BANKS-1:0]        rec_we;
  logic [BANKS-1:0][7:0]   rec_addr;
  logic [BANKS-1:0][63:0]  rec_wdata;
  logic [BANKS-1:0]        rec_rvalid;
  logic [63:0]             rec_rdata;
  logic [BANKS-1:0]        drn_valid;
  logic [7:0]              drn_addr;
  logic [3:0]              drn_field;
  logic [BANKS-1:0][47:0]  drn_data;
  logic [BANKS-1:0]        sat_event;
  logic [BANKS-1:0]        floor_event;

  // drain
  logic        advance;
  logic        select;
  logic        recip_ready;
  logic        norm_req;
  logic [6:0]  norm_segment;
  logic        norm_rvalid;
  logic        respond_5;
  logic [BANKS-1:0] bank_5;
  logic        select_5;
  logic [47:0] sums_6;
  logic        respond_6;
  logic        soft_valid;
  logic [31:0] soft_data;

  // LDPC
  logic [255:0] ldpc_mid_data;
  logic [31:0]  ldpc_mid_ctrl;

  // RESET
  rcb_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      load_valid <= 1'b0;
      drain_req <= 1'b0;
      det_soft_valid <= 1'b0;
    end else begin
      beat_valid <= rc_valid;
      load_valid <= det_dec_valid;
      drain_req <= det_drain_req;
      det_soft_valid <= soft_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_start <= rc_seg_start;
    beat_data <= rc_data;
    load_data <= det_dec_data;
    det_soft_data <= soft_data;
  end

  // HOST
  assign err_set = {floor_error, sat_error, 3'b000, segment_event, ninth_event, drain_event, load_event, beat_event};

  rcb_host u_host (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_mode     (scan_mode),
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
    .clk           (clk),
    .core_rst_n    (core_rst_n),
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
    .rec_rd_req    (host_req),
    .rec_rd_addr   (host_addr),
    .rec_rd_valid  (host_rvalid),
    .rec_rd_data   (rec_rdata),
    .st_state      (state_code),
    .st_reads      (reads),
    .st_bank_idle  (bank_idle),
    .st_loaded     (loaded),
    .err_set       (err_set)
  );

  // WINDOW AND WRITE BUS
  rcb_window u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_start    (beat_start),
    .start_pulse   (start_pulse),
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
    .segments      (active_segments),
    .tap0          (active_tap0),
    .tap1          (active_tap1),
    .tap2          (active_tap2),
    .leak          (active_leak),
    .vref          (active_vref),
    .det_floor     (active_det_floor),
    .cov11         (active_cov11),
    .cov22         (active_cov22),
    .cov12         (active_cov12),
    .send_valid    (send_valid),
    .send_first    (send_first),
    .send_segment  (send_segment),
    .send_drop     (send_drop),
    .send_abort    (send_abort),
    .bank_idle     (bank_idle),
    .bank_done     (seg_done),
    .bank_sat      (sat_event),
    .bank_floor    (floor_event),
    .window_open   (window_open),
    .restart       (restart),
    .prepare       (prepare),
    .recip_ready   (recip_ready),
    .clear_valid   (clear_valid),
    .clear_addr    (clear_addr),
    .clear_grant   (clear_grant),
    .state_code    (state_code),
    .reads         (reads),
    .beat_event    (beat_event),
    .ninth_event   (ninth_event),
    .segment_event (segment_event),
    .sat_event     (sat_error),
    .floor_event   (floor_error)
  );

  rcb_write_bus u_write_bus (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beat_data    (beat_data),
    .send_valid   (send_valid),
    .send_first   (send_first),
    .send_segment (send_segment),
    .send_drop    (send_drop),
    .send_abort   (send_abort),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_seg       (wr_seg),
    .wr_data      (wr_data),
    .wr_drop      (wr_drop),
    .abort        (abort)
  );

  // MEMORIES
  rcb_dec_mem u_dec_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .load_valid  (load_valid),
    .load_data   (load_data),
    .window_open (window_open),
    .restart     (restart),
    .segments    (active_segments),
    .load_event  (load_event),
    .loaded      (loaded),
    .dec_req     (dec_req),
    .dec_addr    (dec_addr),
    .dec_rvalid  (dec_rvalid),
    .dec_rdata   (dec_rdata)
  );

  rcb_rec_mem u_rec_mem (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rec_req     (rec_req),
    .rec_we      (rec_we),
    .rec_addr    (rec_addr),
    .rec_wdata   (rec_wdata),
    .rec_rvalid  (rec_rvalid),
    .rec_rdata   (rec_rdata),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .clear_grant (clear_grant),
    .norm_req    (norm_req),
    .norm_segment(norm_segment),
    .norm_rvalid (norm_rvalid),
    .host_req    (host_req),
    .host_addr   (host_addr),
    .host_rvalid (host_rvalid)
  );

  // DRAIN
  rcb_drain_seq u_drain_seq (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .drain_req   (drain_req),
    .window_open (window_open),
    .restart     (restart),
    .segments    (active_segments),
    .drain_event (drain_event),
    .advance     (advance),
    .select      (select),
    .drn_valid   (drn_valid),
    .drn_addr    (drn_addr),
    .drn_field   (drn_field),
    .respond_5   (respond_5),
    .bank_5      (bank_5),
    .select_5    (select_5)
  );

  rcb_return_mux u_return_mux (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .drn_data  (drn_data),
    .bank_5    (bank_5),
    .respond_5 (respond_5),
    .sums_6    (sums_6),
    .respond_6 (respond_6)
  );

  rcb_norm u_norm (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .prepare    (prepare),
    .advance    (advance),
    .select     (select),
    .segments   (active_segments),
    .ready      (recip_ready),
    .rec_req    (norm_req),
    .rec_segment(norm_segment),
    .rec_rvalid (norm_rvalid),
    .rec_rdata  (rec_rdata),
    .select_5   (select_5),
    .sums_6     (sums_6),
    .respond_6  (respond_6),
    .soft_valid (soft_valid),
    .soft_data  (soft_data)
  );

  // BANKS
  rcb_bank u_bank0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cfg_tap0      (active_tap0),
    .cfg_tap1      (active_tap1),
    .cfg_tap2      (active_tap2),
    .cfg_leak      (active_leak),
    .cfg_vref      (active_vref),
    .cfg_det_floor (active_det_floor),
    .cfg_cov11     (active_cov11),
    .cfg_cov22     (active_cov22),
    .cfg_cov12     (active_cov12),
    .abort         (abort),
    .wr_valid      (wr_valid[0]),
    .wr_first      (wr_first),
    .wr_seg        (wr_seg),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop[0]),
    .seg_done      (seg_done[0]),
    .idle          (bank_idle[0]),
    .dec_req       (dec_req[0]),
    .dec_addr      (dec_addr[0]),
    .dec_rvalid    (dec_rvalid[0]),
    .dec_rdata     (dec_rdata),
    .rec_req       (rec_req[0]),
    .rec_we        (rec_we[0]),
    .rec_addr      (rec_addr[0]),
    .rec_wdata     (rec_wdata[0]),
    .rec_rvalid    (rec_rvalid[0]),
    .rec_rdata     (rec_rdata),
    .drn_valid     (drn_valid[0]),
    .drn_addr      (drn_addr),
    .drn_field     (drn_field),
    .drn_data      (drn_data[0]),
    .sat_event     (sat_event[0]),
    .floor_event   (floor_event[0])
  );

  rcb_bank u_bank1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cfg_tap0      (active_tap0),
    .cfg_tap1      (active_tap1),
    .cfg_tap2      (active_tap2),
    .cfg_leak      (active_leak),
    .cfg_vref      (active_vref),
    .cfg_det_floor (active_det_floor),
    .cfg_cov11     (active_cov11),
    .cfg_cov22     (active_cov22),
    .cfg_cov12     (active_cov12),
    .abort         (abort),
    .wr_valid      (wr_valid[1]),
    .wr_first      (wr_first),
    .wr_seg        (wr_seg),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop[1]),
    .seg_done      (seg_done[1]),
    .idle          (bank_idle[1]),
    .dec_req       (dec_req[1]),
    .dec_addr      (dec_addr[1]),
    .dec_rvalid    (dec_rvalid[1]),
    .dec_rdata     (dec_rdata),
    .rec_req       (rec_req[1]),
    .rec_we        (rec_we[1]),
    .rec_addr      (rec_addr[1]),
    .rec_wdata     (rec_wdata[1]),
    .rec_rvalid    (rec_rvalid[1]),
    .rec_rdata     (rec_rdata),
    .drn_valid     (drn_valid[1]),
    .drn_addr      (drn_addr),
    .drn_field     (drn_field),
    .drn_data      (drn_data[1]),
    .sat_event     (sat_event[1]),
    .floor_event   (floor_event[1])
  );

  rcb_bank u_bank2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cfg_tap0      (active_tap0),
    .cfg_tap1      (active_tap1),
    .cfg_tap2      (active_tap2),
    .cfg_leak      (active_leak),
    .cfg_vref      (active_vref),
    .cfg_det_floor (active_det_floor),
    .cfg_cov11     (active_cov11),
    .cfg_cov22     (active_cov22),
    .cfg_cov12     (active_cov12),
    .abort         (abort),
    .wr_valid      (wr_valid[2]),
    .wr_first      (wr_first),
    .wr_seg        (wr_seg),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop[2]),
    .seg_done      (seg_done[2]),
    .idle          (bank_idle[2]),
    .dec_req       (dec_req[2]),
    .dec_addr      (dec_addr[2]),
    .dec_rvalid    (dec_rvalid[2]),
    .dec_rdata     (dec_rdata),
    .rec_req       (rec_req[2]),
    .rec_we        (rec_we[2]),
    .rec_addr      (rec_addr[2]),
    .rec_wdata     (rec_wdata[2]),
    .rec_rvalid    (rec_rvalid[2]),
    .rec_rdata     (rec_rdata),
    .drn_valid     (drn_valid[2]),
    .drn_addr      (drn_addr),
    .drn_field     (drn_field),
    .drn_data      (drn_data[2]),
    .sat_event     (sat_event[2]),
    .floor_event   (floor_event[2])
  );

  rcb_bank u_bank3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cfg_tap0      (active_tap0),
    .cfg_tap1      (active_tap1),
    .cfg_tap2      (active_tap2),
    .cfg_leak      (active_leak),
    .cfg_vref      (active_vref),
    .cfg_det_floor (active_det_floor),
    .cfg_cov11     (active_cov11),
    .cfg_cov22     (active_cov22),
    .cfg_cov12     (active_cov12),
    .abort         (abort),
    .wr_valid      (wr_valid[3]),
    .wr_first      (wr_first),
    .wr_seg        (wr_seg),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop[3]),
    .seg_done      (seg_done[3]),
    .idle          (bank_idle[3]),
    .dec_req       (dec_req[3]),
    .dec_addr      (dec_addr[3]),
    .dec_rvalid    (dec_rvalid[3]),
    .dec_rdata     (dec_rdata),
    .rec_req       (rec_req[3]),
    .rec_we        (rec_we[3]),
    .rec_addr      (rec_addr[3]),
    .rec_wdata     (rec_wdata[3]),
    .rec_rvalid    (rec_rvalid[3]),
    .rec_rdata     (rec_rdata),
    .drn_valid     (drn_valid[3]),
    .drn_addr      (drn_addr),
    .drn_field     (drn_field),
    .drn_data      (drn_data[3]),
    .sat_event     (sat_event[3]),
    .floor_event   (floor_event[3])
  );

  // Bank n drives chains 4n to 4n+3. The top's own four chains are stitched in the layout.
  assign scan_out[19:16] = 4'b0000;

  // LDPC STATIONS
  rcb_ldpc_station u_ldpc_north (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_data  (ldpc_n_data),
    .in_ctrl  (ldpc_n_ctrl),
    .out_data (ldpc_mid_data),
    .out_ctrl (ldpc_mid_ctrl)
  );

  rcb_ldpc_station u_ldpc_south (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_data  (ldpc_mid_data),
    .in_ctrl  (ldpc_mid_ctrl),
    .out_data (ldpc_s_data),
    .out_ctrl (ldpc_s_ctrl)
  );

endmodule
