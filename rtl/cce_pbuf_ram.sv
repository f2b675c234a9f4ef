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

  // MACROS
  fakeram_256x128 u_bank0_low (
    .rd_out  (bank_data[0][127:0]),
    .addr_in (bank_addr[0]),
    .we_in   (bank_write[0]),
    .wd_in   (wr_data[127:0]),
    .clk     (clk),
    .ce_in   (bank_select[0])
  );

  fakeram_256x128 u_bank0_high (
    .rd_out  (bank_data[0][255:128]),
    .addr_in (bank_addr[0]),
    .we_in   (bank_write[0]),
    .wd_in   (wr_data[255:128]),
    .clk     (clk),
    .ce_in   (bank_select[0])
  );

  fakeram_256x128 u_bank1_low (
    .rd_out  (bank_data[1][127:0]),
    .addr_in (bank_addr[1]),
    .we_in   (bank_write[1]),
    .wd_in   (wr_data[127:0]),
    .clk     (clk),
    .ce_in   (bank_select[1])
  );

  fakeram_256x128 u_bank1_high (
    .rd_out  (bank_data[1][255:128]),
    .addr_in (bank_addr[1]),
    .we_in   (bank_write[1]),
    .wd_in   (wr_data[255:128]),
    .clk     (clk),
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
