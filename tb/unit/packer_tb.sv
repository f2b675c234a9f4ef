// Unit bench for the packer: model fields on a tight two-tag schedule, checked at the buffer write.
module packer_tb;

  parameter int LANES = 8;

  localparam int PHASES = (LANES >= 8) ? 1 : 2;
  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_CYCLES = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [1105:0] blocks [0:MAX_BLOCKS-1];
  logic [271:0]  spans [0:8*MAX_BLOCKS-1];
  logic [17:0]   slots [0:MAX_CYCLES-1];
  string         folder;
  int            block_total;
  int            slot_total;
  int            stall_percent;

  // DUT
  logic                obuf_full;
  logic                lane_valid;
  logic                lane_tag;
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

  cce_packer #(.LANES(LANES)) u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ing_wr_valid    (1'b0),
    .ing_wr_bank     (1'b0),
    .sch_rd_valid    (1'b0),
    .sch_rd_bank     (1'b0),
    .obuf_full       (obuf_full),
    .lane_valid      (lane_valid),
    .lane_tag        (lane_tag),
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

  // SCHEDULE
  // The slot in S3 is held through a stall, and the lanes' three stages are modelled by a
  // delay line that moves with the same stall.
  logic        stall;
  int          slot;
  logic        slot_valid;
  logic        slot_tag;
  int          slot_block;
  int          slot_span;
  logic        slot_phase;
  logic [271:0] slot_record;

  always_comb begin
    slot_valid = (slot < slot_total) && slots[slot][17];
    slot_tag = slots[slot][16];
    slot_phase = slots[slot][15];
    slot_span = int'(slots[slot][14:12]);
    slot_block = int'(slots[slot][11:0]);
    slot_record = spans[8 * slot_block + slot_span];
    sb_valid = slot_valid;
    sb_phase = slot_phase;
    sb_last = 1'b0;
    sb_offset = slot_record[7:0];
    sb_left_format = slot_record[11:8];
    sb_right_format = slot_record[15:12];
    blk_tag = slot_tag;
    blk_header = blocks[slot_block][81:32];
    blk_addr = blocks[slot_block][31:0];
    blk_valid = 1'b0;
    if (slot_valid) begin
      sb_last = (span_count[slot_block] == 7);
      blk_valid = sb_last && (slot_phase == (PHASES == 2)) && !stall;
    end
  end

  int                  span_count [0:MAX_BLOCKS-1];
  logic [2:0]          lane_stage_valid;
  logic [2:0]          lane_stage_tag;
  logic [32*LANES-1:0] lane_stage_field [0:2];
  int                  finish_order [$];

  function automatic logic [32*LANES-1:0] phase_fields(input logic [271:0] record, input logic phase);
    logic [32*LANES-1:0] fields;

    fields = '0;
    for (int i = 0; i < LANES; i++) begin
      int pixel;

      pixel = i + (phase ? LANES : 0);
      if (pixel < 8) begin
        fields[32*i +: 32] = record[16 + 32 * pixel +: 32];
      end
    end
    return fields;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      obuf_full <= 1'b0;
      slot <= 0;
      lane_stage_valid <= '0;
    end else begin
      stall <= obuf_full;
      obuf_full <= ($urandom % 100) < stall_percent;
      if (!stall) begin
        if (slot < slot_total) begin
          slot <= slot + 1;
        end
        if (slot_valid && slot_phase == (PHASES == 2)) begin
          span_count[slot_block] <= span_count[slot_block] + 1;
          if (span_count[slot_block] == 7) begin
            finish_order.push_back(slot_block);
          end
        end
        lane_stage_valid <= {lane_stage_valid[1:0], slot_valid};
        lane_stage_tag <= {lane_stage_tag[1:0], slot_tag};
        lane_stage_field[0] <= phase_fields(slot_record, slot_phase);
        lane_stage_field[1] <= lane_stage_field[0];
        lane_stage_field[2] <= lane_stage_field[1];
      end
    end
  end

  assign lane_valid = lane_stage_valid[2];
  assign lane_tag = lane_stage_tag[2];
  assign lane_field = lane_stage_field[2];

  // WRITE CHECK
  // The two halves of a block are written in consecutive advancing cycles, in finish order.
  int            written;
  int            errors;
  logic          half_seen;
  logic [511:0]  low_half;
  logic [31:0]   low_address;

  always @(posedge clk) begin
    if (rst_n && wr_en) begin
      if (!wr_half) begin
        if (half_seen) begin
          $error("a first half follows a first half");
          errors++;
        end
        half_seen <= 1'b1;
        low_half <= wr_data;
        low_address <= wr_block_addr;
      end else begin
        int block;

        if (!half_seen) begin
          $error("a second half without a first");
          errors++;
        end
        half_seen <= 1'b0;
        if (finish_order.size() == 0) begin
          $error("a block written before any finished");
          errors++;
        end else begin
          block = finish_order.pop_front();
          if ({wr_data, low_half} !== blocks[block][1105:82] || low_address !== blocks[block][31:0]) begin
            $error("block %0d differs from the model:\n got      %h\n expected %h", block, {wr_data, low_half},
                   blocks[block][1105:82]);
            errors++;
          end
        end
        written++;
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("blocks=%d", block_total)) begin
      block_total = 200;
    end
    if (!$value$plusargs("cycles=%d", slot_total)) begin
      slot_total = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    $readmemh({folder, "/blocks.hex"}, blocks, 0, block_total - 1);
    $readmemh({folder, "/spans.hex"}, spans, 0, 8 * block_total - 1);
    $readmemh({folder, "/schedule.hex"}, slots, 0, slot_total - 1);
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      span_count[b] = 0;
    end
    errors = 0;
    written = 0;
    half_seen = 1'b0;

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (written < block_total && cycle < 20 * slot_total + 1000) begin
      @(posedge clk);
    end
    if (written != block_total) begin
      $error("only %0d of %0d blocks written", written, block_total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS packer_tb: %0d blocks, %0d lanes", written, LANES);
    end else begin
      $display("FAIL packer_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
