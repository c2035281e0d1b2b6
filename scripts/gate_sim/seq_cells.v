// named without the threshold suffix, and copied by the model generator
// under every name that a netlist uses

module DFFHQNx1 (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx2 (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx3 (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule

// SETN wins when both are low, as clear_preset_var1 gives in the Liberty
module DFFASRHQNx1 (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module SDFHx1 (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2 (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3 (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4 (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

// enable latch open while CLK is low
module ICGx1 (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// enable latch open while CLK is low
module ICGx2 (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// enable latch open while CLK is low
module ICGx3 (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// enable latch open while CLK is low
module ICGx4 (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// enable latch open while CLK is low
module ICGx5 (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
