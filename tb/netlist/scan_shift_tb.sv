`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHAIN_LIMIT = 1000;

  function automatic int longest();
    int length = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = CHAIN_LENGTH[k] > length ? CHAIN_LENGTH[k] : length;
    end
    return length;
  endfunction

  // An alternating pattern fills every chain, then a random one passes through it twice.
  localparam int ALTERNATING_BITS = longest();
  localparam int SHIFT_CYCLES = 3 * longest();

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic frag_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic [31:0] out_addr;
  logic reg_ack;
  logic [31:0] reg_rdata;

  castro_cce dut (
    .frag_valid (1'b0),
    .frag_ready (frag_ready),
    .frag_data  (256'b0),
    .frag_addr  (24'b0),
    .frag_span  (3'b0),
    .frag_rate  (6'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift at the same period and phase. Chain 16 is the reg_clk chain.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // SHIFT AND COMPARE
  // The flops start unknown, so each chain's output must stay unknown for exactly its length in cycles,
  // and then repeat its input from that many cycles before, inverted where the chain inverts.
  bit sent [CHAINS][SHIFT_CYCLES];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int errors = 0;

  initial begin
    if (CHAINS != $bits(scan_in)) begin
      $error("%0d chains traced for %0d scan inputs", CHAINS, $bits(scan_in));
      errors++;
    end
    for (int k = 0; k < CHAINS; k++) begin
      first_known[k] = -1;
      if (CHAIN_LENGTH[k] < 1 || CHAIN_LENGTH[k] > CHAIN_LIMIT) begin
        $error("chain %0d has %0d flops, outside 1 to %0d", k, CHAIN_LENGTH[k], CHAIN_LIMIT);
        errors++;
      end
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        sent[k][cycle] = cycle < ALTERNATING_BITS ? 1'((cycle + k) % 2) : 1'($urandom);
      end
      scan_in[k] = sent[k][0];
    end

    // After rising edge number edge, a chain of length L shows the bit sent before edge number edge - L + 1.
    for (int edge_count = 1; edge_count < SHIFT_CYCLES; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int source = edge_count - CHAIN_LENGTH[k];
        if (!$isunknown(scan_out[k]) && first_known[k] < 0) begin
          first_known[k] = edge_count;
        end
        if (source >= 0) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][source] ^ CHAIN_INVERTS[k])) begin
            if (mismatches[k] < 4) begin
              $display("chain %0d after edge %0d: scan_out %b, sent %b", k, edge_count, scan_out[k], sent[k][source]);
            end
            mismatches[k]++;
          end
        end
        scan_in[k] = sent[k][edge_count];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops traced, output known after %0d edges, %0d of %0d bits wrong",
               k, CHAIN_LENGTH[k], first_known[k], mismatches[k], compared[k]);
      if (first_known[k] != CHAIN_LENGTH[k] || mismatches[k] != 0 || compared[k] == 0) begin
        $error("chain %0d does not shift as traced", k);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles of %0.1f ns", CHAINS, SHIFT_CYCLES, SHIFT_PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
