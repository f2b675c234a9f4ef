diff -u a/rtl/cce_regs.sv b/rtl/cce_regs.sv
--- a/rtl/cce_regs.sv
+++ b/rtl/cce_regs.sv
@@ -41,6 +41,7 @@
 
   // Register-side state read by the core
   logic        ctrl_enable;
+  logic        enable_core;       // CTRL.enable as the core sees it
   logic        ctrl_generation;   // toggles to ask the core for an echo
   logic [31:0] surf_base_reg;
   logic [31:0] surf_pitch_reg;
@@ -67,7 +68,7 @@
 
   cce_sync #(.WIDTH(3)) u_sync_to_core (
     .clk (clk),
-    .d   ({reg_rst_n, ctrl_enable, ctrl_generation}),
+    .d   ({reg_rst_n, enable_core, ctrl_generation}),
     .q   ({reg_reset_seen_n, enable_sync, generation_sync})
   );
 
@@ -105,8 +106,11 @@
   end
 
   // IDLE AND GENERATION ECHO
-  // The generation is echoed three cycles after it arrives, by which time the
-  // enable of the same write has reached enable_q and the idle flag below.
+  // Ingest's idle flag counts a span one cycle after its transfer, so the
+  // transfer's own cycle is masked here. Without it, a span taken at the last
+  // edge before the enable fell showed the core idle for one cycle.
+  // The generation is echoed three cycles after it arrives, by which time a
+  // cleared enable of the same write has reached enable_q and the idle flag below.
   logic       core_idle_q;
   logic [2:0] generation_delay;
 
@@ -115,7 +119,7 @@
       core_idle_q <= 1'b0;
       generation_delay <= 3'd0;
     end else begin
-      core_idle_q <= core_idle & ~enable_q;
+      core_idle_q <= core_idle & ~enable_q & ~span_accepted;
       generation_delay <= {generation_delay[1:0], generation_sync};
     end
   end
@@ -308,6 +312,31 @@
     end
   end
 
+  // ENABLE TO THE CORE
+  // A set enable is passed on only after four edges with no register write and
+  // the register side out of reset. A reg_rst_n that cuts a write before the
+  // host can see reg_ack clears the register side by then, even through a late
+  // synchronizer, so neither the enable nor the SURF_* value of a cut write
+  // reaches the core. A cleared enable passes at the edge of its write.
+  logic       ctrl_enable_next;
+  logic [1:0] enable_age;
+
+  assign ctrl_enable_next = (ctrl_write) ? reg_wdata[0] : ctrl_enable;
+
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n) begin
+      enable_age <= 2'd0;
+      enable_core <= 1'b0;
+    end else begin
+      if (!ctrl_enable || write_access) begin
+        enable_age <= 2'd0;
+      end else if (enable_age != 2'd3) begin
+        enable_age <= enable_age + 2'd1;
+      end
+      enable_core <= ctrl_enable_next & (enable_core | (enable_age == 2'd3 && !write_access));
+    end
+  end
+
   // READ MUX
   function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
     logic [31:0] binary;
