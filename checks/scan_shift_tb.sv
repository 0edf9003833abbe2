// Shifts a random pattern through every scan chain of a netlist and compares it at scan_out.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + PATTERN + 1;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  `include "scan_dut.svh"

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  initial begin
    int unsigned state;
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];

    // PATTERN
    state = 32'h1f2e3d4c;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    // SHIFT
    // The bit driven after falling edge n is in flop k after rising edge n + k, so a chain of
    // LENGTH flops shows it at scan_out from falling edge n + LENGTH.
    @(negedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - LENGTH[chain];
        if (sent >= 0 && sent < PATTERN) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[sent][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
      @(negedge clk);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d length %0d inverted %0d checked %0d wrong %0d unknown %0d",
               chain, LENGTH[chain], INVERTED[chain], checked[chain], wrong[chain], unknown[chain]);
    end
    $display("scan shift done");
    $finish;
  end

endmodule
