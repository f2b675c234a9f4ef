// Access monitor on the partial-buffer macros, one 256x256 per bank.

bind cce_pbuf_ram access_monitor #(
  .WIDTH  (4),
  .FIELDS ("bank0.ce bank0.we bank1.ce bank1.we")
) u_access_monitor (
  .clk    (clk),
  .sample ({u_bank0.ce_in, u_bank0.we_in, u_bank1.ce_in, u_bank1.we_in})
);
