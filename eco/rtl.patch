--- a/rtl/cce_planner.sv
+++ b/rtl/cce_planner.sv
@@ -90,26 +90,35 @@
   // The entry written from P2 in this cycle is not read, because the macro
   // leaves that case undefined. P1 then takes the total from P3 instead.
   // While stalled the read is issued again for the span held in P1.
+  // A read whose total P1 will not take is not issued, so that the read clock
+  // idles. In an advancing cycle that is a span of the slot in P1, which will
+  // take the P2 total. In a stalled cycle it is a span in P1 that takes the P2
+  // total or the P3 copy. The advancing term is the next state of p1_from_p2,
+  // reset included.
   logic        p1_valid;
   logic [5:0]  p1_slot;
   logic        p1_first;
+  logic        p1_from_p3;
+  logic        p1_from_p2;
   logic        p2_valid;
   logic [5:0]  p2_slot;
   logic [5:0]  read_slot;
   logic        read_needed;
+  logic        read_unused;
   logic        p0_from_p3;
+  logic        p0_from_p2;
 
   assign read_slot = stall_q ? p1_slot : ev_slot;
   assign read_needed = stall_q ? (p1_valid & ~p1_first) : (ev_valid & ~ev_first);
   assign p0_from_p3 = p2_valid & (p2_slot == ev_slot);
-  assign plan_rd_en = read_needed & ~(plan_wr_en & (plan_wr_addr == read_slot));
+  assign p0_from_p2 = rst_n & p1_valid & (p1_slot == ev_slot);
+  assign read_unused = stall_q ? (p1_from_p2 | p1_from_p3) : p0_from_p2;
+  assign plan_rd_en = read_needed & ~(plan_wr_en & (plan_wr_addr == read_slot)) & ~read_unused;
   assign plan_rd_addr = read_slot;
 
   // P1 REGISTER
   logic [8:0] p1_cost [4];
   logic       p1_last;
-  logic       p1_from_p3;
-  logic       p1_from_p2;
   logic       p1_clk;
   logic       p1_gate_en;
 
