// Reset synchronizer that samples an active-low reset pin as data.
module cce_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  // The pin is sampled as data because the ASAP7 scan flops have no
  // asynchronous reset, so assertion and release both take two edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  assign rst_n_sync = stage2;

endmodule
