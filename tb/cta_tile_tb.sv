module cta_tile_tb;

  // CONSTANTS
  localparam int CREDITS = 8;
  localparam int LATENCY = 6;
  localparam int DRAIN_DELAY = 2;
  localparam int FILL_WAIT_LIMIT = 8;       // edges a waiting fill may go untaken under traffic
  localparam int IDLE_FILL_WAIT_LIMIT = 2;  // the same with no step running
  localparam int FILL_MARGIN = 8;           // edges between a fill's transfer and a command that reads the word
  localparam int RESET_FILL_WINDOW = 8;     // fills this close before a reset may be lost
  localparam int RECORDS = 16384;
  localparam int MAX_FAILURES = 8;
  localparam int READ_TO_LOAD = 2;          // a store read presented in Cn loads the operands at En+2
  localparam int FILL_TAKE_WAIT = 4;        // cycles a fill waits before it takes a port from a step
  localparam int PHASE_STEPS = 8;           // steps of each fillphase layer, in blocks of 4
  localparam int UNREAD_WORD = 224;         // fillphase layers read no word from here on, in either store

  localparam logic [7:0] FILL = 8'd1;
  localparam logic [7:0] COMMAND = 8'd2;
  localparam logic [7:0] EXPECT = 8'd3;
  localparam logic [7:0] IDLE = 8'd4;
  localparam logic [7:0] RESET = 8'd5;
  localparam logic [7:0] DELAY = 8'd6;
  localparam logic [7:0] MARK = 8'd7;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cmd_valid = 1'b0;
  logic [7:0] cmd_act_addr = '0;
  logic [7:0] cmd_wgt_addr = '0;
  logic cmd_first = 1'b0;
  logic cmd_last = 1'b0;
  logic cmd_ready;
  logic fill_valid = 1'b0;
  logic fill_store = 1'b0;
  logic [7:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic drain_valid;
  logic drain_beat;
  logic [255:0] drain_data;
  logic drain_ready = 1'b0;
  logic busy;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cta_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_act_addr(cmd_act_addr),
    .cmd_wgt_addr(cmd_wgt_addr),
    .cmd_first   (cmd_first),
    .cmd_last    (cmd_last),
    .cmd_ready   (cmd_ready),
    .fill_valid  (fill_valid),
    .fill_store  (fill_store),
    .fill_addr   (fill_addr),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .drain_valid (drain_valid),
    .drain_beat  (drain_beat),
    .drain_data  (drain_data),
    .drain_ready (drain_ready),
    .busy        (busy),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test = "random";
  string case_file = "";
  int seed = 1;
  real period_ns = 1.0;
  int watchdog_cycles = 12000;
  bit timed = 0;                 // drain edges checked against the step timing
  bit credit_strict = 0;         // the sender may never wait for a credit
  bit reset_command = 0;         // drive a command during each reset, which the tile must ignore
  string drain_mode = "high";
  int gap_percent = 0;           // chance of idle cycles after a command
  bit fill_rule = 0;             // fill_ready and beat 0 edges checked against the contention rule

  // RECORDS AND QUEUES
  logic [287:0] records [RECORDS];
  logic [287:0] fill_queue [$];
  logic [287:0] command_queue [$];
  logic [287:0] model_beats [$];

  typedef struct {
    logic [511:0] data;
    longint beat0_edge;
    bit timed;
    longint accept_edge;
    int steps;
    int length;
  } block_t;
  block_t expected [$];

  // STORE SHADOW
  logic [255:0] shadow [2][256];
  bit known [2][256];
  int pending_fill [2][256];
  longint last_fill_edge [2][256];
  int last_use [2][256];

  // MONITOR STATE
  longint edge_count = 0;
  bit reset_sampled = 1'b0;
  bit reset_applied = 1'b0;
  bit in_reset = 1'b0;
  bit was_in_reset = 1'b0;
  longint release_edge = 0;
  bit release_report = 0;
  int credits = CREDITS;
  int credit_low = CREDITS;
  int credit_stalls = 0;
  int failures = 0;
  int blocks_closed = 0;
  int blocks_retired = 0;
  int dispatched_blocks = 0;
  int blocks_drained = 0;
  int fills_taken = 0;
  int commands_taken = 0;
  int resets_seen = 0;
  bit open_block = 0;
  logic [31:0] open_sum [16];
  int open_steps = 0;
  longint last_accept_edge = -1000;
  longint last_drain_edge = -1000;
  logic [15:0] accept_history = '0;
  bit expected_beat = 0;
  bit drain_held = 0;
  logic drain_held_beat;
  logic [255:0] drain_held_data;
  int fill_wait = 0;
  int fill_wait_max = 0;
  bit have_update = 0;
  longint last_update = 0;
  bit have_beat = 0;
  longint previous_beat1 = 0;
  bit timing_lost = 0;
  bit figure_printed = 0;
  longint first_timed_beat = -1;
  longint last_timed_beat = -1;
  int timed_steps = 0;
  int timed_blocks = 0;
  bit head_offered = 0;
  longint beat0_transfer_edge = 0;

  // FILL RULE MODEL
  // Steps taken and not yet started, with the edge at which the running step ends. A step starts at the later of
  // its read-to-load delay and the end of the step before, one edge later if a fill has held it.
  typedef struct {
    longint accept;
    int length;
    bit last;
    bit held;
    logic [255:0] act_word;
  } step_t;
  step_t waiting_steps [$];
  longint run_end = -1000;
  bit rule_fill_waiting = 0;
  longint rule_fill_edge = 0;
  int rule_fill_waited = 0;
  longint rule_ready_edge = 0;   // first edge at which fill_ready is high again
  longint beat0_due [$];
  int rule_holds = 0;
  bit exercised [logic [255:0]];
  logic [255:0] flag_words [$];  // step words whose length must meet a waiting fill at their load

  // LAYER UNDER TEST
  bit layer_open = 0;
  int layer_length = 0;
  int layer_store = 0;
  int layer_offset = 0;
  int layer_steps = 0;
  longint layer_first_accept = -1;
  longint layer_last_beat0 = -1;
  int layer_holds = 0;
  int layers_checked = 0;

  // NEXT DRIVES
  bit fill_offer = 0;
  logic [287:0] fill_record;
  bit command_drive = 0;
  logic [287:0] command_record;
  bit bogus_drive = 0;
  bit drain_ready_next = 0;
  int reset_hold = 0;
  bit drain_block = 0;           // drain_ready held low up to a reset, so that results are held when it comes
  bit reset_request_command = 0;
  int command_gap = 0;
  int drain_phase = 0;
  int drain_phase_percent = 100;

  // REFERENCE ARITHMETIC
  function automatic int term_count(logic [7:0] value);
    int count = 0;
    int rest = int'(value);
    for (int k = 0; k < 9; k++) begin
      if (rest % 2 == 1) begin
        count++;
        rest = (rest % 4 == 3) ? rest + 1 : rest - 1;
      end
      rest = rest / 2;
    end
    return count;
  endfunction

  function automatic int step_length(logic [255:0] word);
    int length = 1;
    for (int i = 0; i < 32; i++) begin
      if (term_count(word[8*i +: 8]) > length) length = term_count(word[8*i +: 8]);
    end
    return length;
  endfunction

  function automatic void accumulate(logic [255:0] act_word, logic [255:0] wgt_word);
    for (int w = 0; w < 4; w++) begin
      for (int f = 0; f < 4; f++) begin
        int sum = 0;
        for (int i = 0; i < 8; i++) begin
          sum += int'({1'b0, act_word[64*w + 8*i +: 8]}) * int'($signed(wgt_word[64*f + 8*i +: 8]));
        end
        open_sum[4*w + f] = open_sum[4*w + f] + sum;
      end
    end
  endfunction

  function automatic logic [511:0] block_data();
    logic [511:0] data;
    for (int p = 0; p < 16; p++) data[32*p +: 32] = open_sum[p];
    return data;
  endfunction

  // REPORTING
  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (edge %0d, test %s)", reason, edge_count, test);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM STIMULUS
  function automatic logic [7:0] random_activation(int profile);
    int unsigned pick = $urandom_range(99);
    logic [7:0] five [8] = '{8'd171, 8'd173, 8'd179, 8'd181, 8'd203, 8'd205, 8'd211, 8'd213};
    if (profile == 0) return (pick < 40) ? 8'd0 : 8'(1 << $urandom_range(7));
    if (profile == 1) return (pick < 20) ? 8'd0 : five[$urandom_range(7)];
    if (pick < 50) return 8'd0;
    if (pick < 60) return five[$urandom_range(7)];
    return 8'($urandom_range(255, 1));
  endfunction

  function automatic logic [255:0] random_act_word();
    logic [255:0] word;
    int unsigned pick = $urandom_range(99);
    int profile = (pick < 25) ? 0 : (pick < 35) ? 1 : 2;
    if (pick < 5) return '0;
    for (int i = 0; i < 32; i++) word[8*i +: 8] = random_activation(profile);
    return word;
  endfunction

  function automatic logic [255:0] random_wgt_word();
    logic [255:0] word;
    logic [7:0] edges [4] = '{8'h80, 8'h7f, 8'hff, 8'h01};
    for (int i = 0; i < 32; i++) begin
      word[8*i +: 8] = ($urandom_range(99) < 20) ? edges[$urandom_range(3)] : 8'($urandom_range(255));
    end
    return word;
  endfunction

  function automatic int random_records(int blocks);
    int index = 0;
    int words = 48;
    for (int store = 0; store < 2; store++) begin
      for (int addr = 0; addr < words; addr++) begin
        records[index++] = {FILL, 15'd0, 1'(store), 8'(addr), store == 0 ? random_act_word() : random_wgt_word()};
      end
    end
    records[index++] = {IDLE, 24'd8, 256'd0};
    for (int b = 0; b < blocks; b++) begin
      int steps = ($urandom_range(99) < 40) ? 1 : int'($urandom_range(6, 2));
      for (int s = 0; s < steps; s++) begin
        records[index++] = {COMMAND, 4'd0, 2'd0, 1'(s == steps - 1), 1'(s == 0),
                            8'($urandom_range(words - 1)), 8'($urandom_range(words - 1)), 256'd0};
      end
      if ($urandom_range(99) < 35) begin
        for (int n = $urandom_range(3, 1); n > 0; n--) begin
          int store = int'($urandom_range(1));
          records[index++] = {FILL, 15'd0, 1'(store), 8'($urandom_range(words - 1)),
                              store == 0 ? random_act_word() : random_wgt_word()};
        end
      end
      if ($urandom_range(99) < 4) records[index++] = {IDLE, 24'd4, 256'd0};
    end
    records[index] = '0;
    return index;
  endfunction

  // FILL PHASE STIMULUS
  function automatic logic [7:0] term_value(int terms);
    logic [7:0] value;
    if (terms == 0) return 8'd0;
    do value = 8'($urandom_range(255)); while (term_count(value) != terms);
    return value;
  endfunction

  function automatic logic [255:0] word_of_length(int length);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) word[8*i +: 8] = term_value(int'($urandom_range(length)));
    word[8*$urandom_range(31) +: 8] = term_value(length);
    return word;
  endfunction

  // One lane holds bits low and high, every other lane a power of two or zero.
  function automatic logic [255:0] pair_word(int lane, int low, int high);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) word[8*i +: 8] = term_value(int'($urandom_range(1)));
    word[8*lane +: 8] = 8'((1 << low) | (1 << high));
    return word;
  endfunction

  function automatic logic [255:0] rotation_word(int turn);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) word[8*i +: 8] = 8'(1 << ((i + turn) % 8));
    return word;
  endfunction

  function automatic logic [287:0] unread_fill(int store, int count);
    return {FILL, 15'd0, 1'(store), 8'(UNREAD_WORD + count % (256 - UNREAD_WORD)),
            store == 0 ? random_act_word() : random_wgt_word()};
  endfunction

  function automatic logic [287:0] step_command(int step, int length, int act_addr, int wgt_addr);
    return {COMMAND, 4'(length), 2'd0, 1'(step % 4 == 3), 1'(step % 4 == 0), 8'(wgt_addr), 8'(act_addr), 256'd0};
  endfunction

  // The loops are kept rolled. Unrolled with every generator inlined, they gave a C++ file of over 500 MB.
  function automatic int fillphase_records();
    int index = 0;
    int fills = 0;
    int rounds;

    // words of each step length, weights and the unread words
    /*verilator unroll_disable*/
    for (int addr = 0; addr < 8; addr++) begin
      records[index++] = {FILL, 15'd0, 1'b1, 8'(addr), random_wgt_word()};
    end
    /*verilator unroll_disable*/
    for (int count = 0; count < 2 * (256 - UNREAD_WORD); count++) begin
      records[index++] = unread_fill(count % 2, count / 2);
    end
    /*verilator unroll_disable*/
    for (int length = 1; length <= 5; length++) begin
      /*verilator unroll_disable*/
      for (int step = 0; step < PHASE_STEPS; step++) begin
        records[index++] = {FILL, 15'd0, 1'b0, 8'(8*(length - 1) + step), word_of_length(length)};
      end
    end
    records[index++] = {IDLE, 8'd0, 16'd8, 256'd0};

    // one fill at each offset from the layer's first command, to each store
    /*verilator unroll_disable*/
    for (int length = 1; length <= 5; length++) begin
      /*verilator unroll_disable*/
      for (int store = 0; store < 2; store++) begin
        /*verilator unroll_disable*/
        for (int offset = 0; offset <= PHASE_STEPS * length + 3; offset++) begin
          records[index++] = {MARK, 4'(length), 2'(store), 2'd0, 8'(PHASE_STEPS), 8'(offset), 256'd0};
          /*verilator unroll_disable*/
          for (int step = 0; step < PHASE_STEPS; step++) begin
            records[index++] = step_command(step, length, 8*(length - 1) + step, step);
          end
          records[index++] = {DELAY, 8'd0, 16'(offset), 256'd0};
          records[index++] = unread_fill(store, fills++);
          records[index++] = {IDLE, 8'd0, 16'd2, 256'd0};
        end
      end
    end

    // fills one after another over long layers, so that every word's step length meets a waiting fill
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 32; lane++) begin
      /*verilator unroll_disable*/
      for (int low = 0; low < 7; low++) begin
        /*verilator unroll_disable*/
        for (int high = low + 1; high < 8; high++) flag_words.push_back(pair_word(lane, low, high));
      end
    end
    rounds = flag_words.size() / UNREAD_WORD;
    /*verilator unroll_disable*/
    for (int round = 0; round < rounds; round++) begin
      /*verilator unroll_disable*/
      for (int addr = 0; addr < UNREAD_WORD; addr++) begin
        records[index++] = {FILL, 15'd0, 1'b0, 8'(addr), flag_words[round*UNREAD_WORD + addr]};
      end
      records[index++] = {IDLE, 8'd0, 16'd8, 256'd0};
      records[index++] = {MARK, 4'd2, 2'd2, 2'd0, 8'(UNREAD_WORD), 8'd0, 256'd0};
      /*verilator unroll_disable*/
      for (int step = 0; step < UNREAD_WORD; step++) records[index++] = step_command(step, 2, step, step % 8);
      /*verilator unroll_disable*/
      for (int count = 0; count < UNREAD_WORD + 8; count++) records[index++] = unread_fill(count % 2, fills++);
      records[index++] = {IDLE, 8'd0, 16'd2, 256'd0};
    end

    // one-cycle steps of every lane and bit, with the fills over before the layer ends
    /*verilator unroll_disable*/
    for (int turn = 0; turn < 8; turn++) begin
      flag_words.push_back(rotation_word(turn));
      records[index++] = {FILL, 15'd0, 1'b0, 8'(turn), rotation_word(turn)};
    end
    records[index++] = {IDLE, 8'd0, 16'd8, 256'd0};
    records[index++] = {MARK, 4'd1, 2'd2, 2'd0, 8'd64, 8'd0, 256'd0};
    /*verilator unroll_disable*/
    for (int step = 0; step < 64; step++) records[index++] = step_command(step, 1, step % 8, step % 8);
    /*verilator unroll_disable*/
    for (int count = 0; count < 8; count++) records[index++] = unread_fill(count % 2, fills++);
    records[index++] = {IDLE, 8'd0, 16'd2, 256'd0};

    // read back the words that the fills under test wrote
    /*verilator unroll_disable*/
    for (int step = 0; step < 256 - UNREAD_WORD; step++) begin
      records[index++] = step_command(step, 0, UNREAD_WORD + step, UNREAD_WORD + step);
    end
    records[index++] = {IDLE, 8'd0, 16'd2, 256'd0};
    records[index] = '0;
    return index;
  endfunction

  // SETUP
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    case (test)
      "latency": begin
        timed = 1;
        drain_mode = "latency";
      end
      "dr01": timed = 1;
      "b2b": begin
        timed = 1;
        credit_strict = 1;
      end
      "worst": timed = 1;
      "fill": ;
      "drain": drain_mode = "stretch";
      "reset": begin
        drain_mode = "random";
        reset_command = 1;
      end
      "fillphase": begin
        fill_rule = 1;
        watchdog_cycles = 40000;
      end
      "random": begin
        drain_mode = "phases";
        gap_percent = 15;
        watchdog_cycles = 20000;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase

    for (int store = 0; store < 2; store++) begin
      for (int addr = 0; addr < 256; addr++) begin
        shadow[store][addr] = '0;
        known[store][addr] = 0;
        pending_fill[store][addr] = 0;
        last_fill_edge[store][addr] = -1000;
        last_use[store][addr] = -1;
      end
    end
    for (int p = 0; p < 16; p++) open_sum[p] = '0;
    for (int i = 0; i < RECORDS; i++) records[i] = '0;

    if (test == "random") begin
      void'(random_records(200));
    end else if (test == "fillphase") begin
      void'(fillphase_records());
    end else begin
      if (case_file == "") case_file = {"tests/cases/tile_", test, ".hex"};
      $readmemh(case_file, records);
      if (records[0][287:280] == 8'd0) begin
        fail($sformatf("case file %s is missing or empty", case_file));
        $finish;
      end
    end
    if (failures == 0) begin
      $display("INFO test %s, case %s, seed %0d, period %0.3f ns", test,
               test == "random" || test == "fillphase" ? "generated" : case_file, seed, period_ns);
    end

    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // INPUT DRIVE
  always @(negedge clk) begin
    rst_n <= reset_hold == 0;
    fill_valid <= fill_offer;
    fill_store <= fill_record[264];
    fill_addr <= fill_record[263:256];
    fill_data <= fill_record[255:0];
    cmd_valid <= command_drive || bogus_drive;
    cmd_act_addr <= bogus_drive ? 8'h5a : command_record[263:256];
    cmd_wgt_addr <= bogus_drive ? 8'ha5 : command_record[271:264];
    cmd_first <= bogus_drive || command_record[272];
    cmd_last <= bogus_drive || command_record[273];
    drain_ready <= drain_ready_next;
  end

  // MONITOR
  function automatic void enter_reset();
    resets_seen++;
    if (edge_count > 2) begin
      $display("INFO reset at edge %0d: %0d blocks undrained, open block %0d, fill offered %0d, drain held %0d",
               edge_count, expected.size(), open_block, fill_valid, drain_held);
    end
    expected.delete();
    blocks_retired = blocks_closed;
    open_block = 0;
    open_steps = 0;
    credits = CREDITS;
    expected_beat = 0;
    head_offered = 0;
    drain_held = 0;
    fill_wait = 0;
    have_update = 0;
    have_beat = 0;
    timing_lost = 0;
    last_accept_edge = -1000;
    last_drain_edge = -1000;
    accept_history = '0;
    for (int store = 0; store < 2; store++) begin
      for (int addr = 0; addr < 256; addr++) begin
        if (last_fill_edge[store][addr] >= edge_count - 1 - RESET_FILL_WINDOW) known[store][addr] = 0;
      end
    end
  endfunction

  function automatic void take_fill();
    int store = int'(fill_store);
    shadow[store][fill_addr] = fill_data;
    known[store][fill_addr] = 1;
    pending_fill[store][fill_addr]--;
    last_fill_edge[store][fill_addr] = edge_count;
    fills_taken++;
    if (fill_rule) begin
      rule_fill_waiting = 1;
      rule_fill_edge = edge_count;
      rule_fill_waited = 0;
    end
  endfunction

  function automatic void take_command();
    int length;
    block_t block;
    if (!known[0][cmd_act_addr] || !known[1][cmd_wgt_addr]) begin
      fail($sformatf("bench: step reads a word of unknown content (%0d, %0d)", cmd_act_addr, cmd_wgt_addr));
    end
    if (cmd_first != !open_block) fail("bench: command breaks the first/last sequence");
    if (cmd_first) begin
      for (int p = 0; p < 16; p++) open_sum[p] = '0;
      open_steps = 0;
    end
    accumulate(shadow[0][cmd_act_addr], shadow[1][cmd_wgt_addr]);
    open_block = 1;
    open_steps++;
    length = step_length(shadow[0][cmd_act_addr]);
    if (command_record[279:276] != 4'd0 && int'(command_record[279:276]) != length) begin
      fail($sformatf("case and bench disagree on the length of a step of word %0d", cmd_act_addr));
    end

    if (have_update && last_update + 1 > edge_count + LATENCY) begin
      last_update = last_update + length;
    end else begin
      last_update = edge_count + LATENCY + length - 1;
    end
    have_update = 1;
    if (fill_rule) begin
      step_t step;
      step.accept = edge_count;
      step.length = length;
      step.last = cmd_last;
      step.held = 0;
      step.act_word = shadow[0][cmd_act_addr];
      waiting_steps.push_back(step);
      if (layer_open && layer_first_accept < 0) layer_first_accept = edge_count;
    end
    credits--;
    commands_taken++;
    if (edge_count == release_edge && release_edge > 16) $display("INFO command taken at edge %0d", edge_count);
    last_accept_edge = edge_count;
    accept_history[0] = 1'b1;
    if (!cmd_last) return;

    block.data = block_data();
    block.accept_edge = edge_count;
    block.steps = open_steps;
    block.length = length;
    if (have_beat && last_update <= previous_beat1) timing_lost = 1;
    block.beat0_edge = last_update + DRAIN_DELAY;
    block.timed = timed && !timing_lost;
    previous_beat1 = block.beat0_edge + 1;
    have_beat = 1;
    if (test != "random" && test != "fillphase") check_model_block(block.data);
    expected.push_back(block);
    open_block = 0;
    blocks_closed++;
  endfunction

  // FILL RULE
  function automatic longint predicted_start(int position);
    longint free_edge = run_end;
    longint start = 0;
    for (int k = 0; k <= position; k++) begin
      start = waiting_steps[k].accept + READ_TO_LOAD;
      if (free_edge > start) start = free_edge;
      start += longint'(waiting_steps[k].held);
      free_edge = start + waiting_steps[k].length;
    end
    return start;
  endfunction

  function automatic void check_fill_ready();
    bit ready = !rule_fill_waiting && edge_count >= rule_ready_edge;
    if (edge_count - release_edge <= 4) return;
    if (fill_ready != ready) begin
      fail($sformatf("fill_ready %0d where the fill rule gives %0d (fill taken at edge %0d)", fill_ready, ready,
                     rule_fill_edge));
    end
  endfunction

  // The port is free in cycle Cn unless a queued step starts at En+2. A fill that has waited 4 cycles takes it
  // anyway and holds that step one cycle. A granted fill leaves fill_ready low up to the edge after next.
  function automatic void rule_cycle();
    longint next_start;
    longint after_start;
    bit due;
    step_t step;

    // step starting at this edge
    if (waiting_steps.size() != 0 && predicted_start(0) == edge_count) begin
      step = waiting_steps.pop_front();
      run_end = edge_count + step.length;
      if (step.last) beat0_due.push_back(edge_count + step.length + LATENCY - 1 - READ_TO_LOAD + DRAIN_DELAY);
    end
    if (waiting_steps.size() != 0 && predicted_start(0) <= edge_count) fail("bench: fill rule model missed a start");

    // store port in this cycle
    if (!rule_fill_waiting) return;
    next_start = waiting_steps.size() > 0 ? predicted_start(0) : -1;
    after_start = waiting_steps.size() > 1 ? predicted_start(1) : -1;
    due = next_start == edge_count + READ_TO_LOAD || after_start == edge_count + READ_TO_LOAD;
    if (next_start == edge_count + 1 && rule_fill_waited < FILL_TAKE_WAIT
        && (waiting_steps[0].length > 1 || waiting_steps.size() > 1)) begin
      exercised[waiting_steps[0].act_word] = 1;
    end
    if (due && rule_fill_waited < FILL_TAKE_WAIT) begin
      rule_fill_waited++;
      return;
    end
    if (due) begin
      if (next_start == edge_count + READ_TO_LOAD) waiting_steps[0].held = 1;
      else waiting_steps[1].held = 1;
      rule_holds++;
      layer_holds++;
    end
    rule_fill_waiting = 0;
    rule_ready_edge = edge_count + 2;
  endfunction

  // Steps of one length start back to back from the first command's read, so the last beat 0 shows every cycle
  // that fills took from the layer.
  function automatic void finish_layer();
    longint lost;
    if (!layer_open) return;
    layer_open = 0;
    lost = layer_last_beat0 - layer_first_accept - longint'(layer_steps * layer_length) - (LATENCY + DRAIN_DELAY - 1);
    if (lost != layer_holds) begin
      fail($sformatf("layer of %0d-cycle steps, fill to store %0d at offset %0d: %0d step cycles lost, rule %0d",
                     layer_length, layer_store, layer_offset, lost, layer_holds));
    end
    if (layer_length > 1 && lost != 0) begin
      fail($sformatf("layer of %0d-cycle steps, fill to store %0d at offset %0d: %0d step cycles lost to fills",
                     layer_length, layer_store, layer_offset, lost));
    end
    layers_checked++;
  endfunction

  function automatic void check_model_block(logic [511:0] data);
    logic [287:0] beat0;
    logic [287:0] beat1;
    if (model_beats.size() < 2) begin
      fail("case: block with no expected beats");
      return;
    end
    beat0 = model_beats.pop_front();
    beat1 = model_beats.pop_front();
    if (beat0[256] != 1'b0 || beat1[256] != 1'b1 || {beat1[255:0], beat0[255:0]} != data) begin
      fail($sformatf("case and bench disagree on block %0d", blocks_closed));
    end
  endfunction

  // Beat 0 is offered exactly at its edge whatever drain_ready does, and beat 1 right after beat 0 is taken.
  function automatic void check_offer();
    if (expected_beat == 0 && !head_offered && (drain_valid || edge_count >= expected[0].beat0_edge)) begin
      if (!drain_valid || edge_count != expected[0].beat0_edge) begin
        fail($sformatf("block %0d beat 0 offered at edge %0d, due at %0d (command taken at %0d)", blocks_drained,
                       drain_valid ? edge_count : edge_count + 1, expected[0].beat0_edge, expected[0].accept_edge));
      end
      head_offered = 1;
    end
    if (expected_beat == 1 && edge_count == beat0_transfer_edge + 1 && !(drain_valid && drain_beat)) begin
      fail($sformatf("block %0d beat 1 not offered right after beat 0", blocks_drained));
    end
  endfunction

  function automatic void take_beat();
    block_t block;
    if (expected.size() == 0) begin
      fail("drain beat with no block outstanding");
      return;
    end
    block = expected[0];
    if (drain_beat != expected_beat) begin
      fail($sformatf("drain beat %0d where beat %0d was due", drain_beat, expected_beat));
    end
    if (drain_data != block.data[256*expected_beat +: 256]) begin
      for (int j = 0; j < 8; j++) begin
        if (drain_data[32*j +: 32] != block.data[256*expected_beat + 32*j +: 32]) begin
          fail($sformatf("block %0d beat %0d lane %0d (PE w%0d f%0d): got %0d, expected %0d", blocks_drained,
                         expected_beat, j, 2*expected_beat + j/4, j%4, $signed(drain_data[32*j +: 32]),
                         $signed(block.data[256*expected_beat + 32*j +: 32])));
        end
      end
    end
    if (fill_rule && expected_beat == 0) begin
      if (beat0_due.size() == 0) begin
        fail($sformatf("block %0d beat 0 with no step timing", blocks_drained));
      end else if (edge_count != beat0_due[0]) begin
        fail($sformatf("block %0d beat 0 at edge %0d, due at %0d by the fill rule", blocks_drained, edge_count,
                       beat0_due[0]));
      end
      if (beat0_due.size() != 0) void'(beat0_due.pop_front());
      layer_last_beat0 = edge_count;
    end
    if (block.timed && expected_beat == 0) begin
      timed_blocks++;
      if (first_timed_beat < 0) first_timed_beat = edge_count;
      else timed_steps += block.steps;
      last_timed_beat = edge_count;
    end
    if (test == "latency" && !figure_printed && expected_beat == 0 && block.steps == 1 && block.length == 1) begin
      $display("FIGURE tile_latency_cycles %0d", edge_count - block.accept_edge - DRAIN_DELAY);
      figure_printed = 1;
    end
    last_drain_edge = edge_count;
    if (expected_beat == 0) begin
      blocks_retired++;
      expected_beat = 1;
      beat0_transfer_edge = edge_count;
    end else begin
      void'(expected.pop_front());
      blocks_drained++;
      expected_beat = 0;
      head_offered = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit fill_taken;
    bit quiet;
    edge_count++;
    in_reset = !reset_sampled;
    fill_taken = 0;

    // The tile's flops keep their power-up values until it has sampled rst_n low, so no output is judged before.
    if (reset_applied) begin
      // reset
      if (in_reset && !was_in_reset) enter_reset();
      if (in_reset) begin
        if (fill_ready || drain_valid || cmd_ready || busy) begin
          fail($sformatf("output high in reset: fill_ready %0d drain_valid %0d cmd_ready %0d busy %0d",
                         fill_ready, drain_valid, cmd_ready, busy));
        end
      end
      if (!in_reset && was_in_reset) begin
        release_edge = edge_count;
        release_report = edge_count > 16;
        if (release_report) $display("INFO tile out of reset at edge %0d, fill offered %0d", edge_count, fill_valid);
      end

      // fill port
      if (fill_rule && !in_reset) check_fill_ready();
      if (fill_valid && fill_ready && !in_reset) begin
        if (release_report) $display("INFO first fill after the reset taken at edge %0d", edge_count);
        release_report = 0;
        take_fill();
        fill_taken = 1;
        fill_wait = 0;
      end else if (fill_valid && !in_reset) begin
        fill_wait++;
        if (fill_wait > fill_wait_max) fill_wait_max = fill_wait;
        if (fill_wait >= FILL_WAIT_LIMIT) fail($sformatf("fill waited %0d edges", fill_wait));
        quiet = edge_count - last_accept_edge > 16 && expected.size() == 0 && !open_block
                && edge_count - release_edge > 4;
        if (quiet && fill_wait >= IDLE_FILL_WAIT_LIMIT) begin
          fail($sformatf("fill waited %0d edges on an idle tile", fill_wait));
        end
      end

      // command port
      accept_history = accept_history << 1;
      if (cmd_valid && !in_reset) take_command();
      if (cmd_ready && !in_reset) begin
        credits++;
        if (credits > CREDITS) fail("cmd_ready returned a credit for no command");
      end
      if (credits < credit_low) credit_low = credits;
      if (fill_rule && !in_reset) rule_cycle();

      // drain port
      if (!in_reset && drain_held) begin
        if (!drain_valid || drain_beat != drain_held_beat || drain_data != drain_held_data) begin
          fail("drain beat changed while drain_ready was low");
        end
      end
      if (!in_reset && expected.size() != 0 && expected[0].timed) check_offer();
      if (drain_valid && drain_ready && !in_reset) take_beat();
      drain_held = drain_valid && !drain_ready && !in_reset;
      drain_held_beat = drain_beat;
      drain_held_data = drain_data;

      // busy
      if (!in_reset && |accept_history[6:3] && !busy) fail("busy low with a step in the pipeline");
      if (!in_reset && !busy && expected.size() != 0 && edge_count - expected[0].accept_edge >= 3) begin
        fail("busy low with a block not yet drained");
      end
      if (!in_reset && busy && expected.size() == 0 && edge_count - last_accept_edge > 24
          && edge_count - last_drain_edge > 4 && edge_count - release_edge > 4) begin
        fail("busy high on an idle tile");
      end
      was_in_reset = in_reset;
    end
    reset_sampled = rst_n;
    if (!rst_n) reset_applied = 1;

    // next drives
    if (reset_hold > 0) reset_hold--;

    if (fill_taken || !fill_offer) begin
      fill_offer = fill_queue.size() > 0;
      if (fill_offer) fill_record = fill_queue.pop_front();
    end

    bogus_drive = 0;
    command_drive = 0;
    if (command_gap > 0) command_gap--;
    if (reset_request_command && !rst_n && reset_hold > 1) begin
      bogus_drive = 1;
      reset_request_command = 0;
    end else if (command_queue.size() > 0 && rst_n && reset_hold == 0 && command_gap == 0) begin
      if (credits > 0) begin
        command_drive = 1;
        command_record = command_queue.pop_front();
        if ($urandom_range(99) < gap_percent) command_gap = int'($urandom_range(4, 1));
      end else begin
        credit_stalls++;
        if (credit_strict) fail("sender out of credits while one-cycle steps should run back to back");
      end
    end

    case (drain_mode)
      "high": drain_ready_next = 1;
      "latency": drain_ready_next = !figure_printed || $urandom_range(99) < 40;
      "random": drain_ready_next = $urandom_range(99) < 60;
      "stretch": begin
        if (drain_phase == 0) begin
          drain_ready_next = !drain_ready_next;
          drain_phase = drain_ready_next ? int'($urandom_range(4, 1)) : int'($urandom_range(90, 30));
        end
        drain_phase--;
      end
      default: begin
        if (drain_phase == 0) begin
          drain_phase = 64;
          case ($urandom_range(4))
            0: drain_phase_percent = 100;
            1: drain_phase_percent = 80;
            2: drain_phase_percent = 50;
            3: drain_phase_percent = 20;
            default: drain_phase_percent = 3;
          endcase
        end
        drain_phase--;
        drain_ready_next = $urandom_range(99) < drain_phase_percent;
      end
    endcase
    if (drain_block) drain_ready_next = 0;

    if (edge_count >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d of %0d blocks drained", blocks_drained, dispatched_blocks));
      $finish;
    end
  end

  // DISPATCH
  function automatic bit tile_quiet();
    return command_queue.size() == 0 && !command_drive && fill_queue.size() == 0 && !fill_offer
           && expected.size() == 0 && !open_block && edge_count - last_accept_edge > 12;
  endfunction

  function automatic void report_burst();
    $display("INFO burst: %0d steps in %0d cycles between the first and the last beat 0", timed_steps,
             last_timed_beat - first_timed_beat);
  endfunction

  task automatic dispatch();
    for (int index = 0; index < RECORDS; index++) begin
      logic [287:0] record = records[index];
      logic [7:0] kind = record[287:280];
      int store = int'(record[264]);
      int word = int'(record[263:256]);      // word of a fill, or activation word of a step
      int wgt_word = int'(record[271:264]);
      if (kind == 8'd0) break;

      case (kind)
        FILL: begin
          while (blocks_retired <= last_use[store][word]) @(negedge clk);
          pending_fill[store][word]++;
          fill_queue.push_back(record);
        end
        COMMAND: begin
          while (pending_fill[0][word] != 0 || pending_fill[1][wgt_word] != 0
                 || edge_count < last_fill_edge[0][word] + FILL_MARGIN
                 || edge_count < last_fill_edge[1][wgt_word] + FILL_MARGIN) begin
            @(negedge clk);
          end
          last_use[0][word] = dispatched_blocks;
          last_use[1][wgt_word] = dispatched_blocks;
          if (record[273]) dispatched_blocks++;
          command_queue.push_back(record);
        end
        EXPECT: model_beats.push_back(record);
        IDLE: begin
          while (!tile_quiet()) @(negedge clk);
          finish_layer();
          if ((test == "b2b" || test == "worst") && timed_steps > 0) report_burst();
          repeat (int'(record[271:256])) @(negedge clk);
          if (record[273:272] != 2'd0) timed = record[273:272] == 2'd1;
          timing_lost = 0;
          first_timed_beat = -1;
          timed_steps = 0;
        end
        DELAY: repeat (int'(record[271:256])) @(negedge clk);
        MARK: begin
          layer_open = 1;
          layer_length = int'(record[279:276]);
          layer_store = int'(record[275:274]);
          layer_steps = int'(record[271:264]);
          layer_offset = int'(record[263:256]);
          layer_first_accept = -1;
          layer_last_beat0 = -1;
          layer_holds = 0;
        end
        RESET: begin
          while (command_queue.size() != 0 || command_drive) @(negedge clk);
          drain_block = 1;
          repeat (int'(record[263:256])) @(negedge clk);
          reset_hold = int'(record[271:264]);
          reset_request_command = reset_command;
          while (reset_hold != 0) @(negedge clk);
          drain_block = 0;
        end
        default: begin
          fail($sformatf("case record %0d of unknown kind %0d", index, kind));
          return;
        end
      endcase
    end
  endtask

  initial begin
    reset_hold = 8;
    @(negedge clk);
    while (reset_hold != 0) @(negedge clk);
    dispatch();

    while (!tile_quiet()) @(negedge clk);
    repeat (32) @(negedge clk);

    if (model_beats.size() != 0) fail($sformatf("%0d expected beats of the case never closed", model_beats.size()));
    if (credits != CREDITS) fail($sformatf("%0d credits held by the tile at the end", CREDITS - credits));
    if (busy) fail("busy high at the end");
    if (test == "latency" && !figure_printed) fail("no single-step block of one cycle to measure the latency");
    if (fill_rule) begin
      int missing = 0;
      foreach (flag_words[i]) missing += !exercised.exists(flag_words[i]);
      if (missing != 0) fail($sformatf("%0d step words never met a waiting fill at their load", missing));
      $display("INFO fill rule: %0d layers, %0d fills held a step, %0d of %0d step words met a waiting fill at load",
               layers_checked, rule_holds, flag_words.size() - missing, flag_words.size());
    end
    if ((test == "b2b" || test == "worst") && timed_steps > 0) report_burst();
    $display("INFO %0d commands, %0d blocks drained (%0d timed), %0d fills, %0d resets, %0d edges", commands_taken,
             blocks_drained, timed_blocks, fills_taken, resets_seen, edge_count);
    $display("INFO fewest credits %0d, credit stalls %0d, longest fill wait %0d edges", credit_low, credit_stalls,
             fill_wait_max);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
