// ============================================================================
// ICGx1_ASAP7_75t_R.v  Simulation model of the kit's clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Latch open while the clock is low
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
