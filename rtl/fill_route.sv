// Fill path from the array port to the tiles, one word a cycle to different tiles.
module fill_route (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ports_enabled,
  input  logic                 scan_en,

  input  logic                 fill_valid,
  input  logic [11:0]          fill_addr,
  input  logic [255:0]         fill_data,
  output logic                 fill_ready,

  output logic [7:0]           tile_fill_valid,
  output logic [3:0]           column_fill_store,
  output logic [3:0][7:0]      column_fill_addr,
  output logic [3:0][255:0]    column_fill_data,
  input  logic [7:0]           tile_fill_ready
);

  localparam int COLUMNS = 4;

  logic                        tiles_released;
  logic                        ready;
  logic                        push;
  logic                        pop;
  logic                        head_valid;
  logic                        head_free;
  logic                        head_load;
  logic                        head_clk;
  logic [11:0]                 head_addr;
  logic [255:0]                head_data;
  logic                        skid_valid;
  logic                        skid_valid_next;
  logic                        skid_load;
  logic                        skid_clk;
  logic [11:0]                 skid_addr;
  logic [255:0]                skid_data;
  logic                        broadcast_taken;
  logic                        broadcast_free;
  logic [COLUMNS-1:0]          column_clk;

  // PORT
  // The tiles re-register the core reset, so the port opens one cycle after the core logic leaves
  // reset, together with the tiles.
  always_ff @(posedge clk) begin
    tiles_released <= reset_n;
  end

  assign push = fill_valid & ready & ports_enabled;
  assign fill_ready = ready & ports_enabled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= tiles_released & ~skid_valid_next;
    end
  end

  // HEAD AND SKID REGISTERS
  // The oldest word always stands in the head register, which drives the column copies with no logic between,
  // because those wires cross the strip. The multiplexer sits on the port side instead, where its select is a
  // register that settles long before the port's data arrives.
  assign pop = head_valid & broadcast_free;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (skid_valid | push);
  assign skid_load = push & ~head_free;
  assign skid_valid_next = skid_load | (skid_valid & ~head_free);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_load | ~head_free;
      skid_valid <= skid_valid_next;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_addr <= skid_addr;
      head_data <= skid_data;
    end else begin
      head_addr <= fill_addr;
      head_data <= fill_data;
    end
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= fill_addr;
    skid_data <= fill_data;
  end

  // BROADCAST STAGE
  assign broadcast_taken = |(tile_fill_valid & tile_fill_ready);
  assign broadcast_free = ~(|tile_fill_valid) | broadcast_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_fill_valid <= 8'd0;
    end else if (broadcast_free) begin
      tile_fill_valid <= {7'd0, pop} << head_addr[11:9];
    end
  end

  // One copy of the word per column pair keeps the wires to the tiles short. A copy loads the head whenever the
  // head is for its column and neither of its two tiles holds an untaken word. That covers every pop to the column,
  // and the enable depends only on the two tiles next to the copy.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0]   pair_valid;
    logic [1:0]   pair_ready;
    logic         column_load;
    logic         store;
    logic [7:0]   addr;
    logic [255:0] data;

    assign pair_valid = {tile_fill_valid[c + COLUMNS], tile_fill_valid[c]};
    assign pair_ready = {tile_fill_ready[c + COLUMNS], tile_fill_ready[c]};
    assign column_load = head_valid & (head_addr[10:9] == c) & (~(|pair_valid) | (|(pair_valid & pair_ready)));

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_load | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk[c])
    );

    always_ff @(posedge column_clk[c]) begin
      store <= head_addr[8];
      addr <= head_addr[7:0];
      data <= head_data;
    end

    assign column_fill_store[c] = store;
    assign column_fill_addr[c] = addr;
    assign column_fill_data[c] = data;
  end

endmodule
