module mdet_demapper (
  input  logic               step_clock,
  input  logic               metric_clock,
  input  logic               minimum_clock,
  input  logic [17:0]        gain_scaled,
  input  logic signed [23:0] scaled_i,
  input  logic signed [23:0] scaled_q,
  input  logic [47:0]        apriori,
  input  logic [1:0]         mod,
  input  logic [1:0]         late_mod,
  input  logic               late_active,
  output logic [47:0]        llr
);

  // metric steps between neighbouring positions, in quarters
  logic signed [20:0] twice;
  logic signed [20:0] extra;
  logic [7:1]         step_used;
  logic signed [23:0] scaled [2];
  logic signed [24:0] step [2][1:7];
  logic [11:0]        step_low [2][1:7];
  logic [7:1]         step_above [2];
  logic [7:1]         step_below [2];

  assign scaled[0] = scaled_i;
  assign scaled[1] = scaled_q;

  // positions follow the 64-QAM levels, and smaller orders repeat their levels in pairs or fours
  always_comb begin
    twice = signed'({2'd0, gain_scaled, 1'b0});
    extra = mod == 2'd2 ? twice : 21'sd0;
    case (mod)
      2'd0: step_used = 7'b0001000;
      2'd1: step_used = 7'b0101010;
      default: step_used = 7'b1111111;
    endcase
    for (int dimension = 0; dimension < 2; dimension++) begin
      step[dimension][1] = -(twice * 2) - twice - scaled[dimension];
      step[dimension][2] = -twice - extra - scaled[dimension];
      step[dimension][3] = -twice - scaled[dimension];
      step[dimension][4] = -scaled[dimension];
      step[dimension][5] = twice - scaled[dimension];
      step[dimension][6] = twice + extra - scaled[dimension];
      step[dimension][7] = twice * 2 + twice - scaled[dimension];
      // the clamp to 12 bits is decided here and applied in the next stage
      for (int position = 1; position < 8; position++) begin
        step_low[dimension][position] = step_used[position] ? step[dimension][position][11:0] : 12'd0;
        step_above[dimension][position] = step_used[position] && !step[dimension][position][24] && step[dimension][position][23:11] != 13'h0000;
        step_below[dimension][position] = step_used[position] && step[dimension][position][24] && step[dimension][position][23:11] != 13'h1fff;
      end
    end
  end

  logic [11:0] step_low_held [2][1:7];
  logic [7:1]  step_above_held [2];
  logic [7:1]  step_below_held [2];
  logic [47:0] apriori_step;

  always_ff @(posedge step_clock) begin
    step_low_held <= step_low;
    step_above_held <= step_above;
    step_below_held <= step_below;
    apriori_step <= apriori;
  end

  // a level that far above the nearest one saturates every LLR it could reach, so clamping is exact
  logic signed [11:0] step_held [2][1:7];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int position = 1; position < 8; position++) begin
        if (step_above_held[dimension][position]) begin
          step_held[dimension][position] = 12'sd2047;
        end else if (step_below_held[dimension][position]) begin
          step_held[dimension][position] = -12'sd2048;
        end else begin
          step_held[dimension][position] = step_low_held[dimension][position];
        end
      end
    end
  end

  // metrics relative to the leftmost level, plus the a-priori sums
  logic signed [14:0] lower [2];
  logic signed [12:0] upper_pair [2];
  logic signed [12:0] lower_pair [2];
  logic signed [12:0] prior [2][1:3];
  logic signed [12:0] sign_prior [2];
  logic signed [16:0] metric [2][8];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      lower_pair[dimension] = step_held[dimension][1] + step_held[dimension][2];
      lower[dimension] = step_held[dimension][1] + step_held[dimension][2] + step_held[dimension][3] + step_held[dimension][4];
      upper_pair[dimension] = step_held[dimension][5] + step_held[dimension][6];
      prior[dimension][1] = signed'(apriori_step[8 * (dimension + 4) +: 8]) * 16;
      prior[dimension][2] = signed'(apriori_step[8 * (dimension + 2) +: 8]) * 16;
      prior[dimension][3] = prior[dimension][1] + prior[dimension][2];
      sign_prior[dimension] = signed'(apriori_step[8 * dimension +: 8]) * 16;
      metric[dimension][0] = (lower[dimension] + step_held[dimension][5]) * 4;
      metric[dimension][1] = lower[dimension] * 4 + prior[dimension][1];
      metric[dimension][2] = (lower[dimension] + upper_pair[dimension]) * 4 + prior[dimension][2];
      metric[dimension][3] = (lower[dimension] + upper_pair[dimension] + step_held[dimension][7]) * 4 + prior[dimension][3];
      metric[dimension][4] = lower_pair[dimension] * 4 + sign_prior[dimension];
      metric[dimension][5] = (lower_pair[dimension] + step_held[dimension][3]) * 4 + prior[dimension][1] + sign_prior[dimension];
      metric[dimension][6] = step_held[dimension][1] * 4 + prior[dimension][2] + sign_prior[dimension];
      metric[dimension][7] = prior[dimension][3] + sign_prior[dimension];
    end
  end

  logic signed [16:0] metric_held [2][8];
  logic [47:0]        apriori_held;

  always_ff @(posedge metric_clock) begin
    metric_held <= metric;
    apriori_held <= apriori_step;
  end

  // minimum over each half of every bit
  function automatic logic signed [16:0] smaller(input logic signed [16:0] first, input logic signed [16:0] second);
    return second < first ? second : first;
  endfunction

  logic signed [16:0] low_pair [2][2][2];
  logic signed [16:0] sign_pair [2][2][2];
  logic signed [16:0] minimum [2][3][2];

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int high = 0; high < 2; high++) begin
        for (int low = 0; low < 2; low++) begin
          low_pair[dimension][high][low] = smaller(metric_held[dimension][4 * high + 2 * low], metric_held[dimension][4 * high + 2 * low + 1]);
          sign_pair[dimension][high][low] = smaller(metric_held[dimension][2 * high + low], metric_held[dimension][2 * high + low + 4]);
        end
      end
      for (int value = 0; value < 2; value++) begin
        minimum[dimension][0][value] = smaller(low_pair[dimension][value][0], low_pair[dimension][value][1]);
        minimum[dimension][1][value] = smaller(low_pair[dimension][0][value], low_pair[dimension][1][value]);
        minimum[dimension][2][value] = smaller(sign_pair[dimension][0][value], sign_pair[dimension][1][value]);
      end
    end
  end

  logic signed [16:0] minimum_held [2][3][2];
  logic [47:0]        apriori_late;

  always_ff @(posedge minimum_clock) begin
    minimum_held <= minimum;
    apriori_late <= apriori_held;
  end

  // extrinsic LLR, saturated, unused bits zero
  logic signed [17:0] extrinsic [6];
  logic signed [13:0] rounded [6];
  logic [5:0]         used;

  assign used = !late_active ? 6'b000000 : late_mod == 2'd0 ? 6'b000011 : late_mod == 2'd1 ? 6'b001111 : 6'b111111;

  always_comb begin
    for (int dimension = 0; dimension < 2; dimension++) begin
      for (int position = 0; position < 3; position++) begin
        extrinsic[dimension + 2 * position] = minimum_held[dimension][position][1] - minimum_held[dimension][position][0] - signed'(apriori_late[8 * (dimension + 2 * position) +: 8]) * 16 + 18'sd8;
      end
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      rounded[bit_index] = extrinsic[bit_index][17:4];
      if (!used[bit_index]) begin
        llr[8 * bit_index +: 8] = 8'd0;
      end else if (rounded[bit_index] > 14'sd127) begin
        llr[8 * bit_index +: 8] = 8'd127;
      end else if (rounded[bit_index] < -14'sd127) begin
        llr[8 * bit_index +: 8] = 8'd129;
      end else begin
        llr[8 * bit_index +: 8] = rounded[bit_index][7:0];
      end
    end
  end

endmodule
