module INVx2_ASAP7_75t_R (
  output Y,
  input A
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
  output Y,
  input A1,
  input A2,
  input B1,
  input B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// the enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
