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

  // The first threshold gates the fill grant in the bank-read cycle, ahead of the macros' address and enables. A
  // byte has a single term exactly when it is a power of two, so it is two set bits, which is shorter than the table.
  logic [VALUE_BITS/2-1:0] pair_any;
  logic [VALUE_BITS/2-1:0] pair_both;

  for (genvar pair = 0; pair < VALUE_BITS / 2; pair++) begin : bit_pair
    assign pair_any[pair] = value[2*pair] | value[2*pair+1];
    assign pair_both[pair] = value[2*pair] & value[2*pair+1];
  end

  assign terms_above[1] = |pair_both
                       || (pair_any[0] && (pair_any[1] || pair_any[2] || pair_any[3]))
                       || (pair_any[1] && (pair_any[2] || pair_any[3]))
                       || (pair_any[2] && pair_any[3]);

  for (genvar threshold = 2; threshold < MAX_TERMS; threshold++) begin : count_threshold
    localparam logic [VALUES-1:0] ABOVE = above_table(threshold);

    assign terms_above[threshold] = ABOVE[value];
  end

endmodule
