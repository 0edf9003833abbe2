// Decision memory with the detector's load port and the banks' read arbiter.
module rcb_dec_mem
  import rcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // load port
  input  logic                    load_valid,
  input  logic [35:0]             load_data,
  input  logic                    window_open,
  input  logic                    restart,
  input  logic [6:0]              segments,
  output logic                    load_event,
  output logic [11:0]             loaded,

  // bank reads
  input  logic [BANKS-1:0]        dec_req,
  input  logic [BANKS-1:0][10:0]  dec_addr,
  output logic [BANKS-1:0]        dec_rvalid,
  output logic [35:0]             dec_rdata
);

  localparam int DEPTH = 2;            // requests a bank may have outstanding

  // ceil(segments x 512 / 18) for the legal counts 4, 8 ... 72
  function automatic logic [11:0] load_limit(input logic [6:0] count);
    load_limit = 12'd0;
    for (int n = 4; n <= MAX_SEGMENTS; n += 4)
      if (count == 7'(n))
        load_limit = 12'((n * SEGMENT_POSITIONS + DEC_POSITIONS - 1) / DEC_POSITIONS);
  endfunction

  logic [11:0] limit;
  logic        load_accept;

  logic [10:0] queue [BANKS][DEPTH];
  logic [1:0]  queue_count [BANKS];
  logic [BANKS-1:0] waiting;
  logic [BANKS-1:0] grant;
  logic [1:0]  last;
  logic [10:0] grant_addr;

  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [35:0] ram_wdata;
  logic [38:0] ram_rdata;
  logic [BANKS-1:0] access_owner;
  logic [BANKS-1:0] data_owner;

  // LOAD POINTER
  assign load_accept = load_valid && window_open && loaded < limit;

  always_ff @(posedge clk) begin
    if (restart)
      limit <= load_limit(segments);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 12'd0;
      load_event <= 1'b0;
    end else begin
      if (restart)
        loaded <= 12'd0;
      else if (load_accept)
        loaded <= loaded + 12'd1;
      load_event <= load_valid && !load_accept;
    end
  end

  // REQUEST QUEUES
  always_comb begin
    for (int b = 0; b < BANKS; b++)
      waiting[b] = queue_count[b] != 2'd0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        queue_count[b] <= 2'd0;
      end else if (dec_req[b] && !grant[b]) begin
        queue_count[b] <= queue_count[b] + 2'd1;
      end else if (!dec_req[b] && grant[b]) begin
        queue_count[b] <= queue_count[b] - 2'd1;
      end
    end
  end

  // Entry 0 is the head. A grant shifts entry 1 down in the cycle a new request may land.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        queue[b][0] <= queue[b][1];
        if (dec_req[b] && queue_count[b] == 2'd1)
          queue[b][0] <= dec_addr[b];
        if (dec_req[b] && queue_count[b] == 2'd2)
          queue[b][1] <= dec_addr[b];
      end else if (dec_req[b]) begin
        if (queue_count[b] == 2'd0)
          queue[b][0] <= dec_addr[b];
        else
          queue[b][1] <= dec_addr[b];
      end
    end
  end

  // ROUND ROBIN
  // Loads come only in the open window, and the banks are idle there, so the window alone
  // decides who owns the memory port. This keeps the load check out of the grant path.
  always_comb begin
    logic [1:0] candidate;
    grant = '0;
    for (int step = 1; step <= BANKS; step++) begin
      candidate = last + 2'(step);
      if (waiting[candidate] && grant == '0 && !window_open)
        grant[candidate] = 1'b1;
    end
  end

  always_comb begin
    grant_addr = '0;
    for (int b = 0; b < BANKS; b++)
      if (grant[b])
        grant_addr = queue[b][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd0;
    end else begin
      for (int b = 0; b < BANKS; b++)
        if (grant[b])
          last <= 2'(b);
    end
  end

  // MEMORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      access_owner <= '0;
      data_owner <= '0;
      dec_rvalid <= '0;
    end else begin
      ram_ce <= load_accept || grant != '0;
      ram_we <= load_accept;
      access_owner <= grant;
      data_owner <= access_owner;
      dec_rvalid <= data_owner;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= load_accept ? loaded[10:0] : grant_addr;
    if (load_accept)
      ram_wdata <= load_data;
    if (data_owner != '0)
      dec_rdata <= ram_rdata[35:0];
  end

  rcb_ram_dec u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({3'b000, ram_wdata}),
    .rdata (ram_rdata)
  );

endmodule
