diff -ru a/rtl/castro_cce.sv b/rtl/castro_cce.sv
--- a/rtl/castro_cce.sv
+++ b/rtl/castro_cce.sv
@@ -417,6 +417,7 @@
   cce_regs u_regs (
     .reg_clk       (reg_clk),
     .reg_rst_n     (regs_rst_n),
+    .reg_rst_pin_n (reg_rst_n),
     .reg_req       (reg_req),
     .reg_write     (reg_write),
     .reg_addr      (reg_addr),
diff -ru a/rtl/cce_regs.sv b/rtl/cce_regs.sv
--- a/rtl/cce_regs.sv
+++ b/rtl/cce_regs.sv
@@ -3,6 +3,7 @@
   // REGISTER PORT (reg_clk)
   input  logic        reg_clk,
   input  logic        reg_rst_n,       // synchronized register-port reset
+  input  logic        reg_rst_pin_n,   // register-port reset pin
   input  logic        reg_req,
   input  logic        reg_write,
   input  logic [7:0]  reg_addr,
@@ -71,24 +72,56 @@
     .q   ({reg_reset_seen_n, enable_sync, generation_sync})
   );
 
+  // ENABLE HOLD
+  // The register reset reaches the core two reg_clk edges after its pin, later
+  // than a write's enable, so the pin is also synchronized here. A set enable
+  // is taken up only after five cycles with the pin seen high, and the seen pin
+  // also gates the enable directly. A pin that falls less than four core cycles
+  // after the write's reg_ack rose then keeps the write's enable out of the
+  // core. The hold leaves rst_n alone, so that the core takes up a standing
+  // enable as soon as its own reset ends.
+  localparam logic [2:0] HOLD_CYCLES = 3'd4;   // counted after the enable is seen
+
+  logic       reg_pin_seen_n;
+  logic [2:0] hold_count;
+  logic       enable_held;
+
+  cce_sync #(.WIDTH(1)) u_sync_reg_pin (
+    .clk (clk),
+    .d   (reg_rst_pin_n),
+    .q   (reg_pin_seen_n)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!enable_sync || !reg_pin_seen_n) begin
+      hold_count <= 3'd0;
+      enable_held <= 1'b0;
+    end else begin
+      if (hold_count != HOLD_CYCLES) begin
+        hold_count <= hold_count + 3'd1;
+      end
+      enable_held <= (hold_count == HOLD_CYCLES);
+    end
+  end
+
   // ENABLE AND SURFACE
   // SURF_BASE and SURF_PITCH are stable while enable is low, so the core
-  // samples them directly at the rise of its synchronized enable.
+  // samples them directly at the rise of its enable.
   logic enable_q;
   logic take_surface;
   logic surface_clk;
 
-  assign take_surface = enable_sync & reg_reset_seen_n & ~enable_q;
+  assign take_surface = enable & ~enable_q;
 
-  // Ingest takes the synchronized enable without a further register, so a
-  // cleared enable stops frag_ready within four core cycles of reg_ack.
-  assign enable = enable_sync & reg_reset_seen_n;
+  // Ingest takes the enable without a further register, so a cleared enable
+  // stops frag_ready within four core cycles of reg_ack.
+  assign enable = enable_sync & reg_reset_seen_n & reg_pin_seen_n & enable_held;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable_q <= 1'b0;
     end else begin
-      enable_q <= enable_sync & reg_reset_seen_n;
+      enable_q <= enable;
     end
   end
 
@@ -105,8 +138,11 @@
   end
 
   // IDLE AND GENERATION ECHO
-  // The generation is echoed three cycles after it arrives, by which time the
-  // enable of the same write has reached enable_q and the idle flag below.
+  // The generation is echoed three cycles after it arrives, by which time a
+  // cleared enable of the same write has reached enable_q and the idle flag
+  // below. Ingest's idle flag counts a span one cycle after its transfer, so
+  // the transfer's own cycle is masked, or a span taken at the last edge before
+  // the enable fell would show the core idle for one cycle.
   logic       core_idle_q;
   logic [2:0] generation_delay;
 
@@ -115,7 +151,7 @@
       core_idle_q <= 1'b0;
       generation_delay <= 3'd0;
     end else begin
-      core_idle_q <= core_idle & ~enable_q;
+      core_idle_q <= core_idle & ~enable_q & ~span_accepted;
       generation_delay <= {generation_delay[1:0], generation_sync};
     end
   end
