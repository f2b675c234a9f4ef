`timescale 1ns/1ps

module netlist_x_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_NS = 20.0;          // minimum length of both resets
  localparam int QUIET_CYCLES = 32;         // idle clk cycles checked after the reset
  localparam int WAIT_CYCLES = 200;         // longest wait for any handshake, in clk cycles
  localparam logic [23:0] BLOCK = {12'd0, 12'd1};
  localparam logic [31:0] FIRST_ADDRESS = 32'd128;

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic frag_valid = 1'b0;
  logic frag_ready;
  logic [255:0] frag_data = '0;
  logic [23:0] frag_addr = '0;
  logic [2:0] frag_span = '0;
  logic [5:0] frag_rate = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic [31:0] out_addr;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  castro_cce dut (
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .frag_addr  (frag_addr),
    .frag_span  (frag_span),
    .frag_rate  (frag_rate),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // OUTPUT MONITORS
  // Outputs are sampled at the falling edge, half a cycle from any change.
  int errors = 0;
  int core_samples = 0;
  int reg_samples = 0;
  int frag_ready_rises = 0;
  int out_valid_rises = 0;
  int reg_ack_rises = 0;
  logic frag_ready_last = 1'b0;
  logic out_valid_last = 1'b0;
  logic reg_ack_last = 1'b0;
  bit in_reset = 1'b1;

  task automatic fail(input string text);
    errors++;
    $error("%0.3f ns: %s", $realtime, text);
  endtask

  always @(negedge clk) begin
    if ($realtime > 1.0) begin
      if ($isunknown({frag_ready, out_valid})) begin
        fail($sformatf("frag_ready %b, out_valid %b", frag_ready, out_valid));
      end else if (in_reset && (frag_ready || out_valid)) begin
        fail("frag_ready or out_valid high in reset");
      end
      if (!in_reset) begin
        core_samples++;
      end
      frag_ready_rises += int'(frag_ready === 1'b1 && frag_ready_last === 1'b0);
      out_valid_rises += int'(out_valid === 1'b1 && out_valid_last === 1'b0);
      frag_ready_last = frag_ready;
      out_valid_last = out_valid;
    end
  end

  always @(negedge reg_clk) begin
    if ($isunknown(reg_ack)) begin
      fail($sformatf("reg_ack %b", reg_ack));
    end else if (in_reset && reg_ack) begin
      fail("reg_ack high in reset");
    end
    if (!in_reset) begin
      reg_samples++;
    end
    reg_ack_rises += int'(reg_ack === 1'b1 && reg_ack_last === 1'b0);
    reg_ack_last = reg_ack;
  end

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 10) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %0h", addr));
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 10) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after address %0h", addr));
    end
  endtask

  // SPAN TRANSFER
  task automatic send_span(input logic [2:0] span);
    int waited;
    @(negedge clk);
    frag_valid = 1'b1;
    frag_addr = BLOCK;
    frag_span = span;
    frag_rate = '0;
    for (int word = 0; word < 8; word++) begin
      frag_data[32 * word +: 32] = $urandom;
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (frag_ready !== 1'b1 && waited < WAIT_CYCLES);
    if (frag_ready !== 1'b1) begin
      fail($sformatf("span %0d not taken", span));
    end
    @(negedge clk);
    frag_valid = 1'b0;
  endtask

  // BLOCK OUT
  task automatic take_block();
    int waited = 0;
    int beat = 0;
    while (beat < 4 && waited < WAIT_CYCLES) begin
      @(posedge clk);
      waited++;
      if (out_valid === 1'b1) begin
        if ($isunknown({out_data, out_addr})) begin
          fail($sformatf("beat %0d has unknown data or address", beat));
        end else if (out_addr !== FIRST_ADDRESS + 32 * beat) begin
          fail($sformatf("beat %0d at address %0h", beat, out_addr));
        end
        beat++;
      end
    end
    if (beat < 4) begin
      fail($sformatf("only %0d beats out", beat));
    end
  endtask

  // SEQUENCE
  logic [31:0] rdata;

  // The chains end on flops, so an unknown scan output before the first edge shows that the run starts
  // from unknown state and not from zeros.
  initial begin
    #(CLK_PERIOD / 4);
    if (!$isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b before any clock edge, so the flops did not start unknown", scan_out));
    end
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    in_reset = 1'b0;
    $display("both resets released at %0.3f ns", $realtime);

    repeat (QUIET_CYCLES) @(negedge clk);

    reg_access(1'b1, 8'h00, 32'h1, rdata);
    reg_access(1'b0, 8'h00, '0, rdata);
    if (rdata !== 32'h1) begin
      fail($sformatf("CTRL reads %h", rdata));
    end

    for (int span = 0; span < 8; span++) begin
      send_span(3'(span));
    end
    take_block();

    repeat (QUIET_CYCLES) @(negedge clk);
    if (out_valid !== 1'b0) begin
      fail("out_valid stays high after the block");
    end
    if (frag_ready_rises == 0 || out_valid_rises == 0 || reg_ack_rises < 2) begin
      fail($sformatf("outputs did not move: frag_ready %0d, out_valid %0d, reg_ack %0d rises",
                     frag_ready_rises, out_valid_rises, reg_ack_rises));
    end

    $display("checked %0d clk and %0d reg_clk samples after reset; rises: frag_ready %0d, out_valid %0d, reg_ack %0d",
             core_samples, reg_samples, frag_ready_rises, out_valid_rises, reg_ack_rises);
    if (errors == 0) begin
      $display("NETLIST X PASS");
    end else begin
      $display("NETLIST X FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("NETLIST X FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
