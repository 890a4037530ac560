// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_functional       // synchronizer output without the bypass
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

  // PORT MASK

  // The stage is set asynchronously by the pin, so a port that must refuse
  // transfers at once can use it in both modes. The bypass mux would add a
  // combinational path from the pin to that port in shift.
  assign reset_functional = stage_second;

endmodule
