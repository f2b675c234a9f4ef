// Bit packer: places each span's fields into its block's assembly register and writes finished blocks.
module cce_packer #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ing_wr_valid,
  input  logic                  ing_wr_bank,
  input  logic                  sch_rd_valid,
  input  logic                  sch_rd_bank,
  input  logic                  obuf_full,
  input  logic                  lane_valid,
  input  logic                  lane_tag,
  input  logic [32*LANES-1:0]   lane_field,
  input  logic                  sb_valid,
  input  logic                  sb_phase,
  input  logic                  sb_last,
  input  logic [7:0]            sb_offset,
  input  logic [3:0]            sb_left_format,
  input  logic [3:0]            sb_right_format,
  input  logic                  blk_valid,
  input  logic                  blk_tag,
  input  logic [49:0]           blk_header,
  input  logic [31:0]           blk_addr,
  output logic                  wr_en,
  output logic                  wr_half,
  output logic [511:0]          wr_data,
  output logic [31:0]           wr_block_addr
);

  localparam int PHASES = (LANES >= 8) ? 1 : 2;

  // STALL
  (* keep = "true" *) logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= (ing_wr_valid & sch_rd_valid & (ing_wr_bank == sch_rd_bank) & ~stall_q) | obuf_full;
    end
  end

  assign advance = ~stall_q;

  // SIDEBAND DELAY
  // The span's sideband follows the lanes through their three stages.
  localparam int SIDEBAND_BITS = 18;

  logic [1:0]               side_valid;
  logic [SIDEBAND_BITS-1:0] side_data [0:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else if (advance) begin
      side_valid <= {side_valid[0], sb_valid};
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_side
    logic                     side_clk;
    logic                     side_enable;
    logic [SIDEBAND_BITS-1:0] side_next;
    logic [SIDEBAND_BITS-1:0] side_bits;

    if (s == 0) begin : g_load
      assign side_enable = sb_valid & advance;
      assign side_next = {sb_phase, sb_last, sb_offset, sb_left_format, sb_right_format};
    end else begin : g_shift
      assign side_enable = side_valid[s-1] & advance;
      assign side_next = side_data[s-1];
    end

    cce_clock_gate u_gate_side (
      .clk         (clk),
      .enable      (side_enable),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_bits <= side_next;
    end

    assign side_data[s] = side_bits;
  end

  logic       span_phase;
  logic       span_last;
  logic [7:0] span_offset;
  logic [3:0] left_format;
  logic [3:0] right_format;

  assign {span_phase, span_last, span_offset, left_format, right_format} = side_data[2];

  // FIELD COLLECTION
  // With fewer than eight lanes a span takes two cycles, and the first cycle's fields are held.
  logic [31:0] field [0:7];
  logic        span_valid;

  if (PHASES == 1) begin : g_one_phase
    for (genvar j = 0; j < 8; j++) begin : g_field
      assign field[j] = lane_field[32*j +: 32];
    end
  end else begin : g_two_phases
    logic                held_clk;
    logic [32*LANES-1:0] held_field;

    cce_clock_gate u_gate_held (
      .clk         (clk),
      .enable      (lane_valid & ~span_phase & advance),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_field <= lane_field;
    end

    for (genvar j = 0; j < 8; j++) begin : g_field
      if (j < LANES) begin : g_held
        assign field[j] = held_field[32*j +: 32];
      end else begin : g_lane
        assign field[j] = lane_field[32*(j-LANES) +: 32];
      end
    end
  end

  // A span is complete with its last phase, which is phase 0 with eight lanes.
  assign span_valid = lane_valid & (span_phase == (PHASES == 2));

  // QUAD FIELDS
  // Left quad takes span pixels 0, 1, 4, 5 and the right quad 2, 3, 6, 7, in quad pixel order.
  function automatic logic [103:0] quad_bits(input logic [31:0] f0, input logic [23:0] f1,
                                             input logic [23:0] f2, input logic [23:0] f3,
                                             input logic [3:0] format);
    logic [103:0] bits;

    case (format)
      4'b1010: bits = {48'b0, f3[7:0], f2[7:0], f1[7:0], f0};
      4'b1011: bits = {36'b0, f3[11:0], f2[11:0], f1[11:0], f0};
      4'b1100: bits = {24'b0, f3[15:0], f2[15:0], f1[15:0], f0};
      4'b1101: bits = {12'b0, f3[19:0], f2[19:0], f1[19:0], f0};
      4'b1110: bits = {f3[23:0], f2[23:0], f1[23:0], f0};
      4'b0010: bits = {72'b0, f3[7:0], f2[7:0], f1[7:0], f0[7:0]};
      4'b0011: bits = {56'b0, f3[11:0], f2[11:0], f1[11:0], f0[11:0]};
      default: bits = '0;
    endcase
    return bits;
  endfunction

  // Quad length in units of four bits: 8 + 3w with a base, else 4w.
  function automatic logic [4:0] quad_length(input logic [3:0] format);
    logic [4:0] width;

    width = {2'b00, format[2:0]};
    return format[3] ? 5'd8 + 5'd3 * width : 5'd4 * width;
  endfunction

  logic [103:0] left_bits;
  logic [103:0] right_bits;
  logic [207:0] chunk;
  logic [255:0] chunk_aligned;

  assign left_bits = quad_bits(field[0], field[1][23:0], field[4][23:0], field[5][23:0], left_format);
  assign right_bits = quad_bits(field[2], field[3][23:0], field[6][23:0], field[7][23:0], right_format);

  // CHUNK
  // The two quads of a span are adjacent, so the span is one chunk of at most 208 bits.
  assign chunk = {104'b0, left_bits} | ({104'b0, right_bits} << {quad_length(left_format), 2'b00});
  assign chunk_aligned = {48'b0, chunk} << {span_offset[2:0], 2'b00};

  // K0 REGISTER
  logic         k0_valid;
  logic         k0_clk;
  logic         k0_tag;
  logic         k0_last;
  logic [4:0]   k0_word;
  logic [255:0] k0_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k0_valid <= 1'b0;
    end else if (advance) begin
      k0_valid <= span_valid;
    end
  end

  cce_clock_gate u_gate_k0 (
    .clk         (clk),
    .enable      (span_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (k0_clk)
  );

  always_ff @(posedge k0_clk) begin
    k0_tag <= lane_tag;
    k0_last <= span_last;
    k0_word <= span_offset[7:3];
    k0_chunk <= chunk_aligned;
  end

  // WORD PLACEMENT
  // Five word-shift steps move the eight chunk words to the span's word offset.
  logic [31:0][31:0] placed_step [0:5];

  assign placed_step[0] = {768'b0, k0_chunk};

  for (genvar s = 0; s < 5; s++) begin : g_place
    assign placed_step[s+1] = k0_word[s] ? (placed_step[s] << (32 << s)) : placed_step[s];
  end

  logic [1023:64] placed;

  assign placed = placed_step[5][31:2];

  // WRITE CONTROL
  // Blocks are written in the order they finish, each as two halves on two cycles. Blocks of
  // one tag finish at least ten cycles apart, so at most one block waits for the writer, and
  // for one cycle at most.
  logic [1:0] done;
  logic       write_active;
  logic       write_tag;
  logic [1:0] finish;
  logic [1:0] pending;
  logic       start_write;
  logic       start_tag;
  logic       write_ends;

  assign finish[0] = k0_valid & k0_last & ~k0_tag;
  assign finish[1] = k0_valid & k0_last & k0_tag;
  assign pending = done | finish;
  assign write_ends = write_active & wr_half;
  assign start_write = (~write_active | wr_half) & (pending != 2'b00);

  // When a write starts, exactly one block is pending, so its tag is the pending bit.
  assign start_tag = pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      write_active <= 1'b0;
      wr_half <= 1'b0;
      write_tag <= 1'b0;
    end else if (advance) begin
      for (int t = 0; t < 2; t++) begin
        if (finish[t]) begin
          done[t] <= 1'b1;
        end
        if (start_write && start_tag == 1'(t)) begin
          done[t] <= 1'b0;
        end
      end
      if (start_write) begin
        write_active <= 1'b1;
        wr_half <= 1'b0;
        write_tag <= start_tag;
      end else if (write_ends) begin
        write_active <= 1'b0;
        wr_half <= 1'b0;
      end else if (write_active) begin
        wr_half <= 1'b1;
      end
    end
  end

  assign wr_en = write_active & advance;

  // ASSEMBLY REGISTERS
  // A block's register is cleared as its second half is written, and the next block of
  // that tag may place its first chunk in the same cycle. The data bits have no reset, so
  // a flag marks a register as empty after reset and the first chunk overwrites it.
  logic [1023:64] assembly [0:1];
  logic [1:0]     empty;

  for (genvar t = 0; t < 2; t++) begin : g_assembly
    logic           assembly_clk;
    logic           place;
    logic           clear;
    logic [1023:64] assembly_bits;

    assign place = k0_valid & (k0_tag == 1'(t)) & advance;
    assign clear = write_ends & (write_tag == 1'(t)) & advance;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        empty[t] <= 1'b1;
      end else if (place) begin
        empty[t] <= 1'b0;
      end else if (clear) begin
        empty[t] <= 1'b1;
      end
    end

    cce_clock_gate u_gate_assembly (
      .clk         (clk),
      .enable      (place | clear),
      .test_enable (scan_en),
      .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      assembly_bits <= ((clear | empty[t]) ? '0 : assembly_bits) | (place ? placed : '0);
    end

    assign assembly[t] = assembly_bits;
  end

  // BLOCK HEADER AND ADDRESS
  logic [49:0] header [0:1];
  logic [31:0] block_addr [0:1];

  for (genvar t = 0; t < 2; t++) begin : g_block
    logic        block_clk;
    logic [49:0] header_bits;
    logic [31:0] addr_bits;

    cce_clock_gate u_gate_block (
      .clk         (clk),
      .enable      (blk_valid & (blk_tag == 1'(t))),
      .test_enable (scan_en),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      header_bits <= blk_header;
      addr_bits <= blk_addr;
    end

    assign header[t] = header_bits;
    assign block_addr[t] = addr_bits;
  end

  // WRITE DATA
  assign wr_data = wr_half ? assembly[write_tag][1023:512] : {assembly[write_tag][511:64], 14'b0, header[write_tag]};
  assign wr_block_addr = block_addr[write_tag];

endmodule
