module mdet_layer_exchange (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            stall,
  input  logic            map_valid,
  input  logic            map_half,
  input  logic [1:0][5:0] map_mean_i,
  input  logic [1:0][5:0] map_mean_q,
  input  logic [1:0][7:0] map_variance,
  output logic [3:0][5:0] mean_i,
  output logic [3:0][5:0] mean_q,
  output logic [3:0][7:0] variance
);

  // first half waits for the second
  logic first_clock;
  mdet_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (!stall && map_valid && !map_half),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  logic [1:0][5:0] first_mean_i;
  logic [1:0][5:0] first_mean_q;
  logic [1:0][7:0] first_variance;

  always_ff @(posedge first_clock) begin
    first_mean_i <= map_mean_i;
    first_mean_q <= map_mean_q;
    first_variance <= map_variance;
  end

  // all four layers, held for both halves of the RE
  logic exchange_clock;
  mdet_clock_gate u_exchange_gate (
    .clk       (clk),
    .enable    (!stall && map_valid && map_half),
    .scan_en   (scan_en),
    .gated_clk (exchange_clock)
  );

  always_ff @(posedge exchange_clock) begin
    mean_i <= {map_mean_i, first_mean_i};
    mean_q <= {map_mean_q, first_mean_q};
    variance <= {map_variance, first_variance};
  end

endmodule
