// ============================================================================
// descriptor_ram.sv  Queue record of every source
// ============================================================================

module descriptor_ram (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Records are always written whole, and the port reads every cycle.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (1'b1),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
