// Hub register of the write bus to the four banks.
module rcb_write_bus
  import rcb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [63:0]       beat_data,
  input  logic [BANKS-1:0]  send_valid,
  input  logic              send_first,
  input  logic [6:0]        send_segment,
  input  logic [BANKS-1:0]  send_drop,
  input  logic              send_abort,

  output logic [BANKS-1:0]  wr_valid,
  output logic              wr_first,
  output logic [6:0]        wr_seg,
  output logic [63:0]       wr_data,
  output logic [BANKS-1:0]  wr_drop,
  output logic              abort
);

  // One register a signal drives all four banks, so every bank sees the same stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_first <= 1'b0;
      wr_drop <= '0;
      abort <= 1'b0;
    end else begin
      wr_valid <= send_valid;
      wr_first <= send_first;
      wr_drop <= send_drop;
      abort <= send_abort;
    end
  end

  always_ff @(posedge clk) begin
    wr_seg <= send_segment;
    wr_data <= beat_data;
  end

endmodule
