package corr_pkg;

  // lags per tile, set from the first synthesis
  localparam int LAGS = 32;

  // width of a lag's step sum
  localparam int SUM_BITS = 13;

  localparam int TILES = 6;
  localparam int STEP_CYCLES = 256;
  localparam int DUMP_WORDS = 4 * LAGS;
  localparam int FRAME_WORDS = 1 + TILES * DUMP_WORDS + 16;

endpackage
