// Flops for zero-delay gate simulation: the kit's models with a clock-to-output delay
`timescale 1ps/1ps

// The cells have no delay, so a flop at the end of a clock branch deeper than the data path
// from the flop before it would take the value launched at the same edge. The 20 ps on the
// output keeps every capture on the value from before the edge.
module delayed_SDFH (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire flop_output;

  SDFHx1_ASAP7_75t_R flop (.QN(flop_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #20 QN = flop_output;
endmodule

module delayed_DFFHQN (QN, D, CLK);
  output QN;
  input D, CLK;

  wire flop_output;

  DFFHQNx1_ASAP7_75t_R flop (.QN(flop_output), .D(D), .CLK(CLK));

  assign #20 QN = flop_output;
endmodule
