module mdet_scaling (
  input  logic               clk,
  input  logic signed [21:0] matched_i,
  input  logic signed [21:0] matched_q,
  input  logic [15:0]        gain_power,
  input  logic [9:0]         reciprocal,
  input  logic [4:0]         shift,
  output logic [17:0]        gain_scaled,
  output logic signed [23:0] scaled_i,
  output logic signed [23:0] scaled_q
);

  // products with the reciprocal
  logic signed [10:0] factor;
  logic [24:0]        gain_product;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  assign factor = signed'({1'b0, reciprocal});
  assign gain_product = gain_power * reciprocal;
  assign product_i = matched_i * factor;
  assign product_q = matched_q * factor;

  // the low seven bits always fall below the shift, and a shift by 16 is done here to shorten the next stage
  logic [17:0]        gain_high;
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic [3:0]         fine_shift;

  always_ff @(posedge clk) begin
    gain_high <= shift[4] ? 18'(gain_product[24:23]) : gain_product[24:7];
    high_i <= shift[4] ? 24'(signed'(product_i[30:23])) : product_i[30:7];
    high_q <= shift[4] ? 24'(signed'(product_q[30:23])) : product_q[30:7];
    fine_shift <= shift[3:0];
  end

  assign gain_scaled = gain_high >> fine_shift;
  assign scaled_i = high_i >>> fine_shift;
  assign scaled_q = high_q >>> fine_shift;

endmodule
