// Register port with its four-phase handshake and the crossings to and from the core clock.
module cce_regs (
  // REGISTER PORT (reg_clk)
  input  logic        reg_clk,
  input  logic        reg_rst_n,       // synchronized register-port reset
  input  logic        reg_rst_pin_n,   // register-port reset pin
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE (clk)
  input  logic        clk,
  input  logic        rst_n,           // synchronized core reset
  input  logic        scan_en,
  input  logic        ing_wr_valid,
  input  logic        ing_wr_bank,
  input  logic        sch_rd_valid,
  input  logic        sch_rd_bank,
  input  logic        obuf_full,
  output logic        enable,
  output logic [31:0] surf_base,
  output logic [31:0] surf_pitch,
  input  logic        span_accepted,
  input  logic        block_sent,
  input  logic        flag_repeat,
  input  logic        flag_reserved,
  input  logic        flag_breach,
  input  logic        flag_overflow,
  input  logic        core_idle
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SURF_BASE = 8'h02;
  localparam logic [7:0] ADDR_SURF_PITCH = 8'h03;
  localparam logic [7:0] ADDR_SPAN_COUNT = 8'h04;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h05;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h06;

  // Register-side state read by the core
  logic        ctrl_enable;
  logic        ctrl_generation;   // toggles to ask the core for an echo
  logic [31:0] surf_base_reg;
  logic [31:0] surf_pitch_reg;

  //==========================================================================
  // CORE DOMAIN
  //==========================================================================

  // STALL COPY
  (* keep = "true" *) logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~stall_q) | obuf_full;
    end
  end

  // CROSSINGS INTO THE CORE
  logic reg_reset_seen_n;
  logic enable_sync;
  logic generation_sync;

  cce_sync #(.WIDTH(3)) u_sync_to_core (
    .clk (clk),
    .d   ({reg_rst_n, ctrl_enable, ctrl_generation}),
    .q   ({reg_reset_seen_n, enable_sync, generation_sync})
  );

  // ENABLE HOLD
  // The register reset reaches the core two reg_clk edges after its pin, later
  // than a write's enable, so the pin is also synchronized here. A set enable
  // is taken up only after eight cycles with the pin seen high, and the seen
  // pin also gates the enable directly. A pin that falls less than seven core
  // cycles after the write's reg_ack rose (6.09 ns at 870 ps) then keeps the
  // write's enable out of the core, which covers a host that captures reg_ack
  // at the reg_clk edge 5 ns after it rose. The hold leaves rst_n alone, so
  // that the core takes up a standing enable as soon as its own reset ends.
  localparam logic [2:0] HOLD_CYCLES = 3'd7;   // counted after the enable is seen

  logic       reg_pin_seen_n;
  logic [2:0] hold_count;
  logic       enable_held;

  cce_sync #(.WIDTH(1)) u_sync_reg_pin (
    .clk (clk),
    .d   (reg_rst_pin_n),
    .q   (reg_pin_seen_n)
  );

  always_ff @(posedge clk) begin
    if (!enable_sync || !reg_pin_seen_n) begin
      hold_count <= 3'd0;
      enable_held <= 1'b0;
    end else begin
      if (hold_count != HOLD_CYCLES) begin
        hold_count <= hold_count + 3'd1;
      end
      enable_held <= (hold_count == HOLD_CYCLES);
    end
  end

  // ENABLE AND SURFACE
  // SURF_BASE and SURF_PITCH are stable while enable is low, so the core
  // samples them directly at the rise of its enable.
  logic enable_q;
  logic take_surface;
  logic surface_clk;

  assign take_surface = enable & ~enable_q;

  // Ingest takes the enable without a further register, so a cleared enable
  // stops frag_ready within four core cycles of reg_ack.
  assign enable = enable_sync & reg_reset_seen_n & reg_pin_seen_n & enable_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  cce_clock_gate u_gate_surface (
    .clk         (clk),
    .enable      (take_surface),
    .test_enable (scan_en),
    .gated_clk   (surface_clk)
  );

  always_ff @(posedge surface_clk) begin
    surf_base <= surf_base_reg;
    surf_pitch <= surf_pitch_reg;
  end

  // IDLE AND GENERATION ECHO
  // The generation is echoed three cycles after it arrives, by which time a
  // cleared enable of the same write has reached enable_q and the idle flag
  // below. Ingest's idle flag counts a span one cycle after its transfer, so
  // the transfer's own cycle is masked, or a span taken at the last edge before
  // the enable fell would show the core idle for one cycle.
  logic       core_idle_q;
  logic [2:0] generation_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle_q <= 1'b0;
      generation_delay <= 3'd0;
    end else begin
      core_idle_q <= core_idle & ~enable_q & ~span_accepted;
      generation_delay <= {generation_delay[1:0], generation_sync};
    end
  end

  // STATUS COUNTERS
  // Each Gray register follows its binary count one cycle later, so it changes
  // in at most one bit per core cycle.
  logic [31:0] span_count;
  logic [31:0] block_count;
  logic [31:0] stall_count;
  logic [31:0] span_gray;
  logic [31:0] block_gray;
  logic [31:0] stall_gray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_count <= 32'd0;
      block_count <= 32'd0;
      stall_count <= 32'd0;
      span_gray <= 32'd0;
      block_gray <= 32'd0;
      stall_gray <= 32'd0;
    end else begin
      span_count <= span_count + 32'(span_accepted);
      block_count <= block_count + 32'(block_sent);
      stall_count <= stall_count + 32'(stall_q);
      span_gray <= span_count ^ (span_count >> 1);
      block_gray <= block_count ^ (block_count >> 1);
      stall_gray <= stall_count ^ (stall_count >> 1);
    end
  end

  // STICKY FLAG TOGGLES
  // Events are gathered and each toggle moves at most once every 16 core
  // cycles, three reg_clk cycles, so the register side sees every level. Two
  // events closer than that would otherwise flip a toggle back unseen.
  logic [3:0] flag_events;
  logic [3:0] flag_pending;
  logic [3:0] flag_toggle;   // repeat, reserved_rate, map_breach, slot_overflow
  logic [3:0] toggle_tick;

  assign flag_events = {flag_overflow, flag_breach, flag_reserved, flag_repeat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_pending <= 4'd0;
      flag_toggle <= 4'd0;
      toggle_tick <= 4'd0;
    end else begin
      toggle_tick <= toggle_tick + 4'd1;
      if (toggle_tick == 4'd0) begin
        flag_toggle <= flag_toggle ^ (flag_pending | flag_events);
        flag_pending <= 4'd0;
      end else begin
        flag_pending <= flag_pending | flag_events;
      end
    end
  end

  //==========================================================================
  // REGISTER DOMAIN
  //==========================================================================

  // CROSSINGS INTO THE REGISTER DOMAIN
  logic        core_reset_seen_n;
  logic        generation_back;
  logic        idle_sync;
  logic [3:0]  toggle_sync;
  logic [95:0] gray_sync;

  cce_sync #(.WIDTH(103)) u_sync_to_reg (
    .clk (reg_clk),
    .d   ({rst_n, generation_delay[2], core_idle_q, flag_toggle, stall_gray, block_gray, span_gray}),
    .q   ({core_reset_seen_n, generation_back, idle_sync, toggle_sync, gray_sync})
  );

  // Counters and toggles pass one more register, so that a reset of the core,
  // which changes many bits at once, is seen here no later than its data.
  logic [3:0]  toggle_rx;
  logic [3:0]  toggle_ref;
  logic [95:0] gray_rx;

  always_ff @(posedge reg_clk) begin
    toggle_rx <= toggle_sync;
    toggle_ref <= toggle_rx;
    gray_rx <= gray_sync;
  end

  // RESET WINDOWS
  // Flags are not raised while either side is in reset and for two cycles
  // after. Counters read zero over the same window of a core reset.
  logic [1:0] any_quiet;
  logic [1:0] core_quiet;
  logic       flag_window;
  logic       count_window;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_reset_seen_n) begin
      any_quiet <= 2'b11;
    end else begin
      any_quiet <= {any_quiet[0], 1'b0};
    end
    if (!core_reset_seen_n) begin
      core_quiet <= 2'b11;
    end else begin
      core_quiet <= {core_quiet[0], 1'b0};
    end
  end

  assign flag_window = ~reg_rst_n | ~core_reset_seen_n | (|any_quiet);
  assign count_window = ~core_reset_seen_n | (|core_quiet);

  // HANDSHAKE
  // The request is sampled at one edge and served at the next, where reg_ack
  // rises and a write takes effect.
  logic        request_q;
  logic        access;
  logic        write_access;
  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req & ~ack_q;
    end
  end

  assign access = request_q & ~ack_q;
  assign write_access = access & reg_write;
  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // STATUS FLAGS
  logic [3:0] sticky;
  logic [3:0] flag_raise;
  logic [3:0] flag_clear;

  assign flag_raise = (toggle_rx ^ toggle_ref) & {4{~flag_window}};
  assign flag_clear = (write_access && reg_addr == ADDR_STATUS) ? reg_wdata[4:1] : 4'd0;

  // A flag raised in the cycle of its clearing write stays set.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~flag_clear) | flag_raise;
    end
  end

  // IDLE
  // A CTRL write asks the core to echo the generation, unless an echo is still
  // out. Toggling twice before the echo would make it look answered.
  logic ctrl_write;
  logic echo_pending;
  logic generation_settled;
  logic idle;

  assign ctrl_write = write_access && (reg_addr == ADDR_CTRL);
  assign echo_pending = (generation_back != ctrl_generation);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl_generation <= 1'b0;
      generation_settled <= 1'b0;
    end else begin
      if (ctrl_write && !echo_pending) begin
        ctrl_generation <= ~ctrl_generation;
      end
      generation_settled <= ~echo_pending & ~ctrl_write;
    end
  end

  assign idle = ~ctrl_enable & ~echo_pending & generation_settled & idle_sync;

  // CONTROL REGISTERS
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl_enable <= 1'b0;
      surf_base_reg <= 32'd0;
      surf_pitch_reg <= 32'd0;
    end else if (write_access) begin
      case (reg_addr)
        ADDR_CTRL: ctrl_enable <= reg_wdata[0];
        ADDR_SURF_BASE: surf_base_reg <= reg_wdata;
        ADDR_SURF_PITCH: surf_pitch_reg <= reg_wdata;
        default: ;
      endcase
    end
  end

  // READ MUX
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary[31] = gray[31];
    for (int i = 30; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_STATUS: read_value = {27'd0, sticky, idle};
      ADDR_SURF_BASE: read_value = surf_base_reg;
      ADDR_SURF_PITCH: read_value = surf_pitch_reg;
      ADDR_SPAN_COUNT: read_value = count_window ? 32'd0 : gray_to_binary(gray_rx[31:0]);
      ADDR_BLOCK_COUNT: read_value = count_window ? 32'd0 : gray_to_binary(gray_rx[63:32]);
      ADDR_STALL_COUNT: read_value = count_window ? 32'd0 : gray_to_binary(gray_rx[95:64]);
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if (access) begin
      ack_q <= 1'b1;
      rdata_q <= reg_write ? 32'd0 : read_value;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end
  end

endmodule
