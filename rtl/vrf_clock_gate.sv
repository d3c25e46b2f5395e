module vrf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_latched;

  // enable held while the clock is high, so the gated clock cannot glitch
  always_latch begin
    if (!clk)
      en_latched = en | test_en;
  end

  assign gclk = clk & en_latched;

endmodule
