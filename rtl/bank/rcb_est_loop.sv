// Covariance loop register of one term, updated once per group.
module rcb_est_loop
  import rcb_pkg::*;
#(
  parameter bit CROSS = 1'b0,                     // c12: two's complement, else never negative
  localparam int WIDTH = 26 + int'(CROSS)         // c11 and c22 stay below 2^26, c12 within +-2^26
) (
  input  logic             clk,
  input  logic             load,                  // take the seed
  input  logic [WIDTH-1:0] seed,
  input  logic             update,                // one group's drive is ready
  input  logic [LANES:1]   count,                 // one-hot valid positions in the group, none if zero
  input  logic [10:2]      leak_select,
  input  logic [WIDTH-1:0] drive,
  output logic [WIDTH-1:0] value
);

  logic signed [WIDTH:0] extended;
  logic [WIDTH-1:0] single;                       // C >> L
  logic [WIDTH-1:0] double;                       // C >> 2L
  logic [WIDTH-1:0] next;

  // carry of a 3:2 compressor, one bit short so that it can move up one place
  function automatic logic [WIDTH-2:0] majority(logic [WIDTH-2:0] x, logic [WIDTH-2:0] y, logic [WIDTH-2:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // LEAK SHIFTS
  assign extended = {CROSS & value[WIDTH-1], value};

  always_comb begin
    single = '0;
    double = '0;
    for (int leak = 2; leak <= 10; leak++) begin
      if (leak_select[leak]) begin
        single = single | WIDTH'(extended >>> leak);
        double = double | WIDTH'(extended >>> (2 * leak));
      end
    end
  end

  // CARRY-SAVE SUM AND ADDER
  // C - m (C >> L) + binom(m, 2) (C >> 2L) + Q, all modulo 2^WIDTH, which holds the result. The
  // subtracted terms enter inverted, and their +1 corrections take the free low bits of the carries.
  if (LANES == 2) begin : g_two
    logic [WIDTH-1:0] leak_term;
    logic [WIDTH-1:0] square_term;
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    logic [WIDTH-1:0] second_sum;
    logic [WIDTH-1:0] second_carry;

    assign leak_term = ~(({WIDTH{count[1]}} & single) | ({WIDTH{count[2]}} & (single << 1)));
    assign square_term = {WIDTH{count[2]}} & double;

    assign first_sum = value ^ leak_term ^ square_term;
    assign first_carry = {majority(value[WIDTH-2:0], leak_term[WIDTH-2:0], square_term[WIDTH-2:0]), 1'b1};

    assign second_sum = first_sum ^ first_carry ^ drive;
    assign second_carry = {majority(first_sum[WIDTH-2:0], first_carry[WIDTH-2:0], drive[WIDTH-2:0]), 1'b0};

    assign next = second_sum + second_carry;
  end else begin : g_four
    logic [WIDTH-1:0] leak_low;
    logic [WIDTH-1:0] leak_high;
    logic [WIDTH-1:0] square_low;
    logic [WIDTH-1:0] square_high;
    logic [WIDTH-1:0] first_sum;
    logic [WIDTH-1:0] first_carry;
    logic [WIDTH-1:0] other_sum;
    logic [WIDTH-1:0] other_carry;
    logic [WIDTH-1:0] second_sum;
    logic [WIDTH-1:0] second_carry;
    logic [WIDTH-1:0] third_sum;
    logic [WIDTH-1:0] third_carry;

    // m = 1 to 4 as (1 or 0) + (0, 2 or 4), binom(m, 2) = 0, 1, 3, 6 as (0, 1 or 2) + (0, 2 or 4)
    assign leak_low = ~({WIDTH{count[1] | count[3]}} & single);
    assign leak_high = ~(({WIDTH{count[2] | count[3]}} & (single << 1)) | ({WIDTH{count[4]}} & (single << 2)));
    assign square_low = ({WIDTH{count[2] | count[3]}} & double) | ({WIDTH{count[4]}} & (double << 1));
    assign square_high = ({WIDTH{count[3]}} & (double << 1)) | ({WIDTH{count[4]}} & (double << 2));

    assign first_sum = value ^ leak_low ^ leak_high;
    assign first_carry = {majority(value[WIDTH-2:0], leak_low[WIDTH-2:0], leak_high[WIDTH-2:0]), 1'b1};

    assign other_sum = square_low ^ square_high ^ drive;
    assign other_carry = {majority(square_low[WIDTH-2:0], square_high[WIDTH-2:0], drive[WIDTH-2:0]), 1'b1};

    assign second_sum = first_sum ^ first_carry ^ other_sum;
    assign second_carry = {majority(first_sum[WIDTH-2:0], first_carry[WIDTH-2:0], other_sum[WIDTH-2:0]), 1'b0};

    assign third_sum = second_sum ^ second_carry ^ other_carry;
    assign third_carry = {majority(second_sum[WIDTH-2:0], second_carry[WIDTH-2:0], other_carry[WIDTH-2:0]), 1'b0};

    assign next = third_sum + third_carry;
  end

  // LOOP REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      value <= seed;
    end else if (update) begin
      value <= next;
    end
  end

endmodule
