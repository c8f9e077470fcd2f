// Drain of a block's sixteen results as two 256-bit beats.
module tile_drain
  import cta_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       reset,
  input  logic                                                       port_enable,
  input  logic                                                       scan_en,
  input  logic                                                       copy_load,
  input  logic [WINDOWS-1:0][FILTER_COLUMNS-1:0][ACCUMULATOR_BITS-1:0] results,
  input  logic                                                       drain_ready,
  output logic                                                       drain_valid,
  output logic                                                       drain_beat,
  output logic [DRAIN_BITS-1:0]                                      drain_data,
  output logic                                                       results_held
);

  logic first_pending;
  logic second_pending;
  logic output_free;
  logic beat_load;
  logic data_clk;

  // BEAT SELECTION
  assign results_held = first_pending || second_pending;
  assign output_free = !drain_valid || drain_ready;
  assign beat_load = output_free && results_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
    end
    else if (copy_load) begin
      first_pending <= 1'b1;
      second_pending <= 1'b1;
    end
    else if (beat_load) begin
      if (first_pending) begin
        first_pending <= 1'b0;
      end
      else begin
        second_pending <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  // Lane j of beat b is PE (2b + j/4, j mod 4), which is the packed order of two windows' results.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (reset || beat_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    drain_data <= first_pending ? results[BEAT_WINDOWS-1:0] : results[WINDOWS-1:BEAT_WINDOWS];
  end

  always_ff @(posedge clk) begin
    drain_valid <= port_enable && (beat_load || (drain_valid && !drain_ready));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_beat <= 1'b0;
    end
    else if (beat_load) begin
      drain_beat <= !first_pending;
    end
  end

endmodule
