module mdet_reorder_in (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         valid,
  input  logic [1:0]   layers,
  input  logic [1:0]   modulation,
  input  logic [1:0]   pass,
  input  logic [191:0] bank_data,
  output logic [191:0] apriori
);

  logic [191:0] layer_order;
  logic [3:0]   layer_used;
  logic [5:0]   bit_used;
  logic         later_pass;
  logic         load;
  logic         register_clock;

  assign layer_used = {layers == 2'd3, layers >= 2'd2, layers != 2'd0, 1'b1};
  assign later_pass = pass != 2'd1;
  assign bit_used = {modulation == 2'd2, modulation == 2'd2, modulation != 2'd0, modulation != 2'd0, 2'b11};

  // bit i of layer k sits at position i * NL + k in the banks
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_bit
      logic [7:0] selected;
      logic       used;

      always_comb begin
        unique case (layers)
          2'd0: selected = bank_data[8 * (bit_index + layer) +: 8];
          2'd1: selected = bank_data[8 * (2 * bit_index + layer) +: 8];
          2'd2: selected = bank_data[8 * (3 * bit_index + layer) +: 8];
          default: selected = bank_data[8 * (4 * bit_index + layer) +: 8];
        endcase
      end

      assign used = later_pass && layer_used[layer] && bit_used[bit_index];
      assign layer_order[8 * (6 * layer + bit_index) +: 8] = used ? selected : 8'd0;
    end
  end

  assign load = valid & !stall;

  mdet_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (register_clock)
  );

  always_ff @(posedge register_clock) begin
    apriori <= layer_order;
  end

endmodule
