// Clock gate
module snb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Instantiate the library cell so that synthesis and the simulator both
  // see a latch-based gate, not a glitching AND.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
