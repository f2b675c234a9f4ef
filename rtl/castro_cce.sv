// Castro-CCE top: fixed-ratio 2:1 color compression encoder.
module castro_cce #(
  parameter int LANES = 8
) (
  // FRAGMENT INPUT
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [255:0] frag_data,
  input  logic [23:0]  frag_addr,
  input  logic [2:0]   frag_span,
  input  logic [5:0]   frag_rate,

  // OUTPUT STREAM
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  out_addr,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,         // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic regs_rst_n;

  cce_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst_n_sync (core_rst_n)
  );

  cce_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .rst_n_sync (regs_rst_n)
  );

  // STALL CONDITIONS
  logic ing_wr_valid;
  logic ing_wr_bank;
  logic sch_rd_valid;
  logic sch_rd_bank;
  logic obuf_full;

  // CORE CONTROL
  logic        enable;
  logic [31:0] surf_base;
  logic [31:0] surf_pitch;

  // INGEST
  logic         ingest_frag_ready;
  logic         pb_wr_en;
  logic         pb_wr_bank;
  logic [7:0]   pb_wr_addr;
  logic [255:0] pb_wr_data;
  logic         ing_next_valid;
  logic         ing_next_bank;
  logic         ev_valid;
  logic [5:0]   ev_slot;
  logic [2:0]   ev_span;
  logic [5:0]   ev_rate;
  logic         ev_first;
  logic         ev_last;
  logic [5:0]   tag_rd_slot;
  logic [23:0]  tag_rd_addr;
  logic         slot_release;
  logic [5:0]   slot_release_id;
  logic         span_accepted;
  logic         flag_repeat;
  logic         flag_overflow;
  logic         ingest_idle;

  cce_ingest u_ingest (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .frag_valid      (frag_valid),
    .frag_ready      (ingest_frag_ready),
    .frag_data       (frag_data),
    .frag_addr       (frag_addr),
    .frag_span       (frag_span),
    .frag_rate       (frag_rate),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_bank     (ing_wr_bank),
    .sch_rd_valid    (sch_rd_valid),
    .sch_rd_bank     (sch_rd_bank),
    .obuf_full       (obuf_full),
    .pb_wr_en        (pb_wr_en),
    .pb_wr_bank      (pb_wr_bank),
    .pb_wr_addr      (pb_wr_addr),
    .pb_wr_data      (pb_wr_data),
    .ing_next_valid  (ing_next_valid),
    .ing_next_bank   (ing_next_bank),
    .ev_valid        (ev_valid),
    .ev_slot         (ev_slot),
    .ev_span         (ev_span),
    .ev_rate         (ev_rate),
    .ev_first        (ev_first),
    .ev_last         (ev_last),
    .tag_rd_slot     (tag_rd_slot),
    .tag_rd_addr     (tag_rd_addr),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .span_accepted   (span_accepted),
    .flag_repeat     (flag_repeat),
    .flag_overflow   (flag_overflow),
    .ingest_idle     (ingest_idle)
  );

  // PLANNER AND PLAN STATE
  logic        plan_rd_en;
  logic [5:0]  plan_rd_addr;
  logic [63:0] plan_rd_data;
  logic        plan_wr_en;
  logic [5:0]  plan_wr_addr;
  logic [63:0] plan_wr_data;
  logic [63:0] plan_wr_mask;
  logic        done_valid;
  logic [5:0]  done_slot;
  logic [1:0]  done_entry;

  cce_planner u_planner (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ing_wr_valid (ing_wr_valid),
    .ing_wr_bank  (ing_wr_bank),
    .sch_rd_valid (sch_rd_valid),
    .sch_rd_bank  (sch_rd_bank),
    .obuf_full    (obuf_full),
    .ev_valid     (ev_valid),
    .ev_slot      (ev_slot),
    .ev_span      (ev_span),
    .ev_rate      (ev_rate),
    .ev_first     (ev_first),
    .ev_last      (ev_last),
    .plan_rd_en   (plan_rd_en),
    .plan_rd_addr (plan_rd_addr),
    .plan_rd_data (plan_rd_data),
    .plan_wr_en   (plan_wr_en),
    .plan_wr_addr (plan_wr_addr),
    .plan_wr_data (plan_wr_data),
    .plan_wr_mask (plan_wr_mask),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_entry   (done_entry)
  );

  cce_plan_rf u_plan_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (plan_rd_en),
    .rd_addr (plan_rd_addr),
    .rd_data (plan_rd_data),
    .wr_en   (plan_wr_en),
    .wr_addr (plan_wr_addr),
    .wr_data (plan_wr_data),
    .wr_mask (plan_wr_mask)
  );

  // FOOTPRINT MAP AND COMPLETION QUEUE
  logic        map_wr_en;
  logic [5:0]  map_wr_addr;
  logic [63:0] map_wr_data;
  logic [63:0] map_wr_mask;
  logic        map_rd_en;
  logic [5:0]  map_rd_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] map_rd_data;            // the map uses bits 47:0
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cq_valid;
  logic [5:0]  cq_slot;
  logic [1:0]  cq_entry;
  logic        cq_pop;
  logic        flag_reserved;

  cce_footprint u_footprint (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ing_wr_valid  (ing_wr_valid),
    .ing_wr_bank   (ing_wr_bank),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_bank   (sch_rd_bank),
    .obuf_full     (obuf_full),
    .ev_valid      (ev_valid),
    .ev_slot       (ev_slot),
    .ev_span       (ev_span),
    .ev_rate       (ev_rate),
    .map_wr_en     (map_wr_en),
    .map_wr_addr   (map_wr_addr),
    .map_wr_data   (map_wr_data),
    .map_wr_mask   (map_wr_mask),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .done_entry    (done_entry),
    .cq_valid      (cq_valid),
    .cq_slot       (cq_slot),
    .cq_entry      (cq_entry),
    .cq_pop        (cq_pop),
    .flag_reserved (flag_reserved)
  );

  cce_map_rf u_map_rf (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (map_rd_en),
    .rd_addr (map_rd_addr),
    .rd_data (map_rd_data),
    .wr_en   (map_wr_en),
    .wr_addr (map_wr_addr),
    .wr_data (map_wr_data),
    .wr_mask (map_wr_mask)
  );

  // PARTIAL-BLOCK BUFFER
  logic         pb_rd_en;
  logic         pb_rd_bank;
  logic [7:0]   pb_rd_addr;
  logic [255:0] pb_rd_data;

  cce_pbuf_ram u_pbuf_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (pb_wr_en),
    .wr_bank (pb_wr_bank),
    .wr_addr (pb_wr_addr),
    .wr_data (pb_wr_data),
    .rd_en   (pb_rd_en),
    .rd_bank (pb_rd_bank),
    .rd_addr (pb_rd_addr),
    .rd_data (pb_rd_data)
  );

  // SCHEDULER
  logic                  flag_breach;
  logic [LANES-1:0]      lane_valid;
  logic                  lane_tag;
  logic [32*LANES-1:0]   lane_pixel;
  logic [32*LANES-1:0]   lane_base;
  logic [3*LANES-1:0]    lane_width;
  logic [LANES-1:0]      lane_raw;
  logic                  sb_valid;
  logic                  sb_phase;
  logic                  sb_last;
  logic [7:0]            sb_offset;
  logic [3:0]            sb_left_format;
  logic [3:0]            sb_right_format;
  logic                  blk_valid;
  logic                  blk_tag;
  logic [49:0]           blk_header;
  logic [31:0]           blk_addr;

  cce_scheduler #(.LANES(LANES)) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_bank     (ing_wr_bank),
    .obuf_full       (obuf_full),
    .ing_next_valid  (ing_next_valid),
    .ing_next_bank   (ing_next_bank),
    .surf_base       (surf_base),
    .surf_pitch      (surf_pitch),
    .cq_valid        (cq_valid),
    .cq_slot         (cq_slot),
    .cq_entry        (cq_entry),
    .cq_pop          (cq_pop),
    .map_rd_en       (map_rd_en),
    .map_rd_addr     (map_rd_addr),
    .map_rd_data     (map_rd_data[47:0]),
    .tag_rd_slot     (tag_rd_slot),
    .tag_rd_addr     (tag_rd_addr),
    .pb_rd_en        (pb_rd_en),
    .pb_rd_bank      (pb_rd_bank),
    .pb_rd_addr      (pb_rd_addr),
    .pb_rd_data      (pb_rd_data),
    .sch_rd_valid    (sch_rd_valid),
    .sch_rd_bank     (sch_rd_bank),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .flag_breach     (flag_breach),
    .lane_valid      (lane_valid),
    .lane_tag        (lane_tag),
    .lane_pixel      (lane_pixel),
    .lane_base       (lane_base),
    .lane_width      (lane_width),
    .lane_raw        (lane_raw),
    .sb_valid        (sb_valid),
    .sb_phase        (sb_phase),
    .sb_last         (sb_last),
    .sb_offset       (sb_offset),
    .sb_left_format  (sb_left_format),
    .sb_right_format (sb_right_format),
    .blk_valid       (blk_valid),
    .blk_tag         (blk_tag),
    .blk_header      (blk_header),
    .blk_addr        (blk_addr)
  );

  // ENCODER LANES
  // Lane 0 alone reports valid and window tag, since all lanes move together.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]    lane_out_valid;
  logic [LANES-1:0]    lane_out_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32*LANES-1:0] lane_field;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cce_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .ing_wr_valid (ing_wr_valid),
      .ing_wr_bank  (ing_wr_bank),
      .sch_rd_valid (sch_rd_valid),
      .sch_rd_bank  (sch_rd_bank),
      .obuf_full    (obuf_full),
      .in_valid     (lane_valid[lane]),
      .in_tag       (lane_tag),
      .in_pixel     (lane_pixel[32*lane +: 32]),
      .in_base      (lane_base[32*lane +: 32]),
      .in_width     (lane_width[3*lane +: 3]),
      .in_raw       (lane_raw[lane]),
      .out_valid    (lane_out_valid[lane]),
      .out_tag      (lane_out_tag[lane]),
      .out_field    (lane_field[32*lane +: 32])
    );
  end

  // PACKER
  logic         pk_wr_en;
  logic         pk_wr_half;
  logic [511:0] pk_wr_data;
  logic [31:0]  pk_wr_addr;

  cce_packer #(.LANES(LANES)) u_packer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ing_wr_valid    (ing_wr_valid),
    .ing_wr_bank     (ing_wr_bank),
    .sch_rd_valid    (sch_rd_valid),
    .sch_rd_bank     (sch_rd_bank),
    .obuf_full       (obuf_full),
    .lane_valid      (lane_out_valid[0]),
    .lane_tag        (lane_out_tag[0]),
    .lane_field      (lane_field),
    .sb_valid        (sb_valid),
    .sb_phase        (sb_phase),
    .sb_last         (sb_last),
    .sb_offset       (sb_offset),
    .sb_left_format  (sb_left_format),
    .sb_right_format (sb_right_format),
    .blk_valid       (blk_valid),
    .blk_tag         (blk_tag),
    .blk_header      (blk_header),
    .blk_addr        (blk_addr),
    .wr_en           (pk_wr_en),
    .wr_half         (pk_wr_half),
    .wr_data         (pk_wr_data),
    .wr_block_addr   (pk_wr_addr)
  );

  // OUTPUT STREAM AND OUTPUT BUFFER
  logic output_out_valid;
  logic block_sent;
  logic output_idle;

  cce_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .pk_wr_en    (pk_wr_en),
    .pk_wr_half  (pk_wr_half),
    .pk_wr_data  (pk_wr_data),
    .pk_wr_addr  (pk_wr_addr),
    .blk_popped  (cq_pop),
    .obuf_full   (obuf_full),
    .out_valid   (output_out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_addr    (out_addr),
    .block_sent  (block_sent),
    .output_idle (output_idle)
  );

  // REGISTERS
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        core_idle;

  // A complete block holds its slot until it is popped, and output_idle
  // covers it from the pop to its last beat.
  assign core_idle = ingest_idle & output_idle;

  cce_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_rst_n     (regs_rst_n),
    .reg_rst_pin_n (reg_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (regs_ack),
    .reg_rdata     (regs_rdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ing_wr_valid  (ing_wr_valid),
    .ing_wr_bank   (ing_wr_bank),
    .sch_rd_valid  (sch_rd_valid),
    .sch_rd_bank   (sch_rd_bank),
    .obuf_full     (obuf_full),
    .enable        (enable),
    .surf_base     (surf_base),
    .surf_pitch    (surf_pitch),
    .span_accepted (span_accepted),
    .block_sent    (block_sent),
    .flag_repeat   (flag_repeat),
    .flag_reserved (flag_reserved),
    .flag_breach   (flag_breach),
    .flag_overflow (flag_overflow),
    .core_idle     (core_idle)
  );

  // PORT HANDSHAKES
  // The handshake outputs fall with their reset pin, ahead of the two-flop
  // synchronizer, so no transfer completes while its logic is in reset. Read
  // data follows reg_ack, so it is zero from power-up on while reg_ack is low.
  assign frag_ready = ingest_frag_ready & rst_n;
  assign out_valid = output_out_valid & rst_n;
  assign reg_ack = regs_ack & reg_rst_n;
  assign reg_rdata = regs_rdata & {32{reg_ack}};

  assign scan_out = 17'd0;

endmodule
