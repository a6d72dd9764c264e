module mdet_detector #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   stall,
  input  logic         in_valid,
  input  logic [1:0]   in_layers,
  input  logic [1:0]   in_mod,
  input  logic [1:0]   in_pass,
  input  logic         in_last,
  input  logic [255:0] in_gain,
  input  logic [31:0]  in_noise,
  input  logic [95:0]  in_symbol,
  input  logic [191:0] in_apriori,
  output logic         out_valid,
  output logic [1:0]   out_layers,
  output logic [1:0]   out_mod,
  output logic [1:0]   out_pass,
  output logic         out_last,
  output logic [191:0] out_llr
);

  if (LANES != 2) begin : g_lanes_check
    $error("mdet_detector supports LANES = 2 only");
  end

  logic [1:0]      map_valid;
  logic [1:0]      map_half;
  logic [1:0][5:0] map_mean_i;
  logic [1:0][5:0] map_mean_q;
  logic [1:0][7:0] map_variance;
  logic [3:0][5:0] exchange_mean_i;
  logic [3:0][5:0] exchange_mean_q;
  logic [3:0][7:0] exchange_variance;
  logic [1:0]      llr_valid;
  logic [1:0]      llr_half;
  logic [1:0][1:0] llr_mod;
  logic [1:0][47:0] llr;

  // lane p takes layer p, then layer p + 2
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    mdet_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .stall_mapper      (stall[0]),
      .stall             (stall[1 + lane]),
      .in_valid          (in_valid),
      .in_layers         (in_layers),
      .in_mod            (in_mod),
      .first_gain        (in_gain[64 * lane +: 64]),
      .first_noise       (in_noise[8 * lane +: 8]),
      .first_symbol      (in_symbol[24 * lane +: 24]),
      .first_apriori     (in_apriori[48 * lane +: 48]),
      .second_gain       (in_gain[64 * (lane + 2) +: 64]),
      .second_noise      (in_noise[8 * (lane + 2) +: 8]),
      .second_symbol     (in_symbol[24 * (lane + 2) +: 24]),
      .second_apriori    (in_apriori[48 * (lane + 2) +: 48]),
      .map_valid         (map_valid[lane]),
      .map_half          (map_half[lane]),
      .map_mean_i        (map_mean_i[lane]),
      .map_mean_q        (map_mean_q[lane]),
      .map_variance      (map_variance[lane]),
      .exchange_mean_i   (exchange_mean_i),
      .exchange_mean_q   (exchange_mean_q),
      .exchange_variance (exchange_variance),
      .llr_valid         (llr_valid[lane]),
      .llr_half          (llr_half[lane]),
      .llr_mod           (llr_mod[lane]),
      .llr               (llr[lane])
    );
  end

  mdet_layer_exchange u_exchange (
    .clk          (clk),
    .scan_en      (scan_en),
    .stall        (stall[0]),
    .map_valid    (map_valid[0]),
    .map_half     (map_half[0]),
    .map_mean_i   (map_mean_i),
    .map_mean_q   (map_mean_q),
    .map_variance (map_variance),
    .mean_i       (exchange_mean_i),
    .mean_q       (exchange_mean_q),
    .variance     (exchange_variance)
  );

  // RE tag travels beside the lanes
  logic finish;
  assign finish = llr_valid[0] && llr_half[0];

  logic sideband_clock;
  mdet_clock_gate u_sideband_gate (
    .clk       (clk),
    .enable    (!stall[3] || rst),
    .scan_en   (scan_en),
    .gated_clk (sideband_clock)
  );

  logic [4:0] tag [3:14];

  always_ff @(posedge sideband_clock) begin
    tag[3] <= {in_layers, in_pass, in_last};
    for (int stage = 4; stage <= 14; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finish;
    end
  end

  logic tag_clock;
  mdet_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    ((!stall[3] && finish) || rst),
    .scan_en   (scan_en),
    .gated_clk (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    if (rst) begin
      out_layers <= 2'd0;
      out_mod <= 2'd0;
      out_pass <= 2'd0;
      out_last <= 1'b0;
    end else begin
      out_layers <= tag[14][4:3];
      out_mod <= llr_mod[0];
      out_pass <= tag[14][2:1];
      out_last <= tag[14][0];
    end
  end

  // output register, layers 0 and 1 first
  logic first_clock;
  mdet_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (!stall[3] && llr_valid[0] && !llr_half[0]),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  logic second_clock;
  mdet_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (!stall[3] && finish),
    .scan_en   (scan_en),
    .gated_clk (second_clock)
  );

  logic [95:0] first_llr;
  logic [95:0] second_llr;

  always_ff @(posedge first_clock) begin
    first_llr <= {llr[1], llr[0]};
  end

  always_ff @(posedge second_clock) begin
    second_llr <= {llr[1], llr[0]};
  end

  assign out_llr = {second_llr, first_llr};

endmodule
