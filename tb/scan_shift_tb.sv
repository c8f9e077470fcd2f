`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int MAX_REPORTS = 4;

  logic [CLOCKS-1:0] clocks = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clocks   (clocks),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN
  // Each chain carries its own hashed sequence, so that a wrong length or a crossed chain shows. The bits come in
  // blocks of four, which toggles a quarter as many flops as a random stream and speeds the gate-level run.
  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] mixed;
    mixed = (32'(index >> 2) * 32'h9E3779B1) ^ (32'(chain + 1) * 32'h85EBCA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int errors [CHAINS];
  int compared [CHAINS];
  int failed = 0;

  // SHIFT
  // Each clock shifts its own chains while the other clocks stand still, so a flop on the wrong clock shows.
  task automatic shift(int clock);
    int cycles;
    logic expected;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_traced(chain) && chain_clock(chain) == clock && chain_length(chain) + PATTERN_BITS > cycles) begin
        cycles = chain_length(chain) + PATTERN_BITS;
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock(chain) != clock) begin
          continue;
        end
        if (chain_traced(chain) && cycle >= chain_length(chain)) begin
          expected = pattern_bit(chain, cycle - chain_length(chain)) ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_REPORTS) begin
              $display("SCAN chain %0d: bit %0d reads %b, expected %b", chain, cycle - chain_length(chain),
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(HALF_PERIOD_NS) clocks[clock] = 1'b1;
      #(HALF_PERIOD_NS) clocks[clock] = 1'b0;
    end
  endtask

  initial begin
    #(HALF_PERIOD_NS);
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift(clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_traced(chain)) begin
        $display("SCAN chain %0d: not traced in the netlist, not judged", chain);
      end
      else if (errors[chain] == 0 && compared[chain] >= PATTERN_BITS) begin
        $display("SCAN chain %0d: %0d bits back on %s after %0d cycles, inverted %0d", chain, compared[chain],
                 clock_name(chain_clock(chain)), chain_length(chain), chain_inverts(chain));
      end
      else begin
        $display("SCAN chain %0d: %0d of %0d bits wrong on %s", chain, errors[chain], compared[chain],
                 clock_name(chain_clock(chain)));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
