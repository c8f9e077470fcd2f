// Drain collection from the eight tiles to the array port in tile and beat order.
module drain_collect (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ports_enabled,
  input  logic                 scan_en,

  input  logic [7:0]           tile_drain_valid,
  input  logic [7:0]           tile_drain_beat,
  input  logic [7:0][255:0]    tile_drain_data,
  output logic [7:0]           tile_drain_ready,

  output logic                 drain_valid,
  output logic [3:0]           drain_tag,
  output logic [255:0]         drain_data,
  input  logic                 drain_ready,

  output logic                 block_drained
);

  localparam int COLUMNS = 4;

  logic [COLUMNS-1:0]          pair_south;    // 0 takes tile c, 1 takes tile c + 4
  logic [COLUMNS-1:0]          pair_valid;
  logic [COLUMNS-1:0][255:0]   pair_data;
  logic [COLUMNS-1:0]          pair_room;
  logic [COLUMNS-1:0]          pair_load;
  logic [COLUMNS-1:0]          pair_pop;
  logic [COLUMNS-1:0]          pair_clk;
  logic [2:0]                  next_tile;
  logic                        next_beat;
  logic [1:0]                  next_column;
  logic                        take;
  logic [255:0]                take_data;
  logic                        out_valid;
  logic                        out_free;
  logic                        out_load;
  logic                        out_clk;
  logic                        skid_valid;
  logic                        skid_load;
  logic [3:0]                  skid_tag;
  logic [255:0]                skid_data;
  logic                        skid_clk;
  logic                        transfer;

  // COLUMN PAIRS
  // Each pair takes two beats from its north tile, then two from its south tile, as the port order does.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_pair
    logic         offered_valid;
    logic         offered_beat;
    logic [255:0] offered_data;
    logic [255:0] held_data;

    assign offered_valid = pair_south[c] ? tile_drain_valid[c + COLUMNS] : tile_drain_valid[c];
    assign offered_beat = pair_south[c] ? tile_drain_beat[c + COLUMNS] : tile_drain_beat[c];
    assign offered_data = pair_south[c] ? tile_drain_data[c + COLUMNS] : tile_drain_data[c];

    // The pair's own valid stands in for the selected one, which keeps the ready to its tiles a short path.
    assign pair_pop[c] = pair_valid[c] & (next_column == c) & ~skid_valid;
    assign pair_room[c] = ~pair_valid[c] | pair_pop[c];
    assign pair_load[c] = offered_valid & pair_room[c];
    assign tile_drain_ready[c] = ~pair_south[c] & pair_room[c];
    assign tile_drain_ready[c + COLUMNS] = pair_south[c] & pair_room[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_valid[c] <= 1'b0;
        pair_south[c] <= 1'b0;
      end else begin
        pair_valid[c] <= pair_load[c] | (pair_valid[c] & ~pair_pop[c]);
        pair_south[c] <= pair_south[c] ^ (pair_load[c] & offered_beat);
      end
    end

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load[c] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[c])
    );

    always_ff @(posedge pair_clk[c]) begin
      held_data <= offered_data;
    end

    assign pair_data[c] = held_data;
  end

  // ORDER
  assign next_column = next_tile[1:0];
  assign take = pair_valid[next_column] & ~skid_valid;
  assign take_data = pair_data[next_column];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tile <= 3'd0;
      next_beat <= 1'b0;
    end else if (take) begin
      next_tile <= next_tile + {2'd0, next_beat};
      next_beat <= ~next_beat;
    end
  end

  // OUTPUT SKID BUFFER
  assign transfer = out_valid & ports_enabled & drain_ready;
  assign out_free = ~out_valid | transfer;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = take & ~out_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_load | ~out_free;
      skid_valid <= skid_load | (skid_valid & ~out_free);
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      drain_tag <= skid_tag;
      drain_data <= skid_data;
    end else begin
      drain_tag <= {next_tile, next_beat};
      drain_data <= take_data;
    end
  end

  // The skid register takes every word taken from the tiles, and only skid_load marks it valid: a word that goes
  // straight to the output register leaves a copy here that nothing reads. Its gate's enable then does not wait for
  // the port's drain_ready.
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag <= {next_tile, next_beat};
    skid_data <= take_data;
  end

  assign drain_valid = out_valid & ports_enabled;

  // BLOCK END
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_drained <= 1'b0;
    end else begin
      block_drained <= transfer & (drain_tag == 4'hF);
    end
  end

endmodule
