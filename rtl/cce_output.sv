// Output unit: output-buffer bookkeeping, beat register, address generation and the output stream.
module cce_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pk_wr_en,
  input  logic         pk_wr_half,
  input  logic [511:0] pk_wr_data,
  input  logic [31:0]  pk_wr_addr,
  input  logic         blk_popped,
  output logic         obuf_full,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_addr,
  output logic         block_sent,
  output logic         output_idle
);

  // BUFFER POINTERS
  // Entries are used in order. An entry is taken by its first half write and freed by the
  // read of its second half, so the free count covers a block still being written.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [4:0] read_entry;
  logic [5:0] free_count;
  logic [5:0] ready_count;
  logic       second_half;
  logic       read_issue;
  logic       entry_taken;
  logic       entry_freed;
  logic       block_written;
  logic       block_started;
  logic [5:0] free_next;

  assign entry_taken = pk_wr_en & ~pk_wr_half;
  assign block_written = pk_wr_en & pk_wr_half;
  assign block_started = read_issue & ~second_half;
  assign entry_freed = read_issue & second_half;
  assign free_next = free_count - {5'b0, entry_taken} + {5'b0, entry_freed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_count <= 6'd32;
      ready_count <= '0;
      second_half <= 1'b0;
      obuf_full <= 1'b0;
    end else begin
      if (block_written) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (block_started) begin
        read_pointer <= read_pointer + 5'd1;
      end
      free_count <= free_next;
      ready_count <= ready_count + {5'b0, block_written} - {5'b0, block_started};
      if (read_issue) begin
        second_half <= ~second_half;
      end
      obuf_full <= (free_next == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (block_started) begin
      read_entry <= read_pointer;
    end
  end

  // BUFFER READ
  // Writes have priority. A read goes out only while the beat register has room for two beats
  // once the read in flight has landed, counting no beat as sent.
  logic [2:0]   beat_count;
  logic         landing;
  logic         landing_half;
  logic         read_room;
  logic         read_wanted;
  logic [5:0]   read_address;
  logic [511:0] read_data;

  assign read_room = ({1'b0, beat_count} + (landing ? 4'd2 : 4'd0)) <= 4'd2;
  assign read_wanted = second_half | (ready_count != 6'd0);
  assign read_issue = read_wanted & read_room & ~pk_wr_en;
  assign read_address = second_half ? {read_entry, 1'b1} : {read_pointer, 1'b0};

  cce_obuf_ram u_obuf (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (pk_wr_en),
    .wr_addr ({write_pointer, pk_wr_half}),
    .wr_data (pk_wr_data),
    .rd_en   (read_issue),
    .rd_addr (read_address),
    .rd_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      landing_half <= second_half;
    end
  end

  // BLOCK ADDRESSES
  // Each entry keeps the byte address of its block's beat 0.
  logic [31:0] block_start [0:31];

  for (genvar e = 0; e < 32; e++) begin : g_start
    logic        start_clk;
    logic [31:0] start_bits;

    cce_clock_gate u_gate_start (
      .clk         (clk),
      .enable      (entry_taken & (write_pointer == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      start_bits <= pk_wr_addr;
    end

    assign block_start[e] = start_bits;
  end

  logic [31:0] block_address;

  assign block_address = block_start[read_entry];

  // BEAT REGISTER
  // Four beats shift toward the output. Two beats from one read land behind those still held.
  // Every next value is formed for both cases of the handshake, and out_ready only picks one,
  // because it arrives late in the cycle.
  logic [255:0] beat_data [0:3];
  logic [1:0]   beat_index [0:3];
  logic [31:0]  pending_address;
  logic         second_half_next;
  logic [26:0]  beat_step;

  assign second_half_next = second_half ^ read_issue;

  // The next beat's address is 32 bytes on. The increment of bits 31:5 is written as a
  // prefix AND so that it does not become a carry chain.
  for (genvar b = 0; b < 27; b++) begin : g_step
    if (b == 0) begin : g_lowest
      assign beat_step[b] = ~out_addr[5];
    end else begin : g_upper
      assign beat_step[b] = out_addr[5+b] ^ (&out_addr[5 +: b]);
    end
  end

  logic [2:0]  count_case [0:1];
  logic        valid_case [0:1];
  logic        addr_load_case [0:1];
  logic [31:0] addr_case [0:1];
  logic        pending_load_case [0:1];
  logic        sent_case [0:1];
  logic [3:0]  load_even_case [0:1];
  logic [3:0]  load_odd_case [0:1];
  logic [3:0]  shift_case [0:1];

  for (genvar h = 0; h < 2; h++) begin : g_case
    logic       taken;
    logic [2:0] kept_count;
    logic       head_landing;
    logic [1:0] head_index;

    assign taken = (h == 1) & out_valid;
    assign kept_count = beat_count - {2'b0, taken};
    assign count_case[h] = kept_count + (landing ? 3'd2 : 3'd0);
    assign head_landing = landing & (kept_count == 3'd0);

    always_comb begin
      if (head_landing) begin
        head_index = {landing_half, 1'b0};
      end else if (taken) begin
        head_index = beat_index[1];
      end else begin
        head_index = beat_index[0];
      end
    end

    // Beats 0 and 1 wait until the read of beats 2 and 3 has gone out, so the four beats of
    // a block leave in consecutive cycles even when a write delays that read.
    assign valid_case[h] = (count_case[h] != 3'd0) & ~(~head_index[1] & second_half_next);

    // A block's address is ready only in the cycle its first beats land, so it is kept when
    // those beats queue behind the previous block.
    assign pending_load_case[h] = landing & ~landing_half & (kept_count != 3'd0);
    assign addr_load_case[h] = (taken | head_landing) & (count_case[h] != 3'd0);

    always_comb begin
      if (head_index != 2'd0) begin
        addr_case[h] = {beat_step, out_addr[4:0]};
      end else if (head_landing) begin
        addr_case[h] = block_address;
      end else begin
        addr_case[h] = pending_address;
      end
    end

    assign sent_case[h] = taken & (beat_index[0] == 2'd3);

    for (genvar j = 0; j < 4; j++) begin : g_slot
      assign load_even_case[h][j] = landing & (kept_count == 3'(j));
      assign load_odd_case[h][j] = landing & (kept_count + 3'd1 == 3'(j));
      if (j < 3) begin : g_shift
        assign shift_case[h][j] = taken & (beat_count > 3'(j + 1));
      end else begin : g_last
        assign shift_case[h][j] = 1'b0;
      end
    end
  end

  logic       case_select;
  logic [3:0] load_even;
  logic [3:0] load_odd;
  logic [3:0] shift_in;
  logic       last_beat_sent;

  assign case_select = out_ready;
  assign load_even = load_even_case[case_select];
  assign load_odd = load_odd_case[case_select];
  assign shift_in = shift_case[case_select];
  assign last_beat_sent = sent_case[case_select];

  for (genvar j = 0; j < 4; j++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data_bits;
    logic [1:0]   index_bits;

    cce_clock_gate u_gate_beat (
      .clk         (clk),
      .enable      (load_even[j] | load_odd[j] | shift_in[j]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (load_even[j]) begin
        data_bits <= read_data[255:0];
        index_bits <= {landing_half, 1'b0};
      end else if (load_odd[j]) begin
        data_bits <= read_data[511:256];
        index_bits <= {landing_half, 1'b1};
      end else begin
        data_bits <= beat_data[(j + 1) % 4];
        index_bits <= beat_index[(j + 1) % 4];
      end
    end

    assign beat_data[j] = data_bits;
    assign beat_index[j] = index_bits;
  end

  assign out_data = beat_data[0];

  // OUTPUT VALID AND ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      out_valid <= 1'b0;
    end else begin
      beat_count <= count_case[case_select];
      out_valid <= valid_case[case_select];
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load_case[case_select]) begin
      pending_address <= block_address;
    end
  end

  always_ff @(posedge clk) begin
    if (addr_load_case[case_select]) begin
      out_addr <= addr_case[case_select];
    end
  end

  // BLOCK COUNT AND IDLE
  logic [6:0] blocks_in_flight;
  logic [6:0] flight_next;

  assign flight_next = blocks_in_flight + {6'b0, blk_popped} - {6'b0, last_beat_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
      blocks_in_flight <= '0;
      output_idle <= 1'b1;
    end else begin
      block_sent <= last_beat_sent;
      blocks_in_flight <= flight_next;
      output_idle <= (flight_next == 7'd0);
    end
  end

endmodule
