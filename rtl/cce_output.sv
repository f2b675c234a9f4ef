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

  // BEAT STORE
  // Beats behind the head wait in three slots that out_ready never moves. A landing read
  // writes both of its beats into the next two slots, also when its even beat goes
  // straight on to the head, so that no slot clock or slot data waits for out_ready.
  logic [255:0] store_data [0:2];
  logic [1:0]   store_index [0:2];
  logic [1:0]   store_write;    // slot of the next even beat
  logic [1:0]   store_read;     // slot of the oldest beat held
  logic [1:0]   write_after;
  logic [1:0]   read_after;
  logic [2:0]   load_even;
  logic [2:0]   load_odd;

  assign write_after = (store_write == 2'd2) ? 2'd0 : store_write + 2'd1;
  assign read_after = (store_read == 2'd2) ? 2'd0 : store_read + 2'd1;

  for (genvar s = 0; s < 3; s++) begin : g_store
    logic         store_clk;
    logic [255:0] slot_data;
    logic [1:0]   slot_index;

    assign load_even[s] = landing & (store_write == 2'(s));
    assign load_odd[s] = landing & (write_after == 2'(s));

    cce_clock_gate u_gate_store (
      .clk         (clk),
      .enable      (load_even[s] | load_odd[s]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (load_even[s]) begin
        slot_data <= read_data[255:0];
        slot_index <= {landing_half, 1'b0};
      end else begin
        slot_data <= read_data[511:256];
        slot_index <= {landing_half, 1'b1};
      end
    end

    assign store_data[s] = slot_data;
    assign store_index[s] = slot_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
    end else if (landing) begin
      store_write <= (store_write == 2'd0) ? 2'd2 : store_write - 2'd1;
    end
  end

  // NEXT STATE FOR BOTH LEVELS OF OUT_READY
  // Case 1 is the next state with out_ready high and case 0 with it low. The case values
  // are kept through synthesis, so that out_ready reaches each register through one
  // select alone, because it arrives late in the cycle.
  logic [31:0]  pending_address;
  logic [1:0]   head_index;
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

  // The oldest beat held. The read pointer never reaches 3, and the last slot stands for it,
  // so that no read falls past the end of the store.
  logic [255:0] oldest_data;
  logic [1:0]   oldest_index;

  always_comb begin
    case (store_read)
      2'd0: begin
        oldest_data = store_data[0];
        oldest_index = store_index[0];
      end
      2'd1: begin
        oldest_data = store_data[1];
        oldest_index = store_index[1];
      end
      default: begin
        oldest_data = store_data[2];
        oldest_index = store_index[2];
      end
    endcase
  end

  (* keep *) logic [2:0]   count_case [0:1];
  (* keep *) logic         valid_case [0:1];
  (* keep *) logic [1:0]   read_case [0:1];
  (* keep *) logic         head_load_case [0:1];
  (* keep *) logic [255:0] head_data_case [0:1];
  (* keep *) logic [1:0]   head_index_case [0:1];
  (* keep *) logic [31:0]  addr_case [0:1];
  (* keep *) logic [31:0]  pending_case [0:1];
  (* keep *) logic         sent_case [0:1];
  (* keep *) logic [6:0]   flight_case [0:1];
  (* keep *) logic         idle_case [0:1];
  logic [6:0] blocks_in_flight;

  for (genvar h = 0; h < 2; h++) begin : g_case
    logic       taken;
    logic [2:0] kept_count;
    logic       head_landing;
    logic       head_from_store;
    logic [1:0] next_index;
    logic [31:0] next_address;
    logic       address_load;

    assign taken = (h == 1) & out_valid;
    assign kept_count = beat_count - {2'b0, taken};
    assign count_case[h] = kept_count + (landing ? 3'd2 : 3'd0);
    assign head_landing = landing & (kept_count == 3'd0);
    assign head_from_store = taken & (kept_count != 3'd0);
    assign head_load_case[h] = head_landing | head_from_store;
    assign read_case[h] = head_load_case[h] ? read_after : store_read;

    always_comb begin
      if (head_from_store) begin
        head_data_case[h] = oldest_data;
        head_index_case[h] = oldest_index;
      end else if (head_landing) begin
        head_data_case[h] = read_data[255:0];
        head_index_case[h] = {landing_half, 1'b0};
      end else begin
        head_data_case[h] = out_data;
        head_index_case[h] = head_index;
      end
    end

    assign next_index = head_index_case[h];

    // Beats 0 and 1 wait until the read of beats 2 and 3 has gone out, so the four beats of
    // a block leave in consecutive cycles even when a write delays that read.
    assign valid_case[h] = (count_case[h] != 3'd0) & ~(~next_index[1] & second_half_next);

    // A block's address is ready only in the cycle its first beats land, so it is kept when
    // those beats queue behind the previous block.
    assign pending_case[h] = (landing & ~landing_half & (kept_count != 3'd0)) ? block_address : pending_address;

    assign address_load = (taken | head_landing) & (count_case[h] != 3'd0);

    always_comb begin
      if (next_index != 2'd0) begin
        next_address = {beat_step, out_addr[4:0]};
      end else if (head_landing) begin
        next_address = block_address;
      end else begin
        next_address = pending_address;
      end
    end

    assign addr_case[h] = address_load ? next_address : out_addr;
    assign sent_case[h] = taken & (head_index == 2'd3);
    assign flight_case[h] = blocks_in_flight + {6'b0, blk_popped} - {6'b0, sent_case[h]};
    assign idle_case[h] = (flight_case[h] == 7'd0);
  end

  // HEAD AND OUTPUT
  // The head's clock gate opens when either level of out_ready would load it, and the
  // head holds through its data select otherwise. out_ready then reaches no clock gate,
  // whose enable is needed about 140 ps before a register's data.
  logic case_select;
  logic head_clk;

  assign case_select = out_ready;

  cce_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load_case[0] | head_load_case[1]),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_data_case[case_select];
    head_index <= head_index_case[case_select];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      out_valid <= 1'b0;
      store_read <= '0;
    end else begin
      beat_count <= count_case[case_select];
      out_valid <= valid_case[case_select];
      store_read <= read_case[case_select];
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= pending_case[case_select];
    out_addr <= addr_case[case_select];
  end

  // BLOCK COUNT AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_sent <= 1'b0;
      blocks_in_flight <= '0;
      output_idle <= 1'b1;
    end else begin
      block_sent <= sent_case[case_select];
      blocks_in_flight <= flight_case[case_select];
      output_idle <= idle_case[case_select];
    end
  end

endmodule
