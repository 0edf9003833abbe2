// Unit checks of the LDPC stations, the SRAM wrappers and the clock gate model.
module tb_common (
  output bit done,
  output int failures
);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic arst_n = 1'b1;
  logic rst_n;
  logic scan_en = 1'b0;

  initial begin
    #($urandom_range(1, 1000));
    forever begin
      #625 clk = ~clk;
    end
  end

  rcb_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .scan_mode (1'b0),
    .rst_n     (rst_n)
  );

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endfunction

  // LDPC PASS-THROUGH
  logic [255:0] north_data = '0;
  logic [31:0]  north_ctrl = '0;
  logic [255:0] middle_data;
  logic [31:0]  middle_ctrl;
  logic [255:0] south_data;
  logic [31:0]  south_ctrl;

  rcb_ldpc_station u_north (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  (north_data),
    .in_ctrl  (north_ctrl),
    .out_data (middle_data),
    .out_ctrl (middle_ctrl)
  );

  rcb_ldpc_station u_south (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_data  (middle_data),
    .in_ctrl  (middle_ctrl),
    .out_data (south_data),
    .out_ctrl (south_ctrl)
  );

  logic [287:0] history [2];
  logic         reset_history [2];
  int           beats = 0;
  bit           armed = 1'b0;               // after the first reset

  always @(posedge clk) begin
    automatic logic [287:0] expected = history[1];
    // the south outputs carry the north inputs of two edges ago
    if (!armed) begin
    end else if (reset_history[0] === 1'b0 || reset_history[1] === 1'b0) begin
      if (south_ctrl[0] !== 1'b0) begin
        fail("LDPC valid high after a reset cycle");
      end
    end else if (reset_history[0] === 1'b1 && reset_history[1] === 1'b1) begin
      if (south_ctrl[0] !== expected[0]) begin
        fail("LDPC valid differs from two cycles earlier");
      end else if (south_ctrl[0] && {south_data, south_ctrl} !== expected) begin
        fail("LDPC beat differs from two cycles earlier");
      end else if (south_ctrl[0]) begin
        beats++;
      end
    end
    history[1] = history[0];
    history[0] = {north_data, north_ctrl};
    reset_history[1] = reset_history[0];
    reset_history[0] = rst_n;
    north_data <= {8{$urandom()}};
    north_ctrl <= {$urandom()} & {31'h7fff_ffff, 1'($urandom_range(0, 2) != 0)};
  end

  // SRAM WRAPPERS
  logic         ram_ce = 1'b0;
  logic         ram_we = 1'b0;
  logic [10:0]  ram_addr = '0;
  logic [127:0] ram_wdata = '0;
  logic [63:0]  seg_rdata;
  logic [127:0] sum_rdata;
  logic [38:0]  dec_rdata;
  logic [63:0]  rec_rdata;
  logic [63:0]  seg_model [128];
  logic [127:0] sum_model [256];
  logic [38:0]  dec_model [2048];
  logic [63:0]  rec_model [256];
  logic [7:0]   written [2048];
  bit           read_pending = 1'b0;
  logic [10:0]  read_addr;
  int           reads = 0;

  rcb_ram_seg u_seg (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[6:0]),
    .wdata (ram_wdata[63:0]),
    .rdata (seg_rdata)
  );

  rcb_ram_sum u_sum (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata),
    .rdata (sum_rdata)
  );

  rcb_ram_dec u_dec (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[38:0]),
    .rdata (dec_rdata)
  );

  rcb_ram_rec u_rec (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr[7:0]),
    .wdata (ram_wdata[63:0]),
    .rdata (rec_rdata)
  );

  // Each address is written at least twice with fresh data, so an OR of old and new would show.
  always @(posedge clk) begin
    if (read_pending) begin
      reads++;
      if (seg_rdata !== seg_model[read_addr[6:0]] || sum_rdata !== sum_model[read_addr[7:0]]
          || dec_rdata !== dec_model[read_addr] || rec_rdata !== rec_model[read_addr[7:0]]) begin
        fail($sformatf("SRAM word %0d read back wrong", read_addr));
      end
    end
    read_pending = ram_ce && !ram_we;
    read_addr = ram_addr;
    if (ram_ce && ram_we) begin
      seg_model[ram_addr[6:0]] = ram_wdata[63:0];
      sum_model[ram_addr[7:0]] = ram_wdata;
      dec_model[ram_addr] = ram_wdata[38:0];
      rec_model[ram_addr[7:0]] = ram_wdata[63:0];
    end
  end

  task automatic ram_cycle(logic ce, logic we, logic [10:0] addr);
    ram_ce <= ce;
    ram_we <= we;
    ram_addr <= addr;
    ram_wdata <= {4{$urandom()}};
    @(posedge clk);
  endtask

  // CLOCK GATE MODEL
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gate_reset_n = 1'b1;
  logic gated_clk;
  int   gated_edges = 0;

  rcb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .rst_n       (gate_reset_n),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic count_gated(logic enable, logic test, logic reset_n, int expected);
    @(negedge clk);
    gate_enable = enable;
    gate_test = test;
    gate_reset_n = reset_n;
    gated_edges = 0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (gated_edges != expected) begin
      fail($sformatf("clock gate gave %0d edges for enable %b test %b reset %b", gated_edges, enable, test,
                     reset_n));
    end
  endtask

  initial begin
    #1;
    arst_n = 1'b0;
    #20000;
    armed = 1'b1;
    arst_n = 1'b1;
    repeat (200) @(posedge clk);
    #($urandom_range(1, 1249));
    arst_n = 1'b0;
    #20000;
    arst_n = 1'b1;
    repeat (100) @(posedge clk);

    for (int pass = 0; pass < 3; pass++) begin
      for (int addr = 0; addr < 2048; addr++) begin
        ram_cycle(1'b1, 1'b1, 11'(addr));
      end
    end
    for (int n = 0; n < 6000; n++) begin
      ram_cycle(1'($urandom_range(0, 3) != 0), 1'($urandom_range(0, 2) == 0), 11'($urandom()));
    end
    ram_cycle(1'b0, 1'b0, '0);
    @(posedge clk);

    count_gated(1'b0, 1'b0, 1'b1, 0);
    count_gated(1'b1, 1'b0, 1'b1, 8);
    count_gated(1'b0, 1'b1, 1'b1, 8);
    count_gated(1'b0, 1'b0, 1'b0, 8);
    if (beats < 1000 || reads < 2000) begin
      fail($sformatf("too few LDPC beats (%0d) or SRAM reads (%0d) checked", beats, reads));
    end
    $display("LDPC beats %0d, SRAM reads %0d checked", beats, reads);
    done = 1'b1;
  end

endmodule
