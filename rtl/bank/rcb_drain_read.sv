// Drain read of a bank's sum memories, from the address pins to the data pins.
module rcb_drain_read
  import rcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // pins
  input  logic                   drn_valid,
  input  logic [7:0]             drn_addr,
  input  logic [3:0]             drn_field,
  output logic [4*SUM_W-1:0]     drn_data,

  // sum memories
  output logic                   read_valid,
  output logic [7:0]             read_address,
  input  logic [3:0][119:0]      read_data
);

  logic [3:0] field;
  logic [3:0] data_field;
  logic data_valid;

  // ADDRESS REGISTERS
  // These sit at the pin edge and drive the far sum memories directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= drn_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= drn_addr;
    field <= drn_field;
    data_field <= field;
  end

  // FIELD SELECT
  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int memory = 0; memory < 4; memory++) begin
        drn_data[SUM_W * memory +: SUM_W] <= read_data[memory][SUM_W * data_field +: SUM_W];
      end
    end
  end

endmodule
