module rcb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rcb_pkg::LANES;

  // CLOCKS AND RESETS
  real  clk_period_ns;
  real  hclk_period_ns;
  real  hclk_phase_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // READ CHANNEL AND DETECTOR
  logic         rc_valid = 1'b0;
  logic         rc_seg_start = 1'b0;
  logic [63:0]  rc_data = '0;
  logic         det_dec_valid = 1'b0;
  logic [35:0]  det_dec_data = '0;
  logic         det_drain_req = 1'b0;
  logic         det_soft_valid;
  logic [31:0]  det_soft_data;

  // REGISTER BUS
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  // LDPC BUS
  logic [255:0] ldpc_n_data = '0;
  logic [31:0]  ldpc_n_ctrl = '0;
  logic [255:0] ldpc_s_data;
  logic [31:0]  ldpc_s_ctrl;

  // TEST
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  rcb_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .rc_valid       (rc_valid),
    .rc_seg_start   (rc_seg_start),
    .rc_data        (rc_data),
    .det_dec_valid  (det_dec_valid),
    .det_dec_data   (det_dec_data),
    .det_drain_req  (det_drain_req),
    .det_soft_valid (det_soft_valid),
    .det_soft_data  (det_soft_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ldpc_n_data    (ldpc_n_data),
    .ldpc_n_ctrl    (ldpc_n_ctrl),
    .ldpc_s_data    (ldpc_s_data),
    .ldpc_s_ctrl    (ldpc_s_ctrl),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN CONTROL
  string   test_name;
  int      seed;
  longint  watchdog_cycles;
  int      error_count = 0;
  longint  cycle = 0;                       // clk rising edges so far
  longint  hcycle = 0;                      // hclk rising edges so far

  always @(posedge clk) cycle = cycle + 1;

  always @(posedge hclk) hcycle = hcycle + 1;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0s cycle %0d hclk %0d (%0.3f ns): %0s", test_name, cycle, hcycle, $realtime, message);
  endfunction

  `include "rcb_tb_core.svh"
  `include "rcb_tb_ahb.svh"
  `include "rcb_tb_player.svh"
  `include "rcb_tb_sector.svh"
  `include "rcb_tb_directed.svh"

  function automatic void finish_run();
    if (drain_responses > 0) begin
      $display("FIGURE drain_latency_max_cycles %0d", drain_latency_max);
      $display("FIGURE drain_latency_min_cycles %0d", drain_latency_min);
    end
    if (reads_measured > 0) begin
      $display("FIGURE positions_per_cycle %0.4f", positions_per_cycle_min);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0s: %0d drain responses, %0d drain requests ignored in reset, %0d LDPC beats, %0d AHB transfers, %0d reads measured",
             test_name, drain_responses, drains_ignored, ldpc_beats_checked, ahb_transfers_done, reads_measured);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  // CLOCK GENERATORS
  // The high time is rounded to the time precision and the low time takes the rest, so the period is exact.
  bit clocks_on = 1'b0;

  initial begin
    real high_ns;
    wait (clocks_on);
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    real high_ns;
    wait (clocks_on);
    high_ns = $floor(hclk_period_ns * 500.0) / 1000.0;
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns - high_ns) hclk = 1'b1;
      #(high_ns) hclk = 1'b0;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.25;
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns)) hclk_period_ns = 2.5;
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns)) hclk_phase_ns = 0.4;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 200_000;
    void'($urandom(seed));
    $display("%0s: clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns, seed %0d",
             test_name, clk_period_ns, hclk_period_ns, hclk_phase_ns, seed);

    clocks_on = 1'b1;
    fork
      ahb_engine();
    join_none

    // watchdog, and a stop after enough errors
    fork
      begin
        wait (cycle >= watchdog_cycles || error_count >= 20);
        if (error_count < 20) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        else $display("stopping after %0d errors", error_count);
        finish_run();
      end
    join_none

    power_up_resets();

    case (test_name)
      "resets":   test_resets();
      "crossing": test_crossing();
      "ldpc":     test_ldpc();
      default:    play_stream(test_name);
    endcase

    finish_run();
  end

endmodule
