`timescale 1ns/1ps
// Unit testbench of the register port with synchronizers that can resolve one edge late.
module cce_regs_late_tb;

  // CLOCKS
  // The core period is 870 ps or 943 ps (+clk_ps), with a random phase.
  // Edge times are whole picoseconds, so that stimuli can keep clear of them.
  localparam int REG_PS = 5000;
  localparam int REG_PHASE_PS = 3800;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int   clk_ps = 870;
  int   clk_phase_ps = 1000;
  real  clk_period = 0.870;

  initial begin
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = ($urandom_range(1) == 0) ? 870 : 943;
    end
    clk_phase_ps = 1000 + $urandom_range(clk_ps - 1);
    clk_period = clk_ps / 1000.0;
    #(clk_phase_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
      #((clk_ps - clk_ps / 2) / 1000.0);
    end
  end

  initial begin
    #(REG_PHASE_PS / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // Stimuli that are asynchronous to a clock keep 15 ps from its rising edges.
  function automatic bit near_edge(input realtime t);
    longint t_ps;
    longint core_offset;
    longint reg_offset;
    t_ps = longint'(t * 1000.0);
    core_offset = (t_ps - clk_phase_ps) % clk_ps;
    if (core_offset < 0) begin
      core_offset += clk_ps;
    end
    reg_offset = (t_ps - REG_PHASE_PS) % REG_PS;
    if (reg_offset < 0) begin
      reg_offset += REG_PS;
    end
    return core_offset <= 15 || core_offset >= clk_ps - 15 || reg_offset <= 15 || reg_offset >= REG_PS - 15;
  endfunction

  task automatic settle();
    while (near_edge($realtime)) begin
      #0.007;
    end
  endtask

  function automatic realtime next_reg_edge(input realtime t);
    longint t_ps;
    longint count;
    t_ps = longint'(t * 1000.0);
    count = (t_ps - REG_PHASE_PS) / REG_PS + 1;
    if (t_ps < REG_PHASE_PS) begin
      count = 0;
    end
    return (REG_PHASE_PS + count * REG_PS) / 1000.0;
  endfunction

  // DUT WITH ITS RESET SYNCHRONIZERS AND PORT GATING, AS IN THE TOP
  logic        rst_pin = 1'b0;
  logic        reg_rst_pin = 1'b0;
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

  // SYNCHRONIZER BUSES
  // Each Gray count keeps the order of its changes, as its skew limit does.
  // The other bits have a maximum delay of one clk period and no minimum, so
  // they may swap with a change that came up to one clk period later.
  initial begin
    #0.5;
    for (int i = 0; i < 96; i++) begin
      dut.u_sync_to_reg.group[i] = 1 + i / 32;
    end
    dut.u_sync_to_reg.window = clk_period + 0.001;
    dut.u_sync_to_core.window = clk_period + 0.001;
  end

  // ERRORS
  // Only the first +error_limit errors are printed (40 unless given).
  int errors = 0;
  int error_limit = 40;
  bit checks_on = 1'b0;

  initial begin
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // REGISTER MODEL
  // Written when the host captures reg_ack, cleared when the reg_rst_n pin
  // falls. A cut write never enters it.
  logic        model_enable = 1'b0;
  logic [31:0] model_base = '0;
  logic [31:0] model_pitch = '0;
  logic [31:0] base_before_reset = '0;
  logic [31:0] pitch_before_reset = '0;
  realtime     flag_events [4][$];
  realtime     flag_cleared [4];

  initial begin
    for (int f = 0; f < 4; f++) begin
      flag_cleared[f] = -1000.0;
    end
  end

  // RESET HISTORY
  // Flag events near a reset of either domain may be lost, so they are not
  // required to show. A pin that is still low has its rise in the far future.
  realtime core_falls [$];
  realtime core_rises [$];
  realtime reg_falls [$];
  realtime reg_rises [$];
  int      reg_resets = 0;
  int      core_resets = 0;
  int      both_resets = 0;
  bit      core_reset_busy = 1'b0;
  bit      surf_write_busy = 1'b0;

  function automatic bit near_reset(input realtime t, input realtime ahead, input realtime behind);
    for (int i = 0; i < core_falls.size(); i++) begin
      if (t >= core_falls[i] - ahead && t <= core_rises[i] + behind) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < reg_falls.size(); i++) begin
      if (t >= reg_falls[i] - ahead && t <= reg_rises[i] + behind) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_between(input realtime from, input realtime to);
    for (int i = 0; i < core_falls.size(); i++) begin
      if (core_falls[i] <= to && core_rises[i] >= from) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A core reset is not started while a SURF_* write is out and the core
  // could take the registers, which the interface leaves open.
  task automatic core_reset(input real length);
    while (surf_write_busy && (enable || model_enable)) begin
      #0.1;
    end
    core_reset_busy = 1'b1;
    settle();
    rst_pin = 1'b0;
    core_falls.push_back($realtime);
    core_rises.push_back(1.0e12);
    core_resets++;
    #(length);
    settle();
    rst_pin = 1'b1;
    core_rises[core_rises.size() - 1] = $realtime;
    #10;
    core_reset_busy = 1'b0;
  endtask

  task automatic reg_reset(input real length);
    settle();
    reg_rst_pin = 1'b0;
    reg_resets++;
    #(length);
    settle();
    reg_rst_pin = 1'b1;
  endtask

  task automatic both_reset(input real length);
    while (surf_write_busy && (enable || model_enable)) begin
      #0.1;
    end
    core_reset_busy = 1'b1;
    settle();
    rst_pin = 1'b0;
    core_falls.push_back($realtime);
    core_rises.push_back(1.0e12);
    #0.05;
    settle();
    reg_rst_pin = 1'b0;
    both_resets++;
    #(length);
    settle();
    rst_pin = 1'b1;
    core_rises[core_rises.size() - 1] = $realtime;
    #0.05;
    settle();
    reg_rst_pin = 1'b1;
    #10;
    core_reset_busy = 1'b0;
  endtask

  always @(negedge reg_rst_pin) begin
    reg_falls.push_back($realtime);
    reg_rises.push_back(1.0e12);
    base_before_reset = model_base;
    pitch_before_reset = model_pitch;
    model_enable = 1'b0;
    model_base = '0;
    model_pitch = '0;
    for (int f = 0; f < 4; f++) begin
      flag_cleared[f] = $realtime;
    end
  end

  always @(posedge reg_rst_pin) begin
    if (reg_rises.size() > 0) begin
      reg_rises[reg_rises.size() - 1] = $realtime;
    end
  end

  // CORE STIMULUS
  // frag_ready follows the enable one cycle later, as ingest's register
  // does. A span taken at an edge shows on span_accepted in the next cycle
  // and turns the core busy one cycle after that, for a drain of random
  // length.
  bit   traffic = 1'b0;
  int   span_percent = 50;
  bit   frag_valid = 1'b0;
  logic frag_ready = 1'b0;
  bit   in_flight = 1'b0;
  int   drain = 0;
  bit   last_span = 1'b0;
  bit   enable_seen = 1'b0;

  // With last_span set, one span is offered in the cycle in which the enable
  // falls, so that it is taken at the last edge before frag_ready falls.
  always @(negedge clk) begin
    frag_valid = (traffic && ($urandom_range(99) < span_percent)) || (last_span && enable_seen && !enable);
    enable_seen = enable;
    block_sent = traffic && ($urandom_range(7) == 0);
    obuf_full = traffic && ($urandom_range(5) == 0);
    ing_wr_valid = traffic && ($urandom_range(1) == 0);
    sch_rd_valid = traffic && ($urandom_range(1) == 0);
    ing_wr_bank = 1'($urandom_range(1));
    sch_rd_bank = 1'($urandom_range(1));
  end

  always @(posedge clk) begin
    automatic bit accept = frag_valid && frag_ready && rst_pin;
    if (!core_rst_n) begin
      frag_ready <= 1'b0;
      span_accepted <= 1'b0;
      in_flight <= 1'b0;
      drain <= 0;
      core_idle <= 1'b0;
    end else begin
      frag_ready <= enable;
      span_accepted <= accept;
      in_flight <= accept;
      if (in_flight) begin
        drain <= 20 + $urandom_range(150);
      end else if (drain > 0) begin
        drain <= drain - 1;
      end
      core_idle <= !in_flight && drain == 0;
    end
  end

  // The stall copy follows its formula.
  logic stall_expect = 1'b0;

  always @(posedge clk) begin
    if (checks_on && core_rst_n && dut.stall_q != stall_expect) begin
      fail("stall copy differs from its formula");
    end
    stall_expect <= core_rst_n & ((ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~dut.stall_q) | obuf_full);
  end

  // REFERENCE COUNTS
  // The Gray copy shows each count one clk cycle after the binary count.
  typedef struct {
    realtime     at;
    logic [31:0] span;
    logic [31:0] block;
    logic [31:0] stall;
  } shown_t;

  logic [31:0] span_true = '0;
  logic [31:0] block_true = '0;
  logic [31:0] stall_true = '0;
  logic [31:0] span_shown = '0;
  logic [31:0] block_shown = '0;
  logic [31:0] stall_shown = '0;
  shown_t      history [$];
  realtime     last_clk_edge = 0.0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (!core_rst_n) begin
      span_true <= '0;
      block_true <= '0;
      stall_true <= '0;
      span_shown <= '0;
      block_shown <= '0;
      stall_shown <= '0;
    end else begin
      span_true <= span_true + 32'(span_accepted);
      block_true <= block_true + 32'(block_sent);
      stall_true <= stall_true + 32'(dut.stall_q);
      span_shown <= span_true;
      block_shown <= block_true;
      stall_shown <= stall_true;
    end
  end

  always @(negedge clk) begin
    shown_t entry;
    if (history.size() == 0 || history[$].span != span_shown || history[$].block != block_shown ||
        history[$].stall != stall_shown) begin
      entry.at = last_clk_edge;
      entry.span = span_shown;
      entry.block = block_shown;
      entry.stall = stall_shown;
      history.push_back(entry);
    end
    while (history.size() > 2 && history[1].at < $realtime - 300.0) begin
      void'(history.pop_front());
    end
  end

  function automatic logic [31:0] shown_value(input shown_t entry, input int which);
    case (which)
      0: return entry.span;
      1: return entry.block;
      default: return entry.stall;
    endcase
  endfunction

  // A read includes every count that the Gray copy showed 4 reg_clk cycles
  // before reg_ack rose and none that it showed less than 3 cycles before,
  // so it is a value that the copy showed between those two times. Near a
  // core reset it may also be 0.
  function automatic bit count_allowed(input int which, input logic [31:0] value, input realtime ack_time);
    realtime low;
    realtime high;
    low = ack_time - 20.05;
    high = ack_time - 14.95;
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].at <= high && shown_value(history[i], which) == value) begin
        return 1'b1;
      end
      if (history[i].at <= low) begin
        break;
      end
    end
    return value == 32'd0 && core_reset_between(ack_time - 80.0, ack_time);
  endfunction

  function automatic realtime clk_edge_after(input realtime t, input int count);
    longint t_ps;
    longint index;
    t_ps = longint'(t * 1000.0);
    index = (t_ps - clk_phase_ps) / clk_ps + 1;
    if (t_ps < clk_phase_ps) begin
      index = 0;
    end
    return (clk_phase_ps + (index + count - 1) * clk_ps) / 1000.0;
  endfunction

  // Counters read 0 from reg_clk edge 4 after clk edge 3 after the rst_n pin
  // falls, the late bounds, until reg_clk edge 4 after clk edge 2 after it
  // rises.
  function automatic bit count_zero(input realtime ack_time);
    for (int i = 0; i < core_falls.size(); i++) begin
      realtime low;
      realtime high;
      low = next_reg_edge(clk_edge_after(core_falls[i], 3)) + 15.0;
      high = next_reg_edge(clk_edge_after(core_rises[i], 2)) + 15.0;
      if (ack_time >= low - 0.001 && ack_time <= high + 0.001) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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
    flag_events[index].push_back($realtime + clk_period / 2);
    @(negedge clk);
    {flag_overflow, flag_breach, flag_reserved, flag_repeat} = 4'd0;
  endtask

  // A flag must show when an event came after its last clear, 8 reg_clk
  // cycles or more before reg_ack rose, and clear of every reset. It may show
  // when an event came less than 9 cycles before that clear.
  task automatic check_flags(input logic [3:0] flags, input realtime ack_time, input string what);
    for (int f = 0; f < 4; f++) begin
      bit must;
      bit may;
      must = 1'b0;
      may = 1'b0;
      for (int i = 0; i < flag_events[f].size(); i++) begin
        realtime event_time;
        event_time = flag_events[f][i];
        if (event_time > flag_cleared[f] - 45.0 && event_time < ack_time) begin
          may = 1'b1;
        end
        if (event_time > flag_cleared[f] + 0.01 && event_time < ack_time - 41.0 && !near_reset(event_time, 45.0, 50.0)) begin
          must = 1'b1;
        end
      end
      if (flags[f] && !may) begin
        fail($sformatf("%s: STATUS flag %0d set with no event since its clear", what, f + 1));
      end
      if (!flags[f] && must) begin
        fail($sformatf("%s: STATUS flag %0d clear, 8 reg_clk cycles after its event", what, f + 1));
      end
    end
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
    if (checks_on && (dut.sticky & coincide_mask) != coincide_mask) begin
      fail("flag raised in the cycle of its clearing write was lost");
    end
  end

  // HANDSHAKE MONITOR
  // At every reg_clk edge the expected ack follows the interface's edges:
  // edge n samples reg_req high with reg_ack low, reg_ack rises at n+1 and
  // falls at the first edge that samples reg_req low. The block sees its
  // synchronized reset as the flops do. reg_rdata is 0 while reg_ack is low
  // and holds its value while it is high.
  bit          expect_request = 1'b0;
  bit          expect_ack = 1'b0;
  logic [31:0] held_rdata = '0;
  realtime     ack_edge = -1000.0;
  bit          ack_core_enabled = 1'b0;
  bit          ack_core_busy = 1'b0;
  realtime     request_sent = -1000.0;

  always @(posedge reg_clk) begin
    automatic realtime edge_time = $realtime;
    automatic bit      req_now = reg_req;
    automatic bit      write_now = reg_write;
    automatic bit      reset_now = regs_rst_n;
    automatic bit      ack_before = expect_ack;
    automatic bit      core_enabled = dut.enable_q;
    automatic bit      core_busy = in_flight || span_accepted || drain > 0;
    automatic bit      generation_before = dut.ctrl_generation;
    automatic bit      internal_ack_before = regs_ack;
    #0.01;
    if (!reset_now) begin
      expect_request = 1'b0;
      expect_ack = 1'b0;
    end else begin
      if (expect_request && !ack_before) begin
        expect_ack = 1'b1;
      end else if (!req_now) begin
        expect_ack = 1'b0;
      end
      expect_request = req_now && !ack_before;
    end
    if (checks_on) begin
      if (regs_ack != expect_ack) begin
        fail($sformatf("reg_ack %0d at this reg_clk edge, the handshake gives %0d (reg_req %0d)", regs_ack, expect_ack,
                       req_now));
        expect_ack = regs_ack;
      end
      if (regs_ack && !internal_ack_before && !req_now && reg_rst_pin) begin
        fail("reg_ack rose at an edge that sampled reg_req low");
      end
      if (!regs_ack && regs_rdata != 32'd0) begin
        fail($sformatf("reg_rdata %h with reg_ack low", regs_rdata));
      end
      if (regs_ack && internal_ack_before && regs_rdata != held_rdata) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack stayed high", held_rdata, regs_rdata));
      end
      if (regs_ack && write_now && regs_rdata != 32'd0) begin
        fail($sformatf("reg_rdata %h on a write", regs_rdata));
      end
    end
    if (regs_ack && !internal_ack_before) begin
      ack_edge = edge_time;
      ack_core_enabled = core_enabled;
      ack_core_busy = core_busy;
      if (dut.ctrl_generation != generation_before) begin
        request_sent = edge_time;
      end
    end
    held_rdata = regs_rdata;
  end

  always @(posedge reg_req) begin
    if (checks_on && reg_ack) begin
      fail("reg_req rose while reg_ack was high");
    end
  end

  // ENABLE CHECKER
  // clk edges are counted from the event, the first edge after it being 1.
  // A set enable rises at edge 10, or 11 if a synchronizer resolves late, and
  // a cleared one falls at edge 2 or 3, as does any enable after the
  // reg_rst_n pin falls. A write whose pin falls less than seven clk periods
  // after its edge n+1 never turns the enable on. The core takes SURF_* at
  // the edge after a rise and at every edge of a core reset while enabled.
  typedef enum int {
    RISE_NONE,
    RISE_PENDING,
    RISE_ALLOWED,
    RISE_FORBIDDEN
  } rise_t;

  int          clk_edge = 0;
  rise_t       rise_state = RISE_NONE;
  int          set_edge = -100;
  realtime     set_time = -1000.0;
  realtime     cut_offset = 0.0;
  int          clear_edge = -100;
  realtime     clear_time = -1000.0;
  int          pin_edge = -100;
  realtime     pin_fall_time = -1000.0;
  int          surface_edge = -100;
  int          core_reset_edge = -100;
  bit          enable_prev = 1'b0;
  logic [31:0] base_prev = '0;
  logic [31:0] pitch_prev = '0;
  int          take_ups = 0;
  int          late_take_ups = 0;
  int          enable_falls = 0;
  int          cut_sets = 0;

  always @(posedge clk) begin
    clk_edge++;
  end

  always @(posedge dut.ctrl_enable) begin
    set_edge = clk_edge;
    set_time = $realtime;
    if (!reg_rst_pin) begin
      rise_state = RISE_FORBIDDEN;
      cut_offset = pin_fall_time - set_time;
      cut_sets++;
    end else begin
      rise_state = RISE_PENDING;
    end
  end

  always @(negedge dut.ctrl_enable) begin
    clear_edge = clk_edge;
    clear_time = $realtime;
    if (rise_state == RISE_PENDING) begin
      rise_state = RISE_ALLOWED;
    end
  end

  always @(negedge reg_rst_pin) begin
    pin_edge = clk_edge;
    pin_fall_time = $realtime;
    if ((rise_state == RISE_PENDING || rise_state == RISE_ALLOWED) && $realtime < set_time + 7.0 * clk_period) begin
      rise_state = RISE_FORBIDDEN;
      cut_offset = $realtime - set_time;
      cut_sets++;
    end else if (rise_state == RISE_PENDING) begin
      rise_state = RISE_ALLOWED;
    end
  end

  // Which synchronizers of the enable path resolved late for this event
  function automatic string late_note();
    return {$sformatf("late since the set: core enable %0d, reg_rst_n into the core %0d, ",
                      dut.u_sync_to_core.last_late[1] >= set_time, dut.u_sync_to_core.last_late[2] >= set_time),
            $sformatf("late since the pin fell: core pin %0d, register reset %0d",
                      dut.u_sync_reg_pin.last_late[0] >= pin_fall_time && pin_fall_time > set_time,
                      u_reg_reset.u_stages.last_late[0] >= pin_fall_time && pin_fall_time > set_time)};
  endfunction

  always @(negedge clk) begin
    automatic int k = clk_edge;
    automatic bit en = enable;
    automatic bit surface_changed = (surf_base !== base_prev) || (surf_pitch !== pitch_prev);
    if (!core_rst_n) begin
      core_reset_edge = k;
    end
    if (checks_on) begin
      // RISE
      if (en && !enable_prev) begin
        case (rise_state)
          RISE_PENDING, RISE_ALLOWED: begin
            if (k - set_edge < 10 || k - set_edge > 11) begin
              fail($sformatf("enable rose at clk edge %0d after CTRL.enable was set, expected 10 or 11 (%s)",
                             k - set_edge, late_note()));
            end else begin
              take_ups++;
              if (k - set_edge == 11) begin
                late_take_ups++;
              end
            end
          end
          RISE_FORBIDDEN: begin
            fail({$sformatf("enable rose at clk edge %0d after CTRL.enable was set, ", k - set_edge),
                  $sformatf("but the reg_rst_n pin fell %.3f ns after that edge, less than seven clk periods ", cut_offset),
                  $sformatf("(%s)", late_note())});
          end
          default: begin
            fail($sformatf("enable rose at clk edge %0d with no CTRL write that set it", k));
          end
        endcase
        rise_state = RISE_NONE;
        surface_edge = k + 1;
      end
      if (rise_state == RISE_PENDING && k >= set_edge + 11 && !en) begin
        fail($sformatf("enable not taken up by clk edge 11 after CTRL.enable was set (%s)", late_note()));
        rise_state = RISE_NONE;
      end

      // FALL
      if (!en && enable_prev) begin
        automatic bit by_write = (clear_time > set_time) && (k - clear_edge == 2 || k - clear_edge == 3);
        automatic bit by_pin = (pin_fall_time > set_time) && (k - pin_edge == 2 || k - pin_edge == 3);
        if (!by_write && !by_pin) begin
          fail({$sformatf("enable fell at clk edge %0d after CTRL.enable was cleared ", k - clear_edge),
                $sformatf("and %0d after the reg_rst_n pin fell, expected 2 or 3 after one of them", k - pin_edge)});
        end
        enable_falls++;
      end
      if (en && clear_time > set_time && k >= clear_edge + 3) begin
        fail($sformatf("enable still high at clk edge %0d after CTRL.enable was cleared", k - clear_edge));
      end
      if (en && pin_fall_time > set_time && k >= pin_edge + 3) begin
        fail($sformatf("enable still high at clk edge %0d after the reg_rst_n pin fell", k - pin_edge));
      end

      // SURFACE
      if (surface_changed && k != surface_edge && !(enable_prev && k - core_reset_edge <= 2)) begin
        fail($sformatf("surface changed in the core at clk edge %0d without an enable rise or a core reset", k));
      end
      // An enable that a pin falling late lets through takes the registers
      // before the register side is cleared.
      if ((surface_changed || k == surface_edge) && (surf_base !== model_base || surf_pitch !== model_pitch) &&
          !($realtime - pin_fall_time < 25.0 && surf_base === base_before_reset && surf_pitch === pitch_before_reset)) begin
        fail($sformatf("core took SURF_BASE %h and SURF_PITCH %h, the host wrote %h and %h", surf_base, surf_pitch,
                       model_base, model_pitch));
      end
    end
    enable_prev = en;
    base_prev = surf_base;
    pitch_prev = surf_pitch;
  end

  // HOST
  // The host drives its outputs 0.2 to 4.2 ns after a reg_clk edge and
  // captures reg_ack at an edge, so a capture at edge n+2 completes the
  // transfer. A transfer whose reg_ack it has not captured when the reg_rst_n
  // pin falls is cut and abandoned.
  int      accesses = 0;
  int      writes = 0;
  int      reads = 0;
  int      cut_accesses = 0;
  realtime req_time = 0.0;

  task automatic drive_delay();
    #(0.2 + 0.1 * $urandom_range(40));
    settle();
  endtask

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                        output bit done);
    int      cycles;
    bit      seen;
    realtime this_ack;
    bit      surface_write;
    done = 1'b0;
    rdata = '0;
    surface_write = write && (addr == 8'h02 || addr == 8'h03);
    while (!reg_rst_pin) begin
      #0.1;
    end
    if (surface_write) begin
      while (core_reset_busy && (enable || model_enable)) begin
        #0.1;
      end
      surf_write_busy = 1'b1;
    end
    @(posedge reg_clk);
    drive_delay();
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_time = $realtime;
    cycles = 0;
    seen = 1'b0;
    while (!seen && reg_rst_pin && cycles < 20) begin
      @(negedge reg_clk);
      #2.49;
      cycles++;
      seen = reg_ack;
    end
    if (seen) begin
      done = 1'b1;
      rdata = reg_rdata;
      this_ack = ack_edge;
      accesses++;
      if (write) begin
        writes++;
      end else begin
        reads++;
      end
      host_result(write, addr, wdata, rdata, this_ack);
      repeat ($urandom_range(2)) @(posedge reg_clk);
      drive_delay();
      reg_req = 1'b0;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        #2.49;
        cycles++;
      end while (reg_ack && cycles < 20);
      if (reg_ack) begin
        fail("reg_ack did not fall after reg_req fell");
      end
    end else if (!reg_rst_pin) begin
      cut_accesses++;
      #(0.1 * $urandom_range(30));
      settle();
      reg_req = 1'b0;
    end else begin
      fail($sformatf("no reg_ack for address %0h", addr));
      reg_req = 1'b0;
    end
    if (surface_write) begin
      surf_write_busy = 1'b0;
    end
  endtask

  // Checks of a completed transfer against the model, and its effect
  task automatic host_result(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input logic [31:0] rdata,
                             input realtime ack_time);
    string what;
    if (write) begin
      what = $sformatf("write of address %0h acknowledged at %.3f ns", addr, ack_time);
    end else begin
      what = $sformatf("read of address %0h acknowledged at %.3f ns", addr, ack_time);
    end
    if (write) begin
      if (rdata != 32'd0) begin
        fail($sformatf("%s: reg_rdata %h", what, rdata));
      end
      case (addr)
        8'h00: model_enable = wdata[0];
        8'h01: begin
          for (int f = 0; f < 4; f++) begin
            if (wdata[f + 1]) begin
              flag_cleared[f] = ack_time;
            end
          end
        end
        8'h02: model_base = wdata;
        8'h03: model_pitch = wdata;
        default: ;
      endcase
      return;
    end
    case (addr)
      8'h00: begin
        if (rdata != {31'd0, model_enable}) begin
          fail($sformatf("%s: CTRL reads %h, expected %0d", what, rdata, model_enable));
        end
      end
      8'h01: begin
        if (rdata[31:5] != 27'd0) begin
          fail($sformatf("%s: STATUS reads %h with unused bits set", what, rdata));
        end
        check_flags(rdata[4:1], ack_time, what);
        if (rdata[0] && (ack_core_enabled || ack_core_busy)) begin
          fail($sformatf("%s: STATUS.idle set with core enable %0d, core busy %0d", what, ack_core_enabled,
                         ack_core_busy));
        end
        if (rdata[0] && ack_time - request_sent <= 15.001) begin
          fail($sformatf("%s: STATUS.idle set %.3f ns after a CTRL write that sent a request", what,
                         ack_time - request_sent));
        end
      end
      8'h02: begin
        if (rdata != model_base) begin
          fail($sformatf("%s: SURF_BASE reads %h, expected %h", what, rdata, model_base));
        end
      end
      8'h03: begin
        if (rdata != model_pitch) begin
          fail($sformatf("%s: SURF_PITCH reads %h, expected %h", what, rdata, model_pitch));
        end
      end
      8'h04, 8'h05, 8'h06: begin
        if (count_zero(ack_time)) begin
          if (rdata != 32'd0) begin
            fail($sformatf("%s: counter reads %0d, expected 0 over a core reset", what, rdata));
          end
        end else if (!count_allowed(addr - 8'h04, rdata, ack_time)) begin
          fail($sformatf("%s: counter reads %0d, not a count shown 3 to 4 reg_clk cycles before", what, rdata));
        end
      end
      default: begin
        if (rdata != 32'd0) begin
          fail($sformatf("%s: unused address reads %h", what, rdata));
        end
      end
    endcase
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    bit          done;
    access(1'b1, addr, wdata, ignored, done);
    if (!done) begin
      fail($sformatf("write of address %0h cut", addr));
    end
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, 32'd0, rdata, done);
    if (!done) begin
      fail($sformatf("read of address %0h cut", addr));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_reg(8'h01, status);
      tries++;
    end while (!status[0] && tries < 100);
    if (!status[0]) begin
      fail($sformatf("%s: STATUS.idle never set", what));
    end
  endtask

  // Once the core is quiet, counter reads are exact.
  task automatic check_counters(input string what);
    logic [31:0] value;
    repeat (8) @(negedge reg_clk);
    read_reg(8'h04, value);
    if (value != span_true) begin
      fail($sformatf("%s: SPAN_COUNT reads %0d, expected %0d", what, value, span_true));
    end
    read_reg(8'h05, value);
    if (value != block_true) begin
      fail($sformatf("%s: BLOCK_COUNT reads %0d, expected %0d", what, value, block_true));
    end
    read_reg(8'h06, value);
    if (value != stall_true) begin
      fail($sformatf("%s: STALL_COUNT reads %0d, expected %0d", what, value, stall_true));
    end
  endtask

  task automatic random_reads(input int count);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      read_reg(8'($urandom_range(7)), value);
    end
  endtask

  task automatic disable_and_drain(input string what);
    write_reg(8'h00, 32'd0);
    traffic = 1'b0;
    wait_idle(what);
  endtask

  // A request held high through a register reset, or raised in the first
  // reg_clk cycle after it, is sampled at edge 3 after the pin rises and
  // acknowledged at edge 4, or 5 if a synchronizer resolves late.
  task automatic request_over_reg_reset(input bit raise_after);
    int          edges;
    logic [31:0] value;
    realtime     rise;
    @(posedge reg_clk);
    drive_delay();
    reg_write = 1'b0;
    reg_addr = 8'h03;
    if (!raise_after) begin
      reg_req = 1'b1;
    end
    #0.5;
    reg_reset(20.0 + 0.1 * $urandom_range(50));
    rise = $realtime;
    if (raise_after) begin
      #(0.1 * $urandom_range(40));
      settle();
      reg_req = 1'b1;
    end
    while (!reg_ack && $realtime < rise + 100.0) begin
      @(posedge reg_clk);
      #0.01;
    end
    edges = int'((ack_edge - next_reg_edge(rise)) / 5.0) + 1;
    if (!reg_ack || edges < 4 || edges > 5) begin
      fail($sformatf("reg_ack rose at reg_clk edge %0d after the reg_rst_n pin rose, expected 4 or 5", edges));
    end
    value = reg_rdata;
    if (value != 32'd0) begin
      fail($sformatf("first read after the register reset reads %h", value));
    end
    accesses++;
    reads++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (2) @(negedge reg_clk);
  endtask

  // CUT WRITES
  // The pin falls at a chosen offset from the write's edge n+1. The register
  // side works on through edge 2 after the pin falls, or 3 if late.
  int cut_points = 0;

  task automatic cut_write(input logic [7:0] addr, input logic [31:0] wdata, input real offset);
    logic [31:0] ignored;
    bit          done;
    realtime     write_edge;
    realtime     fall;
    realtime     first_edge;
    bit          took;
    fork
      access(1'b1, addr, wdata, ignored, done);
      begin
        @(posedge reg_req);
        write_edge = next_reg_edge(req_time) + 5.0;
        if (write_edge + offset > $realtime) begin
          #(write_edge + offset - $realtime);
        end
        settle();
        fall = $realtime;
        reg_reset(20.0 + 0.1 * $urandom_range(50));
      end
      begin
        @(posedge reg_req);
        #(next_reg_edge(req_time) + 5.01 - $realtime);
        case (addr)
          8'h00: took = dut.ctrl_enable;
          8'h02: took = dut.surf_base_reg == wdata;
          default: took = dut.surf_pitch_reg == wdata;
        endcase
      end
    join
    cut_points++;
    first_edge = next_reg_edge(fall);
    if (write_edge <= first_edge + 5.001 && !took) begin
      fail($sformatf("write of address %0h cut at %.3f ns from the pin fall, at or before reg_clk edge 2, did not take effect",
                     addr, write_edge - fall));
    end
    if (write_edge >= first_edge + 14.999 && took) begin
      fail($sformatf("write of address %0h cut at %.3f ns from the pin fall, at or after reg_clk edge 4, took effect",
                     addr, write_edge - fall));
    end
    repeat (12) @(negedge reg_clk);
  endtask

  // BACKGROUND EVENTS
  bit random_on = 1'b0;

  initial begin
    forever begin
      while (!random_on) begin
        #10;
      end
      #(20 + $urandom_range(400));
      if (!random_on) begin
        continue;
      end
      case ($urandom_range(19))
        0, 1, 2, 3, 4, 5, 6, 7: pulse_flag($urandom_range(3));
        8, 9, 10, 11, 12: traffic = !traffic;
        13, 14: core_reset(20.0 + 0.1 * $urandom_range(200));
        15, 16: reg_reset(20.0 + 0.1 * $urandom_range(200));
        17: both_reset(20.0 + 0.1 * $urandom_range(100));
        default: ;
      endcase
    end
  end

  initial begin
    #3ms;
    $display("ERROR watchdog: cce_regs_late_tb did not finish");
    $display("FAIL cce_regs_late_tb");
    $finish;
  end

  // TESTS
  logic [31:0] value;
  logic [31:0] base;
  logic [31:0] pitch;
  bit          done;

  initial begin
    // INITIAL RESET OF BOTH DOMAINS
    #(24.0 + 0.1 * $urandom_range(30));
    settle();
    rst_pin = 1'b1;
    core_falls.push_back(0.0);
    core_rises.push_back($realtime);
    #(0.1 * $urandom_range(30));
    settle();
    reg_rst_pin = 1'b1;
    reg_falls.push_back(0.0);
    reg_rises.push_back($realtime);
    rise_state = RISE_NONE;
    repeat (2) @(posedge reg_clk);
    checks_on = 1'b1;
    $display("cce_regs_late_tb: clk period %0d ps, first rising edge at %0d ps", clk_ps, clk_phase_ps);

    // RESET VALUES AND THE MAP
    for (int address = 0; address < 8; address++) begin
      read_reg(8'(address), value);
    end
    read_reg(8'hff, value);
    wait_idle("reset");
    write_reg(8'h07, 32'hffff_ffff);
    write_reg(8'hff, 32'hffff_ffff);
    read_reg(8'h07, value);
    write_reg(8'h00, 32'hffff_fffe);
    read_reg(8'h00, value);

    // SURFACES
    // Enable set and cleared with traffic, reads while enabled, SURF_* written
    // while enabled and taken at the next rise.
    for (int round = 0; round < 24; round++) begin
      base = $urandom;
      pitch = $urandom;
      write_reg(8'h02, base);
      write_reg(8'h03, pitch);
      write_reg(8'h00, $urandom | 32'h1);
      read_reg(8'h01, value);
      traffic = 1'b1;
      random_reads($urandom_range(6));
      if (round % 3 == 0) begin
        write_reg(8'h02, $urandom);
      end
      if (round % 4 == 1) begin
        pulse_flag($urandom_range(3));
      end
      random_reads($urandom_range(4));
      write_reg(8'h00, 32'd0);
      read_reg(8'h01, value);
      traffic = 1'b0;
      random_reads($urandom_range(3));
      wait_idle($sformatf("surface round %0d", round));
      if (round % 6 == 5) begin
        check_counters($sformatf("surface round %0d", round));
      end
    end

    // SET AND CLEAR AT EACH SPACING
    for (int spacing = 0; spacing < 12; spacing++) begin
      write_reg(8'h00, 32'd1);
      repeat (spacing) @(negedge reg_clk);
      write_reg(8'h00, 32'd0);
      for (int i = 0; i < 3; i++) begin
        read_reg(8'h01, value);
      end
      wait_idle("spacing sweep");
    end

    // FLAGS
    for (int f = 0; f < 4; f++) begin
      for (int count = 1; count < 4; count++) begin
        repeat (count) pulse_flag(f);
        repeat (9) @(negedge reg_clk);
        read_reg(8'h01, value);
        write_reg(8'h01, 32'h1e);
        read_reg(8'h01, value);
      end
    end
    for (int offset = 0; offset < 160; offset++) begin
      fork
        pulse_flag(offset % 4);
        begin
          repeat (offset % 80) @(negedge clk);
          write_reg(8'h01, 32'h1e);
        end
      join
      repeat (9) @(negedge reg_clk);
      read_reg(8'h01, value);
      write_reg(8'h01, 32'h1e);
    end

    // CORE RESET IN EACH CYCLE OF THE ENABLE CROSSING
    // The hold ignores rst_n, so the take-up keeps its edge.
    for (int offset = 0; offset < 14; offset++) begin
      fork
        write_reg(8'h00, 32'd1);
        begin
          @(posedge dut.ctrl_enable);
          repeat (offset) @(posedge clk);
          #0.2;
          core_reset(20.0);
        end
      join
      read_reg(8'h00, value);
      repeat (4) @(negedge reg_clk);
      disable_and_drain("core reset over the enable crossing");
    end

    // CORE RESET ALONE IN MID-TRAFFIC, WITH THE ENABLE SET
    write_reg(8'h02, 32'h8000_1000);
    write_reg(8'h03, 32'h0000_4000);
    write_reg(8'h00, 32'd1);
    for (int i = 0; i < 8; i++) begin
      traffic = 1'b1;
      pulse_flag(i % 4);
      repeat (20 + $urandom_range(40)) @(negedge clk);
      fork
        core_reset(20.0 + 0.1 * $urandom_range(100));
        random_reads(3);
      join
      // First access in the first cycle after the reset ends
      read_reg(8'h00, value);
      read_reg(8'h02, value);
      random_reads(4);
    end
    traffic = 1'b0;
    check_counters("after core resets");
    disable_and_drain("after core resets");

    // COUNTER READS THROUGH A CORE RESET
    write_reg(8'h00, 32'd1);
    traffic = 1'b1;
    span_percent = 100;
    for (int i = 0; i < 48; i++) begin
      repeat (10 + $urandom_range(30)) @(negedge clk);
      fork
        core_reset(20.0 + 0.1 * $urandom_range(50));
        begin
          read_reg(8'h04 + 8'($urandom_range(2)), value);
          #1;
          while (!rst_pin) begin
            #0.1;
          end
          repeat (i % 4) @(negedge reg_clk);
          for (int j = 0; j < 3; j++) begin
            read_reg(8'h04 + 8'($urandom_range(2)), value);
          end
        end
      join
    end
    span_percent = 50;
    traffic = 1'b0;
    disable_and_drain("after counter reads through core resets");

    // LAST SPAN BEFORE THE ENABLE FALLS
    // An idle core takes one span at the last edge before frag_ready falls,
    // and STATUS is read right after the clear.
    last_span = 1'b1;
    for (int i = 0; i < 200; i++) begin
      write_reg(8'h00, 32'd1);
      repeat ($urandom_range(1)) @(negedge reg_clk);
      write_reg(8'h00, 32'd0);
      for (int j = 0; j < 4; j++) begin
        read_reg(8'h01, value);
      end
      wait_idle("after the last span");
    end
    last_span = 1'b0;

    // REGISTER RESET ALONE IN MID-TRAFFIC
    for (int i = 0; i < 8; i++) begin
      write_reg(8'h02, $urandom);
      write_reg(8'h00, 32'd1);
      traffic = 1'b1;
      pulse_flag(i % 4);
      repeat (20 + $urandom_range(60)) @(negedge clk);
      fork
        reg_reset(20.0 + 0.1 * $urandom_range(100));
        begin
          #1;
          random_reads(2);
        end
      join
      read_reg(8'h00, value);
      read_reg(8'h01, value);
      read_reg(8'h04, value);
      traffic = 1'b0;
      wait_idle("after register reset");
      check_counters("after register reset");
    end

    // BOTH RESETS AT THE MINIMUM LENGTH
    for (int i = 0; i < 6; i++) begin
      write_reg(8'h00, 32'd1);
      traffic = 1'b1;
      pulse_flag(3);
      repeat (10 + $urandom_range(40)) @(negedge clk);
      both_reset(20.0);
      traffic = 1'b0;
      read_reg(8'h00, value);
      read_reg(8'h01, value);
      wait_idle("after both resets");
      check_counters("after both resets");
    end

    // FIRST REQUEST AFTER A REGISTER RESET
    for (int i = 0; i < 8; i++) begin
      request_over_reg_reset(i % 2 == 1);
    end

    // CORE RESET IN EACH CORE CYCLE AFTER A TOGGLE FLIPS: NO FALSE FLAG
    for (int phase = 0; phase < 16; phase++) begin
      pulse_flag(phase % 4);
      repeat (9) @(negedge reg_clk);
      write_reg(8'h01, 32'h1e);
      read_reg(8'h01, value);
      repeat (phase) @(negedge clk);
      core_reset(20.0);
      repeat (10) @(negedge reg_clk);
      read_reg(8'h01, value);
      if (value[4:1] != 4'd0) begin
        fail($sformatf("flag %h after a core reset at phase %0d", value[4:1], phase));
      end
    end

    // CUT WRITES
    // CTRL.enable set, or a SURF_* write, cut at offsets from 12 ns before
    // edge n+1 to 12 ns after it, across the host's capture at 5 ns and the
    // seven clk periods of the hold.
    for (int step = 0; step <= 120; step++) begin
      real offset;
      offset = -12.0 + 0.2 * step;
      if (step % 4 == 3) begin
        cut_write(8'h02 + 8'((step / 4) % 2), $urandom | 32'h1, offset);
        write_reg(8'h00, 32'd1);
        read_reg(8'h02, value);
        disable_and_drain("after a cut SURF write");
      end else begin
        cut_write(8'h00, 32'd1, offset);
        read_reg(8'h00, value);
        wait_idle("after a cut CTRL write");
      end
    end
    // Offsets close to seven clk periods, where the margin is smallest
    for (int step = 0; step < 40; step++) begin
      cut_write(8'h00, 32'd1, 7.0 * clk_period - 0.9 + 0.025 * step);
      read_reg(8'h00, value);
      wait_idle("after a cut CTRL write near seven clk periods");
    end

    // RANDOM TRAFFIC WITH RESETS OF EITHER DOMAIN
    random_on = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      automatic int          choice = $urandom_range(99);
      automatic logic [31:0] data = $urandom;
      if (choice < 25) begin
        access(1'b0, 8'h01, 32'd0, value, done);
      end else if (choice < 35) begin
        access(1'b0, 8'h00, 32'd0, value, done);
      end else if (choice < 45) begin
        access(1'b0, 8'h02 + 8'($urandom_range(1)), 32'd0, value, done);
      end else if (choice < 60) begin
        access(1'b0, 8'h04 + 8'($urandom_range(2)), 32'd0, value, done);
      end else if (choice < 63) begin
        access(1'b0, 8'h07 + 8'($urandom_range(1) * 8'hf8), 32'd0, value, done);
      end else if (choice < 75) begin
        access(1'b1, 8'h00, data, value, done);
      end else if (choice < 85) begin
        access(1'b1, 8'h02 + 8'($urandom_range(1)), data, value, done);
      end else if (choice < 95) begin
        access(1'b1, 8'h01, data, value, done);
      end else begin
        access(1'b1, 8'h07 + 8'($urandom_range(1) * 8'hf8), data, value, done);
      end
      repeat ($urandom_range(3)) @(negedge reg_clk);
    end
    random_on = 1'b0;
    traffic = 1'b0;
    while (core_reset_busy || !rst_pin || !reg_rst_pin) begin
      #1;
    end
    #100;
    disable_and_drain("after random traffic");
    check_counters("at the end");

    // SUMMARY
    $display("cce_regs_late_tb: %0d accesses completed (%0d writes, %0d reads), %0d cut by reg_rst_n, %0d cut-write offsets",
             accesses, writes, reads, cut_accesses, cut_points);
    $display("cce_regs_late_tb: resets %0d reg_rst_n, %0d rst_n, %0d both", reg_resets, core_resets, both_resets);
    $display("cce_regs_late_tb: enable %0d take-ups (%0d at edge 11), %0d falls, %0d sets cut within seven clk periods",
             take_ups, late_take_ups, enable_falls, cut_sets);
    $display("cce_regs_late_tb: %0d flag raises met their clearing write", coincidences);
    report_late("u_core_reset", u_core_reset.u_stages.late_transfers, u_core_reset.u_stages.transfers);
    report_late("u_reg_reset", u_reg_reset.u_stages.late_transfers, u_reg_reset.u_stages.transfers);
    report_late("dut.u_sync_reg_pin", dut.u_sync_reg_pin.late_transfers, dut.u_sync_reg_pin.transfers);
    report_late("dut.u_sync_to_core", dut.u_sync_to_core.late_transfers, dut.u_sync_to_core.transfers);
    report_late("dut.u_sync_to_reg", dut.u_sync_to_reg.late_transfers, dut.u_sync_to_reg.transfers);
    report_bit("dut.u_sync_to_core reg_rst_n", dut.u_sync_to_core.late_bits[2]);
    report_bit("dut.u_sync_to_core enable", dut.u_sync_to_core.late_bits[1]);
    report_bit("dut.u_sync_to_core generation", dut.u_sync_to_core.late_bits[0]);
    report_bit("dut.u_sync_to_reg rst_n", dut.u_sync_to_reg.late_bits[102]);
    report_bit("dut.u_sync_to_reg generation", dut.u_sync_to_reg.late_bits[101]);
    report_bit("dut.u_sync_to_reg idle", dut.u_sync_to_reg.late_bits[100]);
    for (int f = 0; f < 4; f++) begin
      report_bit($sformatf("dut.u_sync_to_reg flag toggle %0d", f + 1), dut.u_sync_to_reg.late_bits[96 + f]);
    end
    if (late_take_ups == 0) begin
      fail($sformatf("no take-up at edge 11 in %0d take-ups", take_ups));
    end
    if (cut_sets == 0) begin
      fail("no CTRL.enable set was cut within seven clk periods");
    end
    if (coincidences == 0) begin
      fail("no flag raise met its clearing write");
    end
    $display("cce_regs_late_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS cce_regs_late_tb");
    end else begin
      $display("FAIL cce_regs_late_tb");
    end
    $finish;
  end

  task automatic report_late(input string name, input int late, input int transfers);
    $display("late %s: %0d late of %0d transfers", name, late, transfers);
    if (late == 0) begin
      fail($sformatf("no late transfer on %s", name));
    end
  endtask

  task automatic report_bit(input string name, input int late);
    $display("late %s: %0d", name, late);
    if (late == 0) begin
      fail($sformatf("no late transfer on %s", name));
    end
  endtask

endmodule
