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
  localparam int SLICES = 8;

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
  logic [1:0]                  next_column_next;
  logic                        take_behind;
  logic                        take;
  logic [255:0]                take_data;
  logic [1:0]                  entry_valid;
  logic [1:0]                  entry_valid_next;
  logic [1:0]                  entry_load;
  logic [1:0]                  entry_clk;
  logic [1:0][3:0]             entry_tag;
  logic [1:0][255:0]           entry_data;
  logic                        write_pointer;
  logic                        read_pointer;
  logic                        entry_free;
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

    // The pair's own valid stands in for the selected one, and the pair keeps its own copies of the order and of the
    // full buffer, so that the ready to its tiles starts at registers beside them and crosses no part of the strip.
    logic next_here;
    logic entries_full;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        next_here <= c == 0;
        entries_full <= 1'b0;
      end else begin
        next_here <= take ? (next_column_next == c) : next_here;
        entries_full <= ~transfer & (entries_full | take_behind);
      end
    end

    assign pair_pop[c] = pair_valid[c] & next_here & ~entries_full;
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
  assign next_column_next = next_column + {1'b0, next_beat};

  // A take fills the buffer when one entry is valid already, and only a transfer frees an entry of a full buffer
  assign take_behind = take & (|entry_valid);
  assign take = pair_valid[next_column] & entry_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_tile <= 3'd0;
      next_beat <= 1'b0;
    end else if (take) begin
      next_tile <= next_tile + {2'd0, next_beat};
      next_beat <= ~next_beat;
    end
  end

  // Each slice of 32 bits selects its column by select registers of its own, one-hot with next_column, so that no
  // select fans out along the strip.
  for (genvar s = 0; s < SLICES; s++) begin : g_take
    logic [COLUMNS-1:0]       column_select;
    logic [COLUMNS-1:0][31:0] column_data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        column_select <= 4'b0001;
      end else if (take & next_beat) begin
        column_select <= {column_select[COLUMNS-2:0], column_select[COLUMNS-1]};
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      assign column_data[c] = {32{column_select[c]}} & pair_data[c][32*s +: 32];
    end

    assign take_data[32*s +: 32] = column_data[0] | column_data[1] | column_data[2] | column_data[3];
  end

  // OUTPUT BUFFER
  // Two entries in take order, written under the write pointer and read under the read pointer. The entry under the
  // write pointer takes the selected beat in every cycle in which it is free, and only a take marks it valid, so the
  // entries' gate enables are registers alone and the port's drain_ready reaches none of them.
  assign entry_free = ~(&entry_valid);  // the entry under the write pointer, with no multiplexer on the tiles' ready
  assign transfer = entry_valid[read_pointer] & ports_enabled & drain_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = take & (write_pointer == 1'(e));
    assign entry_valid_next[e] = entry_load[e] | (entry_valid[e] & ~(transfer & (read_pointer == 1'(e))));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((~entry_valid[e] & (write_pointer == 1'(e))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_tag[e] <= {next_tile, next_beat};
      entry_data[e] <= take_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ transfer;
    end
  end

  // The port's data pins spread along the strip, so each slice of 32 bits selects its entry by select registers
  // of its own beside its pins, one-hot with the read pointer.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [1:0] slice_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slice_select <= 2'b01;
      end else if (transfer) begin
        slice_select <= {slice_select[0], slice_select[1]};
      end
    end

    assign drain_data[32*s +: 32] = ({32{slice_select[0]}} & entry_data[0][32*s +: 32]) |
                                    ({32{slice_select[1]}} & entry_data[1][32*s +: 32]);
  end

  assign drain_valid = entry_valid[read_pointer] & ports_enabled;
  assign drain_tag = entry_tag[read_pointer];

  // BLOCK END
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_drained <= 1'b0;
    end else begin
      block_drained <= transfer & (drain_tag == 4'hF);
    end
  end

endmodule
