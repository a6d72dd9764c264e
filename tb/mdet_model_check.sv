module mdet_model_check;

  import mdet_model_pkg::*;

  int failures;

  task automatic expect_value(input string name, input longint got, input longint expected);
    if (got !== expected) begin
      $display("model check %s: got %0d, expected %0d", name, got, expected);
      failures++;
    end
  endtask

  function automatic logic [63:0] gain_row(input int gain_i [4], input int gain_q [4]);
    logic [63:0] row;
    for (int j = 0; j < 4; j++) begin
      row[16 * j +: 8] = 8'(gain_i[j]);
      row[16 * j + 8 +: 8] = 8'(gain_q[j]);
    end
    return row;
  endfunction

  function automatic logic [191:0] second_beat(input logic [63:0] row, input int noise [4], input int symbol_i [4], input int symbol_q [4]);
    logic [191:0] beat;
    beat[63:0] = row;
    for (int k = 0; k < 4; k++) begin
      beat[64 + 8 * k +: 8] = 8'(noise[k]);
      beat[96 + 24 * k +: 12] = 12'(symbol_i[k]);
      beat[96 + 24 * k + 12 +: 12] = 12'(symbol_q[k]);
    end
    return beat;
  endfunction

  task automatic expect_row(input string name, input logic [191:0] row, input int expected [24]);
    llr_row_t positions;
    positions = unpack_row(row);
    for (int p = 0; p < 24; p++) begin
      expect_value($sformatf("%s position %0d", name, p), positions[p], expected[p]);
    end
  endtask

  // one layer with a diagonal gain only
  task automatic single_layer(
    input string name,
    input int modulation,
    input int gain_i,
    input int gain_q,
    input int symbol_i,
    input int symbol_q,
    input int noise,
    input int expected [24]
  );
    int row_i [4] = '{gain_i, 0, 0, 0};
    int row_q [4] = '{gain_q, 0, 0, 0};
    int zero [4] = '{0, 0, 0, 0};
    int noise_set [4] = '{noise, 0, 0, 0};
    int symbols_i [4] = '{symbol_i, 0, 0, 0};
    int symbols_q [4] = '{symbol_q, 0, 0, 0};
    logic [191:0] beat_first;
    logic [191:0] beat_second;
    beat_first = {128'b0, gain_row(row_i, row_q)};
    beat_second = second_beat(gain_row(zero, zero), noise_set, symbols_i, symbols_q);
    expect_row(name, detect(beat_first, beat_second, '0, 1, modulation, 1), expected);
  endtask

  task automatic soft_bits;
    int table_values [20] = '{0, 4, 8, 11, 15, 18, 20, 23, 24, 26, 27, 28, 29, 30, 30, 31, 31, 31, 31, 31};
    for (int magnitude = 0; magnitude < 20; magnitude++) begin
      expect_value($sformatf("soft bit %0d", magnitude), soft_bit(magnitude), table_values[magnitude]);
      expect_value($sformatf("soft bit -%0d", magnitude), soft_bit(-magnitude), -table_values[magnitude]);
    end
    expect_value("soft bit 20", soft_bit(20), 32);
    expect_value("soft bit 127", soft_bit(127), 32);
    expect_value("soft bit -128", soft_bit(-128), -32);
  endtask

  task automatic soft_symbols;
    int mean_i;
    int mean_q;
    int variance;
    int apriori [6];
    apriori = '{10, 0, -3, 0, 0, 0};
    soft_symbol(1, apriori, mean_i, mean_q, variance);
    expect_value("16-QAM mean I", mean_i, 8);
    expect_value("16-QAM mean Q", mean_q, 0);
    expect_value("16-QAM variance", variance, 30);
    apriori = '{-10, 0, -3, 0, 0, 0};
    soft_symbol(1, apriori, mean_i, mean_q, variance);
    expect_value("16-QAM floor of negative mean", mean_i, -8);
    apriori = '{20, -20, -20, 3, 5, -128};
    soft_symbol(2, apriori, mean_i, mean_q, variance);
    expect_value("64-QAM mean I", mean_i, 22);
    expect_value("64-QAM mean Q", mean_q, -12);
    expect_value("64-QAM variance", variance, 31);
    apriori = '{0, 0, 0, 0, 0, 0};
    soft_symbol(0, apriori, mean_i, mean_q, variance);
    expect_value("QPSK pass-1 variance", variance, 8);
    soft_symbol(1, apriori, mean_i, mean_q, variance);
    expect_value("16-QAM pass-1 variance", variance, 40);
    soft_symbol(2, apriori, mean_i, mean_q, variance);
    expect_value("64-QAM pass-1 variance", variance, 168);
    apriori = '{127, 127, -128, -128, -128, -128};
    soft_symbol(2, apriori, mean_i, mean_q, variance);
    expect_value("64-QAM corner mean", mean_i, 28);
    expect_value("64-QAM corner variance", variance, 0);
  endtask

  // three interferers at the outer corner drive z past 13 bits
  task automatic cancellation_saturation;
    element_t element;
    int mean_i [4];
    int mean_q [4];
    int variance [4];
    int apriori [6];
    int extrinsic [6];
    lane_trace_t trace;
    apriori = '{127, 127, -128, -128, -128, -128};
    for (int k = 0; k < 4; k++) begin
      soft_symbol(2, apriori, mean_i[k], mean_q[k], variance[k]);
      element.noise[k] = 3;
      for (int j = 0; j < 4; j++) begin
        element.gain_i[k][j] = (k == 0) ? -128 : 127;
        element.gain_q[k][j] = (k == 0) ? 127 : -128;
      end
    end
    element.symbol_i[0] = 2047;
    element.symbol_q[0] = -2048;
    element.symbol_i[1] = -2048;
    element.symbol_q[1] = 0;
    detect_layer(element, 0, 2, mean_i, mean_q, variance, apriori, extrinsic, trace);
    expect_value("cancel I of layer 0", trace.cancel_i, -21420);
    expect_value("z I positive saturation", trace.z_i, 4095);
    expect_value("z Q of layer 0", trace.z_q, -2027);
    expect_value("residual variance floor with v = 0", trace.variance, 192);
    detect_layer(element, 1, 2, mean_i, mean_q, variance, apriori, extrinsic, trace);
    expect_value("z I negative saturation", trace.z_i, -4096);
  endtask

  task automatic noise_floor;
    element_t element;
    int mean_i [4] = '{0, 0, 0, 0};
    int mean_q [4] = '{0, 0, 0, 0};
    int variance [4] = '{8, 8, 0, 0};
    int apriori [6] = '{0, 0, 0, 0, 0, 0};
    int extrinsic [6];
    lane_trace_t trace;
    for (int k = 0; k < 4; k++) begin
      element.noise[k] = 0;
      element.symbol_i[k] = 0;
      element.symbol_q[k] = 0;
      for (int j = 0; j < 4; j++) begin
        element.gain_i[k][j] = 0;
        element.gain_q[k][j] = 0;
      end
    end
    element.gain_i[0][1] = 2;
    element.gain_q[0][1] = 1;
    detect_layer(element, 0, 0, mean_i, mean_q, variance, apriori, extrinsic, trace);
    expect_value("residual variance below floor", trace.variance, 64);
    expect_value("floor exponent", trace.exponent, 6);
    expect_value("floor reciprocal", trace.reciprocal, 512);
  endtask

  // positions i NL + k, unused ones zero
  task automatic position_order;
    logic [191:0] beat_first;
    logic [191:0] beat_second;
    logic [191:0] apriori_row;
    logic [191:0] full;
    logic [191:0] trimmed;
    llr_row_t positions;
    beat_first = {6{32'h5a3c_96e1}};
    beat_second = {6{32'h1f2e_3d4c}};
    apriori_row = {24{8'h80}};
    full = detect(beat_first, beat_second, apriori_row, 3, 1, 0);
    positions = unpack_row(full);
    for (int p = 12; p < 24; p++) begin
      expect_value($sformatf("unused position %0d", p), positions[p], 0);
    end
    apriori_row[191:96] = {12{8'h33}};
    trimmed = detect(beat_first, beat_second, apriori_row, 3, 1, 0);
    expect_value("a-priori beyond NL Qm ignored", trimmed == full, 1);
    apriori_row = {24{8'h81}};
    trimmed = detect(beat_first, beat_second, apriori_row, 3, 1, 0);
    expect_value("a-priori -128 taken as -127", trimmed == full, 1);
  endtask

  initial begin
    int expected [24];
    failures = 0;

    expected = '{25, -13, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    single_layer("QPSK X = 4r", 0, 64, 0, 100, -50, 255, expected);
    expected = '{127, -127, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    single_layer("QPSK saturation", 0, 64, 0, 100, -50, 16, expected);
    expected = '{127, -64, -16, 16, 16, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    single_layer("64-QAM single layer", 2, 8, 0, 40, -24, 4, expected);
    expected = '{80, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    single_layer("zero noise", 0, 16, 0, 5, 0, 0, expected);
    expected = '{2, -2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    single_layer("LLR rounding at half", 0, 1, 0, 5, -7, 3, expected);

    soft_bits();
    soft_symbols();
    cancellation_saturation();
    noise_floor();
    position_order();

    $write("T: [");
    for (int magnitude = 0; magnitude < 128; magnitude++) begin
      $write("%0d%s", soft_bit(magnitude), (magnitude < 127) ? ", " : "]\n");
    end
    $write("R: [");
    for (int f = 0; f < 64; f++) begin
      $write("%0d%s", RECIPROCAL[f], (f < 63) ? ", " : "]\n");
    end

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL %0d", failures);
      $error("model check failed");
    end
    $finish;
  end

endmodule
