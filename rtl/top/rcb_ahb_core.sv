// Core-clock side of the register crossing: one register access for each request.
module rcb_ahb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,            // hclk domain
  output logic        acknowledge,
  output logic [31:0] read_data,          // held while acknowledge is high
  output logic        access,             // one cycle, with the held index, direction and data
  input  logic        write,
  input  logic [31:0] register_data       // read value at the held index
);

  logic requested;

  // SYNCHRONIZER
  rcb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (requested)
  );

  // HANDSHAKE
  assign access = rst_n & requested & ~acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= requested;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (access & ~write) begin
      read_data <= register_data;
    end
  end

endmodule
