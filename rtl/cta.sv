// Tody-CTA array top: eight tiles and the logic they share.
module cta (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  input  logic         fill_valid,
  input  logic [11:0]  fill_addr,
  input  logic [255:0] fill_data,
  output logic         fill_ready,

  output logic         drain_valid,
  output logic [3:0]   drain_tag,
  output logic [255:0] drain_data,
  input  logic         drain_ready,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                ports_enabled;
  logic                core_reset_n;
  logic                start_write;
  logic                layer_busy;
  logic                done_event;
  logic                core_in_reset;
  logic [15:0]         blocks;
  logic [7:0]          steps;
  logic [7:0]          act_base;
  logic [7:0]          act_stride;
  logic [7:0]          wgt_base;
  logic [7:0]          wgt_stride;
  logic                start_take;
  logic                layer_active;
  logic                block_drained;
  logic [3:0]          cmd_valid;       // copy c to tiles c and c + 4
  logic [3:0][7:0]     cmd_act_addr;
  logic [3:0][7:0]     cmd_wgt_addr;
  logic [3:0]          cmd_first;
  logic [3:0]          cmd_last;
  logic [7:0]          cmd_ready;
  logic [7:0]          tile_fill_valid;
  logic [3:0]          column_fill_store;
  logic [3:0][7:0]     column_fill_addr;
  logic [3:0][255:0]   column_fill_data;
  logic [7:0]          tile_fill_ready;
  logic [7:0]          tile_drain_valid;
  logic [7:0]          tile_drain_beat;
  logic [7:0][255:0]   tile_drain_data;
  logic [7:0]          tile_drain_ready;
  logic [8:0][7:0]     scan_link;       // chain c enters tile t on bit c of link t

  // RESET
  reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ports_enabled (ports_enabled),
    .reset_n       (core_reset_n)
  );

  // FABRIC
  ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .start_write   (start_write),
    .layer_busy    (layer_busy),
    .done_event    (done_event),
    .core_in_reset (core_in_reset),
    .blocks        (blocks),
    .steps         (steps),
    .act_base      (act_base),
    .act_stride    (act_stride),
    .wgt_base      (wgt_base),
    .wgt_stride    (wgt_stride)
  );

  cdc_handshake u_cdc_handshake (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .start_write   (start_write),
    .layer_busy    (layer_busy),
    .done_event    (done_event),
    .core_in_reset (core_in_reset),
    .clk           (clk),
    .reset_n       (core_reset_n),
    .layer_active  (layer_active),
    .start_take    (start_take)
  );

  // SEQUENCER
  layer_seq u_layer_seq (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .start_take        (start_take),
    .blocks_config     (blocks),
    .steps_config      (steps),
    .act_base_config   (act_base),
    .act_stride_config (act_stride),
    .wgt_base_config   (wgt_base),
    .wgt_stride_config (wgt_stride),
    .block_drained     (block_drained),
    .layer_active      (layer_active),
    .cmd_valid         (cmd_valid),
    .cmd_act_addr      (cmd_act_addr),
    .cmd_wgt_addr      (cmd_wgt_addr),
    .cmd_first         (cmd_first),
    .cmd_last          (cmd_last),
    .cmd_ready         (cmd_ready)
  );

  // FILL AND DRAIN
  fill_route u_fill_route (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .ports_enabled     (ports_enabled),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_addr         (fill_addr),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .tile_fill_valid   (tile_fill_valid),
    .column_fill_store (column_fill_store),
    .column_fill_addr  (column_fill_addr),
    .column_fill_data  (column_fill_data),
    .tile_fill_ready   (tile_fill_ready)
  );

  drain_collect u_drain_collect (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .ports_enabled    (ports_enabled),
    .scan_en          (scan_en),
    .tile_drain_valid (tile_drain_valid),
    .tile_drain_beat  (tile_drain_beat),
    .tile_drain_data  (tile_drain_data),
    .tile_drain_ready (tile_drain_ready),
    .drain_valid      (drain_valid),
    .drain_tag        (drain_tag),
    .drain_data       (drain_data),
    .drain_ready      (drain_ready),
    .block_drained    (block_drained)
  );

  // TILES
  // Tile t sits in column t mod 4, with tiles 0 to 3 in the north row.
  cta_tile u_tile_0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[0]),
    .cmd_act_addr (cmd_act_addr[0]),
    .cmd_wgt_addr (cmd_wgt_addr[0]),
    .cmd_first    (cmd_first[0]),
    .cmd_last     (cmd_last[0]),
    .cmd_ready    (cmd_ready[0]),
    .fill_valid   (tile_fill_valid[0]),
    .fill_store   (column_fill_store[0]),
    .fill_addr    (column_fill_addr[0]),
    .fill_data    (column_fill_data[0]),
    .fill_ready   (tile_fill_ready[0]),
    .drain_valid  (tile_drain_valid[0]),
    .drain_beat   (tile_drain_beat[0]),
    .drain_data   (tile_drain_data[0]),
    .drain_ready  (tile_drain_ready[0]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[0]),
    .scan_out     (scan_link[1])
  );

  cta_tile u_tile_1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[1]),
    .cmd_act_addr (cmd_act_addr[1]),
    .cmd_wgt_addr (cmd_wgt_addr[1]),
    .cmd_first    (cmd_first[1]),
    .cmd_last     (cmd_last[1]),
    .cmd_ready    (cmd_ready[1]),
    .fill_valid   (tile_fill_valid[1]),
    .fill_store   (column_fill_store[1]),
    .fill_addr    (column_fill_addr[1]),
    .fill_data    (column_fill_data[1]),
    .fill_ready   (tile_fill_ready[1]),
    .drain_valid  (tile_drain_valid[1]),
    .drain_beat   (tile_drain_beat[1]),
    .drain_data   (tile_drain_data[1]),
    .drain_ready  (tile_drain_ready[1]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[1]),
    .scan_out     (scan_link[2])
  );

  cta_tile u_tile_2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[2]),
    .cmd_act_addr (cmd_act_addr[2]),
    .cmd_wgt_addr (cmd_wgt_addr[2]),
    .cmd_first    (cmd_first[2]),
    .cmd_last     (cmd_last[2]),
    .cmd_ready    (cmd_ready[2]),
    .fill_valid   (tile_fill_valid[2]),
    .fill_store   (column_fill_store[2]),
    .fill_addr    (column_fill_addr[2]),
    .fill_data    (column_fill_data[2]),
    .fill_ready   (tile_fill_ready[2]),
    .drain_valid  (tile_drain_valid[2]),
    .drain_beat   (tile_drain_beat[2]),
    .drain_data   (tile_drain_data[2]),
    .drain_ready  (tile_drain_ready[2]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[2]),
    .scan_out     (scan_link[3])
  );

  cta_tile u_tile_3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[3]),
    .cmd_act_addr (cmd_act_addr[3]),
    .cmd_wgt_addr (cmd_wgt_addr[3]),
    .cmd_first    (cmd_first[3]),
    .cmd_last     (cmd_last[3]),
    .cmd_ready    (cmd_ready[3]),
    .fill_valid   (tile_fill_valid[3]),
    .fill_store   (column_fill_store[3]),
    .fill_addr    (column_fill_addr[3]),
    .fill_data    (column_fill_data[3]),
    .fill_ready   (tile_fill_ready[3]),
    .drain_valid  (tile_drain_valid[3]),
    .drain_beat   (tile_drain_beat[3]),
    .drain_data   (tile_drain_data[3]),
    .drain_ready  (tile_drain_ready[3]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[3]),
    .scan_out     (scan_link[4])
  );

  cta_tile u_tile_4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[0]),
    .cmd_act_addr (cmd_act_addr[0]),
    .cmd_wgt_addr (cmd_wgt_addr[0]),
    .cmd_first    (cmd_first[0]),
    .cmd_last     (cmd_last[0]),
    .cmd_ready    (cmd_ready[4]),
    .fill_valid   (tile_fill_valid[4]),
    .fill_store   (column_fill_store[0]),
    .fill_addr    (column_fill_addr[0]),
    .fill_data    (column_fill_data[0]),
    .fill_ready   (tile_fill_ready[4]),
    .drain_valid  (tile_drain_valid[4]),
    .drain_beat   (tile_drain_beat[4]),
    .drain_data   (tile_drain_data[4]),
    .drain_ready  (tile_drain_ready[4]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[4]),
    .scan_out     (scan_link[5])
  );

  cta_tile u_tile_5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[1]),
    .cmd_act_addr (cmd_act_addr[1]),
    .cmd_wgt_addr (cmd_wgt_addr[1]),
    .cmd_first    (cmd_first[1]),
    .cmd_last     (cmd_last[1]),
    .cmd_ready    (cmd_ready[5]),
    .fill_valid   (tile_fill_valid[5]),
    .fill_store   (column_fill_store[1]),
    .fill_addr    (column_fill_addr[1]),
    .fill_data    (column_fill_data[1]),
    .fill_ready   (tile_fill_ready[5]),
    .drain_valid  (tile_drain_valid[5]),
    .drain_beat   (tile_drain_beat[5]),
    .drain_data   (tile_drain_data[5]),
    .drain_ready  (tile_drain_ready[5]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[5]),
    .scan_out     (scan_link[6])
  );

  cta_tile u_tile_6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[2]),
    .cmd_act_addr (cmd_act_addr[2]),
    .cmd_wgt_addr (cmd_wgt_addr[2]),
    .cmd_first    (cmd_first[2]),
    .cmd_last     (cmd_last[2]),
    .cmd_ready    (cmd_ready[6]),
    .fill_valid   (tile_fill_valid[6]),
    .fill_store   (column_fill_store[2]),
    .fill_addr    (column_fill_addr[2]),
    .fill_data    (column_fill_data[2]),
    .fill_ready   (tile_fill_ready[6]),
    .drain_valid  (tile_drain_valid[6]),
    .drain_beat   (tile_drain_beat[6]),
    .drain_data   (tile_drain_data[6]),
    .drain_ready  (tile_drain_ready[6]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[6]),
    .scan_out     (scan_link[7])
  );

  cta_tile u_tile_7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .cmd_valid    (cmd_valid[3]),
    .cmd_act_addr (cmd_act_addr[3]),
    .cmd_wgt_addr (cmd_wgt_addr[3]),
    .cmd_first    (cmd_first[3]),
    .cmd_last     (cmd_last[3]),
    .cmd_ready    (cmd_ready[7]),
    .fill_valid   (tile_fill_valid[7]),
    .fill_store   (column_fill_store[3]),
    .fill_addr    (column_fill_addr[3]),
    .fill_data    (column_fill_data[3]),
    .fill_ready   (tile_fill_ready[7]),
    .drain_valid  (tile_drain_valid[7]),
    .drain_beat   (tile_drain_beat[7]),
    .drain_data   (tile_drain_data[7]),
    .drain_ready  (tile_drain_ready[7]),
    .busy         (),
    .scan_en      (scan_en),
    .scan_in      (scan_link[7]),
    .scan_out     (scan_link[8])
  );

  // SCAN
  // Chain 8 holds the hclk flops and is stitched in layout.
  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[8];
  assign scan_out[8] = 1'b0;

endmodule
