deliberate test bug: a batch of more than one pass no longer accepts the next
batch's first beat in the cycle of its last read, so each batch that follows
such a batch starts one core cycle later than it may.

--- a/build/r21/release/src/rtl/mdet_pass_control.sv
+++ b/build/r21/release/src/rtl/mdet_pass_control.sv
@@ -128,7 +128,7 @@
   assign batch_done = (read_issue & final_read) | (second_beat & last_index & (batch_passes == 2'd1));
 
   // input acceptance, with the beat of this cycle as the last select
-  assign accept_now = !busy | (pass == 2'd1) | (read_issue & final_read);
+  assign accept_now = !busy | (pass == 2'd1);
   assign accept_after_second = !last_index | (batch_passes == 2'd1);
   assign input_ready_next = configured_next & enable_next & !stall_early & (first_beat | (second_beat ? accept_after_second : accept_now));
 
