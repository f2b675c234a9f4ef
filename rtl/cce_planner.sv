// Budget planner: running cost per width-table entry and the plan entry of each block.
module cce_planner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // STALL CONDITIONS
  input  logic        ing_wr_valid,
  input  logic        ing_wr_bank,
  input  logic        sch_rd_valid,
  input  logic        sch_rd_bank,
  input  logic        obuf_full,

  // SPAN EVENT
  input  logic        ev_valid,
  input  logic [5:0]  ev_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ev_span,         // only the row parity sets the costs
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  ev_rate,
  input  logic        ev_first,
  input  logic        ev_last,

  // PLAN-STATE REGISTER FILE
  output logic        plan_rd_en,
  output logic [5:0]  plan_rd_addr,
  input  logic [63:0] plan_rd_data,
  output logic        plan_wr_en,
  output logic [5:0]  plan_wr_addr,
  output logic [63:0] plan_wr_data,
  output logic [63:0] plan_wr_mask,

  // PLAN RESULT
  output logic        done_valid,
  output logic [5:0]  done_slot,
  output logic [1:0]  done_entry
);

  localparam logic [11:0] BUDGET = 12'd960;

  // STALL COPY
  (* keep = "true" *) logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~stall_q) | obuf_full;
    end
  end

  // P0 QUAD COSTS
  // A quad that stores a base costs 32 + 12w, a coarse quad that takes the
  // base of its footprint's anchor costs 16w.
  function automatic logic [7:0] quad_cost(input logic [2:0] code, input logic row_odd,
                                           input logic column_odd, input logic [1:0] entry);
    logic [2:0] width;
    logic       anchor;
    logic [2:0] class_code;
    class_code = (code == 3'd7) ? 3'd0 : code;
    case (class_code)
      3'd4: anchor = ~row_odd;
      3'd5: anchor = ~column_odd;
      3'd6: anchor = ~row_odd & ~column_odd;
      default: anchor = 1'b1;
    endcase
    case (class_code)
      3'd0: width = (entry == 2'd0) ? 3'd6 : (entry == 2'd1) ? 3'd4 : (entry == 2'd2) ? 3'd3 : 3'd2;
      3'd1, 3'd2: width = (entry == 2'd0) ? 3'd5 : (entry == 2'd1) ? 3'd4 : (entry == 2'd2) ? 3'd3 : 3'd2;
      3'd3: width = (entry == 2'd0) ? 3'd4 : (entry == 2'd1) ? 3'd3 : 3'd2;
      default: width = (entry == 2'd0) ? 3'd3 : 3'd2;
    endcase
    if (anchor) begin
      quad_cost = 8'd32 + 8'd12 * 8'(width);
    end else begin
      quad_cost = 8'd16 * 8'(width);
    end
  endfunction

  logic [8:0] span_cost [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      span_cost[e] = 9'(quad_cost(ev_rate[2:0], ev_span[1], 1'b0, 2'(e)))
                   + 9'(quad_cost(ev_rate[5:3], ev_span[1], 1'b1, 2'(e)));
    end
  end

  // P0 PLAN-STATE READ
  // The entry written from P2 in this cycle is not read, because the macro
  // leaves that case undefined. P1 then takes the total from P3 instead.
  // While stalled the read is issued again for the span held in P1.
  logic        p1_valid;
  logic [5:0]  p1_slot;
  logic        p1_first;
  logic        p2_valid;
  logic [5:0]  p2_slot;
  logic [5:0]  read_slot;
  logic        read_needed;
  logic        p0_from_p3;

  assign read_slot = stall_q ? p1_slot : ev_slot;
  assign read_needed = stall_q ? (p1_valid & ~p1_first) : (ev_valid & ~ev_first);
  assign p0_from_p3 = p2_valid & (p2_slot == ev_slot);
  assign plan_rd_en = read_needed & ~(plan_wr_en & (plan_wr_addr == read_slot));
  assign plan_rd_addr = read_slot;

  // P1 REGISTER
  logic [8:0] p1_cost [4];
  logic       p1_last;
  logic       p1_from_p3;
  logic       p1_from_p2;
  logic       p1_clk;
  logic       p1_gate_en;

  assign p1_gate_en = ~rst_n | (~stall_q & (ev_valid | p1_valid));

  cce_clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (p1_gate_en),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= ev_valid;
    end
    p1_slot <= ev_slot;
    p1_first <= ev_first;
    p1_last <= ev_last;
    p1_from_p3 <= p0_from_p3;
    for (int e = 0; e < 4; e++) begin
      p1_cost[e] <= span_cost[e];
    end
  end

  // P1 RUNNING TOTALS
  // Back-to-back spans of one block take the P2 total, so each block is
  // re-planned every cycle. A new block starts from zero. The sum and the plan
  // entry are formed from the P2 total and from the other sources apart, and
  // the bypass select comes last, so that the loop through P2 holds only the
  // add and the budget compare.
  logic [11:0] p2_total [4];
  logic [11:0] p3_total [4];
  logic [11:0] other_total [4];
  (* keep *) logic [11:0] loop_sum [4];
  (* keep *) logic [11:0] other_sum [4];
  logic [11:0] new_total [4];
  logic [2:0]  loop_fits;
  logic [2:0]  other_fits;
  logic [1:0]  loop_entry;
  logic [1:0]  other_entry;
  logic [1:0]  entry;
  logic        take_loop;

  assign take_loop = p1_from_p2 & ~p1_first;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (p1_first) begin
        other_total[e] = 12'd0;
      end else if (p1_from_p3) begin
        other_total[e] = p3_total[e];
      end else begin
        other_total[e] = plan_rd_data[12*e +: 12];
      end
      loop_sum[e] = p2_total[e] + 12'(p1_cost[e]);
      other_sum[e] = other_total[e] + 12'(p1_cost[e]);
      new_total[e] = take_loop ? loop_sum[e] : other_sum[e];
    end
    for (int e = 0; e < 3; e++) begin
      loop_fits[e] = (loop_sum[e] <= BUDGET);
      other_fits[e] = (other_sum[e] <= BUDGET);
    end
  end

  // Plan entry: the widest entry that fits. Entry 3 always fits.
  assign loop_entry = loop_fits[0] ? 2'd0 : loop_fits[1] ? 2'd1 : loop_fits[2] ? 2'd2 : 2'd3;
  assign other_entry = other_fits[0] ? 2'd0 : other_fits[1] ? 2'd1 : other_fits[2] ? 2'd2 : 2'd3;
  assign entry = take_loop ? loop_entry : other_entry;

  // P2 REGISTER
  logic       p2_done;
  logic [1:0] p2_entry;
  logic       p2_clk;
  logic       p2_gate_en;

  assign p2_gate_en = ~rst_n | (~stall_q & (p1_valid | p2_valid));

  cce_clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (p2_gate_en),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  // The match of P1 and P2 is formed here for the next cycle, from the spans
  // that move into them. P2 holds with P1 under the stall, and when P2 alone
  // moves, P1 is empty and the match is clear.
  always_ff @(posedge p2_clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_done <= 1'b0;
      p1_from_p2 <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_done <= p1_valid & p1_last;
      p1_from_p2 <= p1_valid & (p1_slot == ev_slot);
    end
    p2_slot <= p1_slot;
    p2_entry <= entry;
    for (int e = 0; e < 4; e++) begin
      p2_total[e] <= new_total[e];
    end
  end

  // P2 WRITE-BACK
  assign plan_wr_en = p2_valid & ~stall_q;
  assign plan_wr_addr = p2_slot;
  assign plan_wr_data = {16'd0, p2_total[3], p2_total[2], p2_total[1], p2_total[0]};
  assign plan_wr_mask = {16'd0, {48{1'b1}}};

  // PLAN RESULT
  assign done_valid = p2_done;
  assign done_slot = p2_slot;
  assign done_entry = p2_entry;

  // P3 REGISTER
  logic p3_clk;
  logic p3_gate_en;

  assign p3_gate_en = ~stall_q & p2_valid;

  cce_clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (p3_gate_en),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    for (int e = 0; e < 4; e++) begin
      p3_total[e] <= p2_total[e];
    end
  end

endmodule
