  // STREAM PLAYER
  // The sentinel bit above each line marks the end of what $readmemh filled.
  localparam int STIM_LINES = 1 << 20;
  localparam int EXPECT_LINES = 1 << 19;
  localparam int WAIT_STATE_CYCLES = 50_000;

  localparam logic [7:0] OP_CYCLE            = 8'h01;
  localparam logic [7:0] OP_IDLE             = 8'h02;
  localparam logic [7:0] OP_WRITE            = 8'h03;
  localparam logic [7:0] OP_READ             = 8'h04;
  localparam logic [7:0] OP_WAIT_STATE       = 8'h05;
  localparam logic [7:0] OP_CORE_RESET       = 8'h06;
  localparam logic [7:0] OP_FABRIC_RESET     = 8'h07;
  localparam logic [7:0] OP_ERR_ACCESS       = 8'h08;
  localparam logic [7:0] OP_WRITE_ASYNC      = 8'h09;
  localparam logic [7:0] OP_CORE_RESET_ASYNC = 8'h0A;
  localparam logic [7:0] OP_TOLERANCE        = 8'h0B;
  localparam logic [7:0] OP_END              = 8'hFF;

  logic [128:0] stim_lines [STIM_LINES];
  logic [64:0]  expect_lines [EXPECT_LINES];
  int           stim_count;
  int           expect_count;
  int           expect_next;
  int           tolerance;
  int           async_writes[$];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string stim_path = {"tests/cases/", name, ".stim"};
    string expect_path = {"tests/cases/", name, ".exp"};

    foreach (stim_lines[i]) stim_lines[i] = {1'b1, 128'b0};
    foreach (expect_lines[i]) expect_lines[i] = {1'b1, 64'b0};
    if (!file_exists(stim_path) || !file_exists(expect_path)) begin
      fail($sformatf("case %0s: %0s or %0s missing", name, stim_path, expect_path));
      finish_run();
    end
    $readmemh(stim_path, stim_lines);
    $readmemh(expect_path, expect_lines);

    stim_count = 0;
    while (stim_count < STIM_LINES && !stim_lines[stim_count][128]) stim_count++;
    expect_count = 0;
    while (expect_count < EXPECT_LINES && !expect_lines[expect_count][64]) expect_count++;
    if (stim_count == STIM_LINES || expect_count == EXPECT_LINES) begin
      fail($sformatf("case %0s fills the player's arrays of %0d and %0d lines", name, STIM_LINES, EXPECT_LINES));
    end
    $display("%0s: %0d commands, %0d drain responses expected", name, stim_count, expect_count);
  endtask

  task automatic finish_async_writes();
    int id;
    while (async_writes.size() > 0) begin
      id = async_writes.pop_front();
      ahb_wait(id);
    end
  endtask

  // Blocking register commands leave the clk-side inputs idle and come back at a clk falling edge.
  task automatic stream_register_command(input logic [127:0] line, input int line_number);
    int id;
    int errors = error_count;
    longint started = cycle;

    drive_core_idle();
    finish_async_writes();
    forever begin
      case (line[127:120])
        OP_WRITE: id = ahb_request(1'b1, line[63:32], line[31:0]);
        OP_READ: id = ahb_request(1'b0, line[63:32], line[31:0], AHB_OKAY, line[95:64]);
        OP_ERR_ACCESS: id = ahb_request(line[64], line[63:32], line[31:0], AHB_ERROR, '0, 0, line[69:67]);
        default: id = ahb_request(1'b0, REG_STATUS, '0);
      endcase
      ahb_wait(id);
      if (line[127:120] != OP_WAIT_STATE || ahb_rdata[id % AHB_SLOTS][2:0] == line[2:0]) break;
      if (cycle - started > WAIT_STATE_CYCLES) begin
        fail($sformatf("line %0d: STATUS.state stayed %0d, waiting for %0d", line_number + 1,
                       ahb_rdata[id % AHB_SLOTS][2:0], line[2:0]));
        break;
      end
    end
    if (error_count > errors) $display("  at line %0d of the stream", line_number + 1);
    @(negedge clk);
  endtask

  task automatic play_stream(input string name);
    logic [127:0] line;
    logic [63:0] expected;

    load_case(name);
    wait (power_up_done);
    expect_next = 0;
    tolerance = 0;
    @(negedge clk);

    for (int line_number = 0; line_number < stim_count; line_number++) begin
      line = stim_lines[line_number][127:0];
      case (line[127:120])
        OP_CYCLE: begin
          rc_data <= line[63:0];
          det_dec_data <= line[99:64];
          rc_valid <= line[100];
          rc_seg_start <= line[101];
          det_dec_valid <= line[102];
          det_drain_req <= line[103];
          if (line[103]) begin
            if (expect_next >= expect_count) begin
              fail($sformatf("line %0d: drain request beyond the %0d lines of %0s.exp", line_number + 1,
                             expect_count, name));
              expected = '0;
            end else begin
              expected = expect_lines[expect_next][63:0];
            end
            expect_next++;
            drain_expect_data <= expected[31:0];
            drain_expect_reference <= expected[63:32];
            drain_expect_tolerance <= tolerance;
            drain_expect_from_stream <= 1'b1;
          end
          @(negedge clk);
        end
        OP_IDLE: begin
          drive_core_idle();
          repeat (line[31:0]) @(negedge clk);
        end
        OP_WRITE, OP_READ, OP_WAIT_STATE, OP_ERR_ACCESS: begin
          stream_register_command(line, line_number);
        end
        OP_CORE_RESET: begin
          drive_core_idle();
          core_reset(int'(line[31:0]));
        end
        OP_FABRIC_RESET: begin
          drive_core_idle();
          fabric_reset(int'(line[31:0]));
          @(negedge clk);
        end
        OP_WRITE_ASYNC: begin
          async_writes.push_back(ahb_submit(ahb_transfer_item(1'b1, line[63:32], line[31:0], 3'b010)));
        end
        OP_CORE_RESET_ASYNC: begin
          fork
            automatic int length = int'(line[31:0]);
            core_reset(length);
          join_none
        end
        OP_TOLERANCE: begin
          tolerance = int'(line[7:0]);
        end
        OP_END: begin
          drive_core_idle();
          finish_async_writes();
          wait_drains_done();
          if (drain_q.size() > 0) begin
            fail($sformatf("%0d drain responses still missing at the end", drain_q.size()));
          end
          if (expect_next != expect_count) begin
            fail($sformatf("the stream made %0d drain requests, %0s.exp has %0d lines", expect_next, name,
                           expect_count));
          end
          return;
        end
        default: begin
          fail($sformatf("line %0d: unknown command %02h", line_number + 1, line[127:120]));
          return;
        end
      endcase
    end
    fail($sformatf("%0s.stim has no END command", name));
  endtask
