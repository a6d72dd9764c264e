diff -ruN a/tb/mdet_model_check.sv b/tb/mdet_model_check.sv
--- a/tb/mdet_model_check.sv	2026-12-23 15:36:53.464801858 +0000
+++ b/tb/mdet_model_check.sv	2026-12-23 15:54:00.497567037 +0000
@@ -185,6 +185,52 @@
     expect_value("a-priori -128 taken as -127", trimmed == full, 1);
   endtask
 
+  // SIGN set negates both streams around the same detection, with -128 taken as -127 first
+  task automatic sign_convention;
+    logic [191:0] beat_first;
+    logic [191:0] beat_second;
+    logic [191:0] apriori_row;
+    logic [191:0] plain;
+    logic [191:0] signed_row;
+    llr_row_t positions;
+    llr_row_t negated;
+    llr_row_t plain_positions;
+    llr_row_t signed_positions;
+    beat_first = {6{32'h3c5a_e196}};
+    beat_second = {6{32'h4c3d_2e1f}};
+    for (int layers = 1; layers <= 4; layers++) begin
+      for (int modulation = 0; modulation < 3; modulation++) begin
+        for (int p = 0; p < 24; p++) begin
+          positions[p] = ((p * 37 + layers * 11 + modulation * 5) % 256) - 128;
+          negated[p] = (positions[p] == -128) ? 127 : -positions[p];
+        end
+        apriori_row = pack_row(positions);
+        plain = detect(beat_first, beat_second, pack_row(negated), layers, modulation, 0);
+        signed_row = detect(beat_first, beat_second, apriori_row, layers, modulation, 0, 1);
+        plain_positions = unpack_row(plain);
+        signed_positions = unpack_row(signed_row);
+        for (int p = 0; p < 24; p++) begin
+          expect_value($sformatf("SIGN 1, %0d layers, order %0d, position %0d", layers, modulation, p), signed_positions[p], -plain_positions[p]);
+        end
+        plain = detect(beat_first, beat_second, apriori_row, layers, modulation, 1);
+        signed_row = detect(beat_first, beat_second, apriori_row, layers, modulation, 1, 1);
+        plain_positions = unpack_row(plain);
+        signed_positions = unpack_row(signed_row);
+        for (int p = 0; p < 24; p++) begin
+          expect_value($sformatf("SIGN 1 pass 1, %0d layers, order %0d, position %0d", layers, modulation, p), signed_positions[p], -plain_positions[p]);
+        end
+      end
+    end
+    apriori_row = {24{8'h80}};
+    plain = detect(beat_first, beat_second, apriori_row, 4, 2, 0, 1);
+    apriori_row = {24{8'h81}};
+    signed_row = detect(beat_first, beat_second, apriori_row, 4, 2, 0, 1);
+    expect_value("SIGN 1 a-priori -128 taken as -127", plain == signed_row, 1);
+    apriori_row = {24{8'h7F}};
+    signed_row = detect(beat_first, beat_second, apriori_row, 4, 2, 0, 1);
+    expect_value("SIGN 1 a-priori -128 differs from 127", plain == signed_row, 0);
+  endtask
+
   initial begin
     int expected [24];
     failures = 0;
@@ -205,6 +251,7 @@
     cancellation_saturation();
     noise_floor();
     position_order();
+    sign_convention();
 
     $write("T: [");
     for (int magnitude = 0; magnitude < 128; magnitude++) begin
diff -ruN a/tb/mdet_tb.sv b/tb/mdet_tb.sv
--- a/tb/mdet_tb.sv	2026-12-23 15:36:53.464965875 +0000
+++ b/tb/mdet_tb.sv	2026-12-23 19:32:08.876752822 +0000
@@ -122,18 +122,22 @@
   int seed;
   bit back_pressure;
   int llr_ready_percent;
+  bit ready_pattern;
+  int ready_low [$];
   int input_gap_percent;
   int apriori_gap_percent;
   int apriori_burst_limit;
   int decoder_mode;
   int turnaround;
   int watchdog_cycles;
+  int watchdog_base;
   bit hold_over;
   bit check_rates;
   bit apriori_jitter;
   int quiet_percent;
   int edge_percent;
   int edge_count;
+  int corner_percent;
 
   logic [63:0] random_input;
   logic [63:0] random_rows;
@@ -246,6 +250,15 @@
   longint rate_elements [5];
   longint rate_window [5];
 
+  // figures and counts by LLR sign
+  longint sign_elements [2];
+  longint sign_window [2];
+  int sign_latency [2];
+  int sign_figure_batch [2];
+  int sign_batch_cycles [2];
+  int sign_corners [2][3];
+  int sign_changes_held;
+
   // sources
   plan_t plans [$];
   int source_element;
@@ -679,11 +692,26 @@
     end
     for (int option = 0; option < 2; option++) begin
       expected_rows[option] = detect(element_first[slot][check_element], element_second[slot][check_element], apriori,
-                                     int'(batch_config[slot][option].layers), int'(batch_config[slot][option].modulation), check_pass == 0);
+                                     int'(batch_config[slot][option].layers), int'(batch_config[slot][option].modulation), check_pass == 0,
+                                     batch_config[slot][option].sign);
     end
+    if (check_pass > 0 && batch_config[slot][0].sign == batch_config[slot][1].sign) count_corners(apriori, batch_config[slot][0]);
     expected_ready = 1;
   endfunction
 
+  // a-priori corner values at used positions, by the batch's sign
+  function automatic void count_corners(input logic [191:0] row, input config_t setting);
+    llr_row_t positions;
+    int used;
+    positions = unpack_row(row);
+    used = int'(setting.layers) * bits_per_symbol(int'(setting.modulation));
+    for (int p = 0; p < used; p++) begin
+      if (positions[p] == -128) sign_corners[setting.sign][0]++;
+      if (positions[p] == -127) sign_corners[setting.sign][1]++;
+      if (positions[p] == 127) sign_corners[setting.sign][2]++;
+    end
+  endfunction
+
   function automatic int expected_llr_cycle();
     int zero;
     zero = zero_cycle[slot_of(check_batch)][check_pass][check_element];
@@ -762,6 +790,9 @@
     if (cycle - zero_cycle[slot][check_pass][check_element] > latency_max) begin
       latency_max = cycle - zero_cycle[slot][check_pass][check_element];
     end
+    if (cycle - zero_cycle[slot][check_pass][check_element] > sign_latency[batch_config[slot][0].sign]) begin
+      sign_latency[batch_config[slot][0].sign] = cycle - zero_cycle[slot][check_pass][check_element];
+    end
     if (check_pass + 1 < batch_passes[slot]) decode_row(slot, {llr_data, decoder_half});
     expected_ready = 0;
     check_beat = 0;
@@ -777,6 +808,14 @@
     window = cycle - pass_first_beat[slot][check_pass] + 1;
     total_elements += batch_length[slot];
     total_window += window;
+    sign_elements[batch_config[slot][0].sign] += batch_length[slot];
+    sign_window[batch_config[slot][0].sign] += window;
+
+    // the last beat of a batch leaves while a beat of the next batch, of the other sign, waits behind it
+    if (check_pass + 1 == batch_passes[slot] && check_batch + 1 < started && port_beats >= 2 &&
+        batch_config[slot_of(check_batch + 1)][0].sign != batch_config[slot][0].sign) begin
+      sign_changes_held++;
+    end
     layers = int'(batch_config[slot][0].layers);
     if (check_rates && pass_gapless[slot][check_pass] && batch_length[slot] > 1) begin
       rate_elements[layers] += batch_length[slot];
@@ -800,6 +839,9 @@
     check_pass++;
     if (check_pass < batch_passes[slot]) return;
     if (check_batch == figure_batch) batch_cycles_figure = cycle - batch_start_cycle[slot] + 1;
+    if (check_batch == sign_figure_batch[batch_config[slot][0].sign]) begin
+      sign_batch_cycles[batch_config[slot][0].sign] = cycle - batch_start_cycle[slot] + 1;
+    end
     if (batch_resolves[slot]) begin
       $display("batch %0d ran with %s", check_batch, describe(batch_config[slot][batch_alive[slot][0] ? 0 : 1]));
     end
@@ -822,6 +864,7 @@
     pass_gapless[slot][check_pass + 1] = (decoder_mode == DECODER_AFTER_PASS) && apriori_gap_percent == 0 && apriori_burst_limit == 0;
     if (decoder_mode == DECODER_EAGER) return;
     row = derive_apriori(random_decoder, extrinsic, layers, used, quiet_percent);
+    if (corner_percent > 0) row = corner_apriori(row, used);
     if (decoder_mode == DECODER_AFTER_PASS) begin
       decoder_rows.push_back(row);
     end else begin
@@ -829,6 +872,19 @@
     end
   endfunction
 
+  function automatic logic [191:0] corner_apriori(input logic [191:0] row, input int used);
+    llr_row_t positions;
+    int choice;
+    positions = unpack_row(row);
+    for (int p = 0; p < used; p++) begin
+      if (random_range(random_decoder, 0, 99) < corner_percent) begin
+        choice = random_range(random_decoder, 0, 2);
+        positions[p] = (choice == 0) ? -128 : (choice == 1) ? -127 : 127;
+      end
+    end
+    return pack_row(positions);
+  endfunction
+
   task automatic drive_input();
     bit allowed;
     if (!rst_n) begin
@@ -923,19 +979,24 @@
   task automatic drive_ready();
     if (!back_pressure) begin
       llr_ready <= 1'b1;
+    end else if (ready_pattern) begin
+      llr_ready <= 1'b1;
+      foreach (ready_low[index]) begin
+        if (ready_low[index] == cycle) llr_ready <= 1'b0;
+      end
     end else if (cycle % 256 < 24 && (cycle / 256) % 3 == 1) begin
       llr_ready <= 1'b0;
     end else begin
       llr_ready <= random_range(random_ready, 0, 99) < llr_ready_percent;
     end
-    if (back_pressure && cycle % 128 == 0) begin
+    if (back_pressure && !ready_pattern && cycle % 128 == 0) begin
       llr_ready_percent = random_range(random_ready, 10, 100);
     end
   endtask
 
   always @(posedge clk) begin
     cycle++;
-    if (cycle > watchdog_cycles) fail("watchdog: the run did not finish in time");
+    if (cycle - watchdog_base > watchdog_cycles) fail("watchdog: the run did not finish in time");
     if (!rst_n) begin
       core_reset_count++;
       core_since_release = 0;
@@ -1010,6 +1071,11 @@
           mask = '1;
           value = '0;
         end
+        ADDRESS_REVISION: begin
+          if (item.write) expected = RESPONSE_ERROR;
+          mask = '1;
+          value = REVISION_VALUE;
+        end
         ADDRESS_STATUS: begin
           if (item.write) expected = RESPONSE_ERROR;
           mask = item.check_mask;
@@ -1424,21 +1490,36 @@
     wait_idle();
   endtask
 
+  // three batches with SIGN clear, then three with SIGN set, each convention measured on its own
   task automatic test_workload();
     config_t setting;
     config_t settings [$];
+    int rate [2];
     decoder_mode = DECODER_AFTER_PASS;
     turnaround = 100;
-    watchdog_cycles = 9000;
+    watchdog_cycles = 14000;
     figure_batch = 1;
+    sign_figure_batch = '{1, 4};
     check_rates = 1;
     setting = make_config(4, 2, 3, 256);
     repeat (3) settings.push_back(setting);
+    setting.sign = 1;
+    repeat (3) settings.push_back(setting);
     run_sequence(settings);
-    if (total_window == 0) fail("no pass was measured");
-    $display("FIGURE re_per_kcycle %0d", (1000 * total_elements) / total_window);
-    $display("FIGURE latency_cycles %0d", latency_max);
-    $display("FIGURE batch_cycles %0d", batch_cycles_figure);
+    for (int sign = 0; sign < 2; sign++) begin
+      if (sign_window[sign] == 0) fail($sformatf("no pass was measured with SIGN = %0d", sign));
+      rate[sign] = int'((1000 * sign_elements[sign]) / sign_window[sign]);
+    end
+    $display("FIGURE re_per_kcycle %0d", rate[0]);
+    $display("FIGURE latency_cycles %0d", sign_latency[0]);
+    $display("FIGURE batch_cycles %0d", sign_batch_cycles[0]);
+    $display("FIGURE sign1_re_per_kcycle %0d", rate[1]);
+    $display("FIGURE sign1_latency_cycles %0d", sign_latency[1]);
+    $display("FIGURE sign1_batch_cycles %0d", sign_batch_cycles[1]);
+    if (rate[1] != rate[0] || sign_latency[1] != sign_latency[0] || sign_batch_cycles[1] != sign_batch_cycles[0]) begin
+      fail($sformatf("SIGN = 1 gives re_per_kcycle %0d, latency_cycles %0d and batch_cycles %0d against %0d, %0d and %0d with SIGN = 0",
+                     rate[1], sign_latency[1], sign_batch_cycles[1], rate[0], sign_latency[0], sign_batch_cycles[0]));
+    end
     if (1000 * total_elements > 500 * total_window) fail("re_per_kcycle exceeds 1000 LANES / 4");
   endtask
 
@@ -1544,6 +1625,7 @@
     read_register(ADDRESS_CONFIG, value);
     read_register(ADDRESS_COMMIT, value);
     read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    read_register(ADDRESS_REVISION, value);
 
     // a read of COMMIT starts no commit, whatever hwdata holds
     wait_transfer(queue_transfer(ADDRESS_COMMIT, 0, 32'hFFFF_FFFF));
@@ -1596,6 +1678,44 @@
     foreach (tags[index]) wait_transfer(tags[index]);
     tags.delete();
 
+    // SIGN bit
+    write_register(ADDRESS_CONFIG, 32'h0012_1221);
+    read_register(ADDRESS_CONFIG, value);
+    write_register(ADDRESS_CONFIG, 32'h0012_0221);
+    read_register(ADDRESS_CONFIG, value);
+    write_register(ADDRESS_CONFIG, 32'hFFFF_FFEF);
+    read_register(ADDRESS_CONFIG, value);
+    tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, 32'h0000_0130));
+    tags.push_back(queue_transfer(ADDRESS_CONFIG, 1, 32'h0000_0021));
+    tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
+    foreach (tags[index]) wait_transfer(tags[index]);
+    tags.delete();
+
+    // REVISION refuses writes of any value, other sizes and unaligned addresses, and answers back to back
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 1, 32'h0000_0001));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 1, 32'hFFFF_FFFF));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 1, 32'h0000_0000));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 1, 32'h0012_1221));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, 0, 3'b010, 2'b11));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, 0, 3'b010, 2'b01));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 1, 32'h1, 0, 3'b010, 2'b00));
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, 0, 3'(size)));
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      tags.push_back(queue_transfer(ADDRESS_REVISION + 12'(offset), 0, '0));
+      tags.push_back(queue_transfer(ADDRESS_REVISION + 12'(offset), 1, 32'h0000_0001));
+    end
+    tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'hF, 32'h0));
+    tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
+    tags.push_back(queue_transfer(ADDRESS_CTRL, 0, '0));
+    tags.push_back(queue_transfer(ADDRESS_ID, 0, '0));
+    tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, 2));
+    foreach (tags[index]) wait_transfer(tags[index]);
+    tags.delete();
+
     // commit while pending
     first = make_config(2, 1, 1, 1);
     program_config(first);
@@ -1897,11 +2017,12 @@
 
   task automatic test_reset_access();
     config_t setting;
+    logic [31:0] value;
     int tags [$];
     real offsets [3] = '{0.3, 1.1, 1.7};
     decoder_mode = DECODER_AFTER_PASS;
     turnaround = 10;
-    watchdog_cycles = 8000;
+    watchdog_cycles = 16000;
     for (int edge_index = 0; edge_index < 6; edge_index++) begin
       for (int phase = 0; phase < 3; phase++) begin
         setting = make_config(edge_index % 4 + 1, phase, phase + 1, 17 * edge_index + phase + 1);
@@ -1939,6 +2060,171 @@
     wait_commit();
     plan_batch(setting);
     wait_idle();
+
+    // REVISION first after a fabric reset. CONFIG returns to SIGN clear, and the core keeps SIGN set.
+    for (int edge_index = 0; edge_index < 6; edge_index++) begin
+      setting = make_config(edge_index % 4 + 1, edge_index % 3, edge_index % 3 + 1, edge_index + 3, 1, 1);
+      commit_config(setting);
+      read_register(ADDRESS_CONFIG, value);
+      fabric_reset_begin();
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0, (edge_index > 0) ? edge_index - 1 : 0));
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, REVISION_VALUE));
+      tags.push_back(queue_transfer(ADDRESS_CONFIG, 0, '0));
+      fabric_reset_end(edge_index == 0, offsets[edge_index % 3]);
+      foreach (tags[index]) wait_transfer(tags[index]);
+      tags.delete();
+      plan_batch(setting);
+      wait_idle();
+    end
+
+    // REVISION in the first hclk cycle after a core reset, whose address phase is driven before rst_n rises
+    for (int phase = 0; phase < 3; phase++) begin
+      setting = make_config(phase + 2, 2 - phase, 3 - phase, 6, 1, phase != 1);
+      @(posedge clk);
+      #0.2;
+      rst_n = 1'b0;
+      clocks(CORE_RESET_CYCLES + 2);
+      fabric_clocks(1);
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 0, '0));
+      tags.push_back(queue_transfer(ADDRESS_REVISION, 1, REVISION_VALUE));
+      tags.push_back(queue_transfer(ADDRESS_STATUS, 0, '0, 0, 3'b010, 2'b10, 1, 32'h7, 32'h0));
+      @(posedge hclk);
+      #(offsets[phase]);
+      rst_n = 1'b1;
+      foreach (tags[index]) wait_transfer(tags[index]);
+      tags.delete();
+      commit_config(setting);
+      plan_batch(setting);
+      wait_idle();
+    end
+  endtask
+
+  // the batch keeps the sign that it copied at its first beat, whatever is committed after it
+  task automatic test_sign_changes();
+    config_t settings [$];
+    config_t setting;
+    config_t other;
+    int lengths [$] = '{1, 2, 3, 5, 16, 40};
+    int batch;
+    int tag;
+    int outcome [3];
+    int stalls;
+    int last;
+    decoder_mode = DECODER_AFTER_PASS;
+    turnaround = 8;
+    corner_percent = 30;
+    watchdog_cycles = 40000;
+
+    // between batches, each commit landing while the batch before runs
+    settings.push_back(make_config(4, 2, 3, 40, 1, 1));
+    settings.push_back(make_config(4, 2, 3, 40, 1, 0));
+    settings.push_back(make_config(2, 1, 1, 3, 1, 1));
+    settings.push_back(make_config(2, 1, 1, 3, 1, 0));
+    settings.push_back(make_config(2, 1, 1, 3, 1, 1));
+    settings.push_back(make_config(1, 0, 2, 5, 1, 0));
+    settings.push_back(make_config(3, 2, 2, 16, 1, 1));
+    for (int index = 0; index < 12; index++) begin
+      setting = random_config(lengths);
+      setting.sign = index % 2;
+      settings.push_back(setting);
+    end
+    run_sequence(settings);
+
+    // between passes 1 and 2 of a batch with SIGN set, then between passes 2 and 3 of one with SIGN clear
+    turnaround = 100;
+    setting = make_config(4, 2, 3, 24, 1, 1);
+    other = setting;
+    other.sign = 0;
+    commit_config(setting);
+    batch = started;
+    plan_batch(setting);
+    plan_batch(other);
+    wait_checked(batch, 1, 0);
+    commit_config(other);
+    if (!(reading_active && reading_batch == batch && read_pass == 1 && read_element == 0)) fail("bench: the commit did not land between passes 1 and 2");
+    wait_checked(batch + 1, 2, 0);
+    commit_config(setting);
+    if (!(reading_active && reading_batch == batch + 1 && read_pass == 2 && read_element == 0)) fail("bench: the commit did not land between passes 2 and 3");
+
+    // during pass 2
+    plan_batch(setting);
+    wait_checked(batch + 2, 1, 10);
+    commit_config(other);
+    plan_batch(other);
+    wait_idle();
+
+    // a commit that flips SIGN races the first beat of a batch, which then keeps one convention on all passes
+    turnaround = 6;
+    setting = make_config(3, 2, 3, 4, 1, 0);
+    outcome = '{0, 0, 0};
+    for (int delay = 0; delay < 24; delay++) begin
+      if (!(core_configured && !commit_in_flight && core_config == setting)) commit_config(setting);
+      other = setting;
+      other.sign = !setting.sign;
+      program_config(other);
+      tag = queue_transfer(ADDRESS_COMMIT, 1, 32'h1);
+      clocks(delay);
+      batch = started;
+      plan_batch(other, 1);
+      wait_transfer(tag);
+      wait_commit();
+      wait_idle();
+      case (batch_alive[slot_of(batch)])
+        2'b01: outcome[0]++;
+        2'b10: outcome[1]++;
+        default: outcome[2]++;
+      endcase
+      setting = other;
+    end
+    $display("batches racing a SIGN commit: %0d with the old sign, %0d with the new, %0d undecided", outcome[0], outcome[1], outcome[2]);
+    if (outcome[0] == 0 || outcome[1] == 0) fail("bench: the commit never lost or never won the race with the first beat");
+
+    // two short drops of llr_ready around the last RE of each batch, in every placement, with the next batch
+    // of the other sign following at once. The input is gapless, so the last RE comes 18 cycles after RE 30.
+    back_pressure = 1;
+    ready_pattern = 1;
+    settings.delete();
+    for (int index = 0; index < 57; index++) begin
+      settings.push_back(make_config(2, 1, 1, 40, 1, index % 2));
+    end
+    batch = started;
+    fork
+      run_sequence(settings);
+      for (int index = 0; index < 56; index++) begin
+        wait_started(batch + index + 1);
+        while (zero_cycle[slot_of(batch + index)][0][30] < 0) @(negedge clk);
+        ready_low.delete();
+        last = zero_cycle[slot_of(batch + index)][0][30] + 18 + index % 7 - 3;
+        for (int drop = 0; drop < 1 + (index / 7) % 2; drop++) ready_low.push_back(last + drop);
+        last = last + (index / 7) % 2 + 1 + (index / 14) % 4;
+        for (int drop = 0; drop < 2; drop++) ready_low.push_back(last + drop);
+      end
+    join
+    ready_pattern = 0;
+
+    // beats of both conventions held in the LLR port
+    back_pressure = 1;
+    llr_ready_percent = 50;
+    decoder_mode = DECODER_PER_ELEMENT;
+    turnaround = 20;
+    stalls = pipeline_stalls;
+    lengths = '{1, 2, 3, 5, 9};
+    settings.delete();
+    for (int index = 0; index < 40; index++) begin
+      setting = random_config(lengths);
+      setting.sign = index % 2;
+      settings.push_back(setting);
+    end
+    run_sequence(settings);
+    $display("sign changes with beats of both signs in the LLR port: %0d, pipeline stalls: %0d", sign_changes_held, pipeline_stalls - stalls);
+    if (sign_changes_held < 8 || pipeline_stalls - stalls < 100) fail("bench: too few sign changes under back-pressure");
+    $display("a-priori -128, -127 and 127 taken: %0d, %0d and %0d with SIGN = 0, %0d, %0d and %0d with SIGN = 1",
+             sign_corners[0][0], sign_corners[0][1], sign_corners[0][2], sign_corners[1][0], sign_corners[1][1], sign_corners[1][2]);
+    for (int sign = 0; sign < 2; sign++) begin
+      for (int choice = 0; choice < 3; choice++) begin
+        if (sign_corners[sign][choice] < 100) fail("bench: too few a-priori corner values");
+      end
+    end
   endtask
 
   task automatic test_unexpected_beats();
@@ -1994,22 +2280,28 @@
 
   // every state variable is set here, because gate-level runs start from random values.
   initial begin
+    string remaining;
+    string current;
+    int split;
     cycle = 0;
     fabric_cycle = 0;
     back_pressure = 0;
     llr_ready_percent = 100;
+    ready_pattern = 0;
     input_gap_percent = 0;
     apriori_gap_percent = 0;
     apriori_burst_limit = 0;
     decoder_mode = DECODER_AFTER_PASS;
     turnaround = 1;
     watchdog_cycles = 50000;
+    watchdog_base = 0;
     hold_over = 0;
     check_rates = 0;
     apriori_jitter = 0;
     quiet_percent = 0;
     edge_percent = 0;
     edge_count = 0;
+    corner_percent = 0;
     core_config = '0;
     core_configured = 0;
     core_alternative = '0;
@@ -2073,6 +2365,15 @@
       rate_elements[layers] = 0;
       rate_window[layers] = 0;
     end
+    for (int sign = 0; sign < 2; sign++) begin
+      sign_elements[sign] = 0;
+      sign_window[sign] = 0;
+      sign_latency[sign] = 0;
+      sign_figure_batch[sign] = -1;
+      sign_batch_cycles[sign] = 0;
+      for (int choice = 0; choice < 3; choice++) sign_corners[sign][choice] = 0;
+    end
+    sign_changes_held = 0;
     source_element = 0;
     source_beat = 0;
     source_generated = 0;
@@ -2102,20 +2403,31 @@
     random_bus = 64'hD6E8_FEB8_6659_FD93 ^ 64'(seed);
     random_test = 64'hA076_1D64_78BD_642F ^ 64'(seed);
     start_up();
-    case (test_name)
-      "workload": test_workload();
-      "config_sweep": test_config_sweep();
-      "llr_backpressure": test_backpressure(DECODER_PER_ELEMENT);
-      "apriori_early": test_backpressure(DECODER_EAGER);
-      "apriori_ahead": test_apriori_ahead();
-      "registers": test_registers();
-      "core_reset": test_core_reset();
-      "fabric_reset": test_fabric_reset();
-      "reset_access": test_reset_access();
-      "unexpected_beats": test_unexpected_beats();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    wait_idle();
+
+    // tests named in one run follow each other, each with its own watchdog
+    remaining = test_name;
+    while (remaining.len() > 0) begin
+      split = 0;
+      while (split < remaining.len() && remaining.getc(split) != ",") split++;
+      current = remaining.substr(0, split - 1);
+      remaining = remaining.substr(split + 1, remaining.len() - 1);
+      watchdog_base = cycle;
+      case (current)
+        "workload": test_workload();
+        "config_sweep": test_config_sweep();
+        "llr_backpressure": test_backpressure(DECODER_PER_ELEMENT);
+        "apriori_early": test_backpressure(DECODER_EAGER);
+        "apriori_ahead": test_apriori_ahead();
+        "registers": test_registers();
+        "core_reset": test_core_reset();
+        "fabric_reset": test_fabric_reset();
+        "reset_access": test_reset_access();
+        "unexpected_beats": test_unexpected_beats();
+        "sign_changes": test_sign_changes();
+        default: fail($sformatf("unknown test %s", current));
+      endcase
+      wait_idle();
+    end
     if (checked_beats == 0) fail("no LLR beat was checked");
     if (1000 * total_elements > 500 * total_window) fail("more than 500 REs per 1000 cycles at the east port");
     $display("checked %0d LLR beats in %0d batches over %0d cycles", checked_beats, started, cycle);
diff -ruN a/tb/mdet_tb_pkg.sv b/tb/mdet_tb_pkg.sv
--- a/tb/mdet_tb_pkg.sv	2026-12-23 15:36:53.465168966 +0000
+++ b/tb/mdet_tb_pkg.sv	2026-12-23 15:41:02.499237524 +0000
@@ -8,6 +8,7 @@
     logic [1:0] modulation;
     logic [1:0] passes;
     logic [8:0] length;
+    logic       sign;
   } config_t;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
@@ -15,19 +16,24 @@
   localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
   localparam logic [11:0] ADDRESS_COMMIT = 12'h00C;
   localparam logic [11:0] ADDRESS_STATUS = 12'h010;
+  localparam logic [11:0] ADDRESS_REVISION = 12'h014;
 
   localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
   localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
-  localparam logic [31:0] CONFIG_MASK = 32'h00FF_0333;
+  localparam logic [31:0] CONFIG_MASK = 32'h00FF_1333;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam int CONFIG_SIGN = 12;
 
   localparam int STATUS_PENDING = 0;
   localparam int STATUS_CONFIGURED = 1;
   localparam int STATUS_BUSY = 2;
   localparam int STATUS_CORE_RESET = 3;
 
-  function automatic config_t make_config(input int layers, input int modulation, input int passes, input int length, input bit enable = 1);
+  function automatic config_t make_config(input int layers, input int modulation, input int passes, input int length, input bit enable = 1,
+                                         input bit sign = 0);
     config_t value;
     value.enable = enable;
+    value.sign = sign;
     value.layers = 3'(layers);
     value.modulation = 2'(modulation);
     value.passes = 2'(passes);
@@ -41,12 +47,13 @@
     word[1:0] = 2'(value.layers - 1);
     word[5:4] = value.modulation;
     word[9:8] = value.passes;
+    word[CONFIG_SIGN] = value.sign;
     word[23:16] = 8'(value.length - 1);
     return word;
   endfunction
 
   function automatic config_t decode_config(input logic [31:0] control, input logic [31:0] word);
-    return make_config(int'(word[1:0]) + 1, int'(word[5:4]), int'(word[9:8]), int'(word[23:16]) + 1, control[0]);
+    return make_config(int'(word[1:0]) + 1, int'(word[5:4]), int'(word[9:8]), int'(word[23:16]) + 1, control[0], word[CONFIG_SIGN]);
   endfunction
 
   function automatic string describe(input config_t value);
@@ -56,6 +63,7 @@
     else if (value.modulation == 1) order = "16-QAM";
     else order = "64-QAM";
     text = $sformatf("%0d layers, %s, %0d passes, length %0d", value.layers, order, value.passes, value.length);
+    if (value.sign) text = {text, ", SIGN 1"};
     if (!value.enable) text = {text, ", disabled"};
     return text;
   endfunction
