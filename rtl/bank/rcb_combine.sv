// Combine pass of a bank: weighted samples added into the four sum memories.
module rcb_combine
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       abort,

  // control
  input  logic                       setup,
  input  logic [6:0]                 segment,
  input  logic [WSUM_W-1:0]          weight_old,
  input  logic                       go,
  input  logic signed [WEIGHT_W-1:0] w1,
  input  logic signed [WEIGHT_W-1:0] w2,
  output logic                       busy,
  output logic                       done,
  output logic                       sat_event,

  // segment buffer
  output logic                       beat_read,
  output logic [6:0]                 beat_address,
  input  logic [63:0]                beat_data,

  // sum memories
  output logic [3:0]                 sum_ce,
  output logic [3:0]                 sum_we,
  output logic [3:0][7:0]            sum_address,
  output logic [3:0][119:0]          sum_wdata,
  input  logic [3:0][119:0]          sum_rdata,

  // record word 2s+1
  output logic                       weight_request,
  output logic [7:0]                 weight_address,
  output logic [63:0]                weight_data,
  input  logic                       weight_grant,
  input  logic                       weight_answer
);

  localparam int PARTS = 4 / LANES;               // cycles a beat
  localparam int STAGES = 5;                      // issue, beat, products, values, sums

  typedef enum logic [2:0] {
    IDLE,
    LOCATE,
    WAIT,
    RUN,
    DRAIN,
    RECORD,
    RECORD_WAIT
  } state_t;

  state_t state;
  logic [4:0] steps;
  logic weights_valid;
  logic weight_zero;
  logic [6:0] record_segment;
  logic signed [WEIGHT_W-1:0] weight1;
  logic signed [WEIGHT_W-1:0] weight2;
  logic [WSUM_W-1:0] weight_total;

  logic [6:0] beat_count;
  logic [7:0] word;
  logic [3:0] field;
  logic beat_end;
  logic run_last;

  logic [STAGES-1:1] stage_valid;
  logic [STAGES-1:0] stage_part;
  logic stage1_first;
  logic stage1_last;
  logic stage2_first;
  logic stage2_last;
  logic stage3_first;
  logic stage3_last;
  logic stage4_first;
  logic stage4_last;
  logic [7:0] stage1_word;
  logic [7:0] stage2_word;
  logic [7:0] stage3_word;
  logic [7:0] stage4_word;
  logic [3:0] stage1_field;
  logic [3:0] stage2_field;
  logic [3:0] stage3_field;
  logic [3:0] stage4_field;

  logic [63:0] beat_hold;
  logic signed [17:0] low1 [LANES];               // weight times the low sample nibble
  logic signed [17:0] low2 [LANES];
  logic signed [16:0] high1 [LANES];              // weight times the high nibble, weighs 16
  logic signed [16:0] high2 [LANES];
  logic signed [9:0] value [LANES];

  logic [3:0] update;
  logic [3:0] clipped;
  logic [3:0] write_now;
  logic [119:0] word_hold [4];
  logic [7:0] word_address [4];
  logic [PARTS-1:0] write_delay [4];
  logic pipeline_empty;

  assign busy = (state != IDLE);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            state <= LOCATE;
          end
        end
        LOCATE: begin
          if (steps == 5'd0) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (weights_valid) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (run_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          if (weight_grant) begin
            state <= RECORD_WAIT;
          end
        end
        default: begin
          if (weight_answer) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign done = (state == RECORD_WAIT) & weight_answer;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || setup) begin
      weights_valid <= 1'b0;
    end else if (go) begin
      weights_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      record_segment <= segment;
      weight_zero <= (weight_old == '0);
      weight_total <= weight_old;
    end
    if (go) begin
      weight1 <= w1;
      weight2 <= w2;
      weight_total <= weight_total + WSUM_W'(w1) + WSUM_W'(w2);
    end
  end

  // RECORD
  assign weight_request = (state == RECORD) & ~abort;
  assign weight_address = {record_segment, 1'b1};
  assign weight_data = {22'd0, weight_total, weight2, weight1};

  // FIRST WORD
  // Index 128q of the bank's sums is word 12q + floor(8q/10), found by stepping 12 words and
  // 8 fields a segment.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      steps <= segment[6:2];
      word <= 8'd0;
      field <= 4'd0;
    end else if (state == LOCATE && steps != 5'd0) begin
      steps <= steps - 5'd1;
      if (field >= 4'd2) begin
        field <= field - 4'd2;
        word <= word + 8'd13;
      end else begin
        field <= field + 4'd8;
        word <= word + 8'd12;
      end
    end else if (state == RUN && beat_end) begin
      if (field == 4'd9) begin
        field <= 4'd0;
        word <= word + 8'd1;
      end else begin
        field <= field + 4'd1;
      end
    end
  end

  // BEAT SEQUENCE
  // Beat j holds index 128q + j of every sum memory; at two lanes memories 0 and 1 take the
  // first cycle of a beat and memories 2 and 3 the second.
  if (PARTS == 1) begin : g_one_part
    assign stage_part = '0;
    assign beat_end = 1'b1;
  end else begin : g_two_parts
    always_ff @(posedge clk) begin
      if (state != RUN) begin
        stage_part[0] <= 1'b0;
      end else begin
        stage_part[0] <= ~stage_part[0];
      end
      stage_part[STAGES-1:1] <= stage_part[STAGES-2:0];
    end
    assign beat_end = stage_part[0];
  end

  always_ff @(posedge clk) begin
    if (state != RUN) begin
      beat_count <= 7'd0;
    end else if (beat_end) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  assign run_last = beat_end & (beat_count == 7'd127);
  assign beat_read = (state == RUN) & (stage_part[0] == 1'b0);
  assign beat_address = beat_count;

  // PIPELINE FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], state == RUN};
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= (beat_count == 7'd0) | (field == 4'd0);
    stage1_last <= (beat_count == 7'd127) | (field == 4'd9);
    stage1_word <= word;
    stage1_field <= field;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_word <= stage1_word;
    stage2_field <= stage1_field;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_word <= stage2_word;
    stage3_field <= stage2_field;
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_word <= stage3_word;
    stage4_field <= stage3_field;
  end

  // WEIGHTED VALUES
  // The held beat moves down a part's width after its first part, so that the multipliers always
  // take the low positions and no select sits in front of them.
  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_part[1] == 1'b0) begin
      beat_hold <= beat_data;
    end else if (PARTS > 1 && stage_valid[2] && stage_part[2] == 1'b0) begin
      beat_hold <= beat_hold >> (16 * LANES);
    end
  end

  // A 13 by 8 product does not fit a cycle, so each is split at the sample's nibbles and the
  // four partial products are added in the next stage.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      low1[lane] <= weight1 * $signed({1'b0, beat_hold[16 * lane +: 4]});
      high1[lane] <= weight1 * $signed(beat_hold[16 * lane + 4 +: 4]);
      low2[lane] <= weight2 * $signed({1'b0, beat_hold[16 * lane + 8 +: 4]});
      high2[lane] <= weight2 * $signed(beat_hold[16 * lane + 12 +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [21:0] total;
      total = 22'(low1[lane]) + (22'(high1[lane]) <<< 4)
            + 22'(low2[lane]) + (22'(high2[lane]) <<< 4)
            + 22'sd512;
      value[lane] <= 10'(total >>> 10);
    end
  end

  // SUMS
  // A word is read in the cycle before its first update and used straight from the memory, and
  // written PARTS cycles after its last update, when the memory's next read is already done.
  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    localparam int LANE = memory % LANES;
    localparam int PART = memory / LANES;

    logic read_now;
    logic [119:0] base;
    logic signed [11:0] old_sum;
    logic signed [12:0] new_sum;
    logic signed [11:0] result;

    assign read_now = stage_valid[3] & stage3_first & (int'(stage_part[3]) == PART);
    assign update[memory] = stage_valid[4] & (int'(stage_part[4]) == PART);
    assign write_now[memory] = write_delay[memory][PARTS-1];

    assign base = stage4_first ? sum_rdata[memory] : word_hold[memory];
    assign old_sum = base[12 * stage4_field +: 12];
    assign new_sum = 13'(old_sum) + 13'(value[LANE]);
    assign clipped[memory] = (new_sum > 13'sd2047) | (new_sum < -13'sd2048);

    always_comb begin
      if (weight_zero) begin
        result = 12'(value[LANE]);
      end else if (new_sum > 13'sd2047) begin
        result = 12'sd2047;
      end else if (new_sum < -13'sd2048) begin
        result = -12'sd2048;
      end else begin
        result = new_sum[11:0];
      end
    end

    // Each field is a two-way select of the old word and the result, which every tool reads alike;
    // a variable part-select written after the whole word was read differently by one of them.
    logic [119:0] merged;

    always_comb begin
      for (int slot = 0; slot < 10; slot++) begin
        merged[12 * slot +: 12] = (int'(stage4_field) == slot) ? result : base[12 * slot +: 12];
      end
    end

    always_ff @(posedge clk) begin
      if (update[memory]) begin
        word_hold[memory] <= merged;
        word_address[memory] <= stage4_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        write_delay[memory] <= '0;
      end else begin
        for (int delay = PARTS - 1; delay > 0; delay--) begin
          write_delay[memory][delay] <= write_delay[memory][delay - 1];
        end
        write_delay[memory][0] <= update[memory] & stage4_last;
      end
    end

    assign sum_ce[memory] = (read_now | write_now[memory]) & ~abort;
    assign sum_we[memory] = write_now[memory] & ~abort;
    assign sum_address[memory] = write_now[memory] ? word_address[memory] : stage3_word;
    assign sum_wdata[memory] = word_hold[memory];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= ~weight_zero & |(update & clipped);
    end
  end

  always_comb begin
    pipeline_empty = (stage_valid == '0);
    for (int memory = 0; memory < 4; memory++) begin
      pipeline_empty &= (write_delay[memory] == '0);
    end
  end

endmodule
