module mdet_reorder_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         valid,
  input  logic [1:0]   layers,
  input  logic         last,
  input  logic [191:0] llr,
  output logic         row_valid,
  output logic         row_last,
  output logic [191:0] row
);

  logic [191:0] decoder_order;
  logic [191:0] permuted;
  logic         permuted_valid;
  logic         permuted_last;
  logic         permute_load;
  logic         permute_clock;
  logic         row_load;
  logic         row_clock;

  // position p takes bit p / NL of layer p mod NL, and is zero from 6 NL on
  for (genvar position = 0; position < 24; position++) begin : g_position
    always_comb begin
      unique case (layers)
        2'd0: decoder_order[8 * position +: 8] = position < 6 ? llr[8 * position +: 8] : 8'd0;
        2'd1: decoder_order[8 * position +: 8] = position < 12 ? llr[8 * (6 * (position % 2) + position / 2) +: 8] : 8'd0;
        2'd2: decoder_order[8 * position +: 8] = position < 18 ? llr[8 * (6 * (position % 3) + position / 3) +: 8] : 8'd0;
        default: decoder_order[8 * position +: 8] = llr[8 * (6 * (position % 4) + position / 4) +: 8];
      endcase
    end
  end

  assign permute_load = valid & !stall;
  assign row_load = permuted_valid & !stall;

  mdet_clock_gate u_permute_gate (
    .clk       (clk),
    .enable    (permute_load),
    .scan_en   (scan_en),
    .gated_clk (permute_clock)
  );

  mdet_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_load),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  always_ff @(posedge permute_clock) begin
    permuted <= decoder_order;
  end

  always_ff @(posedge row_clock) begin
    row <= permuted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      permuted_valid <= 1'b0;
      permuted_last <= 1'b0;
      row_valid <= 1'b0;
      row_last <= 1'b0;
    end else if (!stall) begin
      permuted_valid <= valid;
      row_valid <= permuted_valid;
      if (valid) begin
        permuted_last <= last;
      end
      if (permuted_valid) begin
        row_last <= permuted_last;
      end
    end
  end

endmodule
