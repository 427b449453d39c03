// ============================================================================
// reset_sync.sv  Reset synchronizer with two retiming stages
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic retime_n,
  output logic reset_n
);

  logic meta_n;
  logic sync_n;

  // Assert at the pin, release on the clock
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Retiming stages
  // These carry no clear of their own, so the reset seen by the domain also
  // asserts on a clock edge.
  always_ff @(posedge clk) begin
    retime_n <= sync_n;
    reset_n  <= retime_n;
  end

endmodule
