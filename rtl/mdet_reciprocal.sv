module mdet_reciprocal (
  input  logic               clk,
  input  logic signed [12:0] cancelled_i,
  input  logic signed [12:0] cancelled_q,
  input  logic [4:0]         exponent,
  input  logic [5:0]         fraction,
  input  logic [15:0]        gain,
  output logic signed [21:0] matched_i,
  output logic signed [21:0] matched_q,
  output logic [15:0]        gain_power,
  output logic [9:0]         reciprocal,
  output logic [4:0]         shift
);

  // reciprocal table
  logic [9:0] reciprocal_value;

  always_comb begin
    case (fraction)
      6'd0: reciprocal_value = 10'd512;
      6'd1: reciprocal_value = 10'd504;
      6'd2: reciprocal_value = 10'd496;
      6'd3: reciprocal_value = 10'd489;
      6'd4: reciprocal_value = 10'd482;
      6'd5: reciprocal_value = 10'd475;
      6'd6: reciprocal_value = 10'd468;
      6'd7: reciprocal_value = 10'd462;
      6'd8: reciprocal_value = 10'd455;
      6'd9: reciprocal_value = 10'd449;
      6'd10: reciprocal_value = 10'd443;
      6'd11: reciprocal_value = 10'd437;
      6'd12: reciprocal_value = 10'd431;
      6'd13: reciprocal_value = 10'd426;
      6'd14: reciprocal_value = 10'd420;
      6'd15: reciprocal_value = 10'd415;
      6'd16: reciprocal_value = 10'd410;
      6'd17: reciprocal_value = 10'd405;
      6'd18: reciprocal_value = 10'd400;
      6'd19: reciprocal_value = 10'd395;
      6'd20: reciprocal_value = 10'd390;
      6'd21: reciprocal_value = 10'd386;
      6'd22: reciprocal_value = 10'd381;
      6'd23: reciprocal_value = 10'd377;
      6'd24: reciprocal_value = 10'd372;
      6'd25: reciprocal_value = 10'd368;
      6'd26: reciprocal_value = 10'd364;
      6'd27: reciprocal_value = 10'd360;
      6'd28: reciprocal_value = 10'd356;
      6'd29: reciprocal_value = 10'd352;
      6'd30: reciprocal_value = 10'd349;
      6'd31: reciprocal_value = 10'd345;
      6'd32: reciprocal_value = 10'd341;
      6'd33: reciprocal_value = 10'd338;
      6'd34: reciprocal_value = 10'd334;
      6'd35: reciprocal_value = 10'd331;
      6'd36: reciprocal_value = 10'd328;
      6'd37: reciprocal_value = 10'd324;
      6'd38: reciprocal_value = 10'd321;
      6'd39: reciprocal_value = 10'd318;
      6'd40: reciprocal_value = 10'd315;
      6'd41: reciprocal_value = 10'd312;
      6'd42: reciprocal_value = 10'd309;
      6'd43: reciprocal_value = 10'd306;
      6'd44: reciprocal_value = 10'd303;
      6'd45: reciprocal_value = 10'd301;
      6'd46: reciprocal_value = 10'd298;
      6'd47: reciprocal_value = 10'd295;
      6'd48: reciprocal_value = 10'd293;
      6'd49: reciprocal_value = 10'd290;
      6'd50: reciprocal_value = 10'd287;
      6'd51: reciprocal_value = 10'd285;
      6'd52: reciprocal_value = 10'd282;
      6'd53: reciprocal_value = 10'd280;
      6'd54: reciprocal_value = 10'd278;
      6'd55: reciprocal_value = 10'd275;
      6'd56: reciprocal_value = 10'd273;
      6'd57: reciprocal_value = 10'd271;
      6'd58: reciprocal_value = 10'd269;
      6'd59: reciprocal_value = 10'd266;
      6'd60: reciprocal_value = 10'd264;
      6'd61: reciprocal_value = 10'd262;
      6'd62: reciprocal_value = 10'd260;
      6'd63: reciprocal_value = 10'd258;
    endcase
  end

  // matched output and gain power
  logic signed [7:0] gain_i;
  logic signed [7:0] gain_q;
  logic signed [16:0] power;

  assign gain_i = gain[7:0];
  assign gain_q = gain[15:8];
  assign power = gain_i * gain_i + gain_q * gain_q;

  always_ff @(posedge clk) begin
    matched_i <= gain_i * cancelled_i + gain_q * cancelled_q;
    matched_q <= gain_i * cancelled_q - gain_q * cancelled_i;
    gain_power <= power[15:0];
    reciprocal <= reciprocal_value;
    shift <= exponent;
  end

endmodule
