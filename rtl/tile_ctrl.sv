// Command queue, step sequencing, bank addressing and issue pipeline control of the tile.
module tile_ctrl
  import cta_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      port_enable,
  input  logic                                      cmd_valid,
  input  logic [ADDRESS_BITS-1:0]                   cmd_act_addr,
  input  logic [ADDRESS_BITS-1:0]                   cmd_wgt_addr,
  input  logic                                      cmd_first,
  input  logic                                      cmd_last,
  output logic                                      cmd_ready,
  input  logic [MAX_TERMS-1:1]                      next_longer,       // of the word now on rd_out
  input  logic                                      fill_taken,        // a fill holds a store port
  output logic                                      read_spare,
  output logic                                      read_spare_if_longer,
  output logic [BANK_COLUMNS-1:0]                   read_enable,
  output logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] act_read_address,
  output logic [BANK_COLUMNS-1:0][ADDRESS_BITS-1:0] wgt_read_address,
  output logic [BANK_COLUMNS-1:0]                   operand_load,
  output logic [BANK_COLUMNS-1:0]                   lane_enable,
  output logic [BANK_COLUMNS-1:0]                   weight_enable,
  output logic [BANK_COLUMNS-1:0]                   row_enable,
  output logic                                      pair_enable,
  output logic                                      sum_enable,
  output logic                                      pair_first,
  output logic [STEP_BITS-1:0]                      pair_cycle,
  output logic                                      accumulate_enable,
  output logic                                      copy_enable,
  output logic                                      copy_load,
  input  logic                                      results_held,
  output logic                                      active
);

  logic [ADDRESS_BITS-1:0] queue_act_address [QUEUE_DEPTH];
  logic [ADDRESS_BITS-1:0] queue_wgt_address [QUEUE_DEPTH];
  logic queue_first [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic [QUEUE_POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_POINTER_BITS-1:0] following_pointer;
  logic [QUEUE_POINTER_BITS:0] queue_count;
  logic [ADDRESS_BITS-1:0] head_act_address;
  logic [ADDRESS_BITS-1:0] head_wgt_address;
  logic [ADDRESS_BITS-1:0] following_act_address;
  logic [ADDRESS_BITS-1:0] following_wgt_address;
  logic head_present;
  logic following_present;
  logic pop;

  logic issue_running;
  logic issue_advance;
  logic [STEP_BITS-1:0] issue_cycle;
  logic [MAX_TERMS-1:1] issue_longer;
  logic [MAX_TERMS+1:1] issue_beyond;
  logic stall;

  logic step_first;
  logic step_last;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic [STEP_BITS-1:0] term_cycle;
  logic pair_valid;
  logic pair_last;
  logic sum_valid;
  logic sum_last;
  logic accumulate_update;

  // COMMAND QUEUE
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      queue_act_address[write_pointer] <= cmd_act_addr;
      queue_wgt_address[write_pointer] <= cmd_wgt_addr;
      queue_first[write_pointer] <= cmd_first;
      queue_last[write_pointer] <= cmd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end
    else begin
      if (cmd_valid) begin
        write_pointer <= write_pointer + QUEUE_POINTER_BITS'(1);
      end
      if (pop) begin
        read_pointer <= read_pointer + QUEUE_POINTER_BITS'(1);
      end
      queue_count <= queue_count + (QUEUE_POINTER_BITS + 1)'(cmd_valid) - (QUEUE_POINTER_BITS + 1)'(pop);
    end
  end

  // READ-AHEAD ENTRIES
  assign following_pointer = read_pointer + QUEUE_POINTER_BITS'(1);
  assign head_act_address = queue_act_address[read_pointer];
  assign head_wgt_address = queue_wgt_address[read_pointer];
  assign following_act_address = queue_act_address[following_pointer];
  assign following_wgt_address = queue_wgt_address[following_pointer];
  assign head_present = queue_count != '0;
  assign following_present = queue_count > (QUEUE_POINTER_BITS + 1)'(1);
  assign pop = operand_load[0];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    cmd_ready <= port_enable && pop;
  end

  // BANK COLUMNS
  // Each column keeps its own copy of the step state, so that one copy drives only its column's operand
  // enables and address multiplexers. The copies hold equal values.
  for (genvar column = 0; column < BANK_COLUMNS; column++) begin : bank_column
    logic column_running;
    logic column_read_valid;
    logic [STEP_BITS-1:0] column_cycle;
    logic [MAX_TERMS-1:1] column_longer;
    logic [MAX_TERMS:1] column_continues;
    logic column_advance;
    logic column_load;

    // Step state
    // The step length is kept as a thermometer, so that the bank-read cycle only has to OR the lanes.
    assign column_continues = {1'b0, column_longer};
    assign column_advance = column_running && !column_continues[column_cycle + STEP_BITS'(1)];
    assign column_load = column_read_valid && (!column_running || column_advance) && !stall;

    always_ff @(posedge clk) begin
      if (reset) begin
        column_running <= 1'b0;
        column_read_valid <= 1'b0;
        column_cycle <= '0;
      end
      else begin
        column_read_valid <= read_enable[column] && !fill_taken;
        if (!stall) begin
          column_running <= column_load || (column_running && !column_advance);
          if (column_load || column_advance) begin
            column_cycle <= '0;
          end
          else if (column_running) begin
            column_cycle <= column_cycle + STEP_BITS'(1);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (column_load) begin
        column_longer <= next_longer;
      end
    end

    // Bank reads
    // While a step runs the banks read the next step's word. In the cycle before the operands load, the
    // read moves one entry further ahead, so one-cycle steps follow each other with no gap.
    assign act_read_address[column] = column_load ? following_act_address : head_act_address;
    assign wgt_read_address[column] = column_load ? following_wgt_address : head_wgt_address;
    assign read_enable[column] = column_load ? following_present : head_present;

    // Register enables
    assign operand_load[column] = column_load;
    assign lane_enable[column] = reset || ((column_running || column_read_valid) && !stall);
    assign weight_enable[column] = reset || column_load;
    assign row_enable[column] = reset || (column_running && column_cycle == '0 && !stall);

    // Copy for the queue and the issue pipeline
    if (column == 0) begin : issue_state
      assign issue_running = column_running;
      assign issue_advance = column_advance;
      assign issue_cycle = column_cycle;
      assign issue_longer = column_longer;
    end
  end

  // FILL PORT SPARE CYCLES
  // A read is spare when the running step has at least two more cycles after this edge, or nothing waits. The
  // look-ahead read of a load cycle is spare too when no entry follows, since no read is presented then, or when the
  // step that loads lasts two cycles or more, since that step reads its successor again before it ends. That last
  // case depends on the word now on rd_out, so it leaves here as a condition of its own: the stores decide it at
  // their macros' pins, with next_longer[1] as the last select (bank_store, PORT ARBITRATION).
  assign issue_beyond = {2'b00, issue_longer};
  assign read_spare = (issue_running && issue_beyond[issue_cycle + STEP_BITS'(2)]) || !head_present
                   || (operand_load[0] && !following_present);
  assign read_spare_if_longer = operand_load[0];

  // STEP FLAGS
  always_ff @(posedge clk) begin
    if (pop) begin
      step_first <= queue_first[read_pointer];
      step_last <= queue_last[read_pointer];
    end
  end

  // ISSUE PIPELINE
  // A block's last accumulate waits while the previous results are still held. The whole pipeline, the
  // lanes and the step state then hold together, so terms, weights and step lengths stay paired.
  assign stall = sum_valid && sum_last && results_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end
    else if (!stall) begin
      term_valid <= issue_running;
      pair_valid <= term_valid;
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      term_first <= step_first && issue_cycle == '0;
      term_last <= step_last && issue_advance;
      term_cycle <= issue_cycle;
      pair_first <= term_first;
      pair_last <= term_last;
      pair_cycle <= term_cycle;
      sum_last <= pair_last;
    end
  end

  // PROCESSING ELEMENT ENABLES
  assign pair_enable = reset || (term_valid && !stall);
  assign sum_enable = reset || (pair_valid && !stall);
  assign accumulate_update = sum_valid && !stall;
  assign accumulate_enable = reset || accumulate_update;
  assign copy_load = sum_valid && sum_last && !results_held;
  assign copy_enable = reset || copy_load;

  assign active = head_present || issue_running || term_valid || pair_valid || sum_valid;

  // PROTOCOL AND LATENCY CHECKS
  logic [TILE_LATENCY-1:0] idle_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_start <= '0;
    end
    else begin
      idle_start <= {idle_start[TILE_LATENCY-2:0], cmd_valid && !active && !results_held};
    end
  end

  // The checks start after the first clock edge with reset high. At the array the tile's reset arrives three clocks
  // after power-up, and until then the queue count and cmd_valid hold power-up values.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !reset && cmd_valid) begin
      assert (queue_count < (QUEUE_POINTER_BITS + 1)'(QUEUE_DEPTH))
        else $error("command without credit: queue full");
    end
    if (checks_armed && !reset && |idle_start[TILE_LATENCY-2:0]) begin
      assert (!accumulate_update)
        else $error("accumulator update before the tile latency");
    end
    if (checks_armed && !reset && idle_start[TILE_LATENCY-1]) begin
      assert (accumulate_update)
        else $error("no accumulator update at the tile latency");
    end
  end

endmodule
