// Non-adjacent form of an unsigned byte, as digit masks and term count thresholds.
module naf_recode
  import cta_pkg::*;
(
  input  logic [VALUE_BITS-1:0]  value,
  output logic [DIGITS-1:0]      positive,
  output logic [DIGITS-1:0]      negative,
  output logic [MAX_TERMS-1:1]   terms_above    // bit k: more than k nonzero digits
);

  localparam int VALUES = 2 ** VALUE_BITS;

  logic [DIGITS-1:0] half;
  logic [DIGITS-1:0] three_halves;

  // DIGITS FROM 3X/2 AND X/2
  assign half = {2'b00, value[VALUE_BITS-1:1]};
  assign three_halves = {1'b0, value} + half;
  assign positive = three_halves & ~half;
  assign negative = ~three_halves & half;

  // TERM COUNT THRESHOLDS
  // The thresholds are looked up from the value instead of counted from the digits, which keeps the step
  // length off the 3x adder in the bank-read cycle.
  function automatic int naf_weight(int number);
    int rest;
    int weight;
    rest = number;
    weight = 0;
    while (rest != 0) begin
      if (rest % 2 == 1) begin
        weight = weight + 1;
        rest = (rest % 4 == 1) ? rest - 1 : rest + 1;
      end
      rest = rest / 2;
    end
    return weight;
  endfunction

  function automatic logic [VALUES-1:0] above_table(int threshold);
    logic [VALUES-1:0] table_bits;
    for (int number = 0; number < VALUES; number++) begin
      table_bits[number] = naf_weight(number) > threshold;
    end
    return table_bits;
  endfunction

  // The first threshold decides the fill grant in the bank-read cycle, ahead of the macros' address and enables
  // (bank_store, PORT ARBITRATION). A byte has more than one term exactly when it has two set bits: both bits of one
  // pair, or bits of two pairs. Each level is a net of its own, so that synthesis maps it as three levels of gates
  // and not for area alone.
  (* keep *) logic [VALUE_BITS/2-1:0] pair_none;
  (* keep *) logic [VALUE_BITS/2-1:0] pair_not_both;
  (* keep *) logic any_pair_both;
  (* keep *) logic low_pairs_any;
  (* keep *) logic high_pairs_any;
  (* keep *) logic both_halves_any;

  for (genvar pair = 0; pair < VALUE_BITS / 2; pair++) begin : bit_pair
    assign pair_none[pair] = !(value[2*pair] || value[2*pair+1]);
    assign pair_not_both[pair] = !(value[2*pair] && value[2*pair+1]);
  end

  assign any_pair_both = !(&pair_not_both);
  assign low_pairs_any = !(pair_none[0] || pair_none[1]);
  assign high_pairs_any = !(pair_none[2] || pair_none[3]);
  assign both_halves_any = !((pair_none[0] && pair_none[1]) || (pair_none[2] && pair_none[3]));
  assign terms_above[1] = any_pair_both || low_pairs_any || high_pairs_any || both_halves_any;

  for (genvar threshold = 2; threshold < MAX_TERMS; threshold++) begin : count_threshold
    localparam logic [VALUES-1:0] ABOVE = above_table(threshold);

    assign terms_above[threshold] = ABOVE[value];
  end

endmodule
