// Sector and read window control of the top.
module rcb_window
  import rcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // read channel port registers
  input  logic                  beat_valid,
  input  logic                  beat_start,

  // register file
  input  logic                  start_pulse,
  input  logic [6:0]            cfg_segments,
  input  logic [7:0]            cfg_tap0,
  input  logic [7:0]            cfg_tap1,
  input  logic [7:0]            cfg_tap2,
  input  logic [3:0]            cfg_leak,
  input  logic [15:0]           cfg_vref,
  input  logic [31:0]           cfg_det_floor,
  input  logic [20:0]           cfg_cov11,
  input  logic [20:0]           cfg_cov22,
  input  logic [21:0]           cfg_cov12,

  // active configuration
  output logic [6:0]            segments,
  output logic [7:0]            tap0,
  output logic [7:0]            tap1,
  output logic [7:0]            tap2,
  output logic [3:0]            leak,
  output logic [15:0]           vref,
  output logic [31:0]           det_floor,
  output logic [20:0]           cov11,
  output logic [20:0]           cov22,
  output logic [21:0]           cov12,

  // write bus decisions, registered by the hub
  output logic [BANKS-1:0]      send_valid,
  output logic                  send_first,
  output logic [6:0]            send_segment,
  output logic [BANKS-1:0]      send_drop,
  output logic                  send_abort,

  // banks
  input  logic [BANKS-1:0]      bank_idle,
  input  logic [BANKS-1:0]      bank_done,
  input  logic [BANKS-1:0]      bank_sat,
  input  logic [BANKS-1:0]      bank_floor,

  // load, drain and normalizer
  output logic                  window_open,
  output logic                  restart,           // load and drain pointers to zero
  output logic                  prepare,           // reciprocals again from segment 0
  input  logic                  recip_ready,

  // sector-start clear of the record weights
  output logic                  clear_valid,
  output logic [7:0]            clear_addr,
  input  logic                  clear_grant,

  // status and events
  output logic [2:0]            state_code,
  output logic [3:0]            reads,
  output logic                  beat_event,
  output logic                  ninth_event,
  output logic                  segment_event,
  output logic                  sat_event,
  output logic                  floor_event
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    START = 3'd1,
    OPEN  = 3'd2,
    READ  = 3'd3,
    CLOSE = 3'd4,
    ABORT = 3'd5
  } state_t;

  // The bank's idle may lag its state by three cycles and it is registered once more here,
  // so it is not trusted until six cycles after the hub register sends wr_first or abort.
  localparam int IDLE_BLIND = 6;

  state_t state;
  state_t next_state;
  logic   preparing;                   // prepare issued, waiting for the reciprocal
  logic   entering_start;
  logic   prepare_now;

  // window bookkeeping
  logic [8:0] quiet_count;
  logic       quiet;
  logic [6:0] segment;                 // current segment of the read
  logic [7:0] beat_count;              // beats taken into it, 1 to 128
  logic       segment_taken;           // sent to its bank, not refused
  logic       segment_final;           // the last segment of the sector
  logic [6:0] clear_index;
  logic [4:0] segment_groups;

  // per bank
  logic [1:0] held [BANKS];            // wr_first sent minus seg_done
  logic [2:0] blind [BANKS];
  logic [BANKS-1:0] idle_q;
  logic [BANKS-1:0] done_q;
  logic [BANKS-1:0] held_full;
  logic [BANKS-1:0] trusted_idle;
  logic [BANKS-1:0] held_empty;
  logic [BANKS-1:0] sent_first;
  logic [BANKS-1:0] counted_done;
  logic       settled;

  // beat decisions
  logic       open_read;
  logic       new_segment;
  logic       next_beat;
  logic       input_done;
  logic       beat_refused;
  logic       ninth_refused;
  logic       malformed;
  logic [1:0] bank;
  logic [1:0] next_bank;

  // BANK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '0;
      done_q <= '0;
    end else begin
      idle_q <= bank_idle;
      done_q <= bank_done;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      held_full[b] = held[b] == 2'd2;
      held_empty[b] = held[b] == 2'd0;
      trusted_idle[b] = idle_q[b] && blind[b] == 3'd0;
    end
  end

  assign settled = &held_empty && &trusted_idle;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sent_first[b] = send_valid[b] && send_first;
      counted_done[b] = done_q[b] && !held_empty[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        held[b] <= 2'd0;
        blind[b] <= 3'd0;
      end else begin
        // After an abort no seg_done is owed, so late pulses are ignored.
        if (send_abort || state == ABORT)
          held[b] <= 2'd0;
        else if (sent_first[b] && !counted_done[b])
          held[b] <= held[b] + 2'd1;
        else if (!sent_first[b] && counted_done[b])
          held[b] <= held[b] - 2'd1;

        if (send_abort || sent_first[b])
          blind[b] <= 3'(IDLE_BLIND);
        else if (blind[b] != 3'd0)
          blind[b] <= blind[b] - 3'd1;
      end
    end
  end

  // QUIET RULE
  assign quiet = quiet_count == 9'(QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= 9'd0;
    else if (beat_valid)
      quiet_count <= 9'd0;
    else if (!quiet)
      quiet_count <= quiet_count + 9'd1;
  end

  // BEAT DECISION
  assign bank = segment[1:0];
  assign next_bank = segment[1:0] + 2'd1;

  always_comb begin
    send_valid = '0;
    send_first = 1'b0;
    send_segment = segment + 7'd1;
    send_drop = '0;
    open_read = 1'b0;
    new_segment = 1'b0;
    next_beat = 1'b0;
    input_done = 1'b0;
    beat_refused = 1'b0;
    ninth_refused = 1'b0;
    malformed = 1'b0;

    if (beat_valid) begin
      case (state)
        OPEN: begin
          if (beat_start && quiet && reads == 4'(MAX_READS)) begin
            ninth_refused = 1'b1;
          end else if (beat_start && quiet && !start_pulse) begin
            open_read = 1'b1;
            send_valid[0] = 1'b1;
            send_first = 1'b1;
            send_segment = 7'd0;
          end else begin
            beat_refused = 1'b1;
          end
        end

        READ: begin
          if (start_pulse) begin
            beat_refused = 1'b1;
          end else if (beat_start) begin
            // cut short
            if (!beat_count[7]) begin
              malformed = 1'b1;
              send_drop[bank] = segment_taken;
            end

            if (segment_final) begin
              beat_refused = 1'b1;
              input_done = 1'b1;
            end else begin
              new_segment = 1'b1;
              if (held_full[next_bank]) begin
                malformed = 1'b1;
                beat_refused = 1'b1;
              end else begin
                send_valid[next_bank] = 1'b1;
                send_first = 1'b1;
              end
            end
          end else if (beat_count[7]) begin
            beat_refused = 1'b1;
          end else begin
            next_beat = 1'b1;
            send_valid[bank] = segment_taken;
            beat_refused = !segment_taken;
            input_done = segment_final && beat_count == 8'(SEGMENT_BEATS - 1);
          end
        end

        default: begin
          beat_refused = 1'b1;
        end
      endcase
    end
  end

  assign send_abort = start_pulse && (state == READ || state == CLOSE);

  always_ff @(posedge clk) begin
    if (open_read) begin
      segment <= 7'd0;
      beat_count <= 8'd1;
      segment_taken <= 1'b1;
      segment_final <= 1'b0;
    end else if (new_segment) begin
      segment <= segment + 7'd1;
      beat_count <= 8'd1;
      segment_taken <= !held_full[next_bank];
      segment_final <= segment + 7'd2 == segments;
    end else if (next_beat) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // STATE
  always_comb begin
    next_state = state;
    case (state)
      IDLE:
        if (start_pulse)
          next_state = START;
      START:
        if (preparing && !prepare && recip_ready && settled)
          next_state = OPEN;
      OPEN:
        if (start_pulse)
          next_state = START;
        else if (open_read)
          next_state = READ;
      READ:
        if (start_pulse)
          next_state = ABORT;
        else if (input_done)
          next_state = CLOSE;
      CLOSE:
        if (start_pulse)
          next_state = ABORT;
        else if (preparing && !prepare && recip_ready)
          next_state = OPEN;
      ABORT:
        if (settled)
          next_state = START;
      default:
        next_state = IDLE;
    endcase
  end

  // The same condition as in the state table, written apart because it enables the whole
  // active configuration and should not wait for the beat decision.
  assign entering_start = (start_pulse && (state == IDLE || state == OPEN)) || (state == ABORT && settled);

  // The normalizer clears its ready flag on the prepare pulse, so the open condition skips the
  // pulse's own cycle, in which ready still tells of the previous preparation.
  assign prepare_now = !preparing
                       && ((state == START && clear_index == segments)
                           || (state == CLOSE && settled && !start_pulse));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      preparing <= 1'b0;
      prepare <= 1'b0;
      restart <= 1'b0;
      reads <= 4'd0;
    end else begin
      state <= next_state;
      prepare <= prepare_now;
      restart <= entering_start || (prepare_now && state == CLOSE);

      if (next_state != state)
        preparing <= 1'b0;
      else if (prepare_now)
        preparing <= 1'b1;

      if (entering_start)
        reads <= 4'd0;
      else if (prepare_now && state == CLOSE)
        reads <= reads + 4'd1;
    end
  end

  assign state_code = state;
  assign window_open = state == OPEN;

  // RECORD CLEAR
  assign clear_valid = state == START && !preparing && clear_index != segments;
  assign clear_addr = {clear_index, 1'b1};

  always_ff @(posedge clk) begin
    if (entering_start)
      clear_index <= 7'd0;
    else if (clear_grant)
      clear_index <= clear_index + 7'd1;
  end

  // ACTIVE CONFIGURATION
  // SEGMENTS only takes multiples of four, so its two low bits are not stored.
  assign segments = {segment_groups, 2'b00};

  always_ff @(posedge clk) begin
    if (entering_start) begin
      segment_groups <= cfg_segments[6:2];
      tap0 <= cfg_tap0;
      tap1 <= cfg_tap1;
      tap2 <= cfg_tap2;
      leak <= cfg_leak;
      vref <= cfg_vref;
      det_floor <= cfg_det_floor;
      cov11 <= cfg_cov11;
      cov22 <= cfg_cov22;
      cov12 <= cfg_cov12;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      ninth_event <= 1'b0;
      segment_event <= 1'b0;
      sat_event <= 1'b0;
      floor_event <= 1'b0;
    end else begin
      beat_event <= beat_refused;
      ninth_event <= ninth_refused;
      segment_event <= malformed;
      sat_event <= |bank_sat;
      floor_event <= |bank_floor;
    end
  end

endmodule
