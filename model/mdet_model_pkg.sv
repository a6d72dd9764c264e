package mdet_model_pkg;

  localparam int SOFT_BIT [20] = '{
    0, 4, 8, 11, 15, 18, 20, 23, 24, 26,
    27, 28, 29, 30, 30, 31, 31, 31, 31, 31
  };

  localparam int RECIPROCAL [64] = '{
    512, 504, 496, 489, 482, 475, 468, 462, 455, 449, 443, 437, 431, 426, 420, 415,
    410, 405, 400, 395, 390, 386, 381, 377, 372, 368, 364, 360, 356, 352, 349, 345,
    341, 338, 334, 331, 328, 324, 321, 318, 315, 312, 309, 306, 303, 301, 298, 295,
    293, 290, 287, 285, 282, 280, 278, 275, 273, 271, 269, 266, 264, 262, 260, 258
  };

  typedef int llr_row_t [24];

  typedef struct {
    int gain_i [4][4];
    int gain_q [4][4];
    int noise [4];
    int symbol_i [4];
    int symbol_q [4];
  } element_t;

  typedef struct {
    int cancel_i;
    int cancel_q;
    int z_i;
    int z_q;
    longint variance;
    int exponent;
    int reciprocal;
    longint scaled_gain;
    longint scaled_i;
    longint scaled_q;
  } lane_trace_t;

  function automatic int bits_per_symbol(input int modulation);
    return 2 * (modulation + 1);
  endfunction

  function automatic int signed_field(input logic [191:0] word, input int low, input int width);
    int value;
    value = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      value = value | (int'(word[low + bit_index]) << bit_index);
    end
    if (word[low + width - 1]) begin
      value = value - (1 << width);
    end
    return value;
  endfunction

  function automatic int unsigned_field(input logic [191:0] word, input int low, input int width);
    int value;
    value = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      value = value | (int'(word[low + bit_index]) << bit_index);
    end
    return value;
  endfunction

  function automatic int clamp(input longint value, input int low, input int high);
    if (value < low) return low;
    if (value > high) return high;
    return int'(value);
  endfunction

  // input beats to gains, noise and symbols
  function automatic element_t unpack_element(input logic [191:0] beat_first, input logic [191:0] beat_second);
    element_t element;
    logic [63:0] row;
    for (int k = 0; k < 4; k++) begin
      if (k < 3) begin
        row = beat_first[64 * k +: 64];
      end else begin
        row = beat_second[63:0];
      end
      for (int j = 0; j < 4; j++) begin
        element.gain_i[k][j] = signed_field({128'b0, row}, 16 * j, 8);
        element.gain_q[k][j] = signed_field({128'b0, row}, 16 * j + 8, 8);
      end
      element.noise[k] = unsigned_field(beat_second, 64 + 8 * k, 8);
      element.symbol_i[k] = signed_field(beat_second, 96 + 24 * k, 12);
      element.symbol_q[k] = signed_field(beat_second, 96 + 24 * k + 12, 12);
    end
    return element;
  endfunction

  // stream row to and from 24 positions
  function automatic llr_row_t unpack_row(input logic [191:0] row);
    llr_row_t positions;
    for (int p = 0; p < 24; p++) begin
      positions[p] = signed_field(row, 8 * p, 8);
    end
    return positions;
  endfunction

  function automatic logic [191:0] pack_row(input llr_row_t positions);
    logic [191:0] row;
    for (int p = 0; p < 24; p++) begin
      row[8 * p +: 8] = 8'(positions[p]);
    end
    return row;
  endfunction

  function automatic int soft_bit(input int llr);
    int magnitude;
    int table_value;
    magnitude = (llr < 0) ? -llr : llr;
    if (magnitude > 127) magnitude = 127;
    table_value = (magnitude < 20) ? SOFT_BIT[magnitude] : 32;
    return (llr < 0) ? -table_value : table_value;
  endfunction

  // mean and variance of one pulse-amplitude dimension
  function automatic void soft_dimension(
    input int modulation,
    input int sign_bit,
    input int middle_bit,
    input int low_bit,
    output int mean,
    output int spread
  );
    int weight;
    int energy;
    int difference;
    case (modulation)
      0: begin
        weight = 1024;
        energy = 1024;
      end
      1: begin
        weight = 2048 - 32 * middle_bit;
        energy = 5120 - 128 * middle_bit;
      end
      default: begin
        weight = 4096 - middle_bit * (64 - low_bit);
        energy = 21504 - 512 * middle_bit + 8 * middle_bit * low_bit - 128 * low_bit;
      end
    endcase
    mean = (sign_bit * weight + 4096) >>> 13;
    difference = energy - 64 * mean * mean;
    spread = (difference < 0) ? 0 : difference;
  endfunction

  // soft symbol of one layer from its a-priori LLRs
  function automatic void soft_symbol(
    input int modulation,
    input int apriori [6],
    output int mean_i,
    output int mean_q,
    output int variance
  );
    int soft_values [6];
    int spread_i;
    int spread_q;
    int total;
    for (int i = 0; i < 6; i++) begin
      soft_values[i] = (i < bits_per_symbol(modulation)) ? soft_bit(apriori[i]) : 0;
    end
    soft_dimension(modulation, soft_values[0], soft_values[2], soft_values[4], mean_i, spread_i);
    soft_dimension(modulation, soft_values[1], soft_values[3], soft_values[5], mean_q, spread_q);
    total = (spread_i + spread_q + 128) >> 8;
    variance = (total > 255) ? 255 : total;
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (value[bit_index]) position = bit_index;
    end
    return position;
  endfunction

  function automatic int level_of(input int modulation, input int labels);
    int sign_value;
    int middle_value;
    int low_value;
    sign_value = 1 - 2 * (labels & 1);
    middle_value = 1 - 2 * ((labels >> 1) & 1);
    low_value = 1 - 2 * ((labels >> 2) & 1);
    case (modulation)
      0: return sign_value;
      1: return sign_value * (2 - middle_value);
      default: return sign_value * (4 - middle_value * (2 - low_value));
    endcase
  endfunction

  // max-log extrinsic LLRs of one dimension
  function automatic void demap_dimension(
    input int modulation,
    input longint scaled_gain,
    input longint scaled_symbol,
    input int apriori [3],
    output int extrinsic [3]
  );
    int count;
    longint metric;
    longint best_one;
    longint best_zero;
    bit found_one;
    bit found_zero;
    int level;
    count = modulation + 1;
    for (int target = 0; target < 3; target++) begin
      extrinsic[target] = 0;
      if (target < count) begin
        best_one = 0;
        best_zero = 0;
        found_one = 0;
        found_zero = 0;
        for (int labels = 0; labels < (1 << count); labels++) begin
          level = level_of(modulation, labels);
          metric = scaled_gain * level * level - 2 * level * scaled_symbol;
          for (int other = 0; other < count; other++) begin
            if (other != target && ((labels >> other) & 1) == 1) begin
              metric = metric + 16 * apriori[other];
            end
          end
          if (((labels >> target) & 1) == 1) begin
            if (!found_one || metric < best_one) best_one = metric;
            found_one = 1;
          end else begin
            if (!found_zero || metric < best_zero) best_zero = metric;
            found_zero = 1;
          end
        end
        extrinsic[target] = clamp((best_one - best_zero + 8) >>> 4, -127, 127);
      end
    end
  endfunction

  // cancellation, scaling and demapping of layer k
  function automatic void detect_layer(
    input element_t element,
    input int layer,
    input int modulation,
    input int mean_i [4],
    input int mean_q [4],
    input int variance [4],
    input int apriori [6],
    output int extrinsic [6],
    output lane_trace_t trace
  );
    longint cancel_i;
    longint cancel_q;
    longint power;
    longint matched_i;
    longint matched_q;
    longint gain;
    int fraction;
    int dimension_apriori [3];
    int dimension_extrinsic [3];
    cancel_i = 0;
    cancel_q = 0;
    trace.variance = 64 * element.noise[layer];
    for (int j = 0; j < 4; j++) begin
      if (j != layer) begin
        cancel_i = cancel_i + element.gain_i[layer][j] * mean_i[j] - element.gain_q[layer][j] * mean_q[j];
        cancel_q = cancel_q + element.gain_i[layer][j] * mean_q[j] + element.gain_q[layer][j] * mean_i[j];
        power = element.gain_i[layer][j] * element.gain_i[layer][j] + element.gain_q[layer][j] * element.gain_q[layer][j];
        trace.variance = trace.variance + power * variance[j];
      end
    end
    if (trace.variance < 64) trace.variance = 64;
    trace.cancel_i = int'(cancel_i);
    trace.cancel_q = int'(cancel_q);
    trace.z_i = clamp((4 * element.symbol_i[layer] - cancel_i + 2) >>> 2, -4096, 4095);
    trace.z_q = clamp((4 * element.symbol_q[layer] - cancel_q + 2) >>> 2, -4096, 4095);

    matched_i = element.gain_i[layer][layer] * trace.z_i + element.gain_q[layer][layer] * trace.z_q;
    matched_q = element.gain_i[layer][layer] * trace.z_q - element.gain_q[layer][layer] * trace.z_i;
    gain = element.gain_i[layer][layer] * element.gain_i[layer][layer] + element.gain_q[layer][layer] * element.gain_q[layer][layer];
    trace.exponent = leading_one(trace.variance);
    fraction = int'((trace.variance >> (trace.exponent - 6)) & 63);
    trace.reciprocal = RECIPROCAL[fraction];
    trace.scaled_gain = (gain * trace.reciprocal) >> (trace.exponent + 1);
    trace.scaled_i = (matched_i * trace.reciprocal) >>> (trace.exponent + 1);
    trace.scaled_q = (matched_q * trace.reciprocal) >>> (trace.exponent + 1);

    for (int j = 0; j < 3; j++) begin
      dimension_apriori[j] = apriori[2 * j];
    end
    demap_dimension(modulation, trace.scaled_gain, trace.scaled_i, dimension_apriori, dimension_extrinsic);
    for (int j = 0; j < 3; j++) begin
      extrinsic[2 * j] = dimension_extrinsic[j];
    end
    for (int j = 0; j < 3; j++) begin
      dimension_apriori[j] = apriori[2 * j + 1];
    end
    demap_dimension(modulation, trace.scaled_gain, trace.scaled_q, dimension_apriori, dimension_extrinsic);
    for (int j = 0; j < 3; j++) begin
      extrinsic[2 * j + 1] = dimension_extrinsic[j];
    end
  endfunction

  // one RE of one pass, a-priori row ignored in pass 1
  function automatic logic [191:0] detect(
    input logic [191:0] beat_first,
    input logic [191:0] beat_second,
    input logic [191:0] apriori_row,
    input int layers,
    input int modulation,
    input bit first_pass
  );
    element_t element;
    llr_row_t received;
    llr_row_t result;
    int used;
    int apriori [4][6];
    int mean_i [4];
    int mean_q [4];
    int variance [4];
    int extrinsic [6];
    lane_trace_t trace;
    element = unpack_element(beat_first, beat_second);
    received = unpack_row(apriori_row);
    used = layers * bits_per_symbol(modulation);

    // a-priori LLRs by layer and bit
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 6; i++) begin
        apriori[k][i] = 0;
        if (!first_pass && k < layers && i * layers + k < used) begin
          apriori[k][i] = (received[i * layers + k] < -127) ? -127 : received[i * layers + k];
        end
      end
    end

    for (int k = 0; k < 4; k++) begin
      mean_i[k] = 0;
      mean_q[k] = 0;
      variance[k] = 0;
      if (k < layers) begin
        soft_symbol(modulation, apriori[k], mean_i[k], mean_q[k], variance[k]);
      end
    end

    for (int p = 0; p < 24; p++) begin
      result[p] = 0;
    end
    for (int k = 0; k < layers; k++) begin
      detect_layer(element, k, modulation, mean_i, mean_q, variance, apriori[k], extrinsic, trace);
      for (int i = 0; i < bits_per_symbol(modulation); i++) begin
        result[i * layers + k] = extrinsic[i];
      end
    end
    return pack_row(result);
  endfunction

  // largest residual variance of an RE, to keep stimulus in range
  function automatic longint peak_variance(
    input logic [191:0] beat_first,
    input logic [191:0] beat_second,
    input int layers
  );
    element_t element;
    longint peak;
    longint total;
    element = unpack_element(beat_first, beat_second);
    peak = 0;
    for (int k = 0; k < layers; k++) begin
      total = 64 * element.noise[k];
      for (int j = 0; j < layers; j++) begin
        if (j != k) begin
          total = total + 255 * (element.gain_i[k][j] * element.gain_i[k][j] + element.gain_q[k][j] * element.gain_q[k][j]);
        end
      end
      if (total > peak) peak = total;
    end
    return peak;
  endfunction

endpackage
