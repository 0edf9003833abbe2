// Noise former and covariance loop of a bank's estimate pass.
module rcb_estimate
  import rcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    start,
  input  logic [20:0]             seed11,
  input  logic [20:0]             seed22,
  input  logic [21:0]             seed12,
  input  logic [7:0]              tap0,
  input  logic [7:0]              tap1,
  input  logic [7:0]              tap2,
  input  logic [3:0]              leak,
  input  logic                    group_valid,
  input  logic                    group_last,
  input  logic [LANES*8-1:0]      y1,
  input  logic [LANES*8-1:0]      y2,
  input  logic [LANES+1:0]        dec,
  input  logic [LANES+1:0]        era,
  output logic                    snap_valid,
  output logic [20:0]             snap11,
  output logic [20:0]             snap22,
  output logic [21:0]             snap12
);

  // snap_valid comes 6 cycles after the group_last cycle at two lanes and 7 at four lanes
  localparam int DRIVE_STAGES = (LANES == 2) ? 1 : 2;
  localparam int STAGES = 3 + DRIVE_STAGES;      // noise, partial products, products, drive

  logic gated_clk;
  logic busy;
  logic snap_load;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [LANES-1:0] lane_valid [3];              // noise, partial products, products
  logic [LANES:1] count [DRIVE_STAGES];          // one-hot valid positions, drive stages
  logic [10:2] leak_select;

  logic signed [NOISE_W-1:0] noise1 [LANES];
  logic signed [NOISE_W-1:0] noise2 [LANES];
  logic signed [18:0] product11 [LANES];
  logic signed [18:0] product22 [LANES];
  logic signed [18:0] product12 [LANES];
  logic [25:0] drive11;
  logic [25:0] drive22;
  logic [26:0] drive12;
  logic [25:0] cov11;                            // loop values, 8 fraction bits
  logic [25:0] cov22;
  logic [26:0] cov12;

  // CLOCK GATE
  rcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (snap_load) begin
      busy <= 1'b0;
    end
  end

  // LEAK SELECT
  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int shift = 2; shift <= 10; shift++) begin
        leak_select[shift] <= (leak == 4'(shift));
      end
    end
  end

  // NOISE AND VALID POSITIONS
  // A position that is not valid gets zero noise, so its products drop out of the drive terms.
  always_ff @(posedge gated_clk) begin
    if (group_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic signed [NOISE_W-1:0] target;
        logic signed [NOISE_W-1:0] raw1;
        logic signed [NOISE_W-1:0] raw2;
        logic valid;
        target = (dec[lane + 2] ? NOISE_W'($signed(tap0)) : -NOISE_W'($signed(tap0)))
               + (dec[lane + 1] ? NOISE_W'($signed(tap1)) : -NOISE_W'($signed(tap1)))
               + (dec[lane] ? NOISE_W'($signed(tap2)) : -NOISE_W'($signed(tap2)));
        raw1 = NOISE_W'($signed(y1[8 * lane +: 8])) - target;
        raw2 = NOISE_W'($signed(y2[8 * lane +: 8])) - target;
        valid = ~|era[lane +: 3];
        noise1[lane] <= !valid ? '0 : (raw1 == -10'sd512) ? -10'sd511 : raw1;
        noise2[lane] <= !valid ? '0 : (raw2 == -10'sd512) ? -10'sd511 : raw2;
        lane_valid[0][lane] <= valid;
      end
    end
  end

  // PRODUCTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [17:0] square1;
    logic [17:0] square2;

    rcb_est_square u_square1 (
      .clk    (gated_clk),
      .noise  (noise1[lane]),
      .square (square1)
    );

    rcb_est_square u_square2 (
      .clk    (gated_clk),
      .noise  (noise2[lane]),
      .square (square2)
    );

    assign product11[lane] = $signed({1'b0, square1});
    assign product22[lane] = $signed({1'b0, square2});

    rcb_est_product u_product12 (
      .clk     (gated_clk),
      .left    (noise1[lane]),
      .right   (noise2[lane]),
      .product (product12[lane])
    );
  end

  always_ff @(posedge gated_clk) begin
    lane_valid[1] <= lane_valid[0];
    lane_valid[2] <= lane_valid[1];
  end

  // DRIVE TERMS
  rcb_est_drive u_drive11 (
    .clk         (gated_clk),
    .product     (product11),
    .lane_valid  (lane_valid[2]),
    .leak_select (leak_select),
    .drive       (drive11)
  );

  rcb_est_drive u_drive22 (
    .clk         (gated_clk),
    .product     (product22),
    .lane_valid  (lane_valid[2]),
    .leak_select (leak_select),
    .drive       (drive22)
  );

  rcb_est_drive #(.CROSS(1'b1)) u_drive12 (
    .clk         (gated_clk),
    .product     (product12),
    .lane_valid  (lane_valid[2]),
    .leak_select (leak_select),
    .drive       (drive12)
  );

  always_ff @(posedge gated_clk) begin
    logic [2:0] valid_count;
    valid_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_count = valid_count + 3'(lane_valid[2][lane]);
    end
    for (int number = 1; number <= LANES; number++) begin
      count[0][number] <= (valid_count == 3'(number));
    end
    for (int stage = 1; stage < DRIVE_STAGES; stage++) begin
      count[stage] <= count[stage - 1];
    end
  end

  // STAGE FLAGS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      snap_load <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], group_valid};
      snap_load <= stage_valid[STAGES-1] & stage_last[STAGES-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_last <= {stage_last[STAGES-2:0], group_last};
  end

  // LOOP
  rcb_est_loop u_loop11 (
    .clk         (gated_clk),
    .load        (start),
    .seed        ({seed11, 5'b0}),
    .update      (stage_valid[STAGES-1]),
    .count       (count[DRIVE_STAGES-1]),
    .leak_select (leak_select),
    .drive       (drive11),
    .value       (cov11)
  );

  rcb_est_loop u_loop22 (
    .clk         (gated_clk),
    .load        (start),
    .seed        ({seed22, 5'b0}),
    .update      (stage_valid[STAGES-1]),
    .count       (count[DRIVE_STAGES-1]),
    .leak_select (leak_select),
    .drive       (drive22),
    .value       (cov22)
  );

  rcb_est_loop #(.CROSS(1'b1)) u_loop12 (
    .clk         (gated_clk),
    .load        (start),
    .seed        ({seed12, 5'b0}),
    .update      (stage_valid[STAGES-1]),
    .count       (count[DRIVE_STAGES-1]),
    .leak_select (leak_select),
    .drive       (drive12),
    .value       (cov12)
  );

  // SNAPSHOT
  // Held until the next segment's snapshot, since the loop is reseeded before the record write.
  always_ff @(posedge gated_clk) begin
    if (snap_load) begin
      snap11 <= cov11[25:5];
      snap22 <= cov22[25:5];
      snap12 <= cov12[26:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= snap_load;
    end
  end

endmodule
