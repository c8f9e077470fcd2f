// Processing element: terms of one window against the weights of one filter column, accumulated over a block.
module pe
  import cta_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 pair_enable,
  input  logic                                 sum_enable,
  input  logic                                 accumulate_enable,
  input  logic                                 copy_enable,
  input  logic                                 pair_first,      // first sum of a block, at the pair stage
  input  logic [STEP_BITS-1:0]                 pair_cycle,
  input  logic [LANES-1:0]                     term_negative,
  input  logic [NEGATIVE_COUNT_BITS-1:0]       negative_count,  // negative terms of the window
  input  logic [LANES-1:0][DIGITS-1:0]         term_shift,
  input  logic [LANES-1:0][VALUE_BITS-1:0]     weights,
  output logic [ACCUMULATOR_BITS-1:0]          result
);

  localparam int PAIRS = LANES / 2;

  logic pair_clk;
  logic sum_clk;
  logic accumulate_clk;
  logic copy_clk;

  logic [LANES-1:0][LANE_VALUE_BITS-1:0] lane_value;
  logic [PAIRS-1:0][TREE_BITS-1:0] pair_sum;     // sign-extended to the tree width
  logic [NEGATIVE_COUNT_BITS-1:0] pair_negatives;
  logic [TREE_BITS-1:0] tree_sum;
  logic [SHIFTED_BITS-1:0] shifted_sum;
  logic sum_first;
  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [ACCUMULATOR_BITS-1:0] total;

  // CLOCK GATES
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  // FIRST-STAGE SHIFT AND FIRST TREE LEVEL
  // A negative term is only inverted in its lane. The +1 of every negative term is added once, as the
  // window's count of negative terms, in the rest of the tree.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_shift
    logic [LANE_VALUE_BITS-1:0] extended;
    logic [LANE_VALUE_BITS-1:0] shifted;

    assign extended = {{(LANE_VALUE_BITS - VALUE_BITS){weights[lane][VALUE_BITS-1]}}, weights[lane]};

    always_comb begin
      shifted = '0;
      for (int shift = 0; shift < DIGITS; shift++) begin
        shifted = shifted | ({LANE_VALUE_BITS{term_shift[lane][shift]}} & (extended << shift));
      end
    end

    assign lane_value[lane] = shifted ^ {LANE_VALUE_BITS{term_negative[lane]}};
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : first_level
    logic [PAIR_BITS-1:0] sum;

    always_ff @(posedge pair_clk) begin
      sum <= {lane_value[2*pair][LANE_VALUE_BITS-1], lane_value[2*pair]}
           + {lane_value[2*pair+1][LANE_VALUE_BITS-1], lane_value[2*pair+1]};
    end

    assign pair_sum[pair] = {{(TREE_BITS - PAIR_BITS){sum[PAIR_BITS-1]}}, sum};
  end

  always_ff @(posedge pair_clk) begin
    pair_negatives <= negative_count;
  end

  // REST OF TREE
  always_comb begin
    tree_sum = TREE_BITS'(pair_negatives);
    for (int pair = 0; pair < PAIRS; pair++) begin
      tree_sum = tree_sum + pair_sum[pair];
    end
  end

  // SECOND-STAGE SHIFT BY 2T
  // Each element keeps its own copy of the block's first flag, to keep the clear off a tile-wide fanout.
  always_ff @(posedge sum_clk) begin
    shifted_sum <= {{(SHIFTED_BITS - TREE_BITS){tree_sum[TREE_BITS-1]}}, tree_sum} << {pair_cycle, 1'b0};
    sum_first <= pair_first;
  end

  // ACCUMULATE
  assign total = (sum_first ? '0 : accumulator)
               + {{(ACCUMULATOR_BITS - SHIFTED_BITS){shifted_sum[SHIFTED_BITS-1]}}, shifted_sum};

  always_ff @(posedge accumulate_clk) begin
    accumulator <= total;
  end

  // DRAIN COPY
  always_ff @(posedge copy_clk) begin
    result <= total;
  end

endmodule
