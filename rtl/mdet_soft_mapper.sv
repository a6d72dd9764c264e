module mdet_soft_mapper (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              stall,
  input  logic              in_valid,
  input  logic [1:0]        first_mod,
  input  logic              first_active,
  input  logic [47:0]       first_apriori,
  input  logic [1:0]        second_mod,
  input  logic              second_active,
  input  logic [47:0]       second_apriori,
  output logic              out_valid,
  output logic              out_half,
  output logic signed [5:0] out_mean_i,
  output logic signed [5:0] out_mean_q,
  output logic [7:0]        out_variance
);

  // magnitude of the soft bit; its sign is the sign of the LLR
  function automatic logic [5:0] soft_magnitude(input logic signed [7:0] llr);
    case (llr)
      -8'sd19: return 6'd31;
      -8'sd18: return 6'd31;
      -8'sd17: return 6'd31;
      -8'sd16: return 6'd31;
      -8'sd15: return 6'd31;
      -8'sd14: return 6'd30;
      -8'sd13: return 6'd30;
      -8'sd12: return 6'd29;
      -8'sd11: return 6'd28;
      -8'sd10: return 6'd27;
      -8'sd9: return 6'd26;
      -8'sd8: return 6'd24;
      -8'sd7: return 6'd23;
      -8'sd6: return 6'd20;
      -8'sd5: return 6'd18;
      -8'sd4: return 6'd15;
      -8'sd3: return 6'd11;
      -8'sd2: return 6'd8;
      -8'sd1: return 6'd4;
      8'sd0: return 6'd0;
      8'sd1: return 6'd4;
      8'sd2: return 6'd8;
      8'sd3: return 6'd11;
      8'sd4: return 6'd15;
      8'sd5: return 6'd18;
      8'sd6: return 6'd20;
      8'sd7: return 6'd23;
      8'sd8: return 6'd24;
      8'sd9: return 6'd26;
      8'sd10: return 6'd27;
      8'sd11: return 6'd28;
      8'sd12: return 6'd29;
      8'sd13: return 6'd30;
      8'sd14: return 6'd30;
      8'sd15: return 6'd31;
      8'sd16: return 6'd31;
      8'sd17: return 6'd31;
      8'sd18: return 6'd31;
      8'sd19: return 6'd31;
      default: return 6'd32;
    endcase
  endfunction

  // soft bits of the layer entering now and of the held second layer
  logic [5:0] first_magnitude [2][3];
  logic [5:0] second_magnitude [2][3];
  logic [2:0] first_sign [2];
  logic [2:0] second_sign [2];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int position = 0; position < 3; position++) begin
        first_magnitude[dimension][position] = soft_magnitude(first_apriori[8 * (dimension + 2 * position) +: 8]);
        second_magnitude[dimension][position] = soft_magnitude(second_apriori[8 * (dimension + 2 * position) +: 8]);
        first_sign[dimension][position] = first_apriori[8 * (dimension + 2 * position) + 7];
        second_sign[dimension][position] = second_apriori[8 * (dimension + 2 * position) + 7];
      end
    end
  end

  logic hold_valid;
  logic valid_a;
  logic valid_b;

  logic sideband_clock;
  mdet_clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (!stall || rst),
    .scan_en   (scan_en),
    .gated_clk (sideband_clock)
  );

  always_ff @(posedge sideband_clock) begin
    if (rst) begin
      hold_valid <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      hold_valid <= in_valid;
      valid_a <= in_valid || hold_valid;
      valid_b <= valid_a;
    end
  end

  // products of the soft bits, on magnitudes to keep the first stage short
  logic signed [6:0] soft_value [2][3];
  logic [5:0]        magnitude [2][3];
  logic [2:0]        sign [2];
  logic [10:0]       middle_low [2];
  logic [10:0]       sign_middle [2];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int position = 0; position < 3; position++) begin
        magnitude[dimension][position] = hold_valid ? second_magnitude[dimension][position] : first_magnitude[dimension][position];
        sign[dimension][position] = hold_valid ? second_sign[dimension][position] : first_sign[dimension][position];
        soft_value[dimension][position] = sign[dimension][position] ? -signed'({1'b0, magnitude[dimension][position]}) : signed'({1'b0, magnitude[dimension][position]});
      end
      middle_low[dimension] = magnitude[dimension][1] * magnitude[dimension][2];
      sign_middle[dimension] = magnitude[dimension][0] * magnitude[dimension][1];
    end
  end

  logic stage_a_clock;
  mdet_clock_gate u_stage_a_gate (
    .clk       (clk),
    .enable    (!stall && (in_valid || hold_valid)),
    .scan_en   (scan_en),
    .gated_clk (stage_a_clock)
  );

  logic signed [6:0]  soft_a [2][3];
  logic [10:0]        middle_low_a [2];
  logic [10:0]        sign_middle_a [2];
  logic               half_a;
  logic               active_a;
  logic [1:0]         mod_a;

  always_ff @(posedge stage_a_clock) begin
    soft_a <= soft_value;
    middle_low_a <= middle_low;
    sign_middle_a <= sign_middle;
    half_a <= hold_valid;
    active_a <= hold_valid ? second_active : first_active;
    mod_a <= hold_valid ? second_mod : first_mod;
  end

  // mean level and second moment; ts w is expanded so that no product waits for another
  logic signed [11:0] signed_middle_low [2];
  logic signed [11:0] signed_sign_middle [2];
  logic signed [6:0]  sign_with_product_sign [2];
  logic signed [20:0] scaled [2];
  logic signed [17:0] moment [2];
  logic signed [5:0]  mean [2];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      signed_middle_low[dimension] = soft_a[dimension][1][6] ^ soft_a[dimension][2][6] ? -signed'({1'b0, middle_low_a[dimension]}) : signed'({1'b0, middle_low_a[dimension]});
      signed_sign_middle[dimension] = soft_a[dimension][0][6] ^ soft_a[dimension][1][6] ? -signed'({1'b0, sign_middle_a[dimension]}) : signed'({1'b0, sign_middle_a[dimension]});
      sign_with_product_sign[dimension] = soft_a[dimension][1][6] ^ soft_a[dimension][2][6] ? -soft_a[dimension][0] : soft_a[dimension][0];
      case (mod_a)
        2'd0: begin
          scaled[dimension] = soft_a[dimension][0] * 1024 + 21'sd4096;
          moment[dimension] = 18'sd1024;
        end
        2'd1: begin
          scaled[dimension] = soft_a[dimension][0] * 2048 - signed_sign_middle[dimension] * 32 + 21'sd4096;
          moment[dimension] = 18'sd5120 - soft_a[dimension][1] * 128;
        end
        default: begin
          scaled[dimension] = soft_a[dimension][0] * 4096 - signed_sign_middle[dimension] * 64 + sign_with_product_sign[dimension] * signed'({1'b0, middle_low_a[dimension]}) + 21'sd4096;
          moment[dimension] = 18'sd21504 - soft_a[dimension][1] * 512 + signed_middle_low[dimension] * 8 - soft_a[dimension][2] * 128;
        end
      endcase
      mean[dimension] = scaled[dimension][18:13];
    end
  end

  logic stage_b_clock;
  mdet_clock_gate u_stage_b_gate (
    .clk       (clk),
    .enable    (!stall && valid_a),
    .scan_en   (scan_en),
    .gated_clk (stage_b_clock)
  );

  logic signed [5:0] mean_b [2];
  logic [15:0]       moment_b [2];
  logic              half_b;
  logic              active_b;

  always_ff @(posedge stage_b_clock) begin
    mean_b <= mean;
    moment_b[0] <= moment[0][15:0];
    moment_b[1] <= moment[1][15:0];
    half_b <= half_a;
    active_b <= active_a;
  end

  // variance, unused layers zeroed
  logic signed [16:0] spread [2];
  logic [15:0]        spread_floor [2];
  logic [16:0]        spread_sum;

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      spread[dimension] = signed'({1'b0, moment_b[dimension]}) - mean_b[dimension] * mean_b[dimension] * 64;
      spread_floor[dimension] = spread[dimension][16] ? 16'd0 : spread[dimension][15:0];
    end
    spread_sum = spread_floor[0] + spread_floor[1] + 17'd128;
  end

  assign out_valid = valid_b;
  assign out_half = half_b;
  assign out_mean_i = active_b ? mean_b[0] : 6'sd0;
  assign out_mean_q = active_b ? mean_b[1] : 6'sd0;
  assign out_variance = !active_b ? 8'd0 : spread_sum[16] ? 8'd255 : spread_sum[15:8];

endmodule
