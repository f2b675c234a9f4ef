`timescale 1ns/1ps

module castro_cce_tb;

  // SIZES
  localparam int LANES = 8;                 // castro_cce default, which dut keeps
  localparam int SCAN_CHAINS = 17;
  localparam int POOL_BLOCKS = 256;
  localparam int ADDRESS_CASES = 32;
  localparam int SLOTS = 64;
  localparam int OBUF_BLOCKS = 32;
  localparam int LATENCY_LIMIT = 24 + 64 / LANES;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 20.0;          // minimum length of either reset
  real reset_length;                        // 20 ns, or 16 clk cycles where clk is slower

  // REGISTER MAP
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SURF_BASE = 8'h02;
  localparam logic [7:0] SURF_PITCH = 8'h03;
  localparam logic [7:0] SPAN_COUNT = 8'h04;
  localparam logic [7:0] BLOCK_COUNT = 8'h05;
  localparam logic [7:0] STALL_COUNT = 8'h06;

  localparam logic [31:0] IDLE = 32'h01;
  localparam logic [31:0] REPEAT = 32'h02;
  localparam logic [31:0] RESERVED_RATE = 32'h04;
  localparam logic [31:0] MAP_BREACH = 32'h08;
  localparam logic [31:0] SLOT_OVERFLOW = 32'h10;
  localparam logic [31:0] FLAGS = 32'h1e;

  // OUTPUT READY MODES
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_HOLD = 1;
  localparam int OUT_RANDOM = 2;
  localparam int OUT_BEATS = 3;             // ready until a set number of beats, then held

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic frag_valid = 1'b0;
  wire frag_ready;
  logic [255:0] frag_data = '0;
  logic [23:0] frag_addr = '0;
  logic [2:0] frag_span = '0;
  logic [5:0] frag_rate = '0;

  wire out_valid;
  logic out_ready = 1'b0;
  wire [255:0] out_data;
  wire [31:0] out_addr;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  castro_cce dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_data(frag_data),
    .frag_addr(frag_addr),
    .frag_span(frag_span),
    .frag_rate(frag_rate),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_addr(out_addr),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RANDOM NUMBERS
  // Each process draws from its own generator, so a run repeats exactly in
  // any simulator whatever order it gives processes within a time step.
  class Random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  string test_name;
  logic [63:0] seed;
  Random rng_main;
  Random rng_frag;
  Random rng_out;
  Random rng_reg;

  function automatic logic [63:0] name_hash(string text);
    logic [63:0] hash = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ 64'(text[i])) * 64'h0000_0100_0000_01b3;
    return hash;
  endfunction

  // CLOCKS
  real period_ns = 0.943;
  real clk_high;
  real clk_low;
  real reg_phase;
  real clk_edge = 0.0;
  real reg_clk_edge = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    clk_high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low = period_ns - clk_high;
    reset_length = RESET_NS > 16.0 * period_ns ? RESET_NS : 16.0 * period_ns;
    forever begin
      #(clk_low) clk = 1'b1;
      clk_edge = $realtime;
      #(clk_high) clk = 1'b0;
      clk_edge = $realtime;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test_name);
    reg_phase = 0.1 + $itor(seed % 48) / 10.0;
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
      reg_clk_edge = $realtime;
    end
  end

  // Resets change at least 20 ps away from either clock's edges, so no
  // check ever sees a reset pin and a clock edge in one time step.
  task automatic clear_of_clk();
    while ($realtime - clk_edge < 0.02 || clk_edge + clk_high - $realtime < 0.02
           || $realtime - reg_clk_edge < 0.02 || reg_clk_edge + REG_PERIOD / 2.0 - $realtime < 0.02)
      #0.03;
  endtask

  // CASE FILES
  logic [31:0] pool_count [2];
  logic [63:0] pool_info [POOL_BLOCKS];
  logic [255:0] pool_span [POOL_BLOCKS*8];
  logic [255:0] pool_beat [POOL_BLOCKS*4];
  logic [127:0] address_case [ADDRESS_CASES];
  int normal_blocks;

  task automatic load_cases();
    $readmemh("tests/cases/pool_count.hex", pool_count);
    $readmemh("tests/cases/pool_info.hex", pool_info);
    $readmemh("tests/cases/pool_span.hex", pool_span);
    $readmemh("tests/cases/pool_beat.hex", pool_beat);
    $readmemh("tests/cases/address.hex", address_case);
    if ($isunknown(pool_count[0]) || pool_count[0] != POOL_BLOCKS || $isunknown(pool_count[1])
        || $isunknown(pool_beat[POOL_BLOCKS*4-1]) || $isunknown(pool_span[POOL_BLOCKS*8-1])
        || $isunknown(pool_info[POOL_BLOCKS-1]) || $isunknown(address_case[ADDRESS_CASES-1]))
      fatal("case files in tests/cases are missing or short; run tests/gen_cases.py");
    normal_blocks = int'(pool_count[1]);

    // A missing file leaves zeros in a two-state simulator, so every file is
    // checked against content that no block can lack.
    if (address_case[0] !== 128'h00001000_00004000_002003_01_000091a0)
      fatal("tests/cases/address.hex does not start with its fixed case");
    if (pool_span[1] !== {8{32'h80808080}})
      fatal("tests/cases/pool_span.hex does not hold the worked example of all 4x4");
    for (int i = 0; i < POOL_BLOCKS; i++)
      if (pool_beat[i*4][63:0] == 64'h0 || pool_beat[i*4][49:48] !== pool_info[i][49:48]
          || pool_info[i][63:52] != 12'h0)
        fatal($sformatf("tests/cases/pool_beat.hex and pool_info.hex disagree on case %0d", i));
    for (int i = 0; i < ADDRESS_CASES; i++) begin
      logic [31:0] expected;
      expected = beat_address(address_case[i][127:96], address_case[i][95:64], address_case[i][63:52],
                              address_case[i][51:40], address_case[i][33:32]);
      if (expected != address_case[i][31:0])
        fatal($sformatf("bench address formula disagrees with the model in case %0d", i));
    end
  endtask

  function automatic logic [31:0] beat_address(logic [31:0] base, logic [31:0] pitch, logic [11:0] row,
                                               logic [11:0] column, logic [1:0] beat);
    return base + 32'(row) * pitch + 32'(column) * 32'd128 + 32'(beat) * 32'd32;
  endfunction

  // ERRORS
  int errors = 0;
  longint cycle = 0;

  // The report is a class method because Verilator compiles a class method
  // once, where it copies a module function into each of its call sites.
  class ErrorReport;
    static int of_kind [string];
    static int printed = 0;

    // Errors of one kind are printed three times and counted after that.
    static function void print(string message, string kind, longint cycle);
      if (kind != "") begin
        if (!of_kind.exists(kind))
          of_kind[kind] = 0;
        of_kind[kind]++;
        if (of_kind[kind] == 4)
          $display("ERROR further errors of kind '%s' are counted, not printed", kind);
        if (of_kind[kind] > 3)
          return;
      end
      printed++;
      if (printed <= 60)
        $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
      if (printed == 60)
        $display("ERROR further errors are counted, not printed");
    endfunction

    static function void stop(string message, int errors);
      $display("BENCH FAIL %0d errors, stopped: %s", errors, message);
      $finish;
    endfunction
  endclass

  function automatic void fail(string message, string kind = "");
    errors++;
    ErrorReport::print(message, kind, cycle);
  endfunction

  function automatic void fatal(string message);
    fail(message);
    ErrorReport::stop(message, errors);
  endfunction

  // SPANS AND BLOCKS
  typedef struct {
    logic [255:0] data;
    logic [23:0] addr;
    logic [2:0] span;
    logic [5:0] rate;
    int pool;
  } span_t;

  class Block;
    logic [23:0] addr;
    int pool;
    logic [7:0] mask;
    logic [31:0] beat0;
    longint last_span_cycle;

    function new(logic [23:0] addr, int pool);
      this.addr = addr;
      this.pool = pool;
      mask = '0;
    endfunction
  endclass

  function automatic logic [5:0] pool_rate(int pool, int span);
    return pool_info[pool][6*span +: 6];
  endfunction

  function automatic span_t make_span(logic [23:0] addr, int span, int pool);
    span_t item;
    item.data = pool_span[pool*8 + span];
    item.addr = addr;
    item.span = 3'(span);
    item.rate = pool_rate(pool, span);
    item.pool = pool;
    return item;
  endfunction

  function automatic void add_block(ref span_t list[$], input logic [23:0] addr, input int pool);
    for (int span = 0; span < 8; span++)
      list.push_back(make_span(addr, span, pool));
  endfunction

  function automatic void shuffle(ref span_t list[$], input int first, input int count);
    for (int i = count - 1; i > 0; i--) begin
      int j;
      span_t item;
      j = rng_main.below(i + 1);
      item = list[first + i];
      list[first + i] = list[first + j];
      list[first + j] = item;
    end
  endfunction

  function automatic int random_normal();
    return rng_main.below(normal_blocks);
  endfunction

  function automatic logic [23:0] block_at(int row, int column);
    return {12'(row), 12'(column)};
  endfunction

  // SCOREBOARD
  Block open_blocks [logic [23:0]];
  Block pending [$];                        // complete, waiting for the output stream
  Block out_block;                          // block whose beats are on the stream
  int out_beat;
  longint out_first_cycle;

  logic [31:0] core_base = '0;              // surface the core took at its last enable rise
  logic [31:0] core_pitch = '0;
  logic [31:0] expect_flags = '0;

  int unsigned spans_total = 0;
  int unsigned spans_since_reset = 0;
  int unsigned spans_dropped = 0;
  int unsigned blocks_completed = 0;
  int unsigned blocks_out = 0;
  int unsigned blocks_out_since_reset = 0;
  int unsigned blocks_lost = 0;
  int unsigned complete_lost = 0;
  longint ready_low_since_reset = 0;
  longint last_progress_cycle = 0;
  int latency_max = 0;
  bit check_consecutive_beats = 0;
  bit measuring = 0;
  longint accept_cycles [$];
  real accept_times [$];

  function automatic void complete_block(Block block);
    open_blocks.delete(block.addr);
    block.beat0 = beat_address(core_base, core_pitch, block.addr[23:12], block.addr[11:0], 2'd0);
    block.last_span_cycle = cycle;
    if (pool_info[block.pool][51])
      expect_flags |= MAP_BREACH;
    pending.push_back(block);
    blocks_completed++;
  endfunction

  function automatic void accept_span(span_t item);
    Block block;
    spans_total++;
    spans_since_reset++;
    last_progress_cycle = cycle;
    if (measuring) begin
      accept_cycles.push_back(cycle);
      accept_times.push_back($realtime);
    end

    if (open_blocks.exists(item.addr)) begin
      block = open_blocks[item.addr];
      if (block.mask[item.span]) begin
        expect_flags |= REPEAT;
        spans_dropped++;
        return;
      end
    end else begin
      if (open_blocks.num() == SLOTS) begin
        expect_flags |= SLOT_OVERFLOW;
        spans_dropped++;
        return;
      end
      block = new(item.addr, item.pool);
      open_blocks[item.addr] = block;
    end

    if (item.pool != block.pool || item.data != pool_span[item.pool*8 + item.span]
        || item.rate != pool_rate(item.pool, item.span))
      fail($sformatf("bench stream fault: span %0d of block %06h does not belong to its block", item.span, item.addr));
    if (item.rate[2:0] == 3'd7 || item.rate[5:3] == 3'd7)
      expect_flags |= RESERVED_RATE;
    block.mask[item.span] = 1'b1;
    if (block.mask == 8'hff)
      complete_block(block);
  endfunction

  function automatic string block_name(Block block);
    return $sformatf("block %06h (row %0d, column %0d, case %0d)", block.addr, block.addr[23:12], block.addr[11:0],
                     block.pool);
  endfunction

  function automatic void check_beat();
    logic [31:0] expected_addr;
    logic [255:0] expected_data;
    int found;

    if (out_block == null) begin
      found = -1;
      for (int i = 0; i < pending.size(); i++)
        if (pending[i].beat0 == out_addr && pool_beat[pending[i].pool*4] == out_data) begin
          found = i;
          break;
        end
      if (found < 0)
        for (int i = 0; i < pending.size(); i++)
          if (pending[i].beat0 == out_addr) begin
            found = i;
            break;
          end
      if (found < 0) begin
        fail($sformatf("beat at address %08h matches no complete block (%0d pending)", out_addr, pending.size()));
        return;
      end
      out_block = pending[found];
      pending.delete(found);
      out_beat = 0;
      out_first_cycle = cycle;
    end

    expected_addr = out_block.beat0 + 32'(out_beat) * 32'd32;
    expected_data = pool_beat[out_block.pool*4 + out_beat];
    if (out_addr !== expected_addr)
      fail($sformatf("%s beat %0d: out_addr %08h, expected %08h", block_name(out_block), out_beat, out_addr,
                     expected_addr));
    if (out_data !== expected_data) begin
      int first_bit;
      first_bit = -1;
      for (int i = 0; i < 256; i++)
        if (out_data[i] !== expected_data[i]) begin
          first_bit = 256 * out_beat + i;
          break;
        end
      fail($sformatf("%s beat %0d: out_data differs from the model from block bit %0d\n  got      %064h\n  expected %064h",
                     block_name(out_block), out_beat, first_bit, out_data, expected_data), "out_data");
    end
    out_beat++;
    if (out_beat == 4) begin
      int latency;
      latency = int'(cycle - out_block.last_span_cycle);
      if (latency > latency_max)
        latency_max = latency;
      if (check_consecutive_beats && cycle != out_first_cycle + 3)
        fail($sformatf("%s: beats took %0d cycles with out_ready high, not 4", block_name(out_block),
                       cycle - out_first_cycle + 1));
      blocks_out++;
      blocks_out_since_reset++;
      out_block = null;
    end
  endfunction

  function automatic void core_reset_event();
    blocks_lost += open_blocks.num() + pending.size() + (out_block != null ? 1 : 0);
    complete_lost += pending.size() + (out_block != null ? 1 : 0);
    open_blocks.delete();
    pending.delete();
    out_block = null;
    spans_since_reset = 0;
    blocks_out_since_reset = 0;
    ready_low_since_reset = 0;
  endfunction

  // FRAGMENT DRIVER
  span_t frag_queue [$];
  span_t frag_item;
  bit frag_busy = 0;
  bit frag_taken = 0;
  int frag_gap_percent = 0;
  int frag_gap_max = 4;
  int frag_gap_left = 0;

  bit randomizing = 0;                      // inputs random before the first reset

  function automatic void drive_frag();
    frag_valid = frag_busy || (randomizing && rng_frag.next() % 2 == 1);
    if (frag_busy) begin
      frag_data = frag_item.data;
      frag_addr = frag_item.addr;
      frag_span = frag_item.span;
      frag_rate = frag_item.rate;
    end else begin
      frag_data = rng_frag.wide();
      frag_addr = 24'(rng_frag.next());
      frag_span = 3'(rng_frag.next());
      frag_rate = 6'(rng_frag.next());
    end
  endfunction

  always @(negedge clk) begin
    if (frag_taken) begin
      frag_busy = 0;
      frag_taken = 0;
    end
    if (!frag_busy && frag_queue.size() != 0) begin
      if (frag_gap_left > 0) begin
        frag_gap_left--;
      end else begin
        frag_item = frag_queue.pop_front();
        frag_busy = 1;
        if (frag_gap_percent > 0 && rng_frag.below(100) < frag_gap_percent)
          frag_gap_left = 1 + rng_frag.below(frag_gap_max);
      end
    end
    if (rng_frag != null)
      drive_frag();
  end

  // The render output unit starts a new stream while rst_n is low. The span it
  // offers then is offered from the first cycle after the reset.
  function automatic void frag_restart(span_t items[$]);
    frag_queue = items;
    frag_taken = 0;
    frag_busy = 0;
    frag_gap_left = 0;
    if (frag_queue.size() != 0) begin
      frag_item = frag_queue.pop_front();
      frag_busy = 1;
    end
    drive_frag();
  endfunction

  // OUTPUT READY DRIVER
  int out_mode = OUT_ALWAYS;
  int out_percent = 100;
  int out_beats_left = 0;

  always @(negedge clk) begin
    if (randomizing)
      out_ready = rng_out.next() % 2 == 1;
    else case (out_mode)
      OUT_ALWAYS: out_ready = 1'b1;
      OUT_HOLD: out_ready = 1'b0;
      OUT_RANDOM: out_ready = rng_out.below(100) < out_percent;
      default: out_ready = out_beats_left > 0;
    endcase
  end

  // CORE PORT MONITOR
  bit ports_judged = 0;                     // a reset pin is low, or has been
  bit traffic_judged = 0;                   // the first reset has ended
  bit rst_fell = 0;
  bit hold_due = 0;
  logic [255:0] held_data;
  logic [31:0] held_addr;
  bit next_beat_due = 0;
  int ready_low_streak = 0;
  bit conflict_watch = 0;                   // frag_ready may be low only for conflicts
  bit ready_high_watch = 0;                 // frag_ready must stay high
  bit ready_low_watch = 0;                  // frag_ready must stay low
  real ready_low_from = 1.0e12;             // frag_ready must be low after this time
  real ready_rise_by = 1.0e12;              // frag_ready must rise before this time
  bit ready_rise_seen = 1;
  longint ready_low_counted = 0;
  bit count_ready_low = 0;
  bit watchdog_on = 1;
  int watchdog_cycles = 4000;

  always @(negedge rst_n) begin
    rst_fell = 1;
    if (traffic_judged)
      core_reset_event();
    #0.001;
    if (frag_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("frag_ready %b out_valid %b just after rst_n fell", frag_ready, out_valid));
  end

  always @(posedge clk) begin
    cycle++;

    if (ports_judged && !rst_n) begin
      if (frag_ready !== 1'b0)
        fail("frag_ready is not low while rst_n is low");
      if (out_valid !== 1'b0)
        fail("out_valid is not low while rst_n is low");
    end

    if (traffic_judged && rst_n) begin
      if ($isunknown(frag_ready) || $isunknown(out_valid))
        fail($sformatf("frag_ready %b out_valid %b unknown after reset", frag_ready, out_valid));

      // Fragment input
      if (frag_valid && frag_ready === 1'b1) begin
        accept_span(frag_item);
        frag_taken = 1;
      end
      if (frag_ready !== 1'b1) begin
        ready_low_since_reset++;
        ready_low_streak++;
        if (count_ready_low)
          ready_low_counted++;
      end else begin
        ready_low_streak = 0;
      end
      if (conflict_watch && ready_low_streak == 2)
        fail("frag_ready low in two cycles in a row with only conflicts possible");
      if (ready_high_watch && frag_ready !== 1'b1)
        fail("frag_ready low while every busy slot holds an open block");
      if (ready_low_watch && frag_ready !== 1'b0)
        fail("frag_ready high before software set CTRL.enable");
      if ($realtime > ready_low_from && frag_ready !== 1'b0)
        fail("frag_ready still high after the enable fell");
      if (!ready_rise_seen) begin
        if (frag_ready === 1'b1)
          ready_rise_seen = 1;
        else if ($realtime > ready_rise_by) begin
          fail("frag_ready did not rise within 8 cycles of rst_n rising with CTRL.enable set");
          ready_rise_seen = 1;
        end
      end

      // Output stream
      if (!rst_fell) begin
        if (hold_due && (out_valid !== 1'b1 || out_data !== held_data || out_addr !== held_addr))
          fail("beat changed or withdrawn while out_ready was low");
        if (next_beat_due && out_valid !== 1'b1)
          fail("next beat of a block not offered in the cycle after a transfer");
      end
      hold_due = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      held_addr = out_addr;
      next_beat_due = 0;
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        check_beat();
        next_beat_due = out_block != null;
        last_progress_cycle = cycle;
        if (out_beats_left > 0)
          out_beats_left--;
      end
      rst_fell = 0;

      // Watchdog
      if (watchdog_on && cycle - last_progress_cycle > watchdog_cycles
          && (frag_busy || pending.size() != 0 || out_block != null))
        fatal($sformatf("no span or beat for %0d cycles: %0d spans queued, %0d blocks open, %0d pending",
                        watchdog_cycles, frag_queue.size() + frag_busy, open_blocks.num(), pending.size()));
    end else if (traffic_judged) begin
      hold_due = 0;
      next_beat_due = 0;
      ready_low_streak = 0;
      last_progress_cycle = cycle;
    end
  end

  // REGISTER PORT MONITOR
  bit reg_judged = 0;
  bit host_reading = 0;                     // the host's transfer is a read
  bit ack_before = 0;
  bit req_before = 0;
  bit reg_rst_fell = 0;
  logic [31:0] rdata_before;
  int unsigned reg_cycle = 0;
  int unsigned span_history [16];
  int unsigned block_history [16];
  longint stall_bound_history [16];

  always @(negedge reg_rst_n) begin
    reg_rst_fell = 1;
    #0.001;
    if (reg_ack !== 1'b0)
      fail("reg_ack not low just after reg_rst_n fell");
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
    span_history[reg_cycle % 16] = spans_since_reset;
    block_history[reg_cycle % 16] = blocks_out_since_reset;
    stall_bound_history[reg_cycle % 16] = ready_low_since_reset;

    if (ports_judged && !reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not low while reg_rst_n is low");
    if (reg_judged && reg_rst_n) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown after reset");
      if (reg_ack === 1'b1 && !ack_before && !req_before && !reg_rst_fell)
        fail("reg_ack rose without reg_req");
      if (reg_ack === 1'b0 && ack_before && req_before && !reg_rst_fell)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack === 1'b1 && ack_before && host_reading && reg_rdata !== rdata_before && !reg_rst_fell)
        fail("reg_rdata changed while reg_ack was high");
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req;
    rdata_before = reg_rdata;
    reg_rst_fell = 0;
  end

  always @(negedge reg_clk)
    if (randomizing) begin
      reg_req = rng_reg.next() % 2 == 1;
      reg_write = rng_reg.next() % 2 == 1;
      reg_addr = 8'(rng_reg.below(8));
      reg_wdata = rng_reg.next();
    end

  // REGISTER HOST
  // The host runs on reg_clk like the block. It captures reg_ack and reg_rdata
  // at the rising edge, as the port's output delay assumes, and changes its
  // inputs REG_DRIVE after that edge, inside the port's input delay. An access
  // that meets no reset sees reg_ack three edges after its request and its fall
  // two edges after the request drops.
  localparam real REG_DRIVE = 1.0;
  logic [31:0] reg_ctrl = '0;               // what the registers should hold
  logic [31:0] reg_surf_base = '0;
  logic [31:0] reg_surf_pitch = '0;
  bit reg_aborted;
  real reg_ack_time;
  int unsigned reg_ack_cycle;
  real reg_rise_time = 0.0;
  bit reg_exact_timing = 1;
  logic host_ack = 1'b0;
  logic [31:0] host_rdata = '0;

  always @(posedge reg_clk) begin
    host_ack <= reg_ack;
    host_rdata <= reg_rdata;
  end

  task automatic host_step();
    @(posedge reg_clk);
    #(REG_DRIVE);
  endtask

  function automatic bit at_host_step();
    real since;
    since = $realtime - reg_phase - REG_PERIOD / 2.0;
    since = since - REG_PERIOD * $floor(since / REG_PERIOD);
    return since > REG_DRIVE - 0.001 && since < REG_DRIVE + 0.001;
  endfunction

  // The access body is a class method for the same reason as the error
  // report. It runs in the caller's process, so its timing is unchanged.
  class RegisterHost;
    static task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, input bit now);
      int waited;
      real start;
      reg_aborted = 0;
      rdata = '0;
      if (!now || !at_host_step())
        host_step();
      start = $realtime;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = wdata;
      reg_req = 1'b1;
      host_reading = !write;

      // A reg_ack captured before the pin fell completes the access, even where
      // the pin is low by the time the host acts on it.
      waited = 0;
      do begin
        host_step();
        waited++;
        if (host_ack !== 1'b1 && !reg_rst_n) begin
          reg_req = 1'b0;
          reg_aborted = 1;
          return;
        end
        if (waited > 12)
          fatal($sformatf("no reg_ack for register %02h", addr));
      end while (host_ack !== 1'b1);
      reg_ack_time = $realtime - REG_DRIVE - REG_PERIOD;
      reg_ack_cycle = reg_cycle - 1;
      rdata = host_rdata;
      if (reg_exact_timing && !now && start - reg_rise_time > 4.0 * REG_PERIOD && waited != 3)
        fail($sformatf("reg_ack for register %02h captured %0d rising edges after reg_req rose, not 3", addr, waited),
             "reg_ack rise timing");
      if (write)
        note_write(addr, wdata);

      // The inputs are free once reg_ack is captured.
      reg_addr = 8'(rng_reg.next());
      reg_wdata = rng_reg.next();
      reg_write = rng_reg.next() & 1;
      reg_req = 1'b0;
      waited = 0;
      do begin
        host_step();
        waited++;
        if (!reg_rst_n)
          return;
        if (waited > 12)
          fatal($sformatf("reg_ack stays high after reg_req fell, register %02h", addr));
      end while (host_ack !== 1'b0);
      if (reg_exact_timing && start - reg_rise_time > 4.0 * REG_PERIOD && waited != 2)
        fail($sformatf("reg_ack captured low %0d rising edges after reg_req fell, not 2", waited), "reg_ack fall timing");
    endtask
  endclass

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 0);
    RegisterHost::access(write, addr, wdata, rdata, now);
  endtask

  function automatic void note_write(logic [7:0] addr, logic [31:0] data);
    case (addr)
      CTRL: begin
        if (data[0] && !reg_ctrl[0]) begin
          core_base = reg_surf_base;
          core_pitch = reg_surf_pitch;
          ready_low_watch = 0;
          ready_low_from = 1.0e12;
        end
        if (!data[0] && reg_ctrl[0])
          ready_low_from = reg_ack_time + 4.0 * period_ns + 0.001;
        reg_ctrl = {31'b0, data[0]};
      end
      STATUS: expect_flags &= ~(data & FLAGS);
      SURF_BASE: reg_surf_base = data;
      SURF_PITCH: reg_surf_pitch = data;
      default: ;
    endcase
  endfunction

  task automatic reg_write32(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    if (reg_aborted)
      fail($sformatf("write of register %02h cut by a reset", addr));
  endtask

  task automatic reg_read32(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
    if (reg_aborted)
      fail($sformatf("read of register %02h cut by a reset", addr));
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read32(addr, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // Counters during traffic may lag by four reg_clk cycles, so the value must
  // lie between the bench's counts one edge after the rise of reg_ack and four
  // edges before it.
  task automatic check_counters_in_traffic();
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    reg_read32(SPAN_COUNT, value);
    low = span_history[(reg_ack_cycle - 4) % 16];
    high = span_history[(reg_ack_cycle + 1) % 16];
    if (value < low || value > high)
      fail($sformatf("SPAN_COUNT %0d during traffic, expected %0d to %0d", value, low, high));
    reg_read32(BLOCK_COUNT, value);
    low = block_history[(reg_ack_cycle - 4) % 16];
    high = block_history[(reg_ack_cycle + 1) % 16];
    if (value < low || value > high)
      fail($sformatf("BLOCK_COUNT %0d during traffic, expected %0d to %0d", value, low, high));
    reg_read32(STALL_COUNT, value);
    if (longint'(value) > stall_bound_history[(reg_ack_cycle + 1) % 16])
      fail($sformatf("STALL_COUNT %0d exceeds the %0d cycles with frag_ready low", value,
                     stall_bound_history[(reg_ack_cycle + 1) % 16]));
  endtask

  task automatic check_counters_quiet(input string when);
    logic [31:0] value;
    settle();
    reg_read32(SPAN_COUNT, value);
    if (value !== spans_since_reset)
      fail($sformatf("%s: SPAN_COUNT %0d, expected %0d", when, value, spans_since_reset));
    reg_read32(BLOCK_COUNT, value);
    if (value !== blocks_out_since_reset)
      fail($sformatf("%s: BLOCK_COUNT %0d, expected %0d", when, value, blocks_out_since_reset));
    reg_read32(STALL_COUNT, value);
    if (longint'(value) > ready_low_since_reset)
      fail($sformatf("%s: STALL_COUNT %0d exceeds the %0d cycles with frag_ready low", when, value,
                     ready_low_since_reset));
  endtask

  task automatic check_flags(input string when);
    logic [31:0] value;
    settle();
    reg_read32(STATUS, value);
    if ((value & ~IDLE) !== expect_flags)
      fail($sformatf("%s: STATUS %08h, expected flags %08h", when, value, expect_flags));
  endtask

  task automatic clear_flags(input logic [31:0] bits);
    reg_write32(STATUS, bits);
  endtask

  // TIMING
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_clocks(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // Flags cross in at most about 16 core and 4 reg_clk cycles, and counters
  // are exact after four quiet reg_clk cycles.
  task automatic settle();
    #(12.0 * REG_PERIOD + 40.0 * period_ns);
  endtask

  // Offsets keep reset edges away from either clock edge.
  task automatic to_mid_cycle();
    @(negedge clk);
    #(period_ns * (0.1 + 0.3 * $itor(rng_main.below(100)) / 100.0));
  endtask

  // RESETS
  task automatic start_reset();
    ports_judged = 1;
    #(2.0 * reset_length + $itor(rng_main.below(1000)) / 100.0);
    to_mid_cycle();
    clear_of_clk();
    rst_n = 1'b1;
    #($itor(rng_main.below(300)) / 100.0);
    clear_of_clk();
    reg_rise_time = $realtime;
    reg_rst_n = 1'b1;
    traffic_judged = 1;
    reg_judged = 1;
    last_progress_cycle = cycle;
    reg_clocks(4);
  endtask

  task automatic core_reset(input real length, input span_t restart[$]);
    to_mid_cycle();
    clear_of_clk();
    rst_n = 1'b0;
    frag_restart(restart);
    #(length);
    rst_n = 1'b1;
    if (reg_ctrl[0]) begin
      core_base = reg_surf_base;
      core_pitch = reg_surf_pitch;
      ready_rise_seen = 0;
      ready_rise_by = $realtime + 9.0 * period_ns;
    end
    last_progress_cycle = cycle;
  endtask

  function automatic void register_reset_event();
    reg_ctrl = '0;
    reg_surf_base = '0;
    reg_surf_pitch = '0;
    expect_flags = '0;
  endfunction

  // STREAMS
  // Tiles of 4x4 blocks, sent a group of `group` blocks at a time (a row of
  // the tile for four) with the group's spans in random order.
  function automatic void add_tiles(ref span_t list[$], input int first_tile, input int tiles, input int group,
                                    input int tiles_per_row);
    for (int tile = first_tile; tile < first_tile + tiles; tile++) begin
      int tile_row;
      int tile_column;
      tile_row = tile / tiles_per_row;
      tile_column = tile % tiles_per_row;
      for (int start = 0; start < 16; start += group) begin
        int first;
        first = list.size();
        for (int b = start; b < start + group; b++)
          add_block(list, block_at(4 * tile_row + b / 4, 4 * tile_column + b % 4), random_normal());
        shuffle(list, first, 8 * group);
      end
    end
  endfunction

  function automatic void add_raster(ref span_t list[$], input int first_row, input int blocks,
                                     input int columns);
    for (int b = 0; b < blocks; b++)
      add_block(list, block_at(first_row + b / columns, b % columns), random_normal());
  endfunction

  function automatic void add_random_groups(ref span_t list[$], input int blocks, input int group,
                                            input int first_row);
    for (int start = 0; start < blocks; start += group) begin
      int first;
      int count;
      first = list.size();
      count = (blocks - start < group) ? blocks - start : group;
      for (int b = start; b < start + count; b++)
        add_block(list, block_at(first_row + b / 64, b % 64), random_normal());
      shuffle(list, first, 8 * count);
    end
  endfunction

  // The watchdog counts from the start of a stream, which may wait for the
  // core to take up a set enable.
  task automatic send(input span_t list[$]);
    if (frag_queue.size() == 0 && !frag_busy)
      last_progress_cycle = cycle;
    foreach (list[i])
      frag_queue.push_back(list[i]);
  endtask

  task automatic wait_sent(input int limit = 200000);
    int waited = 0;
    while (frag_queue.size() != 0 || frag_busy) begin
      @(posedge clk);
      if (++waited > limit)
        fatal($sformatf("spans not taken after %0d cycles", limit));
    end
  endtask

  task automatic wait_drained(input int limit = 20000);
    int waited = 0;
    wait_sent();
    while (pending.size() != 0 || out_block != null) begin
      @(posedge clk);
      if (++waited > limit) begin
        foreach (pending[i])
          if (i < 8)
            $display("  missing %s", block_name(pending[i]));
        fatal($sformatf("%0d complete blocks did not come out within %0d cycles", pending.size() + (out_block != null),
                        limit));
      end
    end
  endtask

  task automatic wait_idle(input string when);
    logic [31:0] value;
    int reads = 0;
    do begin
      reg_read32(STATUS, value);
      if (value[0] && (pending.size() != 0 || out_block != null || open_blocks.num() != 0))
        fail($sformatf("%s: STATUS.idle set with %0d blocks open and %0d complete in flight", when,
                       open_blocks.num(), pending.size() + (out_block != null)));
      if (++reads > 400)
        fatal($sformatf("%s: STATUS.idle never set", when));
    end while (!value[0]);
  endtask

  task automatic configure(input logic [31:0] base, input logic [31:0] pitch);
    reg_write32(SURF_BASE, base);
    reg_write32(SURF_PITCH, pitch);
    reg_write32(CTRL, 32'h1);
  endtask

  task automatic disable_and_wait_idle(input string when);
    reg_write32(CTRL, 32'h0);
    wait_idle(when);
  endtask

  function automatic real per_kcycle(int from);
    longint cycles;
    if (accept_cycles.size() < from + 2)
      return 0.0;
    cycles = accept_cycles[accept_cycles.size() - 1] - accept_cycles[from] + 1;
    return 1000.0 * $itor(accept_cycles.size() - from) / $itor(cycles);
  endfunction

  // TESTS
  // Loops that call tasks are kept rolled (unroll_disable). Verilator unrolls
  // short constant loops, and every copy would carry the inlined task bodies.

  // WORKLOAD
  task automatic test_workload();
    span_t list [$];
    real rate;
    int from;
    configure(32'h4000_0000, 32'd8192);
    add_tiles(list, 0, 128, 4, 16);
    measuring = 1;
    send(list);
    wait_sent();
    measuring = 0;

    from = accept_cycles.size() / 4;
    rate = per_kcycle(from);
    $display("FIGURE spans_per_kcycle %0d", $rtoi(rate));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE steady_from_ns %0d", $rtoi(accept_times[from]));
    $display("FIGURE steady_to_ns %0d", $rtoi(accept_times[accept_times.size() - 1]));
    if (rate < 0.875 * 125.0 * LANES)
      fail($sformatf("workload took %0.1f spans per 1000 cycles, below 7/8 of the lanes' %0d", rate, 125 * LANES));
  endtask

  // LATENCY
  task automatic test_latency();
    span_t list [$];
    configure(32'h0010_0000, 32'd8192);
    check_consecutive_beats = 1;
    for (int b = 0; b < 32; b++) begin
      list.delete();
      add_block(list, block_at(b / 8, b % 8), b < 2 ? b : random_normal());
      shuffle(list, 0, 8);
      send(list);
      wait_drained();
      clocks(8);
    end
    check_consecutive_beats = 0;
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles exceeds the limit of %0d", latency_max, LATENCY_LIMIT));
  endtask

  // SIXTEEN OPEN BLOCKS
  task automatic test_stress16();
    span_t list [$];
    real rate;
    configure(32'h2000_0000, 32'd8192);
    add_tiles(list, 0, 32, 16, 16);
    measuring = 1;
    send(list);
    wait_sent();
    measuring = 0;
    rate = per_kcycle(accept_cycles.size() / 4);
    $display("FIGURE stress_spans_per_kcycle %0d", $rtoi(rate));
  endtask

  // BACKPRESSURE
  // Holds out_ready low until the input has stopped for 300 cycles, which
  // needs a full output buffer, and returns the length of that stop.
  task automatic fill_output(input int first_row, output int stopped);
    span_t list [$];
    int waited;
    out_mode = OUT_HOLD;
    add_random_groups(list, 96, 4, first_row);
    send(list);
    waited = 0;
    do begin
      @(negedge clk);
      if (++waited > 20000)
        fatal("the input never stopped with out_ready held low");
    end while (!(frag_busy && ready_low_streak >= 300));
    if (pending.size() + (out_block != null) < OBUF_BLOCKS)
      fail($sformatf("input stopped with %0d complete blocks, fewer than the output buffer's %0d",
                     pending.size() + (out_block != null), OBUF_BLOCKS));
    clocks(100);
    @(negedge clk);
    stopped = ready_low_streak;
  endtask

  task automatic test_backpressure();
    span_t list [$];
    int stopped;
    longint held = 0;
    logic [31:0] value;
    configure(32'h0c00_0000, 32'd8192);

    fill_output(0, stopped);
    held += stopped;
    out_mode = OUT_ALWAYS;
    wait_drained();

    out_mode = OUT_RANDOM;
    out_percent = 30;
    add_random_groups(list, 96, 4, 2);
    send(list);
    wait_drained();

    fill_output(4, stopped);
    held += stopped;
    out_percent = 50;
    out_mode = OUT_RANDOM;
    wait_drained();

    fill_output(6, stopped);
    held += stopped;
    out_mode = OUT_BEATS;
    while (frag_busy || frag_queue.size() != 0 || pending.size() != 0 || out_block != null) begin
      out_beats_left = 1 + rng_main.below(5);
      clocks(1 + rng_main.below(12));
    end
    out_mode = OUT_ALWAYS;
    wait_drained();

    settle();
    reg_read32(STALL_COUNT, value);
    if (longint'(value) < held - 12)
      fail($sformatf("STALL_COUNT %0d, but the stall was set for at least %0d cycles", value, held - 12));
  endtask

  // SIXTY-FOUR OPEN BLOCKS
  task automatic test_open64();
    span_t firsts [$];
    span_t rest [$];
    span_t list [$];
    int pool [64];
    int last_span [64];
    int chosen;
    int newcomer;
    configure(32'h0800_0000, 32'd8192);

    // One span of each block, then the rest in random order
    for (int b = 0; b < 64; b++) begin
      int first;
      pool[b] = random_normal();
      first = rng_main.below(8);
      for (int span = 0; span < 8; span++)
        if (span == first)
          firsts.push_back(make_span(block_at(b / 8, b % 8), span, pool[b]));
        else
          rest.push_back(make_span(block_at(b / 8, b % 8), span, pool[b]));
    end
    shuffle(firsts, 0, firsts.size());
    shuffle(rest, 0, rest.size());
    send(firsts);
    wait (spans_total >= 1);
    ready_high_watch = 1;
    send(rest);
    wait (blocks_completed >= 1);
    ready_high_watch = 0;
    wait_drained();
    check_flags("64 open blocks");

    // Seven spans of each block, then one last span and a new block right behind it
    list.delete();
    rest.delete();
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) begin
      pool[b] = random_normal();
      last_span[b] = rng_main.below(8);
      for (int span = 0; span < 8; span++)
        if (span != last_span[b])
          list.push_back(make_span(block_at(8 + b / 8, b % 8), span, pool[b]));
    end
    shuffle(list, 0, list.size());
    send(list);
    wait_sent();
    clocks(20);

    chosen = rng_main.below(64);
    newcomer = random_normal();
    list.delete();
    list.push_back(make_span(block_at(8 + chosen / 8, chosen % 8), last_span[chosen], pool[chosen]));
    list.push_back(make_span(block_at(16, 0), 0, newcomer));
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++)
      if (b != chosen)
        rest.push_back(make_span(block_at(8 + b / 8, b % 8), last_span[b], pool[b]));
    for (int span = 1; span < 8; span++)
      rest.push_back(make_span(block_at(16, 0), span, newcomer));
    shuffle(rest, 0, rest.size());
    send(list);
    send(rest);
    wait_drained();
    check_flags("a new block behind the last span of a full slot table");
  endtask

  // CONFLICTS
  task automatic test_conflicts();
    span_t list [$];
    logic [31:0] stalls_before;
    logic [31:0] value;
    configure(rng_main.next(), 32'h0008_0000);

    // Single blocks in raster order, alternate ones differing only in the top row bit
    /*verilator unroll_disable*/
    for (int b = 0; b < 96; b++)
      add_block(list, block_at((b / 32) | ((b % 2) << 11), b % 32), random_normal());

    // New blocks four at a time with their spans interleaved
    /*verilator unroll_disable*/
    for (int g = 0; g < 8; g++)
      for (int span = 0; span < 8; span++)
        for (int b = 0; b < 4; b++)
          list.push_back(make_span(block_at(4 + g, b), span, (g * 4 + b) % normal_blocks));

    // Raster again with pairs of a block's spans in reverse
    /*verilator unroll_disable*/
    for (int b = 0; b < 32; b++) begin
      int pool;
      pool = random_normal();
      for (int span = 0; span < 8; span++)
        list.push_back(make_span(block_at(12, b), span ^ 1, pool));
    end

    // Four blocks at a time, every bank 0 span before any bank 1 span, so the
    // writes stay in one bank for 16 cycles while complete blocks are read
    /*verilator unroll_disable*/
    for (int g = 0; g < 12; g++) begin
      int pool [4];
      foreach (pool[b])
        pool[b] = random_normal();
      for (int bank = 0; bank < 2; bank++)
        for (int b = 0; b < 4; b++)
          for (int span = 0; span < 8; span++)
            if ((span[1] ^ span[0]) == bank)
              list.push_back(make_span(block_at(13 + g, b), span, pool[b]));
    end

    reg_read32(STALL_COUNT, stalls_before);
    send(list);
    wait (spans_total >= 1);
    count_ready_low = 1;
    conflict_watch = 1;
    wait_drained();
    clocks(16);
    conflict_watch = 0;
    settle();
    reg_read32(STALL_COUNT, value);
    value -= stalls_before;
    count_ready_low = 0;
    if (longint'(value) != ready_low_counted)
      fail($sformatf("STALL_COUNT %0d, but frag_ready was low in %0d cycles, all of them conflicts", value,
                     ready_low_counted));
    if (value == 0)
      fail("the raster streams forced no bank conflict, so the conflict checks saw nothing");
    $display("castro_cce_tb: %0d conflict stalls", value);
  endtask

  // REGISTERS
  task automatic test_registers();
    span_t list [$];
    span_t waiting [$];
    logic [31:0] value;
    logic [31:0] pattern [5];
    logic [23:0] open_addr;
    int pool;
    pattern = '{32'hffff_ffff, 32'h0, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h1234_5678};

    // Reset values
    expect_register(CTRL, 32'h0, "CTRL after reset");
    expect_register(SURF_BASE, 32'h0, "SURF_BASE after reset");
    expect_register(SURF_PITCH, 32'h0, "SURF_PITCH after reset");
    expect_register(SPAN_COUNT, 32'h0, "SPAN_COUNT after reset");
    expect_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT after reset");
    expect_register(STALL_COUNT, 32'h0, "STALL_COUNT after reset");
    wait_idle("after reset");
    expect_register(STATUS, IDLE, "STATUS after reset");

    // Read-write registers
    /*verilator unroll_disable*/
    foreach (pattern[i]) begin
      reg_write32(SURF_BASE, pattern[i]);
      reg_write32(SURF_PITCH, ~pattern[i]);
      expect_register(SURF_BASE, pattern[i], "SURF_BASE");
      expect_register(SURF_PITCH, ~pattern[i], "SURF_PITCH");
    end
    reg_write32(CTRL, 32'hffff_fffe);
    expect_register(CTRL, 32'h0, "CTRL after writing ffff_fffe");
    reg_write32(CTRL, 32'hffff_ffff);
    expect_register(CTRL, 32'h1, "CTRL after writing ffff_ffff");
    reg_clocks(8);
    reg_read32(STATUS, value);
    if (value[0])
      fail("STATUS.idle set while CTRL.enable is set");
    reg_write32(CTRL, 32'h0);
    expect_register(CTRL, 32'h0, "CTRL after writing 0");
    wait_idle("enable cleared");

    // Read-only registers and unmapped addresses
    reg_write32(SPAN_COUNT, 32'hffff_ffff);
    reg_write32(BLOCK_COUNT, 32'hffff_ffff);
    reg_write32(STALL_COUNT, 32'hffff_ffff);
    reg_write32(STATUS, 32'hffff_ffff);
    expect_register(SPAN_COUNT, 32'h0, "SPAN_COUNT after a write");
    expect_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT after a write");
    expect_register(STALL_COUNT, 32'h0, "STALL_COUNT after a write");
    expect_register(STATUS, IDLE, "STATUS after writing ffff_ffff");
    reg_write32(SURF_BASE, 32'h1357_9bdf);
    reg_write32(SURF_PITCH, 32'h2468_ace0);
    for (int addr = 7; addr < 256; addr++)
      reg_write32(8'(addr), rng_main.next() | 32'h1);
    for (int addr = 7; addr < 256; addr++)
      expect_register(8'(addr), 32'h0, $sformatf("unmapped register %02h", addr));
    expect_register(CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(SURF_BASE, 32'h1357_9bdf, "SURF_BASE after unmapped writes");
    expect_register(SURF_PITCH, 32'h2468_ace0, "SURF_PITCH after unmapped writes");
    expect_register(STATUS, IDLE, "STATUS after unmapped writes");

    // Surface A, with counters read during traffic
    configure(32'h1000_0000, 32'h0000_4000);
    out_mode = OUT_RANDOM;
    out_percent = 60;
    add_random_groups(list, 48, 4, 0);
    send(list);
    /*verilator unroll_disable*/
    repeat (3) begin
      reg_clocks(20);
      check_counters_in_traffic();
    end
    wait_sent();

    // Complete blocks held on the stream while the enable is low
    out_mode = OUT_HOLD;
    list.delete();
    add_random_groups(list, 6, 6, 2);
    send(list);
    wait_sent();
    clocks(60);
    reg_write32(CTRL, 32'h0);
    /*verilator unroll_disable*/
    repeat (8) begin
      reg_read32(STATUS, value);
      if (value[0])
        fail("STATUS.idle set while complete blocks wait on the stream");
    end
    out_mode = OUT_RANDOM;
    out_percent = 50;
    wait_idle("held blocks drained");

    // An open block waits while the enable is low
    reg_write32(CTRL, 32'h1);
    list.delete();
    pool = random_normal();
    open_addr = block_at(3, 7);
    for (int span = 0; span < 8; span++)
      if (span < 3)
        list.push_back(make_span(open_addr, span, pool));
      else
        waiting.push_back(make_span(open_addr, span, pool));
    send(list);
    wait_sent();
    clocks(40);
    reg_write32(CTRL, 32'h0);
    send(waiting);
    clocks(100);
    if (open_blocks.exists(open_addr) && open_blocks[open_addr].mask != 8'h07)
      fail("spans of an open block were taken while CTRL.enable was low");
    /*verilator unroll_disable*/
    repeat (3) begin
      reg_read32(STATUS, value);
      if (value[0])
        fail("STATUS.idle set while a block is open");
    end
    reg_write32(CTRL, 32'h1);
    wait_drained();
    disable_and_wait_idle("surface A");

    // Surface B, wrapping around the address space
    configure(32'hffff_f000, 32'h0001_0000);
    out_mode = OUT_ALWAYS;
    list.delete();
    add_random_groups(list, 32, 4, 0);
    /*verilator unroll_disable*/
    for (int b = 0; b < 8; b++)
      add_block(list, block_at(4095 - b, 4095 - 3 * b), random_normal());
    send(list);
    wait_drained();

    // A base written while enabled waits for the next enable rise
    reg_write32(SURF_BASE, 32'h2000_0000);
    list.delete();
    add_random_groups(list, 16, 4, 8);
    send(list);
    wait_drained();
    disable_and_wait_idle("surface B");
    reg_write32(CTRL, 32'h1);
    list.delete();
    add_random_groups(list, 16, 4, 12);
    send(list);
    wait_drained();
    check_counters_quiet("registers run");
  endtask

  // CORE RESET
  function automatic void new_blocks(ref span_t list[$], input int count, input int first_row);
    list.delete();
    add_random_groups(list, count, 4, first_row);
  endfunction

  task automatic after_reset_checks(input string when);
    wait_drained();
    check_counters_quiet(when);
    check_flags(when);
  endtask

  task automatic test_core_reset();
    span_t list [$];
    span_t restart [$];
    logic [31:0] value;
    configure(32'h0400_0000, 32'd8192);

    // In mid-traffic
    out_mode = OUT_RANDOM;
    out_percent = 70;
    new_blocks(list, 64, 0);
    send(list);
    wait (spans_total >= 150);
    new_blocks(restart, 8, 2);
    core_reset(reset_length, restart);
    after_reset_checks("core reset in traffic");

    // With a block part way out
    out_mode = OUT_BEATS;
    out_beats_left = 2;
    new_blocks(list, 8, 4);
    send(list);
    wait (out_block != null && out_beats_left == 0);
    clocks(20);
    new_blocks(restart, 8, 5);
    core_reset(reset_length, restart);
    out_mode = OUT_ALWAYS;
    after_reset_checks("core reset with a block part way out");

    // During a register read
    new_blocks(list, 32, 6);
    send(list);
    wait (spans_since_reset >= 100);
    new_blocks(restart, 8, 8);
    fork
      reg_read32(SPAN_COUNT, value);
      begin
        @(posedge reg_clk);
        core_reset(reset_length, restart);
      end
    join
    after_reset_checks("core reset during a register read");

    // A long reset, with the counters read while it lasts
    new_blocks(list, 32, 9);
    send(list);
    wait (spans_since_reset >= 100);
    new_blocks(restart, 8, 11);
    fork
      core_reset(400.0, restart);
      begin
        #(100.0);
        expect_register(SPAN_COUNT, 32'h0, "SPAN_COUNT during a core reset");
        expect_register(BLOCK_COUNT, 32'h0, "BLOCK_COUNT during a core reset");
        expect_register(STALL_COUNT, 32'h0, "STALL_COUNT during a core reset");
      end
    join
    after_reset_checks("long core reset");
  endtask

  // REGISTER RESET
  task automatic register_reset(input bit access_first, input logic [7:0] addr, input bit write,
                                input logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    #(1.0 + $itor(rng_main.below(100)) / 100.0);
    clear_of_clk();
    reg_rst_n = 1'b0;
    register_reset_event();
    ready_low_from = $realtime + reset_length + 4.0 * period_ns;
    #(reset_length);
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
    if (access_first) begin
      reg_access(write, addr, data, rdata, 1);
      if (reg_aborted)
        fail("first access after reg_rst_n was cut");
      if (reg_ack_time - reg_rise_time > 5.0 * REG_PERIOD + 0.01)
        fail($sformatf("first access after reg_rst_n acknowledged %0.1f ns after the rise, more than 5 cycles",
                       reg_ack_time - reg_rise_time));
    end
  endtask

  task automatic test_reg_reset();
    span_t list [$];
    span_t waiting [$];
    logic [31:0] value;
    int accepted;
    configure(32'h0600_0000, 32'd8192);

    out_mode = OUT_RANDOM;
    out_percent = 60;
    new_blocks(list, 16, 0);
    send(list);
    wait_drained();

    // Complete blocks held on the stream, open blocks, and a read cut by the reset
    out_mode = OUT_HOLD;
    new_blocks(list, 8, 1);
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
      int pool;
      pool = random_normal();
      for (int span = 0; span < 8; span++)
        if (span < 4)
          list.push_back(make_span(block_at(2, b), span, pool));
        else
          waiting.push_back(make_span(block_at(2, b), span, pool));
    end
    send(list);
    wait_sent();
    clocks(40);
    fork
      reg_access(1'b0, SPAN_COUNT, 32'h0, value);
      register_reset(1, SURF_BASE, 1'b1, 32'h0e00_0000, value);
    join
    expect_register(CTRL, 32'h0, "CTRL after reg_rst_n");
    expect_register(SURF_BASE, 32'h0e00_0000, "SURF_BASE written in the first cycle after reg_rst_n");
    expect_register(SURF_PITCH, 32'h0, "SURF_PITCH after reg_rst_n");
    check_flags("after reg_rst_n");
    check_counters_quiet("after reg_rst_n");

    // Open blocks wait and complete blocks drain to surface A
    accepted = spans_total;
    send(waiting);
    clocks(100);
    if (spans_total != accepted)
      fail("spans taken after reg_rst_n cleared CTRL.enable");
    out_mode = OUT_RANDOM;
    out_percent = 70;
    while (pending.size() != 0 || out_block != null)
      @(posedge clk);
    reg_read32(STATUS, value);
    if (value[0])
      fail("STATUS.idle set while blocks are open");
    reg_write32(SURF_PITCH, 32'h0000_4000);
    reg_write32(CTRL, 32'h1);
    wait_drained();

    // In free traffic, with a read in the first cycle after the reset
    new_blocks(list, 64, 4);
    send(list);
    wait (spans_since_reset >= accepted + 200);
    register_reset(1, CTRL, 1'b0, 32'h0, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %08h in the first access after reg_rst_n", value));
    clocks(60);
    while (pending.size() != 0 || out_block != null)
      @(posedge clk);
    configure(32'h0f00_0000, 32'd8192);
    wait_drained();
  endtask

  // REGISTER TRANSFERS CUT BY THE REGISTER RESET
  localparam int CUT_ENABLE = 0;            // CTRL write of 1 with the enable low
  localparam int CUT_DISABLE = 1;           // CTRL write of 0 with the enable high
  localparam int CUT_BASE = 2;
  localparam int CUT_PITCH = 3;
  localparam int CUT_READ = 4;
  localparam int CUT_KINDS = 5;
  localparam int CUT_PHASES = 6;
  localparam int CUT_LATE_EDGES = 4;        // clk edge 3 after the pin, 4 if late
  localparam real CUT_HOLD_PERIODS = 7.0;   // a pin this soon after reg_ack keeps the enable out
  localparam int CUT_SWEEP = 9;

  // Watch stages: 1 from the cut until software sets the enable again, 2 over
  // a write that sets it, 3 over a write that clears it with one span offered.
  string cut_name;
  int cut_stage = 0;
  int cut_edge = 0;
  int cut_ack_edge = 0;
  int cut_pin_edge = -1000;
  int cut_high_allowed = 0;
  int cut_high_in_reset;
  int cut_spans_in_reset;
  int cut_high_after;
  int cut_spans_after;
  int cut_high_taken_up;
  int cut_spans_taken_up;
  int cut_taken_up_cases = 0;
  int cut_rise_at;
  int cut_last_high_at;
  int cut_span_taken_at;
  real cut_first_high;
  logic [31:0] cut_data;

  always @(posedge reg_ack)
    cut_ack_edge = cut_edge;

  always @(negedge reg_rst_n)
    cut_pin_edge = cut_edge;

  always @(posedge clk) begin
    cut_edge++;
    if (cut_stage != 0 && rst_n && frag_ready !== 1'b0) begin
      if (cut_stage == 2) begin
        if (cut_rise_at == 0)
          cut_rise_at = cut_edge;
      end else if (cut_stage == 3) begin
        cut_last_high_at = cut_edge;
        if (frag_valid)
          cut_span_taken_at = cut_edge;
      end else if (cut_high_allowed != 0 && cut_edge - cut_pin_edge <= cut_high_allowed) begin
        cut_high_taken_up++;
        cut_spans_taken_up += frag_valid;
      end else begin
        if (cut_high_in_reset + cut_high_after == 0)
          cut_first_high = $realtime;
        if (!reg_rst_n) begin
          cut_high_in_reset++;
          cut_spans_in_reset += frag_valid;
        end else begin
          cut_high_after++;
          cut_spans_after += frag_valid;
        end
      end
    end
  end

  function automatic string cut_kind_name(int kind);
    case (kind)
      CUT_ENABLE: return "CTRL write of 1";
      CUT_DISABLE: return "CTRL write of 0";
      CUT_BASE: return "SURF_BASE write";
      CUT_PITCH: return "SURF_PITCH write";
      default: return "SURF_BASE read";
    endcase
  endfunction

  // The core takes up a set enable at the tenth clk edge after the rise of
  // reg_ack, so frag_ready is sampled low at edges 1 to 11 and high at edge 13.
  task automatic enable_checked(input string when);
    int rise;
    cut_rise_at = 0;
    cut_stage = 2;
    reg_write32(CTRL, 32'h1);
    while (cut_edge - cut_ack_edge < 13)
      @(negedge clk);
    cut_stage = 0;
    rise = cut_rise_at - cut_ack_edge;
    if (cut_rise_at != 0 && rise <= 11)
      fail($sformatf("%s: frag_ready high at clk edge %0d after the rise of reg_ack of the CTRL write, before edge 12",
                     when, rise), "enable rise timing");
    if (cut_rise_at == 0)
      fail($sformatf("%s: frag_ready still low at clk edge 13 after the rise of reg_ack of the CTRL write", when),
           "enable rise timing");
  endtask

  // The host raises reg_req REG_DRIVE after edge n-1, and the pin falls at an
  // offset from edge n. The host's own capture at edge n+2 decides whether the
  // write is complete. If it captured reg_ack, it drops reg_req REG_DRIVE after
  // that edge. Otherwise it keeps the transfer until the register side has seen
  // the reset, and drops it before the reset ends, so that it is not served
  // again. A captured write of 1 may reach the core when the pin falls seven clk
  // periods or more after the rise of reg_ack.
  bit cut_captured;

  task automatic cut_transfer(input int kind, input real offset, input real length, input bit now = 0);
    logic [7:0] addr;
    bit write;
    bit dropped;
    real edge_n;
    addr = kind == CUT_ENABLE || kind == CUT_DISABLE ? CTRL : kind == CUT_PITCH ? SURF_PITCH : SURF_BASE;
    write = kind != CUT_READ;
    cut_data = kind == CUT_ENABLE ? 32'h1 : kind == CUT_DISABLE ? 32'h0 : rng_main.next();
    if (!now || !at_host_step())
      host_step();
    edge_n = $realtime - REG_DRIVE + REG_PERIOD;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = cut_data;
    reg_req = 1'b1;
    host_reading = !write;
    cut_captured = 0;
    dropped = 0;

    // The host's capture at edge n+2
    if (offset > 2.0 * REG_PERIOD + 0.001) begin
      #(edge_n + 2.0 * REG_PERIOD + 0.001 - $realtime);
      cut_captured = host_ack === 1'b1;
      if (!cut_captured)
        fail($sformatf("%s: reg_ack %b at the host's capture, edge n+2", cut_name, host_ack));
      if (!write && host_rdata !== reg_surf_base)
        fail($sformatf("%s: reg_rdata %08h at the host's capture, SURF_BASE holds %08h", cut_name, host_rdata,
                       reg_surf_base));
      if (cut_captured && kind == CUT_ENABLE && offset - REG_PERIOD >= CUT_HOLD_PERIODS * period_ns) begin
        cut_high_allowed = CUT_LATE_EDGES;
        core_base = reg_surf_base;
        core_pitch = reg_surf_pitch;
      end
      if (offset > 2.0 * REG_PERIOD + REG_DRIVE) begin
        #(edge_n + 2.0 * REG_PERIOD + REG_DRIVE - $realtime);
        reg_req = 1'b0;
        reg_write = rng_reg.next() & 1;
        reg_addr = 8'(rng_reg.next());
        reg_wdata = rng_reg.next();
        dropped = 1;
      end
    end
    #(edge_n + offset - $realtime);

    if (reg_ack !== (offset > REG_PERIOD))
      fail($sformatf("%s: reg_ack %b just before reg_rst_n fell", cut_name, reg_ack));
    if (offset > REG_PERIOD && !write && reg_rdata !== reg_surf_base)
      fail($sformatf("%s: reg_rdata %08h, SURF_BASE holds %08h", cut_name, reg_rdata, reg_surf_base));
    reg_rst_n = 1'b0;
    register_reset_event();
    fork
      #(length);
      if (!dropped) begin
        if (cut_captured) begin
          #(edge_n + 2.0 * REG_PERIOD + REG_DRIVE - $realtime);
        end else begin
          repeat (3) @(posedge reg_clk);
          #(REG_DRIVE);
          if (host_ack !== 1'b0)
            fail($sformatf("%s: the host captured reg_ack after the pin fell", cut_name));
        end
        reg_req = 1'b0;
        reg_write = rng_reg.next() & 1;
        reg_addr = 8'(rng_reg.next());
        reg_wdata = rng_reg.next();
      end
    join
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
  endtask

  task automatic cut_case(input int kind, input bit enabled, input real offset, input real length, input int number);
    span_t list [$];
    span_t waiting [$];
    logic [31:0] value;
    real quiet_from;
    real idle_due;
    int waited;
    string state;
    string seen;
    state = enabled ? "while enabled" : "with the enable low";
    seen = offset > 2.0 * REG_PERIOD ? ", after the host's capture" : "";
    cut_name = $sformatf("cut %0d (%s %s, clk %0.3f ns, reg_rst_n falls %0.3f ns after edge n, low %0.1f ns%s)",
                         number, cut_kind_name(kind), state, period_ns, offset, length, seen);
    cut_high_in_reset = 0;
    cut_spans_in_reset = 0;
    cut_high_after = 0;
    cut_spans_after = 0;
    cut_high_taken_up = 0;
    cut_spans_taken_up = 0;

    // A write of 1 that the host captured may reach the core, unless the pin
    // fell less than seven clk periods after the rise of reg_ack. The host's
    // capture sets the allowance, and the core may then be enabled from its
    // take-up until CUT_LATE_EDGES after the pin.
    cut_high_allowed = 0;
    cut_pin_edge = 1 << 30;

    // The case's own watch judges frag_ready until software sets the enable.
    ready_low_from = 1.0e12;

    // Complete blocks held on the stream, or a span held on the fragment input
    if (enabled) begin
      out_mode = OUT_HOLD;
      reg_write32(SURF_BASE, rng_main.next());
      reg_write32(SURF_PITCH, rng_main.next());
      enable_checked(cut_name);
      for (int b = 0; b < 3; b++)
        add_block(list, block_at(number, b), random_normal());
      shuffle(list, 0, list.size());
      send(list);
      wait_sent();
      clocks(30);
      if (frag_ready !== 1'b1)
        fail($sformatf("%s: frag_ready low before the cut with the enable set", cut_name));
    end else begin
      reg_write32(SURF_BASE, rng_main.next());
      reg_write32(SURF_PITCH, rng_main.next());
      add_block(waiting, block_at(number, 4), random_normal());
      cut_stage = 1;
      send(waiting);
      clocks(4);
      if (frag_valid !== 1'b1)
        fatal("bench fault: no span offered ahead of the cut");
    end

    // The cut, and frag_ready within the reset's bound, with late synchronizers
    fork
      cut_transfer(kind, offset, length);
      if (enabled) begin
        @(negedge reg_rst_n);
        repeat (3) @(posedge reg_clk);
        repeat (5) @(posedge clk);
        if (frag_ready !== 1'b0)
          fail($sformatf("%s: frag_ready high at the fifth clk edge after reg_clk edge 3 of the reset", cut_name));
        @(negedge clk);
        cut_stage = 1;
        add_block(waiting, block_at(number, 4), random_normal());
        send(waiting);
      end
    join
    if (cut_high_in_reset != 0)
      fail($sformatf("%s: frag_ready high in %0d clk cycles while reg_rst_n was low, first at %0.3f ns, %0d spans taken",
                     cut_name, cut_high_in_reset, cut_first_high, cut_spans_in_reset));
    if (cut_high_taken_up != 0)
      cut_taken_up_cases++;

    // Registers at 0, blocks drained to the surface taken before the cut, and
    // idle unless the core took up a write of 1 and opened the waiting block
    quiet_from = reg_rise_time;
    if (enabled) begin
      expect_register(CTRL, 32'h0, $sformatf("%s: CTRL", cut_name));
      expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
      expect_register(SURF_PITCH, 32'h0, $sformatf("%s: SURF_PITCH", cut_name));
      reg_read32(STATUS, value);
      if (value[0])
        fail($sformatf("%s: STATUS.idle set while complete blocks wait on the stream", cut_name));
      out_mode = OUT_ALWAYS;
      waited = 0;
      while (pending.size() != 0 || out_block != null) begin
        @(posedge clk);
        if (++waited > 2000)
          fatal($sformatf("%s: complete blocks did not drain after the reset", cut_name));
      end
      quiet_from = $realtime;
    end
    idle_due = quiet_from + 8.0 * REG_PERIOD + 2.0 * period_ns;
    if ($realtime < idle_due)
      #(idle_due - $realtime);
    reg_read32(STATUS, value);
    if (open_blocks.num() != 0) begin
      if (value !== 32'h0)
        fail($sformatf("%s: STATUS %08h with the block that the core opened waiting, expected 0", cut_name, value));
    end else if (value !== IDLE) begin
      fail($sformatf("%s: STATUS %08h %0.1f ns after the reset ended and the stream drained, expected idle alone",
                     cut_name, value, reg_ack_time - quiet_from));
    end
    if (!enabled) begin
      expect_register(CTRL, 32'h0, $sformatf("%s: CTRL", cut_name));
      expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
      expect_register(SURF_PITCH, 32'h0, $sformatf("%s: SURF_PITCH", cut_name));
    end

    // Spans and frag_ready after the reset
    cut_stage = 0;
    cut_high_allowed = 0;
    if (cut_high_after != 0)
      fail($sformatf("%s: frag_ready high in %0d clk cycles after the reset with CTRL.enable 0, %0d spans taken",
                     cut_name, cut_high_after, cut_spans_after));

    // The next surface, at the addresses written after the reset
    reg_write32(SURF_BASE, rng_main.next());
    reg_write32(SURF_PITCH, rng_main.next());
    enable_checked(cut_name);
    wait_drained();
    disable_and_wait_idle(cut_name);
  endtask

  // CTRL written 1 and then 0 at the earliest next transfer, with one block's
  // spans held on the fragment input. The core may take up the enable, but it
  // takes all eight spans or none.
  task automatic enable_clear_case(input int number);
    span_t list [$];
    logic [31:0] unused;
    int taken;
    string name;
    name = $sformatf("enable pulse %0d (CTRL 1 then 0 at the earliest next transfer)", number);
    out_mode = OUT_ALWAYS;
    reg_write32(SURF_BASE, rng_main.next());
    reg_write32(SURF_PITCH, rng_main.next());
    add_block(list, block_at(number, 5), random_normal());
    send(list);
    clocks(4);
    if (frag_valid !== 1'b1)
      fatal("bench fault: no span offered ahead of the enable pulse");
    taken = spans_total;
    reg_write32(CTRL, 32'h1);
    reg_access(1'b1, CTRL, 32'h0, unused, 1);
    if (reg_aborted)
      fail($sformatf("%s: write of 0 cut by a reset", name));
    settle();
    taken = spans_total - taken;
    if (taken != 0 && taken != 8)
      fail($sformatf("%s: %0d of the block's 8 spans taken, so the block stays open", name, taken));
    if (taken != 0)
      wait_drained();
    wait_idle(name);
    if (open_blocks.num() != 0)
      fail($sformatf("%s: %0d blocks open once STATUS.idle was set", name, open_blocks.num()));
    check_counters_quiet(name);
    if (frag_busy || frag_queue.size() != 0) begin
      enable_checked(name);
      wait_drained();
      disable_and_wait_idle(name);
    end
  endtask

  // One span offered around the edge where a CTRL write of 0 stops
  // frag_ready, read by six back-to-back STATUS reads that start 0 to 4 reg_clk
  // cycles after the write, so that every reg_clk edge in the 30 cycles from
  // n+4 on is read, well past the core's answer.
  // With pulse set, the write of 0 follows a write of 1 at the earliest next
  // transfer, so that its request to the core may find the echo still out.
  task automatic idle_edge_case(input int offer, input int delay, input bit pulse, input int number,
                                output bit exact);
    span_t list [$];
    span_t first [$];
    logic [31:0] value;
    logic [31:0] unused;
    string name;
    name = $sformatf("idle edge %0d (span offered %0d clk edges after the CTRL write of 0 starts%s, reads %0d cycles later)",
                     number, offer, pulse ? string'(", right after a write of 1") : string'(""), delay);
    out_mode = OUT_ALWAYS;
    reg_write32(SURF_BASE, rng_main.next());
    reg_write32(SURF_PITCH, rng_main.next());
    reg_write32(CTRL, 32'h1);
    if (!pulse)
      clocks(20);
    add_block(list, block_at(number, 6), random_normal());
    first.push_back(list.pop_front());
    cut_last_high_at = 0;
    cut_span_taken_at = 0;
    cut_stage = 3;
    fork
      if (pulse)
        reg_access(1'b1, CTRL, 32'h0, unused, 1);
      else
        reg_write32(CTRL, 32'h0);
      begin
        if (!pulse)
          host_step();
        repeat (offer) @(posedge clk);
        send(first);
      end
    join
    reg_clocks(delay);
    /*verilator unroll_disable*/
    for (int r = 0; r < 6; r++) begin
      reg_access(1'b0, STATUS, 32'h0, value, 1);
      if (reg_aborted)
        fail($sformatf("%s: read cut by a reset", name));
      if (value[0] && open_blocks.num() != 0)
        fail($sformatf("%s: STATUS.idle read 1 at %0.3f ns with the span's block open", name, reg_ack_time));
    end
    cut_stage = 0;
    exact = cut_span_taken_at != 0 && cut_span_taken_at == cut_last_high_at;
    send(list);
    reg_write32(CTRL, 32'h1);
    wait_drained();
    disable_and_wait_idle(name);
  endtask

  // A SURF_BASE write cut at the earliest transfer after a CTRL write of 1,
  // with blocks streaming. Complete blocks leave at the surface that the core
  // took at the enable rise, and no beat uses the cut value.
  bit surface_watch = 0;
  logic [31:0] surface_pitches [3];
  logic [23:0] surface_blocks [$];

  always @(posedge clk)
    if (surface_watch && rst_n && out_valid === 1'b1 && out_ready === 1'b1)
      foreach (surface_blocks[b])
        foreach (surface_pitches[p])
          for (int k = 0; k < 4; k++)
            if (out_addr === beat_address(cut_data, surface_pitches[p], surface_blocks[b][23:12],
                                          surface_blocks[b][11:0], 2'(k)))
              fail($sformatf("%s: out_addr %08h uses the cut SURF_BASE %08h", cut_name, out_addr, cut_data));

  task automatic surface_cut_case(input real offset, input real length, input int number);
    span_t list [$];
    string seen;
    seen = offset > 2.0 * REG_PERIOD ? ", after the host's capture" : "";
    cut_name = $sformatf("surface cut %0d (SURF_BASE write after CTRL set, clk %0.3f ns, reg_rst_n falls %0.3f ns after edge n, low %0.1f ns%s)",
                         number, period_ns, offset, length, seen);
    cut_high_in_reset = 0;
    cut_spans_in_reset = 0;
    cut_high_after = 0;
    cut_spans_after = 0;
    cut_high_taken_up = 0;
    cut_high_allowed = CUT_LATE_EDGES;
    out_mode = OUT_ALWAYS;
    surface_blocks.delete();
    reg_write32(SURF_BASE, rng_main.next());
    reg_write32(SURF_PITCH, rng_main.next());
    for (int b = 0; b < 3; b++) begin
      add_block(list, block_at(number, 8 + b), random_normal());
      surface_blocks.push_back(block_at(number, 8 + b));
    end
    send(list);
    clocks(4);
    surface_pitches[0] = reg_surf_pitch;
    surface_pitches[1] = 32'h0;
    surface_watch = 1;
    reg_write32(CTRL, 32'h1);
    fork
      cut_transfer(CUT_BASE, offset, length, 1);
      begin
        @(negedge reg_rst_n);
        cut_stage = 1;
      end
    join
    surface_pitches[2] = rng_main.next();
    if (cut_high_in_reset + cut_high_after != 0)
      fail($sformatf("%s: frag_ready high in %0d clk cycles after clk edge 4 of the reset, %0d spans taken", cut_name,
                     cut_high_in_reset + cut_high_after, cut_spans_in_reset + cut_spans_after));
    expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
    cut_stage = 0;
    cut_high_allowed = 0;
    if (cut_high_after != 0)
      fail($sformatf("%s: frag_ready high in %0d clk cycles after the reset with CTRL.enable 0", cut_name,
                     cut_high_after));
    reg_write32(SURF_BASE, rng_main.next());
    reg_write32(SURF_PITCH, surface_pitches[2]);
    enable_checked(cut_name);
    wait_drained();
    disable_and_wait_idle(cut_name);
    surface_watch = 0;
  endtask

  task automatic test_reg_cut();
    real offsets [CUT_PHASES];
    real lengths [2];
    int number;
    int exact;
    offsets = '{1.003, REG_PERIOD - 0.003, REG_PERIOD + 0.003, REG_PERIOD + 1.303, 1.5 * REG_PERIOD + 0.003,
                2.0 * REG_PERIOD - 0.003};
    lengths = '{reset_length, 26.5};
    out_mode = OUT_ALWAYS;
    number = 0;
    /*verilator unroll_disable*/
    foreach (lengths[l]) begin
      /*verilator unroll_disable*/
      for (int phase = 0; phase < CUT_PHASES; phase++) begin
        /*verilator unroll_disable*/
        for (int kind = 0; kind < CUT_KINDS; kind++) begin
          bit enabled;
          enabled = kind == CUT_DISABLE || (kind != CUT_ENABLE && (phase + l) % 2 == 1);
          cut_case(kind, enabled, offsets[phase], lengths[l], number);
          number++;
        end
      end
    end
    $display("castro_cce_tb: %0d register transfers cut by reg_rst_n, %0d writes of 1 taken up by the core",
             number, cut_taken_up_cases);

    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      enable_clear_case(i);

    number = 0;
    exact = 0;
    /*verilator unroll_disable*/
    for (int pulse = 0; pulse < 2; pulse++) begin
      /*verilator unroll_disable*/
      for (int offer = 6; offer <= 14; offer++) begin
        /*verilator unroll_disable*/
        for (int delay = 0; delay < 5; delay++) begin
          bit hit;
          idle_edge_case(offer, delay, pulse, number, hit);
          exact += hit;
          number++;
        end
      end
    end
    if (exact == 0)
      fail("bench fault: no span was taken at the last edge with frag_ready high before the enable fell");
    $display("castro_cce_tb: %0d of %0d idle edge cases took the span at the last edge with frag_ready high", exact,
             number);

    number = 0;
    /*verilator unroll_disable*/
    foreach (lengths[l]) begin
      /*verilator unroll_disable*/
      for (int phase = 0; phase < CUT_PHASES; phase++) begin
        surface_cut_case(offsets[phase], lengths[l], number);
        number++;
      end
    end
    $display("castro_cce_tb: %0d SURF_BASE writes cut after CTRL was set", number);

    cut_taken_up_cases = 0;
    number = 0;
    cut_sweep(number);
    switch_grade(period_ns < 0.9 ? 0.943 : 0.870);
    cut_sweep(number);
    $display("castro_cce_tb: %0d transfers in the sweep at 870 and 943 ps, %0d writes of 1 taken up by the core", number,
             cut_taken_up_cases);
  endtask

  // CUT SWEEP
  // The pin falls from 0.5 to 8 ns after the rise of reg_ack, on either side of
  // the host's capture 5 ns after it and of the bound of seven clk periods at
  // 870 and 943 ps (6.09 and 6.60 ns).
  task automatic cut_sweep(inout int number);
    real after_ack [CUT_SWEEP];
    real lengths [2];
    after_ack = '{0.5, 3.9, 4.97, 5.03, 6.0, 6.2, 6.5, 6.7, 8.0};
    lengths = '{reset_length, 26.5};
    /*verilator unroll_disable*/
    foreach (lengths[l]) begin
      /*verilator unroll_disable*/
      foreach (after_ack[p]) begin
        cut_case(CUT_ENABLE, 0, REG_PERIOD + after_ack[p], lengths[l], 1000 + number);
        number++;
        cut_case(p % 2 == 0 ? CUT_BASE : CUT_PITCH, (p + l) % 2 == 1, REG_PERIOD + after_ack[p], lengths[l],
                 1000 + number);
        number++;
        surface_cut_case(REG_PERIOD + after_ack[p], lengths[l], 1000 + number);
        number++;
      end
    end
  endtask

  // The clock changes grade while both resets are low, with the block idle.
  task automatic switch_grade(input real grade_ns);
    to_mid_cycle();
    clear_of_clk();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    register_reset_event();
    period_ns = grade_ns;
    clk_high = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low = period_ns - clk_high;
    reset_length = RESET_NS > 16.0 * period_ns ? RESET_NS : 16.0 * period_ns;
    #(2.0 * reset_length);
    clear_of_clk();
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
    last_progress_cycle = cycle;
    reg_clocks(4);
    $display("castro_cce_tb: clk %0.3f ns from %0.3f ns", period_ns, $realtime);
  endtask

  // BOTH RESETS
  task automatic both_resets(input span_t restart[$]);
    logic [31:0] value;
    clear_of_clk();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    ports_judged = 1;
    randomizing = 0;
    reg_req = 1'b0;
    register_reset_event();
    ready_low_watch = 1;
    frag_restart(restart);
    out_mode = OUT_RANDOM;
    #(reset_length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_rise_time = $realtime;
    traffic_judged = 1;
    reg_judged = 1;
    last_progress_cycle = cycle;

    reg_access(1'b0, CTRL, 32'h0, value, 1);
    if (reg_aborted || value !== 32'h0)
      fail($sformatf("first read after both resets: CTRL %08h", value));
    if (reg_ack_time - reg_rise_time > 5.0 * REG_PERIOD + 0.01)
      fail("first access after both resets acknowledged later than 5 reg_clk cycles");
    expect_register(SURF_BASE, 32'h0, "SURF_BASE after both resets");
    expect_register(SURF_PITCH, 32'h0, "SURF_PITCH after both resets");
    check_counters_quiet("after both resets");
    check_flags("after both resets");
    wait_idle("after both resets");
    if (spans_since_reset != 0)
      fail("a span was taken before CTRL.enable was set");
  endtask

  task automatic test_both_resets();
    span_t list [$];
    span_t restart [$];
    logic [31:0] value;

    // Random start: no reset until random inputs have run for a while
    ports_judged = 0;
    randomizing = 1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(20.0 + $itor(rng_main.below(6000)) / 100.0);
    new_blocks(restart, 4, 0);
    both_resets(restart);
    configure(32'h0300_0000, 32'd8192);
    wait_drained();

    // Both resets in every half cycle of a register transfer
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 11; phase++) begin
      out_percent = 30 + rng_main.below(71);
      new_blocks(list, 12, 1 + 2 * phase);
      send(list);
      wait (spans_since_reset >= 40);
      new_blocks(restart, 4, 2 + 2 * phase);
      fork
        if (phase % 2 == 0)
          reg_access(1'b1, SURF_BASE, rng_main.next(), value);
        else
          reg_access(1'b0, SPAN_COUNT, 32'h0, value);
        begin
          host_step();
          #($itor(phase) * REG_PERIOD / 2.0 + 0.7);
          both_resets(restart);
        end
      join
      configure(rng_main.next() & 32'hfff0_0000, 32'd8192);
      wait_drained();
    end

    // A scan shift in mid-traffic leaves any state, and both resets start the block again
    new_blocks(list, 12, 22);
    send(list);
    wait (spans_since_reset >= 40);
    traffic_judged = 0;
    reg_judged = 0;
    core_reset_event();
    @(negedge clk);
    scan_en = 1'b1;
    repeat (200) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'(rng_main.next());
    end
    scan_en = 1'b0;
    scan_in = '0;
    to_mid_cycle();
    new_blocks(restart, 4, 23);
    both_resets(restart);
    configure(32'h0500_0000, 32'd8192);
    wait_drained();
  endtask

  // MAP RULES
  task automatic test_map_rules();
    span_t list [$];
    span_t item;
    int special;
    int first;
    int pool;
    int other;
    configure(32'h0a00_0000, 32'd8192);
    special = normal_blocks;

    // Rate code 7, and STATUS write-one-to-clear
    list.delete();
    add_block(list, block_at(0, 0), special + 1);
    send(list);
    wait_drained();
    if (expect_flags != RESERVED_RATE)
      fatal("case file: the second special block must carry code 7 alone");
    check_flags("rate code 7");
    clear_flags(32'h0);
    check_flags("STATUS written with 0");
    clear_flags(~RESERVED_RATE);
    check_flags("STATUS written with every other bit");
    clear_flags(RESERVED_RATE);
    check_flags("STATUS.reserved_rate cleared");

    // Mixed coarse codes in one area
    if (!pool_info[special][51] || pool_info[special][49:48] != 2'd3 || pool_info[special][50])
      fatal("case file: the first special block must be the mixed coarse case at entry 3");
    list.delete();
    add_block(list, block_at(0, 1), special);
    shuffle(list, 0, 8);
    send(list);
    wait_drained();
    check_flags("mixed coarse codes");
    clear_flags(FLAGS);
    check_flags("flags cleared");

    // Every other special block
    for (int i = 2; i < POOL_BLOCKS - special; i++) begin
      list.delete();
      add_block(list, block_at(1, i), special + i);
      shuffle(list, 0, 8);
      send(list);
      wait_drained();
      check_flags($sformatf("special block %0d", i));
      clear_flags(FLAGS);
    end
    check_flags("flags cleared");

    // Repeats: back to back, as the second span of a new block, and later
    list.delete();
    pool = random_normal();
    for (int span = 0; span < 8; span++) begin
      list.push_back(make_span(block_at(2, 0), span, pool));
      if (span == 3) begin
        item = make_span(block_at(2, 0), span, pool);
        item.data = rng_main.wide();
        list.push_back(item);
      end
    end
    pool = random_normal();
    first = rng_main.below(8);
    list.push_back(make_span(block_at(2, 1), first, pool));
    item = make_span(block_at(2, 1), first, pool);
    item.data = rng_main.wide();
    list.push_back(item);
    for (int span = 0; span < 8; span++)
      if (span != first)
        list.push_back(make_span(block_at(2, 1), span, pool));
    pool = random_normal();
    other = random_normal();
    for (int span = 0; span < 8; span++) begin
      list.push_back(make_span(block_at(2, 2), span, pool));
      list.push_back(make_span(block_at(2, 3), span, other));
      if (span == 6) begin
        item = make_span(block_at(2, 2), 5, pool);
        item.data = rng_main.wide();
        list.push_back(item);
      end
    end
    send(list);
    wait_drained();
    check_flags("repeated spans");
    clear_flags(FLAGS);

    // A span right after its block's eighth opens a new block of the same address
    list.delete();
    pool = random_normal();
    do
      other = random_normal();
    while (pool_beat[other*4] == pool_beat[pool*4]);
    add_block(list, block_at(2, 4), pool);
    shuffle(list, 0, 8);
    add_block(list, block_at(2, 4), other);
    send(list);
    wait_drained();
    check_flags("a block address sent twice");

    // A 65th open block
    list.delete();
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++)
      list.push_back(make_span(block_at(4 + b / 8, b % 8), rng_main.below(8), random_normal()));
    first = spans_total;
    send(list);
    wait (spans_total > first);
    ready_high_watch = 1;
    wait_sent();
    list.delete();
    pool = random_normal();
    list.push_back(make_span(block_at(12, 0), 0, pool));
    send(list);
    wait_sent();
    clocks(4);
    ready_high_watch = 0;
    list.delete();
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) begin
      Block block;
      block = open_blocks[block_at(4 + b / 8, b % 8)];
      for (int span = 0; span < 8; span++)
        if (!block.mask[span])
          list.push_back(make_span(block.addr, span, block.pool));
    end
    shuffle(list, 0, list.size());
    add_block(list, block_at(12, 0), pool);
    send(list);
    wait_drained();
    check_flags("65th open block");
    clear_flags(FLAGS);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    span_t list [$];
    bit used [logic [23:0]];
    int groups [7];
    int percents [4];
    groups = '{1, 2, 4, 8, 16, 32, 64};
    percents = '{100, 90, 60, 30};
    configure(rng_main.next(), 32'h0008_0000);

    for (int round = 0; round < 12; round++) begin
      int group;
      int blocks;
      group = groups[rng_main.below(7)];
      blocks = 16 + rng_main.below(81);
      out_mode = OUT_RANDOM;
      out_percent = percents[rng_main.below(4)];
      frag_gap_percent = round % 3 == 0 ? 0 : 10 * rng_main.below(5);
      list.delete();
      for (int start = 0; start < blocks; start += group) begin
        int count;
        int first_span;
        count = (blocks - start < group) ? blocks - start : group;
        first_span = list.size();
        for (int b = 0; b < count; b++) begin
          logic [23:0] addr;
          do
            addr = 24'(rng_main.next());
          while (used.exists(addr));
          used[addr] = 1;
          add_block(list, addr, random_normal());
        end
        shuffle(list, first_span, 8 * count);
      end
      send(list);
      reg_clocks(10);
      check_counters_in_traffic();
      if (round % 4 == 3) begin
        reg_write32(CTRL, 32'h0);
        clocks(100 + rng_main.below(300));
        reg_write32(CTRL, 32'h1);
      end
      wait_sent();
    end
    frag_gap_percent = 0;
    wait_drained();
  endtask

  // BANK CHOICE AS AN INGEST HOLD ENDS
  // Every slot is busy with open blocks when X and Y complete just ahead of
  // span M of a new block, so M misses in I2 and ingest holds until X's slot is
  // released. Ingest then writes M, with F in I1 and G in I0. A third block
  // completed ahead of M would stop frag_ready before M, and no hold follows.
  // Each setup runs twice, with F in the other bank than M and then in M's
  // bank. Ingest writes M next throughout the hold, so the scheduler must read
  // alike in both runs, and STALL_COUNT must rise alike over the hold. A
  // scheduler that avoids F's bank reads in another order in the first run.
  task automatic hold_end_round(input span_t opening[$], input span_t last[$], input span_t rest[$], input int round,
                                output int stalls);
    logic [31:0] stalls_before;
    logic [31:0] value;
    int longest;
    send(opening);
    wait_sent();
    clocks(40);
    settle();
    reg_read32(STALL_COUNT, stalls_before);

    send(last);
    wait_sent();
    longest = 0;
    repeat (100) begin
      @(posedge clk);
      if (ready_low_streak > longest)
        longest = ready_low_streak;
    end
    settle();
    reg_read32(STALL_COUNT, value);
    stalls = int'(value - stalls_before);
    if (longest < 8)
      fail($sformatf("bench fault: hold end round %0d held frag_ready low for %0d cycles at most, no ingest hold",
                     round, longest));
    send(rest);
    wait_drained();
  endtask

  task automatic test_hold_end();
    int differ = 0;
    int total = 0;
    /*verilator unroll_disable*/
    for (int pair = 0; pair < 8; pair++) begin
      int pool [65];
      int order [64];
      int first [64];
      int m;
      int g;
      int stalls [2];
      foreach (pool[b])
        pool[b] = random_normal();
      foreach (order[b])
        order[b] = b;
      for (int i = 63; i > 0; i--) begin
        int j;
        int item;
        j = rng_main.below(i + 1);
        item = order[i];
        order[i] = order[j];
        order[j] = item;
      end
      foreach (first[b])
        first[b] = rng_main.below(8);
      m = pair % 2;
      g = 4 + rng_main.below(4);

      // 62 blocks with one span, X and Y with all but one
      /*verilator unroll_disable*/
      for (int run = 0; run < 2; run++) begin
        span_t opening [$];
        span_t last [$];
        span_t rest [$];
        int row;
        int f;
        row = 200 + 4 * pair + 2 * run;
        /*verilator unroll_disable*/
        foreach (order[i]) begin
          int b;
          b = order[i];
          for (int span = 0; span < 8; span++)
            if (b < 62 ? span == first[b] : span != first[b])
              opening.push_back(make_span(block_at(row, b), span, pool[b]));
            else if (b < 62)
              rest.push_back(make_span(block_at(row, b), span, pool[b]));
        end
        for (int b = 62; b < 64; b++)
          last.push_back(make_span(block_at(row, b), first[b], pool[b]));

        // M in bank m, F in the other bank and then in the same, then G
        f = run == 0 ? (m == 0 ? 1 : 3) : (m == 0 ? 3 : 2);
        last.push_back(make_span(block_at(row + 1, 0), m, pool[64]));
        last.push_back(make_span(block_at(row + 1, 0), f, pool[64]));
        last.push_back(make_span(block_at(row + 1, 0), g, pool[64]));
        for (int span = 0; span < 8; span++)
          if (span != m && span != f && span != g)
            rest.push_back(make_span(block_at(row + 1, 0), span, pool[64]));
        hold_end_round(opening, last, rest, 2 * pair + run, stalls[run]);
      end
      $display("castro_cce_tb: hold end pair %0d (M span %0d): %0d conflict stalls with F in the other bank, %0d with F in M's bank",
               pair, m, stalls[0], stalls[1]);
      total += stalls[0];
      if (stalls[0] != stalls[1]) begin
        differ++;
        fail($sformatf("hold end pair %0d (M span %0d): STALL_COUNT rose by %0d with F in the other bank and by %0d with F in M's bank",
                       pair, m, stalls[0], stalls[1]), "hold end stall");
      end
    end
    $display("castro_cce_tb: %0d of 8 hold end pairs differ, %0d conflict stalls with F in the other bank", differ, total);
  endtask

  // BANK STEERING
  // The throughput model gives the load, each span's accept cycle counted from the first
  // accept, and the stall count. Blocks are read while ingest writes bank 1, so their later
  // spans go out at skips and conflicts, and a read too many or too few moves the accepts.
  localparam int STEERING_MAX = 1024;

  task automatic test_steering();
    logic [63:0] steering [STEERING_MAX + 1];
    span_t list [$];
    int count;
    int stalls;
    int expected [$];
    int late;
    int early;
    logic [31:0] value;

    $readmemh("tests/cases/steering.hex", steering);
    if ($isunknown(steering[0]) || steering[0][63:32] == 0 || steering[0][63:32] > STEERING_MAX)
      fatal("tests/cases/steering.hex is missing or has no load; run tests/gen_cases.py");
    count = int'(steering[0][63:32]);
    stalls = int'(steering[0][31:0]);
    for (int i = 1; i <= count; i++) begin
      logic [63:0] entry;
      entry = steering[i];
      if ($isunknown(entry) || entry[31:24] >= 8'(normal_blocks) || entry[39:32] > 8'd7
          || (i == 1 && entry[23:0] != 0) || (i > 1 && int'(entry[23:0]) <= expected[i-2]))
        fatal($sformatf("tests/cases/steering.hex: entry %0d is malformed", i));
      list.push_back(make_span(entry[63:40], int'(entry[39:32]), int'(entry[31:24])));
      expected.push_back(int'(entry[23:0]));
    end

    configure(32'h0d00_0000, 32'd8192);
    measuring = 1;
    send(list);
    wait_sent();
    measuring = 0;
    wait_drained();

    late = 0;
    early = 0;
    foreach (expected[i]) begin
      int offset;
      offset = int'(accept_cycles[i] - accept_cycles[0]);
      if (offset > expected[i])
        late++;
      if (offset < expected[i])
        early++;
      if (offset != expected[i])
        fail($sformatf("span %0d of the steering load (block %06h span %0d) taken %0d cycles after the first, the model gives %0d",
                       i, list[i].addr, list[i].span, offset, expected[i]), "steering accept");
    end
    $display("FIGURE steering_last_accept %0d", accept_cycles[count - 1] - accept_cycles[0]);
    if (late + early != 0)
      $display("castro_cce_tb: %0d spans taken later and %0d earlier than the model", late, early);

    settle();
    reg_read32(STALL_COUNT, value);
    $display("FIGURE steering_stalls %0d", value);
    if (value != 32'(stalls))
      fail($sformatf("STALL_COUNT %0d after the steering load, the model gives %0d", value, stalls));
  endtask

  // MAIN
  initial begin
    rng_main = new(seed);
    rng_frag = new(seed + 1);
    rng_out = new(seed + 2);
    rng_reg = new(seed + 3);
    $display("castro_cce_tb: test %s, seed %0d, clk %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);
    load_cases();
    if (test_name != "both_resets")
      start_reset();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "stress16": test_stress16();
      "backpressure": test_backpressure();
      "open64": test_open64();
      "conflicts": begin
        test_steering();
        disable_and_wait_idle("after the steering load");
        test_conflicts();
        test_hold_end();
      end
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_reset_cut": begin
        test_reg_reset();
        disable_and_wait_idle("after the register reset run");
        test_reg_cut();
      end
      "both_resets": test_both_resets();
      "map_rules": test_map_rules();
      "random": test_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

  task automatic finish_run();
    wait_drained();
    if (open_blocks.num() != 0)
      fail($sformatf("%0d blocks still open at the end of the stream", open_blocks.num()));
    check_flags("end of run");
    check_counters_quiet("end of run");
    if (reg_ctrl[0])
      disable_and_wait_idle("end of run");
    $display("FIGURE cycles %0d", cycle);
    $display("castro_cce_tb: %0d spans (%0d dropped), %0d blocks out, %0d lost to core resets, %0d errors",
             spans_total, spans_dropped, blocks_out, blocks_lost, errors);
    if (blocks_out + complete_lost != blocks_completed)
      fail($sformatf("%0d blocks completed but %0d came out and %0d were lost", blocks_completed, blocks_out,
                     complete_lost));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // WATCHDOG
  real time_limit_ns = 300000.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > time_limit_ns)
        fatal($sformatf("run exceeded %0.0f ns", time_limit_ns));
    end
  end

endmodule
