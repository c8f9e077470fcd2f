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

    if (count == 1) begin : first
      // The first threshold decides the fill grant in the bank-read cycle (bank_store, PORT ARBITRATION). Its OR is
      // kept as three levels of gates: none of four lanes, any of sixteen, any of all.
      (* keep *) logic [ACTIVATIONS/4-1:0] none_of_four;
      (* keep *) logic [ACTIVATIONS/16-1:0] any_of_sixteen;

      for (genvar group = 0; group < ACTIVATIONS / 4; group++) begin : four
        assign none_of_four[group] = !(|above[4*group +: 4]);
      end

      for (genvar group = 0; group < ACTIVATIONS / 16; group++) begin : sixteen
        assign any_of_sixteen[group] = !(&none_of_four[4*group +: 4]);
      end

      assign longer[count] = |any_of_sixteen;
    end
    else begin : other
      assign longer[count] = |above;
    end
  end

endmodule
