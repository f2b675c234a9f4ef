// Simulation stand-in for the reset synchronizer, built on the late two-flop stand-in.
module cce_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  cce_sync #(.WIDTH(1)) u_stages (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

endmodule
