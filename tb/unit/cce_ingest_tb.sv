`timescale 1ns/1ps
// Unit testbench of span ingest against a stream-level model of open blocks and slots.
module cce_ingest_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         enable = 1'b1;
  logic         frag_valid = 1'b0;
  logic         frag_ready;
  logic [255:0] frag_data = '0;
  logic [23:0]  frag_addr = '0;
  logic [2:0]   frag_span = '0;
  logic [5:0]   frag_rate = '0;
  logic         ing_wr_valid;
  logic         ing_wr_bank;
  logic         sch_rd_valid = 1'b0;
  logic         sch_rd_bank = 1'b0;
  logic         obuf_full = 1'b0;
  logic         pb_wr_en;
  logic         pb_wr_bank;
  logic [7:0]   pb_wr_addr;
  logic [255:0] pb_wr_data;
  logic         ing_next_valid;
  logic         ing_next_bank;
  logic         ev_valid;
  logic [5:0]   ev_slot;
  logic [2:0]   ev_span;
  logic [5:0]   ev_rate;
  logic         ev_first;
  logic         ev_last;
  logic [5:0]   tag_rd_slot = '0;
  logic [23:0]  tag_rd_addr;
  logic         slot_release = 1'b0;
  logic [5:0]   slot_release_id = '0;
  logic         span_accepted;
  logic         flag_repeat;
  logic         flag_overflow;
  logic         ingest_idle;

  always #0.5 clk = ~clk;

  cce_ingest dut (.*);

  // ERROR COUNT
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // STIMULUS RECORD
  // Every accepted span is queued and must come out as exactly one event,
  // repeat flag or overflow flag, in order.
  typedef struct packed {
    logic [23:0]  addr;
    logic [2:0]   span;
    logic [5:0]   rate;
    logic [255:0] data;
  } span_t;

  span_t accepted [$];
  span_t written [$];
  logic [7:0] written_addr [$];
  logic       written_bank [$];

  always @(posedge clk) begin
    if (rst_n && frag_valid && frag_ready) begin
      accepted.push_back({frag_addr, frag_span, frag_rate, frag_data});
    end
  end

  // MODEL OF OPEN BLOCKS AND SLOTS
  int         open_slot [logic [23:0]];
  logic [7:0] open_mask [logic [23:0]];
  logic [63:0] model_busy = '0;
  logic [23:0] slot_address [64];
  int         repeats_seen = 0;
  int         overflows_seen = 0;
  int         events_seen = 0;
  int         hold_cycles = 0;
  int         completed [$];          // slots waiting for release
  bit         release_enable = 1'b1;

  always @(posedge clk) begin
    span_t expect_span;
    if (rst_n && dut.hold_q) begin
      hold_cycles++;
    end
    if (rst_n && pb_wr_en) begin
      written.push_back({24'd0, 3'd0, 6'd0, pb_wr_data});
      written_addr.push_back(pb_wr_addr);
      written_bank.push_back(pb_wr_bank);
      if (dut.stall_q) begin
        fail("partial-buffer write in a stalled cycle");
      end
    end
    if (rst_n && ((ev_valid && !dut.stall_q) || flag_repeat || flag_overflow)) begin
      checks++;
      if (accepted.size() == 0) begin
        fail("event without an accepted span");
      end else begin
        expect_span = accepted.pop_front();
        if ((ev_valid && !dut.stall_q) + flag_repeat + flag_overflow != 1) begin
          fail("more than one outcome for one span");
        end
        if (flag_repeat) begin
          repeats_seen++;
          if (!open_mask.exists(expect_span.addr) || !open_mask[expect_span.addr][expect_span.span]) begin
            fail($sformatf("repeat flag for a new span %h/%0d", expect_span.addr, expect_span.span));
          end
        end else if (flag_overflow) begin
          overflows_seen++;
          if (open_slot.exists(expect_span.addr) || open_slot.num() != 64) begin
            fail($sformatf("overflow drop with %0d open blocks", open_slot.num()));
          end
        end else begin
          events_seen++;
          if (ev_span != expect_span.span || ev_rate != expect_span.rate) begin
            fail("event span or rate differs");
          end
          if (open_slot.exists(expect_span.addr)) begin
            if (ev_first || ev_slot != open_slot[expect_span.addr]) begin
              fail($sformatf("block %h moved from slot %0d to %0d", expect_span.addr,
                             open_slot[expect_span.addr], ev_slot));
            end
            if (open_mask[expect_span.addr][expect_span.span]) begin
              fail("repeated span was not dropped");
            end
          end else begin
            if (open_slot.num() == 64) begin
              fail("a 65th block was given a slot");
            end
            if (!ev_first) begin
              fail("first span of a block without ev_first");
            end
            if (model_busy[ev_slot]) begin
              fail($sformatf("slot %0d allocated while busy", ev_slot));
            end
            model_busy[ev_slot] = 1'b1;
            slot_address[ev_slot] = expect_span.addr;
            open_slot[expect_span.addr] = ev_slot;
            open_mask[expect_span.addr] = 8'd0;
          end
          open_mask[expect_span.addr][expect_span.span] = 1'b1;
          if (ev_last != (open_mask[expect_span.addr] == 8'hff)) begin
            fail("ev_last wrong");
          end
          if (written.size() == 0) begin
            fail("event without a partial-buffer write");
          end else begin
            if (written.pop_front().data != expect_span.data) begin
              fail("partial-buffer data differs");
            end
            if (written_addr.pop_front() != {ev_slot, expect_span.span[2:1]}) begin
              fail("partial-buffer address differs");
            end
            if (written_bank.pop_front() != (expect_span.span[1] ^ expect_span.span[0])) begin
              fail("partial-buffer bank differs");
            end
          end
          if (ev_last) begin
            completed.push_back(ev_slot);
            open_slot.delete(expect_span.addr);
            open_mask.delete(expect_span.addr);
          end
        end
      end
    end
  end

  // SCHEDULER MODEL
  bit spurious_releases = 1'b0;   // also release slots that are not busy, which must be ignored

  // Releases a complete slot after a random delay and checks its tag first.
  // Stimulus processes change inputs on the falling edge only, so that the
  // rising edge sees them settled in every simulator.
  initial begin
    int slot;
    forever begin
      @(negedge clk);
      slot = $urandom_range(63);
      if (spurious_releases && !dut.busy[slot] && ($urandom_range(20) == 0)) begin
        slot_release = 1'b1;
        slot_release_id = 6'(slot);
        @(negedge clk);
        slot_release = 1'b0;
      end else if (completed.size() != 0 && release_enable && ($urandom_range(3) == 0)) begin
        slot = completed.pop_front();
        repeat ($urandom_range(12, 1)) @(negedge clk);
        tag_rd_slot = 6'(slot);
        #0.1;
        if (tag_rd_addr != slot_address[slot]) begin
          fail($sformatf("tag of slot %0d reads %h", slot, tag_rd_addr));
        end
        slot_release = 1'b1;
        slot_release_id = 6'(slot);
        @(negedge clk);
        model_busy[slot] = 1'b0;
        slot_release = 1'b0;
      end
    end
  end


  // STALL CONDITIONS
  bit random_stalls = 1'b0;

  always @(negedge clk) begin
    if (random_stalls) begin
      sch_rd_valid = ($urandom_range(1) == 0);
      sch_rd_bank = 1'($urandom_range(1));
      obuf_full = ($urandom_range(40) == 0);
    end else begin
      sch_rd_valid = 1'b0;
      obuf_full = 1'b0;
    end
  end

  // CHECKS ON EVERY CYCLE
  always @(posedge clk) begin
    if (rst_n && frag_ready && (dut.stall_q || dut.hold_q)) begin
      fail("frag_ready high in a stalled or held cycle");
    end
  end

  // DRIVER
  int gap_percent = 20;

  // frag_ready is a flop, so its value at the falling edge decides the
  // transfer at the next rising edge.
  task automatic send(input logic [23:0] addr, input logic [2:0] span, input logic [5:0] rate);
    @(negedge clk);
    frag_valid = 1'b0;
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    frag_valid = 1'b1;
    frag_addr = addr;
    frag_span = span;
    frag_rate = rate;
    for (int i = 0; i < 8; i++) begin
      frag_data[32*i +: 32] = $urandom;
    end
    while (!frag_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic send_block(input logic [23:0] addr);
    for (int s = 0; s < 8; s++) begin
      send(addr, 3'(s), 6'($urandom));
    end
  endtask

  task automatic drain(input string name);
    int timeout;
    @(negedge clk);
    frag_valid = 1'b0;
    timeout = 0;
    while ((accepted.size() != 0 || completed.size() != 0 || model_busy != '0 || !ingest_idle) && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 5000) begin
      fail($sformatf("%s: did not drain (%0d spans left, %0d open)", name, accepted.size(), open_slot.num()));
    end
    repeat (4) @(posedge clk);
    if (dut.free_count != 7'd64 || dut.complete_count != 7'd0) begin
      fail($sformatf("%s: slot counts %0d free, %0d complete after draining", name, dut.free_count, dut.complete_count));
    end
    $display("%s: done at %0t, events %0d repeats %0d overflows %0d hold cycles %0d errors %0d",
             name, $time, events_seen, repeats_seen, overflows_seen, hold_cycles, errors);
  endtask

  // WATCHDOG
  initial begin
    #200us;
    $error("FAIL cce_ingest_tb: watchdog, stimulus stuck");
    $finish;
  end

  // TESTS
  logic [23:0] order [$];
  logic [23:0] shuffled [$];

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Raster order, back-to-back spans of new blocks
    gap_percent = 0;
    for (int b = 0; b < 6; b++) begin
      send_block(24'h010000 + 24'(b));
    end
    drain("raster");

    // Interleaved new blocks with random stalls
    random_stalls = 1'b1;
    gap_percent = 10;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 4; b++) begin
        send(24'h020000 + 24'(b), 3'(s), 6'($urandom));
      end
    end
    for (int group = 0; group < 4; group++) begin
      order.delete();
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 8; s++) begin
          order.push_back({21'(group * 4 + b), 3'(s)});
        end
      end
      order.shuffle();
      foreach (order[i]) begin
        send(24'h030000 + 24'(order[i][23:3]), order[i][2:0], 6'($urandom));
      end
    end
    drain("interleaved");

    // Repeats, also right after completion
    gap_percent = 0;
    send(24'h040000, 3'd0, 6'd0);
    send(24'h040000, 3'd0, 6'd0);
    send(24'h040000, 3'd1, 6'd0);
    send(24'h040000, 3'd2, 6'd0);
    send(24'h040000, 3'd1, 6'd0);
    for (int s = 3; s < 8; s++) begin
      send(24'h040000, 3'(s), 6'd0);
    end
    send(24'h040000, 3'd7, 6'd0);
    send(24'h040000, 3'd7, 6'd0);
    for (int s = 0; s < 7; s++) begin
      send(24'h040000, 3'(s), 6'd0);
    end
    drain("repeats");
    if (repeats_seen != 3) begin
      fail($sformatf("expected 3 repeats, saw %0d", repeats_seen));
    end

    // 64 open blocks, then completed in random order
    random_stalls = 1'b0;
    for (int b = 0; b < 64; b++) begin
      send(24'h050000 + 24'(b), 3'd0, 6'd0);
    end
    order.delete();
    for (int b = 0; b < 64; b++) begin
      for (int s = 1; s < 8; s++) begin
        order.push_back({21'(b), 3'(s)});
      end
    end
    order.shuffle();
    foreach (order[i]) begin
      send(24'h050000 + 24'(order[i][23:3]), order[i][2:0], 6'd0);
    end
    drain("open64");

    // Miss without a free slot behind a completing span: held, then given the released slot
    release_enable = 1'b0;
    gap_percent = 0;
    for (int b = 0; b < 63; b++) begin
      send(24'h060000 + 24'(b), 3'd0, 6'd0);
    end
    for (int s = 0; s < 7; s++) begin
      send(24'h06ffff, 3'(s), 6'd0);
    end
    hold_cycles = 0;
    send(24'h06ffff, 3'd7, 6'd0);
    send(24'h070000, 3'd0, 6'd0);
    @(negedge clk);
    frag_valid = 1'b0;
    repeat (30) @(posedge clk);
    if (hold_cycles < 20) begin
      fail($sformatf("expected the I2 hold, saw %0d hold cycles", hold_cycles));
    end
    release_enable = 1'b1;
    for (int b = 0; b < 63; b++) begin
      for (int s = 1; s < 8; s++) begin
        send(24'h060000 + 24'(b), 3'(s), 6'd0);
      end
    end
    for (int s = 1; s < 8; s++) begin
      send(24'h070000, 3'(s), 6'd0);
    end
    drain("hold");

    // The same case where the span behind the completing one reopens its address
    release_enable = 1'b0;
    for (int b = 0; b < 63; b++) begin
      send(24'h090000 + 24'(b), 3'd0, 6'd0);
    end
    for (int s = 0; s < 7; s++) begin
      send(24'h09ffff, 3'(s), 6'd0);
    end
    hold_cycles = 0;
    send(24'h09ffff, 3'd7, 6'd0);
    send(24'h09ffff, 3'd0, 6'd0);
    @(negedge clk);
    frag_valid = 1'b0;
    repeat (30) @(posedge clk);
    if (hold_cycles < 20) begin
      fail($sformatf("expected the I2 hold on a reopened address, saw %0d hold cycles", hold_cycles));
    end
    release_enable = 1'b1;
    for (int b = 0; b < 63; b++) begin
      for (int s = 1; s < 8; s++) begin
        send(24'h090000 + 24'(b), 3'(s), 6'd0);
      end
    end
    for (int s = 1; s < 8; s++) begin
      send(24'h09ffff, 3'(s), 6'd0);
    end
    drain("reopen hold");

    // A 65th open block is dropped and flagged
    for (int b = 0; b < 64; b++) begin
      send(24'h080000 + 24'(b), 3'd0, 6'd0);
    end
    send(24'h08ffff, 3'd0, 6'd0);
    for (int b = 0; b < 64; b++) begin
      for (int s = 1; s < 8; s++) begin
        send(24'h080000 + 24'(b), 3'(s), 6'd0);
      end
    end
    drain("overflow");
    if (overflows_seen != 1) begin
      fail($sformatf("expected one overflow drop, saw %0d", overflows_seen));
    end

    // Enable low stops the input within one cycle
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (frag_ready) begin
      fail("frag_ready high with enable low");
    end
    enable = 1'b1;

    // Random traffic with stalls and releases of free slots, which are ignored
    random_stalls = 1'b1;
    spurious_releases = 1'b1;
    gap_percent = 5;
    for (int group = 0; group < 8; group++) begin
      shuffled.delete();
      for (int b = 0; b < 12; b++) begin
        for (int s = 0; s < 8; s++) begin
          shuffled.push_back({21'(group * 12 + b), 3'(s)});
        end
      end
      shuffled.shuffle();
      foreach (shuffled[i]) begin
        send(24'h100000 + 24'(shuffled[i][23:3]), shuffled[i][2:0], 6'($urandom));
      end
    end
    drain("random");

    $display("cce_ingest_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS cce_ingest_tb");
    end else begin
      $error("FAIL cce_ingest_tb");
    end
    $finish;
  end

endmodule
