// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // SYNCHRONIZER

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first  <= 1'b1;
      stage_second <= 1'b1;
    end else begin
      stage_first  <= 1'b0;
      stage_second <= stage_first;
    end
  end

  // TEST BYPASS

  // In test mode the pin drives the reset directly, so scan controls it.
  assign reset = test_mode ? !rst_n : stage_second;

endmodule
