// Bank partition of the retry combiner: one quarter of the sector's segments and sums.
module rcb_bank
  import rcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic [7:0]  cfg_tap0,
  input  logic [7:0]  cfg_tap1,
  input  logic [7:0]  cfg_tap2,
  input  logic [3:0]  cfg_leak,
  input  logic [15:0] cfg_vref,
  input  logic [31:0] cfg_det_floor,
  input  logic [20:0] cfg_cov11,
  input  logic [20:0] cfg_cov22,
  input  logic [21:0] cfg_cov12,
  input  logic        abort,

  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic [6:0]  wr_seg,
  input  logic [63:0] wr_data,
  input  logic        wr_drop,
  output logic        seg_done,
  output logic        idle,

  output logic        dec_req,
  output logic [10:0] dec_addr,
  input  logic        dec_rvalid,
  input  logic [35:0] dec_rdata,

  output logic        rec_req,
  output logic        rec_we,
  output logic [7:0]  rec_addr,
  output logic [63:0] rec_wdata,
  input  logic        rec_rvalid,
  input  logic [63:0] rec_rdata,

  input  logic        drn_valid,
  input  logic [7:0]  drn_addr,
  input  logic [3:0]  drn_field,
  output logic [47:0] drn_data,

  output logic        sat_event,
  output logic        floor_event
);

  // Chains are stitched in layout.
  assign scan_out = 4'b0000;

  // RESET
  // The top's synchronized reset is registered once here and used by every register of the bank.
  // In scan mode the port drives it directly, as at the top's synchronizers, so that the reset
  // register's scan contents never reset the bank during capture.
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign reset_n = scan_mode ? rst_n : reset_q;

  // INPUT REGISTERS
  logic [7:0] tap0;
  logic [7:0] tap1;
  logic [7:0] tap2;
  logic [3:0] leak;
  logic [15:0] vref;
  logic [31:0] det_floor;
  logic [20:0] cov11;
  logic [20:0] cov22;
  logic [21:0] cov12;
  logic abort_in;
  logic beat_valid;
  logic beat_first;
  logic [6:0] beat_segment;
  logic [63:0] beat_data;
  logic beat_drop;
  logic dec_valid_in;
  logic [35:0] dec_data_in;
  logic rec_valid_in;
  logic [63:0] rec_data_in;

  always_ff @(posedge clk) begin
    tap0 <= cfg_tap0;
    tap1 <= cfg_tap1;
    tap2 <= cfg_tap2;
    leak <= cfg_leak;
    vref <= cfg_vref;
    det_floor <= cfg_det_floor;
    cov11 <= cfg_cov11;
    cov22 <= cfg_cov22;
    cov12 <= cfg_cov12;
    beat_first <= wr_first;
    beat_segment <= wr_seg;
    beat_data <= wr_data;
    dec_data_in <= dec_rdata;
    rec_data_in <= rec_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abort_in <= 1'b0;
      beat_valid <= 1'b0;
      beat_drop <= 1'b0;
      dec_valid_in <= 1'b0;
      rec_valid_in <= 1'b0;
    end else begin
      abort_in <= abort;
      beat_valid <= wr_valid;
      beat_drop <= wr_drop;
      dec_valid_in <= dec_rvalid;
      rec_valid_in <= rec_rvalid;
    end
  end

  // UNIT SIGNALS
  logic fill_slot;
  logic fill_start;
  logic fill_done;
  logic fill_drop;

  logic seed_request;
  logic [7:0] seed_address;
  logic seed_grant;
  logic seed_answer;
  logic cov_request;
  logic [7:0] cov_address;
  logic [63:0] cov_data;
  logic cov_grant;
  logic weight_request;
  logic [7:0] weight_address;
  logic [63:0] weight_data;
  logic weight_grant;
  logic weight_answer;
  logic rec_issue;
  logic rec_issue_write;
  logic [7:0] rec_issue_address;
  logic [63:0] rec_issue_data;
  logic rec_outstanding;

  logic prefetch_start;
  logic [6:0] prefetch_segment;
  logic prefetch_flush;
  logic prefetch_busy;
  logic dec_issue;
  logic [10:0] dec_issue_address;
  logic dec_outstanding;
  logic group_ready;
  logic [LANES+1:0] group_dec;
  logic [LANES+1:0] group_era;
  logic group_take;
  logic group_take_last;

  logic estimate_start;
  logic estimate_slot;
  logic [20:0] seed11;
  logic [20:0] seed22;
  logic [21:0] seed12;
  logic est_valid;
  logic est_last;
  logic [LANES*8-1:0] est_y1;
  logic [LANES*8-1:0] est_y2;
  logic [LANES+1:0] est_dec;
  logic [LANES+1:0] est_era;
  logic snap_valid;
  logic [20:0] snap11;
  logic [20:0] snap22;
  logic [21:0] snap12;

  logic invert_start;
  logic invert_done;
  logic signed [WEIGHT_W-1:0] w1;
  logic signed [WEIGHT_W-1:0] w2;
  logic floor_hit;

  logic combine_clk;
  logic combine_setup;
  logic combine_go;
  logic combine_slot;
  logic [6:0] combine_segment;
  logic [15:0] combine_weight_old;
  logic combine_busy;
  logic combine_done;
  logic combine_sat;
  logic beat_read;
  logic [6:0] beat_address;
  logic [63:0] combine_beat;
  logic [3:0] sum_ce;
  logic [3:0] sum_we;
  logic [3:0][7:0] sum_address;
  logic [3:0][119:0] sum_wdata;
  logic [3:0][119:0] sum_rdata;

  logic drain_valid;
  logic [7:0] drain_address;

  logic seg_done_next;
  logic holding;
  logic floor_next;

  // SEGMENT BUFFER
  rcb_seg_buffer u_seg_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .abort           (abort_in),
    .wr_valid        (beat_valid),
    .wr_first        (beat_first),
    .wr_drop         (beat_drop),
    .wr_data         (beat_data),
    .fill_slot       (fill_slot),
    .fill_start      (fill_start),
    .fill_done       (fill_done),
    .fill_drop       (fill_drop),
    .estimate_start  (estimate_start),
    .estimate_slot   (estimate_slot),
    .group_ready     (group_ready),
    .group_dec       (group_dec),
    .group_era       (group_era),
    .group_take      (group_take),
    .group_take_last (group_take_last),
    .est_valid       (est_valid),
    .est_last        (est_last),
    .est_y1          (est_y1),
    .est_y2          (est_y2),
    .est_dec         (est_dec),
    .est_era         (est_era),
    .combine_read    (beat_read),
    .combine_slot    (combine_slot),
    .combine_address (beat_address),
    .combine_beat    (combine_beat)
  );

  // CONTROL
  rcb_bank_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (reset_n),
    .abort              (abort_in),
    .cfg_cov11          (cov11),
    .cfg_cov22          (cov22),
    .cfg_cov12          (cov12),
    .wr_seg             (beat_segment),
    .fill_slot          (fill_slot),
    .fill_start         (fill_start),
    .fill_done          (fill_done),
    .fill_drop          (fill_drop),
    .seed_request       (seed_request),
    .seed_address       (seed_address),
    .seed_grant         (seed_grant),
    .seed_answer        (seed_answer),
    .record_data        (rec_data_in),
    .prefetch_start     (prefetch_start),
    .prefetch_segment   (prefetch_segment),
    .prefetch_flush     (prefetch_flush),
    .prefetch_busy      (prefetch_busy),
    .estimate_start     (estimate_start),
    .estimate_slot      (estimate_slot),
    .seed11             (seed11),
    .seed22             (seed22),
    .seed12             (seed12),
    .snap_valid         (snap_valid),
    .snap11             (snap11),
    .snap22             (snap22),
    .snap12             (snap12),
    .cov_request        (cov_request),
    .cov_address        (cov_address),
    .cov_data           (cov_data),
    .cov_grant          (cov_grant),
    .invert_start       (invert_start),
    .invert_done        (invert_done),
    .invert_floor       (floor_hit),
    .combine_setup      (combine_setup),
    .combine_go         (combine_go),
    .combine_slot       (combine_slot),
    .combine_segment    (combine_segment),
    .combine_weight_old (combine_weight_old),
    .combine_busy       (combine_busy),
    .combine_done       (combine_done),
    .seg_done           (seg_done_next),
    .holding            (holding),
    .floor_event        (floor_next)
  );

  // DECISION PREFETCH
  rcb_dec_prefetch u_prefetch (
    .clk             (clk),
    .rst_n           (reset_n),
    .flush           (prefetch_flush),
    .start           (prefetch_start),
    .segment         (prefetch_segment),
    .busy            (prefetch_busy),
    .request         (dec_issue),
    .request_address (dec_issue_address),
    .answer_valid    (dec_valid_in),
    .answer_data     (dec_data_in),
    .outstanding_any (dec_outstanding),
    .group_ready     (group_ready),
    .group_dec       (group_dec),
    .group_era       (group_era),
    .group_take      (group_take),
    .group_last      (group_take_last)
  );

  // ESTIMATE AND INVERSION
  rcb_estimate u_estimate (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .start       (estimate_start),
    .seed11      (seed11),
    .seed22      (seed22),
    .seed12      (seed12),
    .tap0        (tap0),
    .tap1        (tap1),
    .tap2        (tap2),
    .leak        (leak),
    .group_valid (est_valid),
    .group_last  (est_last),
    .y1          (est_y1),
    .y2          (est_y2),
    .dec         (est_dec),
    .era         (est_era),
    .snap_valid  (snap_valid),
    .snap11      (snap11),
    .snap22      (snap22),
    .snap12      (snap12)
  );

  rcb_invert u_invert (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (invert_start),
    .a         (snap11),
    .c         (snap22),
    .b         (snap12),
    .vref      (vref),
    .det_floor (det_floor),
    .done      (invert_done),
    .w1        (w1),
    .w2        (w2),
    .floor_hit (floor_hit)
  );

  // COMBINE
  // The gate also opens for an abort, so that the unit's registers take it.
  rcb_clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (combine_busy | combine_setup | abort_in),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .gated_clk   (combine_clk)
  );

  rcb_combine u_combine (
    .clk            (combine_clk),
    .rst_n          (reset_n),
    .abort          (abort_in),
    .setup          (combine_setup),
    .segment        (combine_segment),
    .weight_old     (combine_weight_old),
    .go             (combine_go),
    .w1             (w1),
    .w2             (w2),
    .busy           (combine_busy),
    .done           (combine_done),
    .sat_event      (combine_sat),
    .beat_read      (beat_read),
    .beat_address   (beat_address),
    .beat_data      (combine_beat),
    .sum_ce         (sum_ce),
    .sum_we         (sum_we),
    .sum_address    (sum_address),
    .sum_wdata      (sum_wdata),
    .sum_rdata      (sum_rdata),
    .weight_request (weight_request),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .weight_grant   (weight_grant),
    .weight_answer  (weight_answer)
  );

  // SUM MEMORIES
  // Drain reads come only while the bank is idle, so they never meet a combine access.
  for (genvar memory = 0; memory < 4; memory++) begin : g_sum
    logic [127:0] rdata;

    rcb_ram_sum u_ram (
      .clk   (clk),
      .ce    (sum_ce[memory] | drain_valid),
      .we    (sum_we[memory]),
      .addr  (drain_valid ? drain_address : sum_address[memory]),
      .wdata ({8'd0, sum_wdata[memory]}),
      .rdata (rdata)
    );

    assign sum_rdata[memory] = rdata[119:0];
  end

  // DRAIN
  rcb_drain_read u_drain (
    .clk          (clk),
    .rst_n        (reset_n),
    .drn_valid    (drn_valid),
    .drn_addr     (drn_addr),
    .drn_field    (drn_field),
    .drn_data     (drn_data),
    .read_valid   (drain_valid),
    .read_address (drain_address),
    .read_data    (sum_rdata)
  );

  // RECORD PORT
  rcb_record_port u_record (
    .clk            (clk),
    .rst_n          (reset_n),
    .abort          (abort_in),
    .seed_request   (seed_request),
    .seed_address   (seed_address),
    .cov_request    (cov_request),
    .cov_address    (cov_address),
    .cov_data       (cov_data),
    .weight_request (weight_request),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .seed_grant     (seed_grant),
    .cov_grant      (cov_grant),
    .weight_grant   (weight_grant),
    .seed_answer    (seed_answer),
    .weight_answer  (weight_answer),
    .issue          (rec_issue),
    .issue_write    (rec_issue_write),
    .issue_address  (rec_issue_address),
    .issue_data     (rec_issue_data),
    .answer_valid   (rec_valid_in),
    .outstanding    (rec_outstanding)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seg_done <= 1'b0;
      idle <= 1'b1;
      dec_req <= 1'b0;
      dec_addr <= '0;
      rec_req <= 1'b0;
      rec_we <= 1'b0;
      rec_addr <= '0;
      sat_event <= 1'b0;
      floor_event <= 1'b0;
    end else begin
      seg_done <= seg_done_next;
      idle <= ~holding & ~dec_outstanding & ~rec_outstanding;
      dec_req <= dec_issue;
      rec_req <= rec_issue;
      sat_event <= combine_sat;
      floor_event <= floor_next;
      if (dec_issue) begin
        dec_addr <= dec_issue_address;
      end
      if (rec_issue) begin
        rec_we <= rec_issue_write;
        rec_addr <= rec_issue_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_issue) begin
      rec_wdata <= rec_issue_data;
    end
  end

endmodule
