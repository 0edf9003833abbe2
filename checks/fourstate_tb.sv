// Runs the top from an unknown start through resets and a little traffic, watching the control outputs.
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_NS = 1.25;
  localparam real HCLK_NS = 2.5;
  localparam real HCLK_PHASE_NS = 0.4;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  FABRIC_RESET_CYCLES = 4;
  localparam int  AHB_WAIT_LIMIT = 200;

  localparam logic [31:0] REG_ID       = 32'h000;
  localparam logic [31:0] REG_CTRL     = 32'h004;
  localparam logic [31:0] REG_SEGMENTS = 32'h008;
  localparam logic [31:0] REG_STATUS   = 32'h028;
  localparam logic [31:0] ID_VALUE     = 32'h5243_4231;

  // PORTS
  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic         rc_valid;
  logic         rc_seg_start;
  logic [63:0]  rc_data;
  logic         det_dec_valid;
  logic [35:0]  det_dec_data;
  logic         det_drain_req;
  wire          det_soft_valid;
  wire  [31:0]  det_soft_data;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic [255:0] ldpc_n_data;
  logic [31:0]  ldpc_n_ctrl;
  wire  [255:0] ldpc_s_data;
  wire  [31:0]  ldpc_s_ctrl;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  wire  [19:0]  scan_out;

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
    .ahb_hready     (ahb_hreadyout),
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

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // WATCH
  // The core outputs are watched from the second rising edge after rst_n falls, from which on they
  // must be low until two edges after it rises. The fabric outputs are watched once hresetn has been
  // low for its minimum length. From then on every output stays watched.
  bit     core_watched = 1'b0;
  bit     fabric_watched = 1'b0;
  bit     core_in_reset = 1'b0;
  int     core_checks = 0;
  int     fabric_checks = 0;
  int     unknowns = 0;
  int     failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %0.3f ns: %0s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (core_watched) begin
      core_checks++;
      if ($isunknown(det_soft_valid) || $isunknown(ldpc_s_ctrl[0])) begin
        unknowns++;
        fail($sformatf("det_soft_valid %b, ldpc_s_ctrl[0] %b", det_soft_valid, ldpc_s_ctrl[0]));
      end else if (core_in_reset && (det_soft_valid || ldpc_s_ctrl[0])) begin
        fail("det_soft_valid or ldpc_s_ctrl[0] high during the core reset");
      end
    end
  end

  always @(negedge hclk) begin
    if (fabric_watched) begin
      fabric_checks++;
      if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp)) begin
        unknowns++;
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // RESETS
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_watched = 1'b1;
    core_in_reset = 1'b1;
    repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_in_reset = 1'b0;
  endtask

  task automatic fabric_reset();
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    fabric_watched = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // REGISTER BUS
  // Signals change at falling edges. A rising edge takes the address phase while hready is high,
  // and the data phase ends at the first rising edge with hreadyout high.
  task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_hwdata = write ? wdata : 'x;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    if (waited >= AHB_WAIT_LIMIT) fail($sformatf("transfer to %03h did not end", address));
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] rdata);
    logic resp;
    ahb_transfer(1'b0, address, 'x, rdata, resp);
    if (resp !== 1'b0) fail($sformatf("read of %03h answered %b", address, resp));
    if ($isunknown(rdata)) fail($sformatf("read of %03h gives %h", address, rdata));
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic resp;
    ahb_transfer(1'b1, address, wdata, rdata, resp);
    if (resp !== 1'b0) fail($sformatf("write of %03h answered %b", address, resp));
  endtask

  task automatic wait_state(input logic [2:0] state);
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ahb_read(REG_STATUS, status);
      if (status[2:0] === state) return;
    end
    fail($sformatf("STATUS.state stays %0d, expected %0d", status[2:0], state));
  endtask

  // CORE TRAFFIC
  // Drain requests in the open window come back nine cycles later. After START every W of the sector
  // is zero, so the samples must be zero even though the sum macros still hold unknown words.
  int drain_sent = 0;
  int drain_seen = 0;
  int ldpc_sent = 0;
  int ldpc_seen = 0;

  always @(negedge clk) begin
    if (core_watched && !core_in_reset && det_soft_valid === 1'b1) begin
      drain_seen++;
      if (det_soft_data !== 32'd0) fail($sformatf("drained samples %h, expected zero", det_soft_data));
    end
    if (core_watched && !core_in_reset && ldpc_s_ctrl[0] === 1'b1) begin
      ldpc_seen++;
    end
  end

  task automatic drain(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      det_drain_req = 1'b1;
      drain_sent++;
    end
    @(negedge clk);
    det_drain_req = 1'b0;
  endtask

  task automatic ldpc_beats(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      ldpc_n_ctrl = {31'(n), 1'b1};
      ldpc_n_data = {8{32'(n * 32'h01010101)}};
      ldpc_sent++;
    end
    @(negedge clk);
    ldpc_n_ctrl = {31'bx, 1'b0};
    ldpc_n_data = 'x;
  endtask

  // MAIN
  initial begin
    logic [31:0] value;
    int drained;
    int passed;

    // POWER-UP
    // Every input, both resets and every register start unknown.
    {rst_n, hresetn, rc_valid, rc_seg_start, rc_data, det_dec_valid, det_dec_data, det_drain_req} = 'x;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata} = 'x;
    {ldpc_n_data, ldpc_n_ctrl, scan_en, scan_mode, scan_in} = 'x;
    #7.3;
    {ahb_hsel, ahb_htrans} = '0;
    {scan_en, scan_mode} = 2'b00;

    // BOTH RESETS
    // The core ignores its ports while in reset, so their valid bits stay unknown until it ends.
    fork
      core_reset();
      fabric_reset();
      begin
        @(posedge rst_n);
        {rc_valid, rc_seg_start, det_dec_valid, det_drain_req} = '0;
        ldpc_n_ctrl[0] = 1'b0;
      end
    join
    repeat (20) @(posedge clk);

    // REGISTERS
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    ahb_read(REG_STATUS, value);
    if (value[2:0] !== 3'd0) fail($sformatf("STATUS.state %0d after reset, expected idle", value[2:0]));
    if (value[11:8] !== 4'hf) fail($sformatf("STATUS bank idle %b after reset", value[11:8]));

    // SECTOR START AND DRAIN
    ahb_write(REG_SEGMENTS, 32'd4);
    ahb_write(REG_CTRL, 32'd1);
    wait_state(3'd2);
    fork
      drain(8);
      ldpc_beats(6);
    join
    repeat (16) @(posedge clk);
    drained = drain_seen;

    // CORE RESET IN MID-TRAFFIC
    fork
      drain(24);
      ldpc_beats(24);
      begin
        repeat (6) @(posedge clk);
        core_reset();
      end
    join
    repeat (20) @(posedge clk);
    ahb_read(REG_STATUS, value);
    if (value[2:0] !== 3'd0) fail($sformatf("STATUS.state %0d after the core reset, expected idle", value[2:0]));

    // FABRIC RESET ALONE
    fabric_reset();
    repeat (4) @(posedge hclk);
    ahb_read(REG_ID, value);
    repeat (8) @(posedge clk);

    // RESULTS
    if (drained != 8) fail($sformatf("%0d of 8 drain responses in the open window", drained));
    if (ldpc_seen < 6) fail($sformatf("%0d LDPC beats came out, at least 6 expected", ldpc_seen));
    $display("fourstate: %0d clk and %0d hclk cycles watched, %0d unknown, %0d drain responses, %0d LDPC beats",
             core_checks, fabric_checks, unknowns, drain_seen, ldpc_seen);
    if (failures == 0 && core_checks > 0 && fabric_checks > 0) begin
      $display("fourstate pass");
    end else begin
      $error("fourstate: %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20us;
    $error("fourstate: the run did not end");
    $finish;
  end

endmodule
