// Decision prefetch of a bank, served to the estimate pass in groups of positions.
module rcb_dec_prefetch
  import rcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               start,
  input  logic [6:0]         segment,
  output logic               busy,

  // decision requests
  output logic               request,
  output logic [10:0]        request_address,
  input  logic               answer_valid,
  input  logic [35:0]        answer_data,
  output logic               outstanding_any,

  // groups: bit 0 is position k0-2, bit 1 is k0-1, bit i+2 is k0+i
  output logic               group_ready,
  output logic [LANES+1:0]   group_dec,
  output logic [LANES+1:0]   group_era,
  input  logic               group_take,
  input  logic               group_last
);

  localparam int DEPTH = 4;                        // words held, the first two form the window
  localparam logic [35:0] ERASED_WORD = {18{2'b10}};

  typedef enum logic [1:0] {
    IDLE,
    LOCATE,
    FETCH
  } state_t;

  state_t state;
  logic [6:0] steps;
  logic [10:0] word;                               // first word while locating, then the next request
  logic [4:0] offset;                              // window position of k0-2
  logic [4:0] words_left;
  logic [1:0] outstanding;
  logic [1:0] stale;
  logic [2:0] count;
  logic [35:0] queue [DEPTH];

  logic placeholder;
  logic push;
  logic pop;
  logic [71:0] window;
  logic [71:0] shifted;

  assign busy = (state != IDLE);
  assign outstanding_any = (outstanding != 2'd0);
  assign request_address = word;

  // REQUESTS
  // Two at most in flight, and never more than the queue can take.
  assign request = (state == FETCH) & ~flush & (words_left != 5'd0) & (outstanding != 2'd2)
                 & ({1'b0, count} + {2'b00, outstanding} < 4'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      stale <= 2'd0;
    end else begin
      outstanding <= outstanding + {1'b0, request} - {1'b0, answer_valid};
      if (flush) begin
        stale <= outstanding - {1'b0, answer_valid};
      end else if (answer_valid && stale != 2'd0) begin
        stale <= stale - 2'd1;
      end
    end
  end

  // LOCATE AND FETCH
  // Position 512s-2 is found by stepping 28 words and 8 positions a segment from position -2,
  // which lies in word -1. Segment 0 keeps that word as an erased placeholder for its history.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (flush || (group_take && group_last)) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOCATE;
          end
        end
        LOCATE: begin
          if (steps == 7'd0) begin
            state <= FETCH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      steps <= segment;
      word <= 11'h7ff;
      offset <= 5'd16;
    end else if (state == LOCATE) begin
      if (steps != 7'd0) begin
        steps <= steps - 7'd1;
        if (offset >= 5'd10) begin
          offset <= offset - 5'd10;
          word <= word + 11'd29;
        end else begin
          offset <= offset + 5'd8;
          word <= word + 11'd28;
        end
      end else begin
        if (word == 11'h7ff) begin
          word <= 11'd0;
          words_left <= 5'd29;
        end else begin
          words_left <= (offset <= 5'd8) ? 5'd29 : 5'd30;
        end
      end
    end else begin
      if (request) begin
        word <= word + 11'd1;
        words_left <= words_left - 5'd1;
      end
      if (group_take) begin
        offset <= (offset + 5'(LANES) >= 5'd18) ? offset + 5'(LANES) - 5'd18 : offset + 5'(LANES);
      end
    end
  end

  // QUEUE
  assign placeholder = (state == LOCATE) & (steps == 7'd0) & (word == 11'h7ff);
  assign push = answer_valid & (stale == 2'd0);
  assign pop = group_take & (offset + 5'(LANES) >= 5'd18);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else if (flush || (group_take && group_last)) begin
      count <= 3'd0;
    end else if (placeholder) begin
      count <= 3'd1;
    end else begin
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (placeholder) begin
      queue[0] <= ERASED_WORD;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (pop) begin
          if (push && 3'(entry) == count - 3'd1) begin
            queue[entry] <= answer_data;
          end else if (entry < DEPTH - 1) begin
            queue[entry] <= queue[entry + 1];
          end
        end else if (push && 3'(entry) == count) begin
          queue[entry] <= answer_data;
        end
      end
    end
  end

  // GROUP WINDOW
  assign window = {queue[1], queue[0]};
  assign shifted = window >> {offset, 1'b0};
  assign group_ready = (state == FETCH) & (count != 3'd0)
                     & ((offset + 5'(LANES) + 5'd1 < 5'd18) | (count >= 3'd2));

  always_comb begin
    for (int position = 0; position < LANES + 2; position++) begin
      group_dec[position] = shifted[2 * position];
      group_era[position] = shifted[2 * position + 1];
    end
  end

endmodule
