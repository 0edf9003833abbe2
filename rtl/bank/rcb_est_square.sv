// Square of a noise value, split over two register stages.
module rcb_est_square (
  input  logic              clk,
  input  logic signed [9:0] noise,
  output logic [17:0]       square
);

  // Bit 1 of a square is always zero and bit 0 equals bit 0 of the root, so neither stage stores bit 1.
  logic [12:0] upper;                       // noise x noise[9:5], never negative
  logic [12:0] lower;                       // bits 14:2 of noise x noise[4:0]
  logic lower_odd;                          // bit 0 of the same
  logic [15:0] square_high;                 // bits 17:2 of the square
  logic square_odd;

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    logic signed [14:0] low_product;
    low_product = noise * $signed({1'b0, noise[4:0]});
    upper <= 13'(noise * $signed(noise[9:5]));
    lower <= low_product[14:2];
    lower_odd <= low_product[0];
  end

  // SUM
  always_ff @(posedge clk) begin
    logic [17:0] total;
    total = ({5'b0, upper} << 5) + {{3{lower[12]}}, lower, 1'b0, lower_odd};
    square_high <= total[17:2];
    square_odd <= total[0];
  end

  assign square = {square_high, 1'b0, square_odd};

endmodule
