// Clock gate

module sou_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit cell so that the latch is timed and modelled as one unit
  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
