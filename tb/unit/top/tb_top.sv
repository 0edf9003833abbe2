// Smoke test of the top: sector start, loads, one short read, drains and an abort.
`timescale 1ps / 1ps
module tb_top;
  import rcb_pkg::*;

  localparam int SEGMENTS = 4;
  localparam int LOAD_WORDS = (SEGMENTS * SEGMENT_POSITIONS + DEC_POSITIONS - 1) / DEC_POSITIONS;
  localparam int DRAIN_INDICES = SEGMENTS * SEGMENT_BEATS;
  localparam int DRAIN_LATENCY = 9;
  localparam int START_LIMIT = 128;
  localparam int ABORT_LIMIT = 168;
  localparam int CLOSE_LIMIT = 1024 / LANES + 128;

  // register offsets
  localparam logic [31:0] CTRL = 32'h004;
  localparam logic [31:0] SEGMENTS_REG = 32'h008;
  localparam logic [31:0] LEAK = 32'h010;
  localparam logic [31:0] DET_FLOOR = 32'h018;
  localparam logic [31:0] COV_INIT11 = 32'h01C;
  localparam logic [31:0] COV_INIT22 = 32'h020;
  localparam logic [31:0] COV_INIT12 = 32'h024;
  localparam logic [31:0] STATUS = 32'h028;
  localparam logic [31:0] ERROR = 32'h02C;
  localparam logic [31:0] REC_ADDR = 32'h030;
  localparam logic [31:0] REC_DATA0 = 32'h034;
  localparam logic [31:0] REC_DATA1 = 32'h038;

  localparam int STATE_OPEN = 2;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  always #625 clk = !clk;

  initial begin
    #317;
    forever #1250 hclk = !hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         rc_valid = 1'b0;
  logic         rc_seg_start = 1'b0;
  logic [63:0]  rc_data = '0;
  logic         det_dec_valid = 1'b0;
  logic [35:0]  det_dec_data = '0;
  logic         det_drain_req = 1'b0;
  logic         det_soft_valid;
  logic [31:0]  det_soft_data;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [255:0] ldpc_n_data = '0;
  logic [31:0]  ldpc_n_ctrl = '0;
  logic [255:0] ldpc_s_data;
  logic [31:0]  ldpc_s_ctrl;
  logic [19:0]  scan_out;

  rcb_top dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .rc_valid      (rc_valid),
    .rc_seg_start  (rc_seg_start),
    .rc_data       (rc_data),
    .det_dec_valid (det_dec_valid),
    .det_dec_data  (det_dec_data),
    .det_drain_req (det_drain_req),
    .det_soft_valid(det_soft_valid),
    .det_soft_data (det_soft_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ldpc_n_data   (ldpc_n_data),
    .ldpc_n_ctrl   (ldpc_n_ctrl),
    .ldpc_s_data   (ldpc_s_data),
    .ldpc_s_ctrl   (ldpc_s_ctrl),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // STIMULUS VALUES
  // Both readers see the same sample, so the three covariances stay equal, the determinant is
  // zero, every segment takes the floor weights and each soft sample equals its input sample.
  function automatic logic signed [7:0] sample(int position);
    return 8'((position * 37 + 11) % 201 - 100);
  endfunction

  function automatic logic [35:0] dec_pattern(logic [10:0] word);
    return {word, ~word, word, 3'b101};
  endfunction

  // REGISTER BUS
  task automatic ahb(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    while (!ahb_hreadyout)
      @(negedge hclk);
    rdata = ahb_hrdata;
    check(!ahb_hresp, $sformatf("AHB OKAY at 0x%03h", address));
  endtask

  task automatic write_reg(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb(1'b1, address, value, unused);
  endtask

  task automatic read_reg(input logic [31:0] address, output logic [31:0] value);
    ahb(1'b0, address, 32'd0, value);
  endtask

  // DRAIN MONITOR
  // Every request is answered exactly nine cycles later, in order. The driver notes the cycle of
  // each request, so that the monitor does not race it at the falling edge.
  longint drain_cycles [$];
  logic [31:0] drain_results [$];

  bit monitoring = 1'b0;

  task automatic request_drain();
    det_drain_req <= 1'b1;
    drain_cycles.push_back(cycle);
  endtask

  always @(negedge clk) begin
    if (monitoring && det_soft_valid) begin
      if (drain_cycles.size() == 0) begin
        check(1'b0, "soft samples without a request");
      end else begin
        longint asked;
        asked = drain_cycles.pop_front();
        if (cycle - asked != DRAIN_LATENCY)
          check(1'b0, $sformatf("drain latency %0d", cycle - asked));
        drain_results.push_back(det_soft_data);
      end
    end
  end

  task automatic drain(int count);
    drain_results.delete();
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      request_drain();
    end
    @(negedge clk);
    det_drain_req <= 1'b0;
    repeat (DRAIN_LATENCY + 2)
      @(negedge clk);
    check(drain_results.size() == count, $sformatf("%0d answers to %0d drain requests", drain_results.size(), count));
  endtask

  function automatic bit drained_as_input(int count, int first_index);
    for (int n = 0; n < count; n++) begin
      int index;
      index = (first_index + n) % DRAIN_INDICES;
      for (int i = 0; i < 4; i++) begin
        if (drain_results[n][8 * i +: 8] !== sample(4 * index + i)) begin
          $display("drain index %0d sample %0d: %0d, expected %0d", index, i,
                   $signed(drain_results[n][8 * i +: 8]), sample(4 * index + i));
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit drained_zero(int count);
    foreach (drain_results[n])
      if (drain_results[n] !== '0)
        return 1'b0;
    return drain_results.size() == count;
  endfunction

  // READ CHANNEL
  task automatic send_read(int segment_count, int beats_last);
    for (int s = 0; s < segment_count; s++) begin
      for (int b = 0; b < SEGMENT_BEATS; b++) begin
        if (s == segment_count - 1 && b == beats_last)
          break;
        @(negedge clk);
        rc_valid <= 1'b1;
        rc_seg_start <= b == 0;
        for (int i = 0; i < 4; i++) begin
          rc_data[16 * i +: 8] <= sample(512 * s + 4 * b + i);
          rc_data[16 * i + 8 +: 8] <= sample(512 * s + 4 * b + i);
        end
      end
    end
    @(negedge clk);
    rc_valid <= 1'b0;
    rc_seg_start <= 1'b0;
  endtask

  task automatic wait_open(int limit, string what);
    longint begun;
    begun = cycle;
    while (dut.u_window.state_code != 3'(STATE_OPEN) && cycle - begun <= limit)
      @(negedge clk);
    check(dut.u_window.state_code == 3'(STATE_OPEN),
          $sformatf("%s: open after %0d cycles, limit %0d", what, cycle - begun, limit));
    $display("%s: %0d cycles", what, cycle - begun);
  endtask

  task automatic start_sector(int limit, string what);
    write_reg(CTRL, 32'd1);
    // the pulse has reached the core by the end of the transfer
    wait_open(limit, what);
  endtask

  // SEQUENCE
  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;

  initial begin
    #100;
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (20)
      @(negedge clk);
    check(!det_soft_valid && !ldpc_s_ctrl[0], "no soft samples or LDPC beat in reset");
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    monitoring = 1'b1;
    repeat (10)
      @(negedge clk);

    // idle refuses everything
    @(negedge clk);
    rc_valid <= 1'b1;
    det_dec_valid <= 1'b1;
    request_drain();
    @(negedge clk);
    rc_valid <= 1'b0;
    det_dec_valid <= 1'b0;
    det_drain_req <= 1'b0;
    repeat (DRAIN_LATENCY + 2)
      @(negedge clk);
    check(drain_results.size() == 1 && drain_results[0] == '0, "refused drain answered with zeros");
    read_reg(ERROR, value);
    check(value[2:0] == 3'b111, $sformatf("idle refusals set BEAT, LOAD and DRAIN (ERROR 0x%03h)", value));
    write_reg(ERROR, value);

    // configuration for identical readers
    write_reg(SEGMENTS_REG, SEGMENTS);
    write_reg(LEAK, 6);
    write_reg(DET_FLOOR, 0);
    write_reg(COV_INIT11, 2048);
    write_reg(COV_INIT22, 2048);
    write_reg(COV_INIT12, 2048);

    // A start pulse is timed from the core's own view of it.
    fork
      write_reg(CTRL, 32'd1);
      begin
        wait (dut.start_pulse);
        @(negedge clk);
        wait_open(START_LIMIT, "start");
      end
    join
    drain(8);
    check(drained_zero(8), "a new sector drains zeros");

    // decision loads up to the sector's end, one refused past it
    for (int w = 0; w <= LOAD_WORDS; w++) begin
      @(negedge clk);
      det_dec_valid <= 1'b1;
      det_dec_data <= dec_pattern(11'(w));
    end
    @(negedge clk);
    det_dec_valid <= 1'b0;
    read_reg(STATUS, value);
    check(value[23:12] == 12'(LOAD_WORDS), $sformatf("STATUS.loaded %0d, expected %0d", value[23:12], LOAD_WORDS));
    read_reg(ERROR, value);
    check(value[1] == 1'b1, "load past the sector sets LOAD");
    write_reg(ERROR, value);

    // first read
    repeat (QUIET_CYCLES + 10)
      @(negedge clk);
    fork
      send_read(SEGMENTS, SEGMENT_BEATS);
      begin
        wait (dut.u_window.state_code == 3'd4);
        wait_open(CLOSE_LIMIT, "close");
      end
    join
    read_reg(STATUS, value);
    check(value[7:4] == 4'd1, $sformatf("STATUS.reads %0d after the first read", value[7:4]));
    drain(DRAIN_INDICES + 4);
    check(drained_as_input(DRAIN_INDICES + 4, 0), "first read drains its input, and the pointer wraps");

    write_reg(REC_ADDR, 32'd1);
    read_reg(REC_DATA0, low);
    read_reg(REC_DATA1, high);
    check({high, low} == {22'd0, 16'd2048, 13'd1024, 13'd1024},
          $sformatf("record word 1 reads %h_%h", high, low));
    read_reg(ERROR, value);
    check(value == 32'h200, $sformatf("ERROR 0x%03h after the first read, expected FLOOR", value));
    write_reg(ERROR, value);

    // second read adds to the sums
    repeat (QUIET_CYCLES + 10)
      @(negedge clk);
    fork
      send_read(SEGMENTS, SEGMENT_BEATS);
      begin
        wait (dut.u_window.state_code == 3'd4);
        wait_open(CLOSE_LIMIT, "close");
      end
    join
    drain(DRAIN_INDICES);
    check(drained_as_input(DRAIN_INDICES, 0), "second read drains its input");
    write_reg(REC_ADDR, 32'd7);
    read_reg(REC_DATA0, low);
    read_reg(REC_DATA1, high);
    check({high, low} == {22'd0, 16'd4096, 13'd1024, 13'd1024},
          $sformatf("record word 7 reads %h_%h", high, low));

    // a read cut short by a sector start
    repeat (QUIET_CYCLES + 10)
      @(negedge clk);
    send_read(2, 50);
    fork
      write_reg(CTRL, 32'd1);
      begin
        wait (dut.start_pulse);
        @(negedge clk);
        wait_open(ABORT_LIMIT, "abort and start");
      end
    join
    read_reg(STATUS, value);
    check(value[7:4] == 4'd0 && value[2:0] == 3'd2, $sformatf("STATUS 0x%06h after the abort", value));
    drain(8);
    check(drained_zero(8), "the aborted sector drains zeros");

    $display("top: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top: smoke test failed");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "top: time-out");
  end

endmodule
