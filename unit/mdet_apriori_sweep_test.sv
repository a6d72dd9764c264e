module mdet_apriori_sweep_test;

  timeunit 1ns;
  timeprecision 1ps;

  import mdet_model_pkg::*;

  localparam int BATCHES = 6;
  localparam int LENGTH = 256;
  localparam int LAYERS = 4;
  localparam int MODULATION = 2;
  localparam int ROWS = BATCHES * 2 * LENGTH;
  localparam int CYCLE_LIMIT = 20000;
  localparam int REPORT_LIMIT = 8;

  // CONFIG: four layers, 64-QAM, two passes, 256 REs, SIGN clear
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(LENGTH - 1), 4'd0, 4'd2, 2'd0, 2'(MODULATION), 2'd0, 2'(LAYERS - 1)};

  // Each layer has one own gain (GI, GQ = 0), no cross gains and no noise,
  // so s4 is 64, gs is 4 GI^2 and rs is 4 GI y. The gain and symbol of each
  // bit of a dimension (sign, middle, low) make the extrinsic LLR of another
  // bit of that dimension take a different value for every a-priori LLR of
  // this bit from -127 to -96, so a wrong value near -128 reaches the port.
  localparam int GAIN [3] = '{3, 4, 7};
  localparam int SYMBOL [3] = '{9, -7, -34};

  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         in_valid;
  logic         in_ready;
  logic [191:0] in_data;
  logic         llr_valid;
  logic         llr_ready;
  logic [95:0]  llr_data;
  logic         llr_last;
  logic         apr_valid;
  logic         apr_ready;
  logic [95:0]  apr_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [31:0]  scan_out;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (32'd0),
    .scan_out  (scan_out)
  );

  assign hready = hreadyout;
  assign llr_ready = 1'b1;

  // clocks with edges that never meet
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.25;
    forever #1.0 hclk = ~hclk;
  end

  // stimulus
  function automatic int swept_bit(input int batch, input int layer);
    return (batch + layer) % 6;
  endfunction

  function automatic int apriori_value(input int element);
    return element < 128 ? element : element - 256;
  endfunction

  function automatic void make_element(input int batch, output logic [191:0] beat_first, output logic [191:0] beat_second);
    logic [63:0] row;
    int dimension_bit;
    beat_first = '0;
    beat_second = '0;
    for (int k = 0; k < LAYERS; k++) begin
      dimension_bit = swept_bit(batch, k) / 2;
      row = '0;
      row[16 * k +: 8] = 8'(GAIN[dimension_bit]);
      if (k < 3) begin
        beat_first[64 * k +: 64] = row;
      end else begin
        beat_second[63:0] = row;
      end
      beat_second[96 + 24 * k +: 12] = 12'(SYMBOL[dimension_bit]);
      beat_second[96 + 24 * k + 12 +: 12] = 12'(SYMBOL[dimension_bit]);
    end
  endfunction

  function automatic logic [191:0] make_apriori(input int batch, input int element);
    logic [191:0] row;
    row = '0;
    for (int k = 0; k < LAYERS; k++) begin
      row[8 * (swept_bit(batch, k) * LAYERS + k) +: 8] = 8'(apriori_value(element));
    end
    return row;
  endfunction

  // ahb-lite master
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= 3'b010;
    do @(posedge hclk); while (!hready);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? data : 32'd0;
    do @(posedge hclk); while (!hready);
    read_data = hrdata;
    if (hresp) begin
      fail($sformatf("%s of 0x%03h got an ERROR response", write ? "write" : "read", address));
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_transfer(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'd0, data);
  endtask

  // result
  int cycle;
  int rows_checked;
  int rows_wrong;
  bit streaming;

  function automatic void fail(input string reason);
    $display("UNIT FAIL apriori_sweep: %s (cycle %0d)", reason, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("%0d of %0d LLR rows arrived in %0d cycles", rows_checked, ROWS, CYCLE_LIMIT));
    end
  end

  // input stream, all batches back to back
  int input_beats;

  always @(posedge clk) begin
    logic [191:0] beat_first;
    logic [191:0] beat_second;
    int next;
    next = input_beats + ((in_valid && in_ready) ? 1 : 0);
    input_beats <= next;
    if (streaming && next < BATCHES * LENGTH * 2) begin
      make_element(next / (2 * LENGTH), beat_first, beat_second);
      in_valid <= 1'b1;
      in_data <= (next % 2 == 0) ? beat_first : beat_second;
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
    end
  end

  // a-priori rows of pass 2, in batch and RE order
  int apriori_beats;

  always @(posedge clk) begin
    logic [191:0] row;
    int next;
    next = apriori_beats + ((apr_valid && apr_ready) ? 1 : 0);
    apriori_beats <= next;
    if (streaming && next < BATCHES * LENGTH * 2) begin
      row = make_apriori(next / (2 * LENGTH), (next / 2) % LENGTH);
      apr_valid <= 1'b1;
      apr_data <= row[96 * (next % 2) +: 96];
    end else begin
      apr_valid <= 1'b0;
      apr_data <= '0;
    end
  end

  // llr rows against the model
  logic [95:0] llr_first;
  bit          llr_second;

  function automatic void check_row(input logic [191:0] row, input bit last);
    int batch;
    int pass;
    int element;
    logic [191:0] beat_first;
    logic [191:0] beat_second;
    logic [191:0] apriori;
    logic [191:0] expected;
    batch = rows_checked / (2 * LENGTH);
    pass = 1 + (rows_checked / LENGTH) % 2;
    element = rows_checked % LENGTH;
    make_element(batch, beat_first, beat_second);
    apriori = make_apriori(batch, element);
    expected = detect(beat_first, beat_second, apriori, LAYERS, MODULATION, pass == 1);
    if (last != (element == LENGTH - 1)) begin
      fail($sformatf("llr_last is %b on RE %0d of pass %0d of batch %0d", last, element, pass, batch));
    end
    if (row !== expected) begin
      rows_wrong++;
      for (int p = 0; p < 24 && rows_wrong <= REPORT_LIMIT; p++) begin
        if (row[8 * p +: 8] !== expected[8 * p +: 8]) begin
          $display("batch %0d pass %0d RE %0d position %0d (layer %0d bit %0d): LLR %0d, expected %0d, a-priori row %h",
                   batch, pass, element, p, p % LAYERS, p / LAYERS, $signed(row[8 * p +: 8]), $signed(expected[8 * p +: 8]), apriori);
        end
      end
    end
    rows_checked++;
  endfunction

  always @(posedge clk) begin
    if (llr_valid && llr_ready) begin
      if ($isunknown(llr_data) || $isunknown(llr_last)) begin
        fail("an LLR beat holds unknown bits");
      end
      if (!llr_second) begin
        if (llr_last) fail("llr_last is high on a first beat");
        llr_first <= llr_data;
        llr_second <= 1'b1;
      end else begin
        check_row({llr_data, llr_first}, llr_last);
        llr_second <= 1'b0;
      end
    end
  end

  // reset, configuration and the run
  initial begin
    logic [31:0] status;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    in_valid = 1'b0;
    in_data = '0;
    apr_valid = 1'b0;
    apr_data = '0;
    cycle = 0;
    input_beats = 0;
    apriori_beats = 0;
    llr_second = 1'b0;
    rows_checked = 0;
    rows_wrong = 0;
    streaming = 0;
    repeat (10) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    bus_write(12'h008, CONFIG_VALUE);
    bus_write(12'h004, 32'd1);
    bus_write(12'h00C, 32'd1);
    do bus_read(12'h010, status); while (status[0] || !status[1]);
    streaming = 1;

    wait (rows_checked == ROWS);
    repeat (4) @(posedge clk);
    if (llr_valid) fail("LLR beats after the last expected row");
    if (rows_wrong != 0) begin
      fail($sformatf("%0d of %0d LLR rows differ from the model", rows_wrong, ROWS));
    end
    $display("UNIT PASS apriori_sweep: %0d LLR rows of %0d batches match the model, every a-priori value at every position of every layer", ROWS, BATCHES);
    $finish;
  end

endmodule
