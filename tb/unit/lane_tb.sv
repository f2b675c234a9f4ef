// Unit bench for one encoder lane against the model's quantizer, with random stalls.
module lane_tb;

  localparam int MAX_VECTORS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [99:0] vectors [0:MAX_VECTORS-1];
  string       vector_file;
  int          vector_total;

  // STIMULUS
  // The stall conditions come from a bench register: a full output buffer every few cycles.
  logic        obuf_full;
  logic        in_valid;
  logic [31:0] in_pixel;
  logic [31:0] in_base;
  logic [2:0]  in_width;
  logic        in_raw;
  logic        out_valid;
  logic        out_tag;
  logic [31:0] out_field;
  logic        stall;
  int          sent;
  int          checked;
  int          errors;

  cce_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ing_wr_valid (1'b0),
    .ing_wr_bank  (1'b0),
    .sch_rd_valid (1'b0),
    .sch_rd_bank  (1'b0),
    .obuf_full    (obuf_full),
    .in_valid     (in_valid),
    .in_tag       (sent[0]),
    .in_pixel     (in_pixel),
    .in_base      (in_base),
    .in_width     (in_width),
    .in_raw       (in_raw),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_field    (out_field)
  );

  always_comb begin
    in_pixel = vectors[sent][31:0];
    in_base = vectors[sent][63:32];
    in_width = vectors[sent][66:64];
    in_raw = vectors[sent][67];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      obuf_full <= 1'b0;
      in_valid <= 1'b0;
      sent <= 0;
      checked <= 0;
    end else begin
      stall <= obuf_full;
      obuf_full <= ($urandom % 8) == 0;
      if (!stall && in_valid) begin
        sent <= sent + 1;
      end
      if (!stall) begin
        in_valid <= (sent + (in_valid ? 1 : 0) < vector_total) && (($urandom % 4) != 0);
      end
      if (!stall && out_valid) begin
        if (out_field !== vectors[checked][99:68] || out_tag !== checked[0]) begin
          $error("vector %0d: field %h, expected %h", checked, out_field, vectors[checked][99:68]);
          errors++;
        end
        checked <= checked + 1;
      end
    end
  end

  initial begin
    errors = 0;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "lane.hex";
    end
    if (!$value$plusargs("count=%d", vector_total)) begin
      vector_total = 4555;
    end
    $readmemh(vector_file, vectors, 0, vector_total - 1);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    while (checked < vector_total && $time < 200000) begin
      @(posedge clk);
    end
    if (checked != vector_total) begin
      $error("only %0d of %0d vectors checked", checked, vector_total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_tb: %0d vectors", checked);
    end else begin
      $display("FAIL lane_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
