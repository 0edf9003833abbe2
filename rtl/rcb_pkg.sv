// Sizing parameter and shared constants of the retry combiner.
package rcb_pkg;

  // SIZING
  localparam int LANES = 4;                 // positions a bank processes per cycle: 2 or 4

  // SECTOR GEOMETRY
  localparam int SEGMENT_POSITIONS = 512;
  localparam int SEGMENT_BEATS = 128;
  localparam int MAX_SEGMENTS = 72;
  localparam int BANKS = 4;
  localparam int MAX_READS = 8;
  localparam int DEC_WORDS = 2048;
  localparam int DEC_POSITIONS = 18;        // positions per decision word
  localparam int QUIET_CYCLES = 256;        // rc_valid low before a read may open

  // WIDTHS
  localparam int SAMPLE_W = 8;
  localparam int NOISE_W = 10;
  localparam int COV_W = 28;                // loop register, 8 fraction bits
  localparam int COV_DIAG_REC_W = 21;       // record format, 3 fraction bits
  localparam int COV_CROSS_REC_W = 22;
  localparam int WEIGHT_W = 13;             // 10 fraction bits
  localparam int SUM_W = 12;
  localparam int WSUM_W = 16;               // 10 fraction bits
  localparam int RECIP_W = 16;

endpackage
