--- a/tb/castro_cce_tb.sv
+++ b/tb/castro_cce_tb.sv
@@ -1558,6 +1558,494 @@
     wait_drained();
   endtask
 
+  // REGISTER TRANSFERS CUT BY THE REGISTER RESET
+  localparam int CUT_ENABLE = 0;            // CTRL write of 1 with the enable low
+  localparam int CUT_DISABLE = 1;           // CTRL write of 0 with the enable high
+  localparam int CUT_BASE = 2;
+  localparam int CUT_PITCH = 3;
+  localparam int CUT_READ = 4;
+  localparam int CUT_KINDS = 5;
+  localparam int CUT_PHASES = 7;
+  localparam int CUT_COMPLETE_FROM = 5;     // phases from here fall after the host saw reg_ack
+  localparam int CUT_LATE_EDGES = 4;        // clk edge 3 after the pin, 4 if late
+
+  // Watch stages: 1 from the cut until software sets the enable again, 2 over
+  // a write that sets it, 3 over a write that clears it with one span offered.
+  string cut_name;
+  int cut_stage = 0;
+  int cut_edge = 0;
+  int cut_ack_edge = 0;
+  int cut_pin_edge = -1000;
+  int cut_high_allowed = 0;
+  int cut_high_in_reset;
+  int cut_spans_in_reset;
+  int cut_high_after;
+  int cut_spans_after;
+  int cut_high_taken_up;
+  int cut_spans_taken_up;
+  int cut_taken_up_cases = 0;
+  int cut_rise_at;
+  int cut_last_high_at;
+  int cut_span_taken_at;
+  real cut_first_high;
+  logic [31:0] cut_data;
+
+  always @(posedge reg_ack)
+    cut_ack_edge = cut_edge;
+
+  always @(negedge reg_rst_n)
+    cut_pin_edge = cut_edge;
+
+  always @(posedge clk) begin
+    cut_edge++;
+    if (cut_stage != 0 && rst_n && frag_ready !== 1'b0) begin
+      if (cut_stage == 2) begin
+        if (cut_rise_at == 0)
+          cut_rise_at = cut_edge;
+      end else if (cut_stage == 3) begin
+        cut_last_high_at = cut_edge;
+        if (frag_valid)
+          cut_span_taken_at = cut_edge;
+      end else if (cut_edge - cut_pin_edge <= cut_high_allowed) begin
+        cut_high_taken_up++;
+        cut_spans_taken_up += frag_valid;
+      end else begin
+        if (cut_high_in_reset + cut_high_after == 0)
+          cut_first_high = $realtime;
+        if (!reg_rst_n) begin
+          cut_high_in_reset++;
+          cut_spans_in_reset += frag_valid;
+        end else begin
+          cut_high_after++;
+          cut_spans_after += frag_valid;
+        end
+      end
+    end
+  end
+
+  function automatic string cut_kind_name(int kind);
+    case (kind)
+      CUT_ENABLE: return "CTRL write of 1";
+      CUT_DISABLE: return "CTRL write of 0";
+      CUT_BASE: return "SURF_BASE write";
+      CUT_PITCH: return "SURF_PITCH write";
+      default: return "SURF_BASE read";
+    endcase
+  endfunction
+
+  // The core takes up a set enable at the seventh clk edge after the rise of
+  // reg_ack, so frag_ready is sampled low at edges 1 to 8 and high at edge 10.
+  task automatic enable_checked(input string when);
+    int rise;
+    cut_rise_at = 0;
+    cut_stage = 2;
+    reg_write32(CTRL, 32'h1);
+    while (cut_edge - cut_ack_edge < 10)
+      @(negedge clk);
+    cut_stage = 0;
+    rise = cut_rise_at - cut_ack_edge;
+    if (cut_rise_at != 0 && rise <= 8)
+      fail($sformatf("%s: frag_ready high at clk edge %0d after the rise of reg_ack of the CTRL write, before edge 9",
+                     when, rise), "enable rise timing");
+    if (cut_rise_at == 0)
+      fail($sformatf("%s: frag_ready still low at clk edge 10 after the rise of reg_ack of the CTRL write", when),
+           "enable rise timing");
+  endtask
+
+  // The host raises reg_req half a reg_clk cycle ahead of edge n, and the pin
+  // falls at an offset from edge n. A host that has seen reg_ack at edge n+1.5
+  // drops reg_req there. Otherwise it keeps the transfer until the register
+  // side has seen the reset, and drops it before the reset ends, so that it is
+  // not served again.
+  task automatic cut_transfer(input int kind, input real offset, input real length, input bit now = 0);
+    logic [7:0] addr;
+    bit write;
+    real edge_n;
+    addr = kind == CUT_ENABLE || kind == CUT_DISABLE ? CTRL : kind == CUT_PITCH ? SURF_PITCH : SURF_BASE;
+    write = kind != CUT_READ;
+    cut_data = kind == CUT_ENABLE ? 32'h1 : kind == CUT_DISABLE ? 32'h0 : rng_main.next();
+    if (!now)
+      @(negedge reg_clk);
+    edge_n = $realtime + REG_PERIOD / 2.0;
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = cut_data;
+    reg_req = 1'b1;
+    host_reading = !write;
+
+    if (offset > 1.5 * REG_PERIOD) begin
+      repeat (2) @(negedge reg_clk);
+      if (reg_ack !== 1'b1)
+        fail($sformatf("%s: reg_ack %b at the host's sample, edge n+1.5", cut_name, reg_ack));
+      if (!write && reg_rdata !== reg_surf_base)
+        fail($sformatf("%s: reg_rdata %08h at the host's sample, SURF_BASE holds %08h", cut_name, reg_rdata,
+                       reg_surf_base));
+      reg_req = 1'b0;
+      reg_write = rng_reg.next() & 1;
+      reg_addr = 8'(rng_reg.next());
+      reg_wdata = rng_reg.next();
+    end
+    #(edge_n + offset - $realtime);
+
+    if (reg_ack !== (offset > REG_PERIOD))
+      fail($sformatf("%s: reg_ack %b just before reg_rst_n fell", cut_name, reg_ack));
+    if (offset > REG_PERIOD && !write && reg_rdata !== reg_surf_base)
+      fail($sformatf("%s: reg_rdata %08h, SURF_BASE holds %08h", cut_name, reg_rdata, reg_surf_base));
+    reg_rst_n = 1'b0;
+    register_reset_event();
+    fork
+      #(length);
+      if (offset < 1.5 * REG_PERIOD) begin
+        repeat (3) @(posedge reg_clk);
+        @(negedge reg_clk);
+        reg_req = 1'b0;
+        reg_write = rng_reg.next() & 1;
+        reg_addr = 8'(rng_reg.next());
+        reg_wdata = rng_reg.next();
+      end
+    join
+    reg_rst_n = 1'b1;
+    reg_rise_time = $realtime;
+  endtask
+
+  task automatic cut_case(input int kind, input bit enabled, input int phase, input real offset, input real length,
+                          input int number);
+    span_t list [$];
+    span_t waiting [$];
+    logic [31:0] value;
+    real quiet_from;
+    real idle_due;
+    int waited;
+    string state;
+    string seen;
+    bit complete;
+    complete = phase >= CUT_COMPLETE_FROM;
+    state = enabled ? "while enabled" : "with the enable low";
+    seen = complete ? ", after the host saw reg_ack" : "";
+    cut_name = $sformatf("cut %0d (%s %s, reg_rst_n falls %0.3f ns after edge n, low %0.1f ns%s)", number,
+                         cut_kind_name(kind), state, offset, length, seen);
+    cut_high_in_reset = 0;
+    cut_spans_in_reset = 0;
+    cut_high_after = 0;
+    cut_spans_after = 0;
+    cut_high_taken_up = 0;
+    cut_spans_taken_up = 0;
+
+    // A write of 1 that the host saw acknowledged may reach the core, unless
+    // the pin fell less than four clk periods after the rise of reg_ack.
+    cut_high_allowed = kind == CUT_ENABLE && complete && offset - REG_PERIOD >= 4.0 * period_ns ? CUT_LATE_EDGES : 0;
+
+    // The case's own watch judges frag_ready until software sets the enable.
+    ready_low_from = 1.0e12;
+
+    // Complete blocks held on the stream, or a span held on the fragment input
+    if (enabled) begin
+      out_mode = OUT_HOLD;
+      reg_write32(SURF_BASE, rng_main.next());
+      reg_write32(SURF_PITCH, rng_main.next());
+      enable_checked(cut_name);
+      for (int b = 0; b < 3; b++)
+        add_block(list, block_at(number, b), random_normal());
+      shuffle(list, 0, list.size());
+      send(list);
+      wait_sent();
+      clocks(30);
+      if (frag_ready !== 1'b1)
+        fail($sformatf("%s: frag_ready low before the cut with the enable set", cut_name));
+    end else begin
+      reg_write32(SURF_BASE, rng_main.next());
+      reg_write32(SURF_PITCH, rng_main.next());
+      add_block(waiting, block_at(number, 4), random_normal());
+      if (cut_high_allowed != 0) begin
+        core_base = reg_surf_base;
+        core_pitch = reg_surf_pitch;
+      end
+      cut_stage = 1;
+      send(waiting);
+      clocks(4);
+      if (frag_valid !== 1'b1)
+        fatal("bench fault: no span offered ahead of the cut");
+    end
+
+    // The cut, and frag_ready within the reset's bound, with late synchronizers
+    fork
+      cut_transfer(kind, offset, length);
+      if (enabled) begin
+        @(negedge reg_rst_n);
+        repeat (3) @(posedge reg_clk);
+        repeat (5) @(posedge clk);
+        if (frag_ready !== 1'b0)
+          fail($sformatf("%s: frag_ready high at the fifth clk edge after reg_clk edge 3 of the reset", cut_name));
+        @(negedge clk);
+        cut_stage = 1;
+        add_block(waiting, block_at(number, 4), random_normal());
+        send(waiting);
+      end
+    join
+    if (cut_high_in_reset != 0)
+      fail($sformatf("%s: frag_ready high in %0d clk cycles while reg_rst_n was low, first at %0.3f ns, %0d spans taken",
+                     cut_name, cut_high_in_reset, cut_first_high, cut_spans_in_reset));
+    if (cut_high_taken_up != 0)
+      cut_taken_up_cases++;
+
+    // Registers at 0, blocks drained to the surface taken before the cut, and
+    // idle unless the core took up a write of 1 and opened the waiting block
+    quiet_from = reg_rise_time;
+    if (enabled) begin
+      expect_register(CTRL, 32'h0, $sformatf("%s: CTRL", cut_name));
+      expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
+      expect_register(SURF_PITCH, 32'h0, $sformatf("%s: SURF_PITCH", cut_name));
+      reg_read32(STATUS, value);
+      if (value[0])
+        fail($sformatf("%s: STATUS.idle set while complete blocks wait on the stream", cut_name));
+      out_mode = OUT_ALWAYS;
+      waited = 0;
+      while (pending.size() != 0 || out_block != null) begin
+        @(posedge clk);
+        if (++waited > 2000)
+          fatal($sformatf("%s: complete blocks did not drain after the reset", cut_name));
+      end
+      quiet_from = $realtime;
+    end
+    idle_due = quiet_from + 8.0 * REG_PERIOD + 2.0 * period_ns;
+    if ($realtime < idle_due)
+      #(idle_due - $realtime);
+    reg_read32(STATUS, value);
+    if (open_blocks.num() != 0) begin
+      if (value !== 32'h0)
+        fail($sformatf("%s: STATUS %08h with the block that the core opened waiting, expected 0", cut_name, value));
+    end else if (value !== IDLE) begin
+      fail($sformatf("%s: STATUS %08h %0.1f ns after the reset ended and the stream drained, expected idle alone",
+                     cut_name, value, reg_ack_time - quiet_from));
+    end
+    if (!enabled) begin
+      expect_register(CTRL, 32'h0, $sformatf("%s: CTRL", cut_name));
+      expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
+      expect_register(SURF_PITCH, 32'h0, $sformatf("%s: SURF_PITCH", cut_name));
+    end
+
+    // Spans and frag_ready after the reset
+    cut_stage = 0;
+    cut_high_allowed = 0;
+    if (cut_high_after != 0)
+      fail($sformatf("%s: frag_ready high in %0d clk cycles after the reset with CTRL.enable 0, %0d spans taken",
+                     cut_name, cut_high_after, cut_spans_after));
+
+    // The next surface, at the addresses written after the reset
+    reg_write32(SURF_BASE, rng_main.next());
+    reg_write32(SURF_PITCH, rng_main.next());
+    enable_checked(cut_name);
+    wait_drained();
+    disable_and_wait_idle(cut_name);
+  endtask
+
+  // CTRL written 1 and then 0 at the earliest next transfer, with one block's
+  // spans held on the fragment input. The core may take up the enable, but it
+  // takes all eight spans or none.
+  task automatic enable_clear_case(input int number);
+    span_t list [$];
+    logic [31:0] unused;
+    int taken;
+    string name;
+    name = $sformatf("enable pulse %0d (CTRL 1 then 0 at the earliest next transfer)", number);
+    out_mode = OUT_ALWAYS;
+    reg_write32(SURF_BASE, rng_main.next());
+    reg_write32(SURF_PITCH, rng_main.next());
+    add_block(list, block_at(number, 5), random_normal());
+    send(list);
+    clocks(4);
+    if (frag_valid !== 1'b1)
+      fatal("bench fault: no span offered ahead of the enable pulse");
+    taken = spans_total;
+    reg_write32(CTRL, 32'h1);
+    reg_access(1'b1, CTRL, 32'h0, unused, 1);
+    if (reg_aborted)
+      fail($sformatf("%s: write of 0 cut by a reset", name));
+    settle();
+    taken = spans_total - taken;
+    if (taken != 0 && taken != 8)
+      fail($sformatf("%s: %0d of the block's 8 spans taken, so the block stays open", name, taken));
+    if (taken != 0)
+      wait_drained();
+    wait_idle(name);
+    if (open_blocks.num() != 0)
+      fail($sformatf("%s: %0d blocks open once STATUS.idle was set", name, open_blocks.num()));
+    check_counters_quiet(name);
+    if (frag_busy || frag_queue.size() != 0) begin
+      enable_checked(name);
+      wait_drained();
+      disable_and_wait_idle(name);
+    end
+  endtask
+
+  // One span offered around the edge where a CTRL write of 0 stops
+  // frag_ready, read by back-to-back STATUS reads that start 0 to 2 reg_clk
+  // cycles after the write, so that every reg_clk edge from n+4 on is read.
+  // With pulse set, the write of 0 follows a write of 1 at the earliest next
+  // transfer, so that its request to the core may find the echo still out.
+  task automatic idle_edge_case(input int offer, input int delay, input bit pulse, input int number,
+                                output bit exact);
+    span_t list [$];
+    span_t first [$];
+    logic [31:0] value;
+    logic [31:0] unused;
+    string name;
+    name = $sformatf("idle edge %0d (span offered %0d clk edges after the CTRL write of 0 starts%s, reads %0d cycles later)",
+                     number, offer, pulse ? string'(", right after a write of 1") : string'(""), delay);
+    out_mode = OUT_ALWAYS;
+    reg_write32(SURF_BASE, rng_main.next());
+    reg_write32(SURF_PITCH, rng_main.next());
+    reg_write32(CTRL, 32'h1);
+    if (!pulse)
+      clocks(20);
+    add_block(list, block_at(number, 6), random_normal());
+    first.push_back(list.pop_front());
+    cut_last_high_at = 0;
+    cut_span_taken_at = 0;
+    cut_stage = 3;
+    fork
+      if (pulse)
+        reg_access(1'b1, CTRL, 32'h0, unused, 1);
+      else
+        reg_write32(CTRL, 32'h0);
+      begin
+        if (!pulse)
+          @(negedge reg_clk);
+        repeat (offer) @(posedge clk);
+        send(first);
+      end
+    join
+    reg_clocks(delay);
+    for (int r = 0; r < 12; r++) begin
+      reg_access(1'b0, STATUS, 32'h0, value, 1);
+      if (reg_aborted)
+        fail($sformatf("%s: read cut by a reset", name));
+      if (value[0] && open_blocks.num() != 0)
+        fail($sformatf("%s: STATUS.idle read 1 at %0.3f ns with the span's block open", name, reg_ack_time));
+    end
+    cut_stage = 0;
+    exact = cut_span_taken_at != 0 && cut_span_taken_at == cut_last_high_at;
+    send(list);
+    reg_write32(CTRL, 32'h1);
+    wait_drained();
+    disable_and_wait_idle(name);
+  endtask
+
+  // A SURF_BASE write cut at the earliest transfer after a CTRL write of 1,
+  // with blocks streaming. Complete blocks leave at the surface that the core
+  // took at the enable rise, and no beat uses the cut value.
+  bit surface_watch = 0;
+  logic [31:0] surface_pitches [3];
+  logic [23:0] surface_blocks [$];
+
+  always @(posedge clk)
+    if (surface_watch && rst_n && out_valid === 1'b1 && out_ready === 1'b1)
+      foreach (surface_blocks[b])
+        foreach (surface_pitches[p])
+          for (int k = 0; k < 4; k++)
+            if (out_addr === beat_address(cut_data, surface_pitches[p], surface_blocks[b][23:12],
+                                          surface_blocks[b][11:0], 2'(k)))
+              fail($sformatf("%s: out_addr %08h uses the cut SURF_BASE %08h", cut_name, out_addr, cut_data));
+
+  task automatic surface_cut_case(input int phase, input real offset, input real length, input int number);
+    span_t list [$];
+    string seen;
+    seen = phase >= CUT_COMPLETE_FROM ? ", after the host saw reg_ack" : "";
+    cut_name = $sformatf("surface cut %0d (SURF_BASE write after CTRL set, reg_rst_n falls %0.3f ns after edge n, low %0.1f ns%s)",
+                         number, offset, length, seen);
+    cut_high_in_reset = 0;
+    cut_spans_in_reset = 0;
+    cut_high_after = 0;
+    cut_spans_after = 0;
+    cut_high_taken_up = 0;
+    cut_high_allowed = CUT_LATE_EDGES;
+    out_mode = OUT_ALWAYS;
+    surface_blocks.delete();
+    reg_write32(SURF_BASE, rng_main.next());
+    reg_write32(SURF_PITCH, rng_main.next());
+    for (int b = 0; b < 3; b++) begin
+      add_block(list, block_at(number, 8 + b), random_normal());
+      surface_blocks.push_back(block_at(number, 8 + b));
+    end
+    send(list);
+    clocks(4);
+    surface_pitches[0] = reg_surf_pitch;
+    surface_pitches[1] = 32'h0;
+    surface_watch = 1;
+    reg_write32(CTRL, 32'h1);
+    fork
+      cut_transfer(CUT_BASE, offset, length, 1);
+      begin
+        @(negedge reg_rst_n);
+        cut_stage = 1;
+      end
+    join
+    surface_pitches[2] = rng_main.next();
+    if (cut_high_in_reset + cut_high_after != 0)
+      fail($sformatf("%s: frag_ready high in %0d clk cycles after clk edge 4 of the reset, %0d spans taken", cut_name,
+                     cut_high_in_reset + cut_high_after, cut_spans_in_reset + cut_spans_after));
+    expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
+    cut_stage = 0;
+    cut_high_allowed = 0;
+    if (cut_high_after != 0)
+      fail($sformatf("%s: frag_ready high in %0d clk cycles after the reset with CTRL.enable 0", cut_name,
+                     cut_high_after));
+    reg_write32(SURF_BASE, rng_main.next());
+    reg_write32(SURF_PITCH, surface_pitches[2]);
+    enable_checked(cut_name);
+    wait_drained();
+    disable_and_wait_idle(cut_name);
+    surface_watch = 0;
+  endtask
+
+  task automatic test_reg_cut();
+    real offsets [CUT_PHASES];
+    real lengths [2];
+    int number;
+    int exact;
+    offsets = '{1.003, REG_PERIOD - 0.003, REG_PERIOD + 0.003, REG_PERIOD + 1.303, 1.5 * REG_PERIOD - 0.003,
+                1.5 * REG_PERIOD + 0.003, 2.0 * REG_PERIOD - 0.003};
+    lengths = '{reset_length, 26.5};
+    out_mode = OUT_ALWAYS;
+    number = 0;
+    foreach (lengths[l])
+      for (int phase = 0; phase < CUT_PHASES; phase++)
+        for (int kind = 0; kind < CUT_KINDS; kind++) begin
+          bit enabled;
+          enabled = kind == CUT_DISABLE || (kind != CUT_ENABLE && (phase + l) % 2 == 1);
+          cut_case(kind, enabled, phase, offsets[phase], lengths[l], number);
+          number++;
+        end
+    $display("castro_cce_tb: %0d register transfers cut by reg_rst_n, %0d writes of 1 taken up by the core",
+             number, cut_taken_up_cases);
+
+    for (int i = 0; i < 4; i++)
+      enable_clear_case(i);
+
+    number = 0;
+    exact = 0;
+    for (int pulse = 0; pulse < 2; pulse++)
+      for (int offer = 6; offer <= 14; offer++)
+        for (int delay = 0; delay < 3; delay++) begin
+          bit hit;
+          idle_edge_case(offer, delay, pulse, number, hit);
+          exact += hit;
+          number++;
+        end
+    if (exact == 0)
+      fail("bench fault: no span was taken at the last edge with frag_ready high before the enable fell");
+    $display("castro_cce_tb: %0d of %0d idle edge cases took the span at the last edge with frag_ready high", exact,
+             number);
+
+    number = 0;
+    foreach (lengths[l])
+      for (int phase = 0; phase < CUT_PHASES; phase++) begin
+        surface_cut_case(phase, offsets[phase], lengths[l], number);
+        number++;
+      end
+    $display("castro_cce_tb: %0d SURF_BASE writes cut after CTRL was set", number);
+  endtask
+
   // BOTH RESETS
   task automatic both_resets(input span_t restart[$]);
     logic [31:0] value;
@@ -1919,6 +2407,11 @@
       "registers": test_registers();
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
+      "reg_reset_cut": begin
+        test_reg_reset();
+        disable_and_wait_idle("after the register reset run");
+        test_reg_cut();
+      end
       "both_resets": test_both_resets();
       "map_rules": test_map_rules();
       "random": test_random();
