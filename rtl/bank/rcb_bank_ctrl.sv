// Segment control of a bank: contexts, seeds, and the hand-over between its units.
module rcb_bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [20:0] cfg_cov11,
  input  logic [20:0] cfg_cov22,
  input  logic [21:0] cfg_cov12,

  // fill
  input  logic [6:0]  wr_seg,
  input  logic        fill_slot,
  input  logic        fill_start,
  input  logic        fill_done,
  input  logic        fill_drop,

  // seed reads
  output logic        seed_request,
  output logic [7:0]  seed_address,
  input  logic        seed_grant,
  input  logic        seed_answer,
  input  logic [63:0] record_data,

  // decision prefetch
  output logic        prefetch_start,
  output logic [6:0]  prefetch_segment,
  output logic        prefetch_flush,
  input  logic        prefetch_busy,

  // estimate
  output logic        estimate_start,
  output logic        estimate_slot,
  output logic [20:0] seed11,
  output logic [20:0] seed22,
  output logic [21:0] seed12,
  input  logic        snap_valid,
  input  logic [20:0] snap11,
  input  logic [20:0] snap22,
  input  logic [21:0] snap12,

  // covariance record write
  output logic        cov_request,
  output logic [7:0]  cov_address,
  output logic [63:0] cov_data,
  input  logic        cov_grant,

  // inversion
  output logic        invert_start,
  input  logic        invert_done,
  input  logic        invert_floor,

  // combine
  output logic        combine_setup,
  output logic        combine_go,
  output logic        combine_slot,
  output logic [6:0]  combine_segment,
  output logic [15:0] combine_weight_old,
  input  logic        combine_busy,
  input  logic        combine_done,

  // status
  output logic        seg_done,
  output logic        holding,
  output logic        floor_event
);

  typedef enum logic [2:0] {
    SEED_IDLE,
    SEED_WEIGHT,
    SEED_WEIGHT_WAIT,
    SEED_COV,
    SEED_COV_WAIT,
    SEED_FULL
  } seed_state_t;

  // SLOT CONTEXTS
  // The two slots follow the two segment buffers. Segments pass every unit in arrival order.
  logic [1:0] held;
  logic [1:0] waiting;                             // held, estimate pass not started
  logic [1:0] filled;
  logic [1:0] estimated;
  logic [6:0] segment [2];
  logic [15:0] weight_old [2];

  logic est_slot;                                  // next slot to estimate
  logic est_current;                               // slot of the running estimate and snapshot
  logic est_running;
  logic snap_full;
  logic cov_pending;
  logic prefetch_pending;                          // prefetch started for est_slot
  seed_state_t seed_state;
  logic [63:0] seed_word;

  logic invert_busy;
  logic invert_owned;
  logic invert_started;
  logic weights_pending;
  logic combine_armed;
  logic done_carry;

  logic drop_next;
  logic estimate_go;
  logic invert_go;
  logic setup_go;
  logic go_go;
  logic snap_take;
  logic snap_release;

  assign holding = |held;

  // FILL EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      held <= 2'b00;
      waiting <= 2'b00;
      filled <= 2'b00;
      estimated <= 2'b00;
    end else begin
      if (fill_start) begin
        held[fill_slot] <= 1'b1;
        waiting[fill_slot] <= 1'b1;
        filled[fill_slot] <= 1'b0;
        estimated[fill_slot] <= 1'b0;
      end
      if (fill_done) begin
        filled[fill_slot] <= 1'b1;
      end
      if (fill_drop) begin
        held[fill_slot] <= 1'b0;
        waiting[fill_slot] <= 1'b0;
      end
      if (estimate_go) begin
        waiting[est_slot] <= 1'b0;
      end
      if (snap_take) begin
        estimated[est_current] <= 1'b1;
      end
      if (combine_done) begin
        held[combine_slot] <= 1'b0;
        filled[combine_slot] <= 1'b0;
        estimated[combine_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      segment[fill_slot] <= wr_seg;
    end
  end

  // A drop of the segment next in line cancels its seed read and its prefetch.
  assign drop_next = fill_drop & (fill_slot == est_slot);

  // SEED
  // W of word 2s+1 decides the seed: zero takes the configured covariance, else word 2s.
  assign seed_request = (seed_state == SEED_WEIGHT) | (seed_state == SEED_COV);
  assign seed_address = {segment[est_slot], seed_state == SEED_WEIGHT};

  always_ff @(posedge clk) begin
    if (!rst_n || abort || drop_next) begin
      seed_state <= SEED_IDLE;
    end else begin
      case (seed_state)
        SEED_IDLE: begin
          if (waiting[est_slot]) begin
            seed_state <= SEED_WEIGHT;
          end
        end
        SEED_WEIGHT: begin
          if (seed_grant) begin
            seed_state <= SEED_WEIGHT_WAIT;
          end
        end
        SEED_WEIGHT_WAIT: begin
          if (seed_answer) begin
            seed_state <= (record_data[41:26] == 16'd0) ? SEED_FULL : SEED_COV;
          end
        end
        SEED_COV: begin
          if (seed_grant) begin
            seed_state <= SEED_COV_WAIT;
          end
        end
        SEED_COV_WAIT: begin
          if (seed_answer) begin
            seed_state <= SEED_FULL;
          end
        end
        default: begin
          if (estimate_go) begin
            seed_state <= SEED_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (seed_state == SEED_WEIGHT_WAIT && seed_answer) begin
      weight_old[est_slot] <= record_data[41:26];
      seed_word <= {cfg_cov12, cfg_cov22, cfg_cov11};
    end else if (seed_state == SEED_COV_WAIT && seed_answer) begin
      seed_word <= record_data;
    end
  end

  assign seed11 = seed_word[20:0];
  assign seed22 = seed_word[41:21];
  assign seed12 = seed_word[63:42];

  // PREFETCH
  assign prefetch_start = waiting[est_slot] & ~prefetch_pending & ~prefetch_busy & ~abort & ~drop_next;
  assign prefetch_segment = segment[est_slot];
  assign prefetch_flush = abort | (drop_next & prefetch_pending);

  always_ff @(posedge clk) begin
    if (!rst_n || abort || drop_next || estimate_go) begin
      prefetch_pending <= 1'b0;
    end else if (prefetch_start) begin
      prefetch_pending <= 1'b1;
    end
  end

  // ESTIMATE
  // A pass starts once the previous snapshot is written and inverted, so the estimate unit can
  // hold the snapshot for both.
  assign estimate_go = waiting[est_slot] & filled[est_slot] & (seed_state == SEED_FULL) & prefetch_pending
                     & ~est_running & ~snap_full & ~abort;
  assign snap_take = snap_valid & est_running;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      est_slot <= 1'b0;
      est_running <= 1'b0;
      estimate_start <= 1'b0;
    end else begin
      estimate_start <= estimate_go;
      if (estimate_go) begin
        est_slot <= ~est_slot;
        est_running <= 1'b1;
      end else if (snap_take) begin
        est_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_go) begin
      est_current <= est_slot;
    end
  end

  assign estimate_slot = est_current;

  // SNAPSHOT
  assign snap_release = snap_full & ~cov_pending & invert_started & ~invert_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      snap_full <= 1'b0;
      cov_pending <= 1'b0;
    end else begin
      if (snap_take) begin
        snap_full <= 1'b1;
      end else if (snap_release) begin
        snap_full <= 1'b0;
      end
      if (snap_take) begin
        cov_pending <= 1'b1;
      end else if (cov_grant) begin
        cov_pending <= 1'b0;
      end
    end
  end

  assign cov_request = cov_pending;
  assign cov_address = {segment[est_current], 1'b0};
  assign cov_data = {snap12, snap22, snap11};

  // INVERSION
  // An inversion that an abort overtook runs to its end, and its result is dropped.
  assign invert_go = snap_full & ~invert_started & ~invert_busy & ~weights_pending & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invert_start <= 1'b0;
      invert_busy <= 1'b0;
    end else begin
      invert_start <= invert_go;
      if (invert_go) begin
        invert_busy <= 1'b1;
      end else if (invert_done) begin
        invert_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      invert_owned <= 1'b0;
      invert_started <= 1'b0;
      weights_pending <= 1'b0;
    end else begin
      if (invert_go) begin
        invert_owned <= 1'b1;
      end else if (invert_done) begin
        invert_owned <= 1'b0;
      end
      if (invert_go) begin
        invert_started <= 1'b1;
      end else if (snap_release) begin
        invert_started <= 1'b0;
      end
      if (invert_done && invert_owned) begin
        weights_pending <= 1'b1;
      end else if (go_go) begin
        weights_pending <= 1'b0;
      end
    end
  end

  assign floor_event = invert_done & invert_owned & invert_floor & ~abort;

  // COMBINE
  // The combine unit is set up as soon as its segment is estimated, and goes with the weights.
  assign setup_go = held[combine_slot] & estimated[combine_slot] & ~combine_busy & ~combine_armed & ~abort;
  assign go_go = combine_armed & weights_pending & ~combine_setup & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      combine_slot <= 1'b0;
      combine_armed <= 1'b0;
      combine_setup <= 1'b0;
      combine_go <= 1'b0;
    end else begin
      combine_setup <= setup_go;
      combine_go <= go_go;
      if (setup_go) begin
        combine_armed <= 1'b1;
      end else if (go_go) begin
        combine_armed <= 1'b0;
      end
      if (combine_done) begin
        combine_slot <= ~combine_slot;
      end
    end
  end

  assign combine_segment = segment[combine_slot];
  assign combine_weight_old = weight_old[combine_slot];

  // SEGMENT DONE
  // A drop and a finished segment can meet in one cycle; the second pulse follows a cycle later.
  assign seg_done = (fill_drop | combine_done | done_carry) & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      done_carry <= 1'b0;
    end else begin
      done_carry <= fill_drop & combine_done;
    end
  end

endmodule
