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
  logic [1:0]                  entry_valid;
  logic [1:0]                  entry_valid_next;
  logic [1:0]                  entry_load;
  logic [1:0]                  entry_clk;
  logic [1:0][11:0]            entry_addr;
  logic [1:0][255:0]           entry_data;
  logic                        write_pointer;
  logic                        read_pointer;
  logic                        head_valid;
  logic [11:0]                 head_addr;
  logic                        broadcast_taken;
  logic                        broadcast_free;

  // PORT
  // The tiles re-register the core reset, so the port opens one cycle after the core logic leaves
  // reset, together with the tiles.
  always_ff @(posedge clk) begin
    tiles_released <= reset_n;
  end

  assign push = fill_valid & ready & ports_enabled;
  assign fill_ready = ready & ports_enabled;

  // The port takes a word in a cycle only if a buffer entry is free after the cycle before
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= tiles_released & ~(&entry_valid_next);
    end
  end

  // SKID BUFFER
  // Two entries in arrival order. A word is written into the entry under the write pointer, and the entry under the
  // read pointer is the oldest word (the head). While ready is high the entry under the write pointer is free, so it
  // takes the port's data in every such cycle, and only a push marks it valid. The entries' clock-gate enables are
  // then registers alone: neither the port's fill_valid nor the tiles' ready outputs, which both arrive late at
  // gates spread along the strip, reach them.
  assign head_valid = entry_valid[read_pointer];
  assign head_addr = entry_addr[read_pointer];
  assign pop = head_valid & broadcast_free;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_load[e] = push & (write_pointer == 1'(e));
    assign entry_valid_next[e] = entry_load[e] | (entry_valid[e] & ~(pop & (read_pointer == 1'(e))));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((ready & (write_pointer == 1'(e))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_addr[e] <= fill_addr;
      entry_data[e] <= fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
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

  // COLUMN COPIES
  // One copy of the word per column pair keeps the wires to the tiles short. Each copy has two entries, and the
  // broadcast stage holds at most one untaken word, so the entry under the copy's write pointer is always free. That
  // entry takes the head in every cycle, and its gate opens on the copy's write pointer alone. A pop to the column
  // moves the write pointer and a word taken by the pair moves the read pointer, so neither the port, the skid
  // buffer's state nor the tiles' ready outputs reach a gate across the strip.
  // Each copy selects the head by select registers of its own, one-hot with the read pointer, so that no select
  // fans out along the strip.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         copy_write;
    logic         copy_read;
    logic         copy_push;
    logic         copy_taken;
    logic [1:0]   copy_clk;
    logic [1:0]   head_select;
    logic         copy_store;
    logic [7:0]   copy_addr;
    logic [264:0] copy_head;
    logic [1:0]   store;
    logic [1:0][7:0]   addr;
    logic [1:0][255:0] data;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_select <= 2'b01;
      end else if (pop) begin
        head_select <= {head_select[0], head_select[1]};
      end
    end

    assign copy_head = ({265{head_select[0]}} & {entry_addr[0][8:0], entry_data[0]}) |
                       ({265{head_select[1]}} & {entry_addr[1][8:0], entry_data[1]});
    assign {copy_store, copy_addr} = copy_head[264:256];

    assign copy_push = pop & (head_addr[10:9] == c);
    assign copy_taken = |({tile_fill_valid[c + COLUMNS], tile_fill_valid[c]} &
                          {tile_fill_ready[c + COLUMNS], tile_fill_ready[c]});

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_write <= 1'b0;
        copy_read <= 1'b0;
      end else begin
        copy_write <= copy_write ^ copy_push;
        copy_read <= copy_read ^ copy_taken;
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_copy
      clock_gate u_copy_gate (
        .clk         (clk),
        .enable      ((copy_write == 1'(e)) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk[e])
      );

      always_ff @(posedge copy_clk[e]) begin
        store[e] <= copy_store;
        addr[e] <= copy_addr;
        data[e] <= copy_head[255:0];
      end
    end

    assign column_fill_store[c] = store[copy_read];
    assign column_fill_addr[c] = addr[copy_read];
    assign column_fill_data[c] = data[copy_read];
  end

endmodule
