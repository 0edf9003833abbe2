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

  logic signed [COV_W-1:0] term [LANES];

  // PER-LANE TERMS
  // Each valid lane adds (256 P) >> L and takes off (256 P) >> 2L once per valid lane after it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [COV_W-1:0] scaled;
      logic signed [COV_W-1:0] single;
      logic signed [COV_W-1:0] double;
      logic [2:0] after;
      scaled = COV_W'(product[lane]) <<< 8;
      single = '0;
      double = '0;
      for (int leak = 2; leak <= 10; leak++) begin
        if (leak_select[leak]) begin
          single = single | (scaled >>> leak);
          double = double | (scaled >>> (2 * leak));
        end
      end
      after = '0;
      for (int later = lane + 1; later < LANES; later++) begin
        after = after + 3'(lane_valid[later]);
      end
      term[lane] = lane_valid[lane] ? single - COV_W'(after) * double : '0;
    end
  end

  // GROUP SUM
  if (LANES == 2) begin : g_two
    always_ff @(posedge clk) begin
      drive <= term[0] + term[1];
    end
  end else begin : g_four
    logic signed [COV_W-1:0] pair [2];

    always_ff @(posedge clk) begin
      pair[0] <= term[0] + term[1];
      pair[1] <= term[2] + term[3];
    end

    always_ff @(posedge clk) begin
      drive <= pair[0] + pair[1];
    end
  end

endmodule
