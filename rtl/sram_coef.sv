// Coefficient memory: one fakeram7_128x64 macro.
module sram_coef (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram7_128x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
