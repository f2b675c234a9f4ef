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
 
@@ -308,6 +309,31 @@
     end
   end
 
+  // ENABLE TO THE CORE
+  // A set enable is passed on only after it has stood for four edges with the
+  // register side out of reset. A reg_rst_n that falls before the host can see
+  // reg_ack clears the register side by then, even through a late synchronizer,
+  // so the core never sees a write that the host was told nothing of. A cleared
+  // enable passes at the edge of its write.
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
+      if (!ctrl_enable) begin
+        enable_age <= 2'd0;
+      end else if (enable_age != 2'd3) begin
+        enable_age <= enable_age + 2'd1;
+      end
+      enable_core <= ctrl_enable_next & ctrl_enable & (enable_age == 2'd3);
+    end
+  end
+
   // READ MUX
   function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
     logic [31:0] binary;
