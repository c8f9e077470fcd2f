// Start and done handshakes between the fabric and core clock domains.
module cdc_handshake (
  input  logic hclk,
  input  logic hresetn,
  input  logic start_write,
  output logic layer_busy,
  output logic done_event,
  output logic core_in_reset,

  input  logic clk,
  input  logic reset_n,
  input  logic layer_active,
  output logic start_take
);

  logic start_request;       // fabric, held until the core shows busy
  logic done_acknowledge;    // fabric
  logic core_busy;           // core, from the take until the done handshake ends
  logic done_request;        // core
  logic start_request_seen;
  logic done_acknowledge_seen;
  logic core_busy_seen;
  logic done_request_seen;
  logic core_reset_n_seen;
  logic core_running;
  logic layer_finished;

  // SYNCHRONIZERS
  sync_2ff u_start_request_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_request_seen)
  );

  sync_2ff u_done_acknowledge_sync (
    .clk      (clk),
    .data_in  (done_acknowledge),
    .data_out (done_acknowledge_seen)
  );

  sync_2ff u_core_busy_sync (
    .clk      (hclk),
    .data_in  (core_busy),
    .data_out (core_busy_seen)
  );

  sync_2ff u_done_request_sync (
    .clk      (hclk),
    .data_in  (done_request),
    .data_out (done_request_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .data_in  (reset_n),
    .data_out (core_reset_n_seen)
  );

  // FABRIC SIDE
  // The core drops busy and done at the same edge. The acknowledge masks busy for the one hclk cycle in which
  // their two synchronizers may disagree.
  assign core_running = core_busy_seen & ~done_acknowledge;
  assign core_in_reset = ~core_reset_n_seen;
  assign layer_busy = start_request | core_running;
  assign done_event = done_request_seen & ~done_acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_request <= 1'b0;
    end else if (core_running | core_in_reset) begin
      start_request <= 1'b0;
    end else if (start_write) begin
      start_request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done_acknowledge <= 1'b0;
    end else begin
      done_acknowledge <= done_request_seen;
    end
  end

  // CORE SIDE
  // A layer is taken only once the previous done handshake has fully returned, and its done is raised
  // only once the fabric has dropped the start request, so the fabric sees every change in order.
  assign start_take = start_request_seen & ~core_busy & ~done_request & ~done_acknowledge_seen;
  assign layer_finished = core_busy & ~done_request & ~layer_active & ~start_request_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_busy <= 1'b0;
    end else if (start_take) begin
      core_busy <= 1'b1;
    end else if (done_request & done_acknowledge_seen) begin
      core_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_request <= 1'b0;
    end else if (layer_finished) begin
      done_request <= 1'b1;
    end else if (done_acknowledge_seen) begin
      done_request <= 1'b0;
    end
  end

endmodule
