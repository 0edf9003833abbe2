// Leak-scaled sum of one covariance term's products over a group of lanes.
module rcb_est_drive
  import rcb_pkg::*;
#(
  parameter bit CROSS = 1'b0,                   // c12: products and sums may be negative
  localparam int WIDTH = 26 + int'(CROSS)       // loop register width
) (
  input  logic                    clk,
  input  logic signed [18:0]      product [LANES],
  input  logic [LANES-1:0]        lane_valid,
  input  logic [10:2]             leak_select,
  output logic [WIDTH-1:0]        drive
);

  // The largest product is 511^2, so a lane term stays below 2^24 and a sum of two below 2^25.
  localparam int PAIR_W = 25 + int'(CROSS);
  localparam int TOTAL_W = (LANES == 2) ? PAIR_W : WIDTH;

  logic signed [COV_W-1:0] single [LANES];      // (256 P) >> L
  logic signed [COV_W-1:0] once [LANES];        // (256 P) >> 2L, taken off for bit 0 of r
  logic signed [COV_W-1:0] twice [LANES];       // 2 (256 P) >> 2L, taken off for bit 1 of r
  logic [TOTAL_W-1:0] total;

  // PER-LANE TERMS
  // A lane adds (256 P) >> L and takes off r times (256 P) >> 2L, where r counts the valid lanes
  // after it. A lane that is not valid has a zero product.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [COV_W-1:0] scaled;
      logic signed [COV_W-1:0] shifted;
      logic [1:0] after;
      scaled = COV_W'(product[lane]) <<< 8;
      single[lane] = '0;
      shifted = '0;
      for (int leak = 2; leak <= 10; leak++) begin
        if (leak_select[leak]) begin
          single[lane] = single[lane] | (scaled >>> leak);
          shifted = shifted | (scaled >>> (2 * leak));
        end
      end
      after = '0;
      for (int later = lane + 1; later < LANES; later++) begin
        after = after + 2'(lane_valid[later]);
      end
      once[lane] = after[0] ? shifted : '0;
      twice[lane] = after[1] ? shifted <<< 1 : '0;
    end
  end

  // GROUP SUM
  if (LANES == 2) begin : g_two
    always_ff @(posedge clk) begin
      total <= TOTAL_W'(single[0] + single[1] - once[0] - twice[0] - once[1] - twice[1]);
    end
  end else begin : g_four
    logic [PAIR_W-1:0] pair [2];

    always_ff @(posedge clk) begin
      pair[0] <= PAIR_W'(single[0] + single[1] - once[0] - twice[0] - once[1] - twice[1]);
      pair[1] <= PAIR_W'(single[2] + single[3] - once[2] - twice[2] - once[3] - twice[3]);
    end

    always_ff @(posedge clk) begin
      if (CROSS) begin
        total <= TOTAL_W'($signed(pair[0])) + TOTAL_W'($signed(pair[1]));
      end else begin
        total <= TOTAL_W'(pair[0]) + TOTAL_W'(pair[1]);
      end
    end
  end

  assign drive = CROSS ? WIDTH'($signed(total)) : WIDTH'(total);

endmodule
