diff -ruN a/tb/mdet_tb.sv b/tb/mdet_tb.sv
--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -190,6 +190,7 @@
   bit core_held;
   int fabric_reset_count;
   bit fabric_window;
+  bit fabric_cleared;
 
   // scoreboard
   config_t batch_config [RING][2];
@@ -292,6 +293,9 @@
   realtime completion_times [$];
   bit input_hold;
   bit late_power_up;
+  bit core_first_power_up;
+  bit hclk_late_power_up;
+  bit hclk_stopped;
 
   // sources
   plan_t plans [$];
@@ -346,11 +350,20 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // odd offset so that the two clocks never share an edge
+  // odd offset so that the two clocks never share an edge. While hclk_stopped
+  // is set hclk stays low, and fabric_cycle still counts the edges it skips, so
+  // that fabric_edge_time holds once it runs again.
   initial begin
+    bit rising;
     hclk = 1'b0;
+    rising = 1'b0;
     #(HCLK_FIRST - HCLK_PERIOD / 2.0);
-    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
+    forever begin
+      #(HCLK_PERIOD / 2.0);
+      rising = !rising;
+      if (rising && hclk_stopped) fabric_cycle++;
+      else hclk = rising;
+    end
   end
 
   // hclk edges by fabric_cycle
@@ -1336,9 +1349,13 @@
       fabric_reset_count = 0;
       if (fabric_since_release < 1000) fabric_since_release++;
     end
-    fabric_window = !hresetn && fabric_reset_count <= FABRIC_RESET_CYCLES;
+    // with +power_up=core_first the fabric runs from its power-up state until hresetn falls
+    fabric_window = !fabric_cleared || (!hresetn && fabric_reset_count <= FABRIC_RESET_CYCLES);
     if (hresetn || armed || master_lag == 0 || fabric_reset_count < master_lag) bus_cycle();
-    if (!hresetn && fabric_reset_count == FABRIC_RESET_CYCLES) clear_registers();
+    if (!hresetn && fabric_reset_count == FABRIC_RESET_CYCLES) begin
+      clear_registers();
+      fabric_cleared = 1;
+    end
   endtask
 
   task automatic bus_cycle();
@@ -1553,11 +1570,12 @@
 
   // both resets fall after time 0, so that every simulator sees the edge that clears the synchronizers at once
   task automatic start_up();
+    logic [31:0] value;
     rst_n = 1'b1;
     hresetn = 1'b1;
     #0.1;
     rst_n = late_power_up;
-    hresetn = 1'b0;
+    hresetn = core_first_power_up;
     in_valid = late_power_up;
     in_data = '0;
     apr_valid = late_power_up;
@@ -1577,6 +1595,10 @@
 
     // With +power_up=late, rst_n falls just before hresetn rises and both resets have their minimum
     // length. The streams offer beats until then, so that the core's random state may end a batch late.
+    // With +power_up=core_first, hresetn falls 1.3 ns after rst_n, just after the first hclk edge, so that
+    // the register file clears the commit request only after the core has left reset. With
+    // +power_up=hclk_late, hclk starts 5.3 ns after clk. Both resets have their minimum length in either,
+    // rst_n is released first, and the core must not copy a request that power-up left at 1.
     fork
       begin
         if (late_power_up) begin
@@ -1586,6 +1608,8 @@
           in_valid = 1'b0;
           apr_valid = 1'b0;
           repeat (CORE_RESET_CYCLES) @(posedge clk);
+        end else if (core_first_power_up || hclk_late_power_up) begin
+          repeat (CORE_RESET_CYCLES) @(posedge clk);
         end else begin
           repeat (CORE_RESET_CYCLES + 2) @(posedge clk);
         end
@@ -1593,12 +1617,22 @@
         rst_n = 1'b1;
       end
       begin
-        repeat (late_power_up ? FABRIC_RESET_CYCLES : FABRIC_RESET_CYCLES + 1) @(posedge hclk);
+        if (core_first_power_up) begin
+          @(posedge hclk);
+          #0.1;
+          hresetn = 1'b0;
+        end
+        if (hclk_late_power_up) begin
+          #(HCLK_FIRST + HCLK_PERIOD);
+          hclk_stopped = 0;
+        end
+        repeat ((late_power_up || core_first_power_up || hclk_late_power_up) ? FABRIC_RESET_CYCLES : FABRIC_RESET_CYCLES + 1) @(posedge hclk);
         #0.9;
         hresetn = 1'b1;
       end
     join
     fabric_clocks(4);
+    if (core_first_power_up || hclk_late_power_up) read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
   endtask
 
   function automatic config_t random_config(input int lengths [$]);
@@ -2871,6 +2905,118 @@
     settle_done();
   endtask
 
+  // Both resets at their minimum length, rst_n falling first, with a commit request at 1 and ENABLE set
+  // in the commit register. That state is reached through the ports: the commit is written while rst_n
+  // is low, and rst_n is then high for one clk edge only, which the core's reset synchronizer never
+  // passes. The fabric reset must drop the request before the core can copy it.
+  task automatic test_reset_order();
+    config_t setting;
+    real offset;
+    plain_streams();
+    decoder_mode = DECODER_AFTER_PASS;
+    turnaround = 6;
+    watchdog_cycles = 30000;
+
+    // hresetn 0.3 to 2.3 ns after rst_n
+    for (int step = 0; step <= 10; step++) begin
+      setting = make_config(step % 4 + 1, step % 3, 1 + step % 2, 4);
+      offset = 0.3 + 0.2 * step;
+      commit_in_core_reset(setting);
+      @(posedge hclk);
+      reassert_core_reset();
+      fork
+        begin
+          repeat (CORE_RESET_CYCLES) @(posedge clk);
+          #0.2;
+          rst_n = 1'b1;
+        end
+        begin
+          #(offset);
+          hresetn = 1'b0;
+          drop_commit();
+          repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+          #0.5;
+          hresetn = 1'b1;
+        end
+      join
+      check_unconfigured();
+      run_after_reset(setting);
+    end
+
+    // hclk starts 3 to 6 ns after both resets fall
+    for (int step = 0; step < 3; step++) begin
+      setting = make_config(4 - step, step, 2, 4);
+      commit_in_core_reset(setting);
+      hclk_stopped = 1;
+      wait (!hclk);
+      reassert_core_reset();
+      hresetn = 1'b0;
+      drop_commit();
+      fork
+        begin
+          repeat (CORE_RESET_CYCLES) @(posedge clk);
+          #0.2;
+          rst_n = 1'b1;
+        end
+        begin
+          #(3.0 + 0.5 * step);
+          hclk_stopped = 0;
+          repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
+          #0.5;
+          hresetn = 1'b1;
+        end
+      join
+      check_unconfigured();
+      run_after_reset(setting);
+    end
+  endtask
+
+  task automatic commit_in_core_reset(input config_t setting);
+    logic [31:0] value;
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b0;
+    clocks(CORE_RESET_CYCLES + 1);
+    program_config(setting);
+    write_register(ADDRESS_COMMIT, 32'h1);
+    read_register(ADDRESS_STATUS, value, 32'hF, 32'h9);
+  endtask
+
+  // rst_n is high at one clk edge and falls 0.2 ns after the next
+  task automatic reassert_core_reset();
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b0;
+  endtask
+
+  // a fabric reset that falls while the core is in reset takes the commit with it
+  function automatic void drop_commit();
+    commit_in_flight = 0;
+    core_uncertain = 0;
+    core_ambiguous = 0;
+    core_configured = 0;
+  endfunction
+
+  // in_ready is checked in every cycle by check_rules
+  task automatic check_unconfigured();
+    logic [31:0] value;
+    fabric_clocks(8);
+    clocks(40);
+    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+    clocks(20);
+    read_register(ADDRESS_STATUS, value, 32'hF, 32'h0);
+  endtask
+
+  task automatic run_after_reset(input config_t setting);
+    commit_config(setting);
+    plan_batch(setting);
+    wait_idle();
+    settle_done();
+  endtask
+
   // every state variable is set here, because gate-level runs start from random values.
   initial begin
     string remaining;
@@ -2917,6 +3063,7 @@
     fabric_reset_count = 0;
     fabric_since_release = 0;
     fabric_window = 1;
+    fabric_cleared = 0;
     started = 0;
     input_open = 0;
     input_batch = 0;
@@ -2999,7 +3146,14 @@
     record_samples = 0;
     input_hold = 0;
     late_power_up = 0;
-    if ($value$plusargs("power_up=%s", current) && current == "late") late_power_up = 1;
+    core_first_power_up = 0;
+    hclk_late_power_up = 0;
+    if ($value$plusargs("power_up=%s", current)) begin
+      late_power_up = current == "late";
+      core_first_power_up = current == "core_first";
+      hclk_late_power_up = current == "hclk_late";
+    end
+    hclk_stopped = hclk_late_power_up;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_input = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
@@ -3041,6 +3195,7 @@
         "done_fabric_reset": test_done_fabric_reset();
         "done_reset_access": test_done_reset_access();
         "done_enable": test_done_enable();
+        "reset_order": test_reset_order();
         default: fail($sformatf("unknown test %s", current));
       endcase
       wait_idle();
