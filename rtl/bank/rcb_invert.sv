// Determinant, floor test and combining weights of one segment's covariance.
module rcb_invert
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  logic [COV_DIAG_REC_W-1:0]  a,
  input  logic [COV_DIAG_REC_W-1:0]  c,
  input  logic [COV_CROSS_REC_W-1:0] b,
  input  logic [15:0]                vref,
  input  logic [31:0]                det_floor,
  output logic                       done,
  output logic signed [WEIGHT_W-1:0] w1,
  output logic signed [WEIGHT_W-1:0] w2,
  output logic                       floor_hit
);

  // Cycle 0 is the start cycle. Division 1 runs in cycles 7 to 18 and division 2 in 19 to 30, and
  // done follows in cycle 32, or in cycle 7 on the floor path.

  logic gated_clk;
  logic busy;
  logic finish;

  logic [5:0] prepare;                      // one-hot, cycles 1 to 6
  logic signed [21:0] cross_term;           // b
  logic [21:0] magnitude1;                  // abs(c - b)
  logic [21:0] magnitude2;                  // abs(a - b)
  logic negative1;
  logic negative2;
  logic [22:0] magnitude_sum;               // s
  logic signed [42:0] determinant;
  logic floor_taken;
  logic bounded;                            // 4 VREF s > det: divide by s

  logic signed [23:0] left;
  logic signed [21:0] right;
  logic [42:0] product;

  logic dividing;
  logic second;
  logic [3:0] step;
  logic last_step;                          // twelfth step of a division
  logic closing;                            // apply the signs
  logic [41:0] remainder;
  logic [11:0] quotient;
  logic [11:0] first_quotient;
  logic [41:0] divisor;
  logic [42:0] shifted;
  logic [42:0] difference;
  logic take;
  logic [21:0] load_magnitude;

  // CLOCK GATE
  rcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign finish = (prepare[5] & floor_taken) | closing;
  assign last_step = dividing & (step == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~finish);
      done <= finish;
    end
  end

  // SEQUENCE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      prepare <= '0;
      dividing <= 1'b0;
      closing <= 1'b0;
    end else begin
      prepare <= {prepare[4:0], start};
      if (prepare[5]) begin
        dividing <= ~floor_taken;
      end else if (last_step & second) begin
        dividing <= 1'b0;
      end
      closing <= last_step & second;
    end
  end

  // DIFFERENCES
  always_ff @(posedge gated_clk) begin
    if (start) begin
      logic signed [22:0] difference1;
      logic signed [22:0] difference2;
      difference1 = 23'(c) - 23'($signed(b));
      difference2 = 23'(a) - 23'($signed(b));
      negative1 <= difference1[22];
      negative2 <= difference2[22];
      magnitude1 <= difference1[22] ? 22'(23'($signed(b)) - 23'(c)) : difference1[21:0];
      magnitude2 <= difference2[22] ? 22'(23'($signed(b)) - 23'(a)) : difference2[21:0];
      cross_term <= $signed(b);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prepare[0]) begin
      magnitude_sum <= 23'(magnitude1) + 23'(magnitude2);
    end
  end

  // MULTIPLIER
  // Operands ac, b^2, VREF s, VREF abs(u1), VREF abs(u2) are registered in cycles 0 to 4 and their
  // products come three cycles later. The last pair stays, so the product register keeps VREF abs(u2)
  // for the second division.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      left <= 24'(a);
      right <= 22'(c);
    end else if (prepare[0]) begin
      left <= 24'(cross_term);
      right <= cross_term;
    end else if (prepare[1]) begin
      left <= 24'(magnitude_sum);
      right <= 22'(vref);
    end else if (prepare[2]) begin
      left <= 24'(magnitude1);
    end else if (prepare[3]) begin
      left <= 24'(magnitude2);
    end
  end

  rcb_inv_multiplier u_multiplier (
    .clk     (gated_clk),
    .left    (left),
    .right   (right),
    .product (product)
  );

  // DETERMINANT AND BRANCHES
  always_ff @(posedge gated_clk) begin
    if (prepare[2]) begin
      determinant <= $signed(product);
    end else if (prepare[3]) begin
      determinant <= determinant - $signed(product);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prepare[4]) begin
      floor_taken <= (determinant <= $signed({5'b0, det_floor, 6'b0}));
      bounded <= ($signed(product << 2) > determinant);
    end
  end

  // DIVIDER
  // Restoring, one quotient bit a cycle. The quotient is at most 2048, so the dividend over 2^12
  // is below the divisor and twelve steps suffice. The low dividend bits shift in through quotient.
  // The shifted remainder is below twice the divisor, so bit 42 of the difference is its sign.
  assign divisor = bounded ? 42'(magnitude_sum) : determinant[41:0];
  assign shifted = {remainder, quotient[11]};
  assign difference = shifted - {1'b0, divisor};
  assign take = ~difference[42];
  assign load_magnitude = prepare[5] ? magnitude1 : magnitude2;

  always_ff @(posedge gated_clk) begin
    if (prepare[5] | (last_step & ~second)) begin
      remainder <= bounded ? 42'(load_magnitude[21:1]) : {product[40:0], 1'b0};
      quotient <= {bounded & load_magnitude[0], 11'b0};
    end else if (dividing) begin
      remainder <= take ? difference[41:0] : shifted[41:0];
      quotient <= {quotient[10:0], take};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prepare[5]) begin
      step <= '0;
      second <= 1'b0;
    end else if (dividing) begin
      step <= last_step ? 4'd0 : step + 4'd1;
      if (last_step & ~second) begin
        second <= 1'b1;
        first_quotient <= {quotient[10:0], take};
      end
    end
  end

  // WEIGHTS
  always_ff @(posedge gated_clk) begin
    if (finish) begin
      if (closing) begin
        w1 <= negative1 ? -$signed({1'b0, first_quotient}) : $signed({1'b0, first_quotient});
        w2 <= negative2 ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});
        floor_hit <= 1'b0;
      end else begin
        w1 <= 13'sd1024;
        w2 <= 13'sd1024;
        floor_hit <= 1'b1;
      end
    end
  end

endmodule
