deliberate test bug: the clock gate of a-priori slot 4 stays closed for
the second layer of a lane, so that slot keeps the LLRs of a token ten
edges older and its later reads take them.

--- a/build/r30/release/src/rtl/mdet_lane.sv
+++ b/build/r30/release/src/rtl/mdet_lane.sv
@@ -231,7 +231,7 @@
 
     mdet_clock_gate u_slot_gate (
       .clk       (clk),
-      .enable    (load[3] && apriori_pointer[slot] && !(select_zero && zero)),
+      .enable    (load[3] && apriori_pointer[slot] && !(select_zero && zero) && !(slot == 4 && hold_valid)),
       .scan_en   (scan_en),
       .gated_clk (slot_clock)
     );
