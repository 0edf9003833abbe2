// Measures the close, the segment give-back and the abort state of rcb_top at the ports.
`timescale 1ps / 1ps
module close_schedule;
  import rcb_pkg::*;

  localparam logic [31:0] CTRL = 32'h004;
  localparam logic [31:0] SEGMENTS_REG = 32'h008;
  localparam logic [31:0] VREF = 32'h014;
  localparam logic [31:0] DET_FLOOR = 32'h018;
  localparam logic [2:0] STATE_OPEN = 3'd2;
  localparam logic [2:0] STATE_READ = 3'd3;
  localparam logic [2:0] STATE_CLOSE = 3'd4;
  localparam logic [2:0] STATE_ABORT = 3'd5;

  // CLOCKS
  // cycle holds the number of clk edges so far, so a beat driven at a falling edge with cycle = c is
  // sampled at the port by the edge that reads c as the old value.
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
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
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
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ldpc_n_data   (256'd0),
    .ldpc_n_ctrl   (32'd0),
    .ldpc_s_data   (ldpc_s_data),
    .ldpc_s_ctrl   (ldpc_s_ctrl),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // REGISTER BUS
  task automatic write_reg(input logic [31:0] address, input logic [31:0] value);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    while (!ahb_hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= value;
    while (!ahb_hreadyout)
      @(negedge hclk);
  endtask

  // ABORT STATE
  int abort_length = 0;
  int abort_min = 1 << 30;
  int abort_max = 0;
  int aborts = 0;

  always @(negedge clk) begin
    if (dut.u_window.state_code == STATE_ABORT) begin
      abort_length++;
    end else if (abort_length != 0) begin
      aborts++;
      abort_min = abort_length < abort_min ? abort_length : abort_min;
      abort_max = abort_length > abort_max ? abort_length : abort_max;
      abort_length = 0;
    end
  end

  // GIVE-BACK
  // A whole segment is given back at the edge at which the top's count of its bank falls after the
  // bank's combine has finished; a start sampled at that edge or later sees the lower count.
  longint whole_last [BANKS][$];
  longint combine_done_at [BANKS][$];
  int back_min = 1 << 30;
  int back_max = 0;
  int backs = 0;
  logic [BANKS-1:0] combine_done;

  assign combine_done = {dut.u_bank3.combine_done, dut.u_bank2.combine_done, dut.u_bank1.combine_done,
                         dut.u_bank0.combine_done};

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (dut.u_window.send_abort || dut.u_window.state == STATE_ABORT) begin
        whole_last[b].delete();
        combine_done_at[b].delete();
      end else begin
        if (combine_done[b])
          combine_done_at[b].push_back(cycle);
        if (dut.u_window.counted_done[b] && combine_done_at[b].size() != 0 && whole_last[b].size() != 0
            && cycle - combine_done_at[b][0] <= 6) begin
          longint last;
          void'(combine_done_at[b].pop_front());
          last = whole_last[b].pop_front();
          backs++;
          back_min = int'(cycle - last) < back_min ? int'(cycle - last) : back_min;
          back_max = int'(cycle - last) > back_max ? int'(cycle - last) : back_max;
        end
      end
    end
  end

  // WAITS
  // A segment waits when its fill ends while the bank's estimate unit still holds the segment four
  // before it, running or in its snapshot.
  bit read_waited = 1'b0;
  logic [BANKS-1:0] fill_blocked;

  assign fill_blocked = {
    dut.u_bank3.u_ctrl.fill_done & (dut.u_bank3.u_ctrl.est_running | dut.u_bank3.u_ctrl.snap_full),
    dut.u_bank2.u_ctrl.fill_done & (dut.u_bank2.u_ctrl.est_running | dut.u_bank2.u_ctrl.snap_full),
    dut.u_bank1.u_ctrl.fill_done & (dut.u_bank1.u_ctrl.est_running | dut.u_bank1.u_ctrl.snap_full),
    dut.u_bank0.u_ctrl.fill_done & (dut.u_bank0.u_ctrl.est_running | dut.u_bank0.u_ctrl.snap_full)};

  always @(posedge clk) begin
    if (fill_blocked != '0)
      read_waited = 1'b1;
  end

  // HAND-OVERS
  // With +trace, bank 3's hand-overs and give-backs, by the old cycle value at each edge.
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace) begin
      if (dut.u_bank3.u_ctrl.fill_done)
        $display("TRACE %0d fill done", cycle);
      if (dut.u_bank3.u_ctrl.estimate_go)
        $display("TRACE %0d estimate pass starts", cycle);
      if (dut.u_bank3.u_ctrl.snap_take)
        $display("TRACE %0d snapshot taken", cycle);
      if (dut.u_bank3.u_ctrl.snap_release)
        $display("TRACE %0d snapshot written and inverted, combine starts", cycle);
      if (dut.u_bank3.u_ctrl.combine_done)
        $display("TRACE %0d combine done", cycle);
      if (dut.u_window.counted_done[3])
        $display("TRACE %0d given back", cycle);
    end
  end

  // READ CHANNEL
  longint last_beat;

  task automatic beat(bit first);
    @(negedge clk);
    rc_valid <= 1'b1;
    rc_seg_start <= first;
    rc_data <= {$urandom(), $urandom()};
    last_beat = cycle;
  endtask

  task automatic quiet(int cycles);
    @(negedge clk);
    rc_valid <= 1'b0;
    rc_seg_start <= 1'b0;
    repeat (cycles - 1)
      @(negedge clk);
  endtask

  task automatic send(int beats [], int gaps []);
    read_waited = 1'b0;
    foreach (beats[s]) begin
      if (gaps[s] > 0)
        quiet(gaps[s]);
      for (int k = 0; k < beats[s]; k++)
        beat(k == 0);
      if (beats[s] == SEGMENT_BEATS)
        whole_last[s % BANKS].push_back(last_beat);
      if (trace)
        $display("TRACE %0d last beat of segment %0d", last_beat, s);
    end
  endtask

  // CLOSE
  // Drain requests from the cycle after the read's last beat; the first one taken ends the close.
  int close_min = 1 << 30;
  int close_max = 0;
  int still_min = 1 << 30;
  int still_max = 0;
  int still_reads = 0;
  int waited_reads = 0;

  task automatic close(string name);
    longint last;
    longint taken;
    last = last_beat;
    taken = -1;
    @(negedge clk);
    rc_valid <= 1'b0;
    rc_seg_start <= 1'b0;
    det_drain_req <= 1'b1;
    while (taken < 0 && cycle - last < 2000) begin
      @(negedge clk);
      // drn_valid rises at the second edge after the request's port edge
      if (dut.u_drain_seq.drn_valid != '0)
        taken = cycle - 2;
    end
    det_drain_req <= 1'b0;
    $display("%s: first drain taken %0d cycles after the last beat%s", name, taken - last,
             read_waited ? ", a segment waited" : "");
    close_min = int'(taken - last) < close_min ? int'(taken - last) : close_min;
    close_max = int'(taken - last) > close_max ? int'(taken - last) : close_max;
    if (read_waited) begin
      waited_reads++;
    end else begin
      still_reads++;
      still_min = int'(taken - last) < still_min ? int'(taken - last) : still_min;
      still_max = int'(taken - last) > still_max ? int'(taken - last) : still_max;
    end
    repeat (20)
      @(negedge clk);
  endtask

  task automatic start_sector(int segments);
    write_reg(SEGMENTS_REG, segments);
    write_reg(CTRL, 1);
    wait (dut.u_window.state_code == STATE_OPEN);
    for (int word = 0; word < (segments * SEGMENT_POSITIONS + DEC_POSITIONS - 1) / DEC_POSITIONS; word++) begin
      @(negedge clk);
      det_dec_valid <= 1'b1;
      det_dec_data <= {$urandom(), $urandom()};
    end
    @(negedge clk);
    det_dec_valid <= 1'b0;
    quiet(300);
  endtask

  // SEQUENCE
  string mode = "close";
  int floor_value = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("floor=%d", floor_value));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    #100;
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (20)
      @(negedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (10)
      @(negedge clk);
    write_reg(VREF, 256);
    write_reg(DET_FLOOR, floor_value);

    if (mode == "trace") begin
      start_sector(8);
      send('{128, 128, 128, 128, 1, 1, 1, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
      close("cut 1 1 1");
      start_sector(8);
      send('{128, 128, 128, 128, 128, 128, 128, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
      close("well-formed");
    end else if (mode == "close") begin
      // four whole segments, three cut short with one to three beats, the last one whole
      for (int cut4 = 1; cut4 <= 3; cut4++) begin
        for (int cut5 = 1; cut5 <= 3; cut5++) begin
          for (int cut6 = 1; cut6 <= 3; cut6++) begin
            start_sector(8);
            send('{128, 128, 128, 128, cut4, cut5, cut6, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
            close($sformatf("cut %0d %0d %0d", cut4, cut5, cut6));
          end
        end
      end

      // the same with a gap before the last segment
      for (int gap = 1; gap <= 200; gap += 9) begin
        start_sector(8);
        send('{128, 128, 128, 128, 1, 1, 1, 128}, '{0, 0, 0, 0, 0, 0, 0, gap});
        close($sformatf("gap %0d", gap));
      end

      // segment 6 waits behind segment 2, and the cut-short segment 7 is dropped by a refused start
      for (int cut = 1; cut <= 3; cut++) begin
        for (int cut7 = 1; cut7 <= 3; cut7++) begin
          start_sector(8);
          send('{128, 128, 128, cut, cut, cut, 128, cut7}, '{0, 0, 0, 0, 0, 0, 0, 0});
          beat(1'b1);
          close($sformatf("cut %0d, last %0d and dropped", cut, cut7));
        end
      end

      // no wait, the cut-short segment 7 dropped by a refused start
      for (int cut7 = 1; cut7 <= 3; cut7++) begin
        start_sector(8);
        send('{128, 128, 128, 128, 128, 128, 128, cut7}, '{0, 0, 0, 0, 0, 0, 0, 0});
        beat(1'b1);
        close($sformatf("whole, last %0d and dropped", cut7));
      end

      // well-formed reads, one of them the second read of its sector
      start_sector(8);
      send('{128, 128, 128, 128, 128, 128, 128, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
      close("well-formed");
      quiet(300);
      send('{128, 128, 128, 128, 128, 128, 128, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
      close("well-formed, second read");

      $display("RESULT LANES %0d floor %0d: close %0d to %0d cycles (%0d reads), with no segment waiting %0d to %0d cycles (%0d reads), whole segments given back %0d to %0d cycles after their last beat (%0d)",
               LANES, floor_value, close_min, close_max, still_reads + waited_reads, still_min, still_max,
               still_reads, back_min, back_max, backs);
    end else begin
      // a START at spread offsets from the first beat of a read, through its close
      for (int offset = 0; offset < 1500; offset += 5) begin
        start_sector(8);
        fork
          send('{128, 128, 128, 128, 128, 128, 128, 128}, '{0, 0, 0, 0, 0, 0, 0, 0});
          begin
            repeat (offset)
              @(negedge clk);
            write_reg(CTRL, 1);
          end
        join
        quiet(20);
        wait (dut.u_window.state_code inside {STATE_OPEN, STATE_READ, STATE_CLOSE});
        repeat (1400)
          @(negedge clk);
      end
      $display("RESULT LANES %0d: abort state %0d to %0d cycles over %0d aborts", LANES, abort_min, abort_max, aborts);
    end
    $finish;
  end

endmodule
