// AHB-Lite slave with the array's register file and layer done interrupt.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  output logic        start_write,
  input  logic        layer_busy,
  input  logic        done_event,
  input  logic        core_in_reset,

  output logic [15:0] blocks,
  output logic [7:0]  steps,
  output logic [7:0]  act_base,
  output logic [7:0]  act_stride,
  output logic [7:0]  wgt_base,
  output logic [7:0]  wgt_stride
);

  // Word index of each register
  localparam logic [3:0] CTRL       = 4'd0;
  localparam logic [3:0] STATUS     = 4'd1;
  localparam logic [3:0] BLOCKS     = 4'd2;
  localparam logic [3:0] STEPS      = 4'd3;
  localparam logic [3:0] ACT_BASE   = 4'd4;
  localparam logic [3:0] ACT_STRIDE = 4'd5;
  localparam logic [3:0] WGT_BASE   = 4'd6;
  localparam logic [3:0] WGT_STRIDE = 4'd7;
  localparam logic [3:0] IRQ_ENABLE = 4'd8;
  localparam logic [3:0] IRQ_STATUS = 4'd9;

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic        address_phase;
  logic [3:0]  index;
  logic        well_formed;
  logic        config_index;
  logic        start_pending;
  logic        busy_now;
  logic        refused;
  logic        access_okay;
  logic        access_error;
  logic        data_valid;       // OKAY transfer in its data phase
  logic        data_write;
  logic [3:0]  data_index;
  logic        error_first;
  logic        error_second;
  logic        write_enable;
  logic        config_write;
  logic        done_clear;
  logic        hresetn_delayed;
  logic        config_reset;
  logic        config_clk;
  logic        irq_enable;
  logic        done;
  logic [31:0] read_data;

  // ADDRESS PHASE
  assign address_phase = hsel & hready & htrans[1];
  assign index = haddr[5:2];
  assign well_formed = (haddr[11:6] == 6'd0) & (index <= IRQ_STATUS) & (hsize == SIZE_WORD) & (haddr[1:0] == 2'b00);
  assign config_index = (index >= BLOCKS) & (index <= WGT_STRIDE);

  // A START in its data phase counts as busy already, so no configuration write can follow it unrefused.
  assign start_pending = data_valid & data_write & (data_index == CTRL) & hwdata[0];
  assign busy_now = layer_busy | start_pending;
  assign refused = hwrite & (((index == CTRL) & (busy_now | core_in_reset)) | (config_index & busy_now));
  assign access_okay = address_phase & well_formed & ~refused;
  assign access_error = address_phase & ~(well_formed & ~refused);

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= 4'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_valid <= access_okay;
      data_write <= hwrite;
      data_index <= index;
      error_first <= access_error;
      error_second <= error_first;
    end
  end

  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // WRITES
  assign write_enable = hresetn & data_valid & data_write;
  assign start_write = write_enable & (data_index == CTRL) & hwdata[0];
  assign config_write = write_enable & (data_index >= BLOCKS) & (data_index <= WGT_STRIDE);
  assign done_clear = start_write | (write_enable & (data_index == IRQ_STATUS) & hwdata[0]);

  // CONFIGURATION
  // The configuration clears one hclk cycle into hresetn. A start request written just before the reset
  // may still be taken by the core in that cycle, and the core copies these registers when it takes it.
  always_ff @(posedge hclk) begin
    hresetn_delayed <= hresetn;
  end

  assign config_reset = ~hresetn & ~hresetn_delayed;

  clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (config_write | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (config_reset) begin
      blocks <= 16'd0;
      steps <= 8'd0;
      act_base <= 8'd0;
      act_stride <= 8'd0;
      wgt_base <= 8'd0;
      wgt_stride <= 8'd0;
    end else if (config_write) begin
      if (data_index == BLOCKS) begin
        blocks <= hwdata[15:0];
      end
      if (data_index == STEPS) begin
        steps <= hwdata[7:0];
      end
      if (data_index == ACT_BASE) begin
        act_base <= hwdata[7:0];
      end
      if (data_index == ACT_STRIDE) begin
        act_stride <= hwdata[7:0];
      end
      if (data_index == WGT_BASE) begin
        wgt_base <= hwdata[7:0];
      end
      if (data_index == WGT_STRIDE) begin
        wgt_stride <= hwdata[7:0];
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= 1'b0;
    end else if (write_enable & (data_index == IRQ_ENABLE)) begin
      irq_enable <= hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      done <= 1'b0;
    end else if (done_event) begin
      done <= 1'b1;
    end else if (done_clear) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & done;
    end
  end

  // READS
  always_comb begin
    read_data = 32'd0;
    case (data_index)
      STATUS:     read_data[2:0] = {core_in_reset, done, layer_busy};
      BLOCKS:     read_data[15:0] = blocks;
      STEPS:      read_data[7:0] = steps;
      ACT_BASE:   read_data[7:0] = act_base;
      ACT_STRIDE: read_data[7:0] = act_stride;
      WGT_BASE:   read_data[7:0] = wgt_base;
      WGT_STRIDE: read_data[7:0] = wgt_stride;
      IRQ_ENABLE: read_data[0] = irq_enable;
      IRQ_STATUS: read_data[0] = done;
      default:    read_data = 32'd0;
    endcase
  end

  assign hrdata = (data_valid & ~data_write) ? read_data : 32'd0;

endmodule
