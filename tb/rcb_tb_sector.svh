  // FLOOR-WEIGHT SECTORS
  // With DET_FLOOR at its maximum and small taps and seeds, every segment's determinant stays below
  // 2^36, far under 64 x DET_FLOOR, so W1 = W2 = 1024 and v = y1 + y2 exactly. The bench then predicts
  // every sum, W and soft sample on its own, and the covariance records from the group update.
  localparam int MAX_POSITIONS = 36_864;

  int          predicted_sum [MAX_POSITIONS];
  int          predicted_weight [72];             // W of each segment, 10 fraction bits
  longint      predicted_cov [72][3];             // record word 2s: c11, c22, c12
  bit          predicted_cov_known [72] = '{default: 1'b0};
  logic [7:0]  read_sample1 [MAX_POSITIONS];
  logic [7:0]  read_sample2 [MAX_POSITIONS];
  logic [35:0] decision_memory [2048];
  int          load_pointer = 0;
  int          sector_segments = 0;
  int          sector_reads = 0;
  int          sector_leak = 6;
  int          sector_taps [3] = '{0, 0, 0};
  longint      sector_cov_init [3] = '{2048, 2048, 0};
  int          drain_index = 0;
  bit          heavy_noise = 1'b0;                // taps at -128 and reader 1 at -128: noise at its clip
  int          forced_leak = 0;                   // a LEAK value to use instead of a random one

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic int saturate(input int value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [31:0] predicted_drain(input int index);
    logic [31:0] word = '0;
    int segment = index / 128;
    int weight = predicted_weight[segment];
    int reciprocal;
    int sample;
    if (weight == 0) return '0;
    reciprocal = (1 << 24) / weight;
    if (reciprocal > 65535) reciprocal = 65535;
    for (int i = 0; i < 4; i++) begin
      sample = saturate((predicted_sum[4 * index + i] * reciprocal + 8192) >>> 14, -128, 127);
      word[8 * i +: 8] = sample[7:0];
    end
    return word;
  endfunction

  // Configure, start and wait for the open window. Taps within 16 and seeds below 2^16 keep the
  // determinant small.
  task automatic sector_start(input int segments);
    logic [7:0] taps [3];
    int cov12_limit;
    sector_leak = heavy_noise ? 10 : forced_leak != 0 ? forced_leak : $urandom_range(2, 10);
    for (int i = 0; i < 3; i++) begin
      sector_taps[i] = heavy_noise ? -128 : $urandom_range(0, 32) - 16;
      taps[i] = 8'(sector_taps[i]);
    end
    sector_cov_init[0] = $urandom_range(256, 65535);
    sector_cov_init[1] = $urandom_range(256, 65535);
    cov12_limit = int'(sector_cov_init[0] < sector_cov_init[1] ? sector_cov_init[0] : sector_cov_init[1]);
    sector_cov_init[2] = $urandom_range(0, 2 * cov12_limit) - cov12_limit;
    reg_script('{
      '{SET, REG_SEGMENTS, 32'(segments), ALL},
      '{SET, REG_TARGET, {8'd0, taps[2], taps[1], taps[0]}, ALL},
      '{SET, REG_LEAK, 32'(sector_leak), ALL},
      '{SET, REG_VREF, 32'($urandom_range(1, 65535)), ALL},
      '{SET, REG_DET_FLOOR, 32'hffff_ffff, ALL},
      '{SET, REG_COV_INIT11, 32'(sector_cov_init[0]), ALL},
      '{SET, REG_COV_INIT22, 32'(sector_cov_init[1]), ALL},
      '{SET, REG_COV_INIT12, 32'(sector_cov_init[2]) & 32'h003f_ffff, ALL},
      '{SET, REG_CTRL, 32'h1, ALL}});
    for (int s = 0; s < segments; s++) predicted_weight[s] = 0;
    sector_segments = segments;
    sector_reads = 0;
    drain_index = 0;
    load_pointer = 0;
    wait_state(3'd2, 0);
  endtask

  // A decision word with about one position in eight erased, loaded in the open window. With heavy
  // noise every decision is -1 and only positions 4 to 6 of every 16 are kept, so that one position in
  // 16 updates the covariance and the determinant stays small.
  task automatic drive_load();
    logic [35:0] word;
    for (int i = 0; i < 18; i++) begin
      int position = 18 * load_pointer + i;
      word[2 * i] = heavy_noise ? 1'b0 : 1'($urandom_range(0, 1));
      word[2 * i + 1] = heavy_noise ? !(position % 16 >= 4 && position % 16 <= 6) : $urandom_range(0, 7) == 0;
    end
    det_dec_valid <= 1'b1;
    det_dec_data <= word;
    if (load_pointer < decision_words(sector_segments)) begin
      decision_memory[load_pointer] = word;
      load_pointer++;
    end
  endtask

  task automatic wait_state(input logic [2:0] state, input int reads);
    logic [31:0] status;
    longint started = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == state && status[7:4] == reads[3:0]) break;
      if (cycle - started > 20_000) begin
        fail($sformatf("STATUS %08h, waiting for state %0d with %0d reads", status, state, reads));
        break;
      end
    end
  endtask

  function automatic int decision_words(input int segments);
    return (segments * 512 + 17) / 18;
  endfunction

  // The clk-side tasks below start at a clk falling edge of their own, because register tasks return
  // at an hclk edge.

  // Loads every decision word of the sector, with drains between them when `with_drains` is set.
  task automatic load_decisions(input bit with_drains);
    int words = decision_words(sector_segments);
    int loaded = 0;
    @(negedge clk);
    while (loaded < words) begin
      drive_core_idle();
      if ($urandom_range(0, 3) != 0) begin
        drive_load();
        loaded++;
      end
      if (with_drains && $urandom_range(0, 3) == 0) drain_next();
      @(negedge clk);
    end
    drive_core_idle();
  endtask

  // One drain request in the open window, answered from the prediction.
  task automatic drain_next();
    drive_drain(predicted_drain(drain_index));
    drain_index++;
    if (drain_index == sector_segments * 128) drain_index = 0;
  endtask

  // Drains the whole sector plus a few requests past the wrap.
  task automatic drain_sector(input bit with_gaps);
    int requests = sector_segments * 128 + 3;
    @(negedge clk);
    for (int r = 0; r < requests; r++) begin
      drive_core_idle();
      drain_next();
      if (with_gaps && $urandom_range(0, 7) == 0) drive_load();
      @(negedge clk);
      if (with_gaps && $urandom_range(0, 5) == 0) begin
        drive_core_idle();
        repeat ($urandom_range(1, 4)) @(negedge clk);
      end
    end
    drive_core_idle();
    wait_drains_done();
  endtask

  task automatic quiet_gap();
    @(negedge clk);
    drive_core_idle();
    repeat (260) @(negedge clk);
  endtask

  // Sends one read of random samples. Drain requests and loads in the read window are refused, so
  // they expect zeros. At beat `event_beat` the task starts `event_kind` (1 core reset, 2 fabric reset,
  // 3 both) and goes on sending, as the read channel would. Segment `short_segment` gets 100 beats
  // only, so the bank drops it.
  int short_segment = -1;

  task automatic send_read(input bit with_gaps, input bit with_refusals, input int event_beat,
                           input int event_kind);
    int beats = sector_segments * 128;
    @(negedge clk);
    for (int p = 0; p < beats * 4; p++) begin
      read_sample1[p] = heavy_noise && p % 16 == 6 ? 8'h80 : 8'($urandom_range(0, 255));
      read_sample2[p] = 8'($urandom_range(0, 255));
    end
    for (int b = 0; b < beats; b++) begin
      if (b / 128 == short_segment && b % 128 >= 100) continue;
      drive_core_idle();
      if (b == event_beat) begin
        if (event_kind != 2) begin
          for (int s = 0; s < sector_segments; s++) predicted_cov_known[s] = 1'b0;
        end
        fork
          automatic int kind = event_kind;
          begin
            if (kind == 1 || kind == 3) core_reset(CORE_RESET_CYCLES);
          end
          begin
            if (kind == 2 || kind == 3) fabric_reset(FABRIC_RESET_CYCLES);
          end
        join_none
      end
      rc_valid <= 1'b1;
      rc_seg_start <= (b % 128 == 0);
      for (int i = 0; i < 4; i++) begin
        rc_data[16 * i +: 8] <= read_sample1[4 * b + i];
        rc_data[16 * i + 8 +: 8] <= read_sample2[4 * b + i];
      end
      // Nothing meets the opening beat itself: the interface note gives no outcome for that cycle.
      if (with_refusals && b > 0 && $urandom_range(0, 15) == 0) drive_drain('0);
      if (with_refusals && b > 0 && $urandom_range(0, 31) == 0) begin
        det_dec_valid <= 1'b1;
        det_dec_data <= {random_word(), random_word()};
      end
      @(negedge clk);
      if (with_gaps && b % 128 != 127 && $urandom_range(0, 31) == 0) begin
        drive_core_idle();
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
    end
    drive_core_idle();
  endtask

  // PREDICTION
  function automatic bit erased(input int position);
    if (position < 0) return 1'b1;
    return decision_memory[position / 18][2 * (position % 18) + 1];
  endfunction

  function automatic int decision(input int position);
    return decision_memory[position / 18][2 * (position % 18)] ? 1 : -1;
  endfunction

  function automatic longint noise(input int position, input logic [7:0] sample);
    int target = sector_taps[0] * decision(position) + sector_taps[1] * decision(position - 1)
               + sector_taps[2] * decision(position - 2);
    int value = int'($signed(sample)) - target;
    return value < -511 ? -511 : value;
  endfunction

  // The estimate pass of segment s: groups of LANES positions from the segment's first, each adding
  // C - m (C >> L) + binom(m, 2) (C >> 2L) + Q to the loop register, which starts from the record or
  // COV_INIT shifted left by 5 and ends in the record shifted right by 5.
  function automatic void estimate_segment(input int s);
    longint loop_value [3];
    longint product [4][3];
    bit     valid [4];
    int     group_valid;
    int     after;
    longint q;
    for (int c = 0; c < 3; c++) loop_value[c] = (predicted_weight[s] == 0 ? sector_cov_init[c] : predicted_cov[s][c]) <<< 5;
    for (int group = 0; group < 512; group += LANES) begin
      group_valid = 0;
      for (int i = 0; i < LANES; i++) begin
        int p = 512 * s + group + i;
        valid[i] = !erased(p) && !erased(p - 1) && !erased(p - 2);
        if (valid[i]) begin
          longint n1 = noise(p, read_sample1[p]);
          longint n2 = noise(p, read_sample2[p]);
          product[i][0] = n1 * n1;
          product[i][1] = n2 * n2;
          product[i][2] = n1 * n2;
          group_valid++;
        end
      end
      for (int c = 0; c < 3; c++) begin
        q = 0;
        after = group_valid;
        for (int i = 0; i < LANES; i++) begin
          if (!valid[i]) continue;
          after--;
          q += ((256 * product[i][c]) >>> sector_leak) - after * ((256 * product[i][c]) >>> (2 * sector_leak));
        end
        loop_value[c] = loop_value[c] - group_valid * (loop_value[c] >>> sector_leak)
                      + (group_valid * (group_valid - 1) / 2) * (loop_value[c] >>> (2 * sector_leak)) + q;
      end
    end
    for (int c = 0; c < 3; c++) predicted_cov[s][c] = loop_value[c] >>> 5;
    predicted_cov_known[s] = 1'b1;
  endfunction

  // The prediction of a read that every bank combined, but for a short segment.
  function automatic void combine_read();
    for (int s = 0; s < sector_segments; s++) begin
      if (s == short_segment) continue;
      estimate_segment(s);
      for (int k = 0; k < 512; k++) begin
        int p = 512 * s + k;
        int v = int'($signed(read_sample1[p])) + int'($signed(read_sample2[p]));
        predicted_sum[p] = predicted_weight[s] == 0 ? v : saturate(predicted_sum[p] + v, -2048, 2047);
      end
      predicted_weight[s] += 2048;
    end
    sector_reads++;
    drain_index = 0;
    load_pointer = 0;
  endfunction

  task automatic check_record(input int word, input logic [63:0] expected);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_REC_ADDR, word);
    repeat (16) @(negedge clk);
    reg_read(REG_REC_DATA0, low);
    reg_read(REG_REC_DATA1, high);
    if ({high, low} !== expected) begin
      fail($sformatf("record word %0d reads %016h, expected %016h", word, {high, low}, expected));
    end
  endtask

  // Record words 2s+1 (W1, W2 and W) and 2s (c11, c22 and c12) where the bench knows it.
  task automatic check_weight_record(input int s);
    if (predicted_weight[s] == 0) check_record(2 * s + 1, '0);
    else check_record(2 * s + 1, {22'd0, 16'(predicted_weight[s]), 13'd1024, 13'd1024});
    if (predicted_cov_known[s]) begin
      check_record(2 * s, {22'(predicted_cov[s][2]), 21'(predicted_cov[s][1]), 21'(predicted_cov[s][0])});
    end
  endtask

  task automatic check_weight_records();
    for (int s = 0; s < sector_segments; s++) check_weight_record(s);
  endtask

  // Record reads through REC_ADDR while the normalizer reads records for the drain.
  bit record_reads = 1'b0;
  bit record_reader_busy = 1'b0;

  // Bare REC_ADDR writes, which start record reads about every twelve cycles, alternate with checked
  // reads; every other address is a segment whose W is zero where there is one.
  task automatic read_records_meanwhile();
    int zero_segment = -1;
    int segment;
    for (int s = 0; s < sector_segments; s++) if (predicted_weight[s] == 0) zero_segment = s;
    record_reader_busy = 1'b1;
    for (int i = 0; record_reads; i++) begin
      segment = (i % 2 == 0 && zero_segment >= 0) ? zero_segment : $urandom_range(0, sector_segments - 1);
      if (i % 8 == 7) check_weight_record(segment);
      else reg_write(REG_REC_ADDR, 2 * segment + 1);
    end
    record_reader_busy = 1'b0;
  endtask
