// Span ingest: input register, block tag lookup, slot allocation and partial-buffer write.
module cce_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  // FRAGMENT INPUT
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic [23:0]  frag_addr,
  input  logic [2:0]   frag_span,
  input  logic [5:0]   frag_rate,

  // STALL CONDITIONS
  output logic         ing_wr_valid,
  output logic         ing_wr_bank,
  input  logic         sch_rd_valid,
  input  logic         sch_rd_bank,
  input  logic         obuf_full,

  // PARTIAL-BUFFER WRITE
  output logic         pb_wr_en,
  output logic         pb_wr_bank,
  output logic [7:0]   pb_wr_addr,
  output logic [255:0] pb_wr_data,
  output logic         ing_next_valid,
  output logic         ing_next_bank,

  // SPAN EVENT
  output logic         ev_valid,
  output logic [5:0]   ev_slot,
  output logic [2:0]   ev_span,
  output logic [5:0]   ev_rate,
  output logic         ev_first,
  output logic         ev_last,

  // SCHEDULER SIDE
  input  logic [5:0]   tag_rd_slot,
  output logic [23:0]  tag_rd_addr,
  input  logic         slot_release,
  input  logic [5:0]   slot_release_id,

  // STATUS
  output logic         span_accepted,
  output logic         flag_repeat,
  output logic         flag_overflow,
  output logic         ingest_idle
);

  localparam int SLOTS = 64;

  // STALL COPY
  (* keep = "true" *) logic stall_q;
  logic stall_d;

  assign stall_d = (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~stall_q) | obuf_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_d;
    end
  end

  // PIPELINE CONTROL
  logic hold_q;            // I2 waits for a free slot
  logic hold_d;
  logic advance;           // I0 to I2 move this cycle
  logic frag_ready_q;
  logic accept;

  assign advance = ~stall_q & ~hold_q;
  assign accept = frag_valid & frag_ready_q;
  assign frag_ready = frag_ready_q;

  // I0 INPUT REGISTER
  logic         i0_valid;
  logic [255:0] i0_data;
  logic [23:0]  i0_addr;
  logic [2:0]   i0_span;
  logic [5:0]   i0_rate;
  logic         i0_gate_en;
  logic         i0_clk;

  assign i0_gate_en = ~rst_n | (advance & (accept | i0_valid));

  cce_clock_gate u_gate_i0 (
    .clk         (clk),
    .enable      (i0_gate_en),
    .test_enable (scan_en),
    .gated_clk   (i0_clk)
  );

  always_ff @(posedge i0_clk) begin
    if (!rst_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= accept;
    end
    i0_data <= frag_data;
    i0_addr <= frag_addr;
    i0_span <= frag_span;
    i0_rate <= frag_rate;
  end

  // I1 REGISTER
  logic         i1_valid;
  logic [255:0] i1_data;
  logic [23:0]  i1_addr;
  logic [2:0]   i1_span;
  logic [5:0]   i1_rate;
  logic         i1_gate_en;
  logic         i1_clk;

  assign i1_gate_en = ~rst_n | (advance & (i0_valid | i1_valid));

  cce_clock_gate u_gate_i1 (
    .clk         (clk),
    .enable      (i1_gate_en),
    .test_enable (scan_en),
    .gated_clk   (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
    end
    i1_data <= i0_data;
    i1_addr <= i0_addr;
    i1_span <= i0_span;
    i1_rate <= i0_rate;
  end

  // SLOT STATE
  logic [23:0]      tag [SLOTS];
  logic [SLOTS-1:0] tag_valid;   // open block, in the lookup
  logic [SLOTS-1:0] busy;        // allocated and not yet released
  logic [7:0]       span_mask [SLOTS];
  logic [6:0]       free_count;
  logic [6:0]       complete_count;

  // I1 TAG LOOKUP
  // The span in I2 has no tag in the table yet, so its address is compared
  // as well and a match takes the slot that I2 chooses.
  logic [SLOTS-1:0] i1_hit_vec;
  logic             i1_hit_any;
  logic [5:0]       i1_hit_slot;
  logic             i1_match_i2;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      i1_hit_vec[k] = tag_valid[k] & (tag[k] == i1_addr);
    end
  end

  assign i1_hit_any = |i1_hit_vec;

  always_comb begin
    i1_hit_slot = 6'd0;
    for (int k = 0; k < SLOTS; k++) begin
      i1_hit_slot = i1_hit_slot | ({6{i1_hit_vec[k]}} & 6'(k));
    end
  end

  // I2 REGISTER
  logic             i2_valid;
  logic [255:0]     i2_data;
  logic [23:0]      i2_addr;
  logic [2:0]       i2_span;
  logic [5:0]       i2_rate;
  logic [SLOTS-1:0] i2_hit_vec;
  logic             i2_hit_any;
  logic [5:0]       i2_hit_slot;
  logic             i2_match_prev;
  logic             i2_gate_en;
  logic             i2_clk;

  assign i1_match_i2 = i2_valid & (i2_addr == i1_addr);
  assign i2_gate_en = ~rst_n | (advance & (i1_valid | i2_valid));

  cce_clock_gate u_gate_i2 (
    .clk         (clk),
    .enable      (i2_gate_en),
    .test_enable (scan_en),
    .gated_clk   (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
    i2_data <= i1_data;
    i2_addr <= i1_addr;
    i2_span <= i1_span;
    i2_rate <= i1_rate;
    i2_hit_vec <= i1_hit_vec;
    i2_hit_any <= i1_hit_any;
    i2_hit_slot <= i1_hit_slot;
    i2_match_prev <= i1_match_i2;
    ing_wr_bank <= i1_span[1] ^ i1_span[0];
  end

  // NEXT WRITE
  // While I0 to I2 stand still, for a stall or for a hold that may end in this cycle, the span
  // in I2 writes next, and otherwise the span in I1. Both choices come from registers, so the
  // scheduler's span pick gains no late input.
  assign ing_next_valid = advance ? i1_valid : i2_valid;
  assign ing_next_bank = advance ? i1_span[1] ^ i1_span[0] : ing_wr_bank;

  // I2 SLOT CHOICE
  logic [5:0]       prev_slot;       // slot of the span that left I2 last
  logic             prev_has_slot;
  logic             prev_last;       // and it completed its block
  logic             prev_closed;
  logic             use_hit;
  logic [SLOTS-1:0] prev_onehot;
  logic             use_prev;
  logic             i2_miss;
  logic [SLOTS-1:0] free_vec;
  logic [SLOTS-1:0] free_onehot;
  logic [5:0]       free_slot;
  logic             free_any;
  logic             complete_any;
  logic             drop_overflow;
  logic [SLOTS-1:0] sel_onehot;
  logic [5:0]       sel_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      prev_onehot[k] = (prev_slot == 6'(k));
    end
  end

  // A block completed by the span ahead has left the lookup, so a span of the
  // same address behind it opens a new block even if I1 still saw the tag.
  assign prev_closed = i2_match_prev & prev_has_slot & prev_last;
  assign use_hit = i2_hit_any & ~prev_closed;
  assign use_prev = ~i2_hit_any & i2_match_prev & prev_has_slot & ~prev_last;
  assign i2_miss = ~use_hit & ~use_prev;
  assign free_vec = ~busy;
  assign free_any = (free_count != 7'd0);
  assign complete_any = (complete_count != 7'd0);
  assign drop_overflow = i2_valid & i2_miss & ~free_any & ~complete_any;

  // Lowest free slot, with a logarithmic prefix OR of the free slots below
  function automatic logic [SLOTS-1:0] ones_below(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] prefix;
    prefix = vector << 1;
    for (int level = 1; level < SLOTS; level = level * 2) begin
      prefix = prefix | (prefix << level);
    end
    return prefix;
  endfunction

  assign free_onehot = free_vec & ~ones_below(free_vec);

  always_comb begin
    free_slot = 6'd0;
    for (int k = 0; k < SLOTS; k++) begin
      free_slot = free_slot | ({6{free_onehot[k]}} & 6'(k));
    end
  end

  always_comb begin
    if (use_hit) begin
      sel_onehot = i2_hit_vec;
      sel_slot = i2_hit_slot;
    end else if (use_prev) begin
      sel_onehot = prev_onehot;
      sel_slot = prev_slot;
    end else begin
      sel_onehot = free_onehot;
      sel_slot = free_slot;
    end
  end

  // I2 SPAN MASK
  // A new block starts with an empty mask, so only a hit or the span ahead
  // reads an old one. The free slot stays out of this select, which keeps the
  // busy flags off the repeat and completion paths.
  logic [SLOTS-1:0] mask_onehot;
  logic [7:0]       old_mask;
  logic [7:0]       span_bit;
  logic [7:0] new_mask;
  logic       i2_repeat;
  logic       i2_last;
  logic       i2_fire;
  logic       i2_accepted;   // takes a slot and is not a repeat

  always_comb begin
    if (use_hit) begin
      mask_onehot = i2_hit_vec;
    end else if (use_prev) begin
      mask_onehot = prev_onehot;
    end else begin
      mask_onehot = '0;
    end
  end

  always_comb begin
    old_mask = 8'd0;
    for (int k = 0; k < SLOTS; k++) begin
      old_mask = old_mask | ({8{mask_onehot[k]}} & span_mask[k]);
    end
  end
  assign span_bit = 8'd1 << i2_span;
  assign new_mask = old_mask | span_bit;
  assign i2_repeat = |(old_mask & span_bit);
  assign i2_last = &new_mask & ~i2_repeat;
  assign i2_fire = advance & i2_valid;
  assign i2_accepted = i2_valid & ~drop_overflow & ~i2_repeat;

  // PARTIAL-BUFFER WRITE
  assign pb_wr_en = ing_wr_valid & ~stall_q & ~i2_repeat & ~drop_overflow;
  assign pb_wr_bank = ing_wr_bank;
  assign pb_wr_addr = {sel_slot, i2_span[2:1]};
  assign pb_wr_data = i2_data;

  // SLOT RELEASE
  logic             release_valid;
  logic [SLOTS-1:0] release_onehot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      release_onehot[k] = slot_release & (slot_release_id == 6'(k)) & busy[k];
    end
  end

  assign release_valid = |release_onehot;

  // SLOT STATE UPDATE
  logic alloc_now;
  logic completing_now;

  assign alloc_now = i2_fire & i2_miss & free_any;
  assign completing_now = i2_fire & ~drop_overflow & i2_last;

  // SLOT COUNTS
  // The release and the completion settle late in the cycle, so each count is
  // formed one up and one down ahead of them, with its compares, and they only
  // select.
  (* keep *) logic [6:0] free_up;
  (* keep *) logic [6:0] free_down;
  (* keep *) logic [6:0] complete_up;
  (* keep *) logic [6:0] complete_down;
  (* keep *) logic [2:0] free_zero;       // now, one up, one down
  (* keep *) logic [2:0] complete_zero;
  logic [6:0] free_next;
  logic [6:0] complete_next;
  logic       free_next_zero;
  logic       complete_next_zero;

  assign free_up = free_count + 7'd1;
  assign free_down = free_count - 7'd1;
  assign complete_up = complete_count + 7'd1;
  assign complete_down = complete_count - 7'd1;
  assign free_zero = {free_down == 7'd0, free_up == 7'd0, free_count == 7'd0};
  assign complete_zero = {complete_down == 7'd0, complete_up == 7'd0, complete_count == 7'd0};

  always_comb begin
    if (alloc_now == release_valid) begin
      free_next = free_count;
      free_next_zero = free_zero[0];
    end else if (release_valid) begin
      free_next = free_up;
      free_next_zero = free_zero[1];
    end else begin
      free_next = free_down;
      free_next_zero = free_zero[2];
    end
    if (completing_now == release_valid) begin
      complete_next = complete_count;
      complete_next_zero = complete_zero[0];
    end else if (completing_now) begin
      complete_next = complete_up;
      complete_next_zero = complete_zero[1];
    end else begin
      complete_next = complete_down;
      complete_next_zero = complete_zero[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      tag_valid <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (alloc_now && sel_onehot[k]) begin
          busy[k] <= 1'b1;
          tag_valid[k] <= 1'b1;
        end else begin
          if (release_onehot[k]) begin
            busy[k] <= 1'b0;
          end
          if (completing_now && sel_onehot[k]) begin
            tag_valid[k] <= 1'b0;
          end
        end
      end
    end
  end

  // SLOT REGISTERS
  // Each slot's tag and span mask have clock gates of their own. A slot is
  // written only by the spans that land in it, so a free-running clock would
  // toggle all 2,048 of these flops every cycle for nothing.
  logic mask_write;

  assign mask_write = i2_fire & ~drop_overflow;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic        tag_clk;
    logic        mask_clk;
    logic [23:0] tag_bits;
    logic [7:0]  mask_bits;

    cce_clock_gate u_gate_tag (
      .clk         (clk),
      .enable      (alloc_now & sel_onehot[k]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    cce_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mask_write & sel_onehot[k]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_bits <= i2_addr;
    end

    always_ff @(posedge mask_clk) begin
      mask_bits <= new_mask;
    end

    assign tag[k] = tag_bits;
    assign span_mask[k] = mask_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SLOTS);
      complete_count <= 7'd0;
    end else begin
      free_count <= free_next;
      complete_count <= complete_next;
    end
  end

  // SPAN EVENT
  logic ev_clk;
  logic ev_gate_en;

  assign ev_gate_en = ~rst_n | ~stall_q;

  cce_clock_gate u_gate_ev (
    .clk         (clk),
    .enable      (ev_gate_en),
    .test_enable (scan_en),
    .gated_clk   (ev_clk)
  );

  always_ff @(posedge ev_clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= i2_fire & i2_accepted;
    end
    ev_slot <= sel_slot;
    ev_span <= i2_span;
    ev_rate <= i2_rate;
    ev_first <= i2_miss;
    ev_last <= i2_last;
  end

  // Previous I2 span, for the match of DR-1
  always_ff @(posedge i2_clk) begin
    if (!rst_n) begin
      prev_has_slot <= 1'b0;
    end else begin
      prev_has_slot <= i2_valid & ~drop_overflow;
    end
    prev_slot <= sel_slot;
    prev_last <= i2_last;
  end

  // HOLD AND READY
  // The hold is registered, so it is predicted one cycle ahead from the span
  // that will sit in I2 and from the slot counts after this cycle's updates.
  logic       next_valid;
  logic       next_miss;
  logic       i1_miss;
  logic [2:0] spans_held;
  (* keep *) logic short_taken;   // with a span taken at this edge
  (* keep *) logic short_idle;
  logic       slot_short;
  logic       frag_ready_d;

  assign i1_miss = (i1_match_i2 & ~drop_overflow) ? i2_last : ~i1_hit_any;
  assign next_valid = advance ? i1_valid : i2_valid;
  assign next_miss = advance ? i1_miss : i2_miss;
  assign hold_d = next_valid & next_miss & free_next_zero & ~complete_next_zero;

  // Ready also falls while the free slots may not cover the spans in flight
  // and a complete block will free one, to avoid holding I0 to I2. The
  // compare is made for both outcomes of this cycle's transfer, because
  // frag_valid arrives late, and the transfer only selects.
  assign spans_held = 3'(i0_valid) + 3'(i1_valid) + 3'(i2_valid) + 3'd1;
  assign short_taken = complete_any & (free_count < 7'(spans_held + 3'd1));
  assign short_idle = complete_any & (free_count < 7'(spans_held));
  assign slot_short = accept ? short_taken : short_idle;
  assign frag_ready_d = enable & ~stall_d & ~hold_d & ~slot_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      frag_ready_q <= 1'b0;
      ing_wr_valid <= 1'b0;
    end else begin
      hold_q <= hold_d;
      frag_ready_q <= frag_ready_d;
      ing_wr_valid <= next_valid & ~hold_d;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_accepted <= 1'b0;
      flag_repeat <= 1'b0;
      flag_overflow <= 1'b0;
      ingest_idle <= 1'b0;
    end else begin
      span_accepted <= accept;
      flag_repeat <= i2_fire & i2_repeat & ~drop_overflow;
      flag_overflow <= i2_fire & drop_overflow;
      ingest_idle <= ~i0_valid & ~i1_valid & ~i2_valid & ~ev_valid & (free_count == 7'(SLOTS));
    end
  end

  // TAG READ
  assign tag_rd_addr = tag[tag_rd_slot];

  // CHECKS
  // A miss without a free slot must either be held or dropped.
  a_hold_covers_miss : assert property (@(posedge clk) disable iff (!rst_n)
    (i2_fire && i2_miss) |-> (free_any || !complete_any));

endmodule
