// Ping-pong segment buffer of a bank with its fill and its two read streams.
module rcb_seg_buffer
  import rcb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 abort,

  // write bus, from the pin registers
  input  logic                 wr_valid,
  input  logic                 wr_first,
  input  logic                 wr_drop,
  input  logic [63:0]          wr_data,
  output logic                 fill_slot,
  output logic                 fill_start,
  output logic                 fill_done,
  output logic                 fill_drop,

  // estimate pass
  input  logic                 estimate_start,
  input  logic                 estimate_slot,
  input  logic                 group_ready,
  input  logic [LANES+1:0]     group_dec,
  input  logic [LANES+1:0]     group_era,
  output logic                 group_take,
  output logic                 group_take_last,
  output logic                 est_valid,
  output logic                 est_last,
  output logic [LANES*8-1:0]   est_y1,
  output logic [LANES*8-1:0]   est_y2,
  output logic [LANES+1:0]     est_dec,
  output logic [LANES+1:0]     est_era,

  // combine pass
  input  logic                 combine_read,
  input  logic                 combine_slot,
  input  logic [6:0]           combine_address,
  output logic [63:0]          combine_beat
);

  localparam int PARTS = 4 / LANES;               // groups a beat
  localparam int GROUPS = SEGMENT_POSITIONS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic filling;
  logic [6:0] fill_count;
  logic beat;

  logic estimate_active;
  logic estimate_open;
  logic estimate_buffer;
  logic [GROUP_BITS-1:0] group_count;
  logic estimate_read;
  logic [6:0] estimate_address;

  logic stage1_valid;
  logic stage1_last;
  logic stage1_read;
  logic [LANES+1:0] stage1_dec;
  logic [LANES+1:0] stage1_era;
  logic stage2_valid;
  logic stage2_last;
  logic [LANES+1:0] stage2_dec;
  logic [LANES+1:0] stage2_era;
  logic [63:0] beat_hold;
  logic [63:0] estimate_beat;

  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [6:0] ram_address [2];
  logic [63:0] ram_rdata [2];

  // FILL
  // A segment's beat b goes to word b of the free buffer. Beats outside a segment are ignored.
  assign beat = wr_valid & ~abort;
  assign fill_start = beat & wr_first;
  assign fill_drop = wr_drop & filling & ~abort;
  assign fill_done = beat & ~wr_first & filling & ~wr_drop & (fill_count == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      filling <= 1'b0;
      fill_slot <= 1'b0;
    end else if (fill_start) begin
      filling <= 1'b1;
    end else if (fill_drop || fill_done) begin
      filling <= 1'b0;
      fill_slot <= fill_slot ^ fill_done;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_count <= 7'd1;
    end else if (beat && filling) begin
      fill_count <= fill_count + 7'd1;
    end
  end

  // ESTIMATE READ
  // A group is issued when its decisions are ready; the beat is read with the first group of it
  // and held for the others, so that a stalled group never loses its samples.
  assign group_take = estimate_active & group_ready;
  assign group_take_last = group_take & (group_count == GROUP_BITS'(GROUPS - 1));
  assign estimate_read = group_take & (int'(group_count) % PARTS == 0);
  assign estimate_address = 7'(int'(group_count) / PARTS);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      estimate_active <= 1'b0;
    end else if (estimate_start) begin
      estimate_active <= 1'b1;
    end else if (group_take_last) begin
      estimate_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_start) begin
      estimate_buffer <= estimate_slot;
      group_count <= '0;
    end else if (group_take) begin
      group_count <= group_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= group_take;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= group_take_last;
    stage1_dec <= group_dec;
    stage1_era <= group_era;
    stage2_last <= stage1_last;
    stage2_dec <= stage1_dec;
    stage2_era <= stage1_era;
  end

  if (PARTS == 1) begin : g_read_every_group
    assign stage1_read = stage1_valid;
  end else begin : g_read_first_group
    always_ff @(posedge clk) begin
      stage1_read <= estimate_read;
    end
  end

  // The held beat moves down a group's width, so a group always takes the low positions.
  assign estimate_beat = estimate_buffer ? ram_rdata[1] : ram_rdata[0];

  always_ff @(posedge clk) begin
    if (stage1_read) begin
      beat_hold <= estimate_beat;
    end else if (PARTS > 1 && stage2_valid) begin
      beat_hold <= beat_hold >> (16 * LANES);
    end
  end

  // GROUP OUTPUT
  // An abort closes an open pass with one erased last group, so that the estimate unit ends its
  // pass and takes the next start cleanly. Its snapshot is ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_open <= 1'b0;
    end else if (estimate_start) begin
      estimate_open <= 1'b1;
    end else if (est_valid && est_last) begin
      estimate_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
    end else if (abort) begin
      est_valid <= (estimate_open | estimate_start) & ~(est_valid & est_last);
      est_last <= 1'b1;
    end else begin
      est_valid <= stage2_valid;
      est_last <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      est_y1[8 * lane +: 8] <= beat_hold[16 * lane +: 8];
      est_y2[8 * lane +: 8] <= beat_hold[16 * lane + 8 +: 8];
    end
    est_dec <= stage2_dec;
    est_era <= abort ? '1 : stage2_era;
  end

  // MACRO PORTS
  // Fill, estimate and combine never use the same buffer at once.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic fill_here;
    logic estimate_here;
    logic combine_here;

    assign fill_here = beat & (wr_first | filling) & (fill_slot == 1'(buffer));
    assign estimate_here = estimate_read & (estimate_buffer == 1'(buffer));
    assign combine_here = combine_read & (combine_slot == 1'(buffer));

    assign ram_ce[buffer] = fill_here | estimate_here | combine_here;
    assign ram_we[buffer] = fill_here;

    always_comb begin
      if (fill_here) begin
        ram_address[buffer] = wr_first ? 7'd0 : fill_count;
      end else if (estimate_here) begin
        ram_address[buffer] = estimate_address;
      end else begin
        ram_address[buffer] = combine_address;
      end
    end

    rcb_ram_seg u_ram (
      .clk   (clk),
      .ce    (ram_ce[buffer]),
      .we    (ram_we[buffer]),
      .addr  (ram_address[buffer]),
      .wdata (wr_data),
      .rdata (ram_rdata[buffer])
    );
  end

  assign combine_beat = combine_slot ? ram_rdata[1] : ram_rdata[0];

endmodule
