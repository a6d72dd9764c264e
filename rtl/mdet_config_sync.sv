module mdet_config_sync (
  input  logic       hclk,
  input  logic       hreset,
  input  logic       register_reset,
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       commit_start,
  input  logic       commit_enable,
  input  logic [1:0] commit_layers,
  input  logic [1:0] commit_modulation,
  input  logic [1:0] commit_passes,
  input  logic [7:0] commit_length,
  output logic       pending,
  output logic       configured_status,
  output logic       busy_status,
  output logic       core_reset_status,
  input  logic       busy,
  input  logic       core_reset,
  output logic       configured_next,
  output logic       enable_next,
  output logic [1:0] layers,
  output logic [1:0] modulation,
  output logic [1:0] passes,
  output logic [7:0] length
);

  logic       request;
  logic       configured;
  logic       enable;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic       request_seen;
  logic       copy;
  logic       apply;
  logic       capture_clock;
  logic       captured_enable;
  logic [1:0] captured_layers;
  logic [1:0] captured_modulation;
  logic [1:0] captured_passes;
  logic [7:0] captured_length;
  logic       commit_clock;
  logic       held_enable;
  logic [1:0] held_layers;
  logic [1:0] held_modulation;
  logic [1:0] held_passes;
  logic [7:0] held_length;

  // fabric side
  // the commit register has no reset and loads only when no commit is
  // pending, so the core always copies a whole configuration
  mdet_clock_gate u_commit_gate (
    .clk       (hclk),
    .enable    (commit_start),
    .scan_en   (scan_en),
    .gated_clk (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    held_enable <= commit_enable;
    held_layers <= commit_layers;
    held_modulation <= commit_modulation;
    held_passes <= commit_passes;
    held_length <= commit_length;
  end

  always_ff @(posedge hclk) begin
    if (register_reset) begin
      request <= 1'b0;
    end else if (commit_start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign pending = request | acknowledge_seen;

  mdet_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst      (hreset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  mdet_sync u_configured_sync (
    .clk      (hclk),
    .rst      (hreset),
    .data_in  (configured),
    .data_out (configured_status)
  );

  mdet_sync u_busy_sync (
    .clk      (hclk),
    .rst      (hreset),
    .data_in  (busy),
    .data_out (busy_status)
  );

  mdet_sync u_core_reset_sync (
    .clk      (hclk),
    .rst      (hreset),
    .data_in  (core_reset),
    .data_out (core_reset_status)
  );

  // core side
  mdet_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_seen)
  );

  // the copy lands in a capture register first, so that no logic of the
  // core sees the fabric registers other than through it
  assign copy = request_seen & !acknowledge;

  mdet_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured_enable <= held_enable;
    captured_layers <= held_layers;
    captured_modulation <= held_modulation;
    captured_passes <= held_passes;
    captured_length <= held_length;
  end

  assign configured_next = !rst & (configured | apply);
  assign enable_next = !rst & (apply ? captured_enable : enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      apply <= 1'b0;
      configured <= 1'b0;
      enable <= 1'b0;
      layers <= 2'd0;
      modulation <= 2'd0;
      passes <= 2'd1;
      length <= 8'd0;
    end else begin
      acknowledge <= request_seen;
      apply <= copy;
      configured <= configured_next;
      enable <= enable_next;
      if (apply) begin
        layers <= captured_layers;
        modulation <= captured_modulation;
        passes <= captured_passes;
        length <= captured_length;
      end
    end
  end

endmodule
