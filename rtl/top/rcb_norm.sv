// Normalizer: segment reciprocals and the scaling of drained sums to soft samples.
module rcb_norm
  import rcb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // reciprocal preparation
  input  logic              prepare,         // start again from segment 0
  input  logic              advance,         // the drain pointer has moved on a segment
  input  logic              select,          // buffer the drain pointer uses now
  input  logic [6:0]        segments,
  output logic              ready,           // segment 0 is prepared

  // record reads
  output logic              rec_req,
  output logic [6:0]        rec_segment,     // reads record word 2s+1
  input  logic              rec_rvalid,
  input  logic [63:0]       rec_rdata,

  // drain stages 6 to 8
  input  logic              select_5,
  input  logic [47:0]       sums_6,
  input  logic              respond_6,
  output logic              soft_valid,
  output logic [31:0]       soft_data
);

  localparam int DIVIDE_STEPS = RECIP_W;
  localparam int ROUND = 1 << 13;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    FETCH  = 2'd1,     // record read in flight
    DIVIDE = 2'd2
  } state_t;

  state_t      state;
  logic [6:0]  target;                 // segment being prepared
  logic        dest;                   // its buffer
  logic        first;                  // segment 0 after a prepare
  logic        again;                  // a prepare came while a read was in flight
  logic [RECIP_W-1:0] recip [2];

  // divider
  logic [WSUM_W-1:0]  weight;
  logic        weight_zero;
  logic        weight_small;           // 2^24 / W does not fit 16 bits
  logic [15:0] remainder;
  logic [16:0] doubled;
  logic [RECIP_W-1:0] quotient;
  logic [4:0]  count;
  logic [RECIP_W-1:0] result;

  logic        issue;
  logic [6:0]  issue_target;
  logic        issue_dest;
  logic        issue_first;
  logic [6:0]  following;

  // pipeline
  logic [RECIP_W-1:0] recip_6;
  localparam int LEVELS = 6;
  localparam int CARRY_LOW = 7;        // the tree leaves carry bits 6:0 at zero
  localparam int ROWS [LEVELS + 1] = '{18, 12, 8, 6, 4, 3, 2};
  logic [27:0] tree [4][LEVELS + 1][18];
  logic [27:0] partial_7 [4];
  logic [27:CARRY_LOW] carry_7 [4];
  logic        respond_7;
  logic [27:0] total [4];
  logic [7:0]  sample [4];

  // RECIPROCAL CONTROL
  assign following = target == segments - 7'd1 ? 7'd0 : target + 7'd1;
  assign rec_segment = target;
  assign doubled = {remainder, 1'b0};
  assign result = weight_zero ? '0 : weight_small ? '1 : quotient;

  always_comb begin
    issue = 1'b0;
    issue_target = following;
    issue_dest = !select;
    issue_first = 1'b0;
    if ((prepare && (state != FETCH || rec_rvalid)) || (rec_rvalid && again)) begin
      issue = 1'b1;
      issue_target = 7'd0;
      issue_dest = 1'b0;
      issue_first = 1'b1;
    end else if (state == DIVIDE && count == 5'd0 && first) begin
      issue = 1'b1;
      issue_dest = 1'b1;
    end else if (advance) begin
      issue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      again <= 1'b0;
      ready <= 1'b0;
      rec_req <= 1'b0;
    end else begin
      rec_req <= issue;

      if (prepare)
        ready <= 1'b0;
      else if (state == DIVIDE && count == 5'd0 && first)
        ready <= 1'b1;

      if (prepare && state == FETCH && !rec_rvalid)
        again <= 1'b1;
      else if (rec_rvalid)
        again <= 1'b0;

      if (issue)
        state <= FETCH;
      else if (state == FETCH && rec_rvalid)
        state <= DIVIDE;
      else if (state == DIVIDE && count == 5'd0)
        state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      target <= issue_target;
      dest <= issue_dest;
      first <= issue_first;
    end
  end

  // DIVIDER
  // Restoring division of 2^24 by W. The remainder starts at 2^24 >> 16, which is below W
  // whenever the quotient fits; for smaller W the result is replaced anyway.
  always_ff @(posedge clk) begin
    if (state == FETCH && rec_rvalid) begin
      weight <= rec_rdata[41:26];
      weight_zero <= rec_rdata[41:26] == '0;
      weight_small <= rec_rdata[41:26] <= 16'd256;
      remainder <= 16'd256;
      count <= 5'(DIVIDE_STEPS);
    end else if (state == DIVIDE && count != 5'd0) begin
      count <= count - 5'd1;
      if (doubled >= {1'b0, weight}) begin
        remainder <= 16'(doubled - {1'b0, weight});
        quotient <= {quotient[RECIP_W-2:0], 1'b1};
      end else begin
        remainder <= doubled[15:0];
        quotient <= {quotient[RECIP_W-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE && count == 5'd0)
      recip[dest] <= result;
  end

  // STAGE 6: RECIPROCAL SELECT
  always_ff @(posedge clk)
    recip_6 <= recip[select_5];

  // STAGE 7: MULTIPLY
  // The product is left in carry-save form, so that the carry-propagate adder falls into the
  // next stage. With S = -2^11 s11 + L, the rows are L R[j] 2^j for every bit j of R, the
  // complement of s11 R at bit 11, and one constant row that holds the complement's +1 at
  // bit 11, its sign extension at bit 27 and the rounding term at bit 13.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [10:0] magnitude;
      logic        negative;
      magnitude = sums_6[12*i +: 11];
      negative = sums_6[12*i + 11];
      for (int level = 0; level <= LEVELS; level++)
        for (int row = 0; row < ROWS[0]; row++)
          tree[i][level][row] = '0;
      for (int j = 0; j < RECIP_W; j++)
        tree[i][0][j] = 28'(magnitude & {11{recip_6[j]}}) << j;
      tree[i][0][RECIP_W] = {1'b0, ~(recip_6 & {RECIP_W{negative}}), 11'd0};
      tree[i][0][RECIP_W + 1] = 28'(1 << 27) + 28'(ROUND) + 28'(1 << 11);

      for (int level = 0; level < LEVELS; level++) begin
        for (int k = 0; k < ROWS[level] / 3; k++) begin
          logic [27:0] a;
          logic [27:0] b;
          logic [27:0] c;
          a = tree[i][level][3*k];
          b = tree[i][level][3*k + 1];
          c = tree[i][level][3*k + 2];
          tree[i][level + 1][2*k] = a ^ b ^ c;
          tree[i][level + 1][2*k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
        for (int k = 3 * (ROWS[level] / 3); k < ROWS[level]; k++)
          tree[i][level + 1][k - ROWS[level] / 3] = tree[i][level][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      partial_7[i] <= tree[i][LEVELS][0];
      carry_7[i] <= tree[i][LEVELS][1][27:CARRY_LOW];
    end
  end

  // STAGE 8: ROUND AND SATURATE
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = partial_7[i] + {carry_7[i], CARRY_LOW'(0)};
      if (total[i][27:21] == '0 || total[i][27:21] == '1)
        sample[i] = total[i][21:14];
      else
        sample[i] = total[i][27] ? 8'h80 : 8'h7f;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      soft_data[8*i +: 8] <= sample[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_7 <= 1'b0;
      soft_valid <= 1'b0;
    end else begin
      respond_7 <= respond_6;
      soft_valid <= respond_7;
    end
  end

endmodule
