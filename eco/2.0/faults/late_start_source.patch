deliberate test bug: the bench's input source withdraws the first beat of the
next batch in the cycle of a batch's last read, so that batch starts one core
cycle later than the block allows, after its predecessor's last read. in_ready
stays as the block drives it; the check that back-to-back batches follow each
other at once must stop the run.

--- a/build/r20/release/src/tb/mdet_tb.sv
+++ b/build/r20/release/src/tb/mdet_tb.sv
@@ -225,6 +225,7 @@
   int input_beat;
   int input_first_cycle;
   bit input_closed;
+  bit late_start;
 
   bit apriori_active;
   int apriori_batch;
@@ -801,6 +802,7 @@
             reading_active = 0;
             input_closed = 0;
             note_completion(reading_batch);
+            late_start = 1;
           end
         end
       end
@@ -1060,6 +1062,11 @@
       end
       return;
     end
+    if (late_start) begin
+      late_start = 0;
+      in_valid <= 1'b0;
+      return;
+    end
     if (in_valid && !in_ready) return;
     allowed = plans.size() > 0 && !input_hold;
     if (allowed && source_element == 0 && source_beat == 0 && !plans[0].force_start) begin
