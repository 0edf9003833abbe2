// Hub register that selects the answering bank's drain sums.
module rcb_return_mux
  import rcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [BANKS-1:0][47:0]  drn_data,
  input  logic [BANKS-1:0]        bank_5,
  input  logic                    respond_5,

  output logic [47:0]             sums_6,
  output logic                    respond_6
);

  logic [47:0] selected;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++)
      selected = selected | (drn_data[b] & {48{bank_5[b]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      respond_6 <= 1'b0;
    else
      respond_6 <= respond_5;
  end

  always_ff @(posedge clk) begin
    if (respond_5)
      sums_6 <= selected;
  end

endmodule
