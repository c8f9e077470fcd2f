// Step length of the next step, from the term counts of its activations.
module step_length
  import cta_pkg::*;
(
  input  logic [ACTIVATIONS-1:0][MAX_TERMS-1:1] terms_above,
  output logic [MAX_TERMS-1:1]                  longer       // bit k: the step lasts more than k cycles
);

  // ANY LANE ABOVE EACH COUNT
  for (genvar count = 1; count < MAX_TERMS; count++) begin : threshold
    logic [ACTIVATIONS-1:0] above;

    for (genvar lane = 0; lane < ACTIVATIONS; lane++) begin : activation
      assign above[lane] = terms_above[lane][count];
    end

    assign longer[count] = |above;
  end

endmodule
