// Signed product of two noise values, split over two register stages.
module rcb_est_product (
  input  logic               clk,
  input  logic signed [9:0]  left,
  input  logic signed [9:0]  right,
  output logic signed [18:0] product
);

  logic signed [13:0] upper;                // left x right[9:5]
  logic signed [14:0] lower;                // left x right[4:0]

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    upper <= left * $signed(right[9:5]);
    lower <= left * $signed({1'b0, right[4:0]});
  end

  // SUM
  // Noise is clipped at -511, so the product stays within 19 bits.
  always_ff @(posedge clk) begin
    product <= (19'(upper) <<< 5) + 19'(lower);
  end

endmodule
