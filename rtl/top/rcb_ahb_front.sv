// AHB-Lite slave on the fabric clock and the request side of the register crossing.
module rcb_ahb_front (
  input  logic        hclk,
  input  logic        rst_n,              // synchronized hresetn
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        core_rst_n,         // clk domain
  output logic        request,
  output logic [3:0]  index,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,        // clk domain
  input  logic [31:0] read_data           // clk domain, stable while acknowledge is high
);

  localparam logic [9:0] LAST_INDEX = 10'd14;

  logic        core_running;
  logic        acknowledged;
  logic        taken;
  logic        illegal;
  logic        refuse;
  logic        waiting;
  logic        done;
  logic        error_first;
  logic        error_next;
  logic        waiting_next;
  logic        ready;
  logic        response;
  logic [3:0]  index_hold;
  logic        write_hold;
  logic [31:0] write_data_hold;
  logic [31:0] read_data_hold;

  // SYNCHRONIZERS
  rcb_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  rcb_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledged)
  );

  // ADDRESS PHASE
  assign taken   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign illegal = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:2] > LAST_INDEX);
  assign refuse  = illegal | ~core_running | ~rst_n;

  // RESPONSE
  // The response flags have no reset, so that a transfer taken while this side is in reset
  // still gets its two-cycle ERROR. Without a transfer they settle within two cycles.
  assign done         = request & acknowledged;
  assign error_first  = response & ~ready;
  assign error_next   = (taken & refuse) | (waiting & (~core_running | ~rst_n));
  assign waiting_next = rst_n & core_running & ((taken & ~illegal) | (waiting & ~done));

  always_ff @(posedge hclk) begin
    waiting  <= waiting_next;
    ready    <= ~(error_next | waiting_next);
    response <= error_next | error_first;
  end

  // CROSSING REQUEST
  // The request rises only once the previous acknowledge has fallen. It waits one cycle after the
  // address phase, for the write data and for a fabric reset that fell just before the address phase.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= core_running & waiting & ~acknowledged;
    end
  end

  // HOLD REGISTERS
  always_ff @(posedge hclk) begin
    if (taken & ~refuse) begin
      index_hold <= ahb_haddr[5:2];
      write_hold <= ahb_hwrite;
    end
  end

  // Write data is valid in the data phase and stays until the request rises.
  always_ff @(posedge hclk) begin
    if (waiting & ~request) begin
      write_data_hold <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (waiting & done & ~write_hold) begin
      read_data_hold <= read_data;
    end
  end

  assign index         = index_hold;
  assign write         = write_hold;
  assign write_data    = write_data_hold;
  assign ahb_hreadyout = ready;
  assign ahb_hresp     = response;
  assign ahb_hrdata    = read_data_hold;

endmodule
