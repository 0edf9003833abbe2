  // EXPECTED AHB ANSWERS AROUND RESETS
  // For a transfer taken at hclk edge `taken` and ended at edge `ended`. The fabric side needs up to three
  // edges to see rst_n fall and answers ERROR from the fourth; transfers taken in the two edges after
  // rst_n rises get ERROR and those eight or more edges after get OKAY; in between either is allowed.
  // A transfer in flight when rst_n falls may end either way. The two edges after hresetn rises give ERROR.
  function automatic int expected_answer(input longint taken, input longint ended);
    int core = AHB_OKAY;
    int fabric = AHB_OKAY;
    longint after_fall;
    longint after_rise;
    int fall_margin;
    int rise_margin;

    for (int k = core_fall_h_q.size() - 1; k >= 0; k--) begin
      if (taken > core_fall_h_q[k]) begin
        after_fall = taken - core_fall_h_q[k];
        fall_margin = core_fall_ambiguous_q[k];
        rise_margin = core_rise_ambiguous_q[k];
        if (core_rise_h_q[k] == NEVER || taken <= core_rise_h_q[k]) begin
          core = after_fall >= 4 + fall_margin ? AHB_ERROR : AHB_ANY;
        end else begin
          after_rise = taken - core_rise_h_q[k];
          if (after_rise <= 2 - rise_margin) core = after_fall >= 4 + fall_margin ? AHB_ERROR : AHB_ANY;
          else if (after_rise >= 8 + rise_margin) core = AHB_OKAY;
          else core = AHB_ANY;
        end
        break;
      end
      if (ended > core_fall_h_q[k]) begin
        core = AHB_ANY;
        break;
      end
    end

    for (int k = fabric_rise_q.size() - 1; k >= 0; k--) begin
      if (fabric_rise_q[k] != NEVER && taken > fabric_rise_q[k] && taken <= fabric_rise_q[k] + 2) begin
        fabric = AHB_ERROR;
      end
      if (fabric_fall_q[k] < taken) break;
    end

    if (core == AHB_ERROR || fabric == AHB_ERROR) return AHB_ERROR;
    if (core == AHB_ANY) return AHB_ANY;
    return AHB_OKAY;
  endfunction

  function automatic void check_answer(input int id, input string what);
    int slot = id % AHB_SLOTS;
    int expected;
    if (ahb_resp[slot] == AHB_LOST) return;
    expected = expected_answer(ahb_taken_hcycle[slot], ahb_end_hcycle[slot]);
    if (expected != AHB_ANY && ahb_resp[slot] != expected) begin
      fail($sformatf("%0s taken at hclk edge %0d: %0s, expected %0s (rst_n last fell after edge %0d, rose after %0d)",
                     what, ahb_taken_hcycle[slot], resp_name(ahb_resp[slot]), resp_name(expected),
                     core_fall_h_q[core_fall_h_q.size() - 1], core_rise_h_q[core_rise_h_q.size() - 1]));
    end
  endfunction

  // Writes TARGET until a write that must get OKAY does, checking each answer; the ERROR ones must
  // leave no trace. TARGET is left at its reset value.
  task automatic probe_until_ready(input logic [31:0] tag);
    int id;
    int slot;
    logic [31:0] value;
    logic [31:0] last_okay = '0;
    bit ready = 1'b0;
    for (int p = 0; p < 64 && !ready; p++) begin
      value = tag | p;
      id = ahb_request(1'b1, REG_TARGET, value, AHB_ANY);
      ahb_wait(id);
      slot = id % AHB_SLOTS;
      check_answer(id, "probe write");
      if (ahb_resp[slot] == AHB_OKAY) begin
        last_okay = value;
        ready = expected_answer(ahb_taken_hcycle[slot], ahb_end_hcycle[slot]) == AHB_OKAY;
      end
    end
    if (!ready) fail("the register bus never came out of reset");
    reg_check(REG_TARGET, last_okay & 32'h00ff_ffff);
    reg_write(REG_TARGET, 32'h0);
  endtask

  // POWER-UP
  // Both resets are low from time 0 at their minimum lengths; the fabric side leaves first, and its
  // transfers get ERROR until the core is out of reset.
  bit power_up_done = 1'b0;
  bit ldpc_background = 1'b1;

  task automatic power_up_resets();
    fork
      begin
        while (last_fabric_rise() == NEVER) @(negedge hclk);
        probe_until_ready(32'h0077_0000);
        power_up_done = 1'b1;
      end
    join_none
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    core_release();
  endtask

  // background LDPC beats, valid half the time
  function automatic logic [287:0] random_beat(input int valid_percent);
    logic [287:0] beat;
    for (int i = 0; i < 9; i++) beat[32 * i +: 32] = $urandom();
    beat[256] = $urandom_range(0, 99) < valid_percent;
    return beat;
  endfunction

  always @(negedge clk) begin
    if (ldpc_background && cycle > CORE_RESET_CYCLES + 4) begin
      {ldpc_n_ctrl, ldpc_n_data} <= random_beat(50);
    end
  end

  // Inputs in one cycle `offset` cycles after rst_n rose: a drain, a segment start and a load. Call at the
  // falling edge where rst_n rises.
  task automatic first_cycle_inputs(input int offset);
    repeat (offset) @(negedge clk);
    drive_core_idle();
    drive_drain('0);
    rc_valid <= 1'b1;
    rc_seg_start <= 1'b1;
    rc_data <= {random_word(), random_word()};
    det_dec_valid <= 1'b1;
    det_dec_data <= {random_word(), random_word()};
    @(negedge clk);
    drive_core_idle();
  endtask

  task automatic check_reset_values();
    reg_script('{
      '{CHECK, REG_ID, ID_VALUE, ALL},
      '{CHECK, REG_CTRL, 32'h0, ALL},
      '{CHECK, REG_SEGMENTS, 32'd72, ALL},
      '{CHECK, REG_TARGET, 32'h0, ALL},
      '{CHECK, REG_LEAK, 32'd6, ALL},
      '{CHECK, REG_VREF, 32'd256, ALL},
      '{CHECK, REG_DET_FLOOR, 32'h0, ALL},
      '{CHECK, REG_COV_INIT11, 32'd2048, ALL},
      '{CHECK, REG_COV_INIT22, 32'd2048, ALL},
      '{CHECK, REG_COV_INIT12, 32'h0, ALL},
      '{CHECK, REG_STATUS, 32'h0000_0f00, 32'hff00_0fff},
      '{CHECK, REG_REC_ADDR, 32'h0, ALL},
      '{CHECK, REG_REC_DATA0, 32'h0, ALL},
      '{CHECK, REG_REC_DATA1, 32'h0, ALL}});
  endtask

  // BACKGROUND REGISTER TRAFFIC
  // STATUS reads that may meet any reset; each answer is checked against the reset records.
  bit polling = 1'b0;
  int polls = 0;

  task automatic poll_status();
    int id;
    while (polling) begin
      id = ahb_request(1'b0, REG_STATUS, '0, AHB_ANY);
      ahb_wait(id);
      check_answer(id, "STATUS poll");
      polls++;
    end
  endtask

  // LDPC RUN
  task automatic drive_ldpc(input logic [287:0] beat);
    {ldpc_n_ctrl, ldpc_n_data} <= beat;
  endtask

  task automatic test_ldpc();
    logic [287:0] beat;
    int checked;

    ldpc_background = 1'b0;
    wait (power_up_done);
    @(negedge clk);

    // random beats, valid half the time
    repeat (2000) begin
      drive_ldpc(random_beat(50));
      @(negedge clk);
    end

    // each bit alone high, then alone low, with valid set
    for (int b = 0; b < 288; b++) begin
      beat = '0;
      beat[b] = 1'b1;
      beat[256] = 1'b1;
      drive_ldpc(beat);
      @(negedge clk);
    end
    for (int b = 0; b < 288; b++) begin
      beat = '1;
      beat[b] = 1'b0;
      beat[256] = 1'b1;
      drive_ldpc(beat);
      @(negedge clk);
    end

    // a beat every cycle
    repeat (500) begin
      drive_ldpc(random_beat(100));
      @(negedge clk);
    end

    // core resets at the minimum length with beats going on through them
    for (int r = 0; r < 8; r++) begin
      repeat ($urandom_range(3, 40)) begin
        drive_ldpc(random_beat(r < 4 ? 100 : 50));
        @(negedge clk);
      end
      fork
        core_reset(CORE_RESET_CYCLES);
      join_none
      repeat (CORE_RESET_CYCLES + $urandom_range(0, 6)) begin
        drive_ldpc(random_beat(r < 4 ? 100 : 50));
        @(negedge clk);
      end
    end

    // single beats from the cycle where rst_n rises; valid stays low without beats
    repeat (20) begin
      drive_ldpc(random_beat(0));
      @(negedge clk);
    end
    core_reset(CORE_RESET_CYCLES);
    checked = ldpc_beats_checked;
    for (int i = 0; i < 4; i++) begin
      drive_ldpc(random_beat(100));
      @(negedge clk);
    end
    repeat (30) begin
      drive_ldpc(random_beat(0));
      @(negedge clk);
    end
    if (ldpc_beats_checked - checked != 2) begin
      fail($sformatf("%0d of the beats in the four cycles from the rise of rst_n came through, expected 2",
                     ldpc_beats_checked - checked));
    end

    // drain requests while idle, answered with zeros
    wait_ready_after_reset();
    repeat (16) begin
      drive_core_idle();
      drive_drain('0);
      @(negedge clk);
    end
    drive_core_idle();
    wait_drains_done();
    reg_check(REG_ERROR, 32'h0000_0004);
  endtask

  task automatic wait_ready_after_reset();
    while (hcycle <= core_rise_h_q[core_rise_h_q.size() - 1] + 8) @(negedge hclk);
    @(negedge clk);
  endtask

  // RESETS RUN
  task automatic test_resets();
    logic [31:0] data;

    // inputs in the second cycle after the power-up reset are ignored
    first_cycle_inputs(1);
    wait (power_up_done);
    reg_check(REG_ERROR, 32'h0);
    check_reset_values();
    fork
      begin
        polling = 1'b1;
        poll_status();
      end
    join_none

    // a sector of four segments, with refused drains and loads in the read window
    sector_start(4);
    load_decisions(1'b1);
    quiet_gap();
    send_read(1'b0, 1'b1, -1, 0);
    wait_state(3'd2, 1);
    combine_read();
    reg_check(REG_ERROR, 32'h0000_0200, 32'h0000_0339);
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_check(REG_ERROR, 32'h0);
    check_weight_records();
    drain_sector(1'b1);

    // core reset at its minimum length in mid-read; the read channel goes on sending
    quiet_gap();
    send_read(1'b0, 1'b1, 200, 1);
    wait_ready_after_reset();
    reg_check(REG_STATUS, 32'h0000_0f00, 32'h0000_0fff);
    reg_check(REG_ERROR, 32'h0000_0001, 32'h0000_0339);
    reg_write(REG_ERROR, 32'hffff_ffff);
    check_reset_values();
    check_weight_records();

    // a new sector: START cleared W, so the first read is written, not added
    sector_start(4);
    check_weight_records();
    load_decisions(1'b0);
    quiet_gap();
    send_read(1'b1, 1'b1, -1, 0);
    wait_state(3'd2, 1);
    combine_read();
    drain_sector(1'b1);
    check_weight_records();

    // fabric reset at its minimum length in mid-read; the core side finishes the read
    quiet_gap();
    send_read(1'b0, 1'b0, 200, 2);
    wait_state(3'd2, 2);
    combine_read();
    reg_check(REG_SEGMENTS, 32'd4);
    reg_check(REG_DET_FLOOR, 32'hffff_ffff);
    drain_sector(1'b0);

    // core reset while every bank is idle; inputs in the first cycle after it are refused
    @(negedge clk);
    core_reset(CORE_RESET_CYCLES);
    first_cycle_inputs(2);
    wait_ready_after_reset();
    wait_drains_done();
    reg_check(REG_ERROR, 32'h0000_0007);
    reg_write(REG_ERROR, 32'hffff_ffff);
    check_reset_values();

    // both resets in mid-read, then three reads of eight segments with gaps; segment 3 is short on
    // the first read and segment 5 on the third, and record reads meet the drains
    sector_start(8);
    load_decisions(1'b1);
    quiet_gap();
    send_read(1'b0, 1'b1, 700, 3);
    wait_ready_after_reset();
    reg_check(REG_STATUS, 32'h0000_0f00, 32'h0000_0fff);
    reg_write(REG_ERROR, 32'hffff_ffff);
    sector_start(8);
    load_decisions(1'b0);
    for (int read = 1; read <= 3; read++) begin
      short_segment = read == 1 ? 3 : read == 3 ? 5 : -1;
      quiet_gap();
      send_read(1'b1, 1'b1, -1, 0);
      wait_state(3'd2, read);
      combine_read();
      if (read != 2) begin
        fork
          begin
            record_reads = 1'b1;
            read_records_meanwhile();
          end
        join_none
        drain_sector(1'b1);
        record_reads = 1'b0;
        while (record_reader_busy) @(negedge clk);
      end
    end
    short_segment = -1;
    check_weight_records();
    reg_check(REG_ERROR, 32'h0000_0210, 32'h0000_0330);

    // every leak value once: a read and its records. The short leaks get 24 segments, because a slip in
    // a low bit of their loop reaches the record only now and then.
    for (int leak = 2; leak <= 10; leak++) begin
      forced_leak = leak;
      sector_start(leak <= 4 ? 24 : 4);
      load_decisions(1'b0);
      quiet_gap();
      send_read(1'b0, 1'b0, -1, 0);
      wait_state(3'd2, 1);
      combine_read();
      check_weight_records();
    end
    forced_leak = 0;

    // two reads with the noise at its clip of -511
    heavy_noise = 1'b1;
    sector_start(4);
    load_decisions(1'b0);
    for (int read = 1; read <= 2; read++) begin
      quiet_gap();
      send_read(1'b0, 1'b0, -1, 0);
      wait_state(3'd2, read);
      combine_read();
    end
    drain_sector(1'b0);
    check_weight_records();
    heavy_noise = 1'b0;

    polling = 1'b0;
    repeat (20) @(negedge hclk);
    if (polls < 100) fail($sformatf("only %0d background STATUS reads", polls));
  endtask

  // CROSSING RUN
  task automatic check_masks();
    reg_script('{
      '{SET, REG_TARGET, 32'hffff_ffff, ALL},
      '{CHECK, REG_TARGET, 32'h00ff_ffff, ALL},
      '{SET, REG_TARGET, 32'h5a3c_96a5, ALL},
      '{CHECK, REG_TARGET, 32'h003c_96a5, ALL},
      '{SET, REG_LEAK, 32'hffff_fff5, ALL},
      '{CHECK, REG_LEAK, 32'd5, ALL},
      '{SET, REG_LEAK, 32'd10, ALL},
      '{CHECK, REG_LEAK, 32'd10, ALL},
      '{SET, REG_LEAK, 32'd2, ALL},
      '{CHECK, REG_LEAK, 32'd2, ALL},
      '{SET, REG_VREF, 32'hffff_ffff, ALL},
      '{CHECK, REG_VREF, 32'h0000_ffff, ALL},
      '{SET, REG_VREF, 32'h0001_2345, ALL},
      '{CHECK, REG_VREF, 32'h0000_2345, ALL},
      '{SET, REG_DET_FLOOR, 32'hffff_ffff, ALL},
      '{CHECK, REG_DET_FLOOR, 32'hffff_ffff, ALL},
      '{SET, REG_DET_FLOOR, 32'h89ab_cdef, ALL},
      '{CHECK, REG_DET_FLOOR, 32'h89ab_cdef, ALL},
      '{SET, REG_COV_INIT11, 32'hffff_ffff, ALL},
      '{CHECK, REG_COV_INIT11, 32'h001f_ffff, ALL},
      '{SET, REG_COV_INIT22, 32'hffff_ffff, ALL},
      '{CHECK, REG_COV_INIT22, 32'h001f_ffff, ALL},
      '{SET, REG_COV_INIT12, 32'hffff_ffff, ALL},
      '{CHECK, REG_COV_INIT12, 32'h003f_ffff, ALL},
      '{SET, REG_COV_INIT11, 32'h0012_3456, ALL},
      '{CHECK, REG_COV_INIT11, 32'h0012_3456, ALL},
      '{SET, REG_COV_INIT22, 32'h000a_bcde, ALL},
      '{CHECK, REG_COV_INIT22, 32'h000a_bcde, ALL},
      '{SET, REG_COV_INIT12, 32'h0023_4567, ALL},
      '{CHECK, REG_COV_INIT12, 32'h0023_4567, ALL},
      '{SET, REG_SEGMENTS, 32'hffff_ff08, ALL},
      '{CHECK, REG_SEGMENTS, 32'd8, ALL},
      '{SET, REG_SEGMENTS, 32'd72, ALL},
      '{CHECK, REG_SEGMENTS, 32'd72, ALL},
      '{SET, REG_SEGMENTS, 32'd4, ALL},
      '{CHECK, REG_SEGMENTS, 32'd4, ALL},
      '{SET, REG_REC_ADDR, 32'hffff_ff05, ALL},
      '{CHECK, REG_REC_ADDR, 32'h0000_0005, ALL},
      '{SET, REG_CTRL, 32'hffff_fffe, ALL},
      '{CHECK, REG_CTRL, 32'h0, ALL},
      '{CHECK, REG_STATUS, 32'h0, 32'h0000_0007},
      '{CHECK, REG_ERROR, 32'h0, ALL},

      // illegal configuration values are ignored and set CONFIG, which clears only on a 1
      '{SET, REG_SEGMENTS, 32'd0, ALL},
      '{SET, REG_SEGMENTS, 32'd2, ALL},
      '{SET, REG_SEGMENTS, 32'd5, ALL},
      '{SET, REG_SEGMENTS, 32'd73, ALL},
      '{SET, REG_SEGMENTS, 32'd76, ALL},
      '{SET, REG_SEGMENTS, 32'd127, ALL},
      '{CHECK, REG_SEGMENTS, 32'd4, ALL},
      '{CHECK, REG_ERROR, 32'h0000_0020, ALL},
      '{SET, REG_ERROR, 32'hffff_ffdf, ALL},
      '{CHECK, REG_ERROR, 32'h0000_0020, ALL},
      '{SET, REG_ERROR, 32'h0000_0020, ALL},
      '{CHECK, REG_ERROR, 32'h0, ALL},
      '{SET, REG_LEAK, 32'd0, ALL},
      '{SET, REG_LEAK, 32'd1, ALL},
      '{SET, REG_LEAK, 32'd11, ALL},
      '{SET, REG_LEAK, 32'd15, ALL},
      '{CHECK, REG_LEAK, 32'd2, ALL},
      '{CHECK, REG_ERROR, 32'h0000_0020, ALL},
      '{SET, REG_ERROR, 32'h0000_0020, ALL},
      '{CHECK, REG_ERROR, 32'h0, ALL},

      // read-only registers ignore writes
      '{SET, REG_ID, 32'h0, ALL},
      '{CHECK, REG_ID, ID_VALUE, ALL},
      '{SET, REG_STATUS, 32'hffff_ffff, ALL},
      '{CHECK, REG_STATUS, 32'h0000_0f00, 32'hff00_0fff}});
  endtask

  task automatic check_protocol();
    int id;
    ahb_item_t item;
    ahb_item_t refused[$];

    reg_write(REG_TARGET, 32'h0000_abcd);

    // sizes other than word, unaligned addresses and offsets above 0x038 get ERROR and do nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      refused.push_back(ahb_transfer_item(1'b1, REG_TARGET, 32'h0011_1111, 3'(size)));
      refused.push_back(ahb_transfer_item(1'b0, REG_TARGET, '0, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      refused.push_back(ahb_transfer_item(1'b1, REG_TARGET + offset, 32'h0022_2222, 3'b010));
      refused.push_back(ahb_transfer_item(1'b0, REG_ID + offset, '0, 3'b010));
    end
    refused.push_back(ahb_transfer_item(1'b1, 32'h03c, 32'h0033_3333, 3'b010));
    refused.push_back(ahb_transfer_item(1'b0, 32'h040, '0, 3'b010));
    refused.push_back(ahb_transfer_item(1'b1, 32'h7fc, 32'h0033_3333, 3'b010));
    refused.push_back(ahb_transfer_item(1'b0, 32'hffc, '0, 3'b010));
    foreach (refused[i]) begin
      refused[i].expect_resp = AHB_ERROR;
      ahb_wait(ahb_submit(refused[i]));
    end
    reg_check(REG_TARGET, 32'h0000_abcd);

    // only haddr[11:2] is decoded
    reg_write(32'h8000_100c, 32'h0044_4444);
    reg_check(REG_TARGET, 32'h0044_4444);
    reg_check(32'hffff_f000, ID_VALUE);

    // IDLE, BUSY and unselected transfers get a zero-wait OKAY and do nothing; SEQ is taken
    item = ahb_transfer_item(1'b1, REG_TARGET, 32'h0055_5555, 3'b010);
    item.trans = 2'b00;
    id = ahb_submit(item);
    item.trans = 2'b01;
    id = ahb_submit(item);
    item.trans = 2'b10;
    item.sel = 1'b0;
    ahb_wait(ahb_submit(item));
    reg_check(REG_TARGET, 32'h0044_4444);
    item = ahb_transfer_item(1'b1, REG_TARGET, 32'h0066_6666, 3'b010);
    item.trans = 2'b11;
    ahb_wait(ahb_submit(item));
    reg_check(REG_TARGET, 32'h0066_6666);

    // another slave's wait states hold our address phase
    for (int waits = 0; waits < 4; waits++) begin
      item = ahb_transfer_item(1'b1, REG_TARGET, 32'h0077_7777, 3'b010);
      item.foreign = 1'b1;
      item.sel = 1'b0;
      item.foreign_waits = waits;
      id = ahb_submit(item);
      reg_write(REG_TARGET, 32'h0010_0000 | waits);
      reg_check(REG_TARGET, 32'h0010_0000 | waits);
    end

    // pipelined transfers, and transfers right behind an ERROR
    id = ahb_request(1'b1, REG_TARGET, 32'h0012_3456);
    id = ahb_request(1'b1, REG_VREF, 32'h0000_9876);
    id = ahb_request(1'b0, REG_TARGET, 32'h0012_3456, AHB_OKAY, 32'hffff_ffff);
    id = ahb_request(1'b0, REG_VREF, 32'h0000_9876, AHB_OKAY, 32'hffff_ffff);
    ahb_wait(ahb_request(1'b0, REG_ID, ID_VALUE, AHB_OKAY, 32'hffff_ffff));
    id = ahb_request(1'b1, REG_TARGET, 32'h0013_5790, AHB_ERROR, '0, 0, 3'b000);
    id = ahb_request(1'b1, REG_TARGET, 32'h0024_6802);
    ahb_wait(ahb_request(1'b0, REG_TARGET, 32'h0024_6802, AHB_OKAY, 32'hffff_ffff));
  endtask

  // An access started in every cycle of the handshake around each edge of rst_n: the transfer is placed
  // about 20 hclk cycles after a base, and rst_n falls `delay` clk cycles after the base for 16 cycles.
  task automatic sweep_core_reset(input bit write);
    int id;
    int slot;
    int resets;
    logic [31:0] value;
    logic [31:0] data;
    bit after_rise;
    int okays = 0;
    int errors = 0;

    for (int delay = 2; delay <= 62; delay++) begin
      reg_write(REG_LEAK, 32'd9);
      @(negedge clk);
      value = 32'h00a5_0000 | delay;
      id = ahb_request(write, write ? REG_TARGET : REG_LEAK, value, AHB_ANY, '0, hcycle + 20);
      slot = id % AHB_SLOTS;
      resets = core_fall_q.size();
      fork
        automatic int cycles = delay;
        begin
          repeat (cycles) @(negedge clk);
          core_reset(CORE_RESET_CYCLES);
        end
      join_none
      ahb_wait(id);
      while (core_fall_q.size() == resets || last_core_rise() == NEVER) @(negedge hclk);
      wait_ready_after_reset();

      check_answer(id, write ? "TARGET write" : "LEAK read");
      if (ahb_resp[slot] == AHB_OKAY) okays++;
      else errors++;
      after_rise = ahb_taken_hcycle[slot] > core_rise_h_q[core_rise_h_q.size() - 1];
      if (write) begin
        reg_read(REG_TARGET, data);
        if (data !== ((ahb_resp[slot] == AHB_OKAY && after_rise) ? value : 32'h0)) begin
          fail($sformatf("TARGET reads %08h after a write taken at edge %0d that got %0s (rst_n fell after %0d, rose after %0d)",
                         data, ahb_taken_hcycle[slot], resp_name(ahb_resp[slot]),
                         core_fall_h_q[core_fall_h_q.size() - 1], core_rise_h_q[core_rise_h_q.size() - 1]));
        end
      end else if (ahb_resp[slot] == AHB_OKAY && ahb_rdata[slot] !== (after_rise ? 32'd6 : 32'd9)) begin
        fail($sformatf("LEAK read taken at edge %0d returned %08h (rst_n fell after %0d, rose after %0d)",
                       ahb_taken_hcycle[slot], ahb_rdata[slot], core_fall_h_q[core_fall_h_q.size() - 1],
                       core_rise_h_q[core_rise_h_q.size() - 1]));
      end
    end
    $display("%0s sweep around rst_n: %0d OKAY, %0d ERROR", write ? "write" : "read", okays, errors);
  endtask

  // hresetn falls `delay` hclk cycles after a TARGET write enters its address phase. The master is reset
  // with the bus and drops the write, which must then be done once or not at all. Probes follow in the
  // first and second edge after the fabric reset and right behind them.
  task automatic sweep_fabric_reset();
    int id;
    int probe;
    int check;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    longint start;

    reg_write(REG_SEGMENTS, 32'd8);
    for (int delay = 1; delay <= 10; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        old_value = 32'h0011_0000 | (delay << 4) | parity;
        new_value = 32'h0022_0000 | (delay << 4) | parity;
        reg_write(REG_TARGET, old_value);
        @(negedge hclk);
        start = hcycle + 2;
        id = ahb_request(1'b1, REG_TARGET, new_value, AHB_ANY, '0, start);
        probe = ahb_request(1'b1, REG_TARGET, 32'h0033_0000, AHB_ANY, '0,
                            start + delay + FABRIC_RESET_CYCLES + parity);
        check = ahb_request(1'b0, REG_TARGET, '0, AHB_ANY);
        fabric_reset_at(start + delay, FABRIC_RESET_CYCLES);
        ahb_wait(check);
        check_answer(id, "TARGET write");
        check_answer(probe, "write right after a fabric reset");
        check_answer(check, "read after a fabric reset");
        data = ahb_rdata[check % AHB_SLOTS];
        if (ahb_resp[id % AHB_SLOTS] == AHB_ERROR) fail("write met by a fabric reset got ERROR");
        if (ahb_resp[check % AHB_SLOTS] == AHB_OKAY
            && !(data === new_value || (data === old_value && ahb_resp[id % AHB_SLOTS] == AHB_LOST))) begin
          fail($sformatf("TARGET reads %08h after a write of %08h met by a fabric reset (%0s)", data, new_value,
                         resp_name(ahb_resp[id % AHB_SLOTS])));
        end
      end
    end
    reg_check(REG_SEGMENTS, 32'd8);
  endtask

  // Both resets together; with `fabric_longer` the fabric side leaves last.
  task automatic both_resets(input bit fabric_longer);
    reg_write(REG_SEGMENTS, 32'd12);
    @(negedge clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      fabric_reset(fabric_longer ? 16 : FABRIC_RESET_CYCLES);
    join
    probe_until_ready(32'h0088_0000);
    reg_check(REG_SEGMENTS, 32'd72);
  endtask

  task automatic test_crossing();
    wait (power_up_done);
    check_reset_values();
    check_masks();
    check_protocol();
    sweep_core_reset(1'b1);
    sweep_core_reset(1'b0);
    sweep_fabric_reset();
    both_resets(1'b0);
    both_resets(1'b1);
    check_reset_values();

    // START clears record word 2s+1 of every segment; START again from the open window
    sector_start(4);
    check_weight_records();
    reg_write(REG_CTRL, 32'h1);
    wait_state(3'd2, 0);
    reg_check(REG_ERROR, 32'h0);
  endtask
