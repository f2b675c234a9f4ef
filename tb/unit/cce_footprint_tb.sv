`timescale 1ns/1ps
// Unit testbench of the footprint map writes and the completion queue.
module cce_footprint_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        ing_wr_valid = 1'b0;
  logic        ing_wr_bank = 1'b0;
  logic        sch_rd_valid = 1'b0;
  logic        sch_rd_bank = 1'b0;
  logic        obuf_full = 1'b0;
  logic        ev_valid = 1'b0;
  logic [5:0]  ev_slot = '0;
  logic [2:0]  ev_span = '0;
  logic [5:0]  ev_rate = '0;
  logic        map_wr_en;
  logic [5:0]  map_wr_addr;
  logic [63:0] map_wr_data;
  logic [63:0] map_wr_mask;
  logic        done_valid = 1'b0;
  logic [5:0]  done_slot = '0;
  logic [1:0]  done_entry = '0;
  logic        cq_valid;
  logic [5:0]  cq_slot;
  logic [1:0]  cq_entry;
  logic        cq_pop = 1'b0;
  logic        flag_reserved;
  logic        map_rd_en = 1'b0;
  logic [5:0]  map_rd_addr = '0;
  logic [63:0] map_rd_data;

  always #0.5 clk = ~clk;

  cce_footprint dut (.*);

  cce_map_rf u_map_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (map_rd_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data),
    .wr_mask (map_wr_mask)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // STALL CONDITIONS
  bit random_stalls = 1'b0;

  always @(negedge clk) begin
    ing_wr_valid = random_stalls && ($urandom_range(2) == 0);
    ing_wr_bank = 1'($urandom_range(1));
    sch_rd_valid = random_stalls && ($urandom_range(2) == 0);
    sch_rd_bank = 1'($urandom_range(1));
    obuf_full = random_stalls && ($urandom_range(15) == 0);
  end

  // MAP MODEL AND EVENT DRIVER
  logic [47:0] map_model [64];
  int          reserved_expected = 0;
  int          reserved_seen = 0;

  always @(posedge clk) begin
    if (rst_n && flag_reserved) begin
      reserved_seen++;
    end
  end

  task automatic send_event(input logic [5:0] slot, input logic [2:0] span, input logic [5:0] rate);
    @(negedge clk);
    ev_valid = 1'b1;
    ev_slot = slot;
    ev_span = span;
    ev_rate = rate;
    #0.2;
    while (dut.stall_q) begin
      @(negedge clk);
      #0.2;
    end
    @(posedge clk);
    map_model[slot][6*span +: 6] = rate;
    if (rate[2:0] == 3'd7 || rate[5:3] == 3'd7) begin
      reserved_expected++;
    end
    @(negedge clk);
    ev_valid = 1'b0;
  endtask

  task automatic check_map;
    repeat (4) @(negedge clk);
    for (int slot = 0; slot < 64; slot++) begin
      @(negedge clk);
      map_rd_en = 1'b1;
      map_rd_addr = 6'(slot);
      @(negedge clk);
      map_rd_en = 1'b0;
      if (map_rd_data[47:0] !== map_model[slot]) begin
        fail($sformatf("map of slot %0d reads %h, expected %h", slot, map_rd_data[47:0], map_model[slot]));
      end
    end
  endtask

  // COMPLETION QUEUE
  logic [7:0] queue_model [$];
  int         popped = 0;
  bit         pop_random = 1'b0;

  always @(posedge clk) begin
    if (rst_n && done_valid && !dut.stall_q) begin
      queue_model.push_back({done_slot, done_entry});
    end
    if (rst_n && cq_pop && cq_valid && !dut.stall_q) begin
      if (queue_model.size() == 0) begin
        fail("queue head valid with an empty model");
      end else if ({cq_slot, cq_entry} != queue_model.pop_front()) begin
        fail("queue order or content differs");
      end
      popped++;
    end
  end

  always @(negedge clk) begin
    cq_pop = pop_random && cq_valid && ($urandom_range(2) == 0);
  end

  task automatic push_done(input logic [5:0] slot, input logic [1:0] entry);
    @(negedge clk);
    done_valid = 1'b1;
    done_slot = slot;
    done_entry = entry;
    #0.2;
    while (dut.stall_q) begin
      @(negedge clk);
      #0.2;
    end
    @(posedge clk);
    @(negedge clk);
    done_valid = 1'b0;
  endtask

  initial begin
    #100us;
    $error("FAIL cce_footprint_tb: watchdog");
    $finish;
  end

  // TESTS
  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      map_model[slot] = 'x;
    end
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // Every span of every slot, twice with new codes and with stalls
    for (int pass = 0; pass < 2; pass++) begin
      random_stalls = (pass == 1);
      for (int i = 0; i < 512; i++) begin
        send_event(6'($urandom), 3'($urandom), 6'($urandom));
      end
      for (int slot = 0; slot < 64; slot++) begin
        for (int span = 0; span < 8; span++) begin
          send_event(6'(slot), 3'(span), 6'($urandom));
        end
      end
    end
    random_stalls = 1'b0;
    check_map();
    if (reserved_seen != reserved_expected) begin
      fail($sformatf("%0d reserved-code pulses, expected %0d", reserved_seen, reserved_expected));
    end

    // Queue filled to 64 blocks without pops, then drained
    for (int i = 0; i < 64; i++) begin
      push_done(6'(i), 2'($urandom));
    end
    pop_random = 1'b1;
    repeat (400) @(negedge clk);
    if (popped != 64 || cq_valid) begin
      fail($sformatf("%0d entries popped of 64", popped));
    end

    // Pushes and pops together, with stalls
    random_stalls = 1'b1;
    for (int i = 0; i < 500; i++) begin
      while (queue_model.size() >= 64) begin
        @(negedge clk);
      end
      push_done(6'($urandom), 2'($urandom));
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
    end
    repeat (400) @(negedge clk);
    if (popped != 564 || cq_valid) begin
      fail($sformatf("%0d entries popped of 564", popped));
    end

    $display("cce_footprint_tb: %0d entries through the queue, %0d reserved pulses, %0d errors",
             popped, reserved_seen, errors);
    if (errors == 0) begin
      $display("PASS cce_footprint_tb");
    end else begin
      $error("FAIL cce_footprint_tb");
    end
    $finish;
  end

endmodule
