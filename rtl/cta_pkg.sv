// Sizes and field widths of the convolution tile.
package cta_pkg;

  // ARRAY SIZE
  localparam int FILTER_COLUMNS = 4;
  localparam int WINDOWS = 4;
  localparam int BANK_COLUMNS = FILTER_COLUMNS;  // column c holds activation bank c and weight bank c
  localparam int LANES = 8;                       // activations per window, weights per filter column
  localparam int ACTIVATIONS = WINDOWS * LANES;

  // STORES
  localparam int VALUE_BITS = 8;
  localparam int ADDRESS_BITS = 8;
  localparam int BANK_BITS = LANES * VALUE_BITS;
  localparam int WORD_BITS = BANK_COLUMNS * BANK_BITS;

  // TERMS
  localparam int DIGITS = VALUE_BITS + 1;         // non-adjacent form of an unsigned byte
  localparam int MAX_TERMS = 5;
  localparam int STEP_BITS = 3;                   // cycle within a step, 0 to MAX_TERMS - 1

  // COMMANDS AND FILLS
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_POINTER_BITS = 3;
  localparam int FILL_WAIT_LIMIT = 4;
  localparam int FILL_WAIT_BITS = 3;

  // ARITHMETIC
  localparam int NEGATIVE_COUNT_BITS = 4;
  localparam int LANE_VALUE_BITS = 17;
  localparam int PAIR_BITS = 18;
  localparam int TREE_BITS = 20;
  localparam int SHIFTED_BITS = 28;
  localparam int ACCUMULATOR_BITS = 32;
  localparam int TILE_LATENCY = 6;                // command register to first accumulator update

  // DRAIN
  localparam int BEAT_WINDOWS = 2;
  localparam int DRAIN_BITS = BEAT_WINDOWS * FILTER_COLUMNS * ACCUMULATOR_BITS;

endpackage
