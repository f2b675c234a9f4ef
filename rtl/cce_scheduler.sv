// Block scheduler: reads the spans of two complete blocks and feeds the lanes and the packer.
module cce_scheduler #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ing_wr_valid,
  input  logic                  ing_wr_bank,
  input  logic                  obuf_full,
  input  logic                  ing_next_valid,
  input  logic                  ing_next_bank,
  input  logic                  cq_valid,
  input  logic [5:0]            cq_slot,
  input  logic [1:0]            cq_entry,
  output logic                  cq_pop,
  output logic                  map_rd_en,
  output logic [5:0]            map_rd_addr,
  input  logic [47:0]           map_rd_data,
  output logic [5:0]            tag_rd_slot,
  input  logic [23:0]           tag_rd_addr,
  input  logic [31:0]           surf_base,
  input  logic [31:0]           surf_pitch,
  output logic                  pb_rd_en,
  output logic                  pb_rd_bank,
  output logic [7:0]            pb_rd_addr,
  input  logic [255:0]          pb_rd_data,
  output logic                  sch_rd_valid,
  output logic                  sch_rd_bank,
  output logic                  slot_release,
  output logic [5:0]            slot_release_id,
  output logic                  flag_breach,
  output logic [LANES-1:0]      lane_valid,
  output logic                  lane_tag,
  output logic [32*LANES-1:0]   lane_pixel,
  output logic [32*LANES-1:0]   lane_base,
  output logic [3*LANES-1:0]    lane_width,
  output logic [LANES-1:0]      lane_raw,
  output logic                  sb_valid,
  output logic                  sb_phase,
  output logic                  sb_last,
  output logic [7:0]            sb_offset,
  output logic [3:0]            sb_left_format,
  output logic [3:0]            sb_right_format,
  output logic                  blk_valid,
  output logic                  blk_tag,
  output logic [49:0]           blk_header,
  output logic [31:0]           blk_addr
);

  localparam int PHASES = (LANES >= 8) ? 1 : 2;

  // READ REGISTER (S1)
  logic       read_valid;
  logic       read_bank;
  logic [5:0] read_slot;
  logic [2:0] read_span;
  logic       read_tag;
  logic       read_last;
  logic       read_first;

  // STALL
  (* keep = "true" *) logic stall_q;
  logic stall_next;
  logic advance;
  logic advance_next;

  assign stall_next = (ing_wr_valid & read_valid & (ing_wr_bank == read_bank) & ~stall_q) | obuf_full;
  assign advance = ~stall_q;
  assign advance_next = ~stall_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // S2 AND S3 OCCUPANCY
  // A read commits when its data will land in an advancing cycle with S3 free to take it.
  // Otherwise the macro output is lost and the same read is issued again. A block's first
  // read also needs an advancing issue cycle, which keeps the two blocks of one window tag
  // at least three chunks apart in the packer.
  logic s2_valid;
  logic s3_valid;
  logic s3_phase;
  logic s3_last_phase;
  logic s3_take;
  logic s3_valid_next;
  logic s3_phase_next;
  logic s3_free_next;
  logic commit;

  assign s3_last_phase = (PHASES == 1) | s3_phase;
  assign s3_take = advance & (~s3_valid | s3_last_phase);
  assign s3_valid_next = s3_take ? s2_valid : s3_valid;
  assign s3_phase_next = (PHASES == 2) & ~s3_take & (s3_phase | advance);
  assign s3_free_next = ~s3_valid_next | (PHASES == 1) | s3_phase_next;
  assign commit = read_valid & advance_next & s3_free_next & (advance | ~read_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_phase <= 1'b0;
    end else begin
      s2_valid <= commit;
      s3_valid <= s3_valid_next;
      s3_phase <= s3_phase_next;
    end
  end

  // WINDOW ENTRIES
  logic [1:0] entry_valid;
  logic [5:0] entry_slot [0:1];
  logic [7:0] entry_mask [0:1];
  logic       entry_older;

  // SPAN PICK
  // Take a span of the older block first, in the bank that ingest will not write next.
  // A bottom span waits for the top span of its column, which holds the coarse bases.
  // A block opens with span 0 or 1, whose offsets are known first.
  logic       avoid_valid;
  logic       avoid_bank;
  logic [1:0] any_preferred;
  logic [1:0] any_candidate;
  logic [2:0] preferred_span [0:1];
  logic [2:0] candidate_span [0:1];
  logic [7:0] preferred_first [0:1];
  logic [7:0] candidate_first [0:1];
  logic [7:0] unread [0:1];
  logic [1:0] one_left;
  logic [1:0] none_read;
  logic       pick_valid;
  logic       pick_entry;
  logic       pick_any_preferred;
  logic [2:0] pick_span;
  logic       pick_last;
  logic       fresh_allowed;

  assign avoid_valid = ing_next_valid;
  assign avoid_bank = ing_next_bank;

  for (genvar w = 0; w < 2; w++) begin : g_candidate
    logic [7:0] mask;
    logic [7:0] candidate;
    logic [7:0] preferred;

    assign mask = entry_mask[w];

    for (genvar s = 0; s < 8; s++) begin : g_span
      logic top_read;
      logic opened;
      logic bank;

      if (s < 2) begin : g_opening
        assign top_read = 1'b1;
        assign opened = 1'b1;
      end else if ((s & 2) != 0) begin : g_bottom
        assign top_read = mask[s-2];
        assign opened = 1'b1;
      end else begin : g_top
        assign top_read = 1'b1;
        assign opened = (mask != 8'h00);
      end

      assign bank = ((s >> 1) & 1) != (s & 1);
      assign candidate[s] = entry_valid[w] & ~mask[s] & top_read & opened;
      assign preferred[s] = candidate[s] & ~(avoid_valid & (bank == avoid_bank));
    end

    always_comb begin
      preferred_span[w] = 3'd0;
      candidate_span[w] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (preferred[k]) begin
          preferred_span[w] = 3'(k);
        end
        if (candidate[k]) begin
          candidate_span[w] = 3'(k);
        end
      end
    end

    // The chosen span also as a one-hot mask, so the mask update needs no decoder.
    assign preferred_first[w] = preferred & (~preferred + 8'd1);
    assign candidate_first[w] = candidate & (~candidate + 8'd1);
    assign any_preferred[w] = (preferred != 8'h00);
    assign any_candidate[w] = (candidate != 8'h00);
    assign unread[w] = ~mask;
    assign one_left[w] = (unread[w] != 8'h00) & ((unread[w] & (unread[w] - 8'd1)) == 8'h00);
    assign none_read[w] = (mask == 8'h00);
  end

  always_comb begin
    if (any_preferred != 2'b00) begin
      pick_any_preferred = 1'b1;
      pick_entry = any_preferred[entry_older] ? entry_older : ~entry_older;
    end else begin
      pick_any_preferred = 1'b0;
      pick_entry = any_candidate[entry_older] ? entry_older : ~entry_older;
    end
  end

  // With fewer than eight lanes a span occupies S3 for two cycles, so fresh reads are spaced.
  if (PHASES == 1) begin : g_fresh_every
    assign fresh_allowed = ~read_valid | commit;
  end else begin : g_fresh_spaced
    assign fresh_allowed = ~read_valid;
  end

  // When every candidate is in the bank that ingest writes next, one read slot is skipped
  // rather than cause a conflict stall. The next cycle takes such a span anyway, so a block
  // can never wait on an ingest that keeps announcing the same bank.
  logic skipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skipped <= 1'b0;
    end else begin
      skipped <= fresh_allowed & (any_candidate != 2'b00) & (any_preferred == 2'b00) & ~skipped;
    end
  end

  assign pick_valid = fresh_allowed & ((any_preferred != 2'b00) | (skipped & (any_candidate != 2'b00)));
  assign pick_span = pick_any_preferred ? preferred_span[pick_entry] : candidate_span[pick_entry];
  assign pick_last = one_left[pick_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (~read_valid | commit) begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((~read_valid | commit) & pick_valid) begin
      read_bank <= pick_span[1] ^ pick_span[0];
      read_slot <= entry_slot[pick_entry];
      read_span <= pick_span;
      read_tag <= pick_entry;
      read_last <= pick_last;
      read_first <= none_read[pick_entry];
    end
  end

  assign pb_rd_en = read_valid;
  assign pb_rd_bank = read_bank;
  assign pb_rd_addr = {read_slot, read_span[2:1]};
  assign sch_rd_valid = read_valid;
  assign sch_rd_bank = read_bank;

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= commit & read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (commit & read_last) begin
      slot_release_id <= read_slot;
    end
  end

  // COMPLETION QUEUE POP
  // An entry takes a new block once its last read is no longer in flight. The pop and the
  // map read need two advancing cycles, so the map data is never lost to a stall.
  logic [1:0] entry_free;
  logic       pop_entry;

  for (genvar w = 0; w < 2; w++) begin : g_free
    assign entry_free[w] = ~entry_valid[w] & ~(read_valid & (read_tag == 1'(w)));
  end

  assign pop_entry = ~entry_free[0];
  assign cq_pop = cq_valid & (entry_free != 2'b00) & advance & advance_next;
  assign map_rd_en = cq_pop;
  assign map_rd_addr = cq_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_older <= 1'b0;
    end else begin
      if ((~read_valid | commit) & pick_valid & pick_last) begin
        entry_valid[pick_entry] <= 1'b0;
      end
      if (cq_pop) begin
        entry_valid[pop_entry] <= 1'b1;
        entry_older <= entry_valid[~pop_entry] ? ~pop_entry : pop_entry;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_entry
    always_ff @(posedge clk) begin
      if (cq_pop & (pop_entry == 1'(w))) begin
        entry_slot[w] <= cq_slot;
        entry_mask[w] <= 8'h00;
      end else if ((~read_valid | commit) & pick_valid & (pick_entry == 1'(w))) begin
        entry_mask[w] <= entry_mask[w] | (pick_any_preferred ? preferred_first[w] : candidate_first[w]);
      end
    end
  end

  // PREPARATION PIPELINE
  // P1 waits for the map read, P2 forms the effective map and quad costs, P3 and P4 the
  // span offsets, P3 to P5 the block's byte address.
  logic            prep1_valid;
  logic            prep1_entry;
  logic [5:0]      prep1_slot;
  logic [1:0]      prep1_plan;
  logic            prep2_valid;
  logic            prep2_entry;
  logic [5:0]      prep2_slot;
  logic [1:0]      prep2_plan;
  logic [47:0]     prep2_map;
  logic            prep3_valid;
  logic            prep3_entry;
  logic [6:0][6:0] prep3_planned;
  logic [6:0][6:0] prep3_narrow;
  logic            prep3_breach;
  logic            prep4_valid;
  logic            prep4_entry;
  logic            prep5_valid;
  logic            prep5_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep1_valid <= 1'b0;
      prep2_valid <= 1'b0;
      prep3_valid <= 1'b0;
      prep4_valid <= 1'b0;
      prep5_valid <= 1'b0;
    end else if (advance) begin
      prep1_valid <= cq_pop;
      prep2_valid <= prep1_valid;
      prep3_valid <= prep2_valid;
      prep4_valid <= prep3_valid;
      prep5_valid <= prep4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cq_pop) begin
      prep1_entry <= pop_entry;
      prep1_slot <= cq_slot;
      prep1_plan <= cq_entry;
    end
  end

  logic prep2_clk;

  cce_clock_gate u_gate_prep2 (
    .clk         (clk),
    .enable      (prep1_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (prep2_clk)
  );

  always_ff @(posedge prep2_clk) begin
    prep2_entry <= prep1_entry;
    prep2_slot <= prep1_slot;
    prep2_plan <= prep1_plan;
    prep2_map <= map_rd_data;
  end

  assign tag_rd_slot = prep2_slot;

  // EFFECTIVE MAP
  // A coarse quad whose footprint holds another code becomes 2x2 and forces entry 3.
  logic [15:0][2:0] mapped;
  logic [15:0][2:0] effective;
  logic [15:0]      inconsistent;
  logic [13:0]      stores;
  logic             breach;
  logic [1:0]       plan;

  for (genvar q = 0; q < 16; q++) begin : g_map
    logic [2:0] code;
    logic       vertical;
    logic       horizontal;
    logic       diagonal;

    assign mapped[q] = (prep2_map[3*q +: 3] == 3'd7) ? 3'd0 : prep2_map[3*q +: 3];
    assign code = mapped[q];
    assign vertical = (prep2_map[3*(q^4) +: 3] == code);
    assign horizontal = (prep2_map[3*(q^1) +: 3] == code);
    assign diagonal = (prep2_map[3*(q^5) +: 3] == code);

    always_comb begin
      case (code)
        3'd4:    inconsistent[q] = ~vertical;
        3'd5:    inconsistent[q] = ~horizontal;
        3'd6:    inconsistent[q] = ~(vertical & horizontal & diagonal);
        default: inconsistent[q] = 1'b0;
      endcase
    end

    assign effective[q] = inconsistent[q] ? 3'd3 : code;
  end

  assign breach = (inconsistent != 16'h0000);
  assign plan = breach ? 2'd3 : prep2_plan;

  // QUAD COSTS
  // Costs are formed for the planner's entry and for entry 3 side by side, and the breach picks one.
  function automatic logic [2:0] residual_width(input logic [2:0] code, input logic [1:0] entry);
    logic [2:0] width;

    case (code)
      3'd0:          width = (entry == 2'd0) ? 3'd6 : (entry == 2'd1) ? 3'd4 : (entry == 2'd2) ? 3'd3 : 3'd2;
      3'd1, 3'd2:    width = (entry == 2'd0) ? 3'd5 : (entry == 2'd1) ? 3'd4 : (entry == 2'd2) ? 3'd3 : 3'd2;
      3'd3:          width = (entry == 2'd0) ? 3'd4 : (entry == 2'd1) ? 3'd3 : 3'd2;
      default:       width = (entry == 2'd0) ? 3'd3 : 3'd2;
    endcase
    return width;
  endfunction

  // A quad stores a base unless it is a coarse quad away from its footprint's top-left corner.
  function automatic logic stores_base(input logic [2:0] code, input logic odd_row, input logic odd_column);
    logic result;

    case (code)
      3'd4:    result = ~odd_row;
      3'd5:    result = ~odd_column;
      3'd6:    result = ~odd_row & ~odd_column;
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  // The last span's cost is not needed, because no span follows it.
  logic [13:0][4:0] cost_planned;
  logic [13:0][4:0] cost_narrow;
  logic [6:0][6:0]  pair_planned;
  logic [6:0][6:0]  pair_narrow;

  for (genvar q = 0; q < 14; q++) begin : g_cost
    logic [4:0] width;

    assign stores[q] = stores_base(effective[q], 1'((q >> 2) & 1), 1'(q & 1));
    assign width = {2'b00, residual_width(effective[q], prep2_plan)};
    assign cost_planned[q] = stores[q] ? 5'd8 + 5'd3 * width : 5'd4 * width;
    assign cost_narrow[q] = stores[q] ? 5'd14 : 5'd8;
  end

  // The first pair also carries the 64-bit header, 16 units, so the prefix sums need no constant.
  for (genvar m = 0; m < 7; m++) begin : g_pair
    localparam logic [6:0] HEADER = (m == 0) ? 7'd16 : 7'd0;

    assign pair_planned[m] = {2'b00, cost_planned[2*m]} + {2'b00, cost_planned[2*m+1]} + HEADER;
    assign pair_narrow[m] = {2'b00, cost_narrow[2*m]} + {2'b00, cost_narrow[2*m+1]} + HEADER;
  end

  always_ff @(posedge clk) begin
    if (prep2_valid & advance) begin
      prep3_entry <= prep2_entry;
      prep3_planned <= pair_planned;
      prep3_narrow <= pair_narrow;
      prep3_breach <= breach;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_breach <= 1'b0;
    end else begin
      flag_breach <= prep2_valid & advance & breach;
    end
  end

  // SPAN OFFSETS
  // Span m starts at bit 64 plus the costs of spans 0 to m-1, kept in units of four bits.
  // P3 takes the breach choice and two adder levels, P4 the third. Span 0 starts at 16 and
  // span 1's offset is ready after P3, so a block's first read takes one of these two spans
  // and the other spans reach S3 after P4.
  logic [6:0][6:0] prep3_pair;
  logic [7:0]      sum_01;
  logic [7:0]      sum_23;
  logic [7:0]      sum_45;
  logic [7:0]      sum_0123;
  logic [7:0]      sum_456;
  logic [7:0]      first_offset;
  logic [7:0]      prep4_span_2;
  logic [7:0]      prep4_span_3;
  logic [7:0]      prep4_sum_0123;
  logic [7:0]      prep4_pair_4;
  logic [7:0]      prep4_sum_45;
  logic [7:0]      prep4_sum_456;
  logic [5:0][7:0] later_offsets;

  assign prep3_pair = prep3_breach ? prep3_narrow : prep3_planned;
  assign sum_01 = {1'b0, prep3_pair[0]} + {1'b0, prep3_pair[1]};
  assign sum_23 = {1'b0, prep3_pair[2]} + {1'b0, prep3_pair[3]};
  assign sum_45 = {1'b0, prep3_pair[4]} + {1'b0, prep3_pair[5]};
  assign sum_0123 = sum_01 + sum_23;
  assign sum_456 = sum_45 + {1'b0, prep3_pair[6]};
  assign first_offset = {1'b0, prep3_pair[0]};

  always_ff @(posedge clk) begin
    if (prep3_valid & advance) begin
      prep4_span_2 <= sum_01;
      prep4_span_3 <= sum_01 + {1'b0, prep3_pair[2]};
      prep4_sum_0123 <= sum_0123;
      prep4_pair_4 <= {1'b0, prep3_pair[4]};
      prep4_sum_45 <= sum_45;
      prep4_sum_456 <= sum_456;
    end
  end

  assign later_offsets[0] = prep4_span_2;
  assign later_offsets[1] = prep4_span_3;
  assign later_offsets[2] = prep4_sum_0123;
  assign later_offsets[3] = prep4_sum_0123 + prep4_pair_4;
  assign later_offsets[4] = prep4_sum_0123 + prep4_sum_45;
  assign later_offsets[5] = prep4_sum_0123 + prep4_sum_456;

  // BLOCK ADDRESS
  // The byte address of beat 0 is base + row * pitch + column * 128. It is needed only when
  // the block's last span reaches S3, so P3 reduces the fourteen terms to two in carry-save
  // form and P4 and P5 add the low and high halves.
  logic [23:0] prep3_tag;
  logic [31:0] address_sum;
  logic [31:0] address_carry;
  logic [31:0] prep4_sum;
  logic [31:0] prep4_carry;
  logic [15:0] prep5_low;
  logic        prep5_low_carry;
  logic [15:0] prep5_sum_high;
  logic [15:0] prep5_carry_high;
  logic [31:0] block_address;

  always_ff @(posedge clk) begin
    if (prep2_valid & advance) begin
      prep3_tag <= tag_rd_addr;
    end
  end

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [31:0] term [0:13];
  logic [31:0] level1 [0:9];
  logic [31:0] level2 [0:6];
  logic [31:0] level3 [0:4];
  logic [31:0] level4 [0:3];
  logic [31:0] level5 [0:2];

  for (genvar i = 0; i < 12; i++) begin : g_term
    assign term[i] = prep3_tag[12+i] ? (surf_pitch << i) : 32'd0;
  end

  assign term[12] = surf_base;
  assign term[13] = {13'b0, prep3_tag[11:0], 7'b0};

  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign {level1[2*g+1], level1[2*g]} = compress(term[3*g], term[3*g+1], term[3*g+2]);
  end

  assign level1[8] = term[12];
  assign level1[9] = term[13];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  assign level2[6] = level1[9];

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end

  assign level3[4] = level2[6];
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];
  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  assign level5[2] = level4[3];
  assign {address_carry, address_sum} = compress(level5[0], level5[1], level5[2]);

  always_ff @(posedge clk) begin
    if (prep3_valid & advance) begin
      prep4_entry <= prep3_entry;
      prep4_sum <= address_sum;
      prep4_carry <= address_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (prep4_valid & advance) begin
      prep5_entry <= prep4_entry;
      {prep5_low_carry, prep5_low} <= {1'b0, prep4_sum[15:0]} + {1'b0, prep4_carry[15:0]};
      prep5_sum_high <= prep4_sum[31:16];
      prep5_carry_high <= prep4_carry[31:16];
    end
  end

  assign block_address = {prep5_sum_high + prep5_carry_high + {15'b0, prep5_low_carry}, prep5_low};

  // BLOCK CONTEXT
  // Written by P2 to P5 while the entry's previous block has already left S3.
  logic [47:0]     context_map [0:1];
  logic [1:0]      context_plan [0:1];
  logic [31:0]     context_addr [0:1];
  logic [7:0]      context_first [0:1];
  logic [5:0][7:0] context_offsets [0:1];

  for (genvar w = 0; w < 2; w++) begin : g_context
    logic            map_clk;
    logic            first_clk;
    logic            offset_clk;
    logic            addr_clk;
    logic [47:0]     map_bits;
    logic [1:0]      plan_bits;
    logic [7:0]      first_bits;
    logic [5:0][7:0] offset_bits;
    logic [31:0]     addr_bits;

    cce_clock_gate u_gate_map (
      .clk         (clk),
      .enable      (prep2_valid & advance & (prep2_entry == 1'(w))),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      map_bits <= effective;
      plan_bits <= plan;
    end

    cce_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (prep3_valid & advance & (prep3_entry == 1'(w))),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_bits <= first_offset;
    end

    cce_clock_gate u_gate_offset (
      .clk         (clk),
      .enable      (prep4_valid & advance & (prep4_entry == 1'(w))),
      .test_enable (scan_en),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset_bits <= later_offsets;
    end

    cce_clock_gate u_gate_addr (
      .clk         (clk),
      .enable      (prep5_valid & advance & (prep5_entry == 1'(w))),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_bits <= block_address;
    end

    assign context_map[w] = map_bits;
    assign context_plan[w] = plan_bits;
    assign context_first[w] = first_bits;
    assign context_offsets[w] = offset_bits;
    assign context_addr[w] = addr_bits;
  end

  // S2 REGISTER
  logic       s2_tag;
  logic [2:0] s2_span;
  logic       s2_last;

  always_ff @(posedge clk) begin
    if (commit) begin
      s2_tag <= read_tag;
      s2_span <= read_span;
      s2_last <= read_last;
    end
  end

  // S3 REGISTER
  // The partial-buffer output is registered here, next to the macros.
  logic         s3_clk;
  logic         s3_tag;
  logic [2:0]   s3_span;
  logic         s3_last;
  logic [255:0] span_data;

  cce_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (s3_take & s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tag <= s2_tag;
    s3_span <= s2_span;
    s3_last <= s2_last;
    span_data <= pb_rd_data;
  end

  // QUAD CONTROLS
  logic [1:0]  span_row;
  logic        span_column;
  logic [3:0]  left_quad;
  logic [47:0] span_map;
  logic [2:0]  left_code;
  logic [2:0]  right_code;
  logic [1:0]  span_plan;
  logic        left_stores;
  logic        right_stores;
  logic [2:0]  left_width;
  logic [2:0]  right_width;

  assign span_row = s3_span[2:1];
  assign span_column = s3_span[0];
  assign left_quad = {span_row, span_column, 1'b0};
  assign span_map = context_map[s3_tag];
  assign left_code = span_map[3*left_quad +: 3];
  assign right_code = span_map[3*left_quad + 3 +: 3];
  assign span_plan = context_plan[s3_tag];
  assign left_stores = stores_base(left_code, span_row[0], 1'b0);
  assign right_stores = stores_base(right_code, span_row[0], 1'b1);
  assign left_width = residual_width(left_code, span_plan);
  assign right_width = residual_width(right_code, span_plan);

  // BASE REGISTERS
  // A top span leaves pixels 0 and 2 for the 2x4 and 4x4 footprints that reach into the span below.
  logic [63:0] top_base [0:7];

  for (genvar b = 0; b < 8; b++) begin : g_base
    logic        base_clk;
    logic [63:0] base_bits;

    cce_clock_gate u_gate_base (
      .clk         (clk),
      .enable      (s3_valid & advance & ~s3_phase & ~span_row[0] & ({s3_tag, span_row[1], span_column} == 3'(b))),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_bits <= {span_data[95:64], span_data[31:0]};
    end

    assign top_base[b] = base_bits;
  end

  logic [63:0] above;
  logic [31:0] left_base;
  logic [31:0] right_base;

  assign above = top_base[{s3_tag, span_row[1], span_column}];

  always_comb begin
    if (left_stores) begin
      left_base = span_data[31:0];
    end else begin
      left_base = above[31:0];
    end

    if (right_stores) begin
      right_base = span_data[95:64];
    end else if (right_code == 3'd5 || (right_code == 3'd6 && !span_row[0])) begin
      right_base = span_data[31:0];
    end else if (right_code == 3'd4) begin
      right_base = above[63:32];
    end else begin
      right_base = above[31:0];
    end
  end

  // LANE INPUTS
  // Lane i takes span pixel i, and pixel i + LANES in the second cycle of a two-cycle span.
  assign lane_tag = s3_tag;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0] pixel_index;
    logic       right;
    logic       first_pixel;

    if (PHASES == 1) begin : g_one
      assign pixel_index = 4'(i);
    end else begin : g_two
      assign pixel_index = s3_phase ? 4'(i + LANES) : 4'(i);
    end

    assign right = pixel_index[1];
    assign first_pixel = ~pixel_index[2] & ~pixel_index[0];
    assign lane_valid[i] = s3_valid & ~pixel_index[3];
    assign lane_pixel[32*i +: 32] = span_data[32*pixel_index[2:0] +: 32];
    assign lane_base[32*i +: 32] = right ? right_base : left_base;
    assign lane_width[3*i +: 3] = right ? right_width : left_width;
    assign lane_raw[i] = first_pixel & (right ? right_stores : left_stores);
  end

  // PACKER SIDEBAND
  assign sb_valid = s3_valid;
  assign sb_phase = s3_phase;
  assign sb_last = s3_last;

  always_comb begin
    case (s3_span)
      3'd0:    sb_offset = 8'd16;
      3'd1:    sb_offset = context_first[s3_tag];
      default: sb_offset = context_offsets[s3_tag][s3_span - 3'd2];
    endcase
  end
  assign sb_left_format = {left_stores, left_width};
  assign sb_right_format = {right_stores, right_width};

  assign blk_valid = s3_valid & s3_last & s3_last_phase & advance;
  assign blk_tag = s3_tag;
  assign blk_header = {span_plan, span_map};
  assign blk_addr = context_addr[s3_tag];

endmodule
