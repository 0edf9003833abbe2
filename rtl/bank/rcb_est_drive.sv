// Leak-scaled sum of one covariance term's products over a group of lanes.
module rcb_est_drive
  import rcb_pkg::*;
(
  input  logic                    clk,
  input  logic signed [18:0]      product [LANES],
  input  logic [LANES-1:0]        lane_valid,
  input  logic [10:2]             leak_select,
  output logic signed [COV_W-1:0] drive
);

  logic signed [COV_W-1:0] single [LANES];      // (256 P) >> L
  logic signed [COV_W-1:0] once [LANES];        // (256 P) >> 2L, taken off for bit 0 of r
  logic signed [COV_W-1:0] twice [LANES];       // 2 (256 P) >> 2L, taken off for bit 1 of r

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
      drive <= single[0] + single[1] - once[0] - twice[0] - once[1] - twice[1];
    end
  end else begin : g_four
    logic signed [COV_W-1:0] pair [2];

    always_ff @(posedge clk) begin
      pair[0] <= single[0] + single[1] - once[0] - twice[0] - once[1] - twice[1];
      pair[1] <= single[2] + single[3] - once[2] - twice[2] - once[3] - twice[3];
    end

    always_ff @(posedge clk) begin
      drive <= pair[0] + pair[1];
    end
  end

endmodule
