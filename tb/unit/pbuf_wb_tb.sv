`timescale 1ns/1ps
// Unit testbench of the one-macro-per-bank partial-block buffer against release 1.5's wrapper.
module pbuf_wb_tb;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // INPUTS SHARED BY BOTH WRAPPERS
  logic         scan_en = 1'b0;
  logic         wr_en = 1'b0;
  logic         wr_bank = 1'b0;
  logic [7:0]   wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic         rd_bank = 1'b0;
  logic [7:0]   rd_addr = '0;
  logic [255:0] reference_data;
  logic [255:0] wrapper_data;

  // RELEASE 1.5 WRAPPER
  cce_pbuf_ram_ref reference (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_bank (rd_bank),
    .rd_addr (rd_addr),
    .rd_data (reference_data)
  );

  // NEW WRAPPER
  cce_pbuf_ram wrapper (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_bank (wr_bank),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_bank (rd_bank),
    .rd_addr (rd_addr),
    .rd_data (wrapper_data)
  );

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // BENCH MODEL OF THE BANKS
  logic [255:0] model [0:1][0:255];
  bit           written [0:1][0:255];
  bit           read_covered [0:1][0:255];

  // The read of one cycle is checked in the next, once its data has left the macros.
  bit           pending_read = 1'b0;
  bit           pending_defined = 1'b0;
  bit           pending_conflict = 1'b0;
  logic         pending_bank = 1'b0;
  logic [7:0]   pending_addr = '0;
  logic [255:0] pending_data = '0;

  // COUNTS
  int cycles = 0;
  int reads_compared = 0;
  int conflict_reads_compared = 0;
  int split_words_compared = 0;
  int writes = 0;
  int conflicts = 0;
  int cross_bank = 0;
  int scan_cycles = 0;
  int scan_requests = 0;
  int idle_cycles = 0;
  int address_compares = 0;

  // ONE CYCLE
  // Inputs change on the falling edge, so the clock gates' latches are open
  // while they settle. The read of the previous cycle is checked in the same
  // low phase, before the next rising edge.
  task automatic step(
    input logic         scan,
    input logic         write,
    input logic         write_bank,
    input logic [7:0]   write_addr,
    input logic [255:0] write_data,
    input logic         read,
    input logic         read_bank,
    input logic [7:0]   read_addr
  );
    logic [1:0] expect_write;
    logic [1:0] expect_select;
    logic       write_done;
    logic       read_done;
    logic       conflict;

    @(negedge clk);
    scan_en = scan;
    wr_en = write;
    wr_bank = write_bank;
    wr_addr = write_addr;
    wr_data = write_data;
    rd_en = read;
    rd_bank = read_bank;
    rd_addr = read_addr;
    #0.5;
    cycles++;

    check_read();

    write_done = write & ~scan;
    read_done = read & ~scan;
    conflict = write_done & read_done & (write_bank == read_bank);

    for (int b = 0; b < 2; b++) begin
      expect_write[b] = write_done & (write_bank == 1'(b));
      expect_select[b] = expect_write[b] | (read_done & (read_bank == 1'(b)));
    end
    check_enables(expect_write, expect_select, write_addr, read_addr);

    // COUNTS OF THIS CYCLE
    if (scan) begin
      scan_cycles++;
      if (write | read) begin
        scan_requests++;
      end
    end else if (!write && !read) begin
      idle_cycles++;
    end
    if (conflict) begin
      conflicts++;
    end
    if (write_done && read_done && write_bank != read_bank) begin
      cross_bank++;
    end

    // EXPECTED READ DATA
    // In a conflict the bank's macro reads the old word at the write address.
    pending_read = read;
    pending_conflict = conflict;
    pending_bank = read_bank;
    pending_addr = conflict ? write_addr : read_addr;
    pending_defined = read_done && written[read_bank][pending_addr];
    pending_data = model[read_bank][pending_addr];

    if (write_done) begin
      model[write_bank][write_addr] = write_data;
      written[write_bank][write_addr] = 1'b1;
      writes++;
    end
  endtask

  // READ DATA CHECK
  task automatic check_read();
    if (!pending_read || !pending_defined) begin
      return;
    end
    if (reference_data !== pending_data) begin
      fail($sformatf("reference rd_data differs from the bench model: bank %0d address %0d", pending_bank, pending_addr));
    end
    if (wrapper_data[127:0] !== reference_data[127:0]) begin
      fail($sformatf("rd_data bits 127:0 differ: bank %0d address %0d reference %h wrapper %h",
                     pending_bank, pending_addr, reference_data[127:0], wrapper_data[127:0]));
    end
    if (wrapper_data[255:128] !== reference_data[255:128]) begin
      fail($sformatf("rd_data bits 255:128 differ: bank %0d address %0d reference %h wrapper %h",
                     pending_bank, pending_addr, reference_data[255:128], wrapper_data[255:128]));
    end
    reads_compared++;
    if (pending_data[127:0] != pending_data[255:128]) begin
      split_words_compared++;
    end
    if (pending_conflict) begin
      conflict_reads_compared++;
    end else begin
      read_covered[pending_bank][pending_addr] = 1'b1;
    end
  endtask

  // ENABLE CHECK
  task automatic check_enables(
    input logic [1:0] expect_write,
    input logic [1:0] expect_select,
    input logic [7:0] write_addr,
    input logic [7:0] read_addr
  );
    logic [7:0] expect_addr;

    for (int b = 0; b < 2; b++) begin
      if (reference.bank_write[b] !== expect_write[b]) begin
        fail($sformatf("reference bank_write[%0d] is %b, the bench model expects %b", b, reference.bank_write[b], expect_write[b]));
      end
      if (reference.bank_select[b] !== expect_select[b]) begin
        fail($sformatf("reference bank_select[%0d] is %b, the bench model expects %b", b, reference.bank_select[b], expect_select[b]));
      end
      if (wrapper.bank_write[b] !== reference.bank_write[b]) begin
        fail($sformatf("bank_write[%0d] differs: reference %b wrapper %b", b, reference.bank_write[b], wrapper.bank_write[b]));
      end
      if (wrapper.bank_select[b] !== reference.bank_select[b]) begin
        fail($sformatf("bank_select[%0d] differs: reference %b wrapper %b", b, reference.bank_select[b], wrapper.bank_select[b]));
      end

      // A macro ignores its address in a cycle that does not select it.
      if (reference.bank_select[b] || wrapper.bank_select[b]) begin
        expect_addr = expect_write[b] ? write_addr : read_addr;
        if (reference.bank_addr[b] !== expect_addr) begin
          fail($sformatf("reference bank_addr[%0d] is %0d, the bench model expects %0d", b, reference.bank_addr[b], expect_addr));
        end
        if (wrapper.bank_addr[b] !== reference.bank_addr[b]) begin
          fail($sformatf("bank_addr[%0d] differs: reference %0d wrapper %0d", b, reference.bank_addr[b], wrapper.bank_addr[b]));
        end
        address_compares++;
      end
    end

    if (scan_en && (wrapper.bank_write != 2'b00 || wrapper.bank_select != 2'b00)) begin
      fail($sformatf("macro enable high while scan_en is high: bank_write %b bank_select %b", wrapper.bank_write, wrapper.bank_select));
    end
  endtask

  // DATA PATTERNS
  function automatic logic [127:0] random_half();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_word();
    logic [127:0] low;
    logic [127:0] high;

    low = random_half();
    high = random_half();
    if (high == low) begin
      high = ~low;
    end
    return {high, low};
  endfunction

  // Walking ones and zeros at different positions in the two halves, and
  // opposite in the two banks, so a swapped half or bank shows in every word.
  function automatic logic [255:0] walking_word(input int bank, input int address);
    logic [127:0] one_low;
    logic [127:0] one_high;

    one_low = 128'(1) << (address % 128);
    one_high = 128'(1) << ((address * 5 + 17) % 128);
    if (bank == 0) begin
      return {~one_high, one_low};
    end
    return {one_high, ~one_low};
  endfunction

  task automatic idle(input int count);
    repeat (count) begin
      step(1'b0, 1'b0, 1'b0, 8'(0), '0, 1'b0, 1'b0, 8'(0));
    end
  endtask

  task automatic write_word(input int bank, input int address, input logic [255:0] data);
    step(1'b0, 1'b1, 1'(bank), 8'(address), data, 1'b0, 1'b0, 8'(0));
  endtask

  task automatic read_word(input int bank, input int address);
    step(1'b0, 1'b0, 1'b0, 8'(0), random_word(), 1'b1, 1'(bank), 8'(address));
  endtask

  // A scan stretch drives random requests, which must all stay off the macros.
  task automatic scan_stretch(input int count);
    repeat (count) begin
      step(1'b1, 1'($urandom_range(1)), 1'($urandom_range(1)), 8'($urandom_range(255)), random_word(),
           1'($urandom_range(1)), 1'($urandom_range(1)), 8'($urandom_range(255)));
    end
  endtask

  // SEQUENCES
  int random_cycles = 4000;
  int scan_left = 0;

  initial begin
    if ($value$plusargs("cycles=%d", random_cycles)) begin
      $display("random cycles: %0d", random_cycles);
    end

    idle(4);

    // WALKING FILL OF BANK 0
    for (int address = 0; address < 256; address++) begin
      write_word(0, address, walking_word(0, address));
    end

    // FILL OF BANK 1 WITH A READ OF BANK 0
    for (int address = 0; address < 256; address++) begin
      step(1'b0, 1'b1, 1'b1, 8'(address), walking_word(1, address), 1'b1, 1'b0, 8'(address));
    end

    // READ OF BANK 1 WITH A RANDOM REWRITE OF BANK 0
    for (int address = 0; address < 256; address++) begin
      step(1'b0, 1'b1, 1'b0, 8'(255 - address), random_word(), 1'b1, 1'b1, 8'(address));
    end

    // READ OF EVERY ADDRESS, BANKS ALTERNATING
    for (int address = 0; address < 256; address++) begin
      read_word(0, address);
      read_word(1, 255 - address);
    end

    // CONFLICTS
    // The write wins and the read is issued again in the next cycle, as the stall does.
    for (int bank = 0; bank < 2; bank++) begin
      for (int trial = 0; trial < 8; trial++) begin
        int write_address;
        int read_address;

        write_address = $urandom_range(255);
        read_address = (trial % 2 == 0) ? write_address : $urandom_range(255);
        step(1'b0, 1'b1, 1'(bank), 8'(write_address), random_word(), 1'b1, 1'(bank), 8'(read_address));
        read_word(bank, read_address);
        read_word(bank, write_address);
      end
    end

    // BACK-TO-BACK CONFLICTS AND A READ AFTER AN IDLE GAP
    for (int bank = 0; bank < 2; bank++) begin
      step(1'b0, 1'b1, 1'(bank), 8'(10), random_word(), 1'b1, 1'(bank), 8'(20));
      step(1'b0, 1'b1, 1'(bank), 8'(20), random_word(), 1'b1, 1'(bank), 8'(10));
      idle(3);
      read_word(bank, 10);
      read_word(bank, 20);
    end

    // SCAN STRETCHES AND READ-BACK
    for (int trial = 0; trial < 4; trial++) begin
      read_word(trial % 2, trial);
      scan_stretch(16 + 8 * trial);
      read_word(0, trial);
      read_word(1, trial);
      idle(2 + trial);
    end

    // RANDOM TRAFFIC
    for (int count = 0; count < random_cycles; count++) begin
      if (scan_left == 0 && $urandom_range(199) == 0) begin
        scan_left = $urandom_range(16, 1);
      end
      if (scan_left > 0) begin
        scan_stretch(1);
        scan_left--;
      end else if ($urandom_range(7) == 0) begin
        idle(1);
      end else begin
        step(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), 8'($urandom_range(255)), random_word(),
             1'($urandom_range(1)), 1'($urandom_range(1)), 8'($urandom_range(255)));
      end
    end

    // LAST READ
    idle(1);

    finish_report();
    $finish;
  end

  // SUMMARY AND COVERAGE OF THE DIRECTED ITEMS
  task automatic finish_report();
    int covered_write [0:1];
    int covered_read [0:1];

    for (int b = 0; b < 2; b++) begin
      covered_write[b] = 0;
      covered_read[b] = 0;
      for (int a = 0; a < 256; a++) begin
        covered_write[b] += int'(written[b][a]);
        covered_read[b] += int'(read_covered[b][a]);
      end
    end

    if (writes == 0) fail("no write was made");
    if (reads_compared == 0) fail("no read was compared");
    if (conflicts == 0) fail("no conflict was made");
    if (conflict_reads_compared == 0) fail("no conflict read was compared");
    if (cross_bank == 0) fail("no write with a read of the other bank was made");
    if (scan_cycles == 0) fail("no scan_en cycle was run");
    if (scan_requests == 0) fail("no request was made while scan_en was high");
    if (idle_cycles == 0) fail("no idle cycle was run");
    if (split_words_compared == 0) fail("no word with distinct halves was compared");
    for (int b = 0; b < 2; b++) begin
      if (covered_write[b] != 256) fail($sformatf("bank %0d: %0d of 256 addresses written", b, covered_write[b]));
      if (covered_read[b] != 256) fail($sformatf("bank %0d: %0d of 256 addresses read and compared", b, covered_read[b]));
    end

    $display("cycles %0d, reads compared %0d (conflict reads %0d), writes %0d, conflicts %0d, write with read of the other bank %0d",
             cycles, reads_compared, conflict_reads_compared, writes, conflicts, cross_bank);
    $display("scan_en cycles %0d (with requests %0d), idle cycles %0d, address compares %0d",
             scan_cycles, scan_requests, idle_cycles, address_compares);
    $display("addresses written in bank 0 %0d and bank 1 %0d, addresses read in bank 0 %0d and bank 1 %0d",
             covered_write[0], covered_write[1], covered_read[0], covered_read[1]);
    if (errors == 0) begin
      $display("PASS pbuf_wb_tb: %0d cycles, %0d reads compared, %0d writes, %0d conflicts, %0d scan_en cycles, addresses %0d/%0d per bank",
               cycles, reads_compared, writes, conflicts, scan_cycles, covered_read[0], covered_read[1]);
    end else begin
      $display("ERROR pbuf_wb_tb: %0d errors", errors);
    end
  endtask

endmodule
