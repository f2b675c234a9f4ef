// Access monitors on the macro pins, and capture monitors on the registers that take the read data.

// MACRO PINS
// The partial buffer's monitor depends on its wrapper, so it is bound in binds_pbuf.sv or binds_pbuf_wb.sv.
bind cce_map_rf access_monitor #(
  .WIDTH  (2),
  .FIELDS ("ren wen")
) u_access_monitor (
  .clk    (clk),
  .sample ({u_macro.ren_in, u_macro.wen_in})
);

bind cce_plan_rf access_monitor #(
  .WIDTH  (2),
  .FIELDS ("ren wen")
) u_access_monitor (
  .clk    (clk),
  .sample ({u_macro.ren_in, u_macro.wen_in})
);

bind cce_obuf_ram access_monitor #(
  .WIDTH  (4),
  .FIELDS ("even.ce even.we odd.ce odd.we")
) u_access_monitor (
  .clk    (clk),
  .sample ({u_macro_even.ce_in, u_macro_even.we_in, u_macro_odd.ce_in, u_macro_odd.we_in})
);

// READ DATA CAPTURE
// The map read lands in prep2_map, the partial-buffer read in span_data.
bind cce_scheduler access_monitor #(
  .WIDTH  (2),
  .FIELDS ("map_capture pbuf_capture")
) u_capture_monitor (
  .clk    (clk),
  .sample ({u_gate_prep2.enable, u_gate_s3.enable})
);

// The plan total is taken into P2 only when P1 does not bypass it from P2 or P3. The other fields give the
// cause of a read that is not taken.
bind cce_planner access_monitor #(
  .WIDTH  (4),
  .FIELDS ("plan_capture plan_from_p2 plan_from_p3 plan_stalled")
) u_capture_monitor (
  .clk    (clk),
  .sample ({rst_n & u_gate_p2.enable & p1_valid & ~p1_first & ~p1_from_p2 & ~p1_from_p3,
            rst_n & p1_valid & ~p1_first & p1_from_p2,
            rst_n & p1_valid & ~p1_first & ~p1_from_p2 & p1_from_p3,
            stall_q})
);

bind cce_output access_monitor #(
  .WIDTH  (2),
  .FIELDS ("even_capture odd_capture")
) u_capture_monitor (
  .clk    (clk),
  .sample ({|load_even, |load_odd})
);
