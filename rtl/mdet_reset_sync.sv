module mdet_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic functional_mode;
  logic release_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the tester drives the reset straight from the pin in scan test. The bypass
  // is built from kit cells, because synthesis turned a plain mux into a form
  // with a consensus term through which the raw reset reached the core even
  // with test_mode low.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (release_n)
  );

  INVx1_ASAP7_75t_R u_reset_inverter (
    .A (release_n),
    .Y (reset)
  );

endmodule
