// Clock gate that stays open while its reset is asserted.
module rcb_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
