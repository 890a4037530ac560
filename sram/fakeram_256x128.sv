// Behavioural model of the kit macro fakeram_256x128 in which a write replaces the addressed word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // The kit model drives unknown read data after an idle cycle. Inverting the
  // old data instead makes a design that relies on it fail in simulation.

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
