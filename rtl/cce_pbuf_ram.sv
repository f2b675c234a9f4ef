// Partial-block buffer: two banks, each two 256x128 macros side by side.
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
  // each is clocked only in the cycles that select its bank. Each macro has a
  // gate of its own, placed at its clock pin.
  logic [1:0] low_clk;
  logic [1:0] high_clk;

  for (genvar b = 0; b < 2; b++) begin : g_gate
    cce_clock_gate u_gate_low (
      .clk         (clk),
      .enable      (bank_select[b]),
      .test_enable (scan_en),
      .gated_clk   (low_clk[b])
    );

    cce_clock_gate u_gate_high (
      .clk         (clk),
      .enable      (bank_select[b]),
      .test_enable (scan_en),
      .gated_clk   (high_clk[b])
    );
  end

  // MACROS
  fakeram_256x128 u_bank0_low (
    .rd_out  (bank_data[0][127:0]),
    .addr_in (bank_addr[0]),
    .we_in   (bank_write[0]),
    .wd_in   (wr_data[127:0]),
    .clk     (low_clk[0]),
    .ce_in   (bank_select[0])
  );

  fakeram_256x128 u_bank0_high (
    .rd_out  (bank_data[0][255:128]),
    .addr_in (bank_addr[0]),
    .we_in   (bank_write[0]),
    .wd_in   (wr_data[255:128]),
    .clk     (high_clk[0]),
    .ce_in   (bank_select[0])
  );

  fakeram_256x128 u_bank1_low (
    .rd_out  (bank_data[1][127:0]),
    .addr_in (bank_addr[1]),
    .we_in   (bank_write[1]),
    .wd_in   (wr_data[127:0]),
    .clk     (low_clk[1]),
    .ce_in   (bank_select[1])
  );

  fakeram_256x128 u_bank1_high (
    .rd_out  (bank_data[1][255:128]),
    .addr_in (bank_addr[1]),
    .we_in   (bank_write[1]),
    .wd_in   (wr_data[255:128]),
    .clk     (high_clk[1]),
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
