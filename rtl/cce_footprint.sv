// Footprint map writes and the queue of complete blocks with their plan entries.
module cce_footprint (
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
  input  logic [2:0]  ev_span,
  input  logic [5:0]  ev_rate,

  // MAP REGISTER FILE WRITE
  output logic        map_wr_en,
  output logic [5:0]  map_wr_addr,
  output logic [63:0] map_wr_data,
  output logic [63:0] map_wr_mask,

  // PLAN RESULT
  input  logic        done_valid,
  input  logic [5:0]  done_slot,
  input  logic [1:0]  done_entry,

  // COMPLETION QUEUE
  output logic        cq_valid,
  output logic [5:0]  cq_slot,
  output logic [1:0]  cq_entry,
  input  logic        cq_pop,

  // STATUS
  output logic        flag_reserved
);

  localparam int DEPTH = 64;

  // STALL COPY
  (* keep = "true" *) logic stall_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~stall_q) | obuf_full;
    end
  end

  // C0 REGISTER
  logic       c0_valid;
  logic [5:0] c0_slot;
  logic [2:0] c0_span;
  logic [5:0] c0_rate;
  logic       c0_clk;
  logic       c0_gate_en;

  assign c0_gate_en = ~rst_n | (~stall_q & (ev_valid | c0_valid));

  cce_clock_gate u_gate_c0 (
    .clk         (clk),
    .enable      (c0_gate_en),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  always_ff @(posedge c0_clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= ev_valid;
    end
    c0_slot <= ev_slot;
    c0_span <= ev_span;
    c0_rate <= ev_rate;
  end

  // MAP WRITE
  // The two quads of span s hold map bits [6s+5:6s], since quad q sits at 3q.
  assign map_wr_en = c0_valid & ~stall_q;
  assign map_wr_addr = c0_slot;
  assign map_wr_data = 64'(c0_rate) << (6 * c0_span);
  assign map_wr_mask = 64'(6'h3f) << (6 * c0_span);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_reserved <= 1'b0;
    end else begin
      flag_reserved <= ev_valid & ~stall_q & ((ev_rate[2:0] == 3'd7) | (ev_rate[5:3] == 3'd7));
    end
  end

  // COMPLETION QUEUE
  // The head entry is a register in front of the array, filled directly by a
  // push into an empty queue.
  logic [7:0] queue [DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;          // entries in the array, not counting the head
  logic       push;
  logic       pop;
  logic       head_take;
  logic       array_push;
  logic       array_pop;
  logic       queue_clk;

  assign push = done_valid & ~stall_q;
  assign pop = cq_pop & cq_valid & ~stall_q;
  assign head_take = ~cq_valid | pop;
  assign array_pop = head_take & (stored != 7'd0);
  assign array_push = push & ~(head_take & (stored == 7'd0));

  cce_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (array_push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[write_pointer] <= {done_slot, done_entry};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      cq_valid <= 1'b0;
    end else begin
      if (array_push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (array_pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + 7'(array_push) - 7'(array_pop);
      if (head_take) begin
        cq_valid <= (stored != 7'd0) | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      if (stored != 7'd0) begin
        {cq_slot, cq_entry} <= queue[read_pointer];
      end else begin
        {cq_slot, cq_entry} <= {done_slot, done_entry};
      end
    end
  end

  // CHECKS
  a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    array_push |-> (stored != 7'(DEPTH)));

endmodule
