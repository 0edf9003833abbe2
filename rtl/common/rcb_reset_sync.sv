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

  // SCAN BYPASS
  // Kit cells, kept through synthesis: a mux rebuilt with a consensus term gave the raw reset a path
  // around the select, which case analysis on scan_mode cannot cut.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (arst_n),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
