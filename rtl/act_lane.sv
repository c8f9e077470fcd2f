// One activation lane: the digits still to issue and the term register.
module act_lane
  import cta_pkg::*;
(
  input  logic                       clk,            // gated lane clock
  input  logic                       load,
  input  logic [VALUE_BITS-1:0]      value,
  output logic [MAX_TERMS-1:1]       terms_above,
  output logic                       term_negative,
  output logic [DIGITS-1:0]          term_shift      // one-hot first-stage shift, zero when idle
);

  logic [DIGITS-1:0] recoded_positive;
  logic [DIGITS-1:0] recoded_negative;
  logic [DIGITS-1:0] positive;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] digits;
  logic [DIGITS-1:0] lowest;

  naf_recode u_recode (
    .value       (value),
    .positive    (recoded_positive),
    .negative    (recoded_negative),
    .terms_above (terms_above)
  );

  // LOWEST REMAINING DIGIT
  assign digits = positive | negative;
  assign lowest = digits & (~digits + DIGITS'(1));

  // DIGITS STILL TO ISSUE
  // The issued digit is cleared and the rest move down two places each cycle, so the lowest set bit is
  // already the first-stage shift k - 2t. Non-adjacent digits keep every remaining k at or above 2t.
  always_ff @(posedge clk) begin
    if (load) begin
      positive <= recoded_positive;
      negative <= recoded_negative;
    end
    else begin
      positive <= (positive & ~lowest) >> 2;
      negative <= (negative & ~lowest) >> 2;
    end
  end

  // TERM REGISTER
  always_ff @(posedge clk) begin
    term_shift <= lowest;
    term_negative <= |(negative & lowest);
  end

endmodule
