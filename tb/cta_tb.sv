module cta_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL       = 12'h000;
  localparam logic [11:0] STATUS     = 12'h004;
  localparam logic [11:0] BLOCKS     = 12'h008;
  localparam logic [11:0] STEPS      = 12'h00C;
  localparam logic [11:0] ACT_BASE   = 12'h010;
  localparam logic [11:0] ACT_STRIDE = 12'h014;
  localparam logic [11:0] WGT_BASE   = 12'h018;
  localparam logic [11:0] WGT_STRIDE = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h024;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_DONE       = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_LONG = 3'd3;

  // DATA KINDS
  localparam int KIND_RELU     = 0;  // half zero, the rest 1 to 255
  localparam int KIND_WORST    = 1;  // 171 in every lane
  localparam int KIND_FAST     = 2;  // zero or a power of two
  localparam int KIND_ONE_FIVE = 3;  // one five-term lane, the others at most four terms
  localparam int KIND_ZERO     = 4;
  localparam int KIND_TWO      = 5;  // at most two terms, one lane with two

  localparam int TILES = 8;
  localparam int HOLD_CYCLES = 1000;
  localparam int FILL_WAIT_LIMIT = 12;
  localparam int FILL_WAIT_CYCLES = 4;  // a tile's fill that has waited this long takes the next store cycle
  localparam int FILL_PATH_WORDS = 3;   // fill words the array holds ahead of a tile
  localparam int DONE_EDGE_LIMIT = 8;  // hclk edges from the last beat's transfer to STATUS.DONE

  // The simulator runs the test thread's assignments as blocking, so the thread drives inputs this long after
  // the edge that woke it, never at the edge itself.
  localparam real DRIVE_DELAY = 0.1;

  typedef struct {
    int blocks;
    int steps;
    int act_base;
    int act_stride;
    int wgt_base;
    int wgt_stride;
  } layer_t;

  typedef struct {
    logic [3:0] tag;
    logic [255:0] data;
    int block;
  } beat_t;

  typedef struct {
    logic [11:0] addr;
    logic [255:0] data;
  } fill_t;

  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] data;
    logic expect_error;
    logic any_response;
    logic check;
    logic [31:0] expect_data;
    logic ignored;
  } ahb_op_t;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b0;
  real clk_period = 1.0;

  // AHB-LITE
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic hready_hold = 1'b0;  // another slave holds hready low

  assign hready = hreadyout && !hready_hold;

  // FILL AND DRAIN
  logic fill_valid = 1'b0;
  logic [11:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic drain_valid;
  logic [3:0] drain_tag;
  logic [255:0] drain_data;
  logic drain_ready = 1'b0;

  // SCAN
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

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

  // BENCH STATE
  string test_name = "workload";
  int errors = 0;
  int unsigned cycle = 0;
  int unsigned hcycle = 0;
  int unsigned watchdog_cycles = 20000;

  beat_t expected [$];
  int layer_beats = 0;
  int beats_done = 0;
  int block_edge [$];
  realtime last_beat_time = 0;
  int unsigned last_beat_hcycle = 0;
  logic drain_stalled = 1'b0;
  logic [3:0] held_tag = '0;
  logic [255:0] held_data = '0;
  int drain_ready_percent = 100;
  int drain_hold_left = 0;
  int hold_at_beat = -1;
  int unsigned hold_start_cycle = 0;

  fill_t fill_queue [$];
  fill_t fill_current;
  logic fill_busy = 1'b0;
  int fill_wait = 0;
  int fill_wait_max = 0;
  int fill_words = 0;
  int unsigned fill_last_cycle = 0;
  int unsigned fill_edges [$];
  int fill_after_block = -1;  // hold the queue until this block's first beat, plus fill_after_delay cycles
  int fill_after_delay = 0;

  ahb_op_t ahb_pending [$];
  ahb_op_t phase_op;
  logic phase_valid = 1'b0;
  int phase_cycles = 0;
  logic phase_error_first = 1'b0;
  int ahb_issued = 0;
  int ahb_accepted = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_read_data [int];
  logic ahb_read_resp [int];
  int unsigned ahb_address_hcycle [int];
  int ahb_address_beats [int];

  int unsigned irq_quiet_from = '1;  // irq must stay low from this fabric cycle while beats are outstanding
  realtime irq_rise_time = 0;
  logic irq_seen = 1'b0;
  logic fabric_reset_seen = 1'b0;

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock runs at 4.004 ns from an odd picosecond offset, so its edges drift across the core clock's
  // and never coincide with them.
  initial begin
    #0.373;
    forever begin
      hclk = 1'b1;
      #2.002;
      hclk = 1'b0;
      #2.002;
    end
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d drain beats never arrived", expected.size()));
    $display("%s: %0d core cycles, %0d fabric cycles, %0d errors", test_name, cycle, hcycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // DATA AND REFERENCE
  // A class keeps these routines out of line; as module functions the simulator would copy them into every caller.
  class reference_model;
    int unsigned random_state;
    logic [255:0] act_store [TILES][256];
    logic [255:0] wgt_store [TILES][256];

    function new(int unsigned seed);
      random_state = seed == 0 ? 1 : seed;
      for (int tile = 0; tile < TILES; tile++)
        for (int word = 0; word < 256; word++) begin
          act_store[tile][word] = 'x;
          wgt_store[tile][word] = 'x;
        end
    endfunction

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int naf_terms(int value);
      int terms = 0;
      while (value != 0) begin
        if (value % 2 == 1) begin
          value = value - (2 - value % 4);
          terms++;
        end
        value = value / 2;
      end
      return terms;
    endfunction

    function logic [7:0] five_term_value();
      case (random_next() % 8)
        0: return 8'd171;
        1: return 8'd173;
        2: return 8'd179;
        3: return 8'd181;
        4: return 8'd203;
        5: return 8'd205;
        6: return 8'd211;
        default: return 8'd213;
      endcase
    endfunction

    function logic [7:0] two_term_value();
      logic [7:0] value = 8'(random_next());
      while (naf_terms(value) != 2) value = 8'(random_next());
      return value;
    endfunction

    function logic [7:0] activation(int kind);
      logic [7:0] value;
      case (kind)
        KIND_WORST: value = 8'd171;
        KIND_ZERO: value = 8'd0;
        KIND_FAST: value = random_next() % 2 == 0 ? 8'd0 : 8'(1 << (random_next() % 8));
        KIND_ONE_FIVE: begin
          value = 8'(random_next());
          while (naf_terms(value) > 4) value = 8'(random_next());
        end
        KIND_TWO: begin
          value = 8'(random_next());
          while (naf_terms(value) > 2) value = 8'(random_next());
        end
        default: value = random_next() % 2 == 0 ? 8'd0 : 8'(1 + random_next() % 255);
      endcase
      return value;
    endfunction

    function logic [255:0] activation_word(int kind);
      logic [255:0] word;
      for (int i = 0; i < 32; i++) word[8 * i +: 8] = activation(kind);
      if (kind == KIND_ONE_FIVE) word[8 * (random_next() % 32) +: 8] = five_term_value();
      if (kind == KIND_TWO) word[8 * (random_next() % 32) +: 8] = two_term_value();
      return word;
    endfunction

    // Every activation of at most `cycles` terms and one of exactly `cycles`, so that the step lasts that long
    function logic [255:0] step_word(int cycles);
      logic [255:0] word;
      logic [7:0] value;
      for (int i = 0; i < 32; i++) begin
        value = 8'(random_next());
        while (naf_terms(value) > cycles) value = 8'(random_next());
        word[8 * i +: 8] = value;
      end
      value = 8'(random_next());
      while (naf_terms(value) != cycles) value = 8'(random_next());
      word[8 * (random_next() % 32) +: 8] = value;
      return word;
    endfunction

    // Zero or one set bit in every lane but one, which holds bits `low` and `high`, so that the step lasts two cycles
    function logic [255:0] two_bit_word(int lane, int low, int high);
      logic [255:0] word;
      for (int i = 0; i < 32; i++) word[8 * i +: 8] = activation(KIND_FAST);
      word[8 * lane +: 8] = 8'((1 << low) | (1 << high));
      return word;
    endfunction

    function logic [255:0] weight_word();
      logic [255:0] word;
      for (int i = 0; i < 8; i++) word[32 * i +: 32] = random_next();
      return word;
    endfunction

    function void write(logic [11:0] addr, logic [255:0] data);
      if (addr[8]) wgt_store[addr[11:9]][addr[7:0]] = data;
      else act_store[addr[11:9]][addr[7:0]] = data;
    endfunction

    function logic [31:0] pe_result(int tile, int window, int filter, int block, layer_t layer);
      int sum = 0;
      for (int step = 0; step < layer.steps; step++) begin
        int act_word = (layer.act_base + block * layer.act_stride + step) & 255;
        int wgt_word = (layer.wgt_base + block * layer.wgt_stride + step) & 255;
        for (int i = 0; i < 8; i++) begin
          int a = act_store[tile][act_word][64 * window + 8 * i +: 8];
          int w = $signed(wgt_store[tile][wgt_word][64 * filter + 8 * i +: 8]);
          sum += a * w;
        end
      end
      return sum;
    endfunction

    function logic [255:0] beat_data(int tile, int half, int block, layer_t layer);
      logic [255:0] data;
      for (int lane = 0; lane < 8; lane++)
        data[32 * lane +: 32] = pe_result(tile, 2 * half + lane / 4, lane % 4, block, layer);
      return data;
    endfunction
  endclass

  reference_model model = new(32'h2f6b_91c5);

  function automatic void expect_layer(layer_t layer);
    beat_t beat;
    for (int block = 0; block < layer.blocks; block++)
      for (int tile = 0; tile < TILES; tile++)
        for (int half = 0; half < 2; half++) begin
          beat.tag = {3'(tile), 1'(half)};
          beat.block = block;
          beat.data = model.beat_data(tile, half, block, layer);
          expected.push_back(beat);
        end
    layer_beats = 16 * layer.blocks;
    beats_done = 0;
    block_edge.delete();
    irq_quiet_from = '1;
  endfunction

  function automatic void abandon_layer();
    expected.delete();
    layer_beats = 0;
    beats_done = 0;
  endfunction

  function automatic logic layer_running();
    return layer_beats > 0 && beats_done < layer_beats;
  endfunction

  // CORE SIDE MONITOR
  function automatic void take_drain_beat();
    beat_t want;
    if (expected.size() == 0) begin
      fail($sformatf("drain beat with tag %0d and no beat expected", drain_tag));
      return;
    end
    want = expected.pop_front();
    if (drain_tag !== want.tag)
      fail($sformatf("block %0d: drain tag %0d, expected %0d", want.block, drain_tag, want.tag));
    else if (drain_data !== want.data)
      for (int lane = 0; lane < 8; lane++)
        if (drain_data[32 * lane +: 32] !== want.data[32 * lane +: 32])
          fail($sformatf("block %0d tag %0d lane %0d: %0d, expected %0d", want.block, want.tag, lane,
                         $signed(drain_data[32 * lane +: 32]), $signed(want.data[32 * lane +: 32])));
    if (want.tag == 0) block_edge.push_back(int'(cycle));
    beats_done++;
    last_beat_time = $realtime;
    last_beat_hcycle = hcycle;
    if (beats_done == hold_at_beat) begin
      drain_hold_left = HOLD_CYCLES;
      hold_start_cycle = cycle;
    end
  endfunction

  function automatic void take_fill_word();
    model.write(fill_addr, fill_data);
    fill_words++;
    fill_last_cycle = cycle;
    fill_edges.push_back(cycle);
    if (fill_wait > fill_wait_max) fill_wait_max = fill_wait;
  endfunction

  function automatic logic fill_released();
    if (fill_after_block < 0) return 1'b1;
    return block_edge.size() > fill_after_block && cycle >= block_edge[fill_after_block] + fill_after_delay;
  endfunction

  function automatic logic next_drain_ready();
    if (drain_hold_left > 0) begin
      drain_hold_left--;
      return 1'b0;
    end
    if (drain_ready_percent >= 100) return 1'b1;
    return model.random_next() % 100 < drain_ready_percent;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog at %0d core cycles", test_name, cycle);
      $finish;
    end

    // no transfer in core reset
    if (!rst_n && (fill_ready || drain_valid)) fail("fill_ready or drain_valid high at an edge with rst_n low");

    // drain beats
    if (rst_n && drain_stalled && (!drain_valid || drain_tag !== held_tag || drain_data !== held_data))
      fail("drain beat changed while drain_ready was low");
    if (rst_n && drain_valid && drain_ready) take_drain_beat();
    drain_stalled = rst_n && drain_valid && !drain_ready;
    held_tag = drain_tag;
    held_data = drain_data;
    drain_ready <= next_drain_ready();

    // fill words
    if (fill_busy) begin
      if (rst_n && fill_valid && fill_ready) begin
        take_fill_word();
        fill_busy = 1'b0;
      end
      else if (fill_valid) begin
        fill_wait++;
      end
    end
    if (!fill_busy && fill_queue.size() > 0 && fill_released()) begin
      fill_current = fill_queue.pop_front();
      fill_busy = 1'b1;
      fill_wait = 0;
    end
    fill_valid <= fill_busy;
    fill_addr <= fill_current.addr;
    fill_data <= fill_current.data;
  end

  // FILL
  function automatic void fill_word(int tile, int store, int word, logic [255:0] data);
    fill_t entry;
    entry.addr = {3'(tile), 1'(store), 8'(word)};
    entry.data = data;
    fill_queue.push_back(entry);
  endfunction

  function automatic void fill_activations(int first_tile, int last_tile, int first, int count, int kind);
    for (int word = first; word < first + count; word++)
      for (int tile = first_tile; tile <= last_tile; tile++)
        fill_word(tile, 0, word & 255, model.activation_word(kind));
  endfunction

  function automatic void fill_weights(int first_tile, int last_tile, int first, int count);
    for (int word = first; word < first + count; word++)
      for (int tile = first_tile; tile <= last_tile; tile++)
        fill_word(tile, 1, word & 255, model.weight_word());
  endfunction

  task automatic wait_fill_idle();
    do @(posedge clk);
    while (fill_queue.size() != 0 || fill_busy);
  endtask

  // FILL BURSTS
  // Words to one tile, offered back to back from the edge of a block's first beat, in both stores at words 220 to 255.
  // The caller waits for the layer and then for the queue, so that a burst slower than expected shows as a wrong pace
  // rather than as a late DONE.
  function automatic void queue_burst(int tile, int words, int block);
    fill_edges.delete();
    fill_after_block = block;
    fill_after_delay = 0;
    for (int k = 0; k < words; k++)
      fill_word(tile, k % 2, 220 + k / 2 % 36, k % 2 ? model.weight_word() : model.activation_word(KIND_RELU));
  endfunction

  task automatic finish_burst();
    wait_fill_idle();
    fill_after_block = -1;
  endtask

  // Once the path holds FILL_PATH_WORDS words, the port takes one word each time the tile has written one. The tile
  // writes a word in its first free store cycle, or in the cycle after it has waited FILL_WAIT_CYCLES, and its
  // registered fill_ready takes the next word in the cycle after the write. The port's pace is then two cycles
  // plus the cycles that each word waits. The first FILL_PATH_WORDS + 1 intervals are not judged, because they depend
  // on the path's latency and on the store cycle that meets the tile's first word.
  function automatic void check_fill_pace(string what, int pace);
    int wrong = 0;
    int interval;
    for (int k = FILL_PATH_WORDS + 2; k < fill_edges.size(); k++) begin
      interval = int'(fill_edges[k] - fill_edges[k - 1]);
      if (interval == pace) continue;
      if (wrong == 0)
        fail($sformatf("%s: word %0d taken %0d cycles after word %0d, expected %0d", what, k, interval, k - 1, pace));
      wrong++;
    end
    if (wrong > 1) fail($sformatf("%s: %0d of %0d intervals wrong", what, wrong,
                                  fill_edges.size() - FILL_PATH_WORDS - 2));
    $display("%s: %0d words, from word %0d on one every %0d cycles", what, fill_edges.size(), FILL_PATH_WORDS + 1,
             pace);
  endfunction

  // FABRIC SIDE MONITOR
  function automatic void complete_phase(logic [31:0] data, logic response);
    ahb_completed++;
    ahb_read_data[ahb_completed] = data;
    ahb_read_resp[ahb_completed] = response;
  endfunction

  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    if (irq && layer_running() && hcycle >= irq_quiet_from)
      fail($sformatf("irq high with %0d drain beats outstanding", layer_beats - beats_done));
    if (irq && !irq_seen) irq_rise_time = $realtime;
    irq_seen = irq;

    // data phase
    if (phase_valid) begin
      phase_cycles++;
      if (!hresetn) begin
        complete_phase('0, 1'b0);
        phase_valid = 1'b0;
      end
      else if (hreadyout) begin
        if (phase_op.any_response) begin
          if (hresp ? !(phase_error_first && phase_cycles == 2) : phase_cycles != 1)
            fail($sformatf("malformed response at 0x%03h", phase_op.addr));
        end
        else if (phase_op.expect_error) begin
          if (!hresp || !phase_error_first || phase_cycles != 2)
            fail($sformatf("%s 0x%03h size %0d: expected a two-cycle ERROR", phase_op.write ? "write" : "read",
                           phase_op.addr, phase_op.size));
        end
        else if (hresp || phase_cycles != 1) begin
          fail($sformatf("%s 0x%03h: expected OKAY with no wait state", phase_op.write ? "write" : "read",
                         phase_op.addr));
        end
        else if (!phase_op.write && phase_op.check && hrdata !== phase_op.expect_data) begin
          fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", phase_op.addr, hrdata, phase_op.expect_data));
        end
        complete_phase(hrdata, hresp);
        phase_valid = 1'b0;
      end
      else if (hresp && phase_cycles == 1 && (phase_op.expect_error || phase_op.any_response)) begin
        phase_error_first = 1'b1;
      end
      else begin
        fail($sformatf("%s 0x%03h: unexpected wait state", phase_op.write ? "write" : "read", phase_op.addr));
      end
    end
    else if (fabric_reset_seen && (!hreadyout || hresp)) begin
      fail("slave not ready with OKAY outside a data phase");
    end
    // A shift scrambles the slave's flops in a scan netlist, so it is judged again only after a fabric reset edge.
    if (scan_en) fabric_reset_seen = 1'b0;
    else if (!hresetn) fabric_reset_seen = 1'b1;

    // address phase
    if (hready && hsel && htrans[1]) begin
      if (ahb_pending.size() == 0) begin
        fail("bench: address phase without an operation");
      end
      else begin
        phase_op = ahb_pending.pop_front();
        if (phase_op.ignored && hresetn) fail("bench: transfer meant for hresetn taken out of reset");
        if (!phase_op.ignored && !hresetn) fail("bench: transfer taken in hresetn");
        if (phase_op.ignored) begin
          phase_op.expect_error = 1'b0;
          phase_op.any_response = 1'b0;
          phase_op.check = 1'b0;
        end
        phase_valid = 1'b1;
        phase_cycles = 0;
        phase_error_first = 1'b0;
        ahb_accepted++;
        ahb_address_hcycle[ahb_accepted] = hcycle;
        ahb_address_beats[ahb_accepted] = beats_done;
      end
    end
  end

  // AHB-LITE MASTER
  function automatic ahb_op_t ahb_op(logic write, logic [11:0] addr, logic [31:0] data);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = SIZE_WORD;
    op.data = data;
    op.expect_error = 1'b0;
    op.any_response = 1'b0;
    op.check = 1'b0;
    op.expect_data = '0;
    op.ignored = 1'b0;
    return op;
  endfunction

  // Drives the address phase at once and returns at the edge that takes it, so that calls in a row form
  // back-to-back transfers.
  task automatic ahb_issue(input ahb_op_t op, output int id);
    ahb_issued++;
    id = ahb_issued;
    ahb_pending.push_back(op);
    hsel = 1'b1;
    haddr = op.addr;
    htrans = TRANS_NONSEQ;
    hwrite = op.write;
    hsize = op.size;
    wait (ahb_accepted >= id);
    #DRIVE_DELAY;
    hwdata = op.data;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
  endtask

  task automatic ahb_sync(input int id);
    wait (ahb_completed >= id);
    #DRIVE_DELAY;
  endtask

  task automatic ahb_run(input ahb_op_t op, output logic [31:0] data, output logic response);
    int id;
    ahb_issue(op, id);
    ahb_sync(id);
    data = ahb_read_data[id];
    response = ahb_read_resp[id];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic response;
    ahb_run(ahb_op(1'b1, addr, data), unused, response);
  endtask

  task automatic ahb_write_error(input logic [11:0] addr, input logic [31:0] data,
                                 input logic [2:0] size = SIZE_WORD);
    ahb_op_t op = ahb_op(1'b1, addr, data);
    logic [31:0] unused;
    logic response;
    op.size = size;
    op.expect_error = 1'b1;
    ahb_run(op, unused, response);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    logic response;
    ahb_run(ahb_op(1'b0, addr, '0), data, response);
  endtask

  task automatic ahb_read_error(input logic [11:0] addr, input logic [2:0] size = SIZE_WORD);
    ahb_op_t op = ahb_op(1'b0, addr, '0);
    logic [31:0] unused;
    logic response;
    op.size = size;
    op.expect_error = 1'b1;
    ahb_run(op, unused, response);
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] value);
    ahb_op_t op = ahb_op(1'b0, addr, '0);
    logic [31:0] unused;
    logic response;
    op.check = 1'b1;
    op.expect_data = value;
    ahb_run(op, unused, response);
  endtask

  function automatic ahb_op_t checked_read(logic [11:0] addr, logic [31:0] value);
    ahb_op_t op = ahb_op(1'b0, addr, '0);
    op.check = 1'b1;
    op.expect_data = value;
    return op;
  endfunction

  // One cycle of bus activity that the slave must not take.
  task automatic ahb_foreign_cycle(input logic select, input logic [1:0] trans, input logic hold,
                                   input logic [11:0] addr, input logic [31:0] data);
    wait_hclk(1);
    hsel = select;
    htrans = trans;
    hwrite = 1'b1;
    haddr = addr;
    hready_hold = hold;
    wait_hclk(1);
    hwdata = data;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hready_hold = 1'b0;
    wait_hclk(1);
  endtask

  // LAYER CONTROL
  task automatic configure(input layer_t layer);
    ahb_write(BLOCKS, layer.blocks - 1);
    ahb_write(STEPS, layer.steps - 1);
    ahb_write(ACT_BASE, layer.act_base);
    ahb_write(ACT_STRIDE, layer.act_stride);
    ahb_write(WGT_BASE, layer.wgt_base);
    ahb_write(WGT_STRIDE, layer.wgt_stride);
  endtask

  task automatic start_layer(input layer_t layer);
    configure(layer);
    expect_layer(layer);
    ahb_write(CTRL, 32'h1);
    irq_quiet_from = hcycle + 2;
    ahb_expect(STATUS, STATUS_BUSY);
  endtask

  // STATUS is polled at every hclk edge. It reads BUSY alone until the last beat's transfer, and DONE alone from
  // at most DONE_EDGE_LIMIT hclk edges after it. A read that shows DONE shows a register set at or before the edge
  // of its address phase, so counting the edges up to that one never passes a late rise.
  task automatic wait_layer_done(input int limit_cycles);
    logic [31:0] status;
    int unsigned start_cycle = cycle;
    int id;
    int poll = 0;
    int edges = 0;
    forever begin
      ahb_issue(ahb_op(1'b0, STATUS, '0), id);
      if (poll != 0) begin
        status = ahb_read_data[poll];
        edges = int'(ahb_address_hcycle[poll] - last_beat_hcycle);
        if (ahb_address_beats[poll] < layer_beats) begin
          if (status !== STATUS_BUSY)
            fail($sformatf("STATUS 0x%0h with %0d beats outstanding", status, layer_beats - ahb_address_beats[poll]));
        end
        else if (status === STATUS_DONE) begin
          if (edges > DONE_EDGE_LIMIT)
            fail($sformatf("STATUS.DONE first read at hclk edge %0d after the last beat, limit %0d", edges,
                           DONE_EDGE_LIMIT));
          break;
        end
        else begin
          if (status !== STATUS_BUSY) fail($sformatf("STATUS 0x%0h after the last beat", status));
          if (edges > DONE_EDGE_LIMIT) begin
            fail($sformatf("STATUS.DONE low at hclk edge %0d after the last beat, limit %0d", edges,
                           DONE_EDGE_LIMIT));
            break;
          end
        end
      end
      poll = id;
      if (cycle - start_cycle > limit_cycles) begin
        fail($sformatf("layer not done after %0d cycles, %0d of %0d beats", limit_cycles, beats_done, layer_beats));
        break;
      end
    end
    ahb_sync(id);
    if (expected.size() != 0) fail($sformatf("%0d beats missing at DONE", expected.size()));
    $display("%s: %0d beats in %0d cycles, DONE read at hclk edge %0d after the last beat", test_name, layer_beats,
             cycle - start_cycle, edges);
  endtask

  task automatic run_layer(input layer_t layer, input int limit_cycles);
    start_layer(layer);
    wait_layer_done(limit_cycles);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status = STATUS_CORE_RESET;
    for (int i = 0; i < 20 && status[2]; i++) ahb_read(STATUS, status);
    if (status[2]) fail("STATUS.CORE_RESET stays high after rst_n");
  endtask

  task automatic wait_beats(input int count, input int limit_cycles);
    int unsigned start_cycle = cycle;
    while (beats_done < count && cycle - start_cycle < limit_cycles) @(posedge clk);
    if (beats_done < count) fail($sformatf("only %0d of %0d beats after %0d cycles", beats_done, count, limit_cycles));
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
    #DRIVE_DELAY;
  endtask

  // BLOCK PERIODS
  function automatic void check_periods(string what, int first, int want);
    int low = 1 << 30;
    int high = 0;
    if (block_edge.size() < first + 2) begin
      fail($sformatf("%s: only %0d blocks seen", what, block_edge.size()));
      return;
    end
    for (int k = first; k + 1 < block_edge.size(); k++) begin
      int period = block_edge[k + 1] - block_edge[k];
      if (period < low) low = period;
      if (period > high) high = period;
      if (period != want) fail($sformatf("%s: block %0d period %0d cycles, expected %0d", what, k, period, want));
    end
    $display("%s: block periods %0d to %0d cycles from block %0d on, expected %0d", what, low, high, first, want);
  endfunction

  // POWER-UP
  // Both resets start asserted; rst_n falls after time zero so that its synchronizer sees an edge.
  task automatic power_up();
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(10);
    hresetn = 1'b1;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    wait_core_ready();
    ahb_expect(STATUS, '0);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    layer_t layer = '{blocks: 24, steps: 8, act_base: 0, act_stride: 2, wgt_base: 0, wgt_stride: 0};
    int first = 2;
    int last = layer.blocks - 2;
    int span;
    real products_per_cycle;
    real step_cycles_max = 0.0;

    // post-ReLU data, five-term blocks 10 to 14
    fill_weights(0, TILES - 1, 0, layer.steps);
    for (int word = 0; word < 54; word++)
      fill_activations(0, TILES - 1, word, 1, word >= 20 && word < 36 ? KIND_WORST : KIND_RELU);
    wait_fill_idle();

    run_layer(layer, 4000);

    // steady-state window
    if (block_edge.size() != layer.blocks) begin
      fail($sformatf("%0d blocks seen of %0d", block_edge.size(), layer.blocks));
      return;
    end
    span = block_edge[last + 1] - block_edge[first];
    products_per_cycle = 1024.0 * layer.steps * (last - first + 1) / span;
    for (int k = first; k <= last; k++) begin
      real per_step = real'(block_edge[k + 1] - block_edge[k]) / layer.steps;
      if (per_step > step_cycles_max) step_cycles_max = per_step;
    end
    $display("workload: blocks %0d to %0d of %0d steps in %0d cycles", first, last, layer.steps, span);
    $display("FIGURE products_per_cycle %.2f", products_per_cycle);
    $display("FIGURE step_cycles_max %.3f", step_cycles_max);
  endtask

  // TEST: WORST CASE
  task automatic test_worstcase();
    layer_t every_lane = '{blocks: 8, steps: 4, act_base: 0, act_stride: 0, wgt_base: 0, wgt_stride: 4};
    layer_t one_lane = '{blocks: 6, steps: 5, act_base: 4, act_stride: 5, wgt_base: 0, wgt_stride: 5};

    // 171 in every lane
    fill_activations(0, TILES - 1, 0, 4, KIND_WORST);
    fill_weights(0, TILES - 1, 0, 32);
    wait_fill_idle();
    run_layer(every_lane, 2000);
    check_periods("worstcase all lanes", 1, 5 * every_lane.steps);

    // one five-term lane a step
    fill_activations(0, TILES - 1, 4, 30, KIND_ONE_FIVE);
    wait_fill_idle();
    run_layer(one_lane, 2000);
    check_periods("worstcase one lane", 1, 5 * one_lane.steps);
  endtask

  // TEST: SHORT BLOCKS
  task automatic test_short();
    layer_t single = '{blocks: 12, steps: 1, act_base: 250, act_stride: 1, wgt_base: 0, wgt_stride: 3};
    layer_t fast = '{blocks: 10, steps: 3, act_base: 20, act_stride: 3, wgt_base: 40, wgt_stride: 1};
    layer_t slow = '{blocks: 8, steps: 3, act_base: 60, act_stride: 0, wgt_base: 40, wgt_stride: 3};
    layer_t mixed = '{blocks: 12, steps: 2, act_base: 100, act_stride: 2, wgt_base: 50, wgt_stride: 1};

    fill_activations(0, TILES - 1, 250, 12, KIND_FAST);
    fill_weights(0, TILES - 1, 0, 34);
    fill_activations(0, TILES - 1, 20, 30, KIND_FAST);
    fill_weights(0, TILES - 1, 40, 24);
    fill_activations(0, TILES - 1, 60, 3, KIND_WORST);
    wait_fill_idle();

    run_layer(single, 2000);
    check_periods("short one step", 1, 16);
    run_layer(fast, 2000);
    check_periods("short three one-cycle steps", 1, 16);
    run_layer(slow, 2000);
    check_periods("short three five-cycle steps", 1, 16);

    // two-step blocks against random drain_ready and fills to tiles 0 and 1
    fill_activations(0, TILES - 1, 100, 24, KIND_RELU);
    wait_fill_idle();
    drain_ready_percent = 50;
    start_layer(mixed);
    for (int word = 200; word < 216; word++) begin
      fill_word(0, word % 2, word, model.weight_word());
      fill_word(1, word % 2, word, model.weight_word());
    end
    wait_layer_done(2000);
  endtask

  // TEST: FULL STEP AND BLOCK COUNTS
  task automatic test_long();
    layer_t most_steps = '{blocks: 2, steps: 256, act_base: 17, act_stride: 100, wgt_base: 3, wgt_stride: 0};
    layer_t many_blocks = '{blocks: 257, steps: 1, act_base: 250, act_stride: 7, wgt_base: 0, wgt_stride: 13};

    fill_activations(0, TILES - 1, 0, 256, KIND_FAST);
    fill_weights(0, TILES - 1, 0, 256);
    wait_fill_idle();

    run_layer(most_steps, 2000);
    check_periods("long 256 steps", 0, 256);
    run_layer(many_blocks, 6000);
    check_periods("long 257 blocks", 1, 16);
  endtask

  // TEST: SLOW TILE
  task automatic test_slowtile();
    layer_t fast = '{blocks: 5, steps: 24, act_base: 0, act_stride: 6, wgt_base: 0, wgt_stride: 0};
    layer_t mixed = '{blocks: 5, steps: 8, act_base: 100, act_stride: 8, wgt_base: 0, wgt_stride: 1};
    layer_t rotating = '{blocks: 9, steps: 6, act_base: 150, act_stride: 6, wgt_base: 2, wgt_stride: 2};

    for (int word = 0; word < 48; word++) fill_activations(0, TILES - 1, word, 1, word % 3 == 0 ? KIND_ZERO : KIND_FAST);
    fill_weights(0, TILES - 1, 0, 28);
    for (int word = 100; word < 140; word++) begin
      fill_activations(0, 4, word, 1, KIND_FAST);
      fill_activations(5, 5, word, 1, word % 2 == 0 ? KIND_WORST : KIND_ONE_FIVE);
      fill_activations(6, TILES - 1, word, 1, KIND_FAST);
    end
    wait_fill_idle();

    run_layer(fast, 2000);
    check_periods("slowtile one-cycle steps", 1, fast.steps);
    run_layer(mixed, 2000);
    check_periods("slowtile tile 5 at five cycles", 1, 5 * mixed.steps);

    // block b slow in tile b mod 8, with fills to tiles 0 and 1
    for (int block = 0; block < rotating.blocks; block++)
      for (int word = 150 + 6 * block; word < 156 + 6 * block; word++)
        for (int tile = 0; tile < TILES; tile++)
          fill_activations(tile, tile, word, 1, tile == block % TILES ? KIND_ONE_FIVE : KIND_FAST);
    wait_fill_idle();
    drain_ready_percent = 60;
    start_layer(rotating);
    for (int word = 220; word < 240; word++) begin
      fill_word(0, word % 2, word, model.weight_word());
      fill_word(1, 1 - word % 2, word, model.weight_word());
    end
    wait_layer_done(2000);
  endtask

  // TEST: FILL AGAINST ONE-CYCLE STEPS
  task automatic test_fillcontend();
    layer_t busy = '{blocks: 12, steps: 32, act_base: 0, act_stride: 1, wgt_base: 0, wgt_stride: 0};
    layer_t check = '{blocks: 4, steps: 20, act_base: 100, act_stride: 0, wgt_base: 100, wgt_stride: 0};
    layer_t held = '{blocks: 32, steps: 1, act_base: 140, act_stride: 1, wgt_base: 140, wgt_stride: 1};
    layer_t readback = '{blocks: 2, steps: 4, act_base: 200, act_stride: 4, wgt_base: 204, wgt_stride: 252};
    int words = 40;
    int unsigned first_fill;
    int unsigned last_fill;

    fill_activations(0, TILES - 1, 0, 43, KIND_FAST);
    fill_weights(0, TILES - 1, 0, 32);
    fill_activations(0, TILES - 1, 100, 20, KIND_RELU);
    fill_weights(0, TILES - 1, 100, 20);
    wait_fill_idle();

    start_layer(busy);
    wait_beats(1, 200);

    // words to tile 3, every fifth to another tile
    fill_wait_max = 0;
    fill_words = 0;
    first_fill = cycle;
    for (int i = 0; i < words; i++) begin
      int tile = i % 5 != 4 ? 3 : i % 3 == 0 ? 6 : i % 3 == 1 ? 0 : 1;
      if (i % 2 == 0) fill_word(tile, 0, 100 + i / 2, model.activation_word(KIND_RELU));
      else fill_word(tile, 1, 100 + i / 2, model.weight_word());
    end
    wait_fill_idle();
    last_fill = fill_last_cycle;
    $display("fillcontend: %0d words in %0d cycles, longest wait %0d cycles", fill_words, last_fill - first_fill,
             fill_wait_max);
    if (!layer_running()) fail("the fills ended after the layer; no contention was tested");
    if (fill_wait_max > FILL_WAIT_LIMIT) fail($sformatf("a fill word waited %0d cycles, limit %0d", fill_wait_max,
                                                          FILL_WAIT_LIMIT));
    if (last_fill - first_fill > 8 * words + FILL_WAIT_LIMIT) fail("fill rate below one word every 8 cycles");
    wait_layer_done(3000);

    run_layer(check, 2000);

    // Single-step blocks of one and two cycles, drained at half rate, hold each tile at its last accumulate with the
    // next blocks already issued behind it. Fills to every tile meanwhile take store ports from those steps.
    for (int word = 140; word < 172; word++)
      fill_activations(0, TILES - 1, word, 1, word % 3 == 0 ? KIND_FAST : KIND_TWO);
    fill_weights(0, TILES - 1, 140, 32);
    wait_fill_idle();

    drain_ready_percent = 50;
    start_layer(held);
    wait_beats(1, 200);
    fill_wait_max = 0;
    fill_words = 0;
    first_fill = cycle;
    for (int word = 200; word < 208; word++)
      for (int tile = 0; tile < TILES; tile++) begin
        fill_word(tile, 0, word, model.activation_word(word % 2 == 0 ? KIND_TWO : KIND_RELU));
        fill_word(tile, 1, word, model.weight_word());
      end
    wait_fill_idle();
    $display("fillcontend: %0d words in %0d cycles against the held drain, longest wait %0d cycles", fill_words,
             fill_last_cycle - first_fill, fill_wait_max);
    if (!layer_running()) fail("the fills ended after the held layer; no contention was tested");
    wait_layer_done(4000);

    // the words filled under the stalls
    drain_ready_percent = 100;
    run_layer(readback, 2000);
  endtask

  // TEST: FILL AT EVERY STEP PHASE
  // One word goes to tile 0 at word 200, which no layer reads. It is offered at the port from `delay` cycles after
  // the edge of the block's first beat, and must be taken at the first edge.
  task automatic fill_after_beat(input int block, input int delay, input int store);
    fill_after_block = block;
    fill_after_delay = delay;
    fill_word(0, store, 200, store ? model.weight_word() : model.step_word(2));
    wait_fill_idle();
    fill_after_block = -1;
    if (fill_last_cycle != block_edge[block] + delay + 1)
      fail($sformatf("fill to 0x%03h offered %0d cycles after block %0d's first beat taken %0d cycles after it",
                     {3'd0, 1'(store), 8'd200}, delay, block, fill_last_cycle - block_edge[block]));
  endtask

  // Activation words of each step length: two cycles at 0 to 19, one at 20 to 39, three to five from 40 on
  function automatic int step_words(int cycles);
    return cycles == 2 ? 0 : cycles == 1 ? 20 : 20 * (cycles - 1);
  endfunction

  task automatic test_fillphase();
    string store_name [2] = '{"activation", "weight"};
    layer_t two_cycle = '{blocks: 6, steps: 20, act_base: 0, act_stride: 0, wgt_base: 0, wgt_stride: 0};
    layer_t layer;

    fill_weights(0, TILES - 1, 0, 20);
    for (int cycles = 1; cycles <= 5; cycles++)
      for (int word = step_words(cycles); word < step_words(cycles) + 20; word++)
        for (int tile = 0; tile < TILES; tile++) fill_word(tile, 0, word, model.step_word(cycles));
    wait_fill_idle();

    // two-cycle steps, one fill a layer at each delay
    for (int store = 0; store < 2; store++)
      for (int delay = 0; delay < 8; delay++) begin
        start_layer(two_cycle);
        fill_after_beat(1, delay, store);
        wait_layer_done(1000);
        check_periods($sformatf("fillphase two-cycle steps, %s fill %0d cycles after block 1", store_name[store],
                                delay), 0, 40);
      end

    // steps of one, three, four and five cycles, a fill after each of blocks 1 to 8 at delays 0 to 7, with two
    // blocks behind the last so that its step still has a queued successor
    for (int cycles = 1; cycles <= 5; cycles++) begin
      if (cycles == 2) continue;
      for (int store = 0; store < 2; store++) begin
        string what = $sformatf("fillphase %0d-cycle steps, %s fills", cycles, store_name[store]);
        int slow = 0;
        layer = '{blocks: 11, steps: 20, act_base: step_words(cycles), act_stride: 0, wgt_base: 0, wgt_stride: 0};
        start_layer(layer);
        for (int block = 1; block <= 8; block++) fill_after_beat(block, block - 1, store);
        wait_layer_done(2000);
        if (cycles > 1) begin
          check_periods(what, 0, 20 * cycles);
          continue;
        end

        // A one-cycle step leaves the port no spare cycle, so each fill holds the tile for one cycle.
        for (int k = 0; k + 1 < block_edge.size(); k++) begin
          int period = block_edge[k + 1] - block_edge[k];
          if (period == 21) slow++;
          else if (period != 20) fail($sformatf("%s: block %0d period %0d cycles, expected 20 or 21", what, k,
                                                period));
        end
        if (block_edge.size() != layer.blocks || slow != 8)
          fail($sformatf("%s: %0d blocks, %0d periods of 21 cycles, expected %0d and 8", what, block_edge.size(),
                         slow, layer.blocks));
        $display("%s: %0d of %0d block periods at 21 cycles, the rest at 20", what, slow, block_edge.size() - 1);
      end
    end

    // One-cycle steps, a burst to each tile in turn. Each tile has a layer of its own, so that it has steps queued
    // throughout its burst. A tile behind the others holds them back, and their queues run short.
    layer = '{blocks: 6, steps: 20, act_base: step_words(1), act_stride: 0, wgt_base: 0, wgt_stride: 0};
    for (int tile = 0; tile < TILES; tile++) begin
      string what = $sformatf("fillphase one-cycle steps, burst to tile %0d", tile);
      start_layer(layer);
      queue_burst(tile, 12, 0);
      wait_layer_done(2000);
      finish_burst();
      check_fill_pace(what, 2 + FILL_WAIT_CYCLES);
      if (block_edge.size() == layer.blocks && fill_edges[$] + 20 > block_edge[layer.blocks - 1])
        fail($sformatf("%s: the burst ended %0d cycles before the last block's first beat, too late", what,
                       block_edge[layer.blocks - 1] - int'(fill_edges[$])));
    end
  endtask

  // TEST: FILL AGAINST TWO-TERM STEPS
  // In each pattern step one lane holds a byte of two set bits, and the others zero or one set bit. The bit pairs are
  // the four adjacent pairs (0,1) to (6,7) and six across them, which together put every bit alone in its adjacent
  // pair at least once and join every two adjacent pairs. Each of the 320 lane and pair patterns meets a fill to
  // every tile in a two-cycle step, whose look-ahead read is then the only free cycle. Words 40 to 199 hold half
  // of the patterns at a time, behind two blocks of two-cycle steps and ahead of one more.
  task automatic test_fillterms();
    int low [10] = '{0, 2, 4, 6, 0, 1, 0, 3, 2, 4};
    int high [10] = '{1, 3, 5, 7, 2, 4, 7, 5, 6, 7};
    layer_t sweep = '{blocks: 11, steps: 20, act_base: 0, act_stride: 20, wgt_base: 0, wgt_stride: 0};
    int half_patterns = 160;
    int burst_words = 187;

    fill_weights(0, TILES - 1, 0, 20);
    for (int word = 0; word < 40; word++)
      for (int tile = 0; tile < TILES; tile++) fill_word(tile, 0, word, model.step_word(2));
    for (int word = 200; word < 220; word++)
      for (int tile = 0; tile < TILES; tile++) fill_word(tile, 0, word, model.step_word(2));

    for (int half = 0; half < 2; half++) begin
      for (int n = 0; n < half_patterns; n++) begin
        int pattern = half * half_patterns + n;
        int pair = pattern / 32;
        for (int tile = 0; tile < TILES; tile++)
          fill_word(tile, 0, 40 + n, model.two_bit_word(pattern % 32, low[pair], high[pair]));
      end
      wait_fill_idle();

      // The burst starts at block 0's first beat and must last from before the first pattern step to after the
      // last, while steps are still queued.
      for (int tile = 0; tile < TILES; tile++) begin
        string what = $sformatf("fillterms bit pairs %0d to %0d, burst to tile %0d", half * 5, half * 5 + 4, tile);
        start_layer(sweep);
        queue_burst(tile, burst_words, 0);
        wait_layer_done(2000);
        finish_burst();
        check_periods(what, 0, 40);
        check_fill_pace(what, 2);
        if (block_edge.size() == sweep.blocks
            && (fill_edges[FILL_PATH_WORDS + 1] + 20 > block_edge[1] || fill_edges[$] < block_edge[sweep.blocks - 2]
                || fill_edges[$] + 20 > block_edge[sweep.blocks - 1]))
          fail($sformatf("%s: burst from %0d to %0d cycles after block 1's first beat misses pattern steps", what,
                         int'(fill_edges[0]) - block_edge[1], int'(fill_edges[$]) - block_edge[1]));
      end
    end
  endtask

  // TEST: DRAIN BACKPRESSURE
  task automatic test_backpressure();
    layer_t layer = '{blocks: 6, steps: 4, act_base: 0, act_stride: 4, wgt_base: 0, wgt_stride: 0};
    int unsigned hold_end;

    fill_activations(0, TILES - 1, 0, 24, KIND_RELU);
    fill_weights(0, TILES - 1, 0, 4);
    wait_fill_idle();

    ahb_write(IRQ_ENABLE, 32'h1);
    drain_ready_percent = 50;
    hold_at_beat = 16 * layer.blocks - 6;
    start_layer(layer);

    // drain_ready low for the last six beats
    wait_beats(hold_at_beat, 2000);
    drain_ready_percent = 100;
    hold_end = hold_start_cycle + HOLD_CYCLES;
    while (cycle < hold_end - 8) begin
      ahb_expect(STATUS, STATUS_BUSY);
      if (irq) fail("irq high while the drain is held");
      wait_hclk(8);
    end
    if (!drain_valid) fail("no drain beat offered during the hold");
    if (beats_done != hold_at_beat) fail("beats transferred during the hold");

    wait_layer_done(2000);
    wait_hclk(3);
    if (!irq) fail("irq low after DONE with IRQ_ENABLE set");
    if (irq_rise_time <= last_beat_time) fail("irq rose before the last drain beat");
    $display("backpressure: last beat at %0.3f ns, irq at %0.3f ns", last_beat_time, irq_rise_time);

    // clear DONE
    ahb_write(IRQ_STATUS, 32'h1);
    wait_hclk(2);
    if (irq) fail("irq high after IRQ_STATUS cleared");
    ahb_expect(STATUS, '0);
    ahb_expect(IRQ_STATUS, '0);
  endtask

  // TEST: CORE RESET ALONE
  task automatic test_rstcore();
    layer_t first = '{blocks: 16, steps: 5, act_base: 0, act_stride: 2, wgt_base: 0, wgt_stride: 0};
    layer_t again = '{blocks: 6, steps: 5, act_base: 4, act_stride: 2, wgt_base: 5, wgt_stride: 0};
    logic [255:0] new_weights;
    logic [31:0] status;
    logic [31:0] unused;
    logic response;
    int unsigned reset_cycle;
    int unsigned release_cycle;
    realtime start_time;
    int attempts = 0;

    fill_activations(0, TILES - 1, 0, 35, KIND_RELU);
    fill_weights(0, TILES - 1, 0, 10);
    wait_fill_idle();

    ahb_write(IRQ_ENABLE, 32'h1);
    drain_ready_percent = 60;
    start_layer(first);

    // fill traffic to words no layer reads
    for (int word = 200; word < 232; word++)
      for (int tile = 0; tile < TILES; tile++)
        fill_word(tile, word % 2, word, word % 2 ? model.weight_word() : model.activation_word(KIND_RELU));

    wait_beats(30, 2000);
    do begin
      @(posedge clk);
      #(clk_period * 0.4);
    end while (!(fill_valid && drain_valid));
    rst_n = 1'b0;
    reset_cycle = cycle;
    #(clk_period * 0.05);
    if (fill_ready || drain_valid) fail("fill_ready or drain_valid high after rst_n fell");
    $display("rstcore: rst_n low at %0.3f ns after %0d beats and %0d fill words", $realtime, beats_done, fill_words);
    abandon_layer();
    fill_queue.delete();

    // fabric side in core reset
    status = '0;
    for (int i = 0; i < 8 && status !== STATUS_CORE_RESET; i++) ahb_read(STATUS, status);
    if (status !== STATUS_CORE_RESET) fail($sformatf("STATUS 0x%0h in core reset, expected 0x4", status));
    ahb_write_error(CTRL, 32'h1);
    configure(again);
    ahb_expect(STEPS, again.steps - 1);
    ahb_expect(IRQ_STATUS, '0);

    // new weight word offered across the release
    while (cycle < reset_cycle + 40) @(posedge clk);
    @(negedge clk);
    new_weights = model.weight_word();
    fill_current.addr = {3'd2, 1'b1, 8'd9};
    fill_current.data = new_weights;
    fill_busy = 1'b1;
    fill_wait = 0;
    repeat (2) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    release_cycle = cycle;

    // START as early as the fabric side lets it
    model.write({3'd2, 1'b1, 8'd9}, new_weights);
    expect_layer(again);
    irq_quiet_from = hcycle;
    start_time = $realtime;
    do begin
      ahb_op_t op = ahb_op(1'b1, CTRL, 32'h1);
      op.any_response = 1'b1;
      ahb_run(op, unused, response);
      attempts++;
    end while (response && attempts < 12);
    if (response) fail("START refused long after rst_n released");
    if (fill_busy) fail("the fill word offered at release was not taken before START");
    $display("rstcore: fill word taken %0d cycles after release, START taken at attempt %0d, %0.3f ns after release",
             fill_last_cycle - release_cycle, attempts, $realtime - start_time);
    wait_layer_done(2000);
    if (!irq) begin
      wait_hclk(3);
      if (!irq) fail("irq low after the restarted layer");
    end

    // START taken just before rst_n falls is cancelled
    ahb_write(IRQ_STATUS, 32'h1);
    configure(first);
    ahb_write(CTRL, 32'h1);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    reset_cycle = cycle;
    status = '0;
    for (int i = 0; i < 8 && status !== STATUS_CORE_RESET; i++) ahb_read(STATUS, status);
    if (status !== STATUS_CORE_RESET) fail($sformatf("STATUS 0x%0h in core reset after START, expected 0x4", status));
    while (cycle < reset_cycle + 40) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    wait_core_ready();
    ahb_expect(STATUS, '0);
    repeat (200) @(posedge clk);
    ahb_expect(STATUS, '0);
    if (irq) fail("irq high after a cancelled START");
  endtask

  // TEST: FABRIC RESET ALONE
  task automatic test_rstfabric();
    layer_t first = '{blocks: 12, steps: 6, act_base: 0, act_stride: 3, wgt_base: 0, wgt_stride: 0};
    layer_t after = '{blocks: 4, steps: 4, act_base: 40, act_stride: 4, wgt_base: 6, wgt_stride: 1};
    int id;

    fill_activations(0, TILES - 1, 0, 56, KIND_RELU);
    fill_weights(0, TILES - 1, 0, 16);
    wait_fill_idle();

    ahb_write(IRQ_ENABLE, 32'h1);
    drain_ready_percent = 70;
    start_layer(first);

    // first pulse, write and read in the first cycle after it
    wait_beats(24, 2000);
    wait_hclk(1);
    hresetn = 1'b0;
    wait_hclk(3);
    begin
      ahb_op_t op = ahb_op(1'b1, ACT_BASE, 32'h55);
      op.ignored = 1'b1;
      ahb_issue(op, id);
    end
    wait_hclk(7);
    hresetn = 1'b1;
    ahb_issue(ahb_op(1'b1, IRQ_ENABLE, 32'h1), id);
    ahb_issue(checked_read(IRQ_ENABLE, 32'h1), id);
    ahb_issue(checked_read(STATUS, STATUS_BUSY), id);
    ahb_sync(id);
    if (!layer_running()) fail("the layer ended too early for this test");
    ahb_write_error(CTRL, 32'h1);
    ahb_write_error(BLOCKS, 32'h3);
    ahb_expect(BLOCKS, '0);
    ahb_expect(ACT_BASE, '0);

    // second pulse, read in the first cycle after it
    wait_beats(120, 2000);
    wait_hclk(1);
    hresetn = 1'b0;
    wait_hclk(10);
    hresetn = 1'b1;
    ahb_issue(checked_read(STATUS, STATUS_BUSY), id);
    ahb_issue(ahb_op(1'b1, IRQ_ENABLE, 32'h1), id);
    ahb_sync(id);
    if (!layer_running()) fail("the layer ended too early for this test");

    wait_layer_done(2000);
    wait_hclk(3);
    if (!irq) fail("irq low after DONE");

    run_layer(after, 2000);
  endtask

  // TEST: REGISTERS AND ERRORS
  task automatic test_ahb();
    layer_t one_step = '{blocks: 1, steps: 1, act_base: 7, act_stride: 0, wgt_base: 7, wgt_stride: 0};
    layer_t long_layer = '{blocks: 10, steps: 8, act_base: 0, act_stride: 0, wgt_base: 0, wgt_stride: 1};
    logic [11:0] config_regs [6] = '{BLOCKS, STEPS, ACT_BASE, ACT_STRIDE, WGT_BASE, WGT_STRIDE};
    logic [31:0] config_masks [6] = '{32'hFFFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF, 32'hFF};
    logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] status;
    int id;

    fill_activations(0, TILES - 1, 0, 8, KIND_WORST);
    fill_weights(0, TILES - 1, 0, 24);

    // reset values with the core still in reset, the first 16 clk cycles in shift mode
    #0.2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b1;
    wait_hclk(4);
    scan_en = 1'b0;
    wait_hclk(6);
    hresetn = 1'b1;
    status = '0;
    for (int i = 0; i < 6 && status !== STATUS_CORE_RESET; i++) ahb_read(STATUS, status);
    if (status !== STATUS_CORE_RESET) fail($sformatf("STATUS 0x%0h with the core in reset", status));
    ahb_expect(CTRL, '0);
    foreach (config_regs[i]) ahb_expect(config_regs[i], '0);
    ahb_expect(IRQ_ENABLE, '0);
    ahb_expect(IRQ_STATUS, '0);
    if (irq) fail("irq high after reset");
    ahb_write_error(CTRL, 32'h1);
    ahb_write(BLOCKS, 32'h5);
    ahb_expect(BLOCKS, 32'h5);
    ahb_expect(STATUS, STATUS_CORE_RESET);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_core_ready();
    ahb_expect(STATUS, '0);
    wait_fill_idle();

    // read-back, back to back
    foreach (config_regs[i]) begin
      ahb_issue(ahb_op(1'b1, config_regs[i], 32'hFFFF_FFFF), id);
      ahb_issue(checked_read(config_regs[i], config_masks[i]), id);
      ahb_issue(ahb_op(1'b1, config_regs[i], 32'h5A3C_96E1 + i), id);
      ahb_issue(checked_read(config_regs[i], (32'h5A3C_96E1 + i) & config_masks[i]), id);
    end
    foreach (config_regs[i]) ahb_issue(checked_read(config_regs[i], (32'h5A3C_96E1 + i) & config_masks[i]), id);
    ahb_issue(ahb_op(1'b1, IRQ_ENABLE, 32'hFFFF_FFFE), id);
    ahb_issue(checked_read(IRQ_ENABLE, '0), id);
    ahb_issue(ahb_op(1'b1, IRQ_ENABLE, 32'hFFFF_FFFF), id);
    ahb_issue(checked_read(IRQ_ENABLE, 32'h1), id);
    ahb_issue(ahb_op(1'b1, IRQ_ENABLE, 32'h0), id);
    ahb_issue(ahb_op(1'b1, STATUS, 32'hFFFF_FFFF), id);
    ahb_issue(checked_read(STATUS, '0), id);
    ahb_issue(ahb_op(1'b1, CTRL, 32'hFFFF_FFFE), id);
    ahb_issue(checked_read(CTRL, '0), id);
    ahb_issue(checked_read(STATUS, '0), id);
    ahb_issue(ahb_op(1'b1, IRQ_STATUS, 32'hFFFF_FFFF), id);
    ahb_issue(checked_read(IRQ_STATUS, '0), id);
    ahb_sync(id);

    // errors
    foreach (unmapped[i]) begin
      ahb_write_error(unmapped[i], 32'h1);
      ahb_read_error(unmapped[i]);
    end
    ahb_write_error(BLOCKS, 32'h0000_00AA, SIZE_BYTE);
    ahb_write_error(BLOCKS, 32'h0000_00BB, SIZE_HALF);
    ahb_write_error(BLOCKS, 32'h0000_00CC, SIZE_LONG);
    ahb_read_error(STATUS, SIZE_BYTE);
    ahb_read_error(STATUS, SIZE_HALF);
    ahb_write_error(BLOCKS + 12'h1, 32'h0000_1100);
    ahb_write_error(BLOCKS + 12'h2, 32'h0000_2200);
    ahb_write_error(BLOCKS + 12'h3, 32'h0000_3300);
    ahb_read_error(STEPS + 12'h2);
    ahb_write_error(CTRL + 12'h1, 32'h1);
    ahb_expect(BLOCKS, 32'h96E1);
    ahb_expect(STATUS, '0);

    // error followed back to back by a write
    begin
      ahb_op_t op = ahb_op(1'b1, 12'h030, 32'h1);
      op.expect_error = 1'b1;
      ahb_issue(op, id);
      ahb_issue(ahb_op(1'b1, ACT_BASE, 32'h42), id);
      ahb_issue(checked_read(ACT_BASE, 32'h42), id);
      ahb_sync(id);
    end

    // cycles the slave must not take
    ahb_foreign_cycle(1'b0, TRANS_NONSEQ, 1'b0, BLOCKS, 32'h1111);
    ahb_foreign_cycle(1'b1, TRANS_IDLE, 1'b0, BLOCKS, 32'h2222);
    ahb_foreign_cycle(1'b1, TRANS_BUSY, 1'b0, BLOCKS, 32'h3333);
    ahb_foreign_cycle(1'b1, TRANS_NONSEQ, 1'b1, BLOCKS, 32'h4444);
    ahb_foreign_cycle(1'b1, TRANS_NONSEQ, 1'b1, CTRL, 32'h1);
    ahb_expect(BLOCKS, 32'h96E1);
    ahb_expect(STATUS, '0);

    // one-step layer, DONE and W1C
    run_layer(one_step, 500);
    ahb_expect(IRQ_STATUS, 32'h1);
    wait_hclk(3);
    if (irq) fail("irq high with IRQ_ENABLE clear");
    ahb_write(IRQ_ENABLE, 32'h1);
    wait_hclk(2);
    if (!irq) fail("irq low with DONE and IRQ_ENABLE set");
    ahb_write(IRQ_STATUS, 32'h0);
    ahb_write(IRQ_STATUS, 32'hFFFF_FFFE);
    ahb_expect(STATUS, STATUS_DONE);
    ahb_write(IRQ_ENABLE, 32'h0);
    wait_hclk(2);
    if (irq) fail("irq high after IRQ_ENABLE cleared");
    ahb_write(IRQ_ENABLE, 32'h1);
    ahb_write(IRQ_STATUS, 32'h1);
    wait_hclk(2);
    if (irq) fail("irq high after DONE cleared");
    ahb_expect(STATUS, '0);
    ahb_expect(IRQ_STATUS, '0);

    // access while running
    run_layer(one_step, 500);
    wait_hclk(2);
    if (!irq) fail("irq low after the second layer");
    configure(long_layer);
    expect_layer(long_layer);
    ahb_issue(ahb_op(1'b1, CTRL, 32'h1), id);
    ahb_issue(checked_read(STATUS, STATUS_BUSY), id);
    ahb_sync(id);
    irq_quiet_from = hcycle + 1;
    wait_hclk(2);
    if (irq) fail("irq high after a START cleared DONE");
    ahb_write_error(CTRL, 32'h1);
    foreach (config_regs[i]) ahb_write_error(config_regs[i], 32'h7);
    ahb_write(IRQ_ENABLE, 32'h0);
    ahb_expect(IRQ_ENABLE, 32'h0);
    ahb_expect(BLOCKS, long_layer.blocks - 1);
    ahb_expect(STEPS, long_layer.steps - 1);
    ahb_expect(WGT_STRIDE, long_layer.wgt_stride);
    ahb_expect(IRQ_STATUS, '0);
    if (!layer_running()) fail("the layer ended too early for this test");
    wait_layer_done(1000);

    // write and read in the first cycles after hresetn
    wait_hclk(1);
    hresetn = 1'b0;
    wait_hclk(4);
    begin
      ahb_op_t op = ahb_op(1'b1, BLOCKS, 32'h9);
      op.ignored = 1'b1;
      ahb_issue(op, id);
    end
    wait_hclk(5);
    hresetn = 1'b1;
    ahb_issue(ahb_op(1'b1, ACT_STRIDE, 32'h33), id);
    ahb_issue(checked_read(ACT_STRIDE, 32'h33), id);
    ahb_issue(checked_read(BLOCKS, '0), id);
    ahb_issue(checked_read(STATUS, '0), id);
    ahb_sync(id);
    ahb_expect(IRQ_ENABLE, '0);
  endtask

  // RUN SELECTION
  initial begin
    int seed;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) model = new(32'h2f6b_91c5 ^ seed);

    case (test_name)
      "workload": begin
        power_up();
        test_workload();
      end
      "worstcase": begin
        power_up();
        test_worstcase();
      end
      "short": begin
        power_up();
        test_short();
      end
      "long": begin
        power_up();
        test_long();
      end
      "slowtile": begin
        power_up();
        test_slowtile();
      end
      "fillcontend": begin
        power_up();
        test_fillcontend();
      end
      "fillphase": begin
        power_up();
        test_fillphase();
      end
      "fillterms": begin
        power_up();
        test_fillterms();
      end
      "backpressure": begin
        power_up();
        test_backpressure();
      end
      "rstcore": begin
        power_up();
        test_rstcore();
      end
      "rstfabric": begin
        power_up();
        test_rstfabric();
      end
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
