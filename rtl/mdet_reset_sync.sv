module mdet_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the tester drives the reset straight from the pin in scan test
  assign reset = test_mode ? !reset_n : !second_stage;

endmodule
