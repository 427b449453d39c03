// ============================================================================
// fakeram_256x128.v  Behavioural model of the 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // Write replaces the word
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Read, held until the next read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
