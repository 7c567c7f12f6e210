// Edge-triggered cells of the kit's SEQ library with nonblocking outputs, for two-state netlist runs.
// The kit builds these cells on UDP tables, which the two-state simulator updates in place, so a flop
// could take the value that the flop ahead of it on the same clock net had only just written.

// RISING EDGE
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(posedge CLK) Q <= D;
endmodule

// SETN wins when both are low, as in the kit's table. Set and reset act as levels, because a reset held
// from time zero has no edge, and the flop keeps the forced value until the next rising edge of CLK.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;

  wire forced = !SETN || !RESETN;
  reg clocked_value;
  reg clocked_mark;
  reg forced_value;
  reg forced_mark;

  always @(posedge CLK) begin
    if (!forced) begin
      clocked_value <= ~D;
      clocked_mark <= ~forced_mark;
    end
  end

  always @* begin
    if (forced) begin
      forced_value = SETN;
      forced_mark = clocked_mark;
    end
  end

  // The marks differ once CLK has risen since the last set or reset.
  assign QN = forced ? SETN : (clocked_mark != forced_mark) ? clocked_value : forced_value;
endmodule

// FALLING EDGE
module DFFLQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always @(negedge CLK) Q <= D;
endmodule

// SCAN, RISING EDGE
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

// SCAN, FALLING EDGE
module SDFLx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule
