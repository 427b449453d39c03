// ============================================================================
// read_port.sv  Registered cell answer to a read request
// ============================================================================

module read_port
  import resequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 answer,
  input  logic                 hit,
  input  logic [CELL_BITS-1:0] cell_in,

  output logic                 rd_valid,
  output logic                 rd_gap,
  output logic [CELL_BITS-1:0] rd_data
);

  logic data_clk;

  // Opens for each answer, and once more to clear a cell that has been sent
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!reset_n | answer | rd_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n | !(answer & hit))
      rd_data <= '0;
    else
      rd_data <= cell_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      rd_gap   <= 1'b0;
    end else begin
      rd_valid <= answer & hit;
      rd_gap   <= answer & !hit;
    end
  end

endmodule
