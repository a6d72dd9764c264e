module mdet_input_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [191:0] in_data,
  input  logic         ready_next,
  input  logic [7:0]   index,
  output logic         first_beat,
  output logic         second_beat,
  output logic         buffer_write,
  output logic [7:0]   buffer_address,
  output logic [127:0] gain01_write_data,
  output logic [127:0] gain23_write_data,
  output logic [31:0]  noise_write_data,
  output logic [63:0]  symbol_low_write_data,
  output logic [31:0]  symbol_high_write_data,
  input  logic         transport_valid,
  input  logic [127:0] gain01_read_data,
  input  logic [127:0] gain23_read_data,
  input  logic [31:0]  noise_read_data,
  input  logic [63:0]  symbol_low_read_data,
  input  logic [31:0]  symbol_high_read_data,
  output logic [255:0] lane_gain,
  output logic [31:0]  lane_noise,
  output logic [95:0]  lane_symbol
);

  logic         expect_second;
  logic [191:0] beat0_data;
  logic [191:0] beat1_data;
  logic         beat0_clock;
  logic         beat1_clock;
  logic         lane_load;
  logic         lane_clock;

  assign first_beat = in_valid & in_ready & !expect_second;
  assign second_beat = in_valid & in_ready & expect_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      expect_second <= 1'b0;
      buffer_write <= 1'b0;
      buffer_address <= 8'd0;
    end else begin
      in_ready <= ready_next;
      expect_second <= expect_second ^ (in_valid & in_ready);
      buffer_write <= second_beat;
      if (second_beat) begin
        buffer_address <= index;
      end
    end
  end

  // beat registers
  mdet_clock_gate u_beat0_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (beat0_clock)
  );

  mdet_clock_gate u_beat1_gate (
    .clk       (clk),
    .enable    (second_beat),
    .scan_en   (scan_en),
    .gated_clk (beat1_clock)
  );

  always_ff @(posedge beat0_clock) begin
    beat0_data <= in_data;
  end

  always_ff @(posedge beat1_clock) begin
    beat1_data <= in_data;
  end

  // buffer rows
  assign gain01_write_data = beat0_data[127:0];
  assign gain23_write_data = {beat1_data[63:0], beat0_data[191:128]};
  assign noise_write_data = beat1_data[95:64];
  assign symbol_low_write_data = beat1_data[159:96];
  assign symbol_high_write_data = beat1_data[191:160];

  // transport to the lanes
  assign lane_load = transport_valid & !stall;

  mdet_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_gain <= {gain23_read_data, gain01_read_data};
    lane_noise <= noise_read_data;
    lane_symbol <= {symbol_high_read_data, symbol_low_read_data};
  end

endmodule
