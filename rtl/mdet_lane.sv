module mdet_lane #(
  parameter int LANE = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            stall_mapper,
  input  logic            stall,
  input  logic            in_valid,
  input  logic [1:0]      in_layers,
  input  logic [1:0]      in_mod,
  input  logic [63:0]     first_gain,
  input  logic [7:0]      first_noise,
  input  logic [23:0]     first_symbol,
  input  logic [47:0]     first_apriori,
  input  logic [63:0]     second_gain,
  input  logic [7:0]      second_noise,
  input  logic [23:0]     second_symbol,
  input  logic [47:0]     second_apriori,
  output logic            map_valid,
  output logic            map_half,
  output logic [5:0]      map_mean_i,
  output logic [5:0]      map_mean_q,
  output logic [7:0]      map_variance,
  input  logic [3:0][5:0] exchange_mean_i,
  input  logic [3:0][5:0] exchange_mean_q,
  input  logic [3:0][7:0] exchange_variance,
  output logic            llr_valid,
  output logic            llr_half,
  output logic [1:0]      llr_mod,
  output logic [47:0]     llr
);

  localparam int OTHER = 1 - LANE;

  // gain row reordered as own, swap, other lane's first, other lane's second column
  function automatic logic [63:0] reorder(input logic [63:0] row, input int own);
    return {row[16 * (OTHER + 2) +: 16], row[16 * OTHER +: 16], row[16 * (own ^ 2) +: 16], row[16 * own +: 16]};
  endfunction

  // an a-priori LLR of -128 counts as -127
  function automatic logic [47:0] clamp_apriori(input logic [47:0] apriori);
    logic [47:0] clamped;
    for (int position = 0; position < 6; position++) begin
      clamped[8 * position +: 8] = apriori[8 * position +: 8] == 8'h80 ? 8'h81 : apriori[8 * position +: 8];
    end
    return clamped;
  endfunction

  logic        hold_valid;
  logic [13:3] valid;

  // valid chain
  logic sideband_clock;
  mdet_clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (!stall || rst),
    .scan_en   (scan_en),
    .gated_clk (sideband_clock)
  );

  logic select_valid;
  assign select_valid = in_valid || hold_valid;

  always_ff @(posedge sideband_clock) begin
    if (rst) begin
      hold_valid <= 1'b0;
      valid <= '0;
    end else begin
      hold_valid <= in_valid;
      valid <= {valid[12:3], select_valid};
    end
  end

  // second layer waits one cycle
  logic hold_clock;
  mdet_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (!stall && in_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  logic [63:0] hold_gain;
  logic [7:0]  hold_noise;
  logic [23:0] hold_symbol;
  logic [47:0] hold_apriori;
  logic [1:0]  hold_mod;
  logic        hold_active;

  always_ff @(posedge hold_clock) begin
    hold_gain <= reorder(second_gain, LANE + 2);
    hold_noise <= second_noise;
    hold_symbol <= second_symbol;
    hold_apriori <= second_apriori;
    hold_mod <= in_mod;
    hold_active <= in_layers >= 2'(LANE + 2);
  end

  // layer entering the lane
  logic [63:0] select_gain;
  logic [7:0]  select_noise;
  logic [23:0] select_symbol;
  logic [47:0] select_apriori;
  logic [1:0]  select_mod;
  logic        select_active;

  assign select_gain = hold_valid ? hold_gain : reorder(first_gain, LANE);
  assign select_noise = hold_valid ? hold_noise : first_noise;
  assign select_symbol = hold_valid ? hold_symbol : first_symbol;
  assign select_apriori = hold_valid ? hold_apriori : first_apriori;
  assign select_mod = hold_valid ? hold_mod : in_mod;
  assign select_active = hold_valid ? hold_active : in_layers >= 2'(LANE);

  mdet_soft_mapper u_mapper (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall          (stall_mapper),
    .in_valid       (in_valid),
    .first_mod      (in_mod),
    .first_active   (in_layers >= 2'(LANE)),
    .first_apriori  (first_apriori),
    .second_mod     (hold_mod),
    .second_active  (hold_active),
    .second_apriori (hold_apriori),
    .out_valid      (map_valid),
    .out_half       (map_half),
    .out_mean_i     (map_mean_i),
    .out_mean_q     (map_mean_q),
    .out_variance   (map_variance)
  );

  // one clock gate per stage
  logic [13:3] load;
  logic        stage_clock [3:13];

  assign load = {valid[12:3], select_valid} & {11{!stall}};

  for (genvar stage = 3; stage <= 13; stage++) begin : g_stage_gate
    mdet_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[stage])
    );
  end

  // side-band per stage: active, mod, half
  logic [3:0] side_3;
  logic [3:0] side_4;
  logic [3:0] side_5;
  logic [3:0] side_6;
  logic [3:0] side_7;
  logic [3:0] side_8;
  logic [3:0] side_9;
  logic [3:0] side_10;
  logic [3:0] side_11;
  logic [3:0] side_12;
  logic [3:0] side_13;

  // transport while the mappers run
  logic [143:0] carry_3;
  logic [143:0] carry_4;
  logic [143:0] carry_5;
  logic [143:0] carry_6;
  logic [47:0]  power_6;

  always_ff @(posedge stage_clock[3]) begin
    carry_3 <= {clamp_apriori(select_apriori), select_noise, select_symbol, select_gain};
    side_3 <= {select_active, select_mod, hold_valid};
  end

  always_ff @(posedge stage_clock[4]) begin
    carry_4 <= carry_3;
    side_4 <= side_3;
  end

  always_ff @(posedge stage_clock[5]) begin
    carry_5 <= carry_4;
    side_5 <= side_4;
  end

  // powers of the three other columns
  logic signed [16:0] power [3];

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      power[column] = signed'(carry_5[16 * column + 16 +: 8]) * signed'(carry_5[16 * column + 16 +: 8]) + signed'(carry_5[16 * column + 24 +: 8]) * signed'(carry_5[16 * column + 24 +: 8]);
    end
  end

  // the layer sharing this lane comes straight from the mapper for the first half, from the exchange for the second
  logic [5:0] swap_mean_i;
  logic [5:0] swap_mean_q;
  logic [7:0] swap_variance;

  always_ff @(posedge stage_clock[6]) begin
    carry_6 <= carry_5;
    side_6 <= side_5;
    power_6 <= {power[2][15:0], power[1][15:0], power[0][15:0]};
    swap_mean_i <= side_5[0] ? exchange_mean_i[LANE] : map_mean_i;
    swap_mean_q <= side_5[0] ? exchange_mean_q[LANE] : map_mean_q;
    swap_variance <= side_5[0] ? exchange_variance[LANE] : map_variance;
  end

  // soft symbols of the other three layers
  logic [2:0][5:0] other_mean_i;
  logic [2:0][5:0] other_mean_q;
  logic [2:0][7:0] other_variance;

  assign other_mean_i = {exchange_mean_i[OTHER + 2], exchange_mean_i[OTHER], swap_mean_i};
  assign other_mean_q = {exchange_mean_q[OTHER + 2], exchange_mean_q[OTHER], swap_mean_q};
  assign other_variance = {exchange_variance[OTHER + 2], exchange_variance[OTHER], swap_variance};

  logic signed [12:0] cancelled_i;
  logic signed [12:0] cancelled_q;
  logic [4:0]         exponent;
  logic [5:0]         fraction;

  mdet_cancellation u_cancellation (
    .sum_clock    (stage_clock[7]),
    .result_clock (stage_clock[8]),
    .gain         (carry_6[63:16]),
    .mean_i       (other_mean_i),
    .mean_q       (other_mean_q),
    .variance     (other_variance),
    .power        (power_6),
    .symbol       (carry_6[87:64]),
    .noise        (carry_6[95:88]),
    .cancelled_i  (cancelled_i),
    .cancelled_q  (cancelled_q),
    .exponent     (exponent),
    .fraction     (fraction)
  );

  logic [15:0] own_gain_7;
  logic [15:0] own_gain_8;
  logic [47:0] apriori_7;
  logic [47:0] apriori_8;
  logic [47:0] apriori_9;
  logic [47:0] apriori_10;

  always_ff @(posedge stage_clock[7]) begin
    own_gain_7 <= carry_6[15:0];
    apriori_7 <= carry_6[143:96];
    side_7 <= side_6;
  end

  always_ff @(posedge stage_clock[8]) begin
    own_gain_8 <= own_gain_7;
    apriori_8 <= apriori_7;
    side_8 <= side_7;
  end

  // matched output and reciprocal
  logic signed [21:0] matched_i;
  logic signed [21:0] matched_q;
  logic [15:0]        gain_power;
  logic [9:0]         reciprocal;
  logic [4:0]         shift;

  mdet_reciprocal u_reciprocal (
    .clk         (stage_clock[9]),
    .cancelled_i (cancelled_i),
    .cancelled_q (cancelled_q),
    .exponent    (exponent),
    .fraction    (fraction),
    .gain        (own_gain_8),
    .matched_i   (matched_i),
    .matched_q   (matched_q),
    .gain_power  (gain_power),
    .reciprocal  (reciprocal),
    .shift       (shift)
  );

  always_ff @(posedge stage_clock[9]) begin
    apriori_9 <= apriori_8;
    side_9 <= side_8;
  end

  // scaling by the reciprocal
  logic [17:0]        gain_scaled;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;

  mdet_scaling u_scaling (
    .clk         (stage_clock[10]),
    .matched_i   (matched_i),
    .matched_q   (matched_q),
    .gain_power  (gain_power),
    .reciprocal  (reciprocal),
    .shift       (shift),
    .gain_scaled (gain_scaled),
    .scaled_i    (scaled_i),
    .scaled_q    (scaled_q)
  );

  always_ff @(posedge stage_clock[10]) begin
    apriori_10 <= apriori_9;
    side_10 <= side_9;
  end

  // max-log demapping; the last step feeds the output register
  mdet_demapper u_demapper (
    .step_clock    (stage_clock[11]),
    .metric_clock  (stage_clock[12]),
    .minimum_clock (stage_clock[13]),
    .gain_scaled   (gain_scaled),
    .scaled_i      (scaled_i),
    .scaled_q      (scaled_q),
    .apriori       (apriori_10),
    .mod           (side_10[2:1]),
    .late_mod      (side_13[2:1]),
    .late_active   (side_13[3]),
    .llr           (llr)
  );

  always_ff @(posedge stage_clock[11]) begin
    side_11 <= side_10;
  end

  always_ff @(posedge stage_clock[12]) begin
    side_12 <= side_11;
  end

  always_ff @(posedge stage_clock[13]) begin
    side_13 <= side_12;
  end

  assign llr_valid = valid[13];
  assign llr_half = side_13[0];
  assign llr_mod = side_13[2:1];

endmodule
