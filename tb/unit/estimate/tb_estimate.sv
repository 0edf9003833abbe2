// Unit testbench of the noise former and covariance loop against precomputed snapshots.
module tb_estimate;
  import rcb_pkg::*;

  localparam int SNAP_LATENCY = (LANES == 2) ? 6 : 7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic [20:0] seed11;
  logic [20:0] seed22;
  logic [21:0] seed12;
  logic [7:0] tap0;
  logic [7:0] tap1;
  logic [7:0] tap2;
  logic [3:0] leak;
  logic group_valid = 1'b0;
  logic group_last = 1'b0;
  logic [LANES*8-1:0] y1;
  logic [LANES*8-1:0] y2;
  logic [LANES+1:0] dec;
  logic [LANES+1:0] era;
  logic snap_valid;
  logic [20:0] snap11;
  logic [20:0] snap22;
  logic [21:0] snap12;

  rcb_estimate dut (.*);

  always #5 clk = ~clk;

  // CHECKER
  logic [63:0] expected [$];
  longint cycle = 0;
  longint last_cycle [$];
  logic [63:0] held;
  logic holding = 1'b0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (snap_valid) begin
      logic [63:0] want;
      longint sent;
      want = expected.pop_front();
      sent = last_cycle.pop_front();
      if ({snap12, snap22, snap11} !== want || cycle - sent != SNAP_LATENCY) begin
        errors++;
        $display("ERROR segment %0d: snapshot %h %h %h after %0d cycles, expected %h %h %h after %0d",
                 checked, snap11, snap22, snap12, cycle - sent, want[20:0], want[41:21], want[63:42],
                 SNAP_LATENCY);
      end
      checked++;
      held = {snap12, snap22, snap11};
      holding = 1'b1;
    end else if (holding && {snap12, snap22, snap11} !== held) begin
      errors++;
      $display("ERROR snapshot changed before the next snap_valid in cycle %0d", cycle);
      holding = 1'b0;
    end
    if (group_valid && group_last) begin
      last_cycle.push_back(cycle);
    end
  end

  // CLOCK GATE
  // The gated clock may only tick when the enable seen before the edge was set.
  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
    if (rst_n && !start && !dut.busy) begin
      errors++;
      $display("ERROR gated clock ticked while the unit was idle");
    end
  end

  // STIMULUS
  int file;
  string path;
  string kind;
  string tag;
  int cut = 0;
  int groups;
  int gap;
  int stall;
  int code;
  logic [23:0] taps;
  logic [LANES*8-1:0] next_y1;
  logic [LANES*8-1:0] next_y2;
  logic [LANES+1:0] next_dec;
  logic [LANES+1:0] next_era;
  logic [20:0] e11;
  logic [20:0] e22;
  logic [21:0] e12;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      code = $fscanf(file, "%s", kind);
      if (code != 1 || kind == "X") begin
        break;
      end
      code = $fscanf(file, "%h %h %h %h %d %d %d", seed11, seed22, seed12, taps, leak, groups, gap);
      {tap2, tap1, tap0} = taps;
      repeat (gap) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      leak = 4'($urandom());
      for (int group = 0; group < groups; group++) begin
        code = $fscanf(file, "%s %h %h %h %h %d", tag, next_y1, next_y2, next_dec, next_era, stall);
        repeat (stall) begin
          y1 = (LANES * 8)'({$urandom(), $urandom()});
          y2 = (LANES * 8)'({$urandom(), $urandom()});
          dec = (LANES + 2)'($urandom());
          era = (LANES + 2)'($urandom());
          @(negedge clk);
        end
        y1 = next_y1;
        y2 = next_y2;
        dec = next_dec;
        era = next_era;
        group_valid = 1'b1;
        group_last = (group == groups - 1) && (kind == "S");
        @(negedge clk);
        group_valid = 1'b0;
        group_last = 1'b0;
      end

      // a cut segment is dropped by a reset with its groups still in flight
      if (kind == "A") begin
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (SNAP_LATENCY + 1) begin
          @(negedge clk);
          if (snap_valid) begin
            errors++;
            $display("ERROR snapshot after a reset");
          end
        end
        cut++;
        continue;
      end

      // the taps may change once the last group is taken
      {tap2, tap1, tap0} = 24'($urandom());
      code = $fscanf(file, "%s %h %h %h", tag, e11, e22, e12);
      expected.push_back({e12, e22, e11});
      while (!snap_valid) begin
        @(negedge clk);
      end
    end

    repeat (SNAP_LATENCY + 2) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %0d snapshots missing", expected.size());
    end
    $display("estimate, %0d lanes: %0d segments checked, %0d cut by a reset, gated clock in %0d of %0d cycles, %0d errors",
             LANES, checked, cut, gated_edges, cycle, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "estimate unit test failed");
    end
    $finish;
  end

endmodule
