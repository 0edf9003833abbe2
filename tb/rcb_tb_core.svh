  // READ THROUGHPUT STATE
  // A read is counted from a segment start after 256 quiet cycles to its SEGMENTS x 128th beat. Only
  // reads with a segment start on every 128th beat, no long gap, no reset and no START are measured.
  int    segments_register = 72;
  int    segments_active = 72;
  int    quiet_cycles = 1 << 20;
  bit    read_active = 1'b0;
  bit    read_well_formed = 1'b0;
  longint read_first = 0;
  int    read_beats = 0;
  int    reads_measured = 0;
  real   positions_per_cycle_min = 0.0;

  // CORE RESET RECORDS
  // Cycle numbers count clk rising edges. The bench drives at the falling edge and checks just after the
  // rising edge, so an input driven in cycle t is taken at rising edge t+1, and an output seen in cycle n
  // left a register at edge n.
  localparam real    CHECK_DELAY_NS = 0.1;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int     CORE_RESET_CYCLES = 16;       // minimum rst_n low time
  localparam int     DRAIN_LATENCY = 9;
  localparam int     LDPC_LATENCY = 2;
  localparam longint CORE_CHECKS_FROM = 3;         // first cycle after the power-up reset has acted

  // Power-up reset counts as falling in cycle 1, the first edge that can see it.
  longint  core_fall_q[$] = '{1};
  longint  core_rise_q[$] = '{NEVER};
  // The same edges counted in hclk rising edges before them, for the fabric side. An edge is ambiguous
  // when an hclk rising edge falls at the same instant.
  longint  core_fall_h_q[$] = '{0};
  longint  core_rise_h_q[$] = '{NEVER};
  bit      core_fall_ambiguous_q[$] = '{1'b0};
  bit      core_rise_ambiguous_q[$] = '{1'b0};

  // An input of cycle t is ignored while the core is in reset: rst_n low and the two cycles after it rises.
  function automatic bit core_ignores(longint t);
    for (int k = core_fall_q.size() - 1; k >= 0; k--) begin
      if (core_fall_q[k] <= t) return t <= core_rise_q[k] + 1;
    end
    return 1'b0;
  endfunction

  // Fate of the answer to an input of cycle t due `latency` cycles later: 0 given, 1 may be lost, 2 lost.
  // A reset acts two edges after rst_n falls; the answer due in the cycle before is allowed either way.
  function automatic int core_fate(longint t, int latency);
    int fate = 0;
    for (int k = core_fall_q.size() - 1; k >= 0 && core_fall_q[k] > t; k--) begin
      if (core_fall_q[k] <= t + latency - 2) fate = 2;
      else if (core_fall_q[k] == t + latency - 1 && fate == 0) fate = 1;
    end
    return fate;
  endfunction

  // True within 5 ps of an hclk rising edge, where the order of the two events is not defined.
  function automatic bit at_hclk_rise(input realtime moment);
    real high_ns = $floor(hclk_period_ns * 500.0) / 1000.0;
    real position = (moment - hclk_phase_ns - (hclk_period_ns - high_ns)) / hclk_period_ns;
    real fraction = position - $floor(position);
    return fraction * hclk_period_ns < 0.005 || (1.0 - fraction) * hclk_period_ns < 0.005;
  endfunction

  // Call at a clk falling edge; returns at the falling edge where rst_n rises.
  task automatic core_reset(input int length);
    rst_n <= 1'b0;
    core_fall_q.push_back(cycle);
    core_rise_q.push_back(NEVER);
    core_fall_h_q.push_back(hcycle);
    core_rise_h_q.push_back(NEVER);
    core_fall_ambiguous_q.push_back(at_hclk_rise($realtime));
    core_rise_ambiguous_q.push_back(1'b0);
    forget_read();
    segments_register = 72;
    segments_active = 72;
    repeat (length) @(negedge clk);
    core_release();
  endtask

  function automatic void core_release();
    int last = core_rise_q.size() - 1;
    rst_n <= 1'b1;
    core_rise_q[last] = cycle;
    core_rise_h_q[last] = hcycle;
    core_rise_ambiguous_q[last] = at_hclk_rise($realtime);
  endfunction

  function automatic longint last_core_rise();
    return core_rise_q[core_rise_q.size() - 1];
  endfunction

  // CLK-SIDE STIMULUS
  // Values for the drain scoreboard travel with each request.
  logic [31:0] drain_expect_data = '0;
  logic [31:0] drain_expect_reference = '0;
  int          drain_expect_tolerance = 0;
  bit          drain_expect_from_stream = 1'b0;

  task automatic drive_core_idle();
    rc_valid <= 1'b0;
    rc_seg_start <= 1'b0;
    det_dec_valid <= 1'b0;
    det_drain_req <= 1'b0;
  endtask

  task automatic drive_drain(input logic [31:0] expected);
    det_drain_req <= 1'b1;
    drain_expect_data <= expected;
    drain_expect_reference <= '0;
    drain_expect_tolerance <= 0;
    drain_expect_from_stream <= 1'b0;
  endtask

  // DRAIN SCOREBOARD
  typedef struct {
    longint      t;
    logic [31:0] data;
    logic [31:0] reference;
    int          tolerance;
    bit          from_stream;
  } drain_entry_t;

  drain_entry_t drain_q[$];
  int drain_responses = 0;
  int drain_latency_max = 0;
  int drain_latency_min = 1 << 30;
  int drains_ignored = 0;

  function automatic int signed_byte(input logic [31:0] word, input int index);
    logic [7:0] value;
    value = word[8 * index +: 8];
    return int'($signed(value));
  endfunction

  task automatic check_drain(input longint n);
    drain_entry_t entry;
    int latency;
    int fate;

    // request taken at edge n
    if (det_drain_req) begin
      if (core_ignores(n - 1)) begin
        drains_ignored++;
        if (drain_expect_from_stream) begin
          fail($sformatf("case: drain request of cycle %0d falls in a core reset, which ignores it", n - 1));
        end
      end else begin
        entry.t = n - 1;
        entry.data = drain_expect_data;
        entry.reference = drain_expect_reference;
        entry.tolerance = drain_expect_tolerance;
        entry.from_stream = drain_expect_from_stream;
        drain_q.push_back(entry);
      end
    end

    // answers that a core reset cancelled
    while (drain_q.size() > 0 && drain_q[0].t + DRAIN_LATENCY < n) begin
      fate = core_fate(drain_q[0].t, DRAIN_LATENCY);
      if (fate == 0) break;
      if (drain_q[0].from_stream) begin
        fail($sformatf("case: drain request of cycle %0d is cancelled by a core reset", drain_q[0].t));
      end
      void'(drain_q.pop_front());
    end

    if (det_soft_valid === 1'b1) begin
      if (drain_q.size() == 0) begin
        fail("det_soft_valid with no drain request outstanding");
      end else begin
        entry = drain_q.pop_front();
        latency = int'(n - entry.t);
        drain_responses++;
        if (latency > drain_latency_max) drain_latency_max = latency;
        if (latency < drain_latency_min) drain_latency_min = latency;
        if (core_fate(entry.t, DRAIN_LATENCY) == 2) begin
          fail($sformatf("drain request of cycle %0d answered although a core reset fell before it was due",
                         entry.t));
        end
        if (latency != DRAIN_LATENCY) begin
          fail($sformatf("drain request of cycle %0d answered after %0d cycles", entry.t, latency));
        end
        if (det_soft_data !== entry.data) begin
          fail($sformatf("drain request of cycle %0d: det_soft_data %08h, expected %08h",
                         entry.t, det_soft_data, entry.data));
        end
        if (entry.tolerance > 0) begin
          for (int i = 0; i < 4; i++) begin
            int difference;
            difference = signed_byte(det_soft_data, i) - signed_byte(entry.reference, i);
            if (difference > entry.tolerance || difference < -entry.tolerance) begin
              fail($sformatf("drain request of cycle %0d: sample %0d is %0d, noiseless %0d, tolerance %0d",
                             entry.t, i, signed_byte(det_soft_data, i), signed_byte(entry.reference, i),
                             entry.tolerance));
            end
          end
        end
      end
    end else if (drain_q.size() > 0 && n - drain_q[0].t >= 24) begin
      fail($sformatf("drain request of cycle %0d got no response", drain_q[0].t));
      void'(drain_q.pop_front());
    end
  endtask

  task automatic wait_drains_done();
    int waited = 0;
    while (drain_q.size() > 0 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // LDPC PASS-THROUGH
  logic [287:0] ldpc_history [4];
  int ldpc_beats_checked = 0;

  task automatic check_ldpc(input longint n);
    logic [287:0] beat;
    longint t;
    bit expected;
    int fate;

    ldpc_history[(n - 1) % 4] = {ldpc_n_ctrl, ldpc_n_data};
    if (n < CORE_CHECKS_FROM) return;

    t = n - LDPC_LATENCY;
    beat = ldpc_history[t % 4];
    expected = beat[256] && !core_ignores(t);
    fate = core_fate(t, LDPC_LATENCY);

    if ($isunknown(ldpc_s_ctrl[0])) begin
      fail("ldpc_s_ctrl[0] is unknown");
    end else if (expected && fate == 0) begin
      if (!ldpc_s_ctrl[0]) begin
        fail($sformatf("LDPC beat of cycle %0d did not arrive two cycles later", t));
      end else if ({ldpc_s_ctrl, ldpc_s_data} !== beat) begin
        fail($sformatf("LDPC beat of cycle %0d: ctrl %08h data %064h, expected ctrl %08h data %064h",
                       t, ldpc_s_ctrl, ldpc_s_data, beat[287:256], beat[255:0]));
      end else begin
        ldpc_beats_checked++;
      end
    end else if (expected) begin
      if (ldpc_s_ctrl[0] && {ldpc_s_ctrl, ldpc_s_data} !== beat) begin
        fail($sformatf("LDPC beat of cycle %0d corrupted at a reset edge", t));
      end
    end else if (ldpc_s_ctrl[0]) begin
      fail($sformatf("ldpc_s_ctrl[0] high in cycle %0d with no beat two cycles before", n));
    end
  endtask

  // READ THROUGHPUT
  function automatic void forget_read();
    read_active = 1'b0;
  endfunction

  function automatic void track_reads(input longint n);
    longint t = n - 1;
    real rate;

    if (rc_valid && !core_ignores(t)) begin
      if (rc_seg_start && quiet_cycles >= 256) begin
        read_active = 1'b1;
        read_well_formed = 1'b1;
        read_first = t;
        read_beats = 0;
      end
      if (read_active) begin
        if (rc_seg_start != (read_beats % 128 == 0)) read_well_formed = 1'b0;
        read_beats++;
        if (read_beats == segments_active * 128) begin
          if (read_well_formed) begin
            rate = 4.0 * read_beats / real'(t - read_first + 1);
            if (reads_measured == 0 || rate < positions_per_cycle_min) positions_per_cycle_min = rate;
            reads_measured++;
          end
          read_active = 1'b0;
        end
      end
      quiet_cycles = 0;
    end else if (!rc_valid) begin
      if (quiet_cycles < (1 << 20)) quiet_cycles++;
      if (quiet_cycles >= 256) read_active = 1'b0;
    end
  endfunction

  // CLK-SIDE MONITOR
  // It looks just after the rising edge, away from the falling edge where every process drives.
  always @(posedge clk) begin
    #(CHECK_DELAY_NS);
    check_ldpc(cycle);
    if (cycle >= CORE_CHECKS_FROM) begin
      if ($isunknown(det_soft_valid)) fail("det_soft_valid is unknown");
      check_drain(cycle);
      track_reads(cycle);
    end
  end
