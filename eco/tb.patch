diff -u a/tb/castro_cce_tb.sv b/tb/castro_cce_tb.sv
--- a/tb/castro_cce_tb.sv
+++ b/tb/castro_cce_tb.sv
@@ -1558,6 +1558,244 @@
     wait_drained();
   endtask
 
+  // REGISTER TRANSFERS CUT BY THE REGISTER RESET
+  localparam int CUT_ENABLE = 0;            // CTRL write of 1 with the enable low
+  localparam int CUT_DISABLE = 1;           // CTRL write of 0 with the enable high
+  localparam int CUT_BASE = 2;
+  localparam int CUT_PITCH = 3;
+  localparam int CUT_READ = 4;
+  localparam int CUT_KINDS = 5;
+  localparam int CUT_PHASES = 5;
+
+  // Watch stages: 1 from the cut until software sets the enable again, 2 from
+  // that write to the third clk edge after its reg_clk edge n+5.
+  string cut_name;
+  int cut_stage = 0;
+  int cut_high_in_reset;
+  int cut_spans_in_reset;
+  int cut_high_after;
+  int cut_spans_after;
+  int cut_early_high;
+  real cut_first_high;
+
+  always @(posedge clk)
+    if (cut_stage != 0 && rst_n && frag_ready !== 1'b0) begin
+      if (cut_stage == 2) begin
+        cut_early_high++;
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
+  // The enable reaches the core at reg_clk edge n+5, four edges after reg_ack
+  // rises, and frag_ready rises at the third or fourth clk edge after that.
+  task automatic enable_checked(input string when);
+    real pass_time;
+    cut_early_high = 0;
+    cut_stage = 2;
+    reg_write32(CTRL, 32'h1);
+    pass_time = reg_ack_time + 4.0 * REG_PERIOD;
+    while ($realtime <= pass_time)
+      @(posedge clk);
+    repeat (2) @(posedge clk);
+    @(negedge clk);
+    cut_stage = 0;
+    repeat (2) @(posedge clk);
+    if (cut_early_high != 0)
+      fail($sformatf("%s: frag_ready high in %0d clk cycles before the third clk edge after reg_clk edge n+5 of the CTRL write",
+                     when, cut_early_high), "enable rise timing");
+    if (frag_ready !== 1'b1)
+      fail($sformatf("%s: frag_ready still low at the fifth clk edge after reg_clk edge n+5 of the CTRL write", when),
+           "enable rise timing");
+  endtask
+
+  // The host raises reg_req half a reg_clk cycle ahead of edge n, and the pin
+  // falls at an offset from edge n. The host keeps the transfer until the
+  // register side has seen the reset, and drops it before the reset ends, so
+  // that it is not served again.
+  task automatic cut_transfer(input int kind, input real offset, input real length);
+    logic [7:0] addr;
+    bit write;
+    logic [31:0] data;
+    real edge_n;
+    addr = kind == CUT_ENABLE || kind == CUT_DISABLE ? CTRL : kind == CUT_PITCH ? SURF_PITCH : SURF_BASE;
+    write = kind != CUT_READ;
+    data = kind == CUT_ENABLE ? 32'h1 : kind == CUT_DISABLE ? 32'h0 : rng_main.next();
+    @(negedge reg_clk);
+    edge_n = $realtime + REG_PERIOD / 2.0;
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    host_reading = !write;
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
+      begin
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
+  task automatic cut_case(input int kind, input bit enabled, input real offset, input real length, input int number);
+    span_t list [$];
+    span_t waiting [$];
+    logic [31:0] value;
+    real quiet_from;
+    real idle_due;
+    int waited;
+    string state;
+    state = enabled ? "while enabled" : "with the enable low";
+    cut_name = $sformatf("cut %0d (%s %s, reg_rst_n falls %0.3f ns after edge n, low %0.1f ns)", number,
+                         cut_kind_name(kind), state, offset, length);
+    cut_high_in_reset = 0;
+    cut_spans_in_reset = 0;
+    cut_high_after = 0;
+    cut_spans_after = 0;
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
+
+    // Registers at 0, blocks drained to the surface taken before the cut, and idle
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
+    if (value !== IDLE)
+      fail($sformatf("%s: STATUS %08h %0.1f ns after the reset ended and the stream drained, expected idle alone",
+                     cut_name, value, reg_ack_time - quiet_from));
+    if (!enabled) begin
+      expect_register(CTRL, 32'h0, $sformatf("%s: CTRL", cut_name));
+      expect_register(SURF_BASE, 32'h0, $sformatf("%s: SURF_BASE", cut_name));
+      expect_register(SURF_PITCH, 32'h0, $sformatf("%s: SURF_PITCH", cut_name));
+    end
+
+    // Spans and frag_ready after the reset
+    cut_stage = 0;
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
+  task automatic test_reg_cut();
+    real offsets [CUT_PHASES];
+    real lengths [2];
+    int number;
+    offsets = '{1.003, REG_PERIOD - 0.003, REG_PERIOD + 0.003, REG_PERIOD + 1.303, 2.0 * REG_PERIOD - 0.003};
+    lengths = '{reset_length, 26.5};
+    out_mode = OUT_ALWAYS;
+    number = 0;
+    foreach (lengths[l])
+      for (int phase = 0; phase < CUT_PHASES; phase++)
+        for (int kind = 0; kind < CUT_KINDS; kind++) begin
+          bit enabled;
+          enabled = kind == CUT_DISABLE || (kind != CUT_ENABLE && (phase + l) % 2 == 1);
+          cut_case(kind, enabled, offsets[phase], lengths[l], number);
+          number++;
+        end
+    $display("castro_cce_tb: %0d register transfers cut by reg_rst_n", number);
+  endtask
+
   // BOTH RESETS
   task automatic both_resets(input span_t restart[$]);
     logic [31:0] value;
@@ -1919,6 +2157,11 @@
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
