// Shared sizes of the Goldenrod-CFR datapath.
package cfr_pkg;

  // SHAPING FILTER
  localparam int SPAN = 6;                  // span in symbols, even, 6 to 10
  localparam int HALF_SPAN = SPAN / 2;
  localparam int TAPS = SPAN + 1;           // distinct taps t[0] to t[SPAN]
  localparam int TAP_WIDTH = 14;

  // SAMPLES AND SYMBOLS
  localparam int SAMPLE_WIDTH = 16;
  localparam int POINT_WIDTH = 14;
  localparam int RING_WIDTH = 3;
  localparam int CONTEXT_WIDTH = 9;
  localparam int SIDE_WIDTH = 14;           // {fill, bank, accept, start, acc, context}

  // SIDE BIT POSITIONS
  localparam int SIDE_FILL = 13;
  localparam int SIDE_BANK = 12;
  localparam int SIDE_ACCEPT = 11;
  localparam int SIDE_START = 10;
  localparam int SIDE_ACC = 9;

  // ADAPTATION
  localparam int BLOCK_SYMBOLS = 1440;
  localparam int SUM_WIDTH = 25;
  localparam int COUNT_WIDTH = 11;

  // FRAME STORE
  localparam int STORE_WORDS = 256;
  localparam int STORE_PTR_WIDTH = 9;       // word pointer with wrap bit

  // SCAN
  localparam int MOD_CHAINS = 8;
  localparam int FRM_CHAINS = 2;

endpackage
