// Encoder lane: residual of one pixel against its base, rounded half up and saturated.
module cce_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ing_wr_valid,
  input  logic        ing_wr_bank,
  input  logic        sch_rd_valid,
  input  logic        sch_rd_bank,
  input  logic        obuf_full,
  input  logic        in_valid,
  input  logic        in_tag,
  input  logic [31:0] in_pixel,
  input  logic [31:0] in_base,
  input  logic [2:0]  in_width,
  input  logic        in_raw,
  output logic        out_valid,
  output logic        out_tag,
  output logic [31:0] out_field
);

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

  // VALID BITS
  logic l0_valid;
  logic l1_valid;
  logic l2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid <= 1'b0;
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else if (advance) begin
      l0_valid <= in_valid;
      l1_valid <= l0_valid;
      l2_valid <= l1_valid;
    end
  end

  // L0 INPUT REGISTER
  logic        l0_clk;
  logic        l0_tag;
  logic [31:0] l0_pixel;
  logic [31:0] l0_base;
  logic [2:0]  l0_width;
  logic        l0_raw;

  cce_clock_gate u_gate_l0 (
    .clk         (clk),
    .enable      (in_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_tag <= in_tag;
    l0_pixel <= in_pixel;
    l0_base <= in_base;
    l0_width <= in_width;
    l0_raw <= in_raw;
  end

  // SUBTRACT AND ROUND
  // A raw pixel passes as its four channels, which the next stage leaves alone.
  logic [9:0]       round_half;
  logic [3:0][9:0]  level_next;

  always_comb begin
    case (l0_width)
      3'd2:    round_half = 10'd32;
      3'd3:    round_half = 10'd16;
      3'd4:    round_half = 10'd8;
      3'd5:    round_half = 10'd4;
      default: round_half = 10'd2;
    endcase
  end

  for (genvar c = 0; c < 4; c++) begin : g_subtract
    logic [9:0] pixel_channel;
    logic [9:0] base_channel;

    assign pixel_channel = {2'b00, l0_pixel[8*c +: 8]};
    assign base_channel = {2'b00, l0_base[8*c +: 8]};
    assign level_next[c] = l0_raw ? pixel_channel : pixel_channel - base_channel + round_half;
  end

  // L1 REGISTER
  logic            l1_clk;
  logic            l1_tag;
  logic [3:0][9:0] l1_level;
  logic [2:0]      l1_width;
  logic            l1_raw;

  cce_clock_gate u_gate_l1 (
    .clk         (clk),
    .enable      (l0_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_tag <= l0_tag;
    l1_level <= level_next;
    l1_width <= l0_width;
    l1_raw <= l0_raw;
  end

  // SHIFT, SATURATE AND PACK
  // Each width has its own fixed shift, so the width only drives the final select.
  logic [31:0] field_by_width [2:6];
  logic [31:0] field_next;

  for (genvar w = 2; w <= 6; w++) begin : g_width
    logic [4*w-1:0] packed_levels;

    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [w+1:0] shifted;
      logic         fits;
      logic [w-1:0] saturated;

      assign shifted = l1_level[c][9:8-w];
      assign fits = (shifted[w+1:w-1] == '0) | (shifted[w+1:w-1] == '1);
      assign saturated = fits ? shifted[w-1:0] : {shifted[w+1], {(w-1){~shifted[w+1]}}};
      assign packed_levels[w*c +: w] = saturated;
    end

    assign field_by_width[w] = {{(32-4*w){1'b0}}, packed_levels};
  end

  always_comb begin
    if (l1_raw) begin
      field_next = {l1_level[3][7:0], l1_level[2][7:0], l1_level[1][7:0], l1_level[0][7:0]};
    end else begin
      case (l1_width)
        3'd2:    field_next = field_by_width[2];
        3'd3:    field_next = field_by_width[3];
        3'd4:    field_next = field_by_width[4];
        3'd5:    field_next = field_by_width[5];
        default: field_next = field_by_width[6];
      endcase
    end
  end

  // L2 OUTPUT REGISTER
  logic l2_clk;

  cce_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (l1_valid & advance),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    out_tag <= l1_tag;
    out_field <= field_next;
  end

  assign out_valid = l2_valid;

endmodule
