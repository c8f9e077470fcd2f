`timescale 1ns/1ps

module xcheck_cta_tb;

  // TIMING
  localparam real CLK_HALF_NS = 0.5;
  localparam real HCLK_HALF_NS = 2.0;
  localparam real HCLK_PHASE_NS = 0.7;      // keeps hclk edges apart from clk edges
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int CHECK_HCLK_CYCLES = 64;
  localparam real WATCHDOG_NS = 2000.0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         fill_valid = 1'b0;
  logic [11:0]  fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         drain_valid;
  logic [3:0]   drain_tag;
  logic [255:0] drain_data;
  logic         drain_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  cta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .fill_valid  (fill_valid),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .drain_valid (drain_valid),
    .drain_tag   (drain_tag),
    .drain_data  (drain_data),
    .drain_ready (drain_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  // CHECKS
  localparam int OUTPUTS = 7;

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  string names [OUTPUTS] = '{"fill_ready", "drain_valid", "drain_tag", "scan_out", "hreadyout", "hresp", "irq"};
  int unknowns [OUTPUTS];
  longint first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] sampled;

  task automatic judge(input int index, input logic [8:0] value);
    if ((^value) === 1'bx) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknowns[index]++;
      sampled[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sampled = '0;
      judge(0, {8'd0, fill_ready});
      judge(1, {8'd0, drain_valid});
      judge(2, {5'd0, drain_tag});
      judge(3, scan_out);
      samples++;
      unknown_samples += int'(|sampled);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      sampled = '0;
      judge(4, {8'd0, hreadyout});
      judge(5, {8'd0, hresp});
      judge(6, {8'd0, irq});
      samples++;
      unknown_samples += int'(|sampled);
    end
  end

  task automatic verdict();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("XCHECK cta: %s unknown in %0d samples from %0t ps", names[index], unknowns[index],
                 first_unknown[index]);
      end
    end
    if (unknown_samples == 0 && samples > 0) begin
      $display("XCHECK cta: %0d samples after reset, no control output unknown", samples);
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK cta: %0d of %0d samples after reset with an unknown control output", unknown_samples, samples);
      $display("XCHECK FAIL");
    end
  endtask

  // RESETS AND RUN
  // hresetn is synchronous to hclk and leaves reset just after an edge, rst_n is asynchronous at the pin.
  initial begin
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    verdict();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK cta: time-out at %0t ps", $time);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule

module xcheck_tile_tb;

  // TIMING
  localparam real CLK_HALF_NS = 0.5;
  localparam int RESET_CYCLES = 32;         // 8 hclk cycles
  localparam int CHECK_CYCLES = 256;
  localparam real WATCHDOG_NS = 2000.0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [7:0]   cmd_act_addr = '0;
  logic [7:0]   cmd_wgt_addr = '0;
  logic         cmd_first = 1'b0;
  logic         cmd_last = 1'b0;
  logic         cmd_ready;
  logic         fill_valid = 1'b0;
  logic         fill_store = 1'b0;
  logic [7:0]   fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic         fill_ready;
  logic         drain_valid;
  logic         drain_beat;
  logic [255:0] drain_data;
  logic         drain_ready = 1'b1;
  logic         busy;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cta_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_act_addr (cmd_act_addr),
    .cmd_wgt_addr (cmd_wgt_addr),
    .cmd_first    (cmd_first),
    .cmd_last     (cmd_last),
    .cmd_ready    (cmd_ready),
    .fill_valid   (fill_valid),
    .fill_store   (fill_store),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .drain_valid  (drain_valid),
    .drain_beat   (drain_beat),
    .drain_data   (drain_data),
    .drain_ready  (drain_ready),
    .busy         (busy),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF_NS) clk = !clk;

  // CHECKS
  localparam int OUTPUTS = 5;

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  string names [OUTPUTS] = '{"cmd_ready", "fill_ready", "drain_valid", "drain_beat", "busy"};
  int unknowns [OUTPUTS];
  longint first_unknown [OUTPUTS];
  logic [OUTPUTS-1:0] sampled;

  task automatic judge(input int index, input logic value);
    if ((^value) === 1'bx) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $time;
      end
      unknowns[index]++;
      sampled[index] = 1'b1;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sampled = '0;
      judge(0, cmd_ready);
      judge(1, fill_ready);
      judge(2, drain_valid);
      judge(3, drain_beat);
      judge(4, busy);
      samples++;
      unknown_samples += int'(|sampled);
    end
  end

  task automatic verdict();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("XCHECK cta_tile: %s unknown in %0d samples from %0t ps", names[index], unknowns[index],
                 first_unknown[index]);
      end
    end
    if (unknown_samples == 0 && samples > 0) begin
      $display("XCHECK cta_tile: %0d samples after reset, no control output unknown", samples);
      $display("XCHECK PASS");
    end
    else begin
      $display("XCHECK cta_tile: %0d of %0d samples after reset with an unknown control output", unknown_samples,
               samples);
      $display("XCHECK FAIL");
    end
  endtask

  // RESET AND RUN
  // The tile's rst_n is synchronous to clk, so it changes just after an edge.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    verdict();
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK cta_tile: time-out at %0t ps", $time);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
