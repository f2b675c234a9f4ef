`timescale 1ns/1ps
// Unit testbench of the planner with its register file, against entries from the reference model.
module cce_planner_tb;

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
  logic        ev_first = 1'b0;
  logic        ev_last = 1'b0;
  logic        plan_rd_en;
  logic [5:0]  plan_rd_addr;
  logic [63:0] plan_rd_data;
  logic        plan_wr_en;
  logic [5:0]  plan_wr_addr;
  logic [63:0] plan_wr_data;
  logic [63:0] plan_wr_mask;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic [1:0]  done_entry;

  always #0.5 clk = ~clk;

  cce_planner dut (.*);

  cce_plan_rf u_plan_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (plan_rd_en),
    .rd_addr (plan_rd_addr),
    .rd_data (plan_rd_data),
    .wr_en   (plan_wr_en),
    .wr_addr (plan_wr_addr),
    .wr_data (plan_wr_data),
    .wr_mask (plan_wr_mask)
  );

  int errors = 0;

  // VECTORS
  logic [17:0] events [8192];
  logic [7:0]  expect_done [1024];
  int          event_count;
  int          expect_count;
  int          done_count = 0;
  int          from_p2 = 0;
  int          from_p3 = 0;
  int          from_rf = 0;
  int          stalled_cycles = 0;

  logic [31:0] counts [2];

  initial begin
    counts[0] = 0;
    counts[1] = 0;
    $readmemh("build/rtl_front/planner_counts.hex", counts);
    $readmemh("build/rtl_front/planner_events.hex", events);
    $readmemh("build/rtl_front/planner_expect.hex", expect_done);
    event_count = counts[0];
    expect_count = counts[1];
    if (event_count == 0 || expect_count == 0 || event_count > 8192 || expect_count > 1024) begin
      $error("FAIL cce_planner_tb: no vectors, run planner_vectors.py first");
      $finish;
    end
  end

  // RESULT CHECK
  always @(posedge clk) begin
    if (rst_n && done_valid && !dut.stall_q) begin
      if (done_count >= expect_count) begin
        errors++;
        $display("ERROR %0t: extra done for slot %0d", $time, done_slot);
      end else if ({done_slot, done_entry} !== expect_done[done_count]) begin
        errors++;
        $display("ERROR %0t: block %0d slot %0d entry %0d, expected slot %0d entry %0d", $time, done_count,
                 done_slot, done_entry, expect_done[done_count][7:2], expect_done[done_count][1:0]);
      end
      done_count++;
    end
    if (rst_n && plan_rd_en && plan_wr_en && plan_rd_addr == plan_wr_addr) begin
      errors++;
      $display("ERROR %0t: plan-state entry %0d read while written", $time, plan_rd_addr);
    end
    if (rst_n && dut.p1_valid && !dut.stall_q && !dut.p1_first) begin
      if (dut.p1_from_p2) begin
        from_p2++;
      end else if (dut.p1_from_p3) begin
        from_p3++;
      end else begin
        from_rf++;
      end
    end
    if (rst_n && dut.stall_q) begin
      stalled_cycles++;
    end
  end

  // STALL CONDITIONS
  bit random_stalls = 1'b0;

  always @(negedge clk) begin
    ing_wr_valid = random_stalls && ($urandom_range(2) == 0);
    ing_wr_bank = 1'($urandom_range(1));
    sch_rd_valid = random_stalls && ($urandom_range(2) == 0);
    sch_rd_bank = 1'($urandom_range(1));
    obuf_full = random_stalls && ($urandom_range(15) == 0);
  end

  // EVENT DRIVER
  // An event stays on the inputs until a cycle without the stall takes it.
  task automatic play;
    for (int i = 0; i < event_count; i++) begin
      @(negedge clk);
      {ev_valid, ev_slot, ev_span, ev_rate, ev_first, ev_last} = events[i];
      #0.2;
      while (dut.stall_q) begin
        @(negedge clk);
        #0.2;
      end
      @(posedge clk);
    end
    @(negedge clk);
    ev_valid = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  initial begin
    #200us;
    $error("FAIL cce_planner_tb: watchdog");
    $finish;
  end

  initial begin
    #0.1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    play();
    $display("no stalls: %0d of %0d blocks, totals from P2 %0d, P3 %0d, RF %0d, errors %0d",
             done_count, expect_count, from_p2, from_p3, from_rf, errors);
    if (done_count != expect_count) begin
      errors++;
      $display("ERROR: %0d blocks planned, %0d expected", done_count, expect_count);
    end

    done_count = 0;
    from_p2 = 0;
    from_p3 = 0;
    from_rf = 0;
    random_stalls = 1'b1;
    play();
    $display("random stalls: %0d of %0d blocks, stalled cycles %0d, totals from P2 %0d, P3 %0d, RF %0d, errors %0d",
             done_count, expect_count, stalled_cycles, from_p2, from_p3, from_rf, errors);
    if (done_count != expect_count) begin
      errors++;
      $display("ERROR: %0d blocks planned, %0d expected", done_count, expect_count);
    end

    if (errors == 0) begin
      $display("PASS cce_planner_tb");
    end else begin
      $error("FAIL cce_planner_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
