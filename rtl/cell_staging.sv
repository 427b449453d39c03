// ============================================================================
// cell_staging.sv  Checked cell held until the write cycle
// ============================================================================

module cell_staging
  import resequencer_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 load,
  input  logic                 load_valid,
  input  logic [CELL_BITS-1:0] cell_in,
  input  logic                 write_cycle,

  output logic                 staged_valid,
  output logic [CELL_BITS-1:0] staged_cell
);

  logic data_clk;

  // Every completed cell is loaded, good or not. A cell completes at most once
  // in eight cycles, so the previous cell has always left by then.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (!reset_n | load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!reset_n)
      staged_cell <= '0;
    else
      staged_cell <= cell_in;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      staged_valid <= 1'b0;
    else if (load)
      staged_valid <= load_valid;
    else if (write_cycle)
      staged_valid <= 1'b0;
  end

endmodule
