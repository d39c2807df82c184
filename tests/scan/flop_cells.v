// Scan flop models with a clock-to-output delay
`timescale 1ns/1ps

// The netlist runs without delays, so the flops change 10 ps after the edge. A zero-delay
// flop would race the clock through the clock gates and buffers in front of its neighbours.

module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx1_ASAP7_75t_SL (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
endmodule
