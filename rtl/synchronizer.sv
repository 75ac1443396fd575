// Multi-flop synchronizer for one signal entering a clock domain.
module synchronizer #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset, because a chain that carries a reset must pass
  // the asserted level through while the reset itself is still unsynchronized.
  logic [STAGES-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], d};
  end

  assign q = stages[STAGES-1];

endmodule
