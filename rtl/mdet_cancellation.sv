module mdet_cancellation (
  input  logic               sum_clock,
  input  logic               result_clock,
  input  logic [2:0][15:0]   gain,
  input  logic [2:0][5:0]    mean_i,
  input  logic [2:0][5:0]    mean_q,
  input  logic [2:0][7:0]    variance,
  input  logic [2:0][15:0]   power,
  input  logic [23:0]        symbol,
  input  logic [7:0]         noise,
  output logic signed [12:0] cancelled_i,
  output logic signed [12:0] cancelled_q,
  output logic [4:0]         exponent,
  output logic [5:0]         fraction
);

  // interference of each other layer on its own, joined in the next cycle
  logic signed [13:0] part_i [3];
  logic signed [13:0] part_q [3];
  logic signed [16:0] first_i;
  logic signed [16:0] first_q;

  always_comb begin
    for (int other = 0; other < 3; other++) begin
      part_i[other] = signed'(gain[other][15:8]) * signed'(mean_q[other]) - signed'(gain[other][7:0]) * signed'(mean_i[other]);
      part_q[other] = -signed'(gain[other][7:0]) * signed'(mean_q[other]) - signed'(gain[other][15:8]) * signed'(mean_i[other]);
    end
    first_i = 17'(signed'(symbol[11:0]) * 4) + 17'sd2 + part_i[0];
    first_q = 17'(signed'(symbol[23:12]) * 4) + 17'sd2 + part_q[0];
  end

  // residual variance, also in two partial sums
  logic [24:0] first_spread;
  logic [23:0] second_spread;

  always_comb begin
    first_spread = {11'd0, noise, 6'd0} + power[0] * variance[0] + power[1] * variance[1];
    second_spread = power[2] * variance[2];
  end

  logic signed [16:0] first_i_held;
  logic signed [16:0] first_q_held;
  logic signed [13:0] part_i_held [1:2];
  logic signed [13:0] part_q_held [1:2];
  logic [24:0]        first_spread_held;
  logic [23:0]        second_spread_held;

  always_ff @(posedge sum_clock) begin
    first_i_held <= first_i;
    first_q_held <= first_q;
    part_i_held[1] <= part_i[1];
    part_q_held[1] <= part_q[1];
    part_i_held[2] <= part_i[2];
    part_q_held[2] <= part_q[2];
    first_spread_held <= first_spread;
    second_spread_held <= second_spread;
  end

  // rounding and saturation of the cancelled symbol
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;

  always_comb begin
    difference_i = first_i_held + part_i_held[1] + part_i_held[2];
    difference_q = first_q_held + part_q_held[1] + part_q_held[2];
    rounded_i = difference_i[16:2];
    rounded_q = difference_q[16:2];
  end

  // leading one of the residual variance, which is at least 64
  logic [24:0] spread;
  logic [24:0] normal_1;
  logic [24:0] normal_2;
  logic [24:0] normal_3;
  logic [24:0] normal_4;
  logic [24:0] normal_5;
  logic [4:0]  leading_zeros;
  logic        floor_hit;

  always_comb begin
    spread = first_spread_held + second_spread_held;
    floor_hit = spread[24:6] == 19'd0;
    leading_zeros[4] = spread[24:9] == 16'd0;
    normal_1 = leading_zeros[4] ? spread << 16 : spread;
    leading_zeros[3] = normal_1[24:17] == 8'd0;
    normal_2 = leading_zeros[3] ? normal_1 << 8 : normal_1;
    leading_zeros[2] = normal_2[24:21] == 4'd0;
    normal_3 = leading_zeros[2] ? normal_2 << 4 : normal_2;
    leading_zeros[1] = normal_3[24:23] == 2'd0;
    normal_4 = leading_zeros[1] ? normal_3 << 2 : normal_3;
    leading_zeros[0] = !normal_4[24];
    normal_5 = leading_zeros[0] ? normal_4 << 1 : normal_4;
  end

  always_ff @(posedge result_clock) begin
    cancelled_i <= rounded_i > 15'sd4095 ? 13'sd4095 : rounded_i < -15'sd4096 ? -13'sd4096 : rounded_i[12:0];
    cancelled_q <= rounded_q > 15'sd4095 ? 13'sd4095 : rounded_q < -15'sd4096 ? -13'sd4096 : rounded_q[12:0];
    exponent <= floor_hit ? 5'd0 : 5'd18 - leading_zeros;
    fraction <= floor_hit ? 6'd0 : normal_5[23:18];
  end

endmodule
