// Clock gate cell model for simulation

// The kit has Verilog models for its RVT cells only. This model serves the
// simulator runs of rtl/sim.f, and the sign-off bench builds its own from the
// Liberty view, so design.json leaves this file out.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Pass the enable through while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
