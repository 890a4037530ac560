// SRAM macros of the kit for the power run, holding their read data between reads.

// The project's models invert the read data in every cycle without a read,
// to expose a design that uses stale data. That toggles every read-data net
// at the clock rate in idle, which the macro does not do, so these models hold
// the data instead. +sram_invert restores the inversion for comparison.

`define SRAM(name, words, width, address_bits) \
module name ( \
  output logic [width - 1:0]        rd_out, \
  input  logic [address_bits - 1:0] addr_in, \
  input  logic                      we_in, \
  input  logic [width - 1:0]        wd_in, \
  input  logic                      clk, \
  input  logic                      ce_in \
); \
  logic [width - 1:0] memory [words]; \
  bit invert; \
  initial invert = $test$plusargs("sram_invert"); \
  always_ff @(posedge clk) begin \
    if (ce_in) begin \
      if (we_in) memory[addr_in] <= wd_in; \
      rd_out <= memory[addr_in]; \
    end else if (invert) begin \
      rd_out <= ~rd_out; \
    end \
  end \
endmodule

`SRAM(fakeram_256x128, 256, 128, 8)
`SRAM(fakeram7_256x256, 256, 256, 8)
`SRAM(fakeram7_128x64, 128, 64, 7)
