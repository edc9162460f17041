// Kit cells of the RTL for Verilator
`timescale 1ns/1ps

// Model the three cells by their function alone, because the kit's models
// drive their inputs through timing checks that Verilator leaves undriven.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable;

  // latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
