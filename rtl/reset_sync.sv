// Core reset synchronizer with an early release for the array's ports.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic ports_enabled,
  output logic reset_n
);

  logic [1:0] clear_stage;  // asynchronous clear, left out of the scan chains
  logic       released;
  logic [1:0] timed_stage;

  // ASYNCHRONOUS ASSERTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // Shift mode takes the reset from the pin, because the two flops above are not on a chain.
  assign released = scan_en ? rst_n : clear_stage[1];

  assign ports_enabled = released;

  // TIMED COPIES
  always_ff @(posedge clk) begin
    timed_stage <= {timed_stage[0], released};
  end

  assign reset_n = timed_stage[1];

endmodule
