// Unit bench for the back half: scheduler, lanes, packer and output against model blocks.
module back_tb;

  parameter int LANES = 8;

  localparam int RECORD_BITS = 3147;
  localparam int MAX_BLOCKS = 4096;
  localparam int NOISE_BLOCK = MAX_BLOCKS - 1;
  localparam int NOISE_SLOT = 63;

  // PLUSARGS
  string vector_file;
  int    block_total;
  int    ready_percent;
  int    idle_percent;
  int    open_limit;
  int    complete_delay;
  int    serial;
  int    noise_percent;
  int    noise_bank;
  int    timeout_cycles;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RECORDS
  logic [RECORD_BITS-1:0] records [0:MAX_BLOCKS-1];

  function automatic logic [23:0] record_addr(input int b);
    return records[b][23:0];
  endfunction

  function automatic logic [1:0] record_plan(input int b);
    return records[b][25:24];
  endfunction

  function automatic logic [47:0] record_map(input int b);
    return records[b][73:26];
  endfunction

  function automatic logic [255:0] record_span(input int b, input int span);
    logic [255:0] data;
    int           sr;
    int           sc;

    sr = span >> 1;
    sc = span & 1;
    for (int i = 0; i < 8; i++) begin
      int y;
      int x;

      y = 2 * sr + i / 4;
      x = 4 * sc + i % 4;
      data[32*i +: 32] = records[b][74 + 32 * (8 * y + x) +: 32];
    end
    return data;
  endfunction

  function automatic logic [1023:0] record_expected(input int b);
    return records[b][2122 +: 1024];
  endfunction

  function automatic logic record_breach(input int b);
    return records[b][3146];
  endfunction

  // DUT WIRING
  logic                ing_wr_valid;
  logic                ing_wr_bank;
  logic                sch_rd_valid;
  logic                sch_rd_bank;
  logic                obuf_full;
  logic                ing_next_valid;
  logic                ing_next_bank;
  logic                cq_valid;
  logic [5:0]          cq_slot;
  logic [1:0]          cq_entry;
  logic                cq_pop;
  logic                map_rd_en;
  logic [5:0]          map_rd_addr;
  logic [47:0]         map_rd_data;
  logic [5:0]          tag_rd_slot;
  logic [23:0]         tag_rd_addr;
  logic                pb_wr_en;
  logic [7:0]          pb_wr_addr;
  logic [255:0]        pb_wr_data;
  logic                pb_rd_en;
  logic                pb_rd_bank;
  logic [7:0]          pb_rd_addr;
  logic [255:0]        pb_rd_data;
  logic                slot_release;
  logic [5:0]          slot_release_id;
  logic                flag_breach;
  logic [LANES-1:0]    lane_valid;
  logic                lane_tag;
  logic [32*LANES-1:0] lane_pixel;
  logic [32*LANES-1:0] lane_base;
  logic [3*LANES-1:0]  lane_width;
  logic [LANES-1:0]    lane_raw;
  logic [LANES-1:0]    field_valid;
  logic [LANES-1:0]    field_tag;
  logic [32*LANES-1:0] lane_field;
  logic                sb_valid;
  logic                sb_phase;
  logic                sb_last;
  logic [7:0]          sb_offset;
  logic [3:0]          sb_left_format;
  logic [3:0]          sb_right_format;
  logic                blk_valid;
  logic                blk_tag;
  logic [49:0]         blk_header;
  logic [31:0]         blk_addr;
  logic                wr_en;
  logic                wr_half;
  logic [511:0]        wr_data;
  logic [31:0]         wr_block_addr;
  logic [31:0]         surf_base;
  logic [31:0]         surf_pitch;
  logic                out_valid;
  logic                out_ready;
  logic [255:0]        out_data;
  logic [31:0]         out_addr;
  logic                block_sent;
  logic                output_idle;

  cce_pbuf_ram u_pbuf (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (pb_wr_en),
    .wr_bank (ing_wr_bank),
    .wr_addr (pb_wr_addr),
    .wr_data (pb_wr_data),
    .rd_en   (pb_rd_en),
    .rd_bank (pb_rd_bank),
    .rd_addr (pb_rd_addr),
    .rd_data (pb_rd_data)
  );

  cce_scheduler #(.LANES(LANES)) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_bank     (ing_wr_bank),
    .obuf_full       (obuf_full),
    .ing_next_valid  (ing_next_valid),
    .ing_next_bank   (ing_next_bank),
    .cq_valid        (cq_valid),
    .cq_slot         (cq_slot),
    .cq_entry        (cq_entry),
    .cq_pop          (cq_pop),
    .map_rd_en       (map_rd_en),
    .map_rd_addr     (map_rd_addr),
    .map_rd_data     (map_rd_data),
    .tag_rd_slot     (tag_rd_slot),
    .tag_rd_addr     (tag_rd_addr),
    .surf_base       (surf_base),
    .surf_pitch      (surf_pitch),
    .pb_rd_en        (pb_rd_en),
    .pb_rd_bank      (pb_rd_bank),
    .pb_rd_addr      (pb_rd_addr),
    .pb_rd_data      (pb_rd_data),
    .sch_rd_valid    (sch_rd_valid),
    .sch_rd_bank     (sch_rd_bank),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .flag_breach     (flag_breach),
    .lane_valid      (lane_valid),
    .lane_tag        (lane_tag),
    .lane_pixel      (lane_pixel),
    .lane_base       (lane_base),
    .lane_width      (lane_width),
    .lane_raw        (lane_raw),
    .sb_valid        (sb_valid),
    .sb_phase        (sb_phase),
    .sb_last         (sb_last),
    .sb_offset       (sb_offset),
    .sb_left_format  (sb_left_format),
    .sb_right_format (sb_right_format),
    .blk_valid       (blk_valid),
    .blk_tag         (blk_tag),
    .blk_header      (blk_header),
    .blk_addr        (blk_addr)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    cce_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .ing_wr_valid (ing_wr_valid),
      .ing_wr_bank  (ing_wr_bank),
      .sch_rd_valid (sch_rd_valid),
      .sch_rd_bank  (sch_rd_bank),
      .obuf_full    (obuf_full),
      .in_valid     (lane_valid[i]),
      .in_tag       (lane_tag),
      .in_pixel     (lane_pixel[32*i +: 32]),
      .in_base      (lane_base[32*i +: 32]),
      .in_width     (lane_width[3*i +: 3]),
      .in_raw       (lane_raw[i]),
      .out_valid    (field_valid[i]),
      .out_tag      (field_tag[i]),
      .out_field    (lane_field[32*i +: 32])
    );
  end

  cce_packer #(.LANES(LANES)) u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_bank     (ing_wr_bank),
    .sch_rd_valid    (sch_rd_valid),
    .sch_rd_bank     (sch_rd_bank),
    .obuf_full       (obuf_full),
    .lane_valid      (field_valid[0]),
    .lane_tag        (field_tag[0]),
    .lane_field      (lane_field),
    .sb_valid        (sb_valid),
    .sb_phase        (sb_phase),
    .sb_last         (sb_last),
    .sb_offset       (sb_offset),
    .sb_left_format  (sb_left_format),
    .sb_right_format (sb_right_format),
    .blk_valid       (blk_valid),
    .blk_tag         (blk_tag),
    .blk_header      (blk_header),
    .blk_addr        (blk_addr),
    .wr_en           (wr_en),
    .wr_half         (wr_half),
    .wr_data         (wr_data),
    .wr_block_addr   (wr_block_addr)
  );

  cce_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .pk_wr_en    (wr_en),
    .pk_wr_half  (wr_half),
    .pk_wr_data  (wr_data),
    .pk_wr_addr  (wr_block_addr),
    .blk_popped  (cq_pop),
    .obuf_full   (obuf_full),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_addr    (out_addr),
    .block_sent  (block_sent),
    .output_idle (output_idle)
  );

  // FRONT STAND-IN
  // A small ingest model: spans of a few open blocks in random order through I1 and I2,
  // with the same stall rule as the design, then the completion queue after a fixed delay.
  int   slot_of [0:MAX_BLOCKS-1];
  int   issued_mask [0:MAX_BLOCKS-1];
  int   written_mask [0:MAX_BLOCKS-1];
  int   block_of_addr [logic [23:0]];
  bit   slot_busy [0:63];
  int   open_blocks [$];
  int   next_block;
  logic [47:0] map_memory [0:63];
  logic [23:0] tag_memory [0:63];

  logic i1_valid;
  int   i1_block;
  int   i1_span;
  logic i2_valid;
  int   i2_block;
  int   i2_span;
  logic tb_stall;

  typedef struct {
    int ready_cycle;
    int block;
  } completion_t;

  completion_t pending_completions [$];
  int          cq_blocks [$];
  int          complete_cycle [0:MAX_BLOCKS-1];
  int          last_write_cycle [0:MAX_BLOCKS-1];

  function automatic logic span_bank(input int span);
    return logic'(((span >> 1) ^ span) & 1);
  endfunction

  assign ing_wr_valid = i2_valid;
  assign ing_wr_bank = span_bank(i2_span);
  assign ing_next_valid = tb_stall ? i2_valid : i1_valid;
  assign ing_next_bank = tb_stall ? span_bank(i2_span) : span_bank(i1_span);
  assign pb_wr_en = i2_valid & ~tb_stall;
  assign pb_wr_addr = {6'(slot_of[i2_block]), 2'(i2_span >> 1)};
  assign pb_wr_data = record_span(i2_block, i2_span);
  always_comb begin
    cq_valid = (cq_blocks.size() != 0);
    cq_slot = 6'd0;
    cq_entry = 2'd0;
    if (cq_valid) begin
      cq_slot = 6'(slot_of[cq_blocks[0]]);
      cq_entry = record_plan(cq_blocks[0]);
    end
  end
  assign tag_rd_addr = tag_memory[tag_rd_slot];

  function automatic int free_slot();
    for (int s = 0; s < 64; s++) begin
      if (!slot_busy[s]) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Choose the next span for I1, or none. Background writes go to a slot that no test
  // block uses, in one bank or at random, to steer the scheduler's reads.
  task automatic next_span(output logic valid, output int block, output int span);
    valid = 1'b0;
    block = 0;
    span = 0;
    if (($urandom % 100) < idle_percent) begin
      return;
    end

    while (open_blocks.size() < open_limit && next_block < block_total) begin
      int slot;

      slot = free_slot();
      if (slot < 0 || slot == NOISE_SLOT) begin
        break;
      end
      if (serial != 0 && (open_blocks.size() != 0 || cq_blocks.size() != 0 || pending_completions.size() != 0
                          || !output_idle || (i1_valid && i1_block != NOISE_BLOCK)
                          || (i2_valid && i2_block != NOISE_BLOCK))) begin
        break;
      end
      slot_busy[slot] = 1'b1;
      slot_of[next_block] = slot;
      issued_mask[next_block] = 0;
      written_mask[next_block] = 0;
      open_blocks.push_back(next_block);
      next_block++;
    end
    if (open_blocks.size() == 0) begin
      if (($urandom % 100) < noise_percent) begin
        valid = 1'b1;
        block = NOISE_BLOCK;
        span = (noise_bank == 0) ? 0 : (noise_bank == 1) ? 1 : int'($urandom % 2);
      end
      return;
    end
    begin
      int pick;
      int choices [$];

      pick = (serial != 0) ? 0 : int'($urandom % open_blocks.size());
      block = open_blocks[pick];
      for (int s = 0; s < 8; s++) begin
        if (((issued_mask[block] >> s) & 1) == 0) begin
          choices.push_back(s);
        end
      end
      span = (serial != 0) ? choices[0] : choices[$urandom % choices.size()];
      issued_mask[block] |= 1 << span;
      valid = 1'b1;
      if (issued_mask[block] == 8'hFF) begin
        open_blocks.delete(pick);
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      tb_stall <= 1'b0;
      i1_valid <= 1'b0;
      i2_valid <= 1'b0;
      map_rd_data <= '0;
    end else begin
      tb_stall <= (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~tb_stall) | obuf_full;

      if (!tb_stall) begin
        if (i2_valid) begin
          written_mask[i2_block] |= 1 << i2_span;
          if (i2_block != NOISE_BLOCK && written_mask[i2_block] == 8'hFF) begin
            completion_t done;

            map_memory[slot_of[i2_block]] = record_map(i2_block);
            tag_memory[slot_of[i2_block]] = record_addr(i2_block);
            done.ready_cycle = cycle + complete_delay;
            done.block = i2_block;
            pending_completions.push_back(done);
            last_write_cycle[i2_block] = cycle;
          end
        end
        i2_valid <= i1_valid;
        i2_block <= i1_block;
        i2_span <= i1_span;
        begin
          logic valid;
          int   block;
          int   span;

          next_span(valid, block, span);
          i1_valid <= valid;
          i1_block <= block;
          i1_span <= span;
        end
      end

      while (pending_completions.size() != 0 && pending_completions[0].ready_cycle <= cycle) begin
        cq_blocks.push_back(pending_completions[0].block);
        complete_cycle[pending_completions[0].block] = cycle;
        void'(pending_completions.pop_front());
      end

      if (cq_pop) begin
        if (!cq_valid) begin
          $error("cq_pop without cq_valid");
        end
        void'(cq_blocks.pop_front());
      end

      if (map_rd_en) begin
        map_rd_data <= map_memory[map_rd_addr];
      end

      if (slot_release) begin
        if (!slot_busy[slot_release_id]) begin
          $error("release of a free slot %0d", slot_release_id);
        end
        slot_busy[slot_release_id] = 1'b0;
      end
    end
  end

  // PACKER SPACING
  // The scheduler must keep a tag's next block away from its assembly register until the
  // second half of the previous block is written: no chunk may land while the finished block
  // waits or while its first half is written.
  always @(posedge clk) begin
    if (rst_n && u_packer.advance && u_packer.k0_valid) begin
      if (u_packer.done[u_packer.k0_tag]
          || (u_packer.write_active && !u_packer.wr_half && u_packer.write_tag == u_packer.k0_tag)) begin
        $error("a chunk of tag %0d lands before the previous block of that tag is written", u_packer.k0_tag);
        errors++;
      end
    end
  end

  // OUTPUT CHECK
  int              received;
  int              errors;
  int              beat_number;
  logic [1023:0]   block_bits;
  logic [31:0]     first_address;
  logic            beat_pending;
  int              breaches_seen;
  int              breaches_expected;
  int              latency_min;
  int              latency_max;
  int              stall_cycles;
  int              ready_draw;

  always @(posedge clk) begin
    ready_draw <= $urandom % 100;
  end

  assign out_ready = (ready_draw < ready_percent);

  always @(posedge clk) begin
    if (rst_n) begin
      if (tb_stall) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (flag_breach) begin
        breaches_seen <= breaches_seen + 1;
      end
      if (beat_pending && !out_valid) begin
        $error("beat %0d of a block not offered in the cycle after the previous beat", beat_number);
        errors <= errors + 1;
      end
      beat_pending <= 1'b0;
      if (out_valid && out_ready) begin
        logic [1023:0] bits;
        logic [31:0]   address;

        bits = block_bits;
        bits[256*beat_number +: 256] = out_data;
        address = (beat_number == 0) ? out_addr : first_address;
        if (beat_number != 0 && out_addr != first_address + 32'(32 * beat_number)) begin
          $error("beat %0d address %h, expected %h", beat_number, out_addr, first_address + 32'(32 * beat_number));
          errors <= errors + 1;
        end
        if (beat_number == 3) begin
          check_block(address, bits);
          beat_number <= 0;
        end else begin
          beat_number <= beat_number + 1;
          beat_pending <= 1'b1;
        end
        first_address <= address;
        block_bits <= bits;
      end
    end
  end

  task automatic check_block(input logic [31:0] address, input logic [1023:0] bits);
    logic [23:0] tag;
    int          found;
    int          latency;

    found = -1;
    foreach (block_of_addr[key]) begin
      logic [31:0] expected_address;

      expected_address = surf_base + 32'(key[23:12]) * surf_pitch + 32'(key[11:0]) * 32'd128;
      if (expected_address == address) begin
        found = block_of_addr[key];
        tag = key;
      end
    end
    if (found < 0) begin
      $error("block at address %h matches no block in flight", address);
      errors <= errors + 1;
      return;
    end
    block_of_addr.delete(tag);
    if (bits !== record_expected(found)) begin
      $error("block %0d (tag %h) differs from the model:\n got      %h\n expected %h", found, tag, bits,
             record_expected(found));
      errors <= errors + 1;
    end
    latency = cycle - last_write_cycle[found];
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    received <= received + 1;
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "blocks.hex";
    end
    if (!$value$plusargs("blocks=%d", block_total)) begin
      block_total = 100;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 0;
    end
    if (!$value$plusargs("open=%d", open_limit)) begin
      open_limit = 4;
    end
    if (!$value$plusargs("delay=%d", complete_delay)) begin
      complete_delay = 3;
    end
    if (!$value$plusargs("serial=%d", serial)) begin
      serial = 0;
    end
    if (!$value$plusargs("noise=%d", noise_percent)) begin
      noise_percent = 0;
    end
    if (!$value$plusargs("noise_bank=%d", noise_bank)) begin
      noise_bank = 2;
    end
    timeout_cycles = 200 * block_total + 2000;
    $readmemh(vector_file, records, 0, block_total - 1);

    surf_base = $urandom;
    surf_pitch = $urandom;
    for (int b = 0; b < block_total; b++) begin
      block_of_addr[record_addr(b)] = b;
      if (record_breach(b)) begin
        breaches_expected++;
      end
    end
    for (int s = 0; s < 64; s++) begin
      slot_busy[s] = 1'b0;
    end
    slot_busy[NOISE_SLOT] = 1'b1;
    slot_of[NOISE_BLOCK] = NOISE_SLOT;
    next_block = 0;
    received = 0;
    errors = 0;
    beat_number = 0;
    beat_pending = 1'b0;
    breaches_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    stall_cycles = 0;

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    while (received < block_total && cycle < timeout_cycles) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (received < block_total) begin
      $error("timeout: %0d of %0d blocks received after %0d cycles", received, block_total, cycle);
      errors++;
    end
    if (breaches_seen != breaches_expected) begin
      $error("flag_breach pulsed %0d times, expected %0d", breaches_seen, breaches_expected);
      errors++;
    end
    if (!output_idle) begin
      $error("output_idle low after the last block");
      errors++;
    end
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE blocks %0d", received);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE latency_from_last_write %0d %0d", latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS back_tb");
    end else begin
      $display("FAIL back_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
