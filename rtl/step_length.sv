// Step length of the next step, from the term counts of its activations.
module step_length
  import cta_pkg::*;
(
  input  logic [ACTIVATIONS-1:0][VALUE_BITS-1:0] values,
  input  logic [ACTIVATIONS-1:0][MAX_TERMS-1:1]  terms_above,
  output logic [MAX_TERMS-1:1]                   longer,       // bit k: the step lasts more than k cycles
  output logic                                   two_terms     // equals longer[1], from the bits
);

  // ANY LANE ABOVE EACH COUNT
  for (genvar count = 1; count < MAX_TERMS; count++) begin : threshold
    logic [ACTIVATIONS-1:0] above;

    for (genvar lane = 0; lane < ACTIVATIONS; lane++) begin : activation
      assign above[lane] = terms_above[lane][count];
    end

    assign longer[count] = |above;
  end

  // ANY LANE WITH TWO TERMS
  // The fill grant needs longer[1] in the bank-read cycle, ahead of the macros' address and enables, where the
  // recode's table is too slow. A byte has a single NAF term exactly when it is a power of two, so two set bits
  // are enough.
  logic [ACTIVATIONS-1:0] two_bits;

  for (genvar lane = 0; lane < ACTIVATIONS; lane++) begin : two_bit_lane
    logic [VALUE_BITS-1:0] value;
    logic [VALUE_BITS/2-1:0] pair_any;
    logic [VALUE_BITS/2-1:0] pair_both;

    assign value = values[lane];

    for (genvar pair = 0; pair < VALUE_BITS / 2; pair++) begin : bit_pair
      assign pair_any[pair] = value[2*pair] | value[2*pair+1];
      assign pair_both[pair] = value[2*pair] & value[2*pair+1];
    end

    assign two_bits[lane] = |pair_both
                         || (pair_any[0] && (pair_any[1] || pair_any[2] || pair_any[3]))
                         || (pair_any[1] && (pair_any[2] || pair_any[3]))
                         || (pair_any[2] && pair_any[3]);
  end

  assign two_terms = |two_bits;

endmodule
