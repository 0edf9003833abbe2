// Smoke bench of one bank against simple models of the top's decision and record memories.
module tb_bank;
  import rcb_pkg::*;

  localparam int MAX_JOBS = 16;
  localparam int TIMEOUT = 60000;

  // SETTINGS
  int gap;                                        // cycles between segment starts
  int dec_latency_max;
  int rec_latency_max;
  string cases;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst_n;
  logic [7:0] cfg_tap0;
  logic [7:0] cfg_tap1;
  logic [7:0] cfg_tap2;
  logic [3:0] cfg_leak;
  logic [15:0] cfg_vref;
  logic [31:0] cfg_det_floor;
  logic [20:0] cfg_cov11;
  logic [20:0] cfg_cov22;
  logic [21:0] cfg_cov12;
  logic abort;
  logic wr_valid;
  logic wr_first;
  logic [6:0] wr_seg;
  logic [63:0] wr_data;
  logic wr_drop;
  logic seg_done;
  logic idle;
  logic dec_req;
  logic [10:0] dec_addr;
  logic dec_rvalid;
  logic [35:0] dec_rdata;
  logic rec_req;
  logic rec_we;
  logic [7:0] rec_addr;
  logic [63:0] rec_wdata;
  logic rec_rvalid;
  logic [63:0] rec_rdata;
  logic drn_valid;
  logic [7:0] drn_addr;
  logic [3:0] drn_field;
  logic [47:0] drn_data;
  logic sat_event;
  logic floor_event;
  logic [3:0] scan_out;

  rcb_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .cfg_tap0      (cfg_tap0),
    .cfg_tap1      (cfg_tap1),
    .cfg_tap2      (cfg_tap2),
    .cfg_leak      (cfg_leak),
    .cfg_vref      (cfg_vref),
    .cfg_det_floor (cfg_det_floor),
    .cfg_cov11     (cfg_cov11),
    .cfg_cov22     (cfg_cov22),
    .cfg_cov12     (cfg_cov12),
    .abort         (abort),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .wr_seg        (wr_seg),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop),
    .seg_done      (seg_done),
    .idle          (idle),
    .dec_req       (dec_req),
    .dec_addr      (dec_addr),
    .dec_rvalid    (dec_rvalid),
    .dec_rdata     (dec_rdata),
    .rec_req       (rec_req),
    .rec_we        (rec_we),
    .rec_addr      (rec_addr),
    .rec_wdata     (rec_wdata),
    .rec_rvalid    (rec_rvalid),
    .rec_rdata     (rec_rdata),
    .drn_valid     (drn_valid),
    .drn_addr      (drn_addr),
    .drn_field     (drn_field),
    .drn_data      (drn_data),
    .sat_event     (sat_event),
    .floor_event   (floor_event)
  );

  // CASE FILES
  logic [31:0] config_words [9];
  logic [31:0] expect_words [3];
  logic [35:0] dec_mem [2048];
  logic [63:0] rec_mem [256];
  logic [63:0] rec_expected [256];
  logic [127:0] sums_init [1024];
  logic [127:0] sums_expected [1024];
  logic [63:0] jobs [MAX_JOBS];
  logic [63:0] beats [MAX_JOBS * 128];

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // DECISION MEMORY
  // Answers in request order, 3 to dec_latency_max cycles after the request.
  int dec_due [$];
  logic [10:0] dec_pending [$];

  always @(negedge clk) begin
    dec_rvalid <= 1'b0;
    if (dec_due.size() > 0 && dec_due[0] <= cycle) begin
      dec_rvalid <= 1'b1;
      dec_rdata <= dec_mem[dec_pending[0]];
      void'(dec_due.pop_front());
      void'(dec_pending.pop_front());
    end
    if (dec_req) begin
      int due;
      due = cycle + $urandom_range(dec_latency_max, 3);
      if (dec_due.size() > 0 && due <= dec_due[$]) begin
        due = dec_due[$] + 1;
      end
      dec_due.push_back(due);
      dec_pending.push_back(dec_addr);
      if (dec_due.size() > 2) begin
        check(1'b0, "more than two decision requests outstanding");
      end
    end
  end

  // RECORD MEMORY
  int rec_due = -1;
  logic rec_pending_we;
  logic [7:0] rec_pending_addr;
  logic [63:0] rec_pending_data;
  int abort_cycle = -1;
  bit abort_watch = 1'b0;                         // from the abort to the next segment start

  always @(negedge clk) begin
    rec_rvalid <= 1'b0;
    if (rec_due >= 0 && rec_due <= cycle) begin
      rec_rvalid <= 1'b1;
      rec_rdata <= rec_mem[rec_pending_addr];
      if (rec_pending_we) begin
        rec_mem[rec_pending_addr] = rec_pending_data;
      end
      rec_due = -1;
    end
    if (rec_req) begin
      if (rec_due >= 0) begin
        check(1'b0, "second record request outstanding");
      end
      if (rec_we && abort_watch && cycle > abort_cycle + 1) begin
        check(1'b0, $sformatf("record write to %0d after the abort", rec_addr));
      end
      rec_due = cycle + $urandom_range(rec_latency_max, 3);
      rec_pending_we = rec_we;
      rec_pending_addr = rec_addr;
      rec_pending_data = rec_wdata;
    end
  end

  // ABORT WATCH
  always @(negedge clk) begin
    if (abort_watch && cycle > abort_cycle && dut.sum_we != 4'b0) begin
      check(1'b0, "sum write after the abort");
    end
  end

  // EVENTS AND SEGMENT DONE
  int floors = 0;
  int saturations = 0;
  int done_count = 0;
  int owed = 0;                                   // segments sent and not done
  int drop_due = -1;
  int last_beat [$];
  int close_max = 0;

  always @(negedge clk) begin
    floors += int'(floor_event);
    saturations += int'(sat_event);
    if (seg_done) begin
      done_count++;
      owed--;
      if (drop_due >= 0 && cycle <= drop_due) begin
        drop_due = -1;
      end else if (last_beat.size() > 0) begin
        int latency;
        latency = cycle - last_beat.pop_front();
        if (latency > close_max) begin
          close_max = latency;
        end
      end
    end
  end

  // STIMULUS
  int job_count;

  task automatic step();
    @(negedge clk);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    int last_start;
    int waited;
    int line_rate_misses;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=DIR");
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 512;
    end
    if (!$value$plusargs("dec_latency=%d", dec_latency_max)) begin
      dec_latency_max = 8;
    end
    if (!$value$plusargs("rec_latency=%d", rec_latency_max)) begin
      rec_latency_max = 8;
    end
    $readmemh({cases, "/config.hex"}, config_words);
    $readmemh({cases, "/expect.hex"}, expect_words);
    $readmemh({cases, "/decisions.hex"}, dec_mem);
    $readmemh({cases, "/records_init.hex"}, rec_mem);
    $readmemh({cases, "/records_expected.hex"}, rec_expected);
    $readmemh({cases, "/sums_init.hex"}, sums_init);
    $readmemh({cases, "/sums_expected.hex"}, sums_expected);
    $readmemh({cases, "/jobs.hex"}, jobs);
    $readmemh({cases, "/beats.hex"}, beats);
    job_count = int'(expect_words[0]);

    for (int word = 0; word < 256; word++) begin
      dut.g_sum[0].u_ram.u_macro.memory[word] = sums_init[word];
      dut.g_sum[1].u_ram.u_macro.memory[word] = sums_init[256 + word];
      dut.g_sum[2].u_ram.u_macro.memory[word] = sums_init[512 + word];
      dut.g_sum[3].u_ram.u_macro.memory[word] = sums_init[768 + word];
    end

    cfg_tap0 = config_words[0][7:0];
    cfg_tap1 = config_words[1][7:0];
    cfg_tap2 = config_words[2][7:0];
    cfg_leak = config_words[3][3:0];
    cfg_vref = config_words[4][15:0];
    cfg_det_floor = config_words[5];
    cfg_cov11 = config_words[6][20:0];
    cfg_cov22 = config_words[7][20:0];
    cfg_cov12 = config_words[8][21:0];
    rst_n = 1'b0;
    abort = 1'b0;
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_seg = '0;
    wr_data = '0;
    wr_drop = 1'b0;
    drn_valid = 1'b0;
    drn_addr = '0;
    drn_field = '0;
    repeat (16) step();
    rst_n = 1'b1;
    repeat (8) step();
    check(idle === 1'b1, "bank not idle after reset");

    // SEGMENTS
    last_start = -gap;
    line_rate_misses = 0;
    for (int job = 0; job < job_count; job++) begin
      int kind;
      int segment;
      int count;
      int delay;
      int first_cycle;
      kind = int'(jobs[job][63:48]);
      segment = int'(jobs[job][47:32]);
      count = int'(jobs[job][31:16]);
      delay = int'(jobs[job][15:0]);

      // The bank may hold two segments. An abort waits for an idle bank, so that it only drops its
      // own segment, and the job after it waits as well.
      waited = 0;
      while (cycle - last_start < gap || owed >= 2
             || ((kind == 1 || abort_cycle >= 0) && (owed > 0 || !idle))) begin
        if (cycle - last_start >= gap) begin
          waited++;
        end
        step();
      end
      // A few cycles are the seg_done of a drop on its way.
      if (waited > 4 && abort_cycle < 0 && kind == 0) begin
        line_rate_misses++;
      end

      last_start = cycle;
      first_cycle = cycle;
      abort_watch = 1'b0;
      owed++;
      for (int beat = 0; beat < count; beat++) begin
        wr_valid = 1'b1;
        wr_first = (beat == 0);
        wr_seg = 7'(segment);
        wr_data = beats[job * 128 + beat];
        step();
      end
      wr_valid = 1'b0;
      wr_first = 1'b0;
      if (kind == 0 && count < 128) begin
        wr_drop = 1'b1;
        drop_due = cycle + 4;
        step();
        wr_drop = 1'b0;
        last_start = cycle - gap;
      end else if (kind == 0) begin
        last_beat.push_back(cycle - 1);
      end else begin
        while (cycle < first_cycle + delay) begin
          step();
        end
        abort = 1'b1;
        abort_cycle = cycle;
        abort_watch = 1'b1;
        owed = 0;
        last_beat.delete();
        step();
        abort = 1'b0;
        while (!idle) begin
          step();
        end
        check(cycle - abort_cycle <= 32, $sformatf("idle %0d cycles after the abort", cycle - abort_cycle));
        $display("abort to idle: %0d cycles", cycle - abort_cycle);
      end
    end

    while ((owed > 0 || !idle) && cycle < TIMEOUT) begin
      step();
    end
    check(cycle < TIMEOUT, "bank did not finish its segments");
    check(owed == 0, $sformatf("%0d segments without seg_done", owed));
    repeat (8) step();
    check(idle === 1'b1, "bank not idle at the end");

    // DRAIN READS
    // Every word and field through the pins; the data is checked three cycles after the request.
    for (int index = 0; index < 2310 + 3; index++) begin
      if (index >= 3) begin
        int word;
        int field;
        word = (index - 3) / 10;
        field = (index - 3) % 10;
        for (int memory = 0; memory < 4; memory++) begin
          logic [11:0] expected;
          expected = sums_expected[memory * 256 + word][12 * field +: 12];
          check(drn_data[12 * memory +: 12] == expected,
                $sformatf("sum memory %0d word %0d field %0d: %0d, expected %0d", memory, word, field,
                          $signed(drn_data[12 * memory +: 12]), $signed(expected)));
        end
      end
      drn_valid = (index < 2310);
      drn_addr = 8'(index / 10);
      drn_field = 4'(index % 10);
      step();
    end
    drn_valid = 1'b0;

    // RECORDS AND EVENTS
    for (int word = 0; word < 256; word++) begin
      check(rec_mem[word] == rec_expected[word],
            $sformatf("record %0d: %016x, expected %016x", word, rec_mem[word], rec_expected[word]));
    end
    check(floors == int'(expect_words[1]),
          $sformatf("%0d floor events, expected %0d", floors, expect_words[1]));
    check((saturations > 0) == (expect_words[2] > 0),
          $sformatf("%0d saturation events, expected some: %0d", saturations, expect_words[2] > 0));
    if (gap >= 512) begin
      check(line_rate_misses == 0, $sformatf("%0d segments waited at line rate", line_rate_misses));
    end

    $display("FIGURE bank_close_cycles_max %0d", close_max);
    $display("cycles %0d, segments done %0d", cycle, done_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "bank smoke bench failed");
    end
    $finish;
  end

  initial begin
    #(2 * TIMEOUT + 20000);
    $fatal(1, "time-out");
  end

endmodule
