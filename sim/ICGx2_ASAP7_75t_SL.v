// Simulation model of the kit cell ICGx2_ASAP7_75t_SL for the project's own simulations.
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // ENABLE LATCH

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  // GATED CLOCK

  assign GCLK = CLK & enable_latch;

endmodule
