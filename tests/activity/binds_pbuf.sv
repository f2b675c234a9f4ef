// Access monitor on the partial-buffer macros, two 256x128 per bank.

bind cce_pbuf_ram access_monitor #(
  .WIDTH  (8),
  .FIELDS ("bank0_low.ce bank0_low.we bank0_high.ce bank0_high.we bank1_low.ce bank1_low.we bank1_high.ce bank1_high.we")
) u_access_monitor (
  .clk    (clk),
  .sample ({u_bank0_low.ce_in, u_bank0_low.we_in, u_bank0_high.ce_in, u_bank0_high.we_in,
            u_bank1_low.ce_in, u_bank1_low.we_in, u_bank1_high.ce_in, u_bank1_high.we_in})
);
