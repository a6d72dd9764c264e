diff -ruN a/tb/mdet_tb.sv b/tb/mdet_tb.sv
--- a/tb/mdet_tb.sv	2026-12-24 03:39:34.451139383 +0000
+++ b/tb/mdet_tb.sv	2026-12-24 04:01:54.631616261 +0000
@@ -12,6 +12,8 @@
   localparam int READY_AFTER_RELEASE = 9;
 
   localparam int LATENCY = 20;
+  localparam real HCLK_FIRST = 1.313;
+  localparam real HCLK_PERIOD = 2.0;
   localparam int RING = 32;
   localparam int WAIT_LIMIT = 24;
 
@@ -56,6 +58,20 @@
     int reset_edge;
   } bus_item_t;
 
+  typedef struct {
+    int batch;
+    realtime moment;
+    int low;
+    int high;
+    bit optional;
+    bit seen;
+  } completion_t;
+
+  typedef struct {
+    realtime sample;
+    bit busy;
+  } status_sample_t;
+
   logic clk;
   logic rst_n;
   logic hclk;
@@ -168,6 +184,8 @@
   int core_since_release;
   int fabric_since_release;
   bit ready_watch;
+  bit core_cleared;
+  bit core_live;
   bit core_window;
   bit core_held;
   int fabric_reset_count;
@@ -179,6 +197,7 @@
   int batch_length [RING];
   int batch_passes [RING];
   int batch_start_cycle [RING];
+  realtime batch_start_time [RING];
   bit batch_resolves [RING];
   logic [191:0] element_first [RING][256];
   logic [191:0] element_second [RING][256];
@@ -259,6 +278,21 @@
   int sign_corners [2][3];
   int sign_changes_held;
 
+  // batch completions and DONE
+  completion_t completions [$];
+  int done_clear_edge;
+  realtime handshake_quiet;
+  int completion_count;
+  int last_completion_low;
+  int status_reads;
+  int done_reads;
+  bit polling;
+  bit record_samples;
+  status_sample_t status_samples [$];
+  realtime completion_times [$];
+  bit input_hold;
+  bit late_power_up;
+
   // sources
   plan_t plans [$];
   int source_element;
@@ -294,6 +328,7 @@
   int stray_edge;
   int bus_response [int];
   logic [31:0] bus_read [int];
+  int bus_load [int];
 
   assign hready = data_ours ? hreadyout : other_ready;
 
@@ -314,10 +349,90 @@
   // odd offset so that the two clocks never share an edge
   initial begin
     hclk = 1'b0;
-    #0.313;
-    forever #1.0 hclk = ~hclk;
+    #(HCLK_FIRST - HCLK_PERIOD / 2.0);
+    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
   end
 
+  // hclk edges by fabric_cycle
+  function automatic realtime fabric_edge_time(input int edge_index);
+    return HCLK_FIRST + (edge_index - 1) * HCLK_PERIOD;
+  endfunction
+
+  function automatic int fabric_edge_before(input realtime moment);
+    return int'($floor((moment - HCLK_FIRST) / HCLK_PERIOD)) + 1;
+  endfunction
+
+  // setting window of a completion
+  function automatic void note_completion(input int batch);
+    completion_t entry;
+    realtime quiet;
+    entry.batch = batch;
+    entry.moment = $realtime;
+    entry.low = fabric_cycle + 3;
+    entry.high = fabric_cycle + 4;
+    if ($realtime < handshake_quiet) entry.high = fabric_edge_before($realtime + 10 * HCLK_PERIOD + 8 * period_ns);
+    entry.optional = 0;
+    entry.seen = 0;
+    completions.push_back(entry);
+    quiet = fabric_edge_time(entry.high) + 3 * HCLK_PERIOD + 8 * period_ns;
+    if (quiet > handshake_quiet) handshake_quiet = quiet;
+    completion_count++;
+    last_completion_low = entry.low;
+    if (record_samples) completion_times.push_back($realtime);
+  endfunction
+
+  // completions a core reset may lose
+  function automatic void excuse_completions();
+    realtime quiet;
+    foreach (completions[index]) begin
+      if (completions[index].moment > $realtime - 8 * HCLK_PERIOD - 8 * period_ns) completions[index].optional = 1;
+    end
+    quiet = $realtime + 3 * HCLK_PERIOD + 4 * period_ns;
+    if (quiet > handshake_quiet) handshake_quiet = quiet;
+  endfunction
+
+  function automatic void hold_done_clear();
+    done_clear_edge = fabric_cycle + 1;
+    foreach (completions[index]) begin
+      if (completions[index].low <= fabric_cycle) completions[index].optional = 1;
+    end
+  endfunction
+
+  // A read sees the settings from the load edge of the read before it to the edge before its own,
+  // because a setting at its load edge wins over its clear.
+  function automatic void check_done(input logic [31:0] data);
+    int load;
+    int index;
+    bit possible;
+    load = fabric_cycle - 1;
+    possible = 0;
+    foreach (completions[entry]) begin
+      if (completions[entry].low < load && completions[entry].high >= done_clear_edge && done_clear_edge < load) begin
+        possible = 1;
+        if (data[STATUS_DONE]) completions[entry].seen = 1;
+      end
+    end
+    status_reads++;
+    if (data[STATUS_DONE]) done_reads++;
+    if (record_samples) status_samples.push_back('{fabric_edge_time(load - 2), data[STATUS_BUSY]});
+    if (data[STATUS_DONE] && !possible) begin
+      fail($sformatf("STATUS read DONE set at hclk edge %0d, but no batch ended in time to set it after hclk edge %0d", load, done_clear_edge));
+    end
+    index = 0;
+    while (index < completions.size()) begin
+      if (completions[index].high < load) begin
+        if (!completions[index].seen && !completions[index].optional) begin
+          fail($sformatf("batch %0d ended at %0t, and no STATUS read returned DONE set from it (hclk edges %0d to %0d)",
+                         completions[index].batch, completions[index].moment, completions[index].low, completions[index].high));
+        end
+        completions.delete(index);
+      end else begin
+        index++;
+      end
+    end
+    done_clear_edge = load;
+  endfunction
+
   function automatic int slot_of(input int batch);
     return batch % RING;
   endfunction
@@ -424,6 +539,7 @@
     batch_length[slot] = int'(options[0].length);
     batch_passes[slot] = int'(options[0].passes);
     batch_start_cycle[slot] = cycle;
+    batch_start_time[slot] = $realtime;
     batch_resolves[slot] = core_ambiguous && !commit_in_flight;
     if (core_uncertain && !commit_in_flight) begin
       core_config = core_alternative;
@@ -489,7 +605,7 @@
   // ready and valid rules
   function automatic void check_rules();
     bit known;
-    if (core_window) return;
+    if (core_window || !core_cleared) return;
     if ($isunknown(in_ready) || $isunknown(apr_ready) || $isunknown(llr_valid) || $isunknown(llr_last)) begin
       fail($sformatf("a control output is unknown (in_ready %b, apr_ready %b, llr_valid %b, llr_last %b)", in_ready, apr_ready, llr_valid, llr_last));
     end
@@ -523,10 +639,10 @@
     int slot;
     if (!(in_valid && in_ready)) return;
     if (stale_input) begin
-      if (!core_window && rst_n) fail("an input beat held over the core reset was accepted");
+      if (core_live) fail("an input beat held over the core reset was accepted");
       return;
     end
-    if (core_window || !rst_n) return;
+    if (!core_live) return;
     if (!input_open) begin
       if (source_element != 0 || source_beat != 0) fail("bench: input source out of step at a batch start");
       start_batch();
@@ -558,6 +674,8 @@
         read_pass = 1;
         read_element = 0;
         last_read = cycle;
+      end else begin
+        note_completion(input_batch);
       end
     end
   endfunction
@@ -566,10 +684,10 @@
     int slot;
     if (!(apr_valid && apr_ready)) return;
     if (stale_apriori) begin
-      if (!core_window && rst_n) fail("an a-priori beat held over the core reset was accepted");
+      if (core_live) fail("an a-priori beat held over the core reset was accepted");
       return;
     end
-    if (core_window || !rst_n) return;
+    if (!core_live) return;
     if (!apriori_active) fail("an a-priori beat was accepted with no pass to take it");
     slot = slot_of(apriori_batch);
     if (apriori_beat == 0) begin
@@ -610,7 +728,7 @@
     int rows;
     int reads;
     int slot;
-    if (!rst_n) begin
+    if (!core_live) begin
       entry_due.delete();
       port_beats = 0;
       port_beats_before = 0;
@@ -655,6 +773,7 @@
           if (read_pass == batch_passes[slot]) begin
             reading_active = 0;
             input_closed = 0;
+            note_completion(reading_batch);
           end
         end
       end
@@ -725,7 +844,7 @@
     bit last_expected;
     logic [1:0] matching;
     logic [191:0] got_row;
-    if (core_window || !rst_n) begin
+    if (!core_live) begin
       llr_waiting = 0;
       return;
     end
@@ -887,7 +1006,7 @@
 
   task automatic drive_input();
     bit allowed;
-    if (!rst_n) begin
+    if (!core_live) begin
       source_element = 0;
       source_beat = 0;
       source_generated = 0;
@@ -907,7 +1026,7 @@
       end
     end
     if (stale_input) begin
-      if (in_valid && in_ready && rst_n && !core_window) return;
+      if (in_valid && in_ready && core_live) return;
       if (release_stale) begin
         stale_input = 0;
         in_valid <= 1'b0;
@@ -915,7 +1034,7 @@
       return;
     end
     if (in_valid && !in_ready) return;
-    allowed = plans.size() > 0;
+    allowed = plans.size() > 0 && !input_hold;
     if (allowed && source_element == 0 && source_beat == 0 && !plans[0].force_start) begin
       allowed = !commit_in_flight && !core_ambiguous && !core_uncertain && core_configured && core_config == plans[0].setting;
     end
@@ -940,7 +1059,7 @@
 
   task automatic drive_apriori();
     bit allowed;
-    if (!rst_n) return;
+    if (!core_live) return;
     if (apr_valid && apr_ready && !stale_apriori) begin
       void'(apriori_queue.pop_front());
     end
@@ -997,17 +1116,23 @@
   always @(posedge clk) begin
     cycle++;
     if (cycle - watchdog_base > watchdog_cycles) fail("watchdog: the run did not finish in time");
+    // the core runs on until the third edge of its reset clears it
     if (!rst_n) begin
       core_reset_count++;
       core_since_release = 0;
-      if (core_reset_count == 1) flush_core();
+      if (core_reset_count == CORE_RESET_CYCLES) begin
+        flush_core();
+        excuse_completions();
+        core_cleared = 1;
+      end
     end else begin
       core_reset_count = 0;
       commit_in_reset = 0;
       if (core_since_release < 1000) core_since_release++;
     end
     if (ready_watch) check_ready_edge();
-    core_window = !rst_n && core_reset_count <= CORE_RESET_CYCLES;
+    core_live = core_cleared && (rst_n || core_reset_count < CORE_RESET_CYCLES);
+    core_window = !core_live && !rst_n && core_reset_count <= CORE_RESET_CYCLES;
     core_held = !rst_n && core_reset_count > CORE_RESET_CYCLES;
     stalled = port_beats_before >= 2;
     if (!stalled) advance++;
@@ -1033,6 +1158,7 @@
     logic [31:0] value;
     bus_response[item.tag] = response;
     bus_read[item.tag] = data;
+    bus_load[item.tag] = fabric_cycle - 1;
     if (response == RESPONSE_ABORTED) return;
     access = item.write ? "write" : "read";
     if (!item.select || item.trans == 2'b00 || item.trans == 2'b01) begin
@@ -1125,6 +1251,7 @@
     if (!item.write && (data & mask) != (value & mask)) begin
       fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h", item.address, data, value, mask));
     end
+    if (!item.write && item.address == ADDRESS_STATUS) check_done(data);
     if (item.write) begin
       case (item.address)
         ADDRESS_CTRL: shadow_control = item.data & 32'h1;
@@ -1286,9 +1413,12 @@
     armed = 0;
   endtask
 
+  // the register file holds DONE clear from the third edge of a fabric reset until it leaves reset
   always @(posedge hclk) begin
     fabric_cycle++;
     bus_step();
+    if (!hresetn && fabric_reset_count >= FABRIC_RESET_CYCLES) hold_done_clear();
+    if (hresetn && fabric_since_release <= (test_mode ? 2 : RELEASE_EDGES)) hold_done_clear();
   end
 
   // test helpers
@@ -1426,11 +1556,11 @@
     rst_n = 1'b1;
     hresetn = 1'b1;
     #0.1;
-    rst_n = 1'b0;
+    rst_n = late_power_up;
     hresetn = 1'b0;
-    in_valid = 1'b0;
+    in_valid = late_power_up;
     in_data = '0;
-    apr_valid = 1'b0;
+    apr_valid = late_power_up;
     apr_data = '0;
     llr_ready = 1'b1;
     hsel = 1'b0;
@@ -1444,14 +1574,26 @@
     scan_en = 1'b0;
     test_mode = 1'b0;
     scan_in = '0;
+
+    // With +power_up=late, rst_n falls just before hresetn rises and both resets have their minimum
+    // length. The streams offer beats until then, so that the core's random state may end a batch late.
     fork
       begin
-        repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
+        if (late_power_up) begin
+          repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+          #0.8;
+          rst_n = 1'b0;
+          in_valid = 1'b0;
+          apr_valid = 1'b0;
+          repeat (CORE_RESET_CYCLES) @(posedge clk);
+        end else begin
+          repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
+        end
         #0.3;
         rst_n = 1'b1;
       end
       begin
-        repeat (FABRIC_RESET_CYCLES + 1) @(posedge hclk);
+        repeat (late_power_up ? FABRIC_RESET_CYCLES : FABRIC_RESET_CYCLES + 1) @(posedge hclk);
         #0.9;
         hresetn = 1'b1;
       end
@@ -1624,12 +1766,12 @@
     read_register(ADDRESS_CTRL, value);
     read_register(ADDRESS_CONFIG, value);
     read_register(ADDRESS_COMMIT, value);
-    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    read_register(ADDRESS_STATUS, value, 32'h1F, 32'h0);
     read_register(ADDRESS_REVISION, value);
 
     // a read of COMMIT starts no commit, whatever hwdata holds
     wait_transfer(queue_transfer(ADDRESS_COMMIT, 0, 32'hFFFF_FFFF));
-    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    read_register(ADDRESS_STATUS, value, 32'h1F, 32'h0);
 
     // unlisted bits
     write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
@@ -1674,7 +1816,7 @@
     tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0, 0, 3'b010, 2'b00));
     tags.push_back(queue_transfer(ADDRESS_CTRL, 1, 32'h1, 0, 3'b010, 2'b01));
     tags.push_back(queue_transfer(ADDRESS_COMMIT, 1, 32'h0));
-    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'hE, 32'h0));
+    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h1E, 32'h0));
     foreach (tags[index]) wait_transfer(tags[index]);
     tags.delete();
 
@@ -1708,7 +1850,7 @@
       tags.push_back(queue_transfer(ADDRESS_REVISION + 12'(offset), 0, '0));
       tags.push_back(queue_transfer(ADDRESS_REVISION + 12'(offset), 1, 32'h0000_0001));
     end
-    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'hF, 32'h0));
+    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h1F, 32'h0));
     tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
     tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0));
     tags.push_back(queue_transfer(ADDRESS_ID, 0, '0));
@@ -1726,7 +1868,7 @@
     tags.delete();
     if (bus_response[next_tag - 2] != RESPONSE_ERROR) fail("COMMIT while PENDING was not refused");
     wait_commit();
-    read_register(ADDRESS_STATUS, value, 32'hE, 32'h2);
+    read_register(ADDRESS_STATUS, value, 32'h1E, 32'h2);
     settings.push_back(first);
     run_sequence(settings);
 
@@ -1758,7 +1900,7 @@
     plan_batch(second);
     wait_idle();
     fabric_clocks(8);
-    read_register(ADDRESS_STATUS, value, 32'hF, 32'h2);
+    read_register(ADDRESS_STATUS, value, 32'h1F, 32'h12);
   endtask
 
   task automatic test_core_reset();
@@ -1909,7 +2051,7 @@
       fabric_reset_pulse(FABRIC_RESET_CYCLES, 1.3);
     join
     read_register(ADDRESS_CONFIG, value);
-    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    read_register(ADDRESS_STATUS, value, 32'h1F, 32'h0);
     commit_config(setting);
     plan_batch(setting);
     wait_idle();
@@ -1923,7 +2065,7 @@
     fabric_clocks(4);
     test_mode = 1'b0;
     read_register(ADDRESS_CONFIG, value);
-    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    read_register(ADDRESS_STATUS, value, 32'h1F, 32'h0);
     commit_config(setting);
     plan_batch(setting);
     wait_idle();
@@ -2041,7 +2183,7 @@
         // read first
         fabric_reset_begin();
         tags.push_back(queue_transfer((phase == 0) ? ADDRESS_ID : ADDRESS_CONFIG, 0, '0, (edge_index > 0) ? edge_index - 1 : 0));
-        tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0));
+        tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h10, 32'h0));
         fabric_reset_end(edge_index == 0, offsets[phase]);
         foreach (tags[index]) wait_transfer(tags[index]);
         tags.delete();
@@ -2087,7 +2229,7 @@
       fabric_clocks(1);
       tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0));
       tags.push_back(queue_transfer(ADDRESS_REVISION, 1, REVISION_VALUE));
-      tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h7, 32'h0));
+      tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h17, 32'h10));
       @(posedge hclk);
       #(offsets[phase]);
       rst_n = 1'b1;
@@ -2278,6 +2420,457 @@
     if (apriori_queue.size() != 0) fail("bench: a-priori beats left over");
   endtask
 
+  function automatic void plain_streams();
+    back_pressure = 0;
+    ready_pattern = 0;
+    input_gap_percent = 0;
+    apriori_gap_percent = 0;
+    apriori_burst_limit = 0;
+    apriori_jitter = 0;
+    hold_over = 0;
+    check_rates = 0;
+  endfunction
+
+  // STATUS read every second hclk cycle
+  task automatic poll_status();
+    forever begin
+      @(negedge hclk);
+      if (polling && bus_queue.size() == 0) void'(queue_transfer(ADDRESS_STATUS, 0, '0));
+    end
+  endtask
+
+  // read after every window has closed
+  task automatic settle_done();
+    logic [31:0] value;
+    fabric_clocks(20);
+    read_register(ADDRESS_STATUS, value);
+  endtask
+
+  // Unless strict, BUSY samples in the clk cycle after a batch's end are left out, because the busy
+  // register falls for that cycle where the interface keeps BUSY set. test=busy_level checks them all.
+  task automatic run_level(input config_t setting, input int count, input bit strict);
+    int first;
+    realtime opening;
+    realtime closing;
+    realtime start;
+    bit gap;
+    first = started;
+    if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
+    status_samples.delete();
+    completion_times.delete();
+    record_samples = 1;
+    repeat (count) plan_batch(setting);
+    wait_idle();
+    record_samples = 0;
+    if (completion_times.size() != count) fail($sformatf("bench: %0d batches ended where %0d were planned", completion_times.size(), count));
+    for (int batch = first + 1; batch < first + count; batch++) begin
+      start = batch_start_time[slot_of(batch)];
+      if (start - completion_times[batch - first - 1] > period_ns) fail($sformatf("bench: batch %0d did not follow batch %0d at once", batch, batch - 1));
+    end
+    opening = batch_start_time[slot_of(first)];
+    closing = completion_times[count - 1];
+    foreach (status_samples[index]) begin
+      if (status_samples[index].sample > opening && status_samples[index].sample < closing) begin
+        gap = 0;
+        foreach (completion_times[entry]) begin
+          if (!strict && status_samples[index].sample > completion_times[entry] && status_samples[index].sample < completion_times[entry] + period_ns) gap = 1;
+        end
+        if (!gap && !status_samples[index].busy) begin
+          fail($sformatf("STATUS read BUSY clear from a sample at %0t, within %0d back-to-back batches of %s from %0t to %0t",
+                         status_samples[index].sample, count, describe(setting), opening, closing));
+        end
+      end
+    end
+  endtask
+
+  task automatic test_done_batches(input bit strict);
+    config_t settings [$];
+    int lengths [$] = '{1, 2, 3, 5, 9};
+    bit polled;
+    int first_count;
+    int first_reads;
+    plain_streams();
+    decoder_mode = DECODER_PER_ELEMENT;
+    turnaround = 3;
+    watchdog_cycles = 40000;
+    polled = polling;
+    polling = 1;
+    first_count = completion_count;
+    first_reads = done_reads;
+    run_level(make_config(4, 2, 3, 12), 5, strict);
+    run_level(make_config(2, 1, 2, 5), 6, strict);
+    run_level(make_config(3, 0, 1, 9), 6, strict);
+    run_level(make_config(1, 2, 1, 2), 10, strict);
+    run_level(make_config(1, 0, 1, 1), 16, strict);
+    run_level(make_config(4, 1, 2, 1), 8, strict);
+    run_level(make_config(2, 2, 3, 1), 8, strict);
+
+    // mixed configurations, each committed while the batch before runs
+    for (int index = 0; index < 16; index++) settings.push_back(random_config(lengths));
+    run_sequence(settings);
+    polling = polled;
+    settle_done();
+    $display("back-to-back batches: %0d ended, %0d STATUS reads returned DONE set", completion_count - first_count, done_reads - first_reads);
+  endtask
+
+  // In a group of one-RE batches the second waits for the first's handshake and the others join it,
+  // so a group gives two reads with DONE set.
+  task automatic test_done_groups();
+    config_t setting;
+    int first;
+    int reads;
+    int expected;
+    bit polled;
+    plain_streams();
+    decoder_mode = DECODER_AFTER_PASS;
+    watchdog_cycles = 30000;
+    polled = polling;
+    polling = 1;
+    for (int size = 1; size <= 4; size++) begin
+      setting = make_config(size, size % 3, 1, 1);
+      commit_config(setting);
+      for (int phase = 0; phase < 9; phase++) begin
+        wait_idle();
+        fabric_clocks(24);
+        reads = done_reads;
+        first = started;
+        clocks(phase);
+        repeat (size) plan_batch(setting);
+        wait_idle();
+        fabric_clocks(30);
+        for (int batch = first + 1; batch < first + size; batch++) begin
+          if (batch_start_time[slot_of(batch)] - batch_start_time[slot_of(batch - 1)] > 2 * period_ns + 0.01) fail("bench: a group of one-RE batches has a gap");
+        end
+        expected = (size == 1) ? 1 : 2;
+        if (done_reads - reads != expected) begin
+          fail($sformatf("%0d one-RE batches ending two clk cycles apart gave %0d STATUS reads with DONE set, expected %0d", size, done_reads - reads, expected));
+        end
+      end
+    end
+    polling = polled;
+  endtask
+
+  // read across the edge that sets DONE
+  task automatic test_done_sweep();
+    config_t setting;
+    int tags [3];
+    int offset;
+    int count;
+    int covered [int];
+    plain_streams();
+    decoder_mode = DECODER_AFTER_PASS;
+    watchdog_cycles = 40000;
+    setting = make_config(2, 1, 1, 1);
+    commit_config(setting);
+    for (int delay = 0; delay < 24; delay++) begin
+      settle_done();
+      input_hold = 1;
+      plan_batch(setting);
+      @(negedge hclk);
+      fork
+        begin
+          fabric_clocks(5);
+          tags[0] = queue_transfer(ADDRESS_STATUS, 0, '0);
+          tags[1] = queue_transfer(ADDRESS_STATUS, 0, '0);
+        end
+        begin
+          clocks(delay);
+          input_hold = 0;
+        end
+      join
+      wait_transfer(tags[1]);
+      fabric_clocks(16);
+      tags[2] = queue_transfer(ADDRESS_STATUS, 0, '0);
+      wait_transfer(tags[2]);
+      offset = bus_load[tags[0]] - last_completion_low;
+      covered[offset] = 1;
+      count = 0;
+      foreach (tags[index]) count += int'(bus_read[tags[index]][STATUS_DONE]);
+      if (count != 1) begin
+        fail($sformatf("reads loaded %0d, %0d and %0d hclk edges after the earliest edge that may set DONE returned DONE %0d, %0d and %0d",
+                       offset, bus_load[tags[1]] - last_completion_low, bus_load[tags[2]] - last_completion_low,
+                       bus_read[tags[0]][STATUS_DONE], bus_read[tags[1]][STATUS_DONE], bus_read[tags[2]][STATUS_DONE]));
+      end
+      wait_idle();
+    end
+    for (int position = -3; position <= 3; position++) begin
+      if (!covered.exists(position)) fail($sformatf("bench: no read was loaded %0d hclk edges from the edge that sets DONE", position));
+    end
+
+    // refused and idle accesses to STATUS leave DONE set
+    plan_batch(setting);
+    wait_idle();
+    fabric_clocks(8);
+    tags[0] = queue_transfer(ADDRESS_STATUS, 1, 32'h0000_0010);
+    tags[1] = queue_transfer(ADDRESS_STATUS + 12'h1, 0, '0);
+    tags[2] = queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b000);
+    void'(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b00));
+    void'(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b01));
+    void'(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 0, '0, '0, 1));
+    wait_transfer(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h10, 32'h10));
+    foreach (tags[index]) begin
+      if (bus_response[tags[index]] != RESPONSE_ERROR) fail("bench: a refused access to STATUS got OKAY");
+    end
+  endtask
+
+  // core reset whose third edge follows the last batch by offset clk cycles
+  task automatic core_reset_after(input config_t setting, input int size, input int offset, input bit clear);
+    logic [31:0] value;
+    int count;
+    int expected;
+    int reads;
+    int sure;
+    if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
+    if (clear) read_register(ADDRESS_STATUS, value);
+    fabric_clocks(12);
+    count = completion_count;
+    reads = done_reads;
+    input_hold = 1;
+    repeat (size) plan_batch(setting);
+    @(posedge clk);
+    fork
+      begin
+        repeat (4) @(posedge clk);
+        @(negedge clk);
+        input_hold = 0;
+      end
+      begin
+        repeat (offset + 4 + 2 * size - 2) @(posedge clk);
+        #0.2;
+        rst_n = 1'b0;
+        repeat (CORE_RESET_CYCLES) @(posedge clk);
+        #0.2;
+        rst_n = 1'b1;
+      end
+    join
+    expected = 0;
+    sure = 0;
+    for (int batch = 0; batch < size; batch++) begin
+      if (2 * batch < 2 * size - 2 + offset) expected++;
+      if ((2 * size - 2 - 2 * batch + offset) * period_ns >= 8 * HCLK_PERIOD + 8 * period_ns) sure++;
+    end
+    if (completion_count - count != expected) begin
+      fail($sformatf("bench: %0d of %0d batches ended before a core reset %0d clk cycles after the last, expected %0d", completion_count - count, size, offset, expected));
+    end
+    input_hold = 0;
+    fabric_clocks(24);
+    read_register(ADDRESS_STATUS, value);
+    if (polling && (done_reads - reads < ((sure > 1) ? 2 : sure) || done_reads - reads > ((expected > 1) ? 2 : expected))) begin
+      fail($sformatf("%0d STATUS reads returned DONE set for %0d one-RE batches, %0d of them ended before a core reset %0d clk cycles after the last",
+                     done_reads - reads, size, expected, offset));
+    end
+  endtask
+
+  task automatic test_done_core_reset();
+    config_t setting;
+    int lengths [$] = '{1, 2, 3, 6, 12};
+    bit polled;
+    plain_streams();
+    decoder_mode = DECODER_PER_ELEMENT;
+    turnaround = 5;
+    watchdog_cycles = 60000;
+
+    // each clk cycle of the crossing
+    setting = make_config(1, 1, 1, 1);
+    polled = polling;
+    polling = 0;
+    for (int offset = -3; offset <= 36; offset++) core_reset_after(setting, 1, offset, offset % 3 != 1);
+
+    // with a second batch waiting
+    polling = 1;
+    for (int offset = -5; offset <= 36; offset++) core_reset_after(setting, 2, offset, 1);
+
+    // mid-traffic
+    for (int point = 0; point < 12; point++) begin
+      setting = random_config(lengths);
+      commit_config(setting);
+      repeat (4) plan_batch(setting);
+      wait_started(started + 1);
+      clocks(random_range(random_test, 0, 80));
+      core_reset(CORE_RESET_CYCLES);
+      fabric_clocks(random_range(random_test, 0, 12));
+    end
+    polling = polled;
+    settle_done();
+  endtask
+
+  // fabric reset from seven hclk edges before DONE is set to seven after
+  task automatic test_done_fabric_reset();
+    config_t setting;
+    int lengths [$] = '{1, 2, 3, 6, 12};
+    int covered [int];
+    int clear_edge;
+    int relation;
+    bit polled;
+    plain_streams();
+    decoder_mode = DECODER_PER_ELEMENT;
+    turnaround = 5;
+    watchdog_cycles = 60000;
+    for (int size = 1; size <= 2; size++) begin
+      setting = make_config(size + 1, 2, 1, 1);
+      for (int delay = 0; delay < 32; delay++) begin
+        if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
+        settle_done();
+        input_hold = 1;
+        repeat (size) plan_batch(setting);
+        @(negedge hclk);
+        fork
+          begin
+            clocks(delay);
+            input_hold = 0;
+          end
+          begin
+            fabric_clocks(7);
+            clear_edge = fabric_cycle + 1 + FABRIC_RESET_CYCLES;
+            fabric_reset_pulse(FABRIC_RESET_CYCLES, 0.5);
+          end
+        join
+        wait_idle();
+        relation = clear_edge - last_completion_low;
+        if (size == 1) covered[relation] = 1;
+        settle_done();
+      end
+    end
+    for (int position = -7; position <= 7; position++) begin
+      if (!covered.exists(position)) fail($sformatf("bench: no fabric reset cleared DONE %0d hclk edges after the edge that sets it", position));
+    end
+
+    // mid-traffic, under polling
+    polled = polling;
+    polling = 1;
+    for (int point = 0; point < 12; point++) begin
+      setting = random_config(lengths);
+      if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
+      repeat (4) plan_batch(setting);
+      wait_started(started + 1);
+      clocks(random_range(random_test, 0, 80));
+      fabric_reset_pulse(FABRIC_RESET_CYCLES, 0.5);
+      wait_idle();
+    end
+    polling = polled;
+    settle_done();
+  endtask
+
+  // accesses in the first hclk cycle after each reset
+  task automatic test_done_reset_access();
+    config_t setting;
+    int tags [$];
+    real offsets [3] = '{0.3, 1.1, 1.7};
+    plain_streams();
+    decoder_mode = DECODER_AFTER_PASS;
+    turnaround = 6;
+    watchdog_cycles = 30000;
+    for (int phase = 0; phase < 3; phase++) begin
+      for (int ended = 0; ended < 2; ended++) begin
+        setting = make_config(phase + 1, ended + 1, 1 + phase % 2, 3 + ended);
+        commit_config(setting);
+        if (ended) begin
+          plan_batch(setting);
+          wait_idle();
+          fabric_clocks(8);
+        end
+        fabric_reset_begin();
+        tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h1F, 32'h2));
+        tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
+        fabric_reset_end(1, offsets[phase]);
+        foreach (tags[index]) wait_transfer(tags[index]);
+        tags.delete();
+
+        commit_config(setting);
+        if (ended) begin
+          plan_batch(setting);
+          wait_idle();
+          fabric_clocks(8);
+        end
+        @(posedge clk);
+        #0.2;
+        rst_n = 1'b0;
+        clocks(CORE_RESET_CYCLES + 2);
+        fabric_clocks(1);
+        tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h17, 32'(ended) << STATUS_DONE));
+        tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0));
+        @(posedge hclk);
+        #(offsets[phase]);
+        rst_n = 1'b1;
+        foreach (tags[index]) wait_transfer(tags[index]);
+        tags.delete();
+      end
+    end
+    commit_config(setting);
+  endtask
+
+  // ENABLE cleared by commits during and at the end of batches
+  task automatic test_done_enable();
+    config_t setting;
+    config_t stopped;
+    logic [31:0] value;
+    int batch;
+    int count;
+    int tag;
+    bit polled;
+    plain_streams();
+    decoder_mode = DECODER_PER_ELEMENT;
+    turnaround = 6;
+    watchdog_cycles = 40000;
+
+    // during pass-1 input
+    setting = make_config(2, 1, 1, 24);
+    stopped = setting;
+    stopped.enable = 0;
+    commit_config(setting);
+    batch = started;
+    count = completion_count;
+    plan_batch(setting);
+    while (!(input_open && input_batch == batch && input_element >= 8)) @(negedge clk);
+    commit_config(stopped);
+    fabric_clocks(40);
+    read_register(ADDRESS_STATUS, value, 32'h14, 32'h04);
+    commit_config(setting);
+    wait_idle();
+    settle_done();
+    if (completion_count != count + 1) fail("bench: the batch held by ENABLE did not end once ENABLE was set again");
+
+    // during pass 2
+    setting = make_config(3, 2, 3, 24);
+    stopped = setting;
+    stopped.enable = 0;
+    commit_config(setting);
+    batch = started;
+    plan_batch(setting);
+    plan_batch(setting);
+    while (!(reading_active && reading_batch == batch && read_pass == 1 && read_element >= 4)) @(negedge clk);
+    commit_config(stopped);
+    while (check_batch <= batch) @(negedge clk);
+    settle_done();
+    if (started != batch + 1) fail("a batch started with ENABLE clear");
+    commit_config(setting);
+    wait_idle();
+
+    // from the middle of a batch to the start of the next
+    polled = polling;
+    polling = 1;
+    setting = make_config(2, 0, 1, 10);
+    stopped = setting;
+    stopped.enable = 0;
+    for (int delay = 0; delay < 24; delay++) begin
+      commit_config(setting);
+      program_config(stopped);
+      batch = started;
+      plan_batch(setting);
+      plan_batch(setting, 1);
+      wait_started(batch + 1);
+      clocks(delay);
+      tag = queue_transfer(ADDRESS_COMMIT, 1, 32'h1);
+      wait_transfer(tag);
+      wait_commit();
+      fabric_clocks(12);
+      commit_config(setting);
+      wait_idle();
+    end
+    polling = polled;
+    settle_done();
+  endtask
+
   // every state variable is set here, because gate-level runs start from random values.
   initial begin
     string remaining;
@@ -2317,6 +2910,8 @@
     core_reset_count = 0;
     core_since_release = 0;
     ready_watch = 0;
+    core_cleared = 0;
+    core_live = 0;
     core_window = 1;
     core_held = 0;
     fabric_reset_count = 0;
@@ -2394,6 +2989,17 @@
     next_tag = 0;
     master_lag = 1;
     stray_edge = -1;
+    done_clear_edge = 0;
+    handshake_quiet = 0;
+    completion_count = 0;
+    last_completion_low = 0;
+    status_reads = 0;
+    done_reads = 0;
+    polling = $test$plusargs("poll_status");
+    record_samples = 0;
+    input_hold = 0;
+    late_power_up = 0;
+    if ($value$plusargs("power_up=%s", current) && current == "late") late_power_up = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_input = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
@@ -2403,6 +3009,9 @@
     random_bus = 64'hD6E8_FEB8_6659_FD93 ^ 64'(seed);
     random_test = 64'hA076_1D64_78BD_642F ^ 64'(seed);
     start_up();
+    fork
+      poll_status();
+    join_none
 
     // tests named in one run follow each other, each with its own watchdog
     remaining = test_name;
@@ -2424,6 +3033,14 @@
         "reset_access": test_reset_access();
         "unexpected_beats": test_unexpected_beats();
         "sign_changes": test_sign_changes();
+        "done_batches": test_done_batches(0);
+        "busy_level": test_done_batches(1);
+        "done_groups": test_done_groups();
+        "done_sweep": test_done_sweep();
+        "done_core_reset": test_done_core_reset();
+        "done_fabric_reset": test_done_fabric_reset();
+        "done_reset_access": test_done_reset_access();
+        "done_enable": test_done_enable();
         default: fail($sformatf("unknown test %s", current));
       endcase
       wait_idle();
@@ -2431,6 +3048,7 @@
     if (checked_beats == 0) fail("no LLR beat was checked");
     if (1000 * total_elements > 500 * total_window) fail("more than 500 REs per 1000 cycles at the east port");
     $display("checked %0d LLR beats in %0d batches over %0d cycles", checked_beats, started, cycle);
+    $display("%0d batches ended, and %0d of %0d STATUS reads returned DONE set", completion_count, done_reads, status_reads);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/mdet_tb_pkg.sv b/tb/mdet_tb_pkg.sv
--- a/tb/mdet_tb_pkg.sv	2026-12-24 03:39:34.451020752 +0000
+++ b/tb/mdet_tb_pkg.sv	2026-12-24 03:48:08.233802884 +0000
@@ -21,13 +21,14 @@
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
   localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
   localparam logic [31:0] CONFIG_MASK = 32'h00FF_1333;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
   localparam int CONFIG_SIGN = 12;
 
   localparam int STATUS_PENDING = 0;
   localparam int STATUS_CONFIGURED = 1;
   localparam int STATUS_BUSY = 2;
   localparam int STATUS_CORE_RESET = 3;
+  localparam int STATUS_DONE = 4;
 
   function automatic config_t make_config(input int layers, input int modulation, input int passes, input int length, input bit enable = 1,
                                          input bit sign = 0);
