// Layer sequencer issuing one step command to all eight tiles against per-tile credits.
module layer_seq
  import cta_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             start_take,
  input  logic [15:0]      blocks_config,
  input  logic [7:0]       steps_config,
  input  logic [7:0]       act_base_config,
  input  logic [7:0]       act_stride_config,
  input  logic [7:0]       wgt_base_config,
  input  logic [7:0]       wgt_stride_config,
  input  logic             block_drained,
  output logic             layer_active,

  output logic [3:0]       cmd_valid,  // copy c to tiles c and c + 4
  output logic [3:0][7:0]  cmd_act_addr,
  output logic [3:0][7:0]  cmd_wgt_addr,
  output logic [3:0]       cmd_first,
  output logic [3:0]       cmd_last,
  input  logic [7:0]       cmd_ready
);

  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam logic [3:0] CREDITS = 4'(QUEUE_DEPTH);

  logic             copy_clk;
  logic [15:0]      blocks;
  logic [7:0]       steps;
  logic [7:0]       act_stride;
  logic [7:0]       wgt_stride;
  logic             issuing;
  logic [15:0]      block_count;
  logic [7:0]       step_count;
  logic [7:0]       act_block;
  logic [7:0]       act_addr;
  logic [7:0]       wgt_block;
  logic [7:0]       wgt_addr;
  logic [7:0]       act_next_block;
  logic [7:0]       wgt_next_block;
  logic             step_last;
  logic             block_last;
  logic [TILES-1:0] has_credit;
  logic             issue;
  logic [15:0]      drained_count;
  logic             drained_last;

  // CONFIGURATION COPY
  // The fabric holds these registers stable while its start request is up, and the take follows from
  // that request's synchronizer.
  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start_take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      blocks <= 16'd0;
      steps <= 8'd0;
      act_stride <= 8'd0;
      wgt_stride <= 8'd0;
    end else begin
      blocks <= blocks_config;
      steps <= steps_config;
      act_stride <= act_stride_config;
      wgt_stride <= wgt_stride_config;
    end
  end

  // CREDITS
  for (genvar t = 0; t < TILES; t++) begin : g_credit
    logic [3:0] credit;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit <= CREDITS;
      end else if (cmd_ready[t] & ~issue) begin
        credit <= credit + 4'd1;
      end else if (issue & ~cmd_ready[t]) begin
        credit <= credit - 4'd1;
      end
    end

    assign has_credit[t] = credit != 4'd0;
  end

  // ISSUE
  assign step_last = step_count == steps;
  assign block_last = block_count == blocks;
  assign issue = issuing & (&has_credit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
    end else if (start_take) begin
      issuing <= 1'b1;
    end else if (issue & step_last & block_last) begin
      issuing <= 1'b0;
    end
  end

  // STEP ADDRESSES
  assign act_next_block = act_block + act_stride;
  assign wgt_next_block = wgt_block + wgt_stride;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_count <= 8'd0;
      block_count <= 16'd0;
      act_block <= 8'd0;
      act_addr <= 8'd0;
      wgt_block <= 8'd0;
      wgt_addr <= 8'd0;
    end else if (start_take) begin
      step_count <= 8'd0;
      block_count <= 16'd0;
      act_block <= act_base_config;
      act_addr <= act_base_config;
      wgt_block <= wgt_base_config;
      wgt_addr <= wgt_base_config;
    end else if (issue & step_last) begin
      step_count <= 8'd0;
      block_count <= block_count + 16'd1;
      act_block <= act_next_block;
      act_addr <= act_next_block;
      wgt_block <= wgt_next_block;
      wgt_addr <= wgt_next_block;
    end else if (issue) begin
      step_count <= step_count + 8'd1;
      act_addr <= act_addr + 8'd1;
      wgt_addr <= wgt_addr + 8'd1;
    end
  end

  // BROADCAST REGISTERS
  // One copy of the command registers per tile column, all loaded at the same edge with the same value, so each copy
  // drives only the two tiles of its column. The copies are kept, because synthesis would merge them back into one.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        cmd_valid[c] <= 1'b0;
        cmd_act_addr[c] <= 8'd0;
        cmd_wgt_addr[c] <= 8'd0;
        cmd_first[c] <= 1'b0;
        cmd_last[c] <= 1'b0;
      end else begin
        cmd_valid[c] <= issue;
        cmd_act_addr[c] <= act_addr;
        cmd_wgt_addr[c] <= wgt_addr;
        cmd_first[c] <= step_count == 8'd0;
        cmd_last[c] <= step_last;
      end
    end
  end

  // LAYER END
  // The layer ends with the transfer of its last drain beat at the array port.
  assign drained_last = drained_count == blocks;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drained_count <= 16'd0;
    end else if (start_take) begin
      drained_count <= 16'd0;
    end else if (block_drained) begin
      drained_count <= drained_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer_active <= 1'b0;
    end else if (start_take) begin
      layer_active <= 1'b1;
    end else if (block_drained & drained_last) begin
      layer_active <= 1'b0;
    end
  end

endmodule
