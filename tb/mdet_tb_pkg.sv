package mdet_tb_pkg;

  import mdet_model_pkg::*;

  typedef struct packed {
    logic       enable;
    logic [2:0] layers;
    logic [1:0] modulation;
    logic [1:0] passes;
    logic [8:0] length;
  } config_t;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;

  localparam logic [31:0] ID_VALUE = 32'h4D44_4554;
  localparam logic [31:0] CONFIG_RESET = 32'h00FF_0323;
  localparam logic [31:0] CONFIG_MASK = 32'h00FF_0333;

  localparam int STATUS_PENDING = 0;
  localparam int STATUS_CONFIGURED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_CORE_RESET = 3;

  function automatic config_t make_config(input int layers, input int modulation, input int passes, input int length, input bit enable = 1);
    config_t value;
    value.enable = enable;
    value.layers = 3'(layers);
    value.modulation = 2'(modulation);
    value.passes = 2'(passes);
    value.length = 9'(length);
    return value;
  endfunction

  function automatic logic [31:0] config_word(input config_t value);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(value.layers - 1);
    word[5:4] = value.modulation;
    word[9:8] = value.passes;
    word[23:16] = 8'(value.length - 1);
    return word;
  endfunction

  function automatic config_t decode_config(input logic [31:0] control, input logic [31:0] word);
    return make_config(int'(word[1:0]) + 1, int'(word[5:4]), int'(word[9:8]), int'(word[23:16]) + 1, control[0]);
  endfunction

  function automatic string describe(input config_t value);
    string order;
    string text;
    if (value.modulation == 0) order = "QPSK";
    else if (value.modulation == 1) order = "16-QAM";
    else order = "64-QAM";
    text = $sformatf("%0d layers, %s, %0d passes, length %0d", value.layers, order, value.passes, value.length);
    if (!value.enable) text = {text, ", disabled"};
    return text;
  endfunction

  // xorshift, one state per stream
  function automatic logic [63:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    logic [63:0] value;
    value = next_random(state);
    return low + int'(value[31:0] % 32'(high - low + 1));
  endfunction

  function automatic logic [191:0] random_wide(inout logic [63:0] state);
    return {next_random(state), next_random(state), next_random(state)};
  endfunction

  function automatic int level_limit(input int modulation);
    return (modulation == 0) ? 1 : (modulation == 1) ? 3 : 7;
  endfunction

  function automatic int middle_level(input int level, input int high);
    return (level < high) ? level + 1 : level - 1;
  endfunction

  // multiple of twice the scaled gain in the metric step before a position
  function automatic int step_weight(input int position, input int modulation);
    case (position)
      1: return -3;
      2: return (modulation == 2) ? -2 : -1;
      3: return -1;
      4: return 0;
      5: return 1;
      6: return (modulation == 2) ? 2 : 1;
      default: return 3;
    endcase
  endfunction

  function automatic longint floor_divide(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor < 0) quotient--;
    return quotient;
  endfunction

  function automatic int random_gain(inout logic [63:0] state, input int limit);
    int value;
    value = random_range(state, -limit, limit);
    if (value < -128) value = -128;
    if (value > 127) value = 127;
    return value;
  endfunction

  // stimulus of one RE
  function automatic void make_element(
    inout logic [63:0] state,
    input int layers,
    input int modulation,
    input bit later_passes,
    input int quiet_percent,
    input int edge_percent,
    inout int edge_count,
    output logic [191:0] beat_first,
    output logic [191:0] beat_second
  );
    int style;
    int limit;
    int cross_limit;
    int gain_i [4][4];
    int gain_q [4][4];
    int noise [4];
    int symbol_i [4];
    int symbol_q [4];
    int level_i [4];
    int level_q [4];
    int high;
    int spread;
    bit quiet;
    bit tie;
    bit twin;
    bit near_clamp;
    bit negative;
    int positions;
    int dimension;
    int position;
    int bit_index;
    longint target;
    longint matched;
    longint sum_i;
    longint sum_q;
    beat_first = random_wide(state);
    beat_second = random_wide(state);
    quiet = quiet_percent > 0 && random_range(state, 0, 99) < quiet_percent;
    style = quiet ? 4 : random_range(state, 0, 10);
    case (style)
      0: limit = 0;
      1: limit = 15;
      2: limit = 63;
      3: limit = 128;
      10: limit = 90;
      default: limit = 40;
    endcase
    cross_limit = (style >= 4) ? 20 : limit;

    // weak signal, so that the low bits of the candidate metrics decide unsaturated LLRs
    if (quiet) begin
      limit = 10;
      cross_limit = 6;
    end

    // cross gains of a multi-pass batch stay within 90 so that s4 stays below 2^24 with
    // soft-symbol variances up to 255, where the reciprocal's exponent range ends.
    if (later_passes && cross_limit > 90) cross_limit = 90;
    high = level_limit(modulation);

    // the cross gains of the extreme style saturate z in one dimension or the other
    twin = (style == 10) && random_range(state, 0, 1) == 1;
    for (int j = 0; j < 4; j++) begin
      level_i[j] = 2 * random_range(state, 0, high) - high;
      level_q[j] = 2 * random_range(state, 0, high) - high;
    end
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        gain_i[k][j] = random_gain(state, (j == k) ? limit : cross_limit);
        gain_q[k][j] = random_gain(state, (j == k) ? limit : cross_limit);
        if (style == 10 && j != k) begin
          gain_i[k][j] = (level_i[k] > 0) ? 90 : -90;
          gain_q[k][j] = twin ? gain_i[k][j] : -gain_i[k][j];
        end
      end
      case (style)
        0: noise[k] = 0;
        1: noise[k] = random_range(state, 0, 3);
        3: noise[k] = (random_range(state, 0, 3) == 0) ? 255 : random_range(state, 0, 255);
        default: noise[k] = quiet ? random_range(state, 16, 160) : random_range(state, 0, 40);
      endcase
      if (style >= 4) begin
        tie = quiet && random_range(state, 0, 3) == 0;
        spread = tie ? 2 : quiet ? 48 : 40;
        sum_i = random_range(state, -spread, spread);
        sum_q = random_range(state, -spread, spread);

        // a tie puts the symbol midway between two levels
        for (int j = 0; j < layers; j++) begin
          sum_i = sum_i + gain_i[k][j] * (tie ? middle_level(level_i[j], high) : level_i[j]) - gain_q[k][j] * (tie ? middle_level(level_q[j], high) : level_q[j]);
          sum_q = sum_q + gain_i[k][j] * (tie ? middle_level(level_q[j], high) : level_q[j]) + gain_q[k][j] * (tie ? middle_level(level_i[j], high) : level_i[j]);
        end
        symbol_i[k] = clamp(sum_i, -2048, 2047);
        symbol_q[k] = clamp(sum_q, -2048, 2047);
      end else if (style == 10 || (style == 3 && random_range(state, 0, 3) == 0)) begin
        symbol_i[k] = (random_range(state, 0, 1) == 0) ? 2047 : -2048;
        symbol_q[k] = (random_range(state, 0, 1) == 0) ? 2047 : -2048;
      end else begin
        symbol_i[k] = random_range(state, -2048, 2047);
        symbol_q[k] = random_range(state, -2048, 2047);
      end
    end

    // one metric step just beyond the clamp range, by lane, dimension, position and bit in turn
    near_clamp = edge_percent > 0 && random_range(state, 0, 99) < edge_percent;
    if (near_clamp) begin
      for (int k = 0; k < layers; k++) begin
        for (int j = 0; j < 4; j++) begin
          gain_i[k][j] = 0;
          gain_q[k][j] = 0;
        end
        gain_i[k][k] = random_range(state, 64, 127);
        gain_q[k][k] = 1;
        noise[k] = 0;
        positions = (modulation == 0) ? 1 : (modulation == 1) ? 3 : 7;
        dimension = (edge_count / 2) % 2;
        position = (modulation == 0) ? 4 : (modulation == 1) ? 2 + 2 * ((edge_count / 4) % 3) : 1 + (edge_count / 4) % 7;
        bit_index = 11 + (edge_count / (4 * positions)) % 6;
        negative = ((edge_count / (24 * positions)) % 2) == 1;
        target = negative ? -(longint'(1) << bit_index) - 4 * random_range(state, 1, 50) : (longint'(1) << bit_index) + 4 * random_range(state, 0, 50);

        // with no noise and no cross gains s4 is 64, so gs is 4 g and rs is 4 r exactly
        matched = (step_weight(position, modulation) * 8 * (longint'(gain_i[k][k]) * gain_i[k][k] + 1) - target) / 4;
        if (dimension == 0) begin
          symbol_i[k] = clamp(floor_divide(matched, gain_i[k][k]), -2048, 2047);
          symbol_q[k] = clamp(matched - gain_i[k][k] * symbol_i[k], -2048, 2047);
        end else begin
          symbol_q[k] = clamp(-floor_divide(-matched, gain_i[k][k]), -2048, 2047);
          symbol_i[k] = clamp(gain_i[k][k] * symbol_q[k] - matched, -2048, 2047);
        end
        edge_count++;
      end
    end

    // unused layers stay random
    for (int k = 0; k < layers; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (k < 3) begin
          beat_first[64 * k + 16 * j +: 8] = 8'(gain_i[k][j]);
          beat_first[64 * k + 16 * j + 8 +: 8] = 8'(gain_q[k][j]);
        end else begin
          beat_second[16 * j +: 8] = 8'(gain_i[k][j]);
          beat_second[16 * j + 8 +: 8] = 8'(gain_q[k][j]);
        end
      end
      beat_second[64 + 8 * k +: 8] = 8'(noise[k]);
      beat_second[96 + 24 * k +: 12] = 12'(symbol_i[k]);
      beat_second[96 + 24 * k + 12 +: 12] = 12'(symbol_q[k]);
    end
  endfunction

  function automatic int special_llr(inout logic [63:0] state, input int base);
    int choice;
    int value;
    choice = random_range(state, 0, 15);
    case (choice)
      0: value = -128;
      1: value = 127;
      2: value = -127;
      3: value = random_range(state, -128, 127);
      default: value = base + random_range(state, -16, 16);
    endcase
    return clamp(value, -128, 127);
  endfunction

  // a-priori row from extrinsic LLRs
  function automatic logic [191:0] derive_apriori(inout logic [63:0] state, input logic [191:0] extrinsic, input int layers, input int used, input int quiet_percent);
    llr_row_t received;
    llr_row_t result;
    int style;
    int sign;
    received = unpack_row(extrinsic);
    style = random_range(state, 0, 7);
    if (quiet_percent > 0 && random_range(state, 0, 99) < quiet_percent) style = 8;
    sign = (random_range(state, 0, 1) == 0) ? 1 : -1;
    for (int p = 0; p < 24; p++) begin

      // corner rows
      if (p < used && style == 0) begin
        result[p] = (p / layers < 2) ? 127 * sign : -128;
      end else if (p < used && style == 8) begin
        result[p] = random_range(state, -4, 4);
      end else if (p < used && style == 1) begin
        result[p] = (received[p] < 0) ? -128 + random_range(state, 0, 1) : 127;
      end else if (p < used) begin
        result[p] = special_llr(state, received[p]);
      end else begin
        result[p] = random_range(state, -128, 127);
      end
    end
    return pack_row(result);
  endfunction

  function automatic logic [191:0] random_apriori(inout logic [63:0] state);
    llr_row_t result;
    for (int p = 0; p < 24; p++) begin
      result[p] = special_llr(state, random_range(state, -40, 40));
    end
    return pack_row(result);
  endfunction

endpackage
