// Partial-block buffer: two banks, each one 256x256 macro.
module cce_pbuf_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  output logic [255:0] rd_data
);

  // BANK ENABLES
  // A write and a read of one bank in one cycle is a conflict: the write wins.
  logic [1:0]   bank_write;
  logic [1:0]   bank_select;
  logic [7:0]   bank_addr [0:1];
  logic [255:0] bank_data [0:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = wr_en & (wr_bank == 1'(b)) & ~scan_en;
    assign bank_select[b] = (bank_write[b] | (rd_en & (rd_bank == 1'(b)))) & ~scan_en;
    assign bank_addr[b] = bank_write[b] ? wr_addr : rd_addr;
  end

  // CLOCK GATES
  // The macros draw their clock energy on every edge, selected or not, so
  // each bank is clocked only in the cycles that select it, by a gate placed
  // at its macro's clock pin.
  logic [1:0] bank_clk;

  for (genvar b = 0; b < 2; b++) begin : g_gate
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_select[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  // MACROS
  fakeram7_256x256 u_bank0 (
    .rd_out  (bank_data[0]),
    .addr_in (bank_addr[0]),
    .we_in   (bank_write[0]),
    .wd_in   (wr_data),
    .clk     (bank_clk[0]),
    .ce_in   (bank_select[0])
  );

  fakeram7_256x256 u_bank1 (
    .rd_out  (bank_data[1]),
    .addr_in (bank_addr[1]),
    .we_in   (bank_write[1]),
    .wd_in   (wr_data),
    .clk     (bank_clk[1]),
    .ce_in   (bank_select[1])
  );

  // READ SELECT
  logic rd_bank_q;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = rd_bank_q ? bank_data[1] : bank_data[0];

endmodule
