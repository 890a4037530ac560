// Kit scan flops with a clock-to-output delay for zero-delay netlist simulation.
`timescale 1ns/1ps

// With zero delays, a flop whose clock passes two more buffers than the clock
// of the flop before it on the chain takes the new value in the same time step
// (a hold race of the simulator). The 50 ps on QN moves every launch after all
// clock edges of the step, so clock tree and hold buffers do no harm.

module scan_flop_SDFHx1 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;

endmodule

module scan_flop_SDFHx2 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   cell_qn;

  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;

endmodule

module scan_flop_SDFHx3 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   cell_qn;

  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;

endmodule

module scan_flop_SDFHx4 (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   cell_qn;

  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = cell_qn;

endmodule
