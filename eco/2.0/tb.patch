--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -135,6 +135,16 @@
   // run settings
   string test_name;
   real period_ns;
+  // from release 2.0: the core clock period that the bench produces. The clock
+  // waits period_ns / 2 rounded to the time precision (1 ps) between edges, so
+  // at 0.8333 ns it runs at 0.834 ns; every rising edge of clk is checked
+  // against this value. Measured times are compared with it in whole
+  // picoseconds.
+  realtime clk_period;
+  realtime clk_rise;
+  // from release 2.0: the REVISION value the bench expects, 0x00000200 unless
+  // +revision=<hex> names another (release 1.3's rtl runs with 103)
+  logic [31:0] revision_value;
   int seed;
   bit back_pressure;
   int llr_ready_percent;
@@ -342,10 +352,27 @@
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 0.8888;
     end
+    clk_period = 2.0 * real'(longint'(period_ns * 500.0)) / 1000.0;
     clk = 1'b0;
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
+  // from release 2.0: a time in whole picoseconds, the bench's time precision
+  function automatic longint ps(input realtime moment);
+    return longint'(moment * 1000.0);
+  endfunction
+
+  always @(posedge clk) begin
+    if (clk_rise > 0.0 && ps($realtime - clk_rise) != ps(clk_period)) begin
+      fail($sformatf("bench: clk rose %0d ps after its last rise, not after %0d ps", ps($realtime - clk_rise), ps(clk_period)));
+    end
+    clk_rise = $realtime;
+  end
+
+  initial begin
+    if (!$value$plusargs("revision=%h", revision_value)) revision_value = REVISION_VALUE;
+  end
+
   // odd offset so that the two clocks never share an edge
   initial begin
     hclk = 1'b0;
@@ -370,11 +397,11 @@
     entry.moment = $realtime;
     entry.low = fabric_cycle + 3;
     entry.high = fabric_cycle + 4;
-    if ($realtime < handshake_quiet) entry.high = fabric_edge_before($realtime + 10 * HCLK_PERIOD + 8 * period_ns);
+    if ($realtime < handshake_quiet) entry.high = fabric_edge_before($realtime + 10 * HCLK_PERIOD + 8 * clk_period);
     entry.optional = 0;
     entry.seen = 0;
     completions.push_back(entry);
-    quiet = fabric_edge_time(entry.high) + 3 * HCLK_PERIOD + 8 * period_ns;
+    quiet = fabric_edge_time(entry.high) + 3 * HCLK_PERIOD + 8 * clk_period;
     if (quiet > handshake_quiet) handshake_quiet = quiet;
     completion_count++;
     last_completion_low = entry.low;
@@ -385,9 +412,9 @@
   function automatic void excuse_completions();
     realtime quiet;
     foreach (completions[index]) begin
-      if (completions[index].moment > $realtime - 8 * HCLK_PERIOD - 8 * period_ns) completions[index].optional = 1;
+      if (completions[index].moment > $realtime - 8 * HCLK_PERIOD - 8 * clk_period) completions[index].optional = 1;
     end
-    quiet = $realtime + 3 * HCLK_PERIOD + 4 * period_ns;
+    quiet = $realtime + 3 * HCLK_PERIOD + 4 * clk_period;
     if (quiet > handshake_quiet) handshake_quiet = quiet;
   endfunction
 
@@ -1200,7 +1227,7 @@
         ADDRESS_REVISION: begin
           if (item.write) expected = RESPONSE_ERROR;
           mask = '1;
-          value = REVISION_VALUE;
+          value = revision_value;
         end
         ADDRESS_STATUS: begin
           if (item.write) expected = RESPONSE_ERROR;
@@ -1350,6 +1377,10 @@
     if (data_busy && data_ours && !hreadyout) wait_count++;
     if (!fabric_window) begin
       if ($isunknown(hreadyout) || $isunknown(hresp)) fail("hreadyout or hresp is unknown");
+      // from release 2.0: hrdata is zero in every cycle but the last of an
+      // OKAY read of the block, as release 1.3 drives it
+      if (!(data_busy && data_ours && !data_item.write && hreadyout && !hresp) && hrdata !== 32'd0)
+        fail($sformatf("hrdata is 0x%08h outside the end of an OKAY read of the block", hrdata));
       if (!(data_busy && data_ours)) begin
         if ((!hreadyout && fabric_cycle != stray_edge) || hresp) fail($sformatf("hreadyout %0d and hresp %0d outside a data phase of the block", hreadyout, hresp));
       end else if (!hreadyout) begin
@@ -2210,7 +2241,7 @@
       read_register(ADDRESS_CONFIG, value);
       fabric_reset_begin();
       tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, (edge_index > 0) ? edge_index - 1 : 0));
-      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, REVISION_VALUE));
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, revision_value));
       tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
       fabric_reset_end(edge_index == 0, offsets[edge_index % 3]);
       foreach (tags[index]) wait_transfer(tags[index]);
@@ -2228,7 +2259,7 @@
       clocks(CORE_RESET_CYCLES + 2);
       fabric_clocks(1);
       tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0));
-      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, REVISION_VALUE));
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, revision_value));
       tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h17, 32'h10));
       @(posedge hclk);
       #(offsets[phase]);
@@ -2465,7 +2496,7 @@
     if (completion_times.size() != count) fail($sformatf("bench: %0d batches ended where %0d were planned", completion_times.size(), count));
     for (int batch = first + 1; batch < first + count; batch++) begin
       start = batch_start_time[slot_of(batch)];
-      if (start - completion_times[batch - first - 1] > period_ns) fail($sformatf("bench: batch %0d did not follow batch %0d at once", batch, batch - 1));
+      if (ps(start - completion_times[batch - first - 1]) > ps(clk_period)) fail($sformatf("bench: batch %0d did not follow batch %0d at once", batch, batch - 1));
     end
     opening = batch_start_time[slot_of(first)];
     closing = completion_times[count - 1];
@@ -2473,7 +2504,7 @@
       if (status_samples[index].sample > opening && status_samples[index].sample < closing) begin
         gap = 0;
         foreach (completion_times[entry]) begin
-          if (!strict && status_samples[index].sample > completion_times[entry] && status_samples[index].sample < completion_times[entry] + period_ns) gap = 1;
+          if (!strict && ps(status_samples[index].sample) > ps(completion_times[entry]) && ps(status_samples[index].sample) < ps(completion_times[entry]) + ps(clk_period)) gap = 1;
         end
         if (!gap && !status_samples[index].busy) begin
           fail($sformatf("STATUS read BUSY clear from a sample at %0t, within %0d back-to-back batches of %s from %0t to %0t",
@@ -2539,7 +2570,7 @@
         wait_idle();
         fabric_clocks(30);
         for (int batch = first + 1; batch < first + size; batch++) begin
-          if (batch_start_time[slot_of(batch)] - batch_start_time[slot_of(batch - 1)] > 2 * period_ns + 0.01) fail("bench: a group of one-RE batches has a gap");
+          if (batch_start_time[slot_of(batch)] - batch_start_time[slot_of(batch - 1)] > 2 * clk_period + 0.01) fail("bench: a group of one-RE batches has a gap");
         end
         expected = (size == 1) ? 1 : 2;
         if (done_reads - reads != expected) begin
@@ -2647,7 +2678,7 @@
     sure = 0;
     for (int batch = 0; batch < size; batch++) begin
       if (2 * batch < 2 * size - 2 + offset) expected++;
-      if ((2 * size - 2 - 2 * batch + offset) * period_ns >= 8 * HCLK_PERIOD + 8 * period_ns) sure++;
+      if ((2 * size - 2 - 2 * batch + offset) * clk_period >= 8 * HCLK_PERIOD + 8 * clk_period) sure++;
     end
     if (completion_count - count != expected) begin
       fail($sformatf("bench: %0d of %0d batches ended before a core reset %0d clk cycles after the last, expected %0d", completion_count - count, size, offset, expected));
@@ -2701,14 +2732,21 @@
     int covered [int];
     int clear_edge;
     int relation;
+    int delays;
     bit polled;
     plain_streams();
     decoder_mode = DECODER_PER_ELEMENT;
     turnaround = 5;
     watchdog_cycles = 60000;
+    // from release 2.0: the delays span 14 hclk periods, which cross 14 hclk
+    // edges from any phase and so give 15 relations, with one core cycle to
+    // spare; N delays span N - 1 core cycles. That is 34 delays at 0.8888 ns
+    // and 36 at 0.8333 ns, and never fewer than the 32 of release 1.3.
+    delays = int'($ceil(14 * HCLK_PERIOD / period_ns)) + 2;
+    if (delays < 32) delays = 32;
     for (int size = 1; size <= 2; size++) begin
       setting = make_config(size + 1, 2, 1, 1);
-      for (int delay = 0; delay < 32; delay++) begin
+      for (int delay = 0; delay < delays; delay++) begin
         if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
         settle_done();
         input_hold = 1;
--- a/tb/mdet_tb_pkg.sv
+++ b/tb/mdet_tb_pkg.sv
@@ -21,7 +21,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
   localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
   localparam logic [31:0] CONFIG_MASK = 32'h00FF_1333;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;
   localparam int CONFIG_SIGN = 12;
 
   localparam int STATUS_PENDING = 0;
