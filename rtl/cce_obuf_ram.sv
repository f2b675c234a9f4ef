// Output buffer: two 64x256 macros, even beats in one and odd beats in the other.
module cce_obuf_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [5:0]   wr_addr,
  input  logic [511:0] wr_data,
  input  logic         rd_en,
  input  logic [5:0]   rd_addr,
  output logic [511:0] rd_data
);

  // ENABLES
  // Both macros take the same entry every cycle, and a write wins over a read.
  logic       macro_write;
  logic       macro_select;
  logic [5:0] macro_addr;

  assign macro_write = wr_en & ~scan_en;
  assign macro_select = (wr_en | rd_en) & ~scan_en;
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  // CLOCK GATES
  // The macros draw their clock energy on every edge, selected or not, so
  // each is clocked only in the cycles that select it.
  logic even_clk;
  logic odd_clk;

  cce_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (macro_select),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  cce_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (macro_select),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  // MACROS
  fakeram7_64x256 u_macro_even (
    .rd_out  (rd_data[255:0]),
    .addr_in (macro_addr),
    .we_in   (macro_write),
    .wd_in   (wr_data[255:0]),
    .clk     (even_clk),
    .ce_in   (macro_select)
  );

  fakeram7_64x256 u_macro_odd (
    .rd_out  (rd_data[511:256]),
    .addr_in (macro_addr),
    .we_in   (macro_write),
    .wd_in   (wr_data[511:256]),
    .clk     (odd_clk),
    .ce_in   (macro_select)
  );

endmodule
