// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic bypass,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  // Pass the input straight through in test mode, so that a reset pin acts directly
  assign q = bypass ? d : second_stage;

endmodule
