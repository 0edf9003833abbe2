// Record request port of a bank, one access outstanding at a time.
module rcb_record_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // requesters
  input  logic        seed_request,
  input  logic [7:0]  seed_address,
  input  logic        cov_request,
  input  logic [7:0]  cov_address,
  input  logic [63:0] cov_data,
  input  logic        weight_request,
  input  logic [7:0]  weight_address,
  input  logic [63:0] weight_data,
  output logic        seed_grant,
  output logic        cov_grant,
  output logic        weight_grant,
  output logic        seed_answer,
  output logic        weight_answer,

  // pin registers
  output logic        issue,
  output logic        issue_write,
  output logic [7:0]  issue_address,
  output logic [63:0] issue_data,
  input  logic        answer_valid,
  output logic        outstanding
);

  typedef enum logic [1:0] {
    OWNER_SEED,
    OWNER_COV,
    OWNER_WEIGHT
  } owner_t;

  owner_t owner;

  // ARBITER
  // The covariance write goes first so that a segment's two record writes keep their order.
  assign cov_grant = ~outstanding & ~abort & cov_request;
  assign weight_grant = ~outstanding & ~abort & ~cov_request & weight_request;
  assign seed_grant = ~outstanding & ~abort & ~cov_request & ~weight_request & seed_request;
  assign issue = cov_grant | weight_grant | seed_grant;
  assign issue_write = ~seed_grant;

  always_comb begin
    issue_address = seed_address;
    issue_data = cov_data;
    if (cov_request) begin
      issue_address = cov_address;
    end else if (weight_request) begin
      issue_address = weight_address;
      issue_data = weight_data;
    end
  end

  // OUTSTANDING ACCESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      owner <= OWNER_SEED;
    end else if (issue) begin
      outstanding <= 1'b1;
      owner <= cov_grant ? OWNER_COV : (weight_grant ? OWNER_WEIGHT : OWNER_SEED);
    end else if (answer_valid) begin
      outstanding <= 1'b0;
    end
  end

  // ANSWERS
  // An answer to the covariance write needs no action, because the weight write follows it.
  assign seed_answer = answer_valid & outstanding & (owner == OWNER_SEED);
  assign weight_answer = answer_valid & outstanding & (owner == OWNER_WEIGHT);

endmodule
