// Unit test of the register host across asynchronous clocks and resets.
module tb_host;
  import rcb_pkg::*;

  // CLOCKS
  int   hclk_period = 2500;
  int   clk_period = 1250;
  logic hclk = 1'b0;
  logic clk = 1'b0;

  initial begin
    #($urandom_range(1, 2499));
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2);
      hclk = 1'b0;
      #(hclk_period - hclk_period / 2);
    end
  end

  initial begin
    #($urandom_range(1, 1249));
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period - clk_period / 2);
    end
  end

  // RESETS
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic core_rst_n;

  rcb_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // DEVICE UNDER TEST
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [6:0]  cfg_segments;
  logic [7:0]  cfg_tap0;
  logic [7:0]  cfg_tap1;
  logic [7:0]  cfg_tap2;
  logic [3:0]  cfg_leak;
  logic [15:0] cfg_vref;
  logic [31:0] cfg_det_floor;
  logic [20:0] cfg_cov11;
  logic [20:0] cfg_cov22;
  logic [21:0] cfg_cov12;
  logic        start_pulse;
  logic        rec_rd_req;
  logic [7:0]  rec_rd_addr;
  logic        rec_rd_valid = 1'b0;
  logic [63:0] rec_rd_data = '0;
  logic [2:0]  st_state = '0;
  logic [3:0]  st_reads = '0;
  logic [3:0]  st_bank_idle = '0;
  logic [11:0] st_loaded = '0;
  logic [9:0]  err_set = '0;

  rcb_host u_dut (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_mode     (1'b0),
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
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_segments  (cfg_segments),
    .cfg_tap0      (cfg_tap0),
    .cfg_tap1      (cfg_tap1),
    .cfg_tap2      (cfg_tap2),
    .cfg_leak      (cfg_leak),
    .cfg_vref      (cfg_vref),
    .cfg_det_floor (cfg_det_floor),
    .cfg_cov11     (cfg_cov11),
    .cfg_cov22     (cfg_cov22),
    .cfg_cov12     (cfg_cov12),
    .start_pulse   (start_pulse),
    .rec_rd_req    (rec_rd_req),
    .rec_rd_addr   (rec_rd_addr),
    .rec_rd_valid  (rec_rd_valid),
    .rec_rd_data   (rec_rd_data),
    .st_state      (st_state),
    .st_reads      (st_reads),
    .st_bank_idle  (st_bank_idle),
    .st_loaded     (st_loaded),
    .err_set       (err_set)
  );

  // FAILURES
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endfunction

  // TRANSFER RECORDS
  typedef struct {
    logic [31:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] data;
    longint      taken;
    longint      completed;
    bit          illegal;
    bit          refuse;               // the fabric side must answer ERROR without an access
    bit          okay;                 // the fabric side must answer OKAY
    bit          reset_hit;            // a reset fell while the transfer was open
    int          accesses;
    logic [31:0] expected;
    bit          done;
    bit          error;
  } transfer_t;

  transfer_t transfers[$];

  typedef struct {
    logic [31:0] address;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
    int          idle;                 // idle cycles before the address phase
  } operation_t;

  operation_t operations[$];

  int okay_count = 0;
  int error_count = 0;
  int access_count = 0;
  int max_wait = 0;
  int run_shortest = 0;                 // OKAY data phase in fabric cycles, one run
  int run_longest = 0;

  // RESET HISTORY
  longint rst_fall = -1;
  longint rst_rise = -1;
  longint core_rise = -1;
  longint hresetn_fall = -1;
  int     hresetn_high_edges = 0;
  bit     checking = 1'b0;

  always @(negedge rst_n) rst_fall = $time;
  always @(posedge rst_n) rst_rise = $time;
  always @(posedge core_rst_n) core_rise = $time;
  always @(negedge hresetn) hresetn_fall = $time;

  // RESETS OPEN TRANSFERS
  // A reset that falls while a transfer is open frees its outcome.
  always @(negedge rst_n or negedge hresetn) begin
    foreach (transfers[i]) begin
      if (!transfers[i].done) begin
        transfers[i].reset_hit = 1'b1;
        transfers[i].okay = 1'b0;
      end
    end
  end

  // BUS MASTER
  // Address phase signals change only when the previous data phase ends.
  bit     data_active = 1'b0;
  int     data_id = -1;
  bit     error_first_seen = 1'b0;
  int     wait_cycles = 0;
  bit     expect_idle_okay = 1'b0;
  int     gap = 0;

  function automatic bit is_illegal(operation_t operation);
    return (operation.size != 3'b010) || (operation.address[1:0] != 2'b00) || (operation.address[11:2] > 10'd14);
  endfunction

  task automatic complete(int id, logic response, logic [31:0] read_data);
    transfers[id].done = 1'b1;
    transfers[id].error = response;
    transfers[id].completed = $time;
    checks++;
    if (response) begin
      error_count++;
    end else begin
      okay_count++;
    end
    if ((transfers[id].illegal || transfers[id].refuse) && !response) begin
      fail($sformatf("transfer %0d to 0x%03h must get ERROR", id, transfers[id].address[11:0]));
    end
    if ((transfers[id].illegal || transfers[id].refuse) && transfers[id].accesses != 0) begin
      fail($sformatf("refused transfer %0d reached the core", id));
    end
    if (transfers[id].okay && response) begin
      fail($sformatf("transfer %0d to 0x%03h must get OKAY", id, transfers[id].address[11:0]));
    end
    if (!response && transfers[id].accesses != 1) begin
      fail($sformatf("OKAY transfer %0d had %0d core accesses", id, transfers[id].accesses));
    end
    if (response && transfers[id].accesses != 0 && !transfers[id].reset_hit) begin
      fail($sformatf("ERROR transfer %0d had a core access without a reset", id));
    end
    if (!response && !transfers[id].write && transfers[id].accesses == 1 && read_data !== transfers[id].expected) begin
      fail($sformatf("read of 0x%03h gave %08h, expected %08h", transfers[id].address[11:0], read_data,
                     transfers[id].expected));
    end
  endtask

  always @(posedge hclk) begin
    automatic logic ready = ahb_hreadyout;
    automatic logic response = ahb_hresp;
    automatic logic [31:0] read_data = ahb_hrdata;

    // DATA PHASE
    if (checking && expect_idle_okay && (ready !== 1'b1 || response !== 1'b0)) begin
      fail("an IDLE or unselected cycle did not get a zero-wait OKAY");
    end
    expect_idle_okay = 1'b0;
    if (data_active) begin
      if (ready !== 1'b1) begin
        if (response === 1'b1) begin
          if (error_first_seen) begin
            fail("ERROR first cycle repeated");
          end
          error_first_seen = 1'b1;
        end else if (error_first_seen) begin
          fail("ERROR first cycle followed by a wait state");
        end
        wait_cycles++;
        if (wait_cycles > 64) begin
          fail($sformatf("transfer %0d hangs", data_id));
          data_active = 1'b0;
        end
      end else begin
        if (response === 1'b1 && !error_first_seen) begin
          fail("one-cycle ERROR response");
        end
        if (response !== 1'b1 && error_first_seen) begin
          fail("ERROR first cycle not followed by ERROR");
        end
        if (wait_cycles > max_wait && !transfers[data_id].reset_hit) begin
          max_wait = wait_cycles;
        end
        if (response !== 1'b1 && !transfers[data_id].reset_hit) begin
          run_shortest = (run_shortest == 0 || wait_cycles + 1 < run_shortest) ? wait_cycles + 1 : run_shortest;
          run_longest = (wait_cycles + 1 > run_longest) ? wait_cycles + 1 : run_longest;
        end
        complete(data_id, response, read_data);
        data_active = 1'b0;
      end
    end

    // ADDRESS PHASE
    if (ready === 1'b1) begin
      if (ahb_hsel && ahb_htrans[1]) begin
        automatic transfer_t record;
        automatic operation_t operation;
        operation.address = ahb_haddr;
        operation.size = ahb_hsize;
        record.address = ahb_haddr;
        record.write = ahb_hwrite;
        record.size = ahb_hsize;
        record.data = $urandom();
        record.taken = $time;
        record.completed = -1;
        record.illegal = is_illegal(operation);
        record.refuse = !hresetn || hresetn_high_edges < 2
                        || (!rst_n && $time - rst_fall > longint'(clk_period + 3 * hclk_period))
                        || (rst_n && rst_rise >= 0 && $time - rst_rise <= longint'(2 * hclk_period));
        record.okay = !record.illegal && hresetn && hresetn_high_edges >= 2 && rst_n
                      && (rst_rise < 0 || $time - rst_rise >= longint'(8 * hclk_period));
        record.reset_hit = !rst_n || !hresetn;
        record.accesses = 0;
        record.expected = 'x;
        record.done = 1'b0;
        record.error = 1'b0;
        transfers.push_back(record);
        data_id = transfers.size() - 1;
        data_active = 1'b1;
        error_first_seen = 1'b0;
        wait_cycles = 0;
        ahb_hwdata <= record.data;
      end else begin
        expect_idle_okay = 1'b1;
      end

      if (operations.size() > 0 && operations[0].idle > 0) begin
        operations[0].idle--;
      end
      if (gap > 0 || (operations.size() > 0 && operations[0].idle > 0)) begin
        gap = gap > 0 ? gap - 1 : 0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end else if (operations.size() > 0) begin
        automatic operation_t operation = operations.pop_front();
        ahb_hsel <= 1'b1;
        ahb_haddr <= operation.address;
        ahb_htrans <= operation.trans;
        ahb_hwrite <= operation.write;
        ahb_hsize <= operation.size;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= $urandom();
      end
    end

    if (hresetn) begin
      hresetn_high_edges++;
    end else begin
      hresetn_high_edges = 0;
    end
  end

  // CROSSING MONITOR
  int  owner = -1;
  logic request_before = 1'b0;

  always @(negedge hclk) begin
    if (u_dut.request === 1'b1 && request_before !== 1'b1) begin
      if (!data_active) begin
        fail("request raised without a transfer");
      end else begin
        owner = data_id;
      end
      if (u_dut.acknowledge !== 1'b0) begin
        fail("request raised while the acknowledge is high");
      end
    end
    request_before = u_dut.request;
  end

  // REGISTER MODEL
  logic [4:0]  model_segments;
  logic [23:0] model_target;
  logic [3:0]  model_leak;
  logic [15:0] model_vref;
  logic [31:0] model_floor;
  logic [20:0] model_cov11;
  logic [20:0] model_cov22;
  logic [21:0] model_cov12;
  logic [9:0]  model_error;
  logic [7:0]  model_rec_addr;
  logic [63:0] model_rec_data;
  logic        model_start;
  logic        model_rec_req;
  bit          model_valid = 1'b0;

  localparam logic [9:0] ERROR_MASK = 10'b11_0011_1111;

  function automatic logic [31:0] model_read(logic [3:0] index);
    case (index)
      4'd0:  return 32'h5243_4231;
      4'd2:  return {25'd0, model_segments, 2'b00};
      4'd3:  return {8'd0, model_target};
      4'd4:  return {28'd0, model_leak};
      4'd5:  return {16'd0, model_vref};
      4'd6:  return model_floor;
      4'd7:  return {11'd0, model_cov11};
      4'd8:  return {11'd0, model_cov22};
      4'd9:  return {10'd0, model_cov12};
      4'd10: return {8'd0, st_loaded, st_bank_idle, st_reads, 1'b0, st_state};
      4'd11: return {22'd0, model_error};
      4'd12: return {24'd0, model_rec_addr};
      4'd13: return model_rec_data[31:0];
      4'd14: return model_rec_data[63:32];
      default: return 32'd0;
    endcase
  endfunction

  always @(posedge clk) begin
    automatic logic access = u_dut.access;
    automatic logic write = u_dut.write;
    automatic logic [3:0] index = u_dut.index;
    automatic logic [31:0] data = u_dut.write_data;
    automatic logic [9:0] events = err_set;
    automatic logic valid = rec_rd_valid;
    automatic logic [63:0] record = rec_rd_data;

    if (access === 1'b1 && model_valid) begin
      access_count++;
      if (core_rst_n !== 1'b1) begin
        fail("core access during the core reset");
      end
      if (owner < 0) begin
        fail("core access without a request");
      end else begin
        if (transfers[owner].accesses != 0) begin
          fail($sformatf("transfer %0d reached the core twice", owner));
        end
        if (transfers[owner].refuse || transfers[owner].illegal) begin
          fail($sformatf("refused transfer %0d reached the core", owner));
        end
        if (core_rise > transfers[owner].taken) begin
          fail($sformatf("transfer %0d taken before a core reset reached the core after it", owner));
        end
        if (index !== transfers[owner].address[5:2] || write !== transfers[owner].write
            || (write && data !== transfers[owner].data)) begin
          fail($sformatf("core access differs from transfer %0d", owner));
        end
        transfers[owner].accesses++;
        transfers[owner].expected = model_read(index);
      end
    end

    if (core_rst_n === 1'b0) begin
      model_segments = 5'd18;
      model_target = '0;
      model_leak = 4'd6;
      model_vref = 16'd256;
      model_floor = '0;
      model_cov11 = 21'd2048;
      model_cov22 = 21'd2048;
      model_cov12 = '0;
      model_error = '0;
      model_rec_addr = '0;
      model_rec_data = '0;
      model_start = 1'b0;
      model_rec_req = 1'b0;
      model_valid = 1'b1;
    end else if (model_valid) begin
      automatic logic [9:0] set = events & ERROR_MASK;
      automatic logic [9:0] clear = '0;
      if (core_rst_n !== 1'b1) begin
        fail("core reset unknown after the first reset");
      end
      model_start = access && write && index == 4'd1 && data[0];
      model_rec_req = access && write && index == 4'd12;
      if (access && write) begin
        case (index)
          4'd2: begin
            if (data[1:0] == 2'b00 && data[6:0] >= 7'd4 && data[6:0] <= 7'd72) begin
              model_segments = data[6:2];
            end else begin
              set[5] = 1'b1;
            end
          end
          4'd3: model_target = data[23:0];
          4'd4: begin
            if (data[3:0] >= 4'd2 && data[3:0] <= 4'd10) begin
              model_leak = data[3:0];
            end else begin
              set[5] = 1'b1;
            end
          end
          4'd5: model_vref = data[15:0];
          4'd6: model_floor = data;
          4'd7: model_cov11 = data[20:0];
          4'd8: model_cov22 = data[20:0];
          4'd9: model_cov12 = data[21:0];
          4'd11: clear = data[9:0] & ERROR_MASK;
          4'd12: model_rec_addr = data[7:0];
          default: ;
        endcase
      end
      model_error = (model_error & ~clear) | set;
      if (valid) begin
        model_rec_data = record;
      end
    end
  end

  always @(negedge clk) begin
    if (model_valid) begin
      checks++;
      if (cfg_segments !== {model_segments, 2'b00} || {cfg_tap2, cfg_tap1, cfg_tap0} !== model_target
          || cfg_leak !== model_leak || cfg_vref !== model_vref || cfg_det_floor !== model_floor
          || cfg_cov11 !== model_cov11 || cfg_cov22 !== model_cov22 || cfg_cov12 !== model_cov12) begin
        fail("configuration outputs differ from the model");
      end
      if (start_pulse !== model_start) begin
        fail("start pulse differs from the model");
      end
      if (rec_rd_req !== model_rec_req || rec_rd_addr !== model_rec_addr) begin
        fail("record read request differs from the model");
      end
      if (u_dut.u_regs.error !== {model_error[9:8], model_error[5:0]}) begin
        fail("ERROR register differs from the model");
      end
    end
  end

  // RECORD MEMORY AND STATUS STAND-INS
  int          record_countdown = 0;
  logic [7:0]  record_address = '0;
  int          event_rate = 0;
  int          status_rate = 0;

  always @(posedge clk) begin
    rec_rd_valid <= 1'b0;
    if (core_rst_n !== 1'b1) begin
      record_countdown = 0;
    end else if (rec_rd_req) begin
      record_address = rec_rd_addr;
      record_countdown = $urandom_range(3, 14);
    end else if (record_countdown > 0) begin
      record_countdown--;
      if (record_countdown == 0) begin
        rec_rd_valid <= 1'b1;
        rec_rd_data <= {$urandom(), 24'd0, record_address};
      end
    end
    if (status_rate > 0 && $urandom_range(0, status_rate - 1) == 0) begin
      {st_state, st_reads, st_bank_idle, st_loaded} <= 23'($urandom());
    end
  end

  // Events go to the inputs at the falling edge, some of them into the very cycle of a clearing write.
  bit collide = 1'b0;

  always @(negedge clk) begin
    if (collide && u_dut.access === 1'b1 && u_dut.write === 1'b1 && u_dut.index === 4'd11) begin
      err_set = u_dut.write_data[9:0];
    end else if (event_rate > 0 && $urandom_range(0, event_rate - 1) == 0) begin
      err_set = 10'($urandom());
    end else begin
      err_set = '0;
    end
  end

  // STIMULUS
  function automatic operation_t random_operation(bit legal_only);
    automatic operation_t operation;
    automatic int pick = $urandom_range(0, 99);
    operation.trans = 2'b10 | 2'($urandom_range(0, 1));
    operation.write = 1'($urandom());
    operation.size = 3'b010;
    operation.address = {$urandom(), 2'b00} & 32'hffff_f03c;
    operation.data = '0;
    operation.idle = 0;
    if (operation.address[5:2] == 4'd15) begin
      operation.address[5:2] = 4'd11;
    end
    if (!legal_only && pick < 6) begin
      operation.size = 3'($urandom_range(0, 1));
    end else if (!legal_only && pick < 12) begin
      operation.address[1:0] = 2'($urandom_range(1, 3));
    end else if (!legal_only && pick < 18) begin
      operation.address[11:2] = 10'($urandom_range(15, 1023));
    end else if (!legal_only && pick < 24) begin
      operation.trans = 2'($urandom_range(0, 1));
    end
    return operation;
  endfunction

  function automatic void push(logic [31:0] address, logic write);
    automatic operation_t operation;
    operation.address = address;
    operation.write = write;
    operation.size = 3'b010;
    operation.trans = 2'b10;
    operation.data = '0;
    operation.idle = 0;
    operations.push_back(operation);
  endfunction

  task automatic wait_idle();
    while (operations.size() > 0 || data_active || gap > 0) begin
      @(posedge hclk);
    end
    repeat (12) @(posedge hclk);
  endtask

  task automatic read_back_all();
    for (int index = 0; index < 15; index++) begin
      push(32'(index * 4), 1'b0);
    end
    wait_idle();
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // WRAPPERS AND LDPC STATIONS
  bit common_done;
  int common_failures;

  tb_common u_common (
    .done     (common_done),
    .failures (common_failures)
  );

  // RUNS
  int scenarios = 0;
  int scenario_failures = 0;

  task automatic finish_scenario(string name, int failures_before);
    scenarios++;
    if (failures != failures_before) begin
      scenario_failures++;
      $display("scenario %s failed", name);
    end
  endtask

  task automatic run_registers();
    automatic int failures_at_start = failures;
    read_back_all();
    // every field, then illegal configuration values
    for (int index = 2; index < 13; index++) begin
      if (index != 10) begin
        push(32'(index * 4), 1'b1);
        push(32'(index * 4), 1'b0);
      end
    end
    wait_idle();
    for (int value = 0; value < 16; value++) begin
      push(32'h010, 1'b1);
      push(32'h010, 1'b0);
      push(32'h008, 1'b1);
      push(32'h008, 1'b0);
      push(32'h02c, 1'b0);
      push(32'h02c, 1'b1);
    end
    push(32'h004, 1'b1);
    push(32'h030, 1'b1);
    wait_idle();
    repeat (40) @(posedge clk);
    read_back_all();
    finish_scenario("registers", failures_at_start);
  endtask

  task automatic run_random(string name, int hclk_ps, int clk_ps, int count);
    automatic int failures_at_start = failures;
    hclk_period = hclk_ps;
    clk_period = clk_ps;
    event_rate = 16;
    status_rate = 40;
    collide = 1'b1;
    repeat (4) @(posedge hclk);
    run_shortest = 0;
    run_longest = 0;
    for (int n = 0; n < count; n++) begin
      operations.push_back(random_operation(1'b0));
      if ($urandom_range(0, 3) == 0) begin
        wait_idle();
        gap = $urandom_range(0, 3);
      end
    end
    wait_idle();
    $display("%s: OKAY data phase %0d to %0d fabric cycles", name, run_shortest, run_longest);
    event_rate = 0;
    status_rate = 0;
    collide = 1'b0;
    repeat (4) @(posedge clk);
    read_back_all();
    finish_scenario(name, failures_at_start);
  endtask

  // One reset kind: 0 core, 1 fabric, 2 both. Traffic runs back to back around it.
  task automatic run_reset(int kind, int offset);
    automatic int failures_at_start = failures;
    automatic int core_length = 16 * clk_period;
    automatic int fabric_length = 4 * hclk_period;
    automatic int skew = $urandom_range(0, 30000) - 10000;
    wait_idle();
    // back to back, or with idle cycles that let the acknowledge fall before the next address phase
    for (int n = 0; n < 40; n++) begin
      automatic operation_t operation = random_operation(1'b1);
      operation.idle = (offset / 625) % 2 == 1 ? $urandom_range(0, 8) : 0;
      operations.push_back(operation);
    end
    @(posedge hclk);
    #(offset);
    if (kind == 0) begin
      core_reset(core_length);
    end else if (kind == 1) begin
      fabric_reset(fabric_length);
    end else begin
      fork
        begin
          #(skew > 0 ? skew : 0);
          core_reset(core_length);
        end
        begin
          #(skew < 0 ? -skew : 0);
          fabric_reset(fabric_length);
        end
      join
    end
    wait_idle();
    read_back_all();
    finish_scenario($sformatf("reset kind %0d offset %0d", kind, offset), failures_at_start);
  endtask

  // A single transfer taken about k fabric cycles after a reset is released.
  task automatic run_release(int kind, int cycles);
    automatic int failures_at_start = failures;
    automatic int length = kind == 0 ? 16 * clk_period : 4 * hclk_period;
    wait_idle();
    @(posedge hclk);
    #($urandom_range(1, hclk_period - 1));
    fork
      begin
        if (kind == 0) begin
          core_reset(length);
        end else begin
          fabric_reset(length);
        end
      end
      begin
        #(length + cycles * hclk_period - 3 * hclk_period / 2);
        operations.push_back(random_operation(1'b1));
      end
    join
    wait_idle();
    read_back_all();
    finish_scenario($sformatf("release kind %0d cycle %0d", kind, cycles), failures_at_start);
  endtask

  initial begin
    // both resets at their minimum from the random power-up state
    #1;
    fork
      core_reset(16 * clk_period + $urandom_range(0, 5000));
      fabric_reset(4 * hclk_period + $urandom_range(0, 5000));
    join
    repeat (4) @(posedge hclk);
    checking = 1'b1;

    run_registers();
    run_random("ratio 2:1", 2500, 1250, 400);
    run_random("ratio 2.03:1", 2537, 1250, 200);
    run_random("ratio 1.9:1", 2400, 1263, 200);
    run_random("core slower", 2500, 3170, 200);
    run_random("fabric faster", 1000, 1250, 200);
    hclk_period = 2500;
    clk_period = 1250;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 30000; offset += 625) begin
        run_reset(kind, offset + $urandom_range(0, 624));
      end
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int cycles = -1; cycles < 12; cycles++) begin
        run_release(kind, cycles);
      end
    end

    wait (common_done);
    scenarios++;
    failures += common_failures;
    if (common_failures != 0) begin
      scenario_failures++;
    end

    $display("transfers %0d, OKAY %0d, ERROR %0d, core accesses %0d, checks %0d, longest wait %0d cycles",
             transfers.size(), okay_count, error_count, access_count, checks, max_wait);
    $display("host: %0d passed, %0d failed", scenarios - scenario_failures, scenario_failures);
    if (failures != 0) begin
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

endmodule
