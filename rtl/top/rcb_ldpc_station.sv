// One pipeline station of the LDPC pass-through bus.
module rcb_ldpc_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_ctrl
);

  logic         valid;
  logic [30:0]  tag;
  logic [255:0] data;
  logic         gated_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= in_ctrl[0];
    end
  end

  // DATA AND TAG
  rcb_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_ctrl[0]),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    tag  <= in_ctrl[31:1];
    data <= in_data;
  end

  assign out_data = data;
  assign out_ctrl = {tag, valid};

endmodule
