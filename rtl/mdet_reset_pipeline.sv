module mdet_reset_pipeline #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset_out
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= reset_in;
    reset_out <= {COPIES{stage}};
  end

endmodule
