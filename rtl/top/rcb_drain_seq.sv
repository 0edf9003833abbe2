// Drain pointer and the hub stage of the drain read.
module rcb_drain_seq
  import rcb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              drain_req,       // port register, stage 1
  input  logic              window_open,
  input  logic              restart,
  input  logic [6:0]        segments,
  output logic              drain_event,

  // normalizer
  output logic              advance,         // the pointer has moved to the next segment
  output logic              select,          // reciprocal buffer of the pointer's segment

  // hub registers, stage 2
  output logic [BANKS-1:0]  drn_valid,
  output logic [7:0]        drn_addr,
  output logic [3:0]        drn_field,

  // shadow of the bank stages 3 to 5
  output logic              respond_5,
  output logic [BANKS-1:0]  bank_5,
  output logic              select_5
);

  localparam int FIELDS = 10;                                          // sums a macro word
  localparam int STEP_WORDS = SEGMENT_BEATS / FIELDS;                  // 12
  localparam int STEP_FIELDS = SEGMENT_BEATS - STEP_WORDS * FIELDS;    // 8

  // pointer
  logic [6:0] segment;
  logic [6:0] beat;
  logic [7:0] word;
  logic [3:0] field;
  logic [7:0] base_word;               // word and field of beat 0 of the pointer's segment
  logic [3:1] base_field;              // even, as segments start 128 sums apart
  logic [3:0] base_even;
  logic [7:0] step_word;
  logic [3:0] step_field;
  logic       accept;
  logic       last_beat;
  logic       last_segment;

  // stages 2 to 5
  logic       respond_2;
  logic       select_2;
  logic       respond_3;
  logic       respond_4;
  logic [BANKS-1:0] bank_3;
  logic [BANKS-1:0] bank_4;
  logic       select_3;
  logic       select_4;

  assign accept = drain_req && window_open;
  assign last_beat = beat == 7'(SEGMENT_BEATS - 1);
  assign last_segment = segment == segments - 7'd1;

  // Each group of four segments starts 128 sums further into the bank's macros.
  assign base_even = {base_field, 1'b0};

  always_comb begin
    if (base_even >= 4'(FIELDS - STEP_FIELDS)) begin
      step_field = base_even - 4'(FIELDS - STEP_FIELDS);
      step_word = base_word + 8'(STEP_WORDS + 1);
    end else begin
      step_field = base_even + 4'(STEP_FIELDS);
      step_word = base_word + 8'(STEP_WORDS);
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 1'b0;
      advance <= 1'b0;
    end else begin
      advance <= accept && last_beat;
      if (restart)
        select <= 1'b0;
      else if (accept && last_beat)
        select <= !select;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      segment <= 7'd0;
      beat <= 7'd0;
      word <= 8'd0;
      field <= 4'd0;
      base_word <= 8'd0;
      base_field <= 3'd0;
    end else if (accept) begin
      if (!last_beat) begin
        beat <= beat + 7'd1;
        if (field == 4'(FIELDS - 1)) begin
          field <= 4'd0;
          word <= word + 8'd1;
        end else begin
          field <= field + 4'd1;
        end
      end else if (last_segment) begin
        segment <= 7'd0;
        beat <= 7'd0;
        word <= 8'd0;
        field <= 4'd0;
        base_word <= 8'd0;
        base_field <= 3'd0;
      end else begin
        segment <= segment + 7'd1;
        beat <= 7'd0;
        if (segment[1:0] == 2'd3) begin
          word <= step_word;
          field <= step_field;
          base_word <= step_word;
          base_field <= step_field[3:1];
        end else begin
          word <= base_word;
          field <= base_even;
        end
      end
    end
  end

  // HUB STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= '0;
      respond_2 <= 1'b0;
      drain_event <= 1'b0;
    end else begin
      drn_valid <= '0;
      if (accept)
        drn_valid[segment[1:0]] <= 1'b1;
      respond_2 <= drain_req;
      drain_event <= drain_req && !window_open;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      drn_addr <= word;
      drn_field <= field;
    end
    select_2 <= select;
  end

  // BANK STAGES
  // A refused request travels with no bank selected, so the return multiplexer gives zero sums.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_3 <= 1'b0;
      respond_4 <= 1'b0;
      respond_5 <= 1'b0;
      bank_3 <= '0;
      bank_4 <= '0;
      bank_5 <= '0;
    end else begin
      respond_3 <= respond_2;
      respond_4 <= respond_3;
      respond_5 <= respond_4;
      bank_3 <= drn_valid;
      bank_4 <= bank_3;
      bank_5 <= bank_4;
    end
  end

  always_ff @(posedge clk) begin
    select_3 <= select_2;
    select_4 <= select_3;
    select_5 <= select_4;
  end

endmodule
