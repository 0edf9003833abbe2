// Register file of the retry combiner in the core clock domain.
module rcb_regs
  import rcb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       access,
  input  logic                       write,
  input  logic [3:0]                 index,
  input  logic [31:0]                write_data,
  output logic [31:0]                read_data,
  output logic [6:0]                 cfg_segments,
  output logic [7:0]                 cfg_tap0,
  output logic [7:0]                 cfg_tap1,
  output logic [7:0]                 cfg_tap2,
  output logic [3:0]                 cfg_leak,
  output logic [15:0]                cfg_vref,
  output logic [31:0]                cfg_det_floor,
  output logic [COV_DIAG_REC_W-1:0]  cfg_cov11,
  output logic [COV_DIAG_REC_W-1:0]  cfg_cov22,
  output logic [COV_CROSS_REC_W-1:0] cfg_cov12,
  output logic                       start_pulse,
  output logic                       rec_rd_req,
  output logic [7:0]                 rec_rd_addr,
  input  logic                       rec_rd_valid,
  input  logic [63:0]                rec_rd_data,
  input  logic [2:0]                 st_state,
  input  logic [3:0]                 st_reads,
  input  logic [3:0]                 st_bank_idle,
  input  logic [11:0]                st_loaded,
  input  logic [9:0]                 err_set
);

  // OFFSETS
  localparam logic [3:0] ID         = 4'd0;
  localparam logic [3:0] CTRL       = 4'd1;
  localparam logic [3:0] SEGMENTS   = 4'd2;
  localparam logic [3:0] TARGET     = 4'd3;
  localparam logic [3:0] LEAK       = 4'd4;
  localparam logic [3:0] VREF       = 4'd5;
  localparam logic [3:0] DET_FLOOR  = 4'd6;
  localparam logic [3:0] COV_INIT11 = 4'd7;
  localparam logic [3:0] COV_INIT22 = 4'd8;
  localparam logic [3:0] COV_INIT12 = 4'd9;
  localparam logic [3:0] STATUS     = 4'd10;
  localparam logic [3:0] ERROR      = 4'd11;
  localparam logic [3:0] REC_ADDR   = 4'd12;
  localparam logic [3:0] REC_DATA0  = 4'd13;
  localparam logic [3:0] REC_DATA1  = 4'd14;

  localparam logic [31:0] IDENTIFIER = 32'h5243_4231;

  logic        write_access;
  logic        segments_legal;
  logic        leak_legal;
  logic        config_event;
  logic [7:0]  error_set;
  logic [7:0]  error_clear;
  logic [7:0]  error;               // ERROR bits 9:8 and 5:0
  logic [7:0]  record_address;
  logic [4:0]  segments;            // SEGMENTS / 4
  logic [63:0] record_data;

  // LEGAL VALUES
  // SEGMENTS takes 4 to 72 in steps of 4, LEAK takes 2 to 10.
  assign segments_legal = (write_data[1:0] == 2'b00) & (write_data[6:2] != 5'd0) & (write_data[6:2] <= 5'd18);
  assign leak_legal     = (write_data[3:0] >= 4'd2) & (write_data[3:0] <= 4'd10);

  assign write_access = access & write;
  assign config_event = write_access & (((index == SEGMENTS) & ~segments_legal) | ((index == LEAK) & ~leak_legal));

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segments      <= 5'd18;
      cfg_tap0      <= 8'd0;
      cfg_tap1      <= 8'd0;
      cfg_tap2      <= 8'd0;
      cfg_leak      <= 4'd6;
      cfg_vref      <= 16'd256;
      cfg_det_floor <= 32'd0;
      cfg_cov11     <= COV_DIAG_REC_W'(2048);
      cfg_cov22     <= COV_DIAG_REC_W'(2048);
      cfg_cov12     <= '0;
    end else if (write_access) begin
      if ((index == SEGMENTS) & segments_legal) begin
        segments <= write_data[6:2];
      end
      if (index == TARGET) begin
        cfg_tap0 <= write_data[7:0];
        cfg_tap1 <= write_data[15:8];
        cfg_tap2 <= write_data[23:16];
      end
      if ((index == LEAK) & leak_legal) begin
        cfg_leak <= write_data[3:0];
      end
      if (index == VREF) begin
        cfg_vref <= write_data[15:0];
      end
      if (index == DET_FLOOR) begin
        cfg_det_floor <= write_data;
      end
      if (index == COV_INIT11) begin
        cfg_cov11 <= write_data[COV_DIAG_REC_W-1:0];
      end
      if (index == COV_INIT22) begin
        cfg_cov22 <= write_data[COV_DIAG_REC_W-1:0];
      end
      if (index == COV_INIT12) begin
        cfg_cov12 <= write_data[COV_CROSS_REC_W-1:0];
      end
    end
  end

  // START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= write_access & (index == CTRL) & write_data[0];
    end
  end

  // ERROR
  // An event in the same cycle as a clearing write leaves its bit set.
  assign error_set   = {err_set[9:8], err_set[5] | config_event, err_set[4:0]};
  assign error_clear = (write_access & (index == ERROR)) ? {write_data[9:8], write_data[5:0]} : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 8'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // RECORD READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_address <= 8'd0;
      rec_rd_req     <= 1'b0;
    end else begin
      rec_rd_req <= write_access & (index == REC_ADDR);
      if (write_access & (index == REC_ADDR)) begin
        record_address <= write_data[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_data <= 64'd0;
    end else if (rec_rd_valid) begin
      record_data <= rec_rd_data;
    end
  end

  assign cfg_segments = {segments, 2'b00};
  assign rec_rd_addr  = record_address;

  // READ MULTIPLEXER
  always_comb begin
    case (index)
      ID:         read_data = IDENTIFIER;
      SEGMENTS:   read_data = {25'd0, segments, 2'b00};
      TARGET:     read_data = {8'd0, cfg_tap2, cfg_tap1, cfg_tap0};
      LEAK:       read_data = {28'd0, cfg_leak};
      VREF:       read_data = {16'd0, cfg_vref};
      DET_FLOOR:  read_data = cfg_det_floor;
      COV_INIT11: read_data = 32'(cfg_cov11);
      COV_INIT22: read_data = 32'(cfg_cov22);
      COV_INIT12: read_data = 32'(cfg_cov12);
      STATUS:     read_data = {8'd0, st_loaded, st_bank_idle, st_reads, 1'b0, st_state};
      ERROR:      read_data = {22'd0, error[7:6], 2'b00, error[5:0]};
      REC_ADDR:   read_data = {24'd0, record_address};
      REC_DATA0:  read_data = record_data[31:0];
      REC_DATA1:  read_data = record_data[63:32];
      default:    read_data = 32'd0;
    endcase
  end

endmodule
