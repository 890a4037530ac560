// Single-bit synchronizer for a signal from another clock domain.
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stages;

  // FLOP CHAIN

  always_ff @(posedge clk) begin
    stages <= {stages[STAGES-2:0], d};
  end

  assign q = stages[STAGES-1];

endmodule
