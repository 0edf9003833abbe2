// Record memory with its fixed-priority arbiter.
module rcb_rec_mem
  import rcb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // banks
  input  logic [BANKS-1:0]        rec_req,
  input  logic [BANKS-1:0]        rec_we,
  input  logic [BANKS-1:0][7:0]   rec_addr,
  input  logic [BANKS-1:0][63:0]  rec_wdata,
  output logic [BANKS-1:0]        rec_rvalid,
  output logic [63:0]             rec_rdata,   // shared by every reader

  // sector-start clear
  input  logic                    clear_valid,
  input  logic [7:0]              clear_addr,
  output logic                    clear_grant,

  // normalizer
  input  logic                    norm_req,
  input  logic [6:0]              norm_segment,   // word 2s+1
  output logic                    norm_rvalid,

  // register read-back
  input  logic                    host_req,
  input  logic [7:0]              host_addr,
  output logic                    host_rvalid
);

  // Requesters in priority order. The clear needs no answer.
  localparam int NORM = BANKS;
  localparam int HOST = BANKS + 1;
  localparam int READERS = BANKS + 2;

  logic [BANKS-1:0]       bank_pending;
  logic [BANKS-1:0]       bank_we;
  logic [7:0]             bank_addr [BANKS];
  logic [63:0]            bank_wdata [BANKS];
  logic                   norm_pending;
  logic [6:0]             norm_segment_q;
  logic                   host_pending;
  logic [7:0]             host_addr_q;

  logic [READERS-1:0]     grant;
  logic                   write;
  logic [7:0]             addr;
  logic [63:0]            wdata;

  logic                   ram_ce;
  logic                   ram_we;
  logic [7:0]             ram_addr;
  logic [63:0]            ram_wdata;
  logic [63:0]            ram_rdata;
  logic [READERS-1:0]     access_owner;
  logic [READERS-1:0]     data_owner;

  // PENDING REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pending <= '0;
      norm_pending <= 1'b0;
      host_pending <= 1'b0;
    end else begin
      bank_pending <= rec_req | (bank_pending & ~grant[BANKS-1:0]);
      norm_pending <= norm_req || (norm_pending && !grant[NORM]);
      host_pending <= host_req || (host_pending && !grant[HOST]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rec_req[b]) begin
        bank_we[b] <= rec_we[b];
        bank_addr[b] <= rec_addr[b];
        bank_wdata[b] <= rec_wdata[b];
      end
    end
    if (norm_req)
      norm_segment_q <= norm_segment;
    if (host_req)
      host_addr_q <= host_addr;
  end

  // ARBITER
  always_comb begin
    grant = '0;
    clear_grant = 1'b0;
    write = 1'b0;
    addr = host_addr_q;
    wdata = '0;
    if (bank_pending != '0) begin
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (bank_pending[b]) begin
          grant = '0;
          grant[b] = 1'b1;
          write = bank_we[b];
          addr = bank_addr[b];
          wdata = bank_wdata[b];
        end
      end
    end else if (clear_valid) begin
      clear_grant = 1'b1;
      write = 1'b1;
      addr = clear_addr;
    end else if (norm_pending) begin
      grant[NORM] = 1'b1;
      addr = {norm_segment_q, 1'b1};
    end else if (host_pending) begin
      grant[HOST] = 1'b1;
    end
  end

  // MEMORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      access_owner <= '0;
      data_owner <= '0;
      rec_rvalid <= '0;
      norm_rvalid <= 1'b0;
      host_rvalid <= 1'b0;
    end else begin
      ram_ce <= grant != '0 || clear_grant;
      ram_we <= write;
      access_owner <= grant;
      data_owner <= access_owner;
      rec_rvalid <= data_owner[BANKS-1:0];
      norm_rvalid <= data_owner[NORM];
      host_rvalid <= data_owner[HOST];
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= addr;
    if (write)
      ram_wdata <= wdata;
    if (data_owner != '0)
      rec_rdata <= ram_rdata;
  end

  rcb_ram_rec u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule
