// Unit testbench of the inversion against precomputed weights.
module tb_invert;
  import rcb_pkg::*;

  localparam int MAX_LATENCY = 36;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic start = 1'b0;
  logic [20:0] a;
  logic [20:0] c;
  logic [21:0] b;
  logic [15:0] vref;
  logic [31:0] det_floor;
  logic done;
  logic signed [12:0] w1;
  logic signed [12:0] w2;
  logic floor_hit;

  rcb_invert dut (.*);

  always #5 clk = ~clk;

  // HOLD CHECK
  logic [26:0] held;
  logic holding = 1'b0;
  int errors = 0;

  always @(posedge clk) begin
    if (done) begin
      held <= {floor_hit, w2, w1};
      holding <= 1'b1;
    end else if (holding && {floor_hit, w2, w1} !== held) begin
      errors++;
      $display("ERROR weights changed before the next done");
      holding <= 1'b0;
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
  string tag;
  int code;
  int gap;
  int latency;
  int longest = 0;
  int shortest = 1000;
  int checked = 0;
  int floors = 0;
  int cut = 0;
  logic [12:0] e1;
  logic [12:0] e2;
  logic hit;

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
      code = $fscanf(file, "%s", tag);
      if (code != 1 || tag == "X") begin
        break;
      end
      code = $fscanf(file, "%h %h %h %h %h %h %h %d %d", a, b, c, vref, det_floor, e1, e2, hit, gap);
      repeat (gap) @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      a = 21'($urandom());
      b = 22'($urandom());
      c = 21'($urandom());

      // a computation cut by a reset gives no done
      if (tag == "A") begin
        repeat (gap - 1) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (MAX_LATENCY) begin
          @(negedge clk);
          if (done) begin
            errors++;
            $display("ERROR done after a reset");
          end
        end
        cut++;
        continue;
      end

      latency = 1;
      while (!done && latency <= MAX_LATENCY) begin
        @(negedge clk);
        latency++;
      end
      if (!done) begin
        $fatal(1, "no done within %0d cycles", MAX_LATENCY);
      end
      longest = (latency > longest) ? latency : longest;
      shortest = (latency < shortest) ? latency : shortest;
      if (w1 !== e1 || w2 !== e2 || floor_hit !== hit) begin
        errors++;
        $display("ERROR case %0d: w1 %0d w2 %0d floor %0d, expected %0d %0d %0d", checked, w1, w2, floor_hit,
                 $signed(e1), $signed(e2), hit);
      end
      floors += int'(hit);
      checked++;
    end

    $display("invert: %0d cases checked (%0d on the floor path, %0d cut by a reset), done after %0d to %0d cycles, %0d errors",
             checked, floors, cut, shortest, longest, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "invert unit test failed");
    end
    $finish;
  end

endmodule
