module mdet_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam int PATTERN_CYCLES = 512;
  localparam int HISTORY = 2048;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic in_valid;
  logic in_ready;
  logic [191:0] in_data;
  logic llr_valid;
  logic llr_ready;
  logic [95:0] llr_data;
  logic llr_last;
  logic apr_valid;
  logic apr_ready;
  logic [95:0] apr_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  mdet dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .apr_valid (apr_valid),
    .apr_ready (apr_ready),
    .apr_data  (apr_data),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns;
  int chain_length [CHAINS];
  int longest;
  int total_cycles;
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][HISTORY];
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int passed;
  int failed;
  int cycle;

  // both clocks from the tester, in phase
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  function automatic logic next_bit(inout logic [31:0] state);
    logic feedback;
    feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
    state = {state[30:0], feedback};
    return feedback;
  endfunction

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    llr_ready = 1'b1;
    apr_valid = 1'b0;
    apr_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), chain_length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] > longest) longest = chain_length[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end
    total_cycles = longest + PATTERN_CYCLES;
    if (total_cycles >= HISTORY) begin
      $display("SCAN FAIL: chains longer than the bench holds");
      $finish;
    end

    // shift and compare
    // the kit's scan flip-flops shift from their inverting output, so a chain of odd length delivers the complement
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (history[chain][cycle - chain_length[chain]] ^ chain_length[chain][0])) begin
            errors[chain]++;
          end
        end
        history[chain][cycle] = next_bit(lfsr[chain]);
        scan_in[chain] = history[chain][cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0 && checked[chain] >= PATTERN_CYCLES) begin
        passed++;
      end else begin
        failed++;
        $display("chain %0d (%0d flip-flops): %0d of %0d bits wrong, %0d unknown", chain, chain_length[chain], errors[chain], checked[chain], unknown[chain]);
      end
    end
    $display("scan shift: %0d bits through each chain, longest chain %0d", PATTERN_CYCLES, longest);
    $display("SCAN %s: %0d passed, %0d failed", (failed == 0) ? "PASS" : "FAIL", passed, failed);
    if (failed != 0) $error("scan shift failed");
    $finish;
  end

endmodule
