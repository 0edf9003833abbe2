package rcb_gate_edges;

  string names [$];
  int unsigned counts [$];

  // A flattened netlist escapes a unit's path into one name, so backslashes and spaces are dropped
  // to give the same name as the hierarchy. The last level, the instance that asks, is cut off.
  function automatic string parent(input string path);
    string name;
    int cut;
    name = "";
    cut = 0;
    for (int index = 0; index < path.len(); index++) begin
      byte character;
      character = path.getc(index);
      if (character == ".") cut = name.len();
      if (character != "\\" && character != " ") name = $sformatf("%s%c", name, character);
    end
    return name.substr(0, cut - 1);
  endfunction

  function automatic int enrol(input string path);
    names.push_back(parent(path));
    counts.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module rcb_gate_monitor (
  input wire GCLK
);

  int number;

  initial number = rcb_gate_edges::enrol($sformatf("%m"));

  always @(posedge GCLK) begin
    rcb_gate_edges::counts[number]++;
  end

endmodule

module rcb_gate_check
  import rcb_pkg::*;
(
  input wire       clk,
  input wire       rst_n,
  input wire       scan_en,
  input wire       abort,
  input wire       wr_valid,
  input wire       wr_first,
  input wire       wr_drop,
  input wire       idle,
  input wire       rec_req,
  input wire       rec_we,
  input wire [7:0] rec_addr,
  input wire       rec_rvalid,
  input wire       floor_event
);

  localparam int GATES = 3;
  localparam int ESTIMATE = 0;
  localparam int INVERT = 1;
  localparam int COMBINE = 2;
  localparam int NEVER = -(1 << 30);

  // RULE FIGURES
  localparam int PARTS = 4 / LANES;
  localparam int ESTIMATE_STAGES = (LANES == 2) ? 4 : 5;
  localparam int ESTIMATE_EDGES = SEGMENT_POSITIONS / LANES + ESTIMATE_STAGES + 5;
  localparam int ESTIMATE_TAIL = ESTIMATE_STAGES + 3;                 // abort to the closing snapshot
  localparam int INVERT_EDGES = 32;
  localparam int FLOOR_EDGES = 7;
  localparam int INVERT_TAIL = INVERT_EDGES;
  localparam int COMBINE_EDGES = SEGMENT_BEATS * PARTS + 9 + PARTS;   // set-up to weight write, plus max(q, 1)
  localparam int HAND_OVER = 3;

  string bank;
  string gate_name [GATES];
  int gate [GATES];
  bit looked = 1'b0;
  bit found = 1'b0;
  bit armed = 1'b0;                                  // the first reset has acted
  bit scanned = 1'b0;
  int cycle = 0;

  // PINS AT THE RISING EDGE
  bit reset_pin;
  bit scan_pin;
  bit abort_pin;
  bit valid_pin;
  bit first_pin;
  bit drop_pin;
  bit idle_pin;
  bit request_pin;
  bit write_pin;
  bit [7:0] address_pin;
  bit answer_pin;
  bit floor_pin;

  always @(posedge clk) begin
    cycle++;
    reset_pin = rst_n;
    scan_pin = scan_en;
    abort_pin = abort;
    valid_pin = wr_valid;
    first_pin = wr_first;
    drop_pin = wr_drop;
    idle_pin = idle;
    request_pin = rec_req;
    write_pin = rec_we;
    address_pin = rec_addr;
    answer_pin = rec_rvalid;
    floor_pin = floor_event;
  end

  // GATE STATE
  int unsigned seen [GATES] = '{0, 0, 0};
  bit open [GATES] = '{0, 0, 0};
  int run_start [GATES] = '{0, 0, 0};
  bit run_reset [GATES] = '{1, 1, 1};                // the run took in a reset edge
  int run_abort [GATES] = '{NEVER, NEVER, NEVER};    // first abort that acted inside the run
  int last_edge [GATES] = '{NEVER, NEVER, NEVER};
  int unsigned runs [GATES] = '{0, 0, 0};

  // BANK STATE FROM THE PINS
  bit reset_before = 1'b0;                           // rst_n low at the previous edge
  int abort_cycle = NEVER;
  bit abort_clear = 1'b0;
  bit filling = 1'b0;
  int beats = 0;
  int filled [$];                                    // last beat of segments not yet estimated
  int to_invert [$];                                 // end of estimate passes not yet inverted
  int to_combine [$];                                // and not yet set up for combining
  bit cov_owed = 1'b0;
  bit weight_outstanding = 1'b0;
  bit weight_orphan = 1'b0;
  int weight_answer = NEVER;
  int floor_due = NEVER;

  function automatic void breach(input int number, input string rule);
    $error("gate %s.%s, cycle %0d: %s", bank, gate_name[number], cycle, rule);
  endfunction

  // GATE LOOK-UP
  initial bank = rcb_gate_edges::parent($sformatf("%m"));

  function automatic void find_gates();
    gate_name = '{"u_estimate.u_clock_gate.u_icg", "u_invert.u_clock_gate.u_icg", "u_combine_gate.u_icg"};
    found = 1'b1;
    for (int number = 0; number < GATES; number++) begin
      gate[number] = -1;
      foreach (rcb_gate_edges::names[index]) begin
        if (rcb_gate_edges::names[index] == {bank, ".", gate_name[number]}) gate[number] = index;
      end
      if (gate[number] < 0) begin
        $error("gate %s.%s: no clock gate of that name reports its edges", bank, gate_name[number]);
        found = 1'b0;
      end
    end
    foreach (rcb_gate_edges::names[index]) begin
      string name;
      name = rcb_gate_edges::names[index];
      if (name.len() > bank.len() && name.substr(0, bank.len()) == {bank, "."}
          && index != gate[ESTIMATE] && index != gate[INVERT] && index != gate[COMBINE]) begin
        $error("gate %s: a clock gate of the bank with no rule", name);
        found = 1'b0;
      end
    end
  endfunction

  // RUN OPENING
  function automatic void run_begins(input int number, input bit in_reset);
    int earlier;
    run_start[number] = cycle;
    run_reset[number] = in_reset;
    run_abort[number] = (abort_cycle == cycle - 1) ? abort_cycle : NEVER;
    runs[number]++;
    if (in_reset) return;
    case (number)
      ESTIMATE: begin
        if (cov_owed) breach(number, "opens again before the covariance write of the pass before");
        if (filled.size() == 0) begin
          breach(number, "opens with no filled segment waiting");
        end else begin
          earlier = filled.pop_front();
          if (cycle < earlier + HAND_OVER) breach(number, "opens less than 3 cycles after the segment's last beat");
        end
      end
      INVERT: begin
        if (to_invert.size() == 0) begin
          breach(number, "opens with no estimate pass to invert");
        end else begin
          earlier = to_invert.pop_front();
          if (cycle < earlier + HAND_OVER) breach(number, "opens less than 3 cycles after the estimate gate closed");
        end
      end
      default: begin
        if (cycle != abort_cycle + 1) begin
          if (to_combine.size() == 0) begin
            breach(number, "opens with no estimated segment and no abort");
          end else begin
            earlier = to_combine.pop_front();
            if (cycle < earlier + HAND_OVER) breach(number, "opens less than 3 cycles after the estimate gate closed");
          end
        end
      end
    endcase
  endfunction

  // RUN CLOSING
  function automatic void run_ends(input int number);
    int closing;
    int length;
    closing = cycle - 1;
    length = closing - run_start[number] + 1;
    if (run_reset[number]) return;
    case (number)
      ESTIMATE: begin
        if (run_abort[number] != NEVER && run_abort[number] < closing) begin
          if (closing > run_abort[number] + ESTIMATE_TAIL) begin
            breach(number, $sformatf("open %0d cycles after an abort, %0d at most", closing - run_abort[number], ESTIMATE_TAIL));
          end
        end else begin
          if (length < ESTIMATE_EDGES) breach(number, $sformatf("a pass of %0d edges, %0d at least", length, ESTIMATE_EDGES));
          cov_owed = 1'b1;
          to_invert.push_back(closing);
          to_combine.push_back(closing);
        end
      end
      INVERT: begin
        if (length != INVERT_EDGES && length != FLOOR_EDGES) begin
          breach(number, $sformatf("an inversion of %0d edges, not %0d or %0d", length, INVERT_EDGES, FLOOR_EDGES));
        end
        if (length == FLOOR_EDGES && !(run_abort[number] != NEVER && run_abort[number] <= closing)) begin
          floor_due = closing + 2;
        end
      end
      default: begin
        if (closing != weight_answer + 1 && closing != abort_cycle + 1) begin
          breach(number, "closes other than after the weight answer or an abort");
        end
      end
    endcase
  endfunction

  // ONE EDGE
  function automatic void take_edge();
    bit pass [GATES];
    bit in_reset;
    bit abort_taken;

    if (!looked) begin
      find_gates();
      looked = 1'b1;
    end
    if (!found) return;

    for (int number = 0; number < GATES; number++) begin
      int unsigned count;
      count = rcb_gate_edges::counts[gate[number]];
      pass[number] = (count != seen[number]);
      if (count > seen[number] + 1) breach(number, "more than one edge in a cycle");
      seen[number] = count;
    end
    in_reset = reset_before;
    reset_before = !reset_pin;
    abort_taken = abort_pin && !in_reset;

    // Before the first reset the bank's state is unknown, so runs open by then count as reset runs.
    if (!armed && !in_reset) begin
      for (int number = 0; number < GATES; number++) open[number] = pass[number];
      return;
    end
    armed = 1'b1;

    // SCAN
    // The test enable opens every gate and breaks the runs' counts, so the other rules stop with it.
    if (scan_pin || scanned) begin
      for (int number = 0; number < GATES; number++) begin
        if (scan_pin && !pass[number]) breach(number, "closed while scan_en is high");
      end
      if (!scanned) $display("gate check in %s: scan_en high at cycle %0d, only the test enable is judged from here", bank, cycle);
      scanned = 1'b1;
      return;
    end

    // RESET
    if (in_reset) begin
      for (int number = 0; number < GATES; number++) begin
        if (!pass[number]) breach(number, "closed while the bank's reset is asserted");
        run_reset[number] |= open[number];
      end
      abort_cycle = NEVER;
      abort_clear = 1'b0;
      filling = 1'b0;
      filled.delete();
      to_invert.delete();
      to_combine.delete();
      cov_owed = 1'b0;
      weight_outstanding = 1'b0;
      weight_answer = NEVER;
      floor_due = NEVER;
    end

    // RUNS
    for (int number = 0; number < GATES; number++) begin
      if (open[number] && !pass[number]) run_ends(number);
      if (pass[number] && !open[number]) run_begins(number, in_reset);
      if (pass[number]) last_edge[number] = cycle;
      open[number] = pass[number];
    end

    // ABORT
    if (abort_cycle == cycle - 1 && !pass[COMBINE]) breach(COMBINE, "closed in the cycle after an abort");

    // IDLE
    if (idle_pin && !in_reset) begin
      if (pass[ESTIMATE] && cycle > abort_cycle + ESTIMATE_TAIL) breach(ESTIMATE, "open while idle is high");
      if (pass[INVERT] && cycle > abort_cycle + INVERT_TAIL) breach(INVERT, "open while idle is high");
      if (pass[COMBINE] && cycle != abort_cycle + 1) breach(COMBINE, "open while idle is high");
    end

    // RECORD WRITES AND ANSWERS
    if (request_pin && write_pin && !address_pin[0] && !in_reset) begin
      if (last_edge[ESTIMATE] > cycle - HAND_OVER) begin
        breach(ESTIMATE, "open less than 3 cycles before the covariance write request");
      end
      if (!cov_owed) breach(ESTIMATE, "a covariance write with no finished pass before it");
      cov_owed = 1'b0;
    end
    if (request_pin && write_pin && address_pin[0] && !in_reset) begin
      int segment;
      segment = int'(address_pin[7:3]);
      weight_outstanding = 1'b1;
      weight_orphan = 1'b0;
      if (!pass[COMBINE]) begin
        breach(COMBINE, "closed at the weight write request");
      end else if (!run_reset[COMBINE] && cycle - run_start[COMBINE] < COMBINE_EDGES + ((segment > 1) ? segment : 1)) begin
        breach(COMBINE, $sformatf("%0d edges from set-up to the weight write of bank segment %0d, %0d at least",
                                  cycle - run_start[COMBINE], segment, COMBINE_EDGES + ((segment > 1) ? segment : 1)));
      end
    end
    if (answer_pin && weight_outstanding) begin
      weight_outstanding = 1'b0;
      if (!weight_orphan) weight_answer = cycle;
    end
    if (cycle == weight_answer + 1 && !pass[COMBINE]) breach(COMBINE, "closed in the cycle that takes the weight answer");
    if (cycle == weight_answer + 2 && pass[COMBINE] && abort_cycle != cycle - 1) begin
      breach(COMBINE, "open in the cycle after the weight answer");
    end

    // FLOOR EVENTS
    if (floor_pin && !in_reset && cycle != floor_due) breach(INVERT, "floor_event with no 7-edge inversion 2 cycles before");
    if (!floor_pin && cycle == floor_due) breach(INVERT, "a 7-edge inversion with no floor_event 2 cycles after");
    if (cycle >= floor_due) floor_due = NEVER;

    // SEGMENT FILL
    if (reset_pin && !in_reset && !abort_pin) begin
      if (valid_pin && first_pin) begin
        filling = 1'b1;
        beats = 1;
      end else if (drop_pin && filling) begin
        filling = 1'b0;
      end else if (valid_pin && filling) begin
        beats++;
        if (beats == SEGMENT_BEATS) begin
          filling = 1'b0;
          filled.push_back(cycle);
        end
      end
    end else begin
      filling = 1'b0;
    end

    // Work that an abort overtook can still start in the cycle after it. What still waits is dropped then.
    if (abort_clear) begin
      filled.delete();
      to_invert.delete();
      to_combine.delete();
      cov_owed = 1'b0;
      abort_clear = 1'b0;
    end
    if (abort_taken) begin
      for (int number = 0; number < GATES; number++) begin
        if (pass[number] && run_abort[number] == NEVER) run_abort[number] = cycle;
      end
      if (weight_outstanding) weight_orphan = 1'b1;
      abort_cycle = cycle;
      abort_clear = 1'b1;
    end
  endfunction

  always @(negedge clk) take_edge();

  // SUMMARY
  final begin
    if (found) begin
      $display("gate edges in %s: %s %0d in %0d runs, %s %0d in %0d runs, %s %0d in %0d runs, %0d cycles", bank,
               gate_name[ESTIMATE], seen[ESTIMATE], runs[ESTIMATE], gate_name[INVERT], seen[INVERT], runs[INVERT],
               gate_name[COMBINE], seen[COMBINE], runs[COMBINE], cycle);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R rcb_gate_monitor u_gate_monitor (.GCLK(GCLK));

bind rcb_bank rcb_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .abort       (abort),
  .wr_valid    (wr_valid),
  .wr_first    (wr_first),
  .wr_drop     (wr_drop),
  .idle        (idle),
  .rec_req     (rec_req),
  .rec_we      (rec_we),
  .rec_addr    (rec_addr),
  .rec_rvalid  (rec_rvalid),
  .floor_event (floor_event)
);
