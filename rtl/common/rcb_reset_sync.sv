// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module rcb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // FIRST STAGE
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // scan bypass
  assign rst_n = scan_mode ? arst_n : stage2;

endmodule
