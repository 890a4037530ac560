// Sequential cells of the ASAP7 kit as two-state models for Verilator.

// The kit's own models build on sequential UDP tables and on the delayed nets
// of their timing checks. Verilator took 18 minutes to compile the flat
// netlist with them, and the workload then failed, so the power run uses these
// models instead. Pins are those of the kit cells (scan flops have only QN).

`define FLOP_RISE_QN(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= !D; \
endmodule

`define FLOP_FALL_QN(name) \
module name (output reg QN, input D, input CLK); \
  always @(negedge CLK) QN <= !D; \
endmodule

`define SCAN_RISE(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= SE ? !SI : !D; \
endmodule

`define SCAN_FALL(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(negedge CLK) QN <= SE ? !SI : !D; \
endmodule

`define LATCH_HIGH(name) \
module name (output reg Q, input D, input CLK); \
  always_latch if (CLK) Q = D; \
endmodule

`define LATCH_LOW(name) \
module name (output reg Q, input D, input CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// FLIP-FLOPS
`FLOP_RISE_QN(DFFHQNx1_ASAP7_75t_R)
`FLOP_RISE_QN(DFFHQNx2_ASAP7_75t_R)
`FLOP_RISE_QN(DFFHQNx3_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx1_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx2_ASAP7_75t_R)
`FLOP_FALL_QN(DFFLQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

// Both asynchronous inputs low give QN = 0, as clear_preset_var1 in the
// Liberty. A set released while the reset is still low keeps QN at 0 here.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= !D;
  end
endmodule

// SCAN FLIP-FLOPS
`SCAN_RISE(SDFHx1_ASAP7_75t_R)
`SCAN_RISE(SDFHx2_ASAP7_75t_R)
`SCAN_RISE(SDFHx3_ASAP7_75t_R)
`SCAN_RISE(SDFHx4_ASAP7_75t_R)
`SCAN_FALL(SDFLx1_ASAP7_75t_R)
`SCAN_FALL(SDFLx2_ASAP7_75t_R)
`SCAN_FALL(SDFLx3_ASAP7_75t_R)
`SCAN_FALL(SDFLx4_ASAP7_75t_R)

// LATCHES
`LATCH_HIGH(DHLx1_ASAP7_75t_R)
`LATCH_HIGH(DHLx2_ASAP7_75t_R)
`LATCH_HIGH(DHLx3_ASAP7_75t_R)
`LATCH_LOW(DLLx1_ASAP7_75t_R)
`LATCH_LOW(DLLx2_ASAP7_75t_R)
`LATCH_LOW(DLLx3_ASAP7_75t_R)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
