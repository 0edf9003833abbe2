module rcb_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IMAGE_WORDS = 24576;
  localparam int CONFIG_AT = 'h10;
  localparam int RECORD_AT = 'h100;
  localparam int COMMAND_AT = 'h200;
  localparam int PASS_AT = 'h400;
  localparam int DATA_AT = 'h800;
  localparam int PLACES = 2310;                   // 231 sum words of ten fields
  localparam int HISTORY = 8;

  localparam int OP_SEND = 1;
  localparam int OP_WAIT_IDLE = 2;
  localparam int OP_CLEAR = 3;
  localparam int OP_CONFIG = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_ABORT = 6;
  localparam int OP_RESET = 7;
  localparam int OP_LATENCY = 8;
  localparam int OP_WAIT = 9;

  localparam int FILL_BEAT = 0;
  localparam int DEC_REQUEST = 1;
  localparam int COV_WRITE = 2;
  localparam int WEIGHT_WRITE = 3;
  localparam int SEED_READ = 4;
  localparam int DROP_MEET = 5;                   // the drop that meets a weight write's answer

  // CLOCK
  real period_ns;
  logic clk = 1'b0;
  bit clock_on = 1'b0;

  initial begin
    real high_ns;
    wait (clock_on);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // DUT
  logic        rst_n = 1'b0;
  logic [7:0]  cfg_tap0 = '0;
  logic [7:0]  cfg_tap1 = '0;
  logic [7:0]  cfg_tap2 = '0;
  logic [3:0]  cfg_leak = 4'd6;
  logic [15:0] cfg_vref = '0;
  logic [31:0] cfg_det_floor = '0;
  logic [20:0] cfg_cov11 = '0;
  logic [20:0] cfg_cov22 = '0;
  logic [21:0] cfg_cov12 = '0;
  logic        abort = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_first = 1'b0;
  logic [6:0]  wr_seg = '0;
  logic [63:0] wr_data = '0;
  logic        wr_drop = 1'b0;
  logic        dec_rvalid = 1'b0;
  logic [35:0] dec_rdata = '0;
  logic        rec_rvalid = 1'b0;
  logic [63:0] rec_rdata = '0;
  logic        drn_valid = 1'b0;
  logic [7:0]  drn_addr = '0;
  logic [3:0]  drn_field = '0;
  logic        seg_done;
  logic        idle;
  logic        dec_req;
  logic [10:0] dec_addr;
  logic        rec_req;
  logic        rec_we;
  logic [7:0]  rec_addr;
  logic [63:0] rec_wdata;
  logic [47:0] drn_data;
  logic        sat_event;
  logic        floor_event;
  logic [3:0]  scan_out;

  rcb_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'b0000),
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

  // RUN CONTROL
  string case_name;
  int watchdog_cycles = 200000;
  int error_count = 0;
  int cycle = 0;                                  // current clock period, counted at falling edges
  int check_from = 1 << 30;                       // outputs are judged from this cycle on
  int trace_from = 1 << 30;                       // cycles printed with +trace_from and +trace_to
  int trace_to = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %0s cycle %0d: %0s", case_name, cycle, message);
    end
    if (error_count == 20) begin
      $display("BENCH FAIL: stopped after 20 errors");
      $error("bank bench failed");
      $finish;
    end
  endfunction

  // CASE DATA
  logic [63:0] image [IMAGE_WORDS];
  logic [35:0] dec_mem [2048];
  logic [63:0] rec_mem [256];

  function automatic logic [63:0] pass_word(input int pass, input int index);
    return image[PASS_AT + 4 * pass + index];
  endfunction

  function automatic int pass_segment(input int pass);
    return int'(pass_word(pass, 0) & 64'h7f);
  endfunction

  function automatic logic signed [9:0] pass_value(input int pass, input int position);
    logic [63:0] packed_values;
    packed_values = image[DATA_AT + 256 * pass + 128 + position / 4];
    return packed_values[16 * (position % 4) +: 10];
  endfunction

  // SUM IMAGE
  // A place is known once a first read has written it. Places of a segment cut by an abort or a reset
  // may hold the old or the new sum, so both stay allowed until a drain settles them.
  logic [11:0] sum_value [4][PLACES];
  logic [11:0] sum_other [4][PLACES];
  bit sum_known [4][PLACES];
  bit sum_either [4][PLACES];

  function automatic int place_of(input int segment, input int position);
    return 128 * (segment / 4) + position / 4;
  endfunction

  function automatic logic [11:0] add_sum(input logic [11:0] total, input logic signed [9:0] value,
                                          output bit clipped);
    int result;
    result = int'($signed(total)) + int'(value);
    clipped = (result > 2047) || (result < -2048);
    if (result > 2047) result = 2047;
    if (result < -2048) result = -2048;
    return 12'(result);
  endfunction

  // Returns the beats with a clipped sum, or -1 when the old sums are not all known.
  function automatic int apply_pass(input int pass, input bit first);
    int segment;
    int clipped_beats;
    bit unknown;
    segment = pass_segment(pass);
    clipped_beats = 0;
    unknown = 1'b0;
    for (int beat = 0; beat < 128; beat++) begin
      bit beat_clipped;
      beat_clipped = 1'b0;
      for (int macro = 0; macro < 4; macro++) begin
        int place;
        logic signed [9:0] value;
        bit clipped;
        place = place_of(segment, 4 * beat + macro);
        value = pass_value(pass, 4 * beat + macro);
        if (first) begin
          sum_value[macro][place] = 12'(value);
          sum_known[macro][place] = 1'b1;
          sum_either[macro][place] = 1'b0;
        end else if (sum_known[macro][place] && !sum_either[macro][place]) begin
          sum_value[macro][place] = add_sum(sum_value[macro][place], value, clipped);
          beat_clipped |= clipped;
        end else begin
          sum_known[macro][place] = 1'b0;
          sum_either[macro][place] = 1'b0;
          unknown = 1'b1;
        end
      end
      clipped_beats += int'(beat_clipped);
    end
    return unknown ? -1 : clipped_beats;
  endfunction

  function automatic void cut_pass(input int pass, input bit first);
    int segment;
    segment = pass_segment(pass);
    for (int position = 0; position < 512; position++) begin
      int place;
      int macro;
      bit clipped;
      logic [11:0] changed;
      macro = position % 4;
      place = place_of(segment, position);
      if (sum_known[macro][place] && !sum_either[macro][place]) begin
        changed = first ? 12'(pass_value(pass, position))
                        : add_sum(sum_value[macro][place], pass_value(pass, position), clipped);
        sum_other[macro][place] = changed;
        sum_either[macro][place] = (changed != sum_value[macro][place]);
      end else begin
        sum_known[macro][place] = 1'b0;
        sum_either[macro][place] = 1'b0;
      end
    end
  endfunction

  // SEGMENTS IN THE BANK
  // Passes in arrival order, from wr_first to their weight record write.
  int queue_pass [$];
  bit queue_cov [$];
  bit queue_floor [$];
  int owed = 0;                                   // wr_first sent minus seg_done seen
  int last_dropped_segment = -1;

  // seg_done credits: a drop or an acknowledged weight write, each with its window
  int credit_ready [$];
  int credit_deadline [$];
  int credit_source [$];

  // ANSWER MODELS
  int dec_low = 3;
  int dec_high = 8;
  int rec_low = 3;
  int rec_high = 8;
  int dec_due [$];
  logic [10:0] dec_pending [$];
  int dec_last_due = 0;
  bit rec_busy = 1'b0;
  int rec_due = 0;
  bit rec_pending_we = 1'b0;
  logic [7:0] rec_pending_addr = '0;
  logic [63:0] rec_pending_data = '0;
  bit rec_pending_orphan = 1'b0;
  bit rec_pending_weight = 1'b0;

  // EVENTS AND BREAKS
  int sat_count = 0;
  int abort_cycle = -1000;
  bit after_abort = 1'b0;                         // from an abort to the next wr_first
  int reset_start = 0;
  int reset_left = 0;
  bit in_reset = 1'b1;
  bit cut = 1'b0;                                 // the segment being sent was cut short
  bit sending = 1'b0;
  int sending_pass = 0;
  int trigger_kind = -1;
  int trigger_delay = 0;
  bit trigger_reset = 1'b0;
  int trigger_length = 16;
  bit trigger_leftover = 1'b0;
  bit trigger_drop_after = 1'b0;
  int fire_cycle = -1;
  bit collide_armed = 1'b0;
  int collide_cycle = -1;
  int held_cycle = -1000;                         // last cycle in which a segment was held
  int first_cycle = -1000;                        // last wr_first

  // IDLE HISTORY
  bit busy_history [HISTORY];
  bit held_now = 1'b0;
  bit dec_busy_now = 1'b0;
  bit rec_busy_now = 1'b0;

  // DRAIN
  int drain_due [$];
  int drain_place [$];
  bit drain_hold = 1'b0;
  logic [47:0] drain_last = '0;
  int drains_checked = 0;
  int passes_checked = 0;
  int floors_seen = 0;
  int sats_seen = 0;

  function automatic bit event_window();
    return cycle >= check_from && !in_reset;
  endfunction

  // BREAK BOOKKEEPING
  int cov_cycle = -1000;                          // last covariance and weight record writes
  int weight_cycle = -1000;
  int breaks = 0;

  function automatic void report_break(input string kind);
    breaks++;
    $display("%0s at cycle %0d: %0d segments held, %0d cycles after a covariance write, %0d after a weight write",
             kind, cycle, queue_pass.size(), cycle - cov_cycle, cycle - weight_cycle);
  endfunction

  function automatic void drop_passes();
    while (queue_pass.size() > 0) begin
      int pass;
      int segment;
      pass = queue_pass.pop_front();
      void'(queue_cov.pop_front());
      void'(queue_floor.pop_front());
      segment = pass_segment(pass);
      cut_pass(pass, rec_mem[2 * segment + 1][41:26] == 16'd0);
    end
    if (sending) begin
      cut = 1'b1;
    end
  endfunction

  function automatic void take_abort();
    report_break("abort");
    abort_cycle = cycle;
    after_abort = 1'b1;
    owed = 0;
    drop_passes();
    // credits from events in this cycle or later are not owed any more
    for (int index = credit_source.size() - 1; index >= 0; index--) begin
      if (credit_source[index] >= cycle) begin
        credit_ready.delete(index);
        credit_deadline.delete(index);
        credit_source.delete(index);
      end else begin
        credit_deadline[index] = -1;
      end
    end
    if (rec_busy) begin
      rec_pending_orphan = 1'b1;
    end
  endfunction

  function automatic void take_reset();
    report_break("reset");
    reset_start = cycle;
    in_reset = 1'b1;
    after_abort = 1'b0;
    owed = 0;
    drop_passes();
    credit_ready.delete();
    credit_deadline.delete();
    credit_source.delete();
    dec_due.delete();
    dec_pending.delete();
    rec_busy = 1'b0;
    sat_count = 0;
    collide_armed = 1'b0;
  endfunction

  // TRIGGER
  function automatic void arm_fire(input int kind);
    if (trigger_kind == kind && fire_cycle < 0) begin
      fire_cycle = cycle + trigger_delay;
      trigger_kind = -1;
    end
  endfunction

  function automatic void fire();
    if (trigger_reset) begin
      rst_n = 1'b0;
      reset_left = trigger_length;
    end else begin
      abort = 1'b1;
    end
    fire_cycle = -1;
  endfunction

  // OUTPUT CHECKS, ANSWERS AND TRIGGERS OF ONE CYCLE
  function automatic void observe();
    bit judge;
    int finished;
    judge = event_window();

    abort = 1'b0;
    wr_valid = 1'b0;
    wr_first = 1'($urandom);
    wr_seg = 7'($urandom);
    wr_data = {$urandom, $urandom};
    wr_drop = 1'b0;
    drn_valid = 1'b0;
    drn_addr = 8'($urandom);
    drn_field = 4'($urandom);
    // A segment leaves the bank when its drop or last record write is taken; its seg_done may
    // come a cycle later than usual when it meets another one.
    finished = 0;
    foreach (credit_ready[index]) begin
      finished += int'(credit_ready[index] <= cycle);
    end
    held_now = (owed > finished);

    // reset sequence
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        check_from = cycle + 4;
      end
    end
    if (in_reset && rst_n && cycle >= check_from) begin
      in_reset = 1'b0;
    end

    // Once a reset has acted the bank must stay quiet until it gets a segment.
    if (!judge && cycle >= reset_start + 2 && cycle < check_from) begin
      if (seg_done || dec_req || rec_req || sat_event || floor_event || !idle) begin
        fail($sformatf("output active %0d cycles into or after a reset", cycle - reset_start));
      end
    end

    // seg_done
    if (judge && seg_done) begin
      int found;
      found = -1;
      for (int index = 0; index < credit_ready.size(); index++) begin
        if (credit_ready[index] <= cycle) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail("seg_done with no segment dropped or finished behind it");
      end else begin
        credit_ready.delete(found);
        credit_deadline.delete(found);
        credit_source.delete(found);
        if (owed > 0) owed--;
      end
    end
    if (cycle == abort_cycle + 2) begin
      for (int index = credit_deadline.size() - 1; index >= 0; index--) begin
        if (credit_deadline[index] < 0) begin
          credit_ready.delete(index);
          credit_deadline.delete(index);
          credit_source.delete(index);
        end
      end
    end
    if (judge) begin
      for (int index = 0; index < credit_deadline.size(); index++) begin
        if (credit_deadline[index] >= 0 && credit_deadline[index] < cycle) begin
          fail($sformatf("no seg_done for the drop or record write of cycle %0d", credit_source[index]));
          credit_ready.delete(index);
          credit_deadline.delete(index);
          credit_source.delete(index);
          if (owed > 0) owed--;
          break;
        end
      end
    end

    // events
    if (judge && floor_event && cycle > abort_cycle + 2) begin
      int found;
      found = -1;
      floors_seen++;
      for (int index = 0; index < queue_pass.size(); index++) begin
        if (pass_word(queue_pass[index], 0)[17] && !queue_floor[index]) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail("floor_event for no segment at the floor");
      end else begin
        queue_floor[found] = 1'b1;
      end
    end
    if (judge && sat_event) begin
      sats_seen++;
      if (cycle > abort_cycle + 2) begin
        sat_count++;
      end
    end
    if (cycle == abort_cycle + 2) begin
      sat_count = 0;
    end

    // decision requests
    if (judge && dec_req) begin
      int due;
      if (dec_due.size() >= 2) begin
        fail("a third decision request outstanding");
      end
      if (after_abort && cycle >= abort_cycle + 2) begin
        fail($sformatf("decision request %0d cycles after the abort", cycle - abort_cycle));
      end
      if (cycle > held_cycle + 3) begin
        fail("decision request with no segment held");
      end
      due = cycle + int'($urandom_range(dec_high, dec_low));
      if (due <= dec_last_due) due = dec_last_due + 1;
      dec_last_due = due;
      dec_due.push_back(due);
      dec_pending.push_back(dec_addr);
      arm_fire(DEC_REQUEST);
    end
    dec_busy_now = (dec_due.size() > 0);
    dec_rvalid = 1'b0;
    dec_rdata = {$urandom, $urandom};
    if (dec_due.size() > 0 && dec_due[0] == cycle) begin
      dec_rvalid = 1'b1;
      dec_rdata = dec_mem[dec_pending[0]];
      void'(dec_due.pop_front());
      void'(dec_pending.pop_front());
    end

    // record requests
    if (judge && rec_req) begin
      if (rec_busy) begin
        fail("a second record request outstanding");
      end
      if (after_abort && cycle >= abort_cycle + 2) begin
        fail($sformatf("record request %0d cycles after the abort", cycle - abort_cycle));
      end
      if (cycle > held_cycle + 3) begin
        fail("record request with no segment held");
      end
      rec_busy = 1'b1;
      rec_due = cycle + int'($urandom_range(rec_high, rec_low));
      rec_pending_we = rec_we;
      rec_pending_addr = rec_addr;
      rec_pending_data = rec_wdata;
      rec_pending_orphan = after_abort;
      rec_pending_weight = rec_we & rec_addr[0];
      if (!rec_we) begin
        seed_read_check();
        arm_fire(SEED_READ);
      end else if (!rec_addr[0]) begin
        cov_cycle = cycle;
        cov_write_check();
        arm_fire(COV_WRITE);
      end else begin
        weight_cycle = cycle;
        weight_write_check();
        if (collide_armed) begin
          rec_due = cycle + int'($urandom_range(rec_high, 3));
          collide_cycle = rec_due;
          collide_armed = 1'b0;
        end
        arm_fire(WEIGHT_WRITE);
      end
    end
    rec_busy_now = rec_busy;
    rec_rvalid = 1'b0;
    rec_rdata = {$urandom, $urandom};
    if (rec_busy && rec_due == cycle) begin
      rec_rvalid = 1'b1;
      rec_busy = 1'b0;
      if (rec_pending_we) begin
        rec_mem[rec_pending_addr] = rec_pending_data;
        if (rec_pending_weight && !rec_pending_orphan) begin
          credit_ready.push_back(cycle + 1);
          credit_deadline.push_back(cycle + 3);
          credit_source.push_back(cycle);
        end
      end else begin
        rec_rdata = rec_mem[rec_pending_addr];
      end
    end

    // drain results
    if (drain_due.size() > 0 && drain_due[0] == cycle) begin
      int place;
      place = drain_place.pop_front();
      void'(drain_due.pop_front());
      for (int macro = 0; macro < 4; macro++) begin
        logic [11:0] got;
        got = drn_data[12 * macro +: 12];
        if (place < 2304 && sum_known[macro][place]) begin
          drains_checked++;
          if (got == sum_value[macro][place]) begin
            sum_either[macro][place] = 1'b0;
          end else if (sum_either[macro][place] && got == sum_other[macro][place]) begin
            sum_value[macro][place] = got;
            sum_either[macro][place] = 1'b0;
          end else begin
            fail($sformatf("drain word %0d field %0d macro %0d: %0d, expected %0d", place / 10, place % 10,
                           macro, $signed(got), $signed(sum_value[macro][place])));
          end
        end
      end
      drain_last = drn_data;
      drain_hold = 1'b1;
    end else if (drain_hold && drn_data != drain_last) begin
      fail("drn_data changed with no drain result due");
      drain_last = drn_data;
    end

    // trigger
    if (fire_cycle >= 0 && cycle >= fire_cycle && !in_reset) begin
      fire();
    end
  endfunction

  function automatic void seed_read_check();
    int segment;
    bit found;
    segment = int'(rec_addr[7:1]);
    found = (segment == last_dropped_segment);
    foreach (queue_pass[index]) begin
      found |= (pass_segment(queue_pass[index]) == segment);
    end
    if (!found) begin
      fail($sformatf("record read of word %0d for no segment held", rec_addr));
    end
  endfunction

  function automatic void cov_write_check();
    int index;
    index = -1;
    foreach (queue_pass[position]) begin
      if (!queue_cov[position]) begin
        index = position;
        break;
      end
    end
    if (index < 0) begin
      if (!after_abort) fail($sformatf("covariance write to word %0d for no segment", rec_addr));
      return;
    end
    queue_cov[index] = 1'b1;
    if (rec_addr != 8'(2 * pass_segment(queue_pass[index]))) begin
      fail($sformatf("covariance write to word %0d, expected %0d", rec_addr, 2 * pass_segment(queue_pass[index])));
    end else if (rec_wdata != pass_word(queue_pass[index], 1)) begin
      fail($sformatf("covariance record of segment %0d: %016x, expected %016x", pass_segment(queue_pass[index]),
                     rec_wdata, pass_word(queue_pass[index], 1)));
    end
  endfunction

  function automatic void weight_write_check();
    int pass;
    int segment;
    logic [15:0] weight_old;
    logic [15:0] weight_new;
    logic [63:0] expected;
    int clipped_beats;
    if (queue_pass.size() == 0) begin
      if (!after_abort) fail($sformatf("weight write to word %0d for no segment", rec_addr));
      return;
    end
    pass = queue_pass[0];
    segment = pass_segment(pass);
    if (!queue_cov[0]) begin
      fail($sformatf("weight write of segment %0d before its covariance write", segment));
    end
    if (pass_word(pass, 0)[17] && !queue_floor[0]) begin
      fail($sformatf("segment %0d at the floor without floor_event", segment));
    end
    weight_old = rec_mem[2 * segment + 1][41:26];
    weight_new = weight_old + 16'(signed'(pass_word(pass, 2)[12:0])) + 16'(signed'(pass_word(pass, 2)[25:13]));
    expected = {22'd0, weight_new, pass_word(pass, 2)[25:0]};
    if (rec_addr != 8'(2 * segment + 1)) begin
      fail($sformatf("weight write to word %0d, expected %0d", rec_addr, 2 * segment + 1));
    end else if (rec_wdata != expected) begin
      fail($sformatf("weight record of segment %0d: %016x, expected %016x", segment, rec_wdata, expected));
    end
    clipped_beats = apply_pass(pass, weight_old == 16'd0);
    if (clipped_beats >= 0 && clipped_beats != sat_count) begin
      fail($sformatf("segment %0d: %0d sat_event pulses, expected %0d", segment, sat_count, clipped_beats));
    end
    sat_count = 0;
    passes_checked++;
    void'(queue_pass.pop_front());
    void'(queue_cov.pop_front());
    void'(queue_floor.pop_front());
  endfunction

  // INPUTS OF ONE CYCLE
  function automatic void commit();
    bit busy;
    int idle_cycles;
    if (wr_valid && wr_first && !abort && rst_n) begin
      owed++;
      after_abort = 1'b0;
      queue_pass.push_back(sending_pass);
      queue_cov.push_back(1'b0);
      queue_floor.push_back(1'b0);
      held_now = 1'b1;
      first_cycle = cycle;
    end
    if (wr_drop && !after_abort && rst_n) begin
      credit_ready.push_back(cycle + 1);
      credit_deadline.push_back(cycle + 3);
      credit_source.push_back(cycle);
      if (queue_pass.size() > 0) begin
        last_dropped_segment = pass_segment(queue_pass[$]);
        void'(queue_pass.pop_back());
        void'(queue_cov.pop_back());
        void'(queue_floor.pop_back());
      end
    end
    if (abort) begin
      take_abort();
    end
    if (!rst_n && !in_reset) begin
      take_reset();
    end
    if (held_now) held_cycle = cycle;

    // idle may lag the state by three cycles
    busy = held_now | dec_busy_now | rec_busy_now;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("TRACE %0d idle=%b held=%b dec=%b rec=%b owed=%0d sd=%b wv=%b wf=%b drop=%b ab=%b rq=%b/%b rv=%b dq=%b dv=%b",
               cycle, idle, held_now, dec_busy_now, rec_busy_now, owed, seg_done, wr_valid, wr_first, wr_drop, abort,
               rec_req, rec_we, rec_rvalid, dec_req, dec_rvalid);
    end
    for (int index = HISTORY - 1; index > 0; index--) begin
      busy_history[index] = busy_history[index - 1];
    end
    busy_history[0] = busy;
    // the top ignores idle for four cycles after a wr_first or an abort
    if (event_window() && cycle >= check_from + 4 && cycle >= first_cycle + 4 && cycle >= abort_cycle + 4) begin
      bit any_busy;
      bit any_idle;
      any_busy = 1'b0;
      any_idle = 1'b0;
      for (int index = 0; index < 4; index++) begin
        any_busy |= busy_history[index];
        any_idle |= !busy_history[index];
      end
      if (idle && !any_idle) fail("idle high while a segment is held or a request is outstanding");
      if (!idle && !any_busy) fail("idle low with no segment held and no request outstanding");
    end
    if (after_abort && cycle == abort_cycle + 32 && !idle && event_window()) begin
      fail("idle not raised within 32 cycles of the abort");
    end
  endfunction

  task automatic step();
    commit();
    @(negedge clk);
    cycle++;
    observe();
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL: watchdog");
      $error("bank bench watchdog");
      $finish;
    end
  endtask

  // STIMULUS
  function automatic bit stopped();
    return cut || abort || !rst_n;
  endfunction

  task automatic gap_cycles(input int level);
    if (level > 0 && int'($urandom_range(15, 0)) < level) begin
      repeat (int'($urandom_range(4, 1))) begin
        step();
      end
    end
  endtask

  task automatic send(input logic [63:0] command);
    int pass;
    int beats;
    bit drop;
    bit collide;
    int level;
    int segment;
    int beat;
    pass = int'(command[15:0]);
    beats = int'(command[23:16]);
    drop = command[24];
    collide = command[25];
    level = int'(command[31:28]);
    segment = pass_segment(pass);

    // the bank holds two segments at most, and takes none before it is idle after a break
    while (owed >= 2 || in_reset || cycle < check_from || (after_abort && (!idle || cycle < abort_cycle + 4))) begin
      step();
    end

    sending = 1'b1;
    sending_pass = pass;
    cut = 1'b0;
    beat = 0;
    while (beat < beats) begin
      if (beat > 0) gap_cycles(level);
      if (trigger_kind == FILL_BEAT && beat == trigger_delay && fire_cycle < 0) begin
        trigger_kind = -1;
        fire();
      end
      if (stopped()) break;
      wr_valid = 1'b1;
      wr_first = (beat == 0);
      wr_seg = 7'(segment);
      wr_data = image[DATA_AT + 256 * pass + beat];
      step();
      beat++;
    end
    sending = 1'b0;

    if (beat < beats || cut) begin
      // after an abort: the rest of the cut segment as the top's pipeline may still send it
      if (!(abort || after_abort) || !rst_n || in_reset) return;
      if (trigger_leftover) begin
        while (beat < 128 && !in_reset) begin
          wr_valid = 1'b1;
          wr_first = 1'b0;
          wr_data = image[DATA_AT + 256 * pass + beat];
          step();
          beat++;
        end
      end
      if (trigger_drop_after && !in_reset) begin
        step();
        wr_drop = 1'b1;
        step();
      end
      return;
    end

    if (drop) begin
      if (collide) begin
        int waited;
        collide_cycle = -1;
        collide_armed = 1'b1;
        waited = 0;
        while ((collide_cycle < 0 || cycle < collide_cycle) && !stopped() && waited < 4000) begin
          step();
          waited++;
        end
        if (waited >= 4000) fail("no weight write to meet the drop");
        collide_armed = 1'b0;
        if (cycle != collide_cycle || stopped()) return;
        wr_drop = 1'b1;
        if (trigger_kind == DROP_MEET && fire_cycle < 0) begin
          trigger_kind = -1;
          fire();
        end
        step();
        return;
      end else begin
        step();
        gap_cycles(level);
      end
      if (!stopped()) begin
        wr_drop = 1'b1;
        step();
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (owed > 0 || credit_ready.size() > 0 || dec_due.size() > 0 || rec_busy || !idle || in_reset
           || cycle < check_from || cycle < abort_cycle + 4 || fire_cycle >= 0) begin
      step();
      waited++;
      if (waited == 6000) begin
        fail($sformatf("bank not idle after 6000 cycles, %0d segments without seg_done", owed));
        $display("BENCH FAIL: bank stuck");
        $error("bank bench stuck");
        $finish;
      end
    end
    if (trigger_kind >= 0) begin
      fail("a break was armed but its event never came");
      trigger_kind = -1;
    end
    after_abort = 1'b0;
    repeat (2) step();
  endtask

  task automatic drain(input int level);
    for (int place = 0; place < PLACES; place++) begin
      if (place > 0) gap_cycles(level);
      drn_valid = 1'b1;
      drn_addr = 8'(place / 10);
      drn_field = 4'(place % 10);
      drain_due.push_back(cycle + 3);
      drain_place.push_back(place);
      step();
    end
    repeat (6) step();
    drain_hold = 1'b0;
  endtask

  task automatic set_config(input int index);
    logic [63:0] word;
    word = image[CONFIG_AT + 4 * index];
    cfg_tap0 = word[7:0];
    cfg_tap1 = word[15:8];
    cfg_tap2 = word[23:16];
    cfg_leak = word[27:24];
    cfg_vref = word[47:32];
    cfg_det_floor = image[CONFIG_AT + 4 * index + 1][31:0];
    cfg_cov11 = image[CONFIG_AT + 4 * index + 2][20:0];
    cfg_cov22 = image[CONFIG_AT + 4 * index + 2][41:21];
    cfg_cov12 = image[CONFIG_AT + 4 * index + 3][21:0];
    step();
  endtask

  initial begin
    string path;
    int commands;
    int seed;

    if (!$value$plusargs("case=%s", case_name)) case_name = "lines";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 200000;
    path = {"tests/bank/", case_name, ".hex"};
    $readmemh(path, image);
    $readmemh("tests/bank/decisions.hex", dec_mem);
    commands = int'(image[0]);
    if (commands <= 0 || commands > 'h200) begin
      $display("BENCH FAIL: no commands in %0s", path);
      $error("bank bench has no case");
      $finish;
    end
    for (int address = 0; address < 256; address++) begin
      rec_mem[address] = image[RECORD_AT + address];
    end
    for (int macro = 0; macro < 4; macro++) begin
      for (int place = 0; place < PLACES; place++) begin
        sum_value[macro][place] = '0;
        sum_other[macro][place] = '0;
        sum_known[macro][place] = 1'b0;
        sum_either[macro][place] = 1'b0;
      end
    end
    for (int index = 0; index < HISTORY; index++) begin
      busy_history[index] = 1'b1;
    end
    $display("%0s: %0d commands, %0d segments, period %0.3f ns", case_name, commands, int'(image[1]), period_ns);

    // power-up reset
    clock_on = 1'b1;
    @(negedge clk);
    observe();
    rst_n = 1'b0;
    reset_left = 20;
    reset_start = cycle;

    for (int index = 0; index < commands; index++) begin
      logic [63:0] command;
      command = image[COMMAND_AT + index];
      case (int'(command[63:56]))
        OP_SEND: send(command);
        OP_WAIT_IDLE: wait_idle();
        OP_CLEAR: begin
          for (int segment = 0; segment < 128; segment++) begin
            rec_mem[2 * segment + 1] = '0;
          end
          step();
        end
        OP_CONFIG: set_config(int'(command[1:0]));
        OP_DRAIN: drain(int'(command[3:0]));
        OP_ABORT, OP_RESET: begin
          trigger_kind = int'(command[7:0]);
          trigger_delay = int'(command[23:8]);
          trigger_reset = (int'(command[63:56]) == OP_RESET);
          trigger_length = int'(command[39:32]);
          trigger_leftover = command[24];
          trigger_drop_after = command[25];
          fire_cycle = -1;
        end
        OP_LATENCY: begin
          dec_low = int'(command[7:0]);
          dec_high = int'(command[15:8]);
          rec_low = int'(command[23:16]);
          rec_high = int'(command[31:24]);
        end
        OP_WAIT: repeat (int'(command[15:0])) step();
        default: fail($sformatf("unknown command %016x", command));
      endcase
    end
    wait_idle();

    $display("%0s: %0d cycles, %0d segments checked, %0d sums drained, %0d floor and %0d sat pulses",
             case_name, cycle, passes_checked, drains_checked, floors_seen, sats_seen);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bank bench failed");
    end
    $finish;
  end

endmodule
