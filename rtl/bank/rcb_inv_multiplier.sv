// Signed 24 x 22 multiplier in two register stages, one product a cycle.
module rcb_inv_multiplier (
  input  logic               clk,
  input  logic signed [23:0] left,
  input  logic signed [21:0] right,
  output logic [42:0]        product
);

  logic signed [31:0] low;                  // left x right[7:0]
  logic signed [31:0] middle;               // left x right[15:8]
  logic signed [29:0] high;                 // left x right[21:16]

  // SLICES
  always_ff @(posedge clk) begin
    low <= left * $signed({1'b0, right[7:0]});
    middle <= left * $signed({1'b0, right[15:8]});
    high <= left * $signed(right[21:16]);
  end

  // SUM
  // Every operand pair used gives a product from 0 to 2^42.
  always_ff @(posedge clk) begin
    product <= (43'(high) << 16) + (43'(middle) << 8) + 43'(low);
  end

endmodule
