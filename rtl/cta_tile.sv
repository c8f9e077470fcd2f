// Convolution tile: two stores, 32 activation lanes and 16 processing elements.
module cta_tile
  import cta_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cmd_valid,
  input  logic [ADDRESS_BITS-1:0] cmd_act_addr,
  input  logic [ADDRESS_BITS-1:0] cmd_wgt_addr,
  input  logic                    cmd_first,
  input  logic                    cmd_last,
  output logic                    cmd_ready,
  input  logic                    fill_valid,
  input  logic                    fill_store,
  input  logic [ADDRESS_BITS-1:0] fill_addr,
  input  logic [WORD_BITS-1:0]    fill_data,
  output logic                    fill_ready,
  output logic                    drain_valid,
  output logic                    drain_beat,
  output logic [DRAIN_BITS-1:0]   drain_data,
  input  logic                    drain_ready,
  output logic                    busy,
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  logic reset_n_registered;
  logic reset;
  logic port_enable;

  logic fill_clk;
  logic fill_accept;
  logic fill_pending;
  logic fill_pending_next;
  logic fill_target;
  logic [ADDRESS_BITS-1:0] fill_address;
  logic [WORD_BITS-1:0] fill_word;
  logic act_fill_grant;
  logic wgt_fill_grant;
  logic fill_taken;

  logic read_spare;
  logic read_spare_if_longer;
  logic [BANK_COLUMNS-1:0] read_enable;
  logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] act_read_address;
  logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] wgt_read_address;
  logic [WORD_BITS-1:0] act_word;
  logic [WORD_BITS-1:0] wgt_word;

  logic [BANK_COLUMNS-1:0] operand_load;
  logic [BANK_COLUMNS-1:0] lane_enable;
  logic [BANK_COLUMNS-1:0] weight_enable;
  logic [BANK_COLUMNS-1:0] row_enable;
  logic [MAX_TERMS-1:1] next_longer;
  logic pair_enable;
  logic sum_enable;
  logic pair_first;
  logic [STEP_BITS-1:0] pair_cycle;
  logic accumulate_enable;
  logic copy_enable;
  logic copy_load;
  logic results_held;
  logic control_active;

  logic [ACTIVATIONS-1:0][MAX_TERMS-1:1] terms_above;
  logic [WINDOWS-1:0][LANES-1:0] term_negative;
  logic [WINDOWS-1:0][NEGATIVE_COUNT_BITS-1:0] negative_count;
  logic [WINDOWS-1:0][LANES-1:0][DIGITS-1:0] term_shift;
  logic [FILTER_COLUMNS-1:0][BANK_BITS-1:0] operand_weights;
  logic [FILTER_COLUMNS-1:0][BANK_BITS-1:0] row_weights;
  logic [WINDOWS-1:0][FILTER_COLUMNS-1:0][ACCUMULATOR_BITS-1:0] results;

  // RESET PIPELINE
  // The internal reset comes from a register. The port outputs also take the pin itself, so that they are
  // low from the first edge at which rst_n is sampled low.
  always_ff @(posedge clk) begin
    reset_n_registered <= rst_n;
  end

  assign reset = !reset_n_registered;
  assign port_enable = rst_n && reset_n_registered;

  // FILL PORT
  assign fill_accept = fill_valid && fill_ready;
  assign fill_taken = act_fill_grant || wgt_fill_grant;
  assign fill_pending_next = fill_accept || (fill_pending && !fill_taken);

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (reset || fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_target <= fill_store;
    fill_address <= fill_addr;
    fill_word <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
    end
    else begin
      fill_pending <= fill_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_ready <= port_enable && !fill_pending_next;
  end

  // STORES
  bank_store u_act_store (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (read_enable),
    .read_address (act_read_address),
    .read_spare   (read_spare),
    .read_spare_if_longer (read_spare_if_longer),
    .loading_longer (next_longer[1]),
    .fill_request (fill_pending && !fill_target),
    .fill_address (fill_address),
    .fill_data    (fill_word),
    .fill_grant   (act_fill_grant),
    .read_data    (act_word)
  );

  bank_store u_wgt_store (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (read_enable),
    .read_address (wgt_read_address),
    .read_spare   (read_spare),
    .read_spare_if_longer (read_spare_if_longer),
    .loading_longer (next_longer[1]),
    .fill_request (fill_pending && fill_target),
    .fill_address (fill_address),
    .fill_data    (fill_word),
    .fill_grant   (wgt_fill_grant),
    .read_data    (wgt_word)
  );

  // CONTROL
  tile_ctrl u_ctrl (
    .clk               (clk),
    .reset             (reset),
    .port_enable       (port_enable),
    .cmd_valid         (cmd_valid),
    .cmd_act_addr      (cmd_act_addr),
    .cmd_wgt_addr      (cmd_wgt_addr),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .cmd_ready         (cmd_ready),
    .next_longer       (next_longer),
    .fill_taken        (fill_taken),
    .read_spare        (read_spare),
    .read_spare_if_longer (read_spare_if_longer),
    .read_enable       (read_enable),
    .act_read_address  (act_read_address),
    .wgt_read_address  (wgt_read_address),
    .operand_load      (operand_load),
    .lane_enable       (lane_enable),
    .weight_enable     (weight_enable),
    .row_enable        (row_enable),
    .pair_enable       (pair_enable),
    .sum_enable        (sum_enable),
    .pair_first        (pair_first),
    .pair_cycle        (pair_cycle),
    .accumulate_enable (accumulate_enable),
    .copy_enable       (copy_enable),
    .copy_load         (copy_load),
    .results_held      (results_held),
    .active            (control_active)
  );

  // BANK COLUMNS
  for (genvar column = 0; column < BANK_COLUMNS; column++) begin : bank_column
    logic lane_clk;
    logic weight_clk;
    logic row_clk;
    logic [LANES-1:0] window_terms_negative;
    logic [NEGATIVE_COUNT_BITS-1:0] window_negatives;

    // Activation lanes
    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_enable[column]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : activation
      act_lane u_lane (
        .clk           (lane_clk),
        .load          (operand_load[column]),
        .value         (act_word[column*BANK_BITS + lane*VALUE_BITS +: VALUE_BITS]),
        .terms_above   (terms_above[column*LANES + lane]),
        .term_negative (term_negative[column][lane]),
        .term_shift    (term_shift[column][lane])
      );
    end

    // Negative terms of the window
    assign window_terms_negative = term_negative[column];

    always_comb begin
      window_negatives = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        window_negatives = window_negatives + NEGATIVE_COUNT_BITS'(window_terms_negative[lane]);
      end
    end

    assign negative_count[column] = window_negatives;

    // Operand and row weights
    // The row copy loads with the step's first terms, so the last term of a step never meets the next
    // step's operand weights.
    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_enable[column]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable[column]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge weight_clk) begin
      operand_weights[column] <= wgt_word[column*BANK_BITS +: BANK_BITS];
    end

    always_ff @(posedge row_clk) begin
      row_weights[column] <= operand_weights[column];
    end
  end

  // STEP LENGTH
  step_length u_step_length (
    .terms_above (terms_above),
    .longer      (next_longer)
  );

  // PROCESSING ELEMENTS
  for (genvar window = 0; window < WINDOWS; window++) begin : window_column
    for (genvar filter = 0; filter < FILTER_COLUMNS; filter++) begin : filter_row
      pe u_pe (
        .clk               (clk),
        .scan_en           (scan_en),
        .pair_enable       (pair_enable),
        .sum_enable        (sum_enable),
        .accumulate_enable (accumulate_enable),
        .copy_enable       (copy_enable),
        .pair_first        (pair_first),
        .pair_cycle        (pair_cycle),
        .term_negative     (term_negative[window]),
        .negative_count    (negative_count[window]),
        .term_shift        (term_shift[window]),
        .weights           (row_weights[filter]),
        .result            (results[window][filter])
      );
    end
  end

  // DRAIN
  tile_drain u_drain (
    .clk          (clk),
    .reset        (reset),
    .port_enable  (port_enable),
    .scan_en      (scan_en),
    .copy_load    (copy_load),
    .results      (results),
    .drain_ready  (drain_ready),
    .drain_valid  (drain_valid),
    .drain_beat   (drain_beat),
    .drain_data   (drain_data),
    .results_held (results_held)
  );

  // STATUS
  always_ff @(posedge clk) begin
    busy <= port_enable && (control_active || results_held || drain_valid);
  end

  // SCAN
  // The chains are stitched in layout, where scan_in is connected and scan_out is driven.
  assign scan_out = '0;

endmodule
