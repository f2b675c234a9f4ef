`timescale 1ns/1ps
// Unit testbench of the register port, its crossings and both resets.
module cce_regs_tb;

  // CLOCKS AND RESET PINS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin = 1'b0;
  logic reg_rst_pin = 1'b0;

  real clk_half = 0.4715;

  always #(clk_half) clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DUT WITH ITS RESET SYNCHRONIZERS AND PORT GATING, AS IN THE TOP
  logic        core_rst_n;
  logic        regs_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        regs_ack;
  logic        reg_ack;
  logic [31:0] regs_rdata;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        ing_wr_valid = 1'b0;
  logic        ing_wr_bank = 1'b0;
  logic        sch_rd_valid = 1'b0;
  logic        sch_rd_bank = 1'b0;
  logic        obuf_full = 1'b0;
  logic        enable;
  logic [31:0] surf_base;
  logic [31:0] surf_pitch;
  logic        span_accepted = 1'b0;
  logic        block_sent = 1'b0;
  logic        flag_repeat = 1'b0;
  logic        flag_reserved = 1'b0;
  logic        flag_breach = 1'b0;
  logic        flag_overflow = 1'b0;
  logic        core_idle = 1'b1;

  cce_reset_sync u_core_reset (.clk(clk), .rst_n_pin(rst_pin), .rst_n_sync(core_rst_n));
  cce_reset_sync u_reg_reset (.clk(reg_clk), .rst_n_pin(reg_rst_pin), .rst_n_sync(regs_rst_n));

  cce_regs dut (
    .reg_clk       (reg_clk),
    .reg_rst_n     (regs_rst_n),
    .reg_rst_pin_n (reg_rst_pin),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (regs_ack),
    .reg_rdata     (regs_rdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ing_wr_valid  (ing_wr_valid),
    .ing_wr_bank   (ing_wr_bank),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_bank   (sch_rd_bank),
    .obuf_full     (obuf_full),
    .enable        (enable),
    .surf_base     (surf_base),
    .surf_pitch    (surf_pitch),
    .span_accepted (span_accepted),
    .block_sent    (block_sent),
    .flag_repeat   (flag_repeat),
    .flag_reserved (flag_reserved),
    .flag_breach   (flag_breach),
    .flag_overflow (flag_overflow),
    .core_idle     (core_idle)
  );

  assign reg_ack = regs_ack & reg_rst_pin;
  assign reg_rdata = regs_rdata & {32{reg_ack}};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // REFERENCE COUNTS IN THE CORE DOMAIN
  logic [31:0] span_true = '0;
  logic [31:0] block_true = '0;
  logic [31:0] stall_true = '0;
  bit          traffic = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      span_true <= '0;
      block_true <= '0;
      stall_true <= '0;
    end else begin
      span_true <= span_true + 32'(span_accepted);
      block_true <= block_true + 32'(block_sent);
      stall_true <= stall_true + 32'(dut.stall_q);
    end
  end

  always @(negedge clk) begin
    span_accepted = traffic && ($urandom_range(1) == 0);
    block_sent = traffic && ($urandom_range(7) == 0);
    obuf_full = traffic && ($urandom_range(5) == 0);
    ing_wr_valid = traffic && ($urandom_range(1) == 0);
    sch_rd_valid = traffic && ($urandom_range(1) == 0);
    ing_wr_bank = 1'($urandom_range(1));
    sch_rd_bank = 1'($urandom_range(1));
  end

  // The stall copy follows its formula.
  logic stall_expect = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n && dut.stall_q != stall_expect) begin
      fail("stall copy differs from its formula");
    end
    stall_expect <= core_rst_n & ((ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~dut.stall_q) | obuf_full);
  end

  // FLAG PULSES
  task automatic pulse_flag(input int index);
    if (clk) begin
      @(negedge clk);
    end
    case (index)
      0: flag_repeat = 1'b1;
      1: flag_reserved = 1'b1;
      2: flag_breach = 1'b1;
      default: flag_overflow = 1'b1;
    endcase
    @(negedge clk);
    {flag_overflow, flag_breach, flag_reserved, flag_repeat} = 4'd0;
  endtask

  // A flag raised in the cycle of its clearing write stays set.
  logic [3:0] coincide_mask = '0;
  int         coincidences = 0;

  always @(negedge reg_clk) begin
    #0.01;
    coincide_mask = regs_rst_n ? (dut.flag_raise & dut.flag_clear) : 4'd0;
    if (coincide_mask != 4'd0) begin
      coincidences++;
    end
  end

  always @(posedge reg_clk) begin
    #0.01;
    if ((dut.sticky & coincide_mask) != coincide_mask) begin
      fail("flag raised in the cycle of its clearing write was lost");
    end
  end

  // STATUS.idle is never read as set while the core still holds enable or is
  // busy, sampled at the edge of the access.
    always @(posedge reg_clk) begin
    automatic bit core_enabled = dut.enable_q;
    automatic bit core_busy = !core_idle;
    automatic bit status_read = regs_rst_n && dut.access && !reg_write && (reg_addr == 8'h01);
    #0.01;
    if (status_read && reg_rdata[0] && (core_enabled || core_busy)) begin
      fail($sformatf("STATUS.idle read as set with core enable %0d, core busy %0d", core_enabled, core_busy));
    end
  end

  bit late_idle = 1'b0;

  always @(negedge dut.idle_sync) begin
    if (late_idle) begin
      force dut.idle_sync = 1'b1;
      @(posedge reg_clk);
      #0.01;
      force dut.idle_sync = 1'b0;
      wait (dut.u_sync_to_reg.stage2[100] == 1'b1);
      force dut.idle_sync = 1'b1;
      #0.01;
      release dut.idle_sync;
    end
  end

  // PORT CHECKS
  always @(posedge reg_clk) begin
    if (!reg_rst_pin && reg_ack) begin
      fail("reg_ack high with reg_rst_n low");
    end
    if (!reg_ack && reg_rdata != 32'd0) begin
      fail("reg_rdata not zero with reg_ack low");
    end
  end

  // HOST
  // Inputs change on the falling edge of reg_clk; reg_ack is sampled there too.
  // The block raises reg_ack one edge after the edge that samples reg_req.
  int ack_latency;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    cycles = 0;
    while (!reg_ack && cycles < 100) begin
      @(negedge reg_clk);
      cycles++;
    end
    ack_latency = cycles;
    if (cycles >= 100) begin
      fail($sformatf("no reg_ack for address %0h", addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_clk);
    if (reg_ack) begin
      fail("reg_ack did not fall at the first edge that sampled reg_req low");
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    access(1'b1, addr, wdata, ignored);
    if (ignored != 32'd0) begin
      fail("reg_rdata not zero on a write");
    end
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("%s: address %0h reads %h, expected %h", what, addr, rdata, value));
    end
  endtask

  task automatic expect_flags(input logic [3:0] flags, input string what);
    logic [31:0] rdata;
    read_reg(8'h01, rdata);
    if (rdata[31:1] !== {27'd0, flags}) begin
      fail($sformatf("%s: STATUS reads %h, expected flags %h", what, rdata, flags));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(8'h01, status);
      tries++;
    end while (!status[0] && tries < 100);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.idle never set", what));
    end
  endtask

  // Counters read back exactly once the traffic has stopped.
  task automatic check_counters(input string what);
    repeat (8) @(negedge reg_clk);
    expect_reg(8'h04, span_true, {what, " SPAN_COUNT"});
    expect_reg(8'h05, block_true, {what, " BLOCK_COUNT"});
    expect_reg(8'h06, stall_true, {what, " STALL_COUNT"});
  endtask

  // ENABLE TAKE-UP
  // The core takes up a set enable after eight clk cycles with the enable and
  // the reset pin seen high, which is clk edge 10 after the rise of reg_ack,
  // or 11 if a synchronizer resolves late. frag_ready, a register behind it,
  // then rises at edge 11 or 12.
  int clk_edge = 0;
  int ack_edge = 0;
  int enable_edge = 0;

  always @(posedge clk)
    clk_edge++;

  always @(posedge reg_ack)
    ack_edge = clk_edge;

  always @(posedge enable)
    enable_edge = clk_edge;

  task automatic enable_taken_up(input string what);
    int waited;
    waited = 0;
    while (!enable && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!enable) begin
      fail($sformatf("%s: enable not taken up by clk edge %0d after reg_ack", what, clk_edge - ack_edge));
    end else if (enable_edge - ack_edge < 10 || enable_edge - ack_edge > 11) begin
      fail($sformatf("%s: enable taken up at clk edge %0d after reg_ack, expected 10 or 11", what,
                     enable_edge - ack_edge));
    end

    // The surface is taken at the clk edge after the take-up
    @(negedge clk);
  endtask

  // RESETS
  // Each pulse is the minimum length of 20 ns.
  task automatic core_reset(input real length);
    rst_pin = 1'b0;
    #(length);
    rst_pin = 1'b1;
  endtask

  task automatic reg_reset(input real length);
    reg_rst_pin = 1'b0;
    #(length);
    reg_rst_pin = 1'b1;
  endtask

  // Cycles from the release of a reset pin to the first possible reg_ack
  task automatic first_access_after_reg_reset(output int edges);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 8'h02;
    reg_rst_pin = 1'b0;
    #20;
    reg_rst_pin = 1'b1;
    edges = 0;
    while (!reg_ack && edges < 20) begin
      @(posedge reg_clk);
      #0.01;
      edges++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(negedge reg_clk);
  endtask

  initial begin
    #60us;
    $error("FAIL cce_regs_tb: watchdog");
    $finish;
  end

  // TESTS
  logic [31:0] value;
  logic [31:0] previous;
  int          edges;

  initial begin
    #25;
    rst_pin = 1'b1;
    reg_rst_pin = 1'b1;
    repeat (3) @(negedge reg_clk);

    // Reset values and the map
    expect_reg(8'h00, 32'd0, "reset");
    expect_reg(8'h02, 32'd0, "reset");
    expect_reg(8'h03, 32'd0, "reset");
    expect_reg(8'h04, 32'd0, "reset");
    wait_idle("reset");
    if (ack_latency != 2) begin
      fail($sformatf("reg_ack seen %0d falling edges after reg_req rose, expected 2", ack_latency));
    end
    write_reg(8'h02, 32'h8000_1000);
    write_reg(8'h03, 32'h0000_4000);
    write_reg(8'h07, 32'hffff_ffff);
    write_reg(8'hff, 32'hffff_ffff);
    expect_reg(8'h02, 32'h8000_1000, "SURF_BASE");
    expect_reg(8'h03, 32'h0000_4000, "SURF_PITCH");
    expect_reg(8'h07, 32'd0, "unused address");
    expect_reg(8'hff, 32'd0, "unused address");
    write_reg(8'h00, 32'hffff_fffe);
    expect_reg(8'h00, 32'd0, "CTRL other bits");

    // Enable crossing and surface capture
    write_reg(8'h00, 32'd1);
    enable_taken_up("first enable");
    expect_reg(8'h00, 32'd1, "CTRL");
    if (!enable || surf_base !== 32'h8000_1000 || surf_pitch !== 32'h0000_4000) begin
      fail("core did not take enable and the surface");
    end
    expect_reg(8'h01, 32'd0, "STATUS while enabled");
    write_reg(8'h02, 32'h1234_5678);
    repeat (8) @(negedge reg_clk);
    if (surf_base !== 32'h8000_1000) begin
      fail("surface changed in the core while enabled");
    end
    write_reg(8'h00, 32'd0);
    wait_idle("disable");
    write_reg(8'h00, 32'd1);
    enable_taken_up("second enable");
    if (surf_base !== 32'h1234_5678) begin
      fail("surface not taken at the next enable rise");
    end

    // Counters in Gray code: reads while counting never go back or ahead
    traffic = 1'b1;
    previous = 0;
    for (int i = 0; i < 40; i++) begin
      read_reg(8'h04, value);
      if (value < previous || value > span_true) begin
        fail($sformatf("SPAN_COUNT read %0d after %0d, true %0d", value, previous, span_true));
      end
      previous = value;
    end
    traffic = 1'b0;
    check_counters("after traffic");

    // Sticky flags, write one to clear
    for (int f = 0; f < 4; f++) begin
      pulse_flag(f);
    end
    repeat (8) @(negedge reg_clk);
    expect_reg(8'h01, 32'h1e, "flags set");
    write_reg(8'h01, 32'h0000_0004);
    expect_reg(8'h01, 32'h1a, "reserved_rate cleared");
    write_reg(8'h01, 32'h0000_0000);
    expect_reg(8'h01, 32'h1a, "write of zero");
    write_reg(8'h01, 32'hffff_ffff);
    expect_reg(8'h01, 32'h00, "all cleared");

    // Idle is never stale: the core turns busy once it has seen enable,
    // and idle must read 0 right after enable is cleared again.
    write_reg(8'h00, 32'd0);
    wait_idle("before round trip");
    fork
      begin
        @(posedge enable);
        core_idle = 1'b0;
        @(negedge enable);
        repeat (300) @(posedge clk);
        core_idle = 1'b1;
      end
    join_none
    write_reg(8'h00, 32'd1);
    write_reg(8'h00, 32'd0);
    expect_reg(8'h01, 32'h00, "idle right after clearing enable");
    wait_idle("after round trip");

    // The same with a core clock slower than reg_clk: idle waits for the echo
    clk_half = 12.5;
    repeat (4) @(posedge clk);
    wait_idle("slow core clock");
    fork
      begin
        @(posedge enable);
        core_idle = 1'b0;
        @(negedge enable);
        repeat (30) @(posedge clk);
        core_idle = 1'b1;
      end
    join_none
    write_reg(8'h00, 32'd1);
    @(posedge enable);
    write_reg(8'h00, 32'd0);
    expect_reg(8'h01, 32'h00, "idle right after clearing enable, slow core clock");
    wait_idle("after round trip, slow core clock");
    // Enable set and cleared again at each spacing, with an idle core. On odd
    // spacings the idle flag reaches the register side one reg_clk cycle late,
    // as a synchronizer that resolves late would deliver it.
    clk_half = 15.0;
    for (int spacing = 0; spacing < 32; spacing++) begin
      late_idle = (spacing % 2 == 1);
      wait_idle("before spacing sweep");
      write_reg(8'h00, 32'd1);
      repeat (spacing) @(negedge reg_clk);
      write_reg(8'h00, 32'd0);
      for (int i = 0; i < 8; i++) begin
        read_reg(8'h01, value);
      end
    end
    // The same with a core clock close to reg_clk, where the idle flag and the
    // echo can reach the register side at the same edge
    late_idle = 1'b1;
    for (int spacing = 0; spacing < 24; spacing++) begin
      clk_half = 1.7 + 0.05 * spacing;
      wait_idle("before close-clock sweep");
      write_reg(8'h00, 32'd1);
      write_reg(8'h00, 32'd0);
      for (int i = 0; i < 8; i++) begin
        read_reg(8'h01, value);
      end
    end
    late_idle = 1'b0;
    clk_half = 0.4715;
    repeat (4) @(posedge clk);
    wait_idle("after spacing sweep");

    // Events of one flag in consecutive core cycles still set it
    for (int f = 0; f < 4; f++) begin
      for (int count = 1; count < 4; count++) begin
        repeat (count) pulse_flag(f);
        repeat (8) @(negedge reg_clk);
        expect_flags(4'(1 << f), $sformatf("%0d back-to-back events of flag %0d", count, f));
        write_reg(8'h01, 32'h1e);
      end
    end

    // Flag raise and its clearing write in every relative position
    for (int offset = 0; offset < 40; offset++) begin
      fork
        pulse_flag(0);
        begin
          repeat (offset) @(negedge clk);
          write_reg(8'h01, 32'h2);
        end
      join
      repeat (6) @(negedge reg_clk);
      write_reg(8'h01, 32'h1e);
    end
    if (coincidences == 0) begin
      fail("no flag raise met its clearing write");
    end

    // Core reset alone in mid-traffic: registers kept, counters restart, no flag
    write_reg(8'h00, 32'd1);
    for (int f = 0; f < 4; f++) begin
      pulse_flag(f);
    end
    repeat (8) @(negedge reg_clk);
    write_reg(8'h01, 32'h1e);
    traffic = 1'b1;
    repeat (50) @(negedge clk);
    core_reset(20.0);
    traffic = 1'b0;
    expect_flags(4'h0, "no flag after core reset");
    expect_reg(8'h00, 32'd1, "CTRL kept over core reset");
    expect_reg(8'h02, 32'h1234_5678, "SURF_BASE kept over core reset");
    check_counters("after core reset");
    if (!enable || surf_base !== 32'h1234_5678) begin
      fail("core did not take enable and the surface again after its reset");
    end

    // Counters read zero during a core reset
    traffic = 1'b1;
    repeat (50) @(negedge clk);
    fork
      core_reset(60.0);
      begin
        #12;
        expect_reg(8'h04, 32'd0, "SPAN_COUNT during core reset");
      end
    join
    traffic = 1'b0;
    check_counters("after long core reset");

    // Register reset alone: registers and flags cleared, enable falls, counters kept
    traffic = 1'b1;
    pulse_flag(0);
    repeat (50) @(negedge clk);
    traffic = 1'b0;
    repeat (8) @(negedge reg_clk);
    fork
      reg_reset(20.0);
      begin
        int cycles;
        @(negedge regs_rst_n);
        cycles = 0;
        while (enable && cycles < 20) begin
          @(posedge clk);
          cycles++;
        end
        $display("FIGURE enable_fall_core_cycles_after_reg_reset %0d", cycles);
        if (cycles > 4) begin
          fail($sformatf("enable fell %0d core cycles after the register reset", cycles));
        end
      end
    join
    repeat (2) @(negedge reg_clk);
    expect_reg(8'h00, 32'd0, "CTRL after register reset");
    expect_reg(8'h02, 32'd0, "SURF_BASE after register reset");
    expect_flags(4'h0, "STATUS after register reset");
    wait_idle("after register reset");
    if (enable) begin
      fail("enable still high in the core after register reset");
    end
    check_counters("after register reset");

    // Both resets together, at the minimum length
    write_reg(8'h00, 32'd1);
    pulse_flag(3);
    traffic = 1'b1;
    repeat (30) @(negedge clk);
    fork
      core_reset(20.0);
      reg_reset(20.0);
    join
    traffic = 1'b0;
    repeat (2) @(negedge reg_clk);
    expect_flags(4'h0, "STATUS after both resets");
    check_counters("after both resets");
    wait_idle("after both resets");

    // A core reset in each core cycle after a toggle flips: no false flag.
    // On odd phases the reset indication is held back one reg_clk cycle, as a
    // synchronizer that resolves late would do, while the toggles cross early.
    for (int phase = 0; phase < 16; phase++) begin
      pulse_flag(phase % 4);
      repeat (8) @(negedge reg_clk);
      write_reg(8'h01, 32'h1e);
      expect_flags(4'h0, "flag cleared before the sweep");
      repeat (phase) @(negedge clk);
      fork
        core_reset(20.0);
        if (phase % 2 == 1) begin
          // Values are forced until the synchronizer agrees again, because
          // a plain release does not re-evaluate the readers in every simulator.
          @(negedge dut.core_reset_seen_n);
          force dut.core_reset_seen_n = 1'b1;
          @(posedge reg_clk);
          #0.01;
          force dut.core_reset_seen_n = 1'b0;
          wait (dut.u_sync_to_reg.stage2[102] == 1'b1);
          force dut.core_reset_seen_n = 1'b1;
          #0.01;
          release dut.core_reset_seen_n;
        end
      join
      repeat (8) @(negedge reg_clk);
      expect_flags(4'h0, $sformatf("flag after core reset at phase %0d", phase));
    end

    // A register reset at each reg_clk phase during counting: counts stay exact
    for (int phase = 0; phase < 8; phase++) begin
      traffic = 1'b1;
      #(0.63 * phase);
      reg_reset(20.0);
      traffic = 1'b0;
      check_counters($sformatf("register reset at phase %0d", phase));
    end

    // First access after each reset
    first_access_after_reg_reset(edges);
    $display("FIGURE reg_ack_edges_after_reg_rst_n_release %0d", edges);

    $display("cce_regs_tb: %0d flag raises met their clearing write, %0d errors", coincidences, errors);
    if (errors == 0) begin
      $display("PASS cce_regs_tb");
    end else begin
      $error("FAIL cce_regs_tb");
    end
    $finish;
  end

endmodule
