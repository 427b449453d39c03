// ============================================================================
// fakeram7_256x32.v  Behavioural model of the 256x32 SRAM
// ============================================================================

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] memory [0:255];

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
