// Footprint map register file, one 64x64 macro with a bit write mask.
module cce_map_rf (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // Enables are forced low during scan shift to keep the contents.
  logic read_enable;
  logic write_enable;

  assign read_enable = rd_en & ~scan_en;
  assign write_enable = wr_en & ~scan_en;

  // CLOCK GATES
  // The macro draws its clock energy on every edge of a port's clock, enabled
  // or not, so each port is clocked only in the cycles that use it.
  logic read_clk;
  logic write_clk;

  cce_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  cce_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (write_enable),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

endmodule
