// ============================================================================
// sync_2ff.sv  Two-stage synchronizer for one level signal
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset on either stage: a synchronizer must keep passing the other
  // domain's level while its own domain is in reset.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
